# Tag engine

The tag engine keeps the 4-bit memory tags of one DDR5 channel: a tag for every 16-byte granule,
held in DRAM in a compressed two-level table (a summary byte for each 4 KB page, and a 1,024-bit
block only for pages whose granules differ). The memory controller's front end sends check and set
requests on the west edge and gets one answer per request back beside them. The engine caches
summaries, tag blocks and level-1 pointers in 11 SRAM macros, walks the table on a miss through a
256-bit AXI4 manager on the east edge, expands and folds blocks as writes break or restore
uniformity, and is configured over AHB-Lite on the north edge. It is one flat block, `tag_engine`,
in ASAP7 at 1.0 GHz.

![Final layout of the seventh full pass after its fourth ECO round](runs/layout_seventh_pass_eco4.png)

The design is **not signed off**. The RTL was frozen at commit 1434a6c (see the specification's
RTL freeze section) and changed once since, at commit 2f1bfbb, where the fourth pass's setup
report called for copies of the bank row's selects. The die is 251.10 by 167.40 um (42,034 um2).

The last whole `signoff run` was made on the seventh full pass after its fourth ECO round (RTL
2f1bfbb, flow of commit aeb99a0, the round run by hand with the Makefile's commands;
`runs/seventh-pass-eco4.rst`, figures in `runs/signoff.csv`). It ended **SIGNOFF FAIL** with 25
checks passed: the clocks check passed every one of its items and failed only on its pending row,
under which nothing failed any more; that row has been taken out since, and a run of the clocks
check alone on the same views (`signoff run --only clocks`) then passed all 16 of its items. The final netlist is
proved equal to the RTL and to the synthesised netlist, passes all twelve bench runs at gate
level, routes with no violation, passes the DRC deck and LVS, and the static IR drop is within
its limit. Open, each with its row in `signoff/pending`:

- setup at SS misses by 23.2 ps on 29 of 32,019 endpoints (TNS -0.19 ns), worst a staging
  register into a staging macro's write data (-51.5 ps on 43 after the third round, -148.2 after
  the first); setup is met at TT and FF, and hold at every corner in both modes;
- 5 pins are over the 0.32 ns slew limit at SS, worst 337 ps at the input of a slew-ECO buffer
  that took one far load alone (TT and FF pass);
- quarter-load power is 41.5% of full load against 40% (idle 8.8%, within its 15%).

clk_mc port skew is within sign-off's 50 ps at every corner (47.2 ps at SS, 88.7 after the first
round) and clock slew at TT is 52.8 ps against 60. The project's own port-register target of
30 ps (finding B2) is still missed.

The ECO stage runs in four rounds, each on the round before's routed and extracted result. Each
round first buffers load pins whose slew on the extraction is 305 ps or more
(`flow/slew_eco.tcl`), since the resizer judges slew on its own wire estimate and left such pins;
on the seventh pass that step alone took the estimated worst setup from -51.5 to -24.8 ps, as one
of those pins sat on the worst reset path. A fifth round was tried and not taken (-46.7 ps on its
own extraction). The rounds were run by hand with the Makefile's commands, not yet end to end
from make.

Earlier passes, in their records under `runs/`: the third pass (RTL 1434a6c) made the first
whole run; the fifth ordered scan chains by clock gate (hold cells at the clock stage from
18,557 to 6,371); the sixth timed the shift rounds as sign-off does and made the RTL comparison
pass with the select copies under `[[retimed]]`; the seventh runs the clock ECO's rule at the
clock stage (port skew 155.2 to 116.0 ps at SS), and its ECO rounds took port skew to 47.2 ps,
slew misses from 826 to 5 pins and setup from -90.7 to -23.2 ps.

## Targets and results

