# Tag engine

The tag engine keeps the 4-bit memory tags of one DDR5 channel: a tag for every 16-byte granule,
held in DRAM in a compressed two-level table (a summary byte for each 4 KB page, and a 1,024-bit
block only for pages whose granules differ). The memory controller's front end sends check and set
requests on the west edge and gets one answer per request back beside them. The engine caches
summaries, tag blocks and level-1 pointers in 11 SRAM macros, walks the table on a miss through a
256-bit AXI4 manager on the east edge, expands and folds blocks as writes break or restore
uniformity, and is configured over AHB-Lite on the north edge. It is one flat block, `tag_engine`,
in ASAP7 at 1.0 GHz.

![Final layout of the seventh full pass after its third ECO round](runs/layout_seventh_pass_eco3.png)

The design is **not signed off**. The RTL was frozen at commit 1434a6c (see the specification's
RTL freeze section) and changed once since, at commit 2f1bfbb, where the fourth pass's setup
report called for copies of the bank row's selects. The die is 251.10 by 167.40 um (42,034 um2).

The last whole `signoff run` was made on the seventh full pass after its third ECO round (RTL
2f1bfbb, ECO rounds run by hand with the flow of commit 5607b77 less its port-net fix, final views
written after the round's renamed port nets had their names put back by hand;
`runs/seventh-pass-eco-rounds.rst`, figures in `runs/signoff.csv`). It ended **SIGNOFF OPEN** with 25 checks passed and none failed: the final netlist is proved
equal to the RTL and to the synthesised netlist, passes all twelve bench runs at gate level, routes
with no violation, passes the DRC deck and LVS, and the static IR drop is within its limit.
Open, each with its row in `signoff/pending`:

- setup at SS misses by 51.5 ps on 43 endpoints (TNS -0.50 ns), worst the reset synchroniser's
  last stage into a bank buffer's register (-148.2 ps on 127 after the first ECO round); hold is
  met at every corner in both modes;
- 25 pins are over the 0.32 ns slew limit at SS (33 at TT, 48 at FF), worst a setup-repair
  clone's input;
- clock slew at TT is 92.2 ps against 60 at one pin, the reset synchroniser's clock after the
  third round's useful skew moved it to a tree net 85 um away (the second round passed every
  clocks item, at 52.8 ps);
- quarter-load power is 41.5% of full load against 40% (idle 8.7%, within its 15%), measured on
  the second round's final netlist.

clk_mc port skew is within sign-off's 50 ps at every corner (47.4 ps at SS, 88.7 after the first
round): a leaf clock ECO took out the port leaves' repeaters and passed leaves up past shared
buffers. The project's own port-register target of 30 ps (finding B2) is still missed.

The ECO stage now runs in three rounds, each on the round before's routed and extracted result.
Between repair steps it reads the extraction merged with the placement estimate of every net
the extraction lacks; before, OpenSTA dropped the estimates, so nets added by one step had no
wire at the next. The third round gives useful skew to a late register that starts many setup
misses. The rounds were run by hand with the Makefile's commands, not yet end to end from make.

Earlier passes, in their records under `runs/`: the third pass (RTL 1434a6c) made the first
whole run; the fifth ordered scan chains by clock gate (hold cells at the clock stage from
18,557 to 6,371); the sixth timed the shift rounds as sign-off does and made the RTL comparison
pass with the select copies under `[[retimed]]`; the seventh runs the clock ECO's rule at the
clock stage (port skew 155.2 to 116.0 ps at SS), and its ECO rounds took port skew to 47.4 ps,
slew misses from 826 to 25 pins and setup from -90.7 to -51.5 ps.

## Targets and results

