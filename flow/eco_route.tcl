# Detailed routing of the ECO's edited block, one attempt a session

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/route.tcl
source flow/slack.tcl
set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set freed_file $build/${round}_route_freed.txt

read_db $build/${round}_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The router can stop with DRT-1231, a pin without an access point, on a net that the ECO did not
# touch (on the seventh pass, u_lookup.slot_base_q[828]/SE five minutes in). Such a pin's net
# loses its wires and the next attempt starts in a new session from the edited block. On the
# seventh pass two attempts in one session went on from the stopped one's state, and the last
# ended with 7,935 violations that 64 iterations never reduced.
set freed_pins {}
if {[file exists $freed_file]} {
    set channel [open $freed_file]
    set freed_pins [split [string trim [read $channel]] "\n"]
    close $channel
}
# Freeing only the stopped pin's net did not serve the tenth pass's first round: three attempts
# stopped on three scan pins of other nets (SE, SE, then SI, the last twenty minutes in). After any
# such stop every net therefore loses its wires and is routed again from the round's global routes,
# the remedy of 'signoff help closing' (ECO on ASAP7), as the full detailed route does.
if {[llength $freed_pins]} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "ECO route: after DRT-1231 at [llength $freed_pins] pins, every net's wires go ($cleared nets)"
}
foreach pin $freed_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO route: $pin names an instance that the database does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "ECO route: the wires of [$net getName] go, for $pin"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

if {[catch {detailed_route -output_drc $build/${round}_drc.rpt -droute_end_iter $detail_route_iterations \
                -or_seed $router_seed -verbose 1} message]} {
    # The message names the pin only in the log. Its name is as the database holds it, brackets
    # escaped. A pin that stops the router again after its net was freed is beyond this remedy.
    set channel [open $::env(ROUTE_LOG)]
    set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$message ne "DRT-1231" || ![llength $pins]} {
        error "ECO route: detailed routing stopped: $message"
    }
    set pin [lindex $pins end]
    if {$pin in $freed_pins} {
        error "ECO route: detailed routing stopped again at $pin after its net was freed"
    }
    set channel [open $freed_file a]
    puts $channel $pin
    close $channel
    puts "ECO route: $pin has no access point; its net is freed in the next attempt"
    exit 3
}

set channel [open $::env(ROUTE_LOG)]
set counts [regexp -all -inline -- {Number of violations = (\d+)} [read $channel]]
close $channel
if {![llength $counts]} {
    error "ECO route: the log gives no violation count"
}
if {[lindex $counts end] != 0} {
    error "ECO route: [lindex $counts end] violations are left after detailed routing"
}
write_db $build/$round.odb

# Parasitics after the ECO, extracted once the database is written. The constraints follow them,
# since their port budgets count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${round}_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/${round}_after.spef
}
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_clock_slack ${round}_after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
