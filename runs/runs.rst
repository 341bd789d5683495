Runs
====

One row for each run that decided something. Slack is at SS (0.63 V, 100 C) with 5% OCV and
ideal clocks before the tree. Area is standard-cell area by Liberty, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - clk_mc WNS (ps)
     - clk_mc TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`synth-no-gates`
     - d6e7b68
     - synthesis
     - not timed
     - not timed
     - not timed
     - none run
     - none run
     - 102,685
     - 12,551
   * - :doc:`trial-placement`
     - d6e7b68
     - placement
     - -1294.2
     - -1282.5
     - not timed
     - none run
     - none run
     - 74,789 placed
     - 11,978 placed
   * - :doc:`floorplan-ir`
     - d6e7b68
     - power grid
     - not timed
     - not timed
     - not timed
     - none run
     - none run
     - 70,729
     - 9,730
   * - :doc:`grid-ir`
     - 1434a6c
     - power grid and a trial placement
     - not timed
     - not timed
     - not timed
     - none run
     - kit deck on the grid shapes alone, no new marker
     - 70,591
     - not counted
   * - :doc:`clock-tree`
     - d6e7b68
     - clock tree (setup not repaired)
     - -1535.9
     - -1695.9
     - -96.7 ps after 13,141 hold buffers
     - none run
     - none run
     - not counted
     - 23,990
   * - :doc:`global-route-trial`
     - d6e7b68
     - global route (one pass, no overflow iterations)
     - not timed
     - not timed
     - as above
     - 11,072 tracks
     - none run
     - not counted
     - 23,990
   * - :doc:`timing-work-placement`
     - 1434a6c
     - placement
     - -514.0
     - -155.1
     - not timed
     - none run
     - none run
     - 71,046 placed
     - 20,941
   * - :doc:`timing-work-cts`
     - 1434a6c
     - clock tree with setup and hold repair
     - -29.4
     - -0.35
     - -135.8 ps after 2,208 hold buffers
     - 8,140 tracks (one pass, tree without the clock spacing rule)
     - none run
     - 80,531 standard cells
     - 22,539
   * - :doc:`placement-congestion`
     - 1434a6c
     - clock tree with setup and hold repair; global routing stopped during repair
     - -736.4 at placement, -249.1 after the tree
     - -352.0 at placement, -3.97 after the tree
     - -69.1 ps after 11,781 hold buffers
     - 1,913 tracks at placement and 2,439 after the tree in one pass; 0 after 13 rounds
     - none run
     - not counted
     - 22,444
   * - :doc:`reset-sync-fence`
     - 1434a6c
     - clock tree with setup and hold repair
     - -703.1 at placement, 0.0 after the tree
     - -212.0 at placement, 0.0 after the tree
     - -108.7 ps after 907 hold buffers
     - 2,386 tracks after the tree in one pass
     - none run
     - not counted
     - 22,831
   * - :doc:`first-full-pass`
     - 1434a6c
     - detailed routing, final views, GDS and a whole sign-off run (SIGNOFF FAIL)
     - -216.6 routed and extracted
     - -31.6 routed and extracted
     - -106.6 ps at SS, -96.8 ps at FF
     - 0 after 14 rounds; 3 router markers after detailed routing
     - 3 router markers; 203 M6.W.2 and 19 M9.W.5 deck markers
     - 70,783 placed instances; 560,837 with filler
     - 23,254 (58%)
   * - :doc:`clock-port-leaves`
     - 1434a6c
     - clock tree with setup and hold repair
     - -0.9
     - -0.001
     - -102.5 ps after 226 hold buffers
     - none run
     - none run
     - 94,391 instances
     - 23,323 (58%)
   * - :doc:`second-pass`
     - 1434a6c
     - detailed routing, final views, GDS and a whole sign-off run (SIGNOFF FAIL)
     - -661.4 at placement, -56.1 after global-route repair, -164.8 routed and extracted
     - -193.6 at placement, -25.4 routed and extracted
     - -9.0 ps at SS, -23.4 ps at FF, shift -97.5 ps
     - 0; 0 router markers after detailed routing
     - no marker judged by the deck
     - 71,441 placed instances
     - 23,257 (58%)
   * - :doc:`third-pass`
     - 1434a6c
     - detailed routing, final views, GDS and a whole sign-off run (SIGNOFF FAIL on a stale row)
     - -551.2 at placement, -72.9 after global-route repair, -129.9 routed and extracted
     - -201.9 at placement, -19.7 routed and extracted
     - -10.0 ps at SS, -13.1 ps at FF, shift -74.7 ps
     - 0; 0 router markers after detailed routing
     - no marker judged by the deck
     - 71,238 placed instances
     - 23,251 (58%)
   * - :doc:`fourth-pass`
     - 1434a6c
     - detailed routing, final views and GDS; sign-off's rtl, equiv, gatesim and timing checks only
     - -779.8 at placement, -77.0 after global-route repair, -174.9 routed and extracted
     - -197.8 at placement, -33.6 routed and extracted
     - met at SS, -32.6 ps at FF, shift -132.0 ps
     - 0; 0 router markers after detailed routing
     - deck not run
     - 71,416 placed instances
     - 23,480 (59%)
   * - :doc:`fifth-pass`
     - 2f1bfbb
     - detailed routing, final views, GDS and a whole sign-off run (SIGNOFF FAIL); clock stage with chains by place and by gate
     - -659.0 at placement, 0.0 after placement repair, -9.3 after the clock stage, -280.6 after the global-route stage, -314.1 routed and extracted
     - -155.8 at placement, -13.1 after the global-route stage, -18.9 routed and extracted
     - -48.3 ps on 2 endpoints after the clock stage (-199.9 ps on 1,616 with chains by place); routed -44.2 ps at SS, -55.5 ps at FF, shift -94.7 ps
     - 0 (30.3% of the tracks used); 0 router markers after detailed routing
     - signoff drc passed
     - 71,451 placed instances; 84,498 after global routing
     - 22,808 (57%) after global routing
   * - :doc:`sixth-pass`
     - 2f1bfbb
     - detailed routing and final views from the routed database; slack, clocks and electrical checks
     - -553.2 at placement, 0.0 after placement repair, met after the clock stage and the global-route stage, -99.6 routed and extracted
     - -163.3 at placement, -5.73 routed and extracted
     - routed: SS and TT met, FF -5.5 ps on 24 endpoints, shift -56.4 ps on 5
     - 0 (29.4% of the tracks used); 0 router markers after detailed routing
     - deck not run
     - 71,418 placed instances; 82,823 after global routing
     - 22,644 (56%) after global routing
   * - :doc:`seventh-pass`
     - 2f1bfbb
     - final views from the routed database, whole sign-off run (SIGNOFF OPEN, 25 passed); ECO stage stopped in its global routing
     - -553.2 at placement, 0.0 after placement repair, met after the clock stage and the global-route stage, -90.7 routed and extracted
     - -163.3 at placement, -4.89 routed and extracted
     - routed: SS and TT met, FF -8.1 ps on 34 endpoints, shift -57.8 ps on 5
     - 0 (29.3% of the tracks used); 0 router violations after detailed routing
     - signoff drc passed
     - 71,418 placed instances; 81,725 after global routing and final
     - 22,560 (56%) final
   * - :doc:`seventh-pass-eco`
     - 2f1bfbb
     - ECO stage on the seventh pass's routed database, through detailed routing
     - -136.7 after the ECO, on the flow's extraction of a layout with violations
     - -2.56 after the ECO, same reading
     - -2.8 ps at SS on 4 endpoints, same reading
     - 0 in the incremental global route
     - 7,935 router violations left after 64 iterations
     - 392 instances added
     - 22,603 (56.16%) final
   * - :doc:`seventh-pass-eco-rounds`
     - 2f1bfbb
     - second and third ECO rounds on the seventh pass, to final views and a whole sign-off run
     - -89.5 after the second round, -51.5 after the third (sign-off)
     - -2.03 and -0.50, same runs
     - met at every corner in both modes after each round
     - 0 in each incremental global route
     - 0 router violations in each round; signoff drc passed on the third
     - 151 and 97 instances added
     - 22,621 (56.21%) final
   * - :doc:`seventh-pass-eco4`
     - 2f1bfbb
     - fourth ECO round on the seventh pass (slew ECO first), to final views and a whole sign-off run; a fifth round not taken
     - -23.2 (sign-off); -46.7 after the fifth round on its own extraction
     - -0.19, same run
     - met at every corner in both modes
     - 0 in the incremental global route
     - 0 router violations; signoff drc passed
     - 92 instances added
     - 22,634 (56.24%) final
   * - :doc:`eighth-pass`
     - 18c688f
     - eighth full pass on the mended RTL: three ECO rounds, final views and a whole sign-off run
     - -41.2 (sign-off); -94.3 routed before the ECO rounds, -228.6 after the second
     - -0.19, same run
     - functional hold met at every corner; shift mode -57.3 ps at SS on 5 scan inputs
     - 0 at the global-route stage
     - 0 router violations; signoff drc passed
     - 485, 73 and 26 instances added by the rounds
     - 22,504 (56.10%) final
   * - :doc:`ninth-pass`
     - ea96608
     - ninth full pass on the summary-fill hold: routed, first ECO round stopped in its incremental global route
     - -131.8 routed on its extraction; -81.2 at the global-route stage's end
     - -10.81, routed
     - -89.9 ps on 1,210 endpoints, routed
     - 0 at the global-route stage
     - 0 router violations
     - 1,729 hold buffers at the clock stage, 1,262 at global route
     - 57% utilization after global route
   * - :doc:`tenth-pass`
     - da2fd8c
     - tenth full pass on the per-set summary hold: one ECO round, final views and a whole sign-off run
     - -106.6 (sign-off); -183.3 routed before the ECO round; -101.3 at the global-route stage's end
     - -4.61, sign-off
     - shift mode met at SS; -1.6 ps at TT and -12.9 ps at FF on AXI read-data inputs
     - 0 at the global-route stage
     - 0 router violations; signoff drc passed
     - 95 hold buffers at the clock stage, 752 at global route, 995 instances added by the ECO round
     - 22,789 (56.43%) final
   * - :doc:`quarter-load-sleep`
     - a26d646 (taken back in 18b51a2)
     - clock tree; development power runs on the clock-stage databases
     - 0.0 after the clock stage's repair
     - 0.0 after the clock stage's repair
     - -64.5 ps at the clock stage's end (81 endpoints, AXI read data)
     - none run
     - none run
     - not counted
     - 18,670 synthesised
   * - :doc:`rtl-match`
     - 1434a6c
     - synthesis and floorplan, rtl check only
     - not timed
     - not timed
     - not timed
     - none run
     - none run
     - not counted
     - 18,651 synthesised

The bench and mutant results come from signoff's function checks, which record their own
figures. Hold-buffer counts are the ones that the repair printed. The cell counts before and
after it show that the clock stage's hold repair added about 17,000 cells on the
reset-sync-fence run and on the first two full passes, and about 11,300 on the third.
