Fifth full pass
===============

The fourth pass's sign-off setup report ended 241 of its 612 failing endpoints on S2's bank
row register, each behind one select net (u_lookup.s1_bank[0]) that reached all 256 bits
through ten fan-out buffers, about 700 ps in all::

    0.7403 ^ u_lookup.s1_bank[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
    0.7715 ^ wire3631/Y (BUFx16f_ASAP7_75t_SL)          46 loads
    ...                                                 eight more buffers, 4 to 127 loads
    1.4465 v wire3298/Y (BUFx24_ASAP7_75t_R)           110 loads
    1.7836 v u_lookup.s2_row[182]$_DFFE_PP_/D
    -0.1749   slack (VIOLATED)

The bank buffers' drain picks had the same shape toward the bank macros' write data (159
endpoints, worst -94 ps). Commit 2f1bfbb keeps these selects in eight copies, one for each
32-bit group of the row (the specification's Write buffers and forwarding section), and
commit b99310d adds a setup repair to the placement stage and a shift-mode hold repair to
the global-route stage. Commit 286172e orders the scan chains by clock gate (below). The
bench, coverage and mutants checks pass on the new RTL. Mutant 26 of the new draw survived
the old bench and is caught by a new case in the errors run.

Placement
---------

``make place`` at eight threads, on the flow and RTL of commit b99310d (the scan order of
commit 286172e changes the placement figures only slightly, see below). With the chains by
gate the pass's placement has 71,451 instances (65,588 cells, 5,852 taps and end caps, 11
macros) at 52.62% utilization, and its repair also ends at 0.0 ps.

======================================  ====================  ====================
Figure                                  Fourth pass           Fifth pass
======================================  ====================  ====================
Synthesised cell area                   18,651.3 um2          18,702.1 um2
Flip-flops                              14,727                15,039
Die (um)                                250.72 x 167.13       251.10 x 167.40
Utilization at placement                52.46%                52.48%
SLVT share at placement                 4.63%                 5.26%
clk_mc WNS before repair, SS            -779.8 ps             -675.7 ps
clk_mc TNS before repair, SS            -197.8 ns             -156.0 ns
clk_mc WNS after placement repair       no repair             0.0 ps (met)
hclk                                    met                   met
======================================  ====================  ====================

Slack is at SS with ideal clocks and 5% OCV on the placement estimate. The repair resized 674
cells (543 of them Vt swaps), added 45 buffers and cloned 6 gates, with no change in area to
the tenth of a percent. Before the repair, the S2 row family no longer shows among the paths
worse than -210 ps. The worst path is now S3's write into the bank buffers' write register,
which runs from the registered forward of the op ahead through the granule compare and the
set decision::

    Startpoint: u_lookup.g_bank_buffer[1].u_buffer.pending_valid_copy_q[5]$_SDFF_PN0_
    Endpoint: u_lookup.g_bank_buffer[1].u_buffer.pending_valid_copy_q[1]$_SDFF_PN0_
                               1561.45   data arrival time
                               -675.68   slack (VIOLATED)

Yosys merged the original write-register valid into one of its kept copies, which is why a
copy starts that path. The other families worse than -300 ps before repair are the response
queue's valid into R0's request registers (-514.7 ps) and S2's summary-ahead flag into the
pseudo-LRU bypass (-429.3 ps). The project's floorplan, utilization and Vt checks pass on the
placed database, and ``signoff run --early`` on it passes (lock, placement, exceptions,
constrained, sdc).

Scan chains by clock gate
-------------------------

The fourth pass's clock stage found 9,866 hold violations (with its 15 ps margin), and its
hold repair left -92.9 ps on 504 endpoints after adding about 18,000 cells. On that pass's
tree, before repair, 1,674 scan inputs missed hold, and 1,648 of them took their data from a
flop under another clock gate, whose insertion delay differed by up to 193 ps. Commit
286172e orders each domain's flops by clock gate before the chains take their shares. The
same RTL and flow were taken through the clock stage with both orders:

======================================  ====================  ====================
Figure                                  Chains by place       Chains by gate
======================================  ====================  ====================
Placed wire length (HPWL)               597,412 um            665,330 um
clk_mc WNS before placement repair      -675.7 ps             -659.0 ps
Hold endpoints found by the clock       10,593                2,854
stage's repair (15 ps margin)
After the clock stage's repair, hold    -199.9 ps, 1,616      -48.3 ps, 2
                                        endpoints             endpoints
After the clock stage's repair, setup   -0.6 ps               -9.3 ps
Design area after the clock stage       22,901 um2            22,546 um2
Hold cells after the clock stage        not counted           6,371 (18,557 on
                                                              the fourth pass)
======================================  ====================  ====================

The chains by place were not taken further. The pass goes on with the chains by gate, on
commit 286172e. The floorplan check passes on its placement (16 chains, 994 or 995 flops
each on clk_mc).

Global routing
--------------

``make route`` at eight threads. Global routing ends with no overflow and 30.3% of the
tracks used (M2 43.7%, the highest). On the global-route parasitics, before repair, setup
was -263.5 ps over 608 endpoints and hold -76.1 ps over 746. The functional repair then
met setup (+0.076 ps on its own estimate) and left hold at +8.4 ps, and the shift-mode round
found 47 hold endpoints (-28.8 ps) and added 62 hold buffers. The stage's closing report is
worse than the repair left it::

    Timing global_route_repaired clk_mc setup: WNS -280.6 ps, TNS -13076.1 ps, 160 endpoints
    Timing global_route_repaired clk_mc hold: WNS -63.7 ps, TNS -10451.6 ps, 431 endpoints

The setup misses end on the bank buffers' write-register valid (S3's write, the worst path
at placement), and the hold misses on the AXI read-data registers (u_axi.r_data_q), port
registers whose clocks also arrived late at the fourth pass's sign-off. Between the repair
and that report the stage ran the shift-mode round, the second slew repair and an
incremental global route. We have not yet found which step costs the 280 ps. On placement
parasitics the same database's worst setup path is -77.7 ps, from req_addr through two of
the shift round's hold buffers (hold14650, hold14651) into u_request.req_ready_q. The
shift-mode round times the flops' D pins too, although scan_en selects SI in that mode, so
it delays functional input paths.

