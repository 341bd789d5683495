Seventh full pass
=================

The sixth pass (``runs/sixth-pass.rst``) routed clean but left setup, shift-mode hold, port skew
and slew open, and its ECO stage had never finished a detailed route. The seventh pass runs the
whole flow again on the same RTL (2f1bfbb) with three changes (commit 91f549d), all to stages
after placement:

* The clock stage runs the clock ECO's rule (``flow/clock_eco.tcl``) on its placement estimates,
  after the branch balancing and before the port registers are hung on leaves of their own, so
  that the late AXI branch loses tree-builder delay buffers before hold repair sees it.
* The shift-mode rounds of the global-route and ECO stages ask 75 ps of extra hold at the scan
  inputs (their minimum input delay is lowered for the flow's repair alone), after sign-off found
  5 scan inputs 56.4 ps short on the sixth pass where the flow had met them.
* The ECO stage routes globally from the routed block's own guides, incrementally
  (``global_route -start_incremental`` before the edits, ``-end_incremental`` after), so that
  only the nets it changes get new guides and lose their wires. It had cleared every guide and
  routed the whole block globally again, and its detailed routing then stopped with DRT-1231 on
  nets it had not touched.

``make route`` ran at eight threads in a worktree of its own on commit 91f549d, from synthesis.
Synthesis, floorplan and placement had the sixth pass's inputs and gave its figures again
(18,694.4 um2 of cells; -553.2 ps before placement repair and 0.0 after).

Before detailed routing
-----------------------

The ECO stage was tried first on this pass's global-route database, with the routed database's
name and the parasitics file changed in a copy of the script and the run stopped before detailed
routing, to see the incremental global routing work: after the edits (2,024 instances added on
placement estimates) every one of the 79,054 signal nets had guides.

======================================  ====================  ====================
Figure                                  Sixth pass            Seventh pass
======================================  ====================  ====================
Clock ECO at the clock stage            not run               5 delay buffers taken
                                                              out; port registers
                                                              over 25 ps from the
                                                              mean at SS 606 to 556
                                                              (estimate)
Clock stage: setup, hold after repair   met, met              met, met
Instances after the clock stage         81,657 (6,316 hold    80,946 (5,612 hold
                                        cells)                cells)
Global route: overflow, tracks used     0, 29.4% (M2 43.5%)   0, 29.3% (M2 43.4%)
Global route, before repair             -170.3 ps setup,      -190.2 ps setup,
                                        -47.1 ps hold         -20.8 ps hold
Global-route stage, at its end          met setup, -15.7 ps   met setup, -1.5 ps
                                        hold (4 endpoints)    hold (1 endpoint)
Instances after global routing          82,823 (7,220 hold    81,725 (6,152 hold
                                        cells)                cells)
Detailed routing                        1 h 40 min, 0         about 1 h, 0
                                        violations, 846,066   violations, 842,074
                                        um, 980,698 vias      um, 970,703 vias
======================================  ====================  ====================

Slack is at SS with 5% OCV on each stage's own estimate; hold cells are counted by the repair's
instance names.

Routed timing without the ECO
-----------------------------

The final views were first taken from the routed database (``make gds
FINAL_SOURCE=build/tag_engine/routed.odb``, a copy of the build folder in a worktree of its own).
``signoff run --only slack,clocks,electrical -j 6`` on them:

==========================================  ============================  ============================
Figure (routed, extracted)                  Sixth pass                    Seventh pass
==========================================  ============================  ============================
Setup at SS                                 -99.6 ps, 232 endpoints,      -90.7 ps, 227 endpoints,
                                            TNS -5.73 ns                  TNS -4.89 ns
Functional hold                             SS and TT met; FF -5.5 ps     SS and TT met; FF -8.1 ps
                                            on 24 endpoints               on 34 endpoints
                                                                          (axi_rdata[15])
Shift-mode hold                             SS -56.4 ps, 5 endpoints      SS -57.8 ps, 5 endpoints
                                            (scan_in[4])                  (scan_in[4]); TT -44.0 ps
                                                                          on 5; FF -38.2 ps on 39
Slew over 0.32 ns                           SS 835 pins, worst 395 ps;    SS 826 pins, worst 377 ps;
                                            TT 53; FF 77                  TT 62; FF 79
clk_mc port skew                            155.2 ps SS (421 of 821       116.0 ps SS (407 of 821
                                            over), 124.4 TT, 106.8 FF     over), 89.9 TT, 75.6 FF
Clock slew at TT                            81.3 ps on 14 pins            79.9 ps on 20 pins
                                                                          (u_walker.base_q[47])
==========================================  ============================  ============================

The worst setup path is again u_lookup.bank_pending[2] to u_lookup.s2_bank_uniform[9], and the
worst port register u_axi.w_data_q[249] (0.7627 ns at SS against a mean of 0.6467).

The extra hold asked of the scan inputs at the global-route stage did not carry to the routed
layout. Sign-off's worst shift path (scan_in[4] to u_lookup.slot_base_q[337]/SI) counts from
u_axi.word_error_q, whose clock arrives at 0.600 ns at SS, and the capturing flop's clock
arrives at 0.694 ns, behind the lookup group's branch and delay buffers: the first flop of that
chain is clocked 95 ps after the reference. The global-route stage's shift round, on its own
estimate with the 75 ps margin in, reported 4 endpoints at -3.7 ps and repaired them; the ECO
stage's shift round on the extracted parasitics reads -132.8 ps on 16 endpoints with the same
margin, that is -57.8 ps without it, which is sign-off's figure. The estimate at global routing,
not the reference register, is what differs. The flow's setup reading on the extracted
parasitics (-90.7 ps, 227 endpoints) is sign-off's too.

The ECO stage
-------------

``make gds`` ran the extraction and the ECO stage on the routed database. On the extracted
parasitics the ECO's readings before its edits were sign-off's (above). Its clock ECO took out
3 of the tree builder's delay buffers (delaybuf_180, _14 and _9 of clk_mc), which moved the worst
clk_mc port register from 116.1 to 73.6 ps off the mean at SS on the extracted values of the
nets that kept their wires, and gave 42 clock pins over 55 ps of slew at SS, behind 8 drivers,
buffers of their own. Its repairs then met, on their own readings, shift-mode hold (+10.1 ps,
88 hold buffers, with the scan inputs' 75 ps margin in), setup (+0.010 ps after 13 buffers, 184
resized cells and 3 clones) and functional hold (+10.0 ps, 153 hold buffers); slew repair added
131 buffers on 88 nets.

The incremental global routing of the changed nets (``global_route -end_incremental``) then ran
for 43 minutes on one thread, in FastRoute's maze routing (read from the process's stack), and
the run was stopped unfinished so that the session's sign-off runs could end in time; the stage
wrote nothing after its legalisation. Every one of the routed database's 77,030 signal nets has
guides. The same script on this pass's global-route database (above) had finished its global
routing in a few minutes. A test on the routed database, in a session of its own, that put 20
buffers on 20 nets between ``global_route -start_incremental`` and ``-end_incremental`` rerouted
32 nets in under a second (12 s to start), so the incremental routing itself works there, and
what made the ECO's routing slow (its clock-net edits, the number of nets, or congestion that
the maze router kept working at) was not found. No final views
have come from the ECO stage, and the figures below are from the routed database.

