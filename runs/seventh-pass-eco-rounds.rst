Seventh pass: second and third ECO rounds
=========================================

The seventh pass's first ECO round (``runs/seventh-pass-eco.rst``) ended SIGNOFF OPEN with setup
-148.2 ps at SS, hold -2.7 ps at FF, clk_mc port skew 88.7 ps at SS and 57 slew pins. This record
follows two more rounds on its routed and extracted result (RTL 2f1bfbb). Each round ran the
commands of the Makefile's ``eco_round`` by hand in a build folder of its own, from the round
before's ``eco.odb`` (or ``eco2.odb``) and its ``_after.spef``, at eight threads.

What the dry runs showed
------------------------

Before the second round, the ECO's clock edits were tried on the first round's final views in
sessions that wrote nothing back.

- The clk_mc port registers lay from -24.4 to +88.8 ps about the mean at SS. Every one over +40
  sat below its leaf gate, behind the clock stage's port-leaf repeaters (``port_clock_N_tap``,
  about 32 ps each at SS, one per 40 um of feed) or behind the tree builder's and the slew
  repair's buffers below the gate's own tree. The delay-buffer ECO of the first round works only
  above the gates.
- After ``read_spef``, OpenSTA holds no parasitics for a net that the file does not name: the
  placement estimate read before it is dropped. The ECO stage read the extraction again before
  every repair step, so each net that an earlier step had added had no wire at the next, and a
  net whose pins had changed kept its old network, in which the new pins have no node. A dry
  run read a 300 um clock net at 0 fF that way, and port registers 56 ps early. This weakness
  was in every earlier ECO run; those runs' figures come from sign-off, not from the stage's own
  estimates.
- With the extraction merged with the estimate of every net it lacks, and re-pinned nets given new
  names (``flow/spef_merge.py``, ``eco_renew_net``), taking out a BUFx16f above 15 AXI port leaves
  put those registers at +100 ps on the estimate, against +55 before: its driver took the whole
  net. The leaf ECO therefore takes out only buffers that drive one tree buffer, and otherwise
  moves the path's own leaf up past a shared buffer whose driver stands within 25 um.

Second round
------------

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
shift-mode hold                             -13.7 ps on 10 endpoints; 24 hold buffers
leaf clock ECO                              34 moves below leaf gates; worst port register
                                            88.8 to 59.2 ps at SS on the estimate
delay-buffer ECO (35 ps early limit)        delaybuf_181_clk_mc out, above 3,079 clock
                                            pins; 40.7 ps at SS and 36.1 at FF estimated
setup repair                                first attempt crashed (signal 11 in the global
                                            router's removeNet, as repair_timing removed a
                                            buffer); again without buffer removal: 168
                                            resized, 15 buffers, 1 clone, 0.1 ps estimated
hold repair                                 135 hold buffers
legalisation, incremental global route      151 instances added, 833 nets freed
detailed routing                            one session, 0 violations after 25 min 52 s
==========================================  ==============================================

On its own extraction the round read setup -89.5 ps on 82 endpoints (TNS -2.03 ns) and hold met.
The whole sign-off run on its final views (recorded in ``runs/signoff.csv``, whose figures the
third round's run then replaced) ended **SIGNOFF FAIL** with 24 checks passed:

- clocks passed every item: clk_mc port skew 47.4 ps at SS, 39.7 at TT and 35.3 at FF against 50
  (88.7, 68.2 and 57.9 before); clock slew at TT 52.8 ps. The check failed only on its pending row,
  which nothing failed under any more.
- slack: setup -89.5 ps at SS on 82 endpoints (TNS -2.03 ns), worst the reset synchroniser's last
  stage into a bank buffer's entry_hit_copy_q; hold met at every corner in both modes (worst
  5.2 ps at FF), shift-mode hold met.
- electrical: 25 pins over the slew limit at SS (17 at TT, 33 at FF), worst clone5257/A 359 ps.
- structure failed: 14 scan inputs unread and 14 hold buffers' inputs undriven. The shift round's
  hold buffers had re-pinned the scan inputs' nets, ``eco_renew_net`` renamed those nets, and the
  netlist writer joins a port to its net by name. The layout was right (LVS passed); the final
  netlist was not, and ``scripts/scan_shift.py`` failed on it for every chain. Port nets now keep
  their names. For the record here, a script run by hand gave the 14 nets their port names back in
  a copy of the round's database, and the final views were written again from it; on those the
  scan shift passed for all 16 chains. The whole sign-off was not run again on them.

