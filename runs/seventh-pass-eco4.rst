Seventh pass: fourth ECO round
==============================

The third ECO round (``runs/seventh-pass-eco-rounds.rst``) ended SIGNOFF OPEN with setup -51.5 ps
at SS on 43 endpoints, 25 pins over the slew limit at SS (48 at FF) and clock slew at TT 92.2 ps
at the reset synchroniser's last stage. This record follows a fourth round on the third round's
routed result (RTL 2f1bfbb, flow of commit aeb99a0), run by hand with the commands of the
Makefile's ``eco_round`` in a build folder of its own, at eight threads. Its source was the third
round's database with the port nets' names put back, and the parasitics extracted from that
database's final views.

What the reports showed
-----------------------

Read on the third round's sign-off reports and in sessions that wrote nothing back:

- The worst setup path left the reset synchroniser's last stage, crossed the block through an
  inverter at (44, 64) um and buffers at (58, 129) and (72, 129), and reached a BUFx24 at
  (115, 139) whose input had 328 ps of slew: that one buffer took 182 ps. Its input was a far
  load of a BUFx16f with 29 loads.
- Most pins over the slew limit were far loads of a few long routed nets. net3317: a BUFx16f
  with 17.8 ps of slew at its output drove 49 loads over 45 um, and its far loads saw 359 ps.
  The flow's extraction matches sign-off's byte for byte apart from its date, yet the resizer's
  repair_design in the third round found 5 slew violations and left them: it judges a net's slew
  on its own wire estimate. A scan of the input pins on the extraction found 51 over 320 ps at
  the worse of SS and FF, 526 at or over 300 and 1,943 over 270.
- Of the reset synchroniser's paths, 15 missed setup, 63 had less than 50 ps, and 19 had less
  than 50 ps of hold, so more useful skew would have traded one for the other. Its clock net,
  clkbuf_1_0__f_clk_mc_regs, also fed 69 port registers, at -22 to +15 ps about the mean at SS on
  the ECO's own estimate; taking the 85 um wire off that net again could have moved some of them
  to about -50 ps.

Changes (commit aeb99a0)
------------------------

- ``flow/slew_eco.tcl``: load pins at or over 305 ps on the extraction get a buffer
  (BUFx6f) of their own, one per group of loads within 20 um, halfway to the driver for a
  group more than 40 um from it. It runs before the clock edits.
- Useful skew leaves alone a tree net that also feeds port registers, as source or target.
- Setup repair in a round keeps 10 ps of margin.
- The Makefile has the round as ``eco4``, and the final views come from it.

The first start stopped in the useful-skew step (``invalid command name "NULL"``) on a dummy load
of the tree builder, whose output drives nothing. A second start, with the slew ECO's halfway
placement added, was stopped by hand when a test of the walk on the source database found the
same stop; the walk now passes over such loads, and the third start ran to the end.

The round
---------

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
slew ECO                                    419 load pins at or over 305 ps on 42 nets;
                                            86 buffers; setup -51.5 to -24.8 ps on the
                                            stage's estimate
leaf clock ECO                              1 move (port_clock_72_delay1), worst port
                                            register 47.4 ps at SS estimated
useful skew                                 none: the registers that start 5 misses or
                                            more sit below gates
clock slew ECO                              3 clock pins, two buffers; the reset
                                            synchroniser's clock pin has one beside it
shift-mode hold                             met before repair
setup repair (10 ps margin)                 91 endpoints; 72 resized, 3 buffers;
                                            +10.2 ps estimated
hold repair                                 2 hold buffers
legalisation, incremental global route      92 instances added, 403 nets freed
detailed routing                            one session, 0 violations after 16 min 53 s
==========================================  ==============================================

On its own extraction the round read setup -23.2 ps on 29 endpoints (TNS -0.19 ns) and hold met.

Whole sign-off on its final views
---------------------------------

``signoff run signoff/tag_engine.toml`` on the round's final views (figures in
``runs/signoff.csv``) ended **SIGNOFF FAIL** with 25 checks passed: clocks failed only on its
pending row, under which nothing failed any more; slack and electrical were open.

- slack: setup -23.2 ps at SS on 29 of 32,019 endpoints (TNS -0.19 ns), worst
  ``u_compaction.row_half_q`` into the staging macro's ``wdata_in[17]``; every hold item met in
  both modes (worst 7.6 ps at FF); setup met at TT and FF.
- clocks: every item passed. clk_mc port skew 47.2 ps at SS, 39.9 at TT, 35.3 at FF (at most
  50); clock slew at TT 52.8 ps (at most 60).
- electrical: 5 pins over 320 ps at SS, worst ``slew_split_4/A`` 337 ps, the input of a slew-ECO
  buffer that took one far load of a long net alone; TT and FF pass (worst 303 ps at FF).
- structure, scan shift and routing: the final netlist passed the structure check (the round ran
  with port nets keeping their names), DRC and LVS passed, IR drop VDD 1.27% and VSS 2.00%.

The clocks pending row was taken out after the run. A run of the clocks check alone on the same
views (``signoff run --only clocks``, SIGNOFF PARTIAL as such a run always is) then passed all 16
of its items.

The project's own checks on these views: utilization 56.24% final, SLVT 6.12% of the final
cells, ``scripts/scan_shift.py`` passed on all 16 chains (longest 995 flops),
``scripts/clock_report.tcl`` clk_mc port registers up to 47.2 ps from the mean at SS and 35.4 at
FF (limit 30 ps, finding B2, missed), hclk 36.9 and 14.4 ps, and ``make check-power-ratios``
idle 8.8% and quarter load 41.5% of full load (18.75 mW standard cells at full load; quarter load
missed). The same power check on the third round's views gave 8.7% and 41.5%.

A fifth round
-------------

A fifth round with the same flow ran on the fourth round's result. Its slew ECO found 8 pins at or
over 305 ps on 5 nets; after routing it read setup -46.7 ps on 18 endpoints (TNS -0.20 ns) on its
own extraction, worse at the worst endpoint than the fourth, and it was not taken: no final views
or sign-off were made from it, and the Makefile stops at the fourth round. Why its worst endpoint
got worse was not looked into.

Weaknesses seen
---------------

- A slew-ECO buffer for a single far load does not lower the slew that the load saw, since its
  input sits at the same end of the same wire; the 5 remaining pins are such inputs. A repeater
  on the wire nearer the driver would.
- The remaining setup misses are at the staging macros' write data, behind three hold buffers
  that the round's setup repair cannot take out (it runs without buffer removal).
