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
RTL freeze section), at a die of 250.72 by 167.13 um (41,903 um2). Its first full pass ran from
synthesis through detailed routing, the final views and the GDS, and a whole `signoff run` was
made on it (`runs/first-full-pass.rst`, figures in `runs/signoff.csv`). That run fails: u_sum0's
clock had been hung below a leaf clock gate, so the final netlist does not work in gate-level
simulation, and timing, clock skew and slew, the grid's M9 and M6 widths and other items miss.
The clock stage no longer makes such a hang; the ECO that moves it on the routed database has
not yet run to its end. Open items are listed in
`signoff/pending` and below.

## Targets and results

The flow figures come from the first full pass on commit 127bb8c (RTL of 1434a6c), recorded in
`runs/reset-sync-fence.rst` and `runs/first-full-pass.rst`; the sign-off figures from the whole
`signoff run` on its routed database. The bench, coverage and mutant figures come from
`make signoff-function` in the CI run of commit 229a58b. `runs/runs.rst` has the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Summary-hit throughput | at least 1.0 request per cycle | 1.000 | signoff bench check, run `test=hits` |
| Summary-hit latency | at most 4 cycles | 4 in every run | signoff bench check, all twelve runs |
| Bench runs on RTL | all pass | 12 of 12 | signoff bench check |
| Bench runs on the final netlist | all pass | 0 of 12: no responses (missed, u_sum0 clock) | signoff gatesim check, first full pass |
| Coverage on RTL | 90% of lines and branches | passed (3 of 3 items) | signoff coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% of 30, 90% of 20 in control | signoff mutants check, `--only bench,coverage,mutants` on the bench of commit bfaa9e7 |
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | 0.0 ps after the tree; -216.6 ps over 642 endpoints routed and extracted (missed) | signoff slack check, first full pass |
| Hold at SS and FF | WNS at least 0 ps | -106.6 ps at SS over 6 endpoints, -96.8 ps at FF over 107 (missed) | signoff slack check, first full pass |
| Clock port skew | 50 ps clk_mc, 125 ps hclk | 112.3 ps and 156.2 ps at SS (missed) | signoff clocks check, first full pass |
| Utilization | 52% | 52.08% placed, 57.97% final | `scripts/check_utilization.tcl`, first full pass |
| Outline | 3:2 | 250.72 x 167.13 um | first full pass |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 70,783 (64,933 cells, 5,839 taps and end caps, 11 macros) | first full pass |
| SLVT share | at most 25% of cells | 5.27% placed, 5.13% final | `scripts/check_vt.tcl`, first full pass |
| Scan shift | every chain | 16 chains shift their pattern back on the final netlist | `scripts/scan_shift.py`, first full pass |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | worst 112.3 ps (clk_mc) and -156.2 ps (hclk) at SS; 824 problems at SS, 636 at FF (missed) | `scripts/clock_report.tcl` on the final database with extracted parasitics |
| Static IR drop | at most 2.4% at full load | not judged: the workload does not run on the final netlist; 1.20% VDD and 1.46% VSS in the floorplan IR run (an estimate) | signoff ir check, floorplan IR run |
| Idle and quarter-load power | at most 15% and 40% of full load | not measured: the workload does not run on the final netlist | `make check-power-ratios` |
| Routing | no overflow, DRC and LVS clean | zero overflow; 3 router markers at the abutting banks; LVS passed; M9.W.5 and M6.W.2 width markers on the grid (missed) | first full pass, signoff routing, lvs and drc checks |

## Open items

Every miss is listed with its figure in `signoff/pending`. The main ones:

- Function of the final netlist. The clock stage hung u_sum0's clock below a leaf gate; sign-off's
  equivalence check named the pin and every gate-level run stopped. `flow/cts.tcl` now takes
  feeds through buffers only (checked by a clock-stage rerun on the same placement, not routed).
  `make eco-macro-clock`, which moves the hang on the routed database, stopped in detailed
  routing with DRT-1231 (no access point for `u_axi.ar_addr_q[45]/SE`, a net it did not touch),
  so no mended final netlist exists yet. The RTL comparison's 9,062 differing registers are not
  yet separated from this fault.
- Timing after routing. Setup misses by up to 217 ps on 642 endpoints at SS and hold by up to
  107 ps; the ECO stage, which repairs on extracted parasitics, was left out of this pass for time.
- Clocks. Port-register skew (finding B2) and clock slew at TT up to 216 ps.
- Grid. The straps are now within the deck's widths and the floorplan IR run is within its limit,
  but the sign-off drc and IR checks have not run on this grid (finding B1).
- Idle and quarter-load power and the sign-off IR drop need a working final netlist (finding B4).
- Crossings and structure pass on the first full pass's final netlist, with the crossings
  listed and the 44 constant outputs and 10 unread inputs given their reasons from the
  interface (runs with --only, not yet part of a whole run).
- Electrical: slew at the leaf clock gates' SE pins on the scan_en tree, and 73 ports that meet
  logic without a buffer.
- Mutants: 29 of 30 and 18 of 20 in control caught. The three survivors (the reset value of the
  clk_mc copy of L1BASE, the flush's result count and a level-1 read error that marks the base
  known) are argued equivalent in `signoff/pending`, since the check's own proofs left them undecided.
- Hand-off views (`make handoff`) have not been produced.

## Using the repository

| Command | What it does |
|---|---|
| `make synth floorplan pdn place` | Yosys synthesis and the OpenROAD stages, each saving its database under `build/tag_engine/` |
| `make cts global_route route eco final gds` | the clock tree, global and detailed routing, the ECO stage on the routed database, filler and final views (database, DEF, netlist, SPEF), and the GDS |
| `make eco-macro-clock` | the macro-clock ECO on the routed database (moves a macro clock hung below a leaf gate onto its root gate's tree); `make final FINAL_SOURCE=build/tag_engine/eco_macro_clock.odb` takes the final views from it. Its one run so far stopped with DRT-1231 |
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
