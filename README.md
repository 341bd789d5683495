# Tag engine

The tag engine keeps the 4-bit memory tags of one DDR5 channel: a tag for every 16-byte granule,
held in DRAM in a compressed two-level table (a summary byte for each 4 KB page, and a 1,024-bit
block only for pages whose granules differ). The memory controller's front end sends check and set
requests on the west edge and gets one answer per request back beside them. The engine caches
summaries, tag blocks and level-1 pointers in 11 SRAM macros, walks the table on a miss through a
256-bit AXI4 manager on the east edge, expands and folds blocks as writes break or restore
uniformity, and is configured over AHB-Lite on the north edge. It is one flat block, `tag_engine`,
in ASAP7 at 1.0 GHz.

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. The RTL is frozen at commit 1434a6c (see the specification's
RTL freeze section), at a die of 250.72 by 167.13 um (41,903 um2). The first full pass of the
frozen RTL has placement, the clock tree and global routing with zero overflow; detailed
routing, the final views, the GDS and the whole sign-off run follow from `make signoff`, and
their figures are not yet part of this commit. Open items are listed in `signoff/pending` and
below.

## Targets and results

The flow figures come from `make place`, `make cts` and `make global_route` on commit 127bb8c
(RTL of 1434a6c), recorded in `runs/reset-sync-fence.rst` and `runs/first-full-pass.rst`. The
bench, coverage and mutant figures come from `make signoff-function` (signoff's lock, design,
bench, coverage and mutant checks) in the CI run of commit 229a58b. `runs/runs.rst` has the
table of runs and `runs/*.rst` their records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Summary-hit throughput | at least 1.0 request per cycle | 1.000 | signoff bench check, run `test=hits` |
| Summary-hit latency | at most 4 cycles | 4 in every run | signoff bench check, all twelve runs |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench check |
| Coverage on RTL | 90% of lines and branches | passed (3 of 3 items) | signoff coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% of 30, 90% of 20 in control | signoff mutants check |
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | -703.1 ps at placement before timing repair; 0.0 ps after the tree and repair; -138.2 ps over 150 endpoints after global routing and repair (missed) | first full pass |
| Hold at SS and FF | WNS at least 0 ps | clk_mc -108.7 ps over 379 endpoints after the tree (907 hold buffers); -87.4 ps over 13 after global routing (missed) | first full pass |
| hclk setup and hold | WNS at least 0 ps | met after global routing | first full pass |
| Utilization | 52% | 52.08% | `scripts/check_utilization.tcl` on the placed database of the first full pass |
| Outline | 3:2 | 250.72 x 167.13 um | first full pass |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 70,783 (64,933 cells, 5,839 taps and end caps, 11 macros) | first full pass |
| SLVT share | at most 25% of cells | 5.27% at placement, 5.13% after the tree | `scripts/check_vt.tcl` on the placed and clock-tree databases of the first full pass |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | worst 79.8 ps (clk_mc) and -208.5 ps (hclk) at SS, 475 problems at SS and 253 at FF (missed) | `scripts/clock_report.tcl` on the clock-tree database of the first full pass, placement parasitics |
| Static IR drop | at most 2.4% at full load | 4.19% VDD, 5.89% VSS, on an estimated load (missed) | floorplan IR run |
| Idle and quarter-load power | at most 15% and 40% of full load | not measured on a final netlist | `make check-power-ratios` |
| Routing | no overflow, DRC and LVS clean | global routing: zero overflow after 14 rounds (962,279 um); detailed routing not part of this commit | first full pass |

## Open items

Every miss is listed with its figure in `signoff/pending`. The main ones:

- Detailed routing, the ECO stage, the final views, the GDS and the whole sign-off run of the
  first full pass. Their figures will join the run record `runs/first-full-pass.rst`.
- Timing. The clock stage meets setup at SS, but after global routing 150 endpoints miss by up to
  138 ps (S2's bank uniform flags, the response register, a bank buffer's valid, a bank write
  data pin and a leaf clock gate). The ECO stage on the routed database repairs on extracted
  parasitics.
- Hold. 13 endpoints after global routing, worst -87.4 ps at two walker registers and three
  scan inputs of the compaction writer, on which the repair stops (RSZ-0064).
- Clock arrivals (finding B2). The group balancing leaves port registers up to 80 ps from the
  clk_mc mean and an hclk register 208 ps early at SS (`runs/reset-sync-fence.rst`).
- IR drop on the floorplan grid, on an estimated load (`runs/floorplan-ir.rst`). The sign-off IR
  check with the bump pads as sources needs the final layout.
- Idle and quarter-load power on the final netlist (finding B4).
- Mutants: 28 of 30 caught. Two survivors were argued equivalent, and two more still survive: a
  bank buffer's drainable count, which only slows a one-bank stream below what the bench bounds,
  and the flush's result count, which the other flush conditions may cover.
- Hand-off views (`make handoff`) have not been produced.

## Using the repository

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | Yosys synthesis and the OpenROAD stages, each saving its database under `build/tag_engine/` |
| `make cts global_route route eco final gds` | the clock tree, global and detailed routing, the ECO stage on the routed database, filler and final views (database, DEF, netlist, SPEF), and the GDS |
| `make handoff` | GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF and SDC in `build/tag_engine/handoff/` |
| `make ir` | static IR drop on the floorplan, fed at the bump pads |
| `make check-floorplan` | utilization, keep-outs, pins, macro orientation, scan chains and layers of the placed design |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-utilization`, `check-clocks`, `check-power-ratios` | the project's own checks: scan shift through every chain, the four-state reset simulation, the Vt mix, utilization, clock arrivals at SS and FF, and the idle and quarter-load power ratios; each `*-fails` target shows its check failing on a bad input |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (hours; outside CI) |
| `make model` | both Murphi models (needs Debian's `rumur`; outside CI) |
| `make ci` | what `.ci/run` calls: signoff's lock, design, bench, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its fault case |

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
