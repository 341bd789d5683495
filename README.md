# Tag engine

The tag engine keeps the 4-bit memory tags of one DDR5 channel: a tag for every 16-byte granule,
held in DRAM in a compressed two-level table (a summary byte for each 4 KB page, and a 1,024-bit
block only for pages whose granules differ). The memory controller's front end sends check and set
requests on the west edge and gets one answer per request back beside them. The engine caches
summaries, tag blocks and level-1 pointers in 11 SRAM macros, walks the table on a miss through a
256-bit AXI4 manager on the east edge, expands and folds blocks as writes break or restore
uniformity, and is configured over AHB-Lite on the north edge. It is one flat block, `tag_engine`,
in ASAP7 at 1.0 GHz.

![Final layout of the tenth full pass after its first ECO round](runs/layout_tenth_pass_eco.png)

The design is **not signed off**. The layout shown is the tenth full pass (`runs/tenth-pass.rst`),
made from RTL da2fd8c with the flow of commit c44876d: `make gds` builds these views, with the
final views taken from the first ECO round. Its whole `signoff run` (figures in
`runs/signoff.csv`) ended **SIGNOFF FAIL**: 24 checks passed; slack is open (setup at SS and hold at TT and FF), and electrical (24 pins over the slew limit) and ir (VSS drop 5.59% on one rail segment) failed; clocks failed only because its pending row had nothing left under it, and the row has since been taken out. Every miss has its row in
`signoff/pending` and is listed under Open items.

