# Tag engine

The tag engine keeps the 4-bit memory tags of one DDR5 channel: a tag for every 16-byte granule,
held in DRAM in a compressed two-level table (a summary byte for each 4 KB page, and a 1,024-bit
block only for pages whose granules differ). The memory controller's front end sends check and set
requests on the west edge and gets one answer per request back beside them. The engine caches
summaries, tag blocks and level-1 pointers in 11 SRAM macros, walks the table on a miss through a
256-bit AXI4 manager on the east edge, expands and folds blocks as writes break or restore
uniformity, and is configured over AHB-Lite on the north edge. It is one flat block, `tag_engine`,
in ASAP7 at 1.0 GHz.

![Final layout of the eighth full pass after its third ECO round](runs/layout_eighth_pass_eco3.png)

The design is **not signed off**, and no layout has yet been finished on the current RTL. Commit
ea96608 mends a livelock of many pages missing together on one summary set: one summary fill is
outstanding at a time, held until its entry's next replay. The bench's misses run checks it in
every build and, with the whole sweep, in a 24-entry build (`make bench-entries24`). The ninth full
pass, laid out from that RTL, reached its first ECO round, which did not finish
(`runs/ninth-pass.rst`). Every figure below is from the eighth full pass, on RTL 18c688f, which
the current RTL no longer builds.

The design was **not signed off** on the eighth pass either. The RTL was frozen at commit 1434a6c (see the specification's
RTL freeze section) and changed twice since: at commit 2f1bfbb, where the fourth pass's setup
report called for copies of the bank row's selects, and at commit 18c688f, which mends seven
faults against the interface (a livelock of block-backed pages on one summary set, writes to the
read-only registers, status 2 on a disabled engine, settings taken during a drain or the sweep
after rst_mc_n, the drained copy after repeated enables, and HRESP in reset), each with a case
in the bench that failed before. The die is 250.72 by 167.13 um (41,903 um2).

The last whole `signoff run` was made on the eighth full pass, laid out from RTL 18c688f, after
its third ECO round (`runs/eighth-pass.rst`, figures in `runs/signoff.csv`). It ended
**SIGNOFF FAIL** with 25 checks passed: slack was open; clocks failed on
the port skew, which had no pending row yet; electrical failed only on its pending row, under
which nothing failed any more. The clocks row has been added and the electrical row taken out
since, and a run of those two checks alone on the same views then gave electrical PASS (13 of 13 items) and clocks OPEN under its new row (14 of 16). The final netlist is proved equal to the synthesised netlist, matches the RTL
(8 of 48,714 compare points rest on random cycles), passes all twelve bench runs at gate level
with the new cases, routes with no violation, passes the DRC deck and LVS, and the static IR
drop is within its limit. Open, each with its row in `signoff/pending`:

- setup at SS misses by 41.2 ps on 10 of 32,029 endpoints (TNS -0.19 ns), in the lookup's bank
  row logic; setup is met at TT and FF, and functional hold at every corner;
- shift-mode hold misses by 57.3 ps at SS on 5 scan inputs, which the ECO's own shift-mode view
  reported met;
- clk_mc port skew is 73.9 ps at SS against 50, and 55.1 ps at TT, at 22 of 821 port registers
  (the AXI write data);
- quarter-load power is 46.0% of full load against 40% (idle 8.7%, within its 15%). The rise
  from 41.5% comes from the bench's stimulus, not the RTL: the same workload seed now offers 115
  requests in its window rather than 91, and over 40 seeds the old and new RTL agree.

Every pin now meets the slew limit at every corner. The project's own port-register target of
30 ps (finding B2) is missed (74.0 ps at SS).

The ECO stage runs in rounds, each on the round before's routed and extracted result, and each
first buffers load pins whose slew on the extraction is 305 ps or more (`flow/slew_eco.tcl`).
On this pass two rounds ran from make; a third ran by hand with the Makefile's commands after
the slew ECO learnt to put the buffer of a lone far load beside its driver (commit d947608),
which took setup from -228.6 to -41.2 ps. `make` on a fresh build has not yet reproduced the
three rounds with that rule. The fourth round (`make eco4`) was needed only on the seventh pass
and ran there at commit aeb99a0; the macro-clock ECO (`make eco-macro-clock`) ran on the first
full pass at commit 3ce2bb8. Both stay in the Makefile, outside the default build and CI.

