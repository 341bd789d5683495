Seventh pass: the ECO stage
===========================

The seventh pass's ECO stage (``runs/seventh-pass.rst``) repaired setup, hold, shift-mode hold,
slew and the late port registers on the routed database, but its incremental global route of
the changed nets ran 43 minutes in maze routing without an end and was stopped. This record
follows the stage on the same routed database (RTL 2f1bfbb, flow 91f549d) until its detailed
routing.

The incremental global route
----------------------------

Each trial below read the routed database and the extracted parasitics in a session of its own,
made some of the stage's edits after ``global_route -start_incremental`` and timed
``global_route -end_incremental``.

======================================================  ===========  =========  =================
Edits                                                   Nets freed   Rerouted   End of the route
======================================================  ===========  =========  =================
clock ECO alone (3 delay buffers out)                   3            2          under 1 s
clock-slew split alone (8 buffers)                      16           16         under 1 s
functional hold repair and legalisation                 not counted  3,003      3 s
the whole stage as committed                            4,033        2,628      over 32 min, stopped
the whole stage without the clock ECO                   4,421        2,946      over 17 min, stopped
the whole stage, unchanged cells locked in legalisation 1,253        683        3 s, no overflow
======================================================  ===========  =========  =================

No single kind of edit stalled the router, and the clock ECO was not needed for the stall. What
set the two stalled trials apart was legalisation with every cell free: it moved unchanged
cells by up to 19 um (1,466.6 um in all) and so freed three times the nets. With every cell that
was neither new nor resized locked, legalisation moved 631.9 um in all and the route ended in 3
seconds. The stalled trials were stopped in ``grt::FastRouteCore::mazeRouteMSMD``, and we did
not find which nets kept it there. The stage now locks unchanged cells around legalisation and
bounds the overflow rounds of the incremental route at ten (commit 3397ae3); the trial that
ended had both.

The ECO run
-----------

The stage then ran whole at eight threads (1 h 57 min, beside other runs).

=============================================  ============================================
Step                                           Result
=============================================  ============================================
shift-mode hold, 75 ps extra at scan inputs    -132.8 ps on 16 endpoints; 88 hold buffers
clock ECO                                      3 delay buffers out; worst port register
                                               116.1 to 73.6 ps from the mean at SS
                                               (estimate); 42 clock pins over 55 ps of
                                               slew moved to 8 new buffers
slew repair                                    131 buffers on 88 nets
setup repair                                   184 cells resized, 13 buffers, 3 clones,
                                               1 buffer removed
hold repair                                    153 hold buffers
legalisation and incremental global route      392 instances added, 1,253 nets freed,
                                               1,289 to route
detailed routing                               DRT-1231 twice (pins of
                                               u_lookup.bank_pending[6] and of a scan-enable
                                               net), each followed by a new attempt in the
                                               same session; the third ended after 64
                                               iterations with 7,935 violations
=============================================  ============================================

The violations never fell in the third attempt: it began with 17,223, was at 7,935 by its third
iteration and stayed there. The second attempt had counted exactly 7,935 when it stopped, 60%
through its first iteration, so we take them for the state that the stopped attempt left in the
session. They are 4,050 shorts (4,021 of them between two signal nets) and 3,885 spacing and cut
violations, and over half lie in a strip along the south edge, x from 100 to 225 um and y below
50 um. Every net had guides when routing began.

On the flow's own extraction of that layout, setup at SS was -136.7 ps on 121 endpoints (TNS
-2.56 ns, against -90.7 ps on 227 and -4.89 ns before) and hold -2.8 ps on 4 (against -7.7 ps on
30). The worst setup path is new: an AXI read-data input (axi_rdata[194]) whose net after its
input buffer grew from 19.2 fF to 47.1 fF, so the router took it a long way round.

The project's own checks on final views from this database (which carry the violations):
all 16 scan chains shift their pattern back, no control output is unknown after reset,
utilization is 56.16% final and SLVT 5.91% of the cells. ``scripts/clock_report.tcl`` puts the
worst clk_mc port register 88.8 ps from the mean at SS (u_axi.aw_len_q[0]; 116.1 ps before the
ECO) and 58.0 ps at FF (75.6 before), with 524 problems at SS against 599. ``make check-power-ratios`` gives idle 8.7% and quarter
load 41.6% of full load (the power runs used the bench of commit 91f549d). The whole sign-off run
on these views was started and then stopped, since their routing was not clean.

Detailed routing in a session of its own
----------------------------------------

The edited block that the stage writes before detailed routing (``eco_placed.odb``) was routed
again in a new session at eight threads, with the wires of the two nets behind the DRT-1231 pins
destroyed first and otherwise the stage's router settings. The first iteration ended with 9,293
violations (17,223 in the third attempt of the stage's own session), then 558, 53, 5, 5 and 0.
Detailed routing took 23 min 28 s (34 min with pin access), for 843,410 um of wire and 977,251
vias. The stage now routes in sessions of its own (``flow/eco_route.tcl``): an attempt that
stops with DRT-1231 records the pin and exits, and the next starts afresh from the edited block
with the nets of every recorded pin freed.

``runs/layout_seventh_pass_eco.png`` is drawn by ``scripts/layout_picture.py`` from the final DEF
of the routed ECO database.

Sign-off on the ECO views
-------------------------

The final views were made from the clean ECO database (``flow/finish.tcl`` and
``flow/gds.sh``, run by hand on the recipe of ``make gds`` so that the build's stamps were left
alone), and ``signoff run signoff/tag_engine.toml -D build=... -j 8 --record`` ran on them from a
worktree of commit 6c1ae48 beside the locked limits (figures in ``runs/signoff.csv``). It ended
**SIGNOFF OPEN** with 25 checks passed and slack, clocks and electrical open, as before the ECO.

==============================  ===============================  ===============================
Figure                          Routed database, no ECO          After the ECO
==============================  ===============================  ===============================
Setup at SS                     -90.7 ps, 227 endpoints,         -148.2 ps, 127 endpoints,
                                TNS -4.89 ns                     TNS -2.63 ns
Hold at FF (func and shift)     -8.1 ps, 34 endpoints            -2.7 ps, 4 endpoints
Shift-mode hold at SS           -57.8 ps, 5 endpoints            met
clk_mc port skew SS/TT/FF       116.0 / 89.9 / 75.6 ps           88.7 / 68.2 / 57.9 ps
Clock slew at TT                79.9 ps on 20 pins               passes
Pins over the slew limit, SS    826                              57
Routing, DRC, LVS, IR           pass                             pass (IR VDD 1.27%, VSS 2.00%)
rtl, equiv, gatesim, mutants    pass                             pass (mutants 96.7% and 90%)
Wire length, vias               842,074 um, 970,703              843,410 um, 977,251
==============================  ===============================  ===============================

The ECO met what it aimed at except setup, where its routing lengthened one input net and a few
bank-buffer paths, and the port skew, which the clock ECO narrowed but which needs the tree
itself. The next round starts from these views: its repairs read the new parasitics, and the
axi_rdata[194] net needs a stronger input buffer or a shorter route.

``flow/eco_route.tcl`` itself then ran once by hand on the same edited block, with the two pins
recorded as a third attempt would have them. It routed through the same violation counts to 0
(exit 0). Its closing report had read the constraints ahead of the parasitics and gave setup
-657.5 ps, so the constraints now follow the extraction. Run again alone on the routed result,
that part reads setup -148.5 ps on 127 endpoints and hold -2.7 ps on 4, against sign-off's
-148.2 ps and -2.7 ps.
