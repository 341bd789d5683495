# Tag engine

The tag engine keeps the 4-bit memory tags of one DDR5 channel: a tag for every 16-byte granule,
held in DRAM in a compressed two-level table (a summary byte for each 4 KB page, and a 1,024-bit
block only for pages whose granules differ). The memory controller's front end sends check and set
requests on the west edge and gets one answer per request back beside them. The engine caches
summaries, tag blocks and level-1 pointers in 11 SRAM macros, walks the table on a miss through a
256-bit AXI4 manager on the east edge, expands and folds blocks as writes break or restore
uniformity, and is configured over AHB-Lite on the north edge. It is one flat block, `tag_engine`,
in ASAP7 at 1.0 GHz.

![Final layout of the sixth full pass](runs/layout_sixth_pass.png)

The design is **not signed off**. The RTL was frozen at commit 1434a6c (see the specification's
RTL freeze section) and changed once since, at commit 2f1bfbb, where the fourth pass's setup
report called for copies of the bank row's selects. The die is now 251.10 by 167.40 um (42,034
um2). The last whole `signoff run` was made on the third full pass (RTL 1434a6c, flow 93d9d0d
with synthesis without FSM recoding; `runs/third-pass.rst`, figures in `runs/signoff.csv`): its
final netlist is equivalent to the synthesised one, passes all twelve bench runs at gate level
and LVS, routes with no marker, and the static IR drop is within its limit. Setup missed by
130 ps at SS, a few hold endpoints and 16 scan inputs missed hold, clk_mc port skew and two
clock pins' slew missed, and repair clones broke the slew limit. A fourth pass with the
synthesis fix of commit e9a76e2 passes the RTL comparison (`runs/fourth-pass.rst`).

The fifth pass (commit 286172e, `runs/fifth-pass.rst`) runs on the new RTL with a setup repair
at placement, scan chains ordered by clock gate, and a shift-mode hold round after global
routing. Placement meets setup at SS after its repair (-659.0 ps before it), the clock stage
leaves hold at -48.3 ps on 2 endpoints with 6,371 hold cells (18,557 on the fourth pass), and
global routing ends with no overflow. It routes with 0 violations, and on its final views
the scan shift, the four-state reset simulation and signoff's equiv, lvs, bench and power
checks pass. Setup misses by 314.1 ps at SS on 264 endpoints (TNS -18.92 ns, against -19.67
on the third pass), at S3's write into the bank buffers' write register, a path that its
global-route stage had repaired and then lost. The AXI port registers arrive up to 184 ps from
the clock's mean, and hold from axi_rdata misses by up to 55.5 ps. The whole sign-off run on
this pass ended SIGNOFF FAIL with 23 checks passed. The RTL comparison fails, with every
difference coming through unpaired registers, among them the copied selects, and a stale constant-output listing failed the
structure check (removed since). Open items are listed in
`signoff/pending` and below.

The sixth pass (RTL 2f1bfbb, flow commit be2b3b3, `runs/sixth-pass.rst`) times the flow's
shift rounds as sign-off does (scan_en free, so that registers behind clock gates are timed),
reads the port budgets after the parasitics, and repairs last at the global-route stage. Its
global-route stage ends with setup met and hold at -15.7 ps on 4 endpoints (fifth: -280.6 and
-63.7 ps). Routed with 0 violations and judged on views taken from the routed database without
the ECO stage, setup misses by 99.6 ps at SS on 232 endpoints (TNS -5.73 ns), functional hold
is met at SS and TT and misses by 5.5 ps at FF, shift-mode hold misses by 56.4 ps on 5 scan
inputs, 835 pins are over the slew limit at SS (worst 395 ps), and the AXI port registers
arrive up to 140.8 ps after clk_mc's mean (`scripts/clock_report.tcl`); sign-off's clk_mc
port skew is 155.2 ps at SS and clock slew at TT 81.3 ps on 14 pins. Only the slack, clocks and
electrical checks were run on it. The RTL comparison now passes on a fresh synthesis with the select copies listed
under `[[retimed]]` (8 of 48,783 points rest on random cycles). The ECO stage, now with a clock
ECO for late port registers and clock slew, stopped repeatedly in detailed routing (DRT-1231)
when tried on the fifth pass, so no final views have come from it.

## Targets and results