Earlier passes, in their records under `runs/`: the third pass (RTL 1434a6c) made the first
whole run; the fifth ordered scan chains by clock gate (hold cells at the clock stage from
18,557 to 6,371); the sixth made the RTL comparison pass with the select copies under
`[[retimed]]`; the seventh (RTL 2f1bfbb) took port skew to 47.2 ps and setup to -23.2 ps in four
ECO rounds.

## Targets and results

Figures come from the eighth full pass after its third ECO round (RTL 18c688f; rounds as
described above) and its whole `signoff run`, unless the row names another run. `runs/runs.rst`
has the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Summary-hit throughput | at least 1.0 request per cycle | 1.000 | signoff bench check, run `test=hits` |
| Summary-hit latency | at most 4 cycles | 4 in every run | signoff bench check, all twelve runs |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench check |
| Bench runs on the final netlist | all pass | 12 of 12, four start states each | signoff gatesim check |
| Final netlist against the synthesised one | equivalent | equivalent | signoff equiv check |
| Final netlist against the RTL | equivalent | passed: 8 of 48,714 compare points rest on 20,000 random cycles (the AXI queue pointers); the retimed registers are only the select copies of the lookup's six write buffers | signoff rtl check |
| Coverage on RTL | 90% of lines and branches | 99.4% of lines, 98.8% of branches | signoff coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 90% | signoff mutants check |
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | -41.2 ps over 10 endpoints, TNS -0.19 ns (missed); -94.3 ps on the routed block before the ECO rounds; met at the end of the global-route stage on its estimate | signoff slack check |
| Hold at SS, TT and FF | WNS at least 0 ps | functional mode met at every corner; shift mode -57.3 ps at SS on 5 scan inputs (missed) | signoff slack check |
| Placed timing at SS | clk_mc WNS at least -50 ps | 0.0 ps after the placement stage's setup repair (met); -624.3 ps on the estimate before it | eighth full pass, placement |
| Clock port skew | 50 ps clk_mc, 125 ps hclk | clk_mc 73.9 ps at SS and 55.1 ps at TT (missed, 22 of 821 port registers over at SS); hclk passes | signoff clocks check |
| Clock slew at TT | at most 60 ps | 43.2 ps (met) | signoff clocks check |
| Slew at SS | at most 320 ps | met at every corner | signoff electrical check |
| Utilization | 52% | 52.68% placed, 56.10% final | `scripts/check_utilization.tcl` |
| Outline | 3:2 | 250.72 x 167.13 um | floorplan |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 75,238 on the final views of the third ECO round | signoff size check |
| SLVT share | at most 25% of cells | 5.60% placed, 6.53% final | `scripts/check_vt.tcl` |
| Scan shift | every chain | 16 chains shift their pattern back on the final netlist (longest 995 flops) | `scripts/scan_shift.py` |
| Reset | no unknown control output after reset | 9 control outputs known for 1,000 cycles after both resets (synthesised netlist) | `scripts/reset_x.py` |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | clk_mc worst 74.0 ps at SS and 45.3 at FF (missed); hclk 36.0 ps at SS (missed), 14.2 at FF | `scripts/clock_report.tcl` on the final database with extracted parasitics |
| Static IR drop | at most 2.4% at full load | 2.12% (met) | signoff ir check |
| Idle and quarter-load power | at most 15% and 40% of full load | 8.7% and 46.0% (quarter load missed; see above) | `make check-power-ratios` on the final netlist |
| Routing | no overflow, DRC and LVS clean | zero overflow, no router violation, DRC deck and LVS passed | signoff routing, drc and lvs checks |

## Open items

Every miss is listed with its figure in `signoff/pending`. The main ones:

- No layout of the current RTL has final views or a sign-off run. The ninth pass routed with no
  violation (setup -131.8 ps and hold -89.9 ps on 1,210 endpoints at SS on its extraction, clk_mc
  port registers up to 188.8 ps after the mean), and its first ECO round had not finished its
  incremental global route three hours after legalisation, when it was stopped. Its port-register
  arrivals grew because clock trunk nets crossing the tb1 and tb3 macro column were routed around
  it: the global router sees no clock nets, since the functional constraints are read after its
  first route (GRT-0019 "Found 0 clock nets"). Reading them before that route has not been tried.

