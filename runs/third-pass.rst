Third full pass
===============

The frozen RTL (commit 1434a6c) taken from synthesis to GDS again, at eight threads, with
the grid and clock-stage changes made since the second pass (flow of commit 93d9d0d) and
synthesis without FSM recoding, the first part of commit e9a76e2. The second part of that
commit, register arrays mapped by word, came from this pass's rtl check (see the rtl-match
record) and went into the fourth pass, which was started beside this one. From global
routing on the two passes shared the machine, so the stage times below are longer than the
runs alone would take. The final views come from the routed database. The ECO stage's run
on it is described at the end.

Flow figures
------------

======================================  ===========================  ===========================
Figure                                  Second pass                  Third pass
======================================  ===========================  ===========================
clk_mc WNS at placement, SS             -661.4 ps                    -551.2 ps
Placed instances                        71,441                       71,238 (65,382 cells,
                                                                     5,845 taps, 11 macros)
Utilization at placement                52.44%                       52.39%
Hold after the clock stage's repair     -134.9 ps, 408 endpoints,    -109.1 ps, 1,929 endpoints,
                                        about 17,000 buffers         about 11,300 cells added
Setup after global-route repair         -56.1 ps, 52 endpoints       -72.9 ps, 107 endpoints
                                                                     (TNS -1.87 ns)
Hold after global-route repair          -22.3 ps, 12 endpoints       0
Global-route overflow                   0                            0 (27.5% of the tracks used)
Detailed route                          0 markers, 780,363 um,       0 markers, 792,305 um,
                                        963,816 vias                 982,597 vias, 1 h 28 min
Standard cells in the final netlist     not recorded                 87,596
Utilization, final                      57.97%                       57.96%
SLVT share, final                       5.41%                        5.43%
======================================  ===========================  ===========================

Global-route repair left 18 pins over the 320 ps slew limit, worst 403 ps at a clone that
setup repair had made, because the stage repaired slew before timing. The stage and the ECO
now repair slew again after timing repair (commit 182eb8d, not in this pass).

Sign-off
--------

A whole ``signoff run`` with ``--record`` on the final views (``runs/signoff.csv``)::

    PASS  size, design, structure, bench, placement, crossings, coverage, grid, equiv, lvs,
          power, parasitics, corners, gatesim, macros, routing, exceptions, constrained, sdc
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row tag_engine:ir: remove the row
    OPEN  electrical   slew/func/SS: 542 pins over; worst clone16582/A 0.4614 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.12986 ns, u_lookup.g_bank_buffer[2].u_buffer.pending_same_q
                       to u_lookup.s2_row[200]; 502 of 31386 endpoints miss, by 19.67 ns in all
                       hold/func/SS -0.010 ns (2 endpoints), FF -0.013 ns (92)
                       hold/shift/SS -0.0747 ns, scan_in[0] to u_lookup.slot_base_q[1365]/SI (16)
    OPEN  clocks       port_skew/func/SS/clk_mc: 0.079124 ns (at most 0.05), u_axi.w_data_q[5];
                       66 of 820 port registers over; TT 0.0586 ns, FF 0.0506 ns
                       slew/func/TT: 62.138 ps (at most 60), 2 of 14722 pins over

==============================  ===============================  ===============================
Check                           Second pass                      Third pass
==============================  ===============================  ===============================
Setup, func, SS                 -164.8 ps, 582 endpoints         -129.9 ps, 502 endpoints
                                (TNS -25.4 ns)                   (TNS -19.67 ns)
Hold, func, SS and FF           -9.0 ps and -23.4 ps             -10.0 ps and -13.1 ps
Hold, shift, SS                 -97.5 ps                         -74.7 ps, 16 endpoints
Static IR drop (limit 2.4%)     VSS 2.82%                        VDD 1.32%, VSS 2.08% (passes)
Slew over 0.32 ns at SS         436 pins, worst 540 ps           542 pins, worst 461 ps
clk_mc port skew, SS            65.9 ps, 57 registers over       79.1 ps, 66 registers over
hclk port skew, SS              143.2 ps                         passes
Clock slew at TT                72.4 ps on 9 pins                62.1 ps on 2 pins
==============================  ===============================  ===============================

The grid finding (B1) is closed by this pass: the drop of 2.08% on VSS and 1.32% on VDD is
within the 2.4% limit, against 1.46% and 1.20% on the floorplan estimate, and the ir row is
removed. The hclk port registers and the clock slew improved with the port-register leaves and
the clock slew repair. clk_mc port skew got worse. The worst registers are the AXI write-data
and address registers (``u_axi.w_data_q``, ``u_axi.aw_addr_q``), which arrive 50 to 79 ps
after the mean at SS.

The project's own checks on the final database: utilization 52.39% placed and 57.96% final,
SLVT 5.06% placed and 5.43% final, scan shift through all 16 chains, the four-state reset
simulation on the synthesised netlist and the floorplan check pass. The clock report finds 92
problems at SS (worst clk_mc port register 79.2 ps from the mean; hclk 24.1 ps, within its
window). The power ratios are 9.2% at idle (limit 15%) and 41.3% at quarter load (limit 40%,
missed).

ECO stage
---------

The ECO stage's first runs on this pass's routed database stopped in repair_design with
RSZ-0074 (a net whose global route reaches one of its pins), once with the incremental
global route and once without it. Repair builds its trees from the database's global routes
whenever any exist, and a net changed by an earlier repair step (here the shift-mode hold
buffers) no longer matches its route. The stage now clears the guides, renews the placement
estimate and the extracted parasitics before each repair step, and routes the whole block
globally after the edits. With that, every repair step ran::

    Timing eco_before clk_mc setup: WNS -129.9 ps, TNS -19696.2 ps, 504 endpoints
    Timing eco_before clk_mc hold: WNS -13.1 ps, TNS -275.4 ps, 93 endpoints
           0* | ... | -129.856 |   -18867.0 |   -19450.5 |    493 | u_lookup.s2_row\[200\]$_DFFE_PP_/D
        final | ... |    0.183 |   -13622.4 |        0.0 |      0 | u_tb2.u_mem/wd_in[204]
    ECO: 1249 instances added, 8727 nets freed, 8727 nets to route
    [INFO DRT-0157] Number of guides:     119046
    [INFO DRT-0199]   Number of violations = 30058.
    [ERROR DRT-1231] Pin u_lookup.g_bank_buffer\[1\].u_buffer.data_q\[668\]$_DFFE_PP_/D does not
                     have access point

The stage's own view of setup before repair (-129.9 ps over 504 endpoints) agrees with the
sign-off's (-129.86 ps over 502). Setup repair reached +0.2 ps on the stage's estimate, where
changed nets are estimated from placement. Slew repair found 86 violations before timing
repair and 27 after it. The global route gave guides only to the nets without wires (119,046
guides against 942,940 on the second pass's attempt). The detailed route's first iteration
took about 15 minutes, with 30,058 violations, and its second stopped with DRT-1231 on a flip-flop
input whose net the ECO had not touched. A neighbour moved by legalisation probably covers its
access point. No final views came from the ECO, and this pass was judged on the routed
database. The closing notes of the signoff tool give the next step: free the wires of the
nets on such pins too and route again. Checking every pin's access before the detailed route
was not tried.
