Quarter-load power: walker and AXI sleep
========================================

The seventh pass's gate-level power run put quarter-load standard-cell power at 41.6% of full
load, against the specification's 40%, with the clock network at about 61% of quarter-load
power. Its root-gate table showed the walker and AXI groups open far longer than a quarter of
their full-load time:

.. code-block:: text

   root clock gate, share of edges passed      workload   quarter      idle
   u_clock_bank.u_gate_axi.u_icg                 100.0%     69.2%      0.0%
   u_clock_bank.u_gate_lookup.u_icg               98.7%     43.2%      0.0%
   u_clock_bank.u_gate_walker.u_icg               99.8%     58.5%      0.0%

A monitor bound into a scratch build of the bench counted, over the power window of the quarter
run, how often each term of each wake held its gate open alone. Open reads and writes alone held
the AXI group open in 30.6% of the cycles, for the whole round trip, although only the R and B
capture registers can change then. The walker was opened by every lookup wake (46% of the
cycles), and its entries counted as active while they only waited for their own S3 result.

We tried one RTL change for it (commit a26d646). rready and bready were held low while the AXI
group sleeps, a register on the ungated branch sampled axi_rvalid and axi_bvalid to wake it, and
the walker took a registered wake from the S1 and S2 shadows in place of the lookup wake. All
twelve bench runs passed and the mutants check passed. At RTL the AXI gate's quarter-load share
fell from 72% to 31% (mean of eight seeds), the walker's from 62% to 58%, and the lookup's stayed
at 46%.

To judge it before routing we ran ``make check-power-ratios`` in its development form
(``POWER_ODB``, parasitics estimated from placement) on the clock-stage databases of the seventh
pass and of a pass with the change, which was stopped in its global routing.

======================  =================  ==================
Clock-stage database    Seventh pass       With the change
======================  =================  ==================
Full load               16.713 mW          16.209 mW
Quarter load            6.889 mW           6.781 mW
Idle                    1.456 mW           1.477 mW
Quarter / full          41.2%              41.8%
Idle / full             8.7%               9.1%
AXI gate, full/quarter  100.0% / 69.2%     83.7% / 30.8%
Lookup gate             98.7% / 43.2%      98.0% / 45.2%
Walker gate             99.8% / 58.5%      99.8% / 58.2%
======================  =================  ==================

The development run reads 41.2% where the final views read 41.6%, so it is close enough to
rank the two. The change saved 1.6% at quarter load but 3.0% at full load, since the AXI group
also sleeps between responses there, and the ratio rose. It was taken back (commit 18b51a2),
and the RTL is again that of the seventh pass. The two bench checks that its mutants run called
for stayed (rready and bready against open transactions, and forwarding through whole bank rows).

The lookup group holds 10,682 of the 15,039 registers and its gate is open 43% of the quarter
run for 0.014 requests a cycle. Each request brings several internal ops (replays, fold checks,
compaction reads and drains), and each op opens the whole group's tree for its five stages,
while at full load the ops share their edges. A cut there needs the lookup group split by
pipeline stage at the root, with its own subtrees, which is a change to the clock structure and
was not made. The quarter-load row in ``signoff/pending`` stays open.
