Second full pass
================

The frozen RTL (commit 1434a6c) taken again from synthesis to GDS, at eight threads,
with the fixes that the first full pass called for (commit bb11ddf, and 88c6c23 from the
clock stage on):

- the M9 straps as a mesh of 1.6 um VDD and VSS straps, within the deck's 2 um
  (M9.W.5), and the stacks from M5 to M8 capped at six rows of cuts, so their M6
  landings stay within 0.64 um (M6.W.2);
- the stacked banks and tbtag 0.96 um apart instead of abutting;
- a buffer on every port (``buffer_ports``, 403 inputs and 475 outputs);
- scan_en's buffer tree kept in the repair at the clock stage, global routing and the
  ECO, where the functional mode's case analysis had hidden it;
- clock leaf clusters of 20 sinks within 30 um, buffers at most 40 um apart, and a
  long-wire repair of the clock nets once the macro clocks hang on the tree;
- the macro clocks fed through buffers only (the fix for u_sum0's clock).

Stages
------

==========================  =========================  =========================
Figure                      First full pass            Second full pass
==========================  =========================  =========================
placed instances            70,783                     71,441
utilization at placement    52.08%                     52.44%
clk_mc WNS at placement     -703.1 ps                  -661.4 ps
SLVT share, placed          5.27%                      5.21%
hold after the tree         -108.7 ps (379)            -134.9 ps (408)
global routing overflow     0 after 14 rounds          0, routed in 2.6 minutes
setup after GRT repair      -138.2 ps (150)            -56.1 ps (52)
hold after GRT repair       -87.4 ps (13)              -22.3 ps (12)
area after GRT repair       23,254 um2 (58%)           23,257 um2 (58%)
detailed routing            2 h 1 min at 6 threads     1 h 14 min at 8 threads
router markers left         3 (M4, abutting banks)     0
wire, vias                  820,447 um, 1,022,772      780,363 um, 963,816
==========================  =========================  =========================

The router's count went 31,821, 6,396, 5,243, 239, 27, 13, 5, 5 and 0 in nine
iterations (peak 16.5 GB). The final views and the GDS were taken from the routed
database (``make final gds FINAL_SOURCE=build/tag_engine/routed.odb``).

The clock stage's hold repair stopped with 408 endpoints left (RSZ-0064), after
adding about 17,000 buffers (68,897 cells before it, 86,130 after). That is close to
the repair's default limit of a fifth of the instances, which we take to be what
stopped it. The cause of so much hold work is in the tree. The groups' clock arrivals stand up to 217 ps
apart at SS. For example, the lookup registers are clocked at 553 ps and the walker's
at 769 ps, because the tree builder put eight delay buffers below the walker's root
gate and the branch balancing can take out only delay buffers above a group's net::

    Clock branch clk_walker (groups): mean 738.4 ps against 623.8, moved by 0 of -6 buffer delays
    Clock branch clk_stage_read (groups): mean 799.2 ps against 623.8, moved by 0 of -9 buffer delays

Sign-off run
------------

``signoff run signoff/tag_engine.toml -j 8 --record`` on the final views took 39
minutes and wrote ``runs/signoff.csv``::

    PASS  size, design, structure, bench, placement, coverage, grid, crossings, lvs,
          parasitics, corners, macros, constrained, exceptions, sdc, mutants, goals
    FAIL  equiv, gatesim, power, drc, routing   (each: "nothing fails under the pending
                                                 row: remove the row")
    OPEN  electrical, slack, ir, clocks, rtl
    SIGNOFF FAIL tag_engine (not signed off): 18 passed; failed: gatesim, equiv,
          routing, power, drc; open: rtl, ir, slack, clocks, electrical

The five failures are rows of the open-items list left over from the first pass, whose
checks now pass: the final netlist is equivalent to the synthesised one, all twelve
gate-level bench runs pass, the power check runs the workload (62.5 mW), the deck finds
no grid width marker and the router none. The rows are removed.

===========================  ===========================  ===========================
Figure                       First full pass              Second full pass
===========================  ===========================  ===========================
setup at SS                  -216.6 ps, 642 endpoints     -164.8 ps, 582 endpoints
setup TNS at SS              -31.6 ns                     -25.4 ns
hold, functional             -106.6 ps SS, -96.8 ps FF    -9.0 ps SS, -23.4 ps FF
hold, shift at SS            -123.7 ps, 21 endpoints      -97.5 ps, 13 endpoints
clk_mc port skew at SS       112.3 ps                     65.9 ps (limit 50)
hclk port skew at SS         156.2 ps                     143.2 ps (limit 125)
clock slew at TT             215.5 ps on 1,537 pins       72.4 ps on 9 pins (limit 60)
slew over 0.32 ns at SS      1,000 pins, 671 ps           436 pins, 540 ps
ports without a buffer       73                           0
static IR drop               not run                      VDD passes, VSS 2.82%
                                                          (limit 2.4)
gate-level bench runs        0 of 12                      12 of 12
===========================  ===========================  ===========================

The worst setup path starts at a bank buffer's pending flag and ends at S2's row
register, the same fan-out of the row select that the placement record of the timing
work describes. The slew misses are at the inputs of repair clones. The worst VSS drop
is at u_stg1 in the south-east corner, about 65 um from the nearest VSS bump.

The rtl check still leaves 9,047 registers unmatched, now that the u_sum0 clock fault
is gone: 356 registers of the RTL and 214 of the netlist have no partner, and Yosys
extracted and re-encoded the state registers u_walker.late_outcome_q and
u_request.state_q. Only 15 registers are reported as different, and the equivalence
and gate-level checks pass, so we take this as a gap in the comparison rather than a
fault of the netlist. It is listed as open.

The project's own checks on the final netlist and database:

==========================  =============================================================
Check                       Result
==========================  =============================================================
scan shift                  PASS, 16 chains, longest 974 flops
utilization, final          57.97% of the core
Vt mix, final               PASS, SLVT 5.41% of standard cells
clock report                FAIL, 198 problems at SS and 87 at FF (first pass: 824 and 636)
power ratios at TT          idle 8.6% PASS, quarter load 40.4% FAIL (limit 40%)
==========================  =============================================================

Full load is 16.52 mW of standard cells and 7.67 mW of clock network, quarter load
6.67 and 3.70 mW, idle 1.42 and 0.97 mW, with the macros left out as the check defines.

Not done on this pass
---------------------

The ECO stage was not part of the recorded run. It was run beside the sign-off on a
copy of the routed database, at four threads. Its first attempt stopped in
repair_design without the platform's wire estimates (RSZ-0089), which commit 44ff660
mends. The second read the extracted timing as the sign-off did (setup -164.8 ps over
581 endpoints, hold -23.4 ps over 25), added 770 instances and freed the wires of 6,232
nets, but its detailed route then assigned tracks for every net of the design (942,940
guides) and stood at 1,147,823 violations in its first iteration, so it was stopped. The
stage needs a detailed route that keeps the untouched wires before it can serve. The grid, clock and IR
changes merged after this pass (every M5 and M8 crossing stacked, the 2 um M8 and M9
meshes, the port-register leaves and the clock slew repair, and the corrected floorplan
IR run) have not been routed yet.