- Timing after routing: setup at SS, as above, in the lookup's bank row logic (bank_pending into
  S2's uniform flags and the bank buffers' select copies). A fourth round on this pass has not
  been tried.
- Shift-mode hold at the scan inputs (eighth pass): the functional constraints' false paths from
  scan_in had hidden every scan input from the ECO rounds' shift-mode repair. The global-route
  stage and the ECO rounds now unset them (commit f564f0a); on the ninth pass's routed block that
  view found 13 endpoints short, worst -43.6 ps. No finished layout shows the result yet.
- Clock tree: clk_mc port skew 73.9 ps at SS against sign-off's 50 ps, at the AXI write-data
  registers, where the leaf clock ECO found nothing more to take out; the project's own 30 ps
  target (finding B2) is missed as well.
- Quarter-load power, 46.0% of full load against 40%. The lookup group's tree, open for every
  internal op, holds most of it; splitting its root gate by pipeline stage has not been tried.
  One RTL attempt on the walker and AXI groups was taken back (`runs/quarter-load-sleep.rst`).
- The three ECO rounds have not run end to end from make on a fresh build with the current
  slew ECO.
- Mutants: the check passes. Two survivors are argued equivalent in `signoff/pending`; the
  mutants check itself left them undecided.
- Hand-off views (`make handoff`) have not been written from this pass.

## Using the repository

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | Yosys synthesis and the OpenROAD stages, each saving its database under `build/tag_engine/` |
| `make cts global_route route eco eco2 eco3 final gds` | the clock tree, global and detailed routing, three ECO rounds (the first on the routed database with parasitics extracted in a stage of their own, each later one on the round before's routed and extracted result), filler and final views (database, DEF, netlist, SPEF), and the GDS |
| `make eco4` | a fourth ECO round on the third's result, which only the seventh pass needed (run there at commit aeb99a0); `make final FINAL_SOURCE=build/tag_engine/eco4.odb` takes the final views from it |
| `make eco-macro-clock` | the macro-clock ECO on the routed database (moves a macro clock hung below a leaf gate onto its root gate's tree), run on the first full pass at commit 3ce2bb8; the clock stage no longer makes such a hang. Its one run stopped with DRT-1231 |
| `make handoff` | GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF and SDC in `build/tag_engine/handoff/` |
| `make ir` | static IR drop on the floorplan, fed at the bump pads |
| `make check-floorplan` | utilization, keep-outs, pins, macro orientation, scan chains and layers of the placed design |
| `make pdn` | the power grid; it also fails when the sign-off configuration's bump feed points are not the grid's (`scripts/power_sources.py` writes them; `make check-power-sources-fails` shows the check failing) |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-utilization`, `check-clocks`, `check-power-ratios` | the project's own checks: scan shift through every chain, the four-state reset simulation, the Vt mix, utilization, clock arrivals at SS and FF, and the idle and quarter-load power ratios; each `*-fails` target shows its check failing on a bad input |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (hours; outside CI) |
| `make model` | both Murphi models (needs Debian's `rumur`; outside CI) |
| `make bench-entries24` | the testbench's misses run, with the whole sweep of pages on one summary set, on a build with 24 tracking entries (the most the specification allows); the bench itself sets no parameter, so it is built against a copy of the top with that default |
| `make ci` | what `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the 24-entry bench, the flow through placement with the feed-point check and its fault case, `signoff run --early` on the placed database, and the floorplan check with its fault case |

`build/` may be a link to a folder elsewhere; every stage reruns when the content of its inputs
changes. `signoff run signoff/tag_engine.toml -D build=FOLDER` judges the layout of another build
folder.

Tools: `signoff` (the sign-off command, which judges every result), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, and for `make model` Rumur
and a C compiler. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tag_engine.sv` is the top |
| `tb/` | the self-checking testbench, its reference model, AXI and AHB models and checkers, and behavioural models of the macros |
| `model/` | Murphi models of the message order and the R0 to S4 pipeline |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | one Tcl script per stage, with settings by stage under `flow/settings/` |
| `scripts/` | the project's own checks and the layout picture |
| `tests/cases/` | the bad inputs that each of the project's checks must fail on |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records and report excerpts |