The worst setup paths start at ``u_reset_sync.u_sync.stage2_q``, whose clock arrives at 645 ps at
SS (the end of the ungated branch's longest path, beside the clock pin), while the registers it
resets capture at about 560 to 590 ps; its reset net also crosses the block through a BUFx24
stage of 159 ps.

The project's own checks on the second round's views: utilization 56.19% final, SLVT 6.05% of
the final cells, power idle 8.7% and quarter load 41.5% of full load (``make check-power-ratios``
on the final netlist; quarter load missed), ``scripts/clock_report.tcl`` worst clk_mc port
register 47.5 ps at SS and 35.3 at FF from the mean (its own limit of 30 ps is the design review's
target B2, missed), hclk 36.1 ps at SS and 14.0 at FF.

Third round
-----------

The third round adds useful skew for a late register that starts many setup misses
(``clock_skew_eco`` in ``flow/clock_eco.tcl``) and makes its clock edits before the shift round.
A dry run on the second round's views moved the reset synchroniser's last stage to
``clkbuf_1_0__f_clk_mc_regs`` (557 ps at SS, 85 um away) and estimated the worst reset path at
-34.9 ps before repair. The round itself ran with the port-net renaming of the second round; its
database had the same fix by hand before its final views were written.

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
leaf and delay-buffer clock ECO             2 moves; worst port register 47.5 ps at SS and
                                            35.3 at FF estimated, as before
useful skew                                 the reset synchroniser's last stage from 645.0 to
                                            557.0 ps at SS (clkbuf_1_0__f_clk_mc_regs);
                                            three gated registers that start misses left
                                            alone
shift-mode hold                             -4.4 ps on 3 endpoints; 7 hold buffers
setup repair                                -41.9 ps on 46 endpoints after the clock edits;
                                            18 resized, 3 buffers
hold repair                                 84 hold buffers
legalisation, incremental global route      97 instances added, 260 nets freed
detailed routing                            one session, 0 violations after 18 min 21 s
==========================================  ==============================================

On its own extraction the round read setup -51.5 ps on 43 endpoints (TNS -0.50 ns) and hold met.
The round renamed 23 port nets (the 14 scan inputs, 8 AXI read-data inputs and req_addr[20]);
they had their names put back by hand (as above) before the final views were written.

The whole sign-off run on those final views (``runs/signoff.csv``):

**SIGNOFF OPEN** with 25 checks passed and none failed; open slack, clocks and electrical.

- slack: setup -51.5 ps at SS on 43 endpoints (TNS -0.50 ns), worst still the reset
  synchroniser's last stage into a bank buffer's entry_hit_copy_q; hold met at every corner in
  both modes (worst 6.2 ps at FF).
- clocks: clk_mc port skew 47.4 ps at SS, 39.6 at TT and 35.2 at FF (met); clock slew at TT 92.2
  ps against 60 at one pin, the reset synchroniser's clock pin on its new 85 um branch. The
  useful-skew step estimated that net's slew and checks none; a buffer beside the register, fed
  from the chosen net, would keep the edge sharp.
- electrical: 25 pins over the slew limit at SS (33 at TT, 48 at FF), worst clone5257/A 359 ps.
- passed, among the rest: structure, equiv, rtl, gatesim, routing, drc, lvs, ir (VDD 1.27%, VSS
  2.00%) and mutants (96.7% and 90%).

The project's own checks on the third round's final views: the scan shift passes for all 16
chains (longest 995 flops), utilization 56.21% final, SLVT 6.06% of the final cells,
``scripts/clock_report.tcl`` worst clk_mc port register 47.4 ps at SS and 35.2 at FF, hclk 36.0
and 14.0 ps. The power ratios were not run on these views; the second round's are above.

What is left
------------

- Setup -51.5 ps on the reset synchroniser's paths: a further round would see them again; a
  copy of the synchronised reset near the bank buffers would shorten them, but is an RTL change.
- The clock slew at the moved reset synchroniser, as above.
- 25 slew pins at SS, setup-repair clones' inputs.
- The rounds ran by hand with the Makefile's commands in build folders of their own; ``make eco
  eco2 eco3`` has not run them end to end. The port-net fix has not run in a round.
