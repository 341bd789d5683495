Eighth full pass: the mended RTL
================================

Seven faults against the interface were mended in the RTL at commit 18c688f (the walker's slot
ownership through a summary read again, writes to the read-only registers, status 2 on a
disabled engine, the settings crossing during drains and sweeps, the drained copy's epoch and
HRESP in reset). The change reaches every unit's netlist, so the layout was made again from
synthesis, with the flow of that commit (``make eco``, then ``make eco2``, in the build folder,
at eight threads), and a third ECO round followed with the slew ECO of commit d947608 (see
below). The die is 250.72 by 167.13 um (41,903 um2), as the floorplan stage sized it from the
new synthesis.

Stages
------

==========================================  ==============================================
Stage                                       Result
==========================================  ==============================================
synthesis                                   60,430 cells, 15,044 registers, cell area
                                            18,663.7 um2
placement                                   -624.3 ps before repair, met after it;
                                            53% utilization
clock tree                                  4,085 hold buffers; setup -62.3 ps on 92
                                            endpoints at the stage's end, hold met
global route                                0 overflow, 29.6% of tracks (M2 44.0%);
                                            -243.3 ps and -23.6 ps hold before repair,
                                            met setup and hold after it
detailed routing                            0 violations in 34 min, 959,133 vias
routed, on its extraction                   setup -94.3 ps on 306 endpoints, hold
                                            -3.7 ps on 2
==========================================  ==============================================

Slack is at SS with 5% OCV. The stage times are about half the seventh pass's, on this
machine.

ECO rounds
----------

