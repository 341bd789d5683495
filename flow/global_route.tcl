# Global routing, with repair on its parasitics at both corners

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/slack.tcl
set build $::env(BUILD_DIR)

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [concat $dont_use $place_dont_use]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The router gives up on overflow after a bounded number of rounds and keeps its result, so that the
# overflow left is reported rather than stopping the flow
global_route -congestion_report_file $build/congestion.rpt -congestion_iterations $congestion_iterations \
    -allow_congestion -verbose
write_db $build/global_route_raw.odb

estimate_parasitics -global_routing
report_clock_slack global_route

# Repair on the routed estimate, with the touched nets routed again
repair_design_with_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift mode, for the hold of the scan inputs, which functional mode does not time: on the fourth
# full pass sign-off found 13 shift-mode hold misses from scan_in[0], worst -132 ps. Its
# constraints replace the clocks, port delays and case analysis until the functional ones return.
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_clock_slack global_route_shift
repair_timing -hold -hold_margin $hold_margin
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The clones and buffers of timing repair can break the slew limit at their inputs: on the third
# full pass 18 pins were over it after this stage, worst 403 ps at a clone
repair_design_with_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt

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