Whole sign-off run and the project's checks
-------------------------------------------

``signoff run signoff/tag_engine.toml -j 6 --record`` on the final views from the routed
database (a worktree of commit 91f549d beside the locked limits; figures in ``runs/signoff.csv``)
ended **SIGNOFF OPEN** with 25 checks passed and slack, clocks and electrical open, each under its
row in ``signoff/pending`` (figures above); frozen, antenna, rebuilt, levels, faults and record
did not apply. It is the first whole run with no failed check: the fifth pass's run ended
SIGNOFF FAIL with 23 passed, failing the RTL comparison and a stale structure listing.

=====================  ========================================================================
Check                  Seventh pass, routed database
=====================  ========================================================================
rtl                    passes: 503 of 503 outputs and 15,541 of 15,549 registers' next states
                       proved equal to the RTL
equiv                  passes: every output, register and macro input equal to the synthesised
                       netlist
gatesim                passes: all twelve bench runs on the synthesised and the final netlist,
                       from four start states each
mutants                passes: 29 of 30 caught (96.7%), control 18 of 20 (90%); survivors 10,
                       91 and 108 as listed in ``signoff/pending``
ir                     passes: VDD 1.27%, VSS 2.00% (at most 2.4%)
drc, lvs, routing      pass: 258 deck rules, 0 shorts, 0 of 77,042 nets open, 0 router violations
=====================  ========================================================================

The project's own checks on the same final views: ``scripts/scan_shift.py`` shifts a pattern
back through all 16 chains (longest 995 flops); ``scripts/reset_x.py`` finds the 9 control
outputs known in each of 1,000 clk_mc cycles after both resets; utilization is 52.61% placed
(target 52 +- 1) and 56.06% final; SLVT is 5.35% of the standard cells placed and 5.81% final
(limit 25%); ``make check-power-ratios`` gives idle 8.8% and quarter load 41.6% of full load
(limits 15% and 40%; quarter load missed); ``make check-clocks`` at SS reports clk_mc port
registers up to 116.1 ps from the mean (u_axi.w_data_q[249]) and hclk's up to 35.3 ps against
30, 599 problems, and its FF half did not run because the recipe stops when the SS half fails.
The final views hold 81,725 instances (75,862 cells, 5,852 taps and end caps, 11 macros).

What is left
------------

Setup (-90.7 ps at SS on 227 endpoints), shift-mode and fast-corner hold, slew and the clk_mc
port skew are what the ECO stage repairs on its own readings, which on this pass matched
sign-off's to the picosecond before its edits. The stage's incremental global routing is the
step that has to finish next.

Hand-off views
--------------

``flow/handoff.tcl`` ran once for each corner (SS, TT, FF), each in a session of its own, on the
final views from the routed database, with the recipe of ``make handoff`` run by hand so that
the build's stamps were left alone. It wrote the LEF abstract and the three timing models, and
the GDS, netlist, SPEF and both SDC files were copied beside them. The models take no input
driver from the block's own constraints (commit 10210fc). Their delay from clk_mc to
axi_araddr[0] at the smallest load is 1,040.3 ps at SS and 603.3 ps at FF, clock insertion
included. The views come from a database that is not signed off.