Figures come from the seventh full pass after its third ECO round (RTL 2f1bfbb, ECO rounds with
the flow of commit 5607b77 as described above) and its whole `signoff run`, unless the row names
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
| clk_mc setup at SS, 5% OCV | WNS at least 0 ps | -51.5 ps over 43 endpoints, TNS -0.50 ns (missed); -90.7 ps before the ECO rounds, -148.2 after the first and -89.5 after the second; met at the end of the global-route stage on its estimate | signoff slack check |
| Hold at SS, TT and FF | WNS at least 0 ps | met at every corner in both modes (worst 6.2 ps at FF) | signoff slack check |
| Placed timing at SS | clk_mc WNS at least -50 ps | 0.0 ps after the placement stage's setup repair (met); -553.2 ps on the estimate before it | seventh full pass, placement |
| Clock port skew | 50 ps clk_mc, 125 ps hclk | clk_mc 47.4 ps at SS, 39.6 TT, 35.2 FF (met); hclk passes | signoff clocks check |
| Clock slew at TT | at most 60 ps | 92.2 ps at one pin (missed): the reset synchroniser's clock pin, which the third round's useful skew hung on an 85 um branch; 52.8 ps after the second round | signoff clocks check |
| Slew at SS | at most 320 ps | 359 ps, 25 pins over (missed); 33 over at TT, 48 at FF | signoff electrical check |
| Utilization | 52% | 52.61% placed, 56.21% final | `scripts/check_utilization.tcl` |
| Outline | 3:2 | 251.10 x 167.40 um | floorplan |
| Placed instances | about 71,000 (corrected from the planned 50,000) | 71,418 (65,555 cells, 5,852 taps and end caps, 11 macros); 76,502 standard cells final after the three ECO rounds | seventh full pass and its ECO rounds |
| SLVT share | at most 25% of cells | 5.35% placed, 6.06% final | `scripts/check_vt.tcl` |
| Scan shift | every chain | 16 chains shift their pattern back on the final netlist (longest 995 flops) | `scripts/scan_shift.py` |
| Reset | no unknown control output after reset | 9 control outputs known for 1,000 cycles after both resets | `scripts/reset_x.py` |
| Port-register clock arrival | within 30 ps of the mean at SS and FF | clk_mc worst 47.4 ps at SS and 35.2 at FF (missed); hclk 36.0 ps at SS (missed), 14.0 at FF | `scripts/clock_report.tcl` on the final database with extracted parasitics |
| Static IR drop | at most 2.4% at full load | VDD 1.27%, VSS 2.00% | signoff ir check |
| Idle and quarter-load power | at most 15% and 40% of full load | 8.7% and 41.5% on the second ECO round's final netlist (quarter load missed; not run on the third round's) | `make check-power-ratios` on the final netlist |
| Routing | no overflow, DRC and LVS clean | zero overflow, no router violation, DRC deck and LVS passed | signoff routing, drc and lvs checks |

## Open items

Every miss is listed with its figure in `signoff/pending`. The main ones:

- Timing after routing: setup at SS, as above. The worst paths start at the reset
  synchroniser's last stage; the third round's useful skew moved its clock 88 ps earlier and
  repair met them on estimates, but routing left -51.5 ps. A further round, or a register
  copy of the synchronised reset near the bank buffers, is the next step
  (`runs/seventh-pass-eco-rounds.rst`).
- The ECO rounds ran by hand; `make eco eco2 eco3` has not run them end to end on a fresh build,
  and the port-net fix that followed the second and third rounds (whose port nets were renamed
  back by a script run by hand) has not yet run in a round.
- Clock tree: clk_mc port skew passes sign-off; the project's own 30 ps target for port
  registers (finding B2) is missed at 47.4 ps (SS) and 35.2 ps (FF). The useful-skew step
  checks no slew at the moved pin: it needs a buffer beside the register, fed from the
  chosen net, in place of the long branch.
- Electrical: 25 pins over the slew limit at SS, worst setup-repair clones' inputs.
- Quarter-load power, 41.5% of full load against 40% (second ECO round's netlist). One RTL attempt, letting the walker and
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
| `make cts global_route route eco eco2 eco3 final gds` | the clock tree, global and detailed routing, three ECO rounds (the first on the routed database with parasitics extracted in a stage of their own, each later one on the round before's routed and extracted result), filler and final views (database, DEF, netlist, SPEF), and the GDS |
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