The flow figures come from the third full pass (RTL 1434a6c, flow 93d9d0d), recorded in
`runs/third-pass.rst`; the sign-off figures from the whole `signoff run` on its final views,
and the bench, coverage and mutant figures from the same run. The placed timing comes from the
fifth pass. The bench, coverage and mutant checks also pass on the current RTL and bench (CI at
commit 286172e's parent, b99310d, and the mutants run on the new bench). `runs/runs.rst` has the
table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Summary-hit throughput | at least 1.0 request per cycle | 1.000 | signoff bench check, run `test=hits` |
| Summary-hit latency | at most 4 cycles | 4 in every run | signoff bench check, all twelve runs |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench check |
| Bench runs on the final netlist | all pass | 12 of 12 | signoff gatesim check |
| Final netlist against the synthesised one | equivalent | equivalent | signoff equiv check |
| Final netlist against the RTL | equivalent | passed on the fourth pass (8 of 46,725 points on random cycles); fails on the fifth (7,873 registers differ, the select copies unpaired) | signoff rtl check, fourth and fifth passes |
| Coverage on RTL | 90% of lines and branches | passed (3 of 3 items) | signoff coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | passed (2 of 2 items) | signoff mutants check |
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | -72.9 ps after global-route repair; -129.9 ps over 502 endpoints routed and extracted (missed) | signoff slack check |
| Hold at SS and FF | WNS at least 0 ps | -10.0 ps at SS over 2 endpoints, -13.1 ps at FF over 92; shift -74.7 ps at SS over 16 (missed) | signoff slack check |
| Placed timing at SS | clk_mc WNS at least -50 ps | 0.0 ps after the placement stage's setup repair (met); -553.2 ps on the estimate before it | sixth full pass, placement |
| Clock port skew | 50 ps clk_mc, 125 ps hclk | clk_mc 79.1 ps at SS (missed); hclk passes | signoff clocks check |
| Clock slew at TT | at most 60 ps | 62.1 ps on 2 of 14,722 pins (missed) | signoff clocks check |
| Slew at SS | at most 320 ps | 461 ps, 542 pins over (missed) | signoff electrical check |
| Utilization | 52% | 52.39% placed, 57.96% final | `scripts/check_utilization.tcl` |
| Outline | 3:2 | 250.72 x 167.13 um | third full pass |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 71,238 (65,382 cells, 5,845 taps and end caps, 11 macros) | third full pass |
| SLVT share | at most 25% of cells | 5.06% placed, 5.43% final | `scripts/check_vt.tcl` |
| Scan shift | every chain | 16 chains shift their pattern back on the final netlist | `scripts/scan_shift.py` |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | clk_mc worst 79.2 ps at SS, 92 problems (missed); hclk within 24.1 ps | `scripts/clock_report.tcl` on the final database with extracted parasitics |
| Static IR drop | at most 2.4% at full load | VDD 1.32%, VSS 2.08% | signoff ir check |
| Idle and quarter-load power | at most 15% and 40% of full load | 9.2% and 41.3% (quarter load missed) | `make check-power-ratios` on the final netlist |
| Routing | no overflow, DRC and LVS clean | zero overflow, no router marker, no deck marker judged, LVS passed | signoff routing, drc and lvs checks |

## Open items

Every miss is listed with its figure in `signoff/pending`. The main ones:

- Timing after routing. On the third pass setup missed by up to 130 ps on 502 endpoints at
  SS, at S2's row select, which the copied selects of commit 2f1bfbb take off the worst paths.
  On the fifth pass the global-route stage ends at -280.6 ps, at S3's write into the bank
  buffers' write register, after its repair had met setup; the step that loses it is not
  yet found. The ECO stage now repairs the routed database (setup
  to +0.2 ps on its own estimate) and routes only what it changed (`runs/eco-route.rst`), but
  on the third pass its detailed route stopped with DRT-1231 on a pin it had not touched, so
  no final views have come from it yet.
- Clock tree. clk_mc port skew is 79 ps at SS against 50, at the AXI write-data and address
  registers, and hold repair at the clock stage stops with endpoints left. The quarter-load
  power (41.3% of full load) carries the tree and its hold buffers.
- Electrical. 542 pins over the 0.32 ns slew limit at SS, at the inputs of repair clones. Both
  the global-route stage and the ECO now repair slew after timing repair (commit 182eb8d).
- Mutants: the check passes. Three survivors are argued equivalent in `signoff/pending`; the
  mutants check itself left them undecided.
- Hand-off views (`make handoff`) have not been produced.

## Using the repository

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | Yosys synthesis and the OpenROAD stages, each saving its database under `build/tag_engine/` |
| `make cts global_route route eco final gds` | the clock tree, global and detailed routing, the ECO stage on the routed database with parasitics extracted in a stage of their own, filler and final views (database, DEF, netlist, SPEF), and the GDS |
| `make eco-macro-clock` | the macro-clock ECO on the routed database of the first full pass (moves a macro clock hung below a leaf gate onto its root gate's tree); the clock stage no longer makes such a hang. Its one run stopped with DRT-1231 |
| `make handoff` | GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF and SDC in `build/tag_engine/handoff/` |
| `make ir` | static IR drop on the floorplan, fed at the bump pads |
| `make check-floorplan` | utilization, keep-outs, pins, macro orientation, scan chains and layers of the placed design |
| `make pdn` | the power grid; it also fails when the sign-off configuration's bump feed points are not the grid's (`scripts/power_sources.py` writes them; `make check-power-sources-fails` shows the check failing) |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-utilization`, `check-clocks`, `check-power-ratios` | the project's own checks: scan shift through every chain, the four-state reset simulation, the Vt mix, utilization, clock arrivals at SS and FF, and the idle and quarter-load power ratios; each `*-fails` target shows its check failing on a bad input |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (hours; outside CI) |
| `make model` | both Murphi models (needs Debian's `rumur`; outside CI) |
| `make ci` | what `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the flow through placement with the feed-point check and its fault case, `signoff run --early` on the placed database, and the floorplan check with its fault case |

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
