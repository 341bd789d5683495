Sixth full pass
===============

The fifth pass's whole sign-off run (``runs/fifth-pass.rst``) failed the RTL comparison and left
setup, hold, port skew and slew open. This record gives what was found about each before the
sixth pass, the changes that followed, and the pass itself.

RTL comparison
--------------

``signoff run --only rtl`` on an odb made straight from the fifth pass's synthesised netlist
fails as the final netlist did (7,875 registers' next states differ, 490 RTL registers and 348
netlist registers without a partner) and takes 7 minutes rather than 45, so the back end is not
the cause. A test block that holds only the write buffer (the bank buffers' parameters, eight
copies of each select, and a buffer with one copy) passes the same check in a minute with the
project's synthesis script, with the keep attribute or without it. On the whole design:

==========================================================  ================================
Synthesis and configuration                                 rtl check
==========================================================  ================================
Fifth pass's synthesis (keep on the copies' wires and       fails: 490 RTL and 348 netlist
flip-flops)                                                 registers unpaired
No keep attribute (Yosys merges the copies)                 fails: 582 RTL and 132 netlist
                                                            registers unpaired
Keep on the copies' flip-flops only (commit 0ac57ea)        fails as the first
Keep on the flip-flops only, and the select registers       passes: 8 of 48,783 points rest
listed under ``[[retimed]]`` (commit d487e34)                on 20,000 random cycles
==========================================================  ================================

Why the comparison pairs the copies on the test block and not on the whole design was not
found. The listing names the RTL's copies (``u_lookup.*_copy_q``) and the originals that
synthesis merges into them (``drain_pick_q``, ``pending_valid_q``); what they feed rests on the
check's random runs, as its help describes for moved registers. The pending row for the RTL
comparison is removed, since the check has nothing left to fail under it.

With the keep attribute on the flip-flops alone, the copies' named wires are no longer held, so
the inverter that the fifth pass kept on each copy's output, driving nothing, is gone (commit
0ac57ea).

Shift-mode hold
---------------

