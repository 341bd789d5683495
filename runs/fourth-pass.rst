Fourth full pass
================

The frozen RTL (commit 1434a6c) with the synthesis of commit e9a76e2, which maps register
arrays by word, keeps the state encoding and keeps the AXI write ID's constant bits as flip-flops
(see the rtl-match record). The rest of the flow is that of the third pass. It ran at
eight threads beside the third pass, whose global route, detailed route and ECO shared the
machine with it, and its detailed route was stopped for about 50 minutes and then ran at low
priority while the third pass's sign-off and ECO ran (2 h 28 min in all). Its final views come
from the routed database. Only the checks that the synthesis change bears on and the timing
checks were run at sign-off, not a whole run.

======================================  ===========================  ===========================
Figure                                  Third pass                   Fourth pass
======================================  ===========================  ===========================
Synthesised cell area                   18,632.8 um2                 18,651.3 um2
clk_mc WNS at placement, SS             -551.2 ps                    -779.8 ps
Placed standard cells                   65,382                       65,560
Utilization at placement                52.39%                       52.46%
After the clock stage's repair          setup 0, hold -109.1 ps      setup -28.5 ps (56 endpoints),
                                        (1,929 endpoints)            hold -92.9 ps (504 endpoints)
Cells added by that hold repair         about 11,300                 about 18,400
After global-route repair               setup -72.9 ps (TNS -1.87    setup -77.0 ps (TNS -0.65 ns),
                                        ns), hold 0                  hold -30.6 ps (4 endpoints)
Global-route overflow                   0                            0 (28.2% of the tracks used)
Detailed route                          0 markers, 792,305 um,       0 markers, 809,815 um,
                                        982,597 vias                 1,012,321 vias
Utilization, final                      57.96%                       58.53%
SLVT share, placed                      5.06%                        4.63%
======================================  ===========================  ===========================

Placement timing moved by 229 ps between the two syntheses, with nearly the same cells. It is
the estimate before any timing repair, and it swings with the placement, so it says little
about the change itself.

The rtl check on the final views passes::

    PASS  equiv        6 of 6 items passed, 70 s
    FAIL  rtl          7 of 8 items passed, 584 s
          fail pending/*: nothing fails under the pending row tag_engine:rtl: remove the row
          note: not a full proof: 8 of 46725 compare points rest on 20000 random cycles
                (u_axi.head_entry_q[3], u_axi.head_entry_q[4], u_axi.second_entry_q[3] and 5 more)

The gate-level bench (24 of 24 items) and the timing checks were run on the same views:

=============================  ===============================  ===============================
Check                          Third pass                       Fourth pass
=============================  ===============================  ===============================
Setup, func, SS                -129.9 ps, 502 endpoints         -174.9 ps, 612 endpoints
                               (TNS -19.67 ns)                  (TNS -33.62 ns)
Hold, func                     -10.0 ps at SS, -13.1 ps at FF   met at SS, -17.7 ps at TT,
                                                                -32.6 ps at FF (8 endpoints)
Hold, shift, SS                -74.7 ps, 16 endpoints           -132.0 ps, 13 endpoints
                                                                (scan_in[0])
Slew over 0.32 ns at SS        542 pins, worst 461 ps           674 pins, worst 477 ps
clk_mc port skew, SS           79.1 ps, 66 registers over       85.9 ps, 166 registers over
Clock slew at TT               62.1 ps on 2 pins                90.0 ps on 31 pins
=============================  ===============================  ===============================

The fourth pass routes no better than the third, and its clock tree is worse at the port
registers and at the summary buffer's clock pins. Its worst setup path, u_lookup.s1_bank[0] to
u_lookup.s2_row[182], ends on the same S2 row select,
and the scan-input hold misses show that the flow's functional mode leaves the scan inputs to
the ECO stage, whose shift-mode round has not yet reached a routed result.

Only the open-items row failed, so it is removed. The eight points that rest on random cycles
are AXI read-queue entry pointers. Not run on this pass: the other sign-off checks besides the
timing ones below, the power ratios, scan shift, the clock report and the ECO stage.
