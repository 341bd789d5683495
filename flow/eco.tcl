# ECO on the routed database: timing repair on extracted parasitics, then the touched nets routed again

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/slack.tcl
set build $::env(BUILD_DIR)

read_db $build/routed.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use [concat $dont_use $place_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics of the routed block come from an extraction in a session of its own. An extraction in
# this session drops the router's patches, after which detailed_route found shorts all over the
# block and routed it again from scratch. Before each repair step every net gets a placement
# estimate and then, where the extraction has it, its extracted value. Repair builds its trees from
# global routes when the database holds any, and a net changed by an earlier step then has a route
# that misses its pins (RSZ-0074), so the guides go, and the block is routed globally again once
# the edits are placed.
foreach net [$block getNets] {
    $net clearGuides
}
proc renew_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/routed.spef
    }
}

# A repair step that stops with an error leaves what it changed, and the next step goes on
proc repair_step {args} {
    renew_parasitics
    if {[catch {{*}$args} message]} {
        puts "ECO: $args stopped: $message"
    }
}

# Each instance's master and place, to find what the repair touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [snapshot]

# Shift mode first, for the scan inputs that functional mode does not time. The functional
# constraints read next replace its clocks, port delays and case analysis.
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
renew_parasitics
report_clock_slack eco_shift_before
repair_step repair_timing -hold -hold_margin $hold_margin

read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
renew_parasitics
report_clock_slack eco_before
repair_step repair_design_with_scan_enable
repair_step repair_timing -setup -setup_margin $setup_margin
repair_step repair_timing -hold -hold_margin $hold_margin

# The clones and buffers of timing repair can break the slew limit at their inputs
repair_step repair_design_with_scan_enable
detailed_placement
check_placement -verbose

# Nets on new, resized or moved instances lose their wires and are routed again
set touched {}
set after [snapshot]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Guides for every net. The detailed router keeps every wire it finds and routes the rest.
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion_eco.rpt -congestion_iterations $congestion_iterations

# Repair can also drop the wires of nets that it tried and left unchanged, so more nets can be
# routed than were freed above
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        incr unrouted
    }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] instances added, [dict size $touched] nets freed, $unrouted nets to route"
global_connect
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $detail_route_iterations \
    -or_seed $router_seed -verbose 1
write_db $build/eco.odb

# Parasitics after the ECO, extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_after.spef
}
report_clock_slack eco_after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