There are 8,472 hold cells after this stage (20,719 on the fourth pass) and 84,498
instances (96,302).

The repair_design step after the shift round warned (RSZ-0104) of 142 nets with one pin,
122 of them named after the select copies. Synthesis set its keep attribute on the copies'
wires as well as their flip-flops, so each copy kept an inverter whose output drives nothing.

Detailed routing and sign-off
-----------------------------

Detailed routing took 1 h 13 min at eight threads and ended with 0 violations (38,630 in the
first iteration), 871,600 um of wire and 1,002,864 vias. The final views and the GDS came
from the routed database, without the ECO stage. A whole ``signoff run --record`` (``-j 6``,
47 min) was made on them and ended SIGNOFF FAIL: 23 checks passed (among them lock, size,
design, bench, coverage, placement, crossings, grid, equiv, lvs, parasitics, corners, power,
macros, ir, gatesim, constrained, sdc, routing, drc and goals), rtl and structure failed, and
slack, clocks and electrical are open:

==============  ======  ============================================================================
Check           Result  Figures
==============  ======  ============================================================================
structure       fail    a stale [[allow]] name (axi_awid[5]), removed in commit 695281b; with it
                        removed, ``--only structure`` passes on the same views
rtl             fail    7,873 of 14,783 registers' next states, 2 outputs (axi_arlen[1],
                        axi_awlen[1]) and 1,366 macro inputs differ; 340 netlist registers have no
                        partner, among them the select copies (drain_pick_copy_q ...), and 482 RTL
                        registers have none (u_lookup.s3_page_q ...)
slack           open    setup SS -314.1 ps, 264 endpoints (TNS -18.92 ns), bank_pending[40] to a
                        bank buffer's pending_valid_copy_q; output setup SS -85.4 ps at
                        axi_araddr (31); hold SS -44.2 ps (107), TT -40.2 ps (308), FF -55.5 ps
                        (427), all from axi_rdata into u_axi.r_data_q; shift hold SS -94.7 ps
                        (111), scan_in[13] into a queue-data SI
clocks          open    clk_mc port skew 184.2 ps at SS (279 of 821 port registers over, worst
                        u_axi.aw_len_q[0]), 151.9 ps at TT, 132.6 ps at FF; clock slew at TT
                        110.3 ps on 46 of 15,039 pins (u_lookup.u_sum_buffer.data_q[358])
electrical      open    slew over 0.32 ns on 664 pins at SS (70 at TT, 106 at FF), worst 940 ps
                        at u_axi.r_data_q[129]/D; one pin 0.5 fF over its capacitance limit
==============  ======  ============================================================================

The equiv check (final netlist against the synthesised one) passes, so the rtl failure lies
between the RTL and synthesis: the check does not pair the kept select copies, and every
difference it lists comes through unpaired registers. Its note points to keeping register
names or listing moved ones under [[retimed]]; that has not been tried.

The project's own checks on
the final views:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Scan shift (final netlist)      pass, 16 chains, longest 995 flops
Reset X (final netlist)         pass, 9 control outputs known after both resets
Vt mix                          pass, SLVT 5.26% placed, 5.73% final
Utilization                     52.62% placed (pass), 56.67% final
Clock report, SS                fail, clk_mc port registers up to 184.3 ps from the mean
                                (u_axi.aw_len_q[0]), 651 problems; hclk within 25.3 ps
Clock report, FF                fail, clk_mc port registers up to 132.7 ps, 478 problems
Power ratios, TT                idle 8.6% of full load (pass), quarter load 41.7% (fail)
==============================  ==========================================================

The pass trades the S2 row family for the S3 write-register loop: setup TNS is about the
third pass's (-18.9 against -19.7 ns) over half as many endpoints, but the worst path is
184 ps worse, and it is the path that the global-route stage lost after its repair. The AXI
port registers now arrive far from the clock's mean, which shows up as hold misses from
axi_rdata, as the output setup miss at axi_araddr, and as the slew at r_data_q, where the
hold buffers sit on long input nets. Next steps: find the global-route step that loses the
repaired setup and repair setup once more at the end of that stage; keep the shift-mode
hold round off the D pins; bring the AXI port registers back to the mean at the tree.