Sign-off found 111 shift-mode hold misses on the fifth pass (-94.7 ps at SS, scan_in[13] into
the AXI queue's first chain flop), while the global-route stage's shift round had reported none
of them. Timed in an OpenROAD session on the routed database with the shift constraints, that
flop has no clock: OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
under shift's case analysis every register behind a gate is untimed. With scan_en left free
after the constraints are read, the same session reports -147.7 ps at that flop. The global-route
and ECO stages' shift rounds now leave scan_en free (commit be2b3b3).

With scan_en free the scan flops' D pins are timed too. The fifth pass's round had put hold
buffers on functional inputs (req_addr into the request register's D pins) for that check alone.
A false path at the D pins in ``constraints/shift.sdc`` was tried first: ``signoff run --early``
on the fifth pass's placement then failed 'constrained' on 380 ports, timed for setup with their
hold cut. The false path is now set by the shift rounds for themselves and taken out again before
the functional constraints return (``unset_path_exceptions``); sign-off's shift mode keeps the D
checks.

Port budgets and parasitics
---------------------------

``at_mean_arrival`` picks the reference register for the port budgets when the constraints are
read. The clock, global-route and ECO stages read them before any parasitics were in, so the
reference was chosen on cell delays alone. They now estimate (or read) parasitics first. On the
fifth pass's clock-stage database the global-route stage's first report then reads -241.3 ps
setup and -61.1 ps hold, against -263.5 and -76.1 with the old order (same routing).

Global-route stage
------------------

The fifth pass's setup repair at global route ended at -42.1 ps, and the stage's closing report
read -280.6 ps after the shift round, a slew repair and legalisation. Its worst path then started
at a bank_pending flip-flop with 469 ps of slew on its output. The stage now repairs slew first,
then runs the shift round, setup and hold, and a last round of slew, setup and hold on the
legalised result (commit be2b3b3).

Clock ECO
---------

The AXI port registers arrived +88 ps from clk_mc's mean at SS on the clock stage's estimate and
+175 ps on the fifth pass's extracted layout. Between the tree's root and the AXI group's leaf
gates the tree builder had put seven delay buffers, and two of the nets in that chain ran about
three times their half-perimeter once routed (21.6 and 27.7 fF on 42 and 43 um). The clock
stage's branch balancing had asked to take two buffer delays off the AXI branch and found no
delay buffer that served that branch alone.

The ECO stage now starts with a clock ECO (``flow/clock_eco.tcl``, commit 90a4249): on the
extracted parasitics, root first, it takes out each delay buffer above port registers more than
25 ps late where the registers below would on average still arrive no earlier than the mean at
SS and FF, and no port register below more than 25 ps early. On the fifth pass's routed
database it takes out 11 of 17 candidate buffers, and its estimate moves the worst port register
from +184.3 to +118.3 ps at SS and the port registers over 25 ps from 694 to 341 of 926. The
changed nets keep their extracted values until they are routed again, so these figures are
estimates.

ECO routing
-----------

The third pass's ECO stopped in detailed routing with DRT-1231 on a pin whose net it had not
touched. The stage now frees that pin's net and routes again, up to five times (commit be2b3b3).

The pass
--------

``make route`` at eight threads on commit be2b3b3 (a worktree of its own), from synthesis. The
ECO stage and what follows run on the flow of commit a8772dd, whose changes after be2b3b3 touch
only the ECO stage and the documents.

======================================  ====================  ====================
Figure                                  Fifth pass            Sixth pass
======================================  ====================  ====================
Synthesised cell area                   18,702.1 um2          18,694.4 um2
Placed instances (cells, taps, macros)  71,451                71,418 (65,555, 5,852, 11)
Utilization at placement                52.62%                52.61%
SLVT share at placement                 5.26%                 5.35%
clk_mc WNS before placement repair      -659.0 ps             -553.2 ps
clk_mc WNS after placement repair       0.0 ps                0.0 ps
Clock stage: setup, hold after repair   -9.3 ps, -48.3 ps     met, met
                                        (2 endpoints)
Instances after the clock stage         not counted           81,657 (6,316 hold
                                                              cells)
Global route: overflow, tracks used     0, 30.3%              0, 29.4% (M2 43.5%)
Global route, before repair             -263.5 ps setup,      -170.3 ps setup,
                                        -76.1 ps hold         -47.1 ps hold
Global-route stage, at its end          -280.6 ps setup (160  met setup, -15.7 ps
                                        endpoints), -63.7 ps  hold (4 endpoints)
                                        hold (431)
Instances after global routing          84,498 (8,472 hold    82,823 (7,220 hold
                                        cells)                cells)
Single-pin nets at the global-route     142 (122 of them      20 warnings on 10
stage's repair (RSZ-0104)               select copies)        unread input ports
======================================  ====================  ====================

Slack is at SS with 5% OCV on each stage's own estimate. At the global-route stage the shift
round found 4 hold endpoints (-2.6 ps), the functional repairs met setup (+0.005 ps) and hold
(+10.0 ps), and the stage's report after legalisation read -44.9 ps setup on 21 endpoints; the
last round met setup (+0.016 ps) and left hold at -15.7 ps on 4 endpoints.

The same global-route script on the fifth pass's clock-stage database (an experiment, not
taken further) ended at -73.5 ps setup on 23 endpoints (u_axi.r_data_q[22]/D, the AXI read data
behind its port-input hold buffers) and -6.0 ps hold on 1, against the fifth pass's -280.6 and
-63.7.

Detailed routing and timing checks
----------------------------------

Detailed routing ran 1 h 40 min at eight threads and ended with 0 violations, 846,066 um of wire
and 980,698 vias. The final views come from the routed database (``make final gds
FINAL_SOURCE=build/tag_engine/routed.odb``), without the ECO stage (below). ``signoff run --only
slack,clocks,electrical`` on them, at eight cores:

==========================================  ============================  ============================
Figure (routed, extracted)                  Fifth pass                    Sixth pass
==========================================  ============================  ============================
Setup at SS                                 -314.1 ps, 264 endpoints,     -99.6 ps, 232 endpoints,
                                            TNS -18.92 ns                 TNS -5.73 ns
Output setup at SS                          -85.4 ps (axi_araddr)         -13.1 ps, 4 endpoints
                                                                          (axi_araddr[20])
Functional hold                             SS -44.2 ps, TT -40.2, FF     SS and TT met; FF -5.5 ps
                                            -55.5                         on 24 endpoints
Shift-mode hold at SS                       -94.7 ps, 111 endpoints       -56.4 ps, 5 endpoints
                                                                          (scan_in[4])
Slew over 0.32 ns at SS                     664 pins, worst 940 ps        835 pins, worst 395 ps
Slew over 0.32 ns at TT                     70 pins                       53 pins, worst 356 ps
AXI port register from the mean at SS       +184.3 ps (sign-off)          +140.8 ps
(scripts/clock_report.tcl)
==========================================  ============================  ============================

The worst setup path now runs from u_lookup.bank_pending[2] to u_lookup.s2_bank_uniform[9].
The clocks check gives clk_mc port skew of 155.2 ps at SS (421 of 821 port registers over 50 ps,
worst u_axi.w_data_q[35]; fifth pass 184.2 ps, 279 over), 124.4 ps at TT and 106.8 ps at FF,
and clock slew at TT of 81.3 ps on 14 pins (fifth pass 110.3 ps on 46). hclk port skew passes.
The run ended SIGNOFF PARTIAL with slack, clocks and electrical open (its --only leaves the
other checks out).

The ECO stage
-------------

The ECO (with the clock ECO) was run on the fifth pass's routed database to test it. Its clock ECO
took out the 11 delay buffers and moved the hold TNS from -10.50 ns to -5.34 ns on the extracted
parasitics; its repairs then met setup (-133.1 ps after slew repair to +0.7 ps) and hold (+8.8 ps)
on their own estimates, with 1,344 instances added and 6,608 nets freed. Its detailed routing
stopped three times with DRT-1231, on pins of nets that it had not freed
(u_lookup.g_bank_buffer[3].u_buffer.data_q[694]/D, then the scan enable pins of
u_lookup.u_tbtag_buffer.valid_q[0] and u_walker.op_q[131]). Each time the stage freed the net and
started again, and each start took about ten minutes and began with more violations (7,128, then
19,755, then 21,539 at 20% of the first iteration). The pins' neighbourhoods within 1 um were the
same before and after the ECO's edits. The run was stopped before it finished, so no final views
came from it, and the sixth pass's ECO was not run.