================================  ====================  ====================  ====================
Figure (ECO's own extraction)     First round           Second round          Third round
================================  ====================  ====================  ====================
setup before, after slew ECO      -94.3, -94.3 ps       -222.8, -78.5 ps      -228.6, -39.7 ps
slew ECO                          not kept (see below)  109 pins on 15 nets   4 pins on 3 nets
worst port register, estimated    111.6 ps at SS        86.6 to 73.5 ps       73.5 ps
instances added                   485                   73                    26
route attempts (DRT-1231)         3                     2                     3
setup after routing               -222.8 ps, 131        -228.6 ps, 50         -41.2 ps, 10
                                  endpoints             endpoints             endpoints (TNS
                                                                              -0.19 ns)
hold after routing                met                   met                   met
================================  ====================  ====================  ====================

The first round's stage log was overwritten by a start of the third round that was stopped at
once (a changed ECO script made ``make eco3`` begin again from the first round), so its figures
here are the lines read from it earlier in the session; its slew ECO's pin count was not among
them. The first round met setup on its estimate (+10.2 ps) and read -222.8 ps after routing. The worst
path ran from S2's granule select through a NAND2 that the round had resized, whose routed
net to a single AND5 load 31 um away held 42.9 fF. Its 613 ps of slew and 181 ps of wire
reached every bank buffer's pending_valid copies::

    _060018_/Y (NAND2x2_ASAP7_75t_R)   42.5 fF  373.5 ps slew  133.4 ps
    _060019_/E (AND5x1_ASAP7_75t_R)             613.0 ps slew  181.0 ps wire
    ...  u_lookup.g_bank_buffer[3].u_buffer.pending_valid_copy_q[2]/D   slack -222.8 ps

The second round's slew ECO gave the load a buffer of its own, but it placed the buffer among
its loads, at the far end of the same wire, so the buffer's input saw 619 ps and the path was
no better (-228.6 ps). Commit d947608 puts the buffer of a far group that holds every load of
its net beside the driver, so that the buffer drives the wire. The third round ran by hand with
the Makefile's ``eco_round`` commands on the second round's result, because the changed script
would also have changed the first two rounds: ``make`` on a fresh build runs all three rounds
with the new rule and has not been run. On the third round the slew ECO took the estimate from
-228.6 to -39.7 ps, and routing left -41.2 ps on 10 endpoints.

Whole sign-off
--------------

``signoff run signoff/tag_engine.toml`` ran on the final views of the second round and of the
third. The second round's (not recorded) ended **SIGNOFF FAIL** with 25 checks passed: setup
-228.6 ps at SS on 50 endpoints, shift-mode hold -56.7 ps at SS on 5 scan inputs, 4 slew pins at
SS (worst 619 ps at the buffer above), and clk_mc port skew 73.5 ps at SS (22 of 821 port
registers over 50 ps), which failed the clocks check, since it had no pending row.

The third round's run (recorded in ``runs/signoff.csv``) ended **SIGNOFF FAIL** with 25 checks
passed::

    OPEN  slack        32 of 36 items passed
        fail setup/func/SS: -0.041205 ns (at least 0), u_lookup.bank_pending[3]$_DFFE_PP_/QN to
             u_lookup.s2_bank_uniform[9]$_DFFE_PP_/D; 10 of 32029 endpoints miss, by 0.1926 ns in all
        fail hold/shift/SS: -0.057265 ns (at least 0), scan_in[1] to
             u_lookup.u_plru.state_q[1253]$_DFFE_PP_/SI; 5 of 32039 endpoints miss
    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row tag_engine:electrical: remove the row
    FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/clk_mc: 0.073917 ns (at most 0.05), u_axi.w_data_q[30]$_SDFFCE_PP0P_/CLK
             at 0.7252, mean 0.6513; 22 of 821 port registers over
        fail port_skew/func/TT/clk_mc: 0.055115 ns (at most 0.05)

Every pin met the slew limit at every corner, in both modes, for the first time; clock slew at
TT was 43.2 ps. The RTL comparison passed with the narrowed ``[[retimed]]`` patterns (8 of 48,714
compare points on random cycles, in the AXI queue pointers), and gatesim passed all twelve runs,
with the new cases, on both netlists from four start states. Static IR drop was 2.12%, placed
instances 75,238, and coverage 99.4% of lines and 98.8% of branches. The shift-mode misses are
the scan inputs' first flip-flops, which the ECO rounds' shift-mode view, with its 75 ps margin
on the scan inputs, reported met. The port-skew misses are AXI write-data registers about
73 ps after the mean at SS, where the leaf clock ECO found no buffer left to take out.

The pending rows were then brought up to date (the electrical row taken out, a clocks row
added), and ``signoff run --only clocks,electrical`` on the same views gave electrical PASS (13 of 13 items) and clocks OPEN under its new row (14 of 16).

Project checks
--------------

On the third round's final views:

====================================  ==============================================
Check                                 Result
====================================  ==============================================
``scripts/scan_shift.py``             SCAN PASS, 16 chains, longest 995 flops
``scripts/reset_x.py`` (synthesised)  RESET-X PASS, 9 control outputs known
``scripts/check_utilization.tcl``     52.68% placed (target 52 +- 1), 56.10% final
``scripts/check_vt.tcl``              SLVT 5.60% placed, 6.53% final (limit 25%)
``scripts/clock_report.tcl``          clk_mc port registers 74.0 ps from the mean at
                                      SS, 45.3 at FF; hclk 36.0 at SS, 14.2 at FF
                                      (limit 30 ps, missed)
``make check-power-ratios``           idle 8.7%, quarter load 46.0% (8.642 of
                                      18.786 mW; limit 40%, missed)
====================================  ==============================================

Quarter-load power
~~~~~~~~~~~~~~~~~~

The power check on the second round's final netlist put quarter load at 46.0% of full load
(8.646 of 18.789 mW), against 41.5% on the seventh pass. The root gates passed more edges in the
quarter run (axi 72.5%, lookup 47.7%, walker 62.6%, against 69.2, 43.2 and 58.5%). A Verilator
study at RTL, with a monitor bound into a scratch build of the bench, traced it to the stimulus:
holding the settings load through the sweep after reset lets the bench's start-up finish 10
cycles earlier, which reshuffles its one random stream, so the default-seed quarter run measures
a faster warm-up rate, paces its requests closer and takes 115 requests in the window against
91. Per request the mended RTL is no busier (lookup gate open 34.6 cycles per request against
37.1). Over 40 seeds the two RTLs do not differ (lookup 48.0% against 48.4%, axi 72.7% against
72.8%, 111 against 110 requests), and the old default seed's 91 requests were the fewest of
its 40. The 41.5% of earlier passes was therefore a favourable draw, and the target is missed
on the average seed as well.

Not run
-------

``make`` end to end from a fresh build with the third round's slew rule; ``make handoff`` on
these views; a fourth round.
