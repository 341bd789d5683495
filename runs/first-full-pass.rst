First full pass
===============

The frozen RTL (commit 1434a6c) taken from synthesis to GDS with the flow of commit
127bb8c: the striped placement with the reset synchroniser in the clock-bank fence
(``runs/placement-congestion.rst``, ``runs/reset-sync-fence.rst``), the clock stage,
global routing with repair, and detailed routing, all at six threads.

Global routing
--------------

The router needed 14 of its 40 overflow rounds to reach zero overflow on every layer, and the incremental routes after
each repair stayed clean::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    Total   4871298    1373181   28.19%      0 / 0 / 0
    Total wirelength: 962279 um

The whole stage took 83 minutes, most of it in hold repair on the global-route
parasitics, which inserted only 9 buffers. Figures from the stage log, SS for setup and SS and FF
for hold:

=========================  ======================  ======================
Figure                     Before repair           After repair
=========================  ======================  ======================
clk_mc setup WNS           -166.5 ps (896)         -138.2 ps (150)
clk_mc setup TNS           -40.0 ns                -3.13 ns
clk_mc hold WNS            -217.3 ps (1,406)       -87.4 ps (13)
hclk hold WNS              -97.1 ps (52)           0.0 ps (0)
standard-cell area                                 23,254 um2 (58%)
=========================  ======================  ======================

The repair had reached +0.04 ps on its own estimate. The slack above is re-estimated
after legalization and the incremental routes, and the worst paths end at S2's bank
uniform flags and the response register (-138 and -120 ps), a bank buffer's valid, a
bank write data pin and a leaf clock gate. The hold misses left are two walker
registers and three scan inputs of the compaction writer.

Detailed routing
----------------

``make route`` took 2 hours 1 minute at six threads (peak 16.6 GB). The violation count
by iteration went 35,072, 8,522, 6,902, 644, 131, 53 and then slowly down to 3 after
the 64th iteration, with 820,447 um of wire and 1,022,772 vias. The three left are
M4 spacing markers at pins on the corners where the stacked banks abut (tb0 over tb2,
tb3 under tb1)::

    violation type: Metal Spacing
        srcs: inst:u_tb0.u_mem net:tbtag_read_data[0]
        bbox = (96.5520, 130.3200) - (96.5880, 130.3680) on Layer M4

The banks of each column touch, so a pin on a macro's top or bottom row has the other
macro's obstruction at zero distance. A gap between the stacked banks is the fix for
the next pass.

The final views (``make final gds FINAL_SOURCE=build/tag_engine/routed.odb``) were
taken from the routed database without the ECO stage, to leave time for the sign-off
run. Filler brought the database to 560,837 instances. ``flow/gds.sh`` wrote the GDS
with the fakeram macros as empty cells.

Sign-off run
------------

``signoff run signoff/tag_engine.toml --record`` on the final views took 39 minutes and
wrote ``runs/signoff.csv``. Its verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 69 s
    PASS  design       14 of 14 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    4 of 6 items passed, 107 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  placement    4 of 4 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 250 s
    FAIL  crossings    1 of 2 items passed, 296 s
    PASS  grid         7 of 7 items passed, 591 s
    ERROR power        0 of 1 items passed, 654 s
    OPEN  ir           0 of 1 items passed, 654 s
    FAIL  gatesim      12 of 24 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 737 s
    FAIL  equiv        5 of 6 items passed, 745 s
    FAIL  electrical   6 of 13 items passed, 925 s
    PASS  parasitics   3 of 3 items passed, 928 s
    OPEN  slack        28 of 36 items passed, 937 s
    PASS  corners      11 of 11 items passed, 938 s
    PASS  lvs          7 of 7 items passed, 961 s
    PASS  macros       23 of 23 items passed, 1277 s
    FAIL  rtl          3 of 6 items passed, 1548 s
    FAIL  drc          3 of 5 items passed, 1713 s
    PASS  exceptions   3 of 3 items passed, 2131 s
    PASS  constrained  19 of 19 items passed, 2134 s
    FAIL  clocks       10 of 16 items passed, 2134 s
    PASS  sdc          21 of 21 items passed, 2137 s
    FAIL  routing      5 of 6 items passed, 2354 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tag_engine (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, drc, clocks, electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed, and why:

- gatesim, power and equiv. The equivalence check against the synthesised netlist found
  one difference, ``u_sum0.u_mem/clk``. The clock stage had hung that macro clock on
  ``branch_delay_68_net``, below a leaf clock gate of the lookup group, because its feed
  candidates included every buffer under the root gate. Every gate-level bench run then
  stopped with no responses, and the power check had no workload to measure, so the IR
  check was not judged either.
- rtl. 5 outputs, 9,062 registers and 1,365 macro inputs differ from the RTL. The
  summary macro's clock changes every summary read, so this has not been separated from
  the fault above.
- slack. Setup at SS -216.6 ps over 642 endpoints (bank_pending to s2_bank_uniform at
  the worst), hold -106.6 ps at SS and -96.8 ps at FF. The ECO stage was left out.
- clocks. clk_mc port-register skew 112.3 ps against 50, hclk 156.2 ps against 125, and
  clock slew at TT up to 215.5 ps against 60 on 1,537 pins.
- electrical. Slew up to 671 ps on the leaf clock gates' SE pins from the scan_en tree,
  and 73 ports that meet logic without a buffer.
- drc. The 6 um M9 straps break the 2 um maximum width (M9.W.5, 19 markers), and the
  grid has 203 M6.W.2 maximum-width markers.
- routing. The three M4 spacing markers at the abutting banks.
- structure and crossings. 44 constant outputs and 10 unread inputs have no [[allow]]
  entry, and 69 crossings had no [[crossing]] entry. The crossing entries were written
  after this run.

LVS, grid, placement, macros, parasitics, corners, sdc, constraints and exceptions
passed.

The project's own checks on the same final views: ``scripts/scan_shift.py`` shifted a
pattern through all 16 chains (PASS), ``scripts/check_vt.tcl`` gave SLVT 5.13% of cells
(PASS), ``scripts/check_utilization.tcl`` 57.97% of the core after routing, and
``scripts/clock_report.tcl`` with the extracted parasitics listed 824 problems at SS and
636 at FF (clk_mc insertion 451 / 604 / 918 ps at SS). ``make check-power-ratios``
failed, because the workload does not run on this netlist.

``runs/layout_final.png`` is the final layout with filler, drawn by
``scripts/layout_picture.py`` from the final DEF.

Follow-up
---------

``flow/cts.tcl`` now takes a macro clock's feed candidates through buffers alone. A
clock-stage run of that script on this pass's placement hung u_sum0 on
``delaynet_128_clk_mc`` under the lookup root gate, and a trace of that database found all
13 macro-clock hangs reaching a root gate through buffers alone. Its timing matched the
pass's own clock stage (setup 0.0 ps, hold -108.7 ps over 380 endpoints). It was not
routed.

``make eco-macro-clock`` on the routed database found the one bad hang and moved it::

    ECO: macro_clock_5_0 moves from branch_delay_68_net below _102685_ to delaynet_120_clk_mc

Its detailed routing stopped 15 minutes into the first iteration with an error on a net
it had not touched::

    [ERROR DRT-1231] Pin u_axi.ar_addr_q\[45\]$_DFFE_PP_/SE does not have access point

The usual remedy, destroying that net's wires as well and routing again, has not been
tried, so no mended final netlist exists yet, and the power, IR, gate-level and
equivalence results of a working netlist are still to come.