The RTL is the frozen RTL of commit 1434a6c (see the specification's RTL freeze section) with
four changes since; each of the last three mends faults and came with a bench case that failed
before it:

| Commit | Mend |
|---|---|
| 2f1bfbb | copies of the bank row's selects, for setup after routing |
| 18c688f | seven faults against the interface: a livelock of block-backed pages on one summary set, writes to the read-only registers, status 2 on a disabled engine, settings taken during a drain or the sweep after rst_mc_n, the drained copy after repeated enables, and HRESP in reset |
| ea96608 | a livelock of uniform pages missing together on one summary set: a summary fill is held until its entry's next replay |
| da2fd8c | that hold is per summary set (PA[20:12]), so miss throughput scales with the entry count; the 24-entry bench (`make bench-entries24`) checks it with 12 and 24 misses in flight (1.67 times the rate) and runs every summary-set livelock case |

The die is 251.53 by 167.67 um (42,174 um2), as the floorplan stage sizes it from synthesis.

## Targets and results

Figures come from the tenth full pass after its first ECO round (RTL da2fd8c, flow c44876d) and
its whole `signoff run`, unless the row names another run. `runs/runs.rst` has the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Summary-hit throughput | at least 1.0 request per cycle | 1.000 | signoff bench check, run `test=hits` |
| Summary-hit latency | at most 4 cycles | 4 in every run | signoff bench check, all twelve runs |
| Miss throughput scales with the entry count | more misses a cycle with more entries in flight | 1.67 times the rate with 24 misses in flight as with 12 (0.1458 and 0.0874 a cycle at a 100-cycle read latency), 24-entry build | `make bench-entries24` |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench check |
| Bench runs on the final netlist | all pass | 12 of 12, four start states each | signoff gatesim check |
| Final netlist against the synthesised one | equivalent | equivalent | signoff equiv check |
| Final netlist against the RTL | equivalent | passed: 8 of 48,784 compare points rest on 20,000 random cycles (the AXI queue pointers) | signoff rtl check |
| Coverage on RTL | 90% of lines and branches | passed | signoff coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | passed; two survivors argued equivalent in `signoff/pending` | signoff mutants check |
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | -106.6 ps over 136 endpoints, TNS -4.61 ns (missed); -183.3 ps on the routed block before the ECO round | signoff slack check |
| Hold at SS, TT and FF | WNS at least 0 ps | SS met in both modes (shift mode too); TT -1.6 ps on 2 and FF -12.9 ps on 27 endpoints, AXI read-data inputs, in both modes (missed) | signoff slack check |
| Placed timing at SS | clk_mc WNS at least -50 ps | -0.3 ps after the placement stage's setup repair (met); -605.8 ps on the estimate before it | tenth full pass, placement |
| Clock port skew | 50 ps clk_mc, 125 ps hclk | passes at every corner; 46.5 ps at SS on the project's own reading | signoff clocks check |
| Clock slew at TT | at most 60 ps | passes | signoff clocks check |
| Slew at SS | at most 320 ps | 24 pins over at SS, worst 663 ps (missed) | signoff electrical check |
| Utilization | 52% | 52.51% placed, 56.43% final | `scripts/check_utilization.tcl` |
| Outline | 3:2 | 251.53 x 167.67 um | floorplan |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 78,227 standard cells, 5,860 taps and end caps, 11 macros on the final views | `scripts/check_vt.tcl` |
| SLVT share | at most 25% of cells | 6.02% placed, 6.57% final | `scripts/check_vt.tcl` |
| Scan shift | every chain | 16 chains shift their pattern back on the final netlist (longest 996 flops) | `scripts/scan_shift.py` |
| Reset | no unknown control output after reset | 9 control outputs known for 1,000 cycles after both resets (synthesised netlist) | `scripts/reset_x.py` |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | clk_mc worst 46.5 ps at SS, hclk 37.6 ps at SS (missed); FF not read, since the check stops at SS | `scripts/clock_report.tcl` on the final database with extracted parasitics |
| Static IR drop | at most 2.4% at full load | VDD 1.18%; VSS 5.59% on one rail segment (missed) | signoff ir check |
| Idle and quarter-load power | at most 15% and 40% of full load | 9.1% and 49.6% (quarter load missed) | `make check-power-ratios` on the final netlist |
| Routing | no overflow, DRC and LVS clean | zero overflow, no router violation, DRC deck and LVS passed | signoff routing, drc and lvs checks |

## Open items

Every miss is listed with its figure and cause in `signoff/pending`:

- Setup at SS, -106.6 ps on 136 endpoints, in the lookup's bank row logic (bank_pending into
  the bank buffers' pending_valid copies). The first ECO round met it on its estimate and lost it
  in routing, which cleared every net's wires after DRT-1231. A second round has not been run.
- Hold at TT (-1.6 ps) and FF (-12.9 ps) on AXI read-data inputs, in both modes, after the same
  routing. Shift-mode hold at SS, which the eighth pass missed, is met.
- Slew: 24 pins over 320 ps at SS, the worst at two buffers that the round's slew ECO put on a
  scan flop's long output net.
- Static IR drop on VSS: 5.59% on one M1 rail segment beside the macro column that carries two
  clock-tree buffers; VDD is at 1.18%.
- Quarter-load power, 49.6% of full load against 40%. The lookup group's tree, open for every
  internal op, holds most of it; splitting its root gate by pipeline stage has not been tried.
- The project's 30 ps port-register target (finding B2) is missed at 46.5 ps (clk_mc) and
  37.6 ps (hclk) at SS, though sign-off's port skew passes.
- Mutants: the check passes. Two survivors are argued equivalent in `signoff/pending`; the
  mutants check itself left them undecided.
- Hand-off views (`make handoff`) have not been written from this pass.

Earlier ECO scripts stay in the tree, outside the default build and CI: `make eco2`, `eco3` and
`eco4` run further rounds (the eighth pass's final views came from its third round, at commit
d947608; the fourth ran only on the seventh pass, at commit aeb99a0), and `make eco-macro-clock`
ran on the first full pass, at commit 3ce2bb8.

## Using the repository

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | Yosys synthesis and the OpenROAD stages, each saving its database under `build/tag_engine/` |
| `make cts global_route route eco final gds` | the clock tree, global and detailed routing, the ECO round on the routed database with parasitics extracted in a stage of their own, filler and final views (database, DEF, netlist, SPEF), and the GDS |
| `make eco2`, `eco3`, `eco4` | further ECO rounds, each on the round before's routed and extracted result; `make final FINAL_SOURCE=build/tag_engine/eco2.odb` takes the final views from one |
| `make eco-macro-clock` | the macro-clock ECO on the routed database (moves a macro clock hung below a leaf gate onto its root gate's tree), run on the first full pass at commit 3ce2bb8; the clock stage no longer makes such a hang. Its one run stopped with DRT-1231 |
| `make handoff` | GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF and SDC in `build/tag_engine/handoff/` |
| `make ir` | static IR drop on the floorplan, fed at the bump pads |
| `make check-floorplan` | utilization, keep-outs, pins, macro orientation, scan chains and layers of the placed design |
| `make pdn` | the power grid; it also fails when the sign-off configuration's bump feed points are not the grid's (`scripts/power_sources.py` writes them; `make check-power-sources-fails` shows the check failing) |
| `make check-scan`, `check-reset-x`, `check-vt`, `check-utilization`, `check-clocks`, `check-power-ratios` | the project's own checks: scan shift through every chain, the four-state reset simulation, the Vt mix, utilization, clock arrivals at SS and FF, and the idle and quarter-load power ratios; each `*-fails` target shows its check failing on a bad input |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (hours; outside CI) |
| `make model` | both Murphi models (needs Debian's `rumur`; outside CI) |
| `make bench-entries24` | the testbench's misses run, with the whole sweep of pages on one summary set and the miss-throughput case (12 and 24 misses in flight), on a build with 24 tracking entries (the most the specification allows); the bench itself sets no parameter, so it is built against a copy of the top with that default |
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
