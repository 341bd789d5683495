# Global routing, with repair on its parasitics at both corners

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/slack.tcl
set build $::env(BUILD_DIR)

read_db $build/cts.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use [concat $dont_use $place_dont_use]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The router knows a clock net only once a clock is defined: without the constraints here the
# ninth full pass logged "Found 0 clock nets", and its clock nets were routed among the signals,
# on any signal layer and without their priority. Trunk nets across the macro column then detoured
# up to four times their bounding box (clknet_0_clk_axi, 45 um of half-perimeter, 183 um routed,
# 75 ps late at the slow corner), and the AXI port registers' clock arrivals spread past the port
# skew limit. The constraints are read on the placement estimate for the route and again below.
estimate_parasitics -placement
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
# The router gives up on overflow after a bounded number of rounds and keeps its result, so that the
# overflow left is reported rather than stopping the flow
global_route -congestion_report_file $build/congestion.rpt -congestion_iterations $congestion_iterations \
    -allow_congestion -verbose
write_db $build/global_route_raw.odb

# The constraints are read once the routed estimate is in, since their port budgets count from the
# register nearest the mean clock arrival at that time (see flow/cts.tcl)
estimate_parasitics -global_routing
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_slack global_route

# Each round of repair ends with the touched nets routed again and the cells legalised
proc route_repaired {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    estimate_parasitics -global_routing
}

# Slew and capacitance on the routed estimate first, so that timing repair starts from legal nets
repair_design_with_scan_enable
route_repaired $build/congestion_repair_design.rpt
report_clock_slack global_route_design

# Shift mode, for the hold of the scan inputs, which functional mode does not time: on the fourth
# full pass sign-off found 13 shift-mode hold misses from scan_in[0], worst -132 ps. Its
# constraints replace the clocks, port delays and case analysis until the functional ones return.
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so under shift's case
# analysis every register behind a gate goes untimed here, while sign-off times them: on the fifth
# full pass sign-off found 111 shift-mode hold misses (-94.7 ps, scan_in[13] into the AXI queue)
# that this round never saw. scan_en is left free for the repair. The port budgets then count
# from a register chosen among the ungated ones, which is early, so the scan inputs' repair errs
# on the side of more delay.
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
# The functional constraints' false paths from scan_in and to scan_out outlive read_sdc, and
# would hide every scan input from this repair, so they go before it
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
unset_case_analysis [get_ports $scan_enable_port]
# The round is for the scan paths alone. With SE high a scan flop never captures D, and functional
# mode has repaired the hold at every D pin, so the round leaves D pins out, for itself only: the
# sign-off constraints keep those checks, since sign-off takes a port whose hold is cut as
# unconstrained (an early run on the fifth pass's placement failed 'constrained' on 380 ports
# with such a false path in constraints/shift.sdc). With the D pins in, the fifth full pass's
# round put hold buffers on functional inputs (req_addr into the request register's D pins).
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -to $scan_data_pins
# The scan inputs' hold is repaired with a margin of its own: the flow's reference register for the
# port budgets is not sign-off's, and on the sixth full pass sign-off found 5 scan inputs 56.4 ps
# short of hold in shift mode (scan_in[4]) after this round had met them with its 10 ps margin
set_input_delay {*}[at_mean_arrival clk_mc] -min [expr {-$scan_input_hold_margin}] [get_ports {scan_in[0:14]}]
set_input_delay {*}[at_mean_arrival hclk] -min [expr {-$scan_input_hold_margin}] [get_ports {scan_in[15]}]
estimate_parasitics -global_routing
report_clock_slack global_route_shift
# Every scan input must be timed here
foreach port [get_ports scan_in*] {
    if {![llength [find_timing_paths -path_delay min -from $port]]} {
        error "shift mode: no hold path from [get_full_name $port]"
    }
}
repair_timing -hold -hold_margin $hold_margin
# Exceptions outlive the next read_sdc, so this one goes before the functional constraints return
unset_path_exceptions -hold -to $scan_data_pins
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Functional hold is repaired on the placement estimate. On the global-route estimate the repair
# routes every touched net again, and it had not finished 1,536 endpoints after 20 minutes. That
# estimate can read tens of ps less hold slack at an endpoint than the placement one, and what it
# finds beyond that is left to the ECO rounds, which repair hold on the extraction. The repair
# goes inside the incremental route, so that the router knows the new buffers' nets before
# legalisation moves them (it crashed in addDirtyNet otherwise).
proc repair_hold_on_placement {report} {
    global_route -start_incremental
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    estimate_parasitics -global_routing
}

# Functional setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_hold_on_placement $build/congestion_repair_timing.rpt
report_clock_slack global_route_timing

# The clones and buffers of timing repair can break the slew limit at their inputs (third full
# pass: 18 pins, worst 403 ps at a clone), and on the fifth full pass the stage ended 240 ps worse
# in setup than its timing repair had left it, after slew repair and legalisation. A last round of
# each repair therefore works on the legalised result.
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
route_repaired $build/congestion_repair_last.rpt
repair_hold_on_placement $build/congestion_repair_hold.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_clock_slack global_route_repaired
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_guides $build/route.guide
write_db $build/global_route.odb
