# ECO on the routed database: timing repair on extracted parasitics, then the touched nets routed again

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/slack.tcl
source flow/clock_eco.tcl
source flow/slew_eco.tcl
set build $::env(BUILD_DIR)
# A round reads a routed database and its extracted parasitics and writes ROUND_placed.odb: the
# first round the routed block's, the second the first round's result (see the Makefile)
set source_db $::env(SOURCE_DB)
set source_spef $::env(SOURCE_SPEF)
set round $::env(ECO_ROUND)

read_db $source_db
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use [concat $dont_use $place_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics of the routed block come from an extraction in a session of its own. An extraction in
# this session drops the router's patches, after which detailed_route found shorts all over the
# block and routed it again from scratch. Before each repair step every net gets a placement
# estimate and then, where the extraction has it, its extracted value.
#
# The global router works incrementally from the routed block's own guides: it follows the nets
# that the edits change and routes only those again at the end, and every other net keeps its
# guides and its wires. An earlier form of this stage cleared every guide and routed the whole
# block globally again; on the fifth pass's routed block its detailed routing then stopped three
# times with DRT-1231 on pins of nets it had not touched, with more violations at each start.
if {![grt::have_routes]} {
    error "$source_db holds no global routes"
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Each net's pins as extracted. A net whose pins have changed since takes a new name before the
# extraction is read again, so that it keeps its placement estimate: under its old name it would get
# its old network, in which its new pins have no node and no wire delay (flow/clock_eco.tcl).
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]]
}
set extracted_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set extracted_pins [$net getName] [net_pins $net]
    }
}
proc renew_parasitics {} {
    set renamed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $::extracted_pins $name] || [$net isSpecial]} continue
        if {[dict get $::extracted_pins $name] ne [net_pins $net]} {
            eco_renew_net $net
            incr renamed
        }
    }
    puts "ECO: $renamed nets with changed pins renamed"
    eco_read_parasitics $::source_spef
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

# The clock edits come first (flow/clock_eco.tcl), since every repair works on the clock it finds:
# late port registers, useful skew for a late register that starts many setup misses, and clock
# pins with too much slew. They judge on the functional constraints.
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
renew_parasitics
report_clock_slack eco_before
# Load pins over the slew limit on the extraction first, since their slow edges lengthen the paths
# that the clock edits judge
signal_slew_eco $slew_eco_limit
renew_parasitics
report_clock_slack eco_slew
set clock_eco_nets [clock_leaf_eco $source_spef]
lappend clock_eco_nets {*}[clock_eco $source_spef $clock_eco_early_routed]
lappend clock_eco_nets {*}[clock_skew_eco]
lappend clock_eco_nets {*}[clock_slew_eco]

# Shift mode next, for the scan inputs that functional mode does not time. The functional
# constraints read next replace its clocks, port delays and case analysis.
# Each mode's constraints are read on the extracted parasitics, since their port budgets count from
# the register nearest the mean clock arrival at that time (see flow/cts.tcl)
renew_parasitics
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
renew_parasitics
report_clock_slack eco_shift_before
# Every scan input must be timed here
foreach port [get_ports scan_in*] {
    if {![llength [find_timing_paths -path_delay min -from $port]]} {
        error "shift mode: no hold path from [get_full_name $port]"
    }
}
repair_step repair_timing -hold -hold_margin $hold_margin
# Exceptions outlive the next read_sdc, so this one goes before the functional constraints return
unset_path_exceptions -hold -to $scan_data_pins

read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
renew_parasitics
report_clock_slack eco_clock
repair_step repair_design_with_scan_enable
# Without buffer removal: in the second round on the seventh pass, repair_timing crashed (signal 11)
# in its first pass as it removed a buffer, inside the incremental global router's removeNet
repair_step repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_step repair_timing -hold -hold_margin $hold_margin

# The clones and buffers of timing repair can break the slew limit at their inputs
repair_step repair_design_with_scan_enable

# Only new and resized cells move in legalisation. Unchanged cells are locked meanwhile, since
# every cell that moves costs its nets their wires. On the seventh pass's routed block, with every
# cell free, legalisation left 4,033 nets to free and the incremental global route of 2,628 of them
# ran over 40 minutes in maze routing without an end; with the lock, 1,253 nets were freed and 683
# routed again in 3 s with no overflow.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
foreach name $clock_eco_nets {
    dict set touched $name [$block findNet $name]
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The changed nets are routed globally again; the detailed router keeps every wire it finds and
# routes the rest. The overflow rounds are bounded, so that nets that find no room stop the stage
# with an overflow error in place of a long maze search.
global_route -end_incremental -congestion_iterations 10 -congestion_report_file $build/congestion_$round.rpt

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

# Detailed routing follows in sessions of its own (flow/eco_route.tcl)
write_db $build/${round}_placed.odb
