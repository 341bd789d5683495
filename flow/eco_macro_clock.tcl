# ECO on the routed database: every macro clock hangs on a root gate's tree, never below a leaf gate

source flow/libraries.tcl
source flow/settings/route.tcl
source flow/settings/floorplan.tcl
set build $::env(BUILD_DIR)

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The gate or port above a net, through buffers
proc gate_above {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc root_gate {net} {
    set gate [gate_above $net]
    while {$gate ne "" && ![string match $::clock_bank_pattern [$gate getName]]} {
        set gate [gate_above [[$gate findITerm CLK] getNet]]
    }
    return $gate
}

# Each macro clock's first hang buffer, its feed and the root gate above it
set hangs {}
foreach inst [$block getInsts] {
    if {![string match macro_clock_*_0 [$inst getName]]} continue
    set feed [[$inst findITerm A] getNet]
    set gate [gate_above $feed]
    set root [root_gate $feed]
    set gated [expr {$gate ne "" && $gate ne $root}]
    lappend hangs [list $inst $feed $root $gated]
}

# A hang below a leaf gate moves to the feed of the nearest good hang on the same root gate
global_route -start_incremental
set touched {}
foreach hang $hangs {
    lassign $hang inst feed root gated
    if {!$gated} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach other $hangs {
        lassign $other other_inst other_feed other_root other_gated
        if {$other_gated || $other_root ne $root} continue
        lassign [$other_inst getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best $other_feed
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no good hang on [$root getName] for [$inst getName]"
    }
    puts "ECO: [$inst getName] moves from [$feed getName] below [[gate_above $feed] getName] to [$best getName]"
    [$inst findITerm A] connect $best
    dict set touched [$feed getName] $feed
    dict set touched [$best getName] $best
}
if {![dict size $touched]} {
    puts "ECO: every macro clock hangs on a root gate's tree"
}

# The router stopped on these pins (DRT-1231, no access point) although their nets were not
# touched, so their nets lose their wires too
set reroute_pins [list {u_axi.ar_addr_q\[45\]$_DFFE_PP_/SE}]
foreach pin_name $reroute_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name"
    }
    set net [$iterm getNet]
    puts "ECO: [$net getName] is routed again for $pin_name"
    dict set touched [$net getName] $net
}

# The touched nets are routed again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_macro_clock_drc.rpt -droute_end_iter $detail_route_iterations \
    -or_seed $router_seed -verbose 1
write_db $build/eco_macro_clock.odb