Figures come from the seventh full pass after its fourth ECO round (RTL 2f1bfbb, the fourth
round with the flow of commit aeb99a0 as described above) and its whole `signoff run`, unless the row names
another run. `runs/runs.rst` has the
table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Summary-hit throughput | at least 1.0 request per cycle | 1.000 | signoff bench check, run `test=hits` |
| Summary-hit latency | at most 4 cycles | 4 in every run | signoff bench check, all twelve runs |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench check |
| Bench runs on the final netlist | all pass | 12 of 12, four start states each | signoff gatesim check |
| Final netlist against the synthesised one | equivalent | equivalent | signoff equiv check |
| Final netlist against the RTL | equivalent | passed: 15,541 of 15,549 registers' next states proved; 8 of 48,783 compare points rest on 20,000 random cycles, with 0 differences in 64 random runs | signoff rtl check |
| Coverage on RTL | 90% of lines and branches | passed (3 of 3 items) | signoff coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90% | signoff mutants check |
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | -23.2 ps over 29 endpoints, TNS -0.19 ns (missed); -90.7 ps before the ECO rounds, -148.2 after the first, -89.5 after the second and -51.5 after the third; met at the end of the global-route stage on its estimate | signoff slack check |
| Hold at SS, TT and FF | WNS at least 0 ps | met at every corner in both modes (worst 7.6 ps at FF) | signoff slack check |
| Placed timing at SS | clk_mc WNS at least -50 ps | 0.0 ps after the placement stage's setup repair (met); -553.2 ps on the estimate before it | seventh full pass, placement |
| Clock port skew | 50 ps clk_mc, 125 ps hclk | clk_mc 47.2 ps at SS, 39.9 TT, 35.3 FF (met); hclk passes | signoff clocks check |
| Clock slew at TT | at most 60 ps | 52.8 ps (met); 92.2 ps after the third round at the reset synchroniser's clock pin, which the fourth round gave a buffer of its own | signoff clocks check |
| Slew at SS | at most 320 ps | 337 ps, 5 pins over (missed); TT and FF pass; 25 over at SS after the third round | signoff electrical check |
| Utilization | 52% | 52.61% placed, 56.24% final | `scripts/check_utilization.tcl` |
| Outline | 3:2 | 251.10 x 167.40 um | floorplan |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 71,418 (65,555 cells, 5,852 taps and end caps, 11 macros); 76,594 standard cells final after the four ECO rounds | seventh full pass and its ECO rounds |
| SLVT share | at most 25% of cells | 5.35% placed, 6.12% final | `scripts/check_vt.tcl` |
| Scan shift | every chain | 16 chains shift their pattern back on the final netlist (longest 995 flops) | `scripts/scan_shift.py` |
| Reset | no unknown control output after reset | 9 control outputs known for 1,000 cycles after both resets | `scripts/reset_x.py` |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | clk_mc worst 47.2 ps at SS and 35.4 at FF (missed); hclk 36.9 ps at SS (missed), 14.4 at FF | `scripts/clock_report.tcl` on the final database with extracted parasitics |
| Static IR drop | at most 2.4% at full load | VDD 1.27%, VSS 2.00% | signoff ir check |
| Idle and quarter-load power | at most 15% and 40% of full load | 8.8% and 41.5% (quarter load missed); 8.7% and 41.5% on the third round's | `make check-power-ratios` on the final netlist |
| Routing | no overflow, DRC and LVS clean | zero overflow, no router violation, DRC deck and LVS passed | signoff routing, drc and lvs checks |

## Open items

Every miss is listed with its figure in `signoff/pending`. The main ones:

- Timing after routing: setup at SS, as above. The 29 misses are at the staging macros' write
  data (behind hold buffers that setup repair, run without buffer removal, cannot take out) and
  in the lookup's bank buffers; a fifth ECO round made the worst endpoint worse
  (`runs/seventh-pass-eco4.rst`).
- The ECO rounds ran by hand; `make eco eco2 eco3 eco4` has not run them end to end on a fresh
  build. The fourth round ran with the port-net fix, and its final netlist passed the structure
  check and the scan shift.
- Clock tree: clk_mc port skew and clock slew pass sign-off; the project's own 30 ps target for
  port registers (finding B2) is missed at 47.2 ps (SS) and 35.4 ps (FF).
- Electrical: 5 pins over the slew limit at SS, the inputs of slew-ECO buffers that each took
  one far load alone; a repeater nearer the driver is the untried fix.
- Quarter-load power, 41.5% of full load against 40% (fourth ECO round's netlist). One RTL attempt, letting the walker and
  AXI groups sleep through their waits, raised the ratio from 41.2% to 41.8% on development power
  runs at the clock stage and was taken back (`runs/quarter-load-sleep.rst`). The lookup group's
  tree, open for every internal op, holds what remains.
- Mutants: the check passes. Three survivors are argued equivalent in `signoff/pending`; the
  mutants check itself left them undecided.
- Hand-off views (`make handoff`) have been written from the seventh pass's routed final views
  before its ECO, which are not signed off (`runs/seventh-pass.rst`); none from the ECO rounds'
  views yet.

## Using the repository

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | Yosys synthesis and the OpenROAD stages, each saving its database under `build/tag_engine/` |
| `make cts global_route route eco eco2 eco3 eco4 final gds` | the clock tree, global and detailed routing, four ECO rounds (the first on the routed database with parasitics extracted in a stage of their own, each later one on the round before's routed and extracted result), filler and final views (database, DEF, netlist, SPEF), and the GDS |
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
