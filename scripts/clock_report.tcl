# Clock insertion delay, skew and port-register arrivals at one corner

set liberty_corner $::env(CORNER)
source flow/libraries.tcl
set database $::env(DATABASE)
set limit_ps 30.0

read_db $database
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "Parasitics: $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
    # A database saved after global routing keeps its routes
    source $platform/setRC.tcl
    if {![grt::have_routes]} {
        error "$database holds no global routes"
    }
    estimate_parasitics -global_routing
    puts "Parasitics: estimated from global routing"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics: estimated from placement"
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Mid-point of the early and late rising arrival at a register's clock pin, in ps. Paths are read
# one by one, since the worst one can carry an exception's tag.
proc arrival {pin} {
    set times {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ [v^](?:min|max) (clk_mc|hclk) \^} [$path tag]]} {
                    lappend times [expr {[$path arrival] * 1e12}]
                }
            }
            $paths finish
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Registers on port paths: those that a data input reaches and those that reach a data output,
# through logic alone
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}
set block [ord::get_db_block]
set port_registers {}
set forward {}
set backward {}
foreach port [$block getBTerms] {
    if {![regexp {^(req|rsp|axi|ahb)_} [$port getName]] || [$port getNet] eq "NULL"} continue
    if {[$port getIoType] eq "INPUT"} {
        lappend forward [$port getNet]
    } else {
        lappend backward [$port getNet]
    }
}
set seen {}
while {[llength $forward]} {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
            dict set port_registers [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend forward [$output getNet]
            }
        }
    }
}
set seen {}
while {[llength $backward]} {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
        dict set port_registers [$inst getName] 1
        continue
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend backward [$input getNet]
        }
    }
}
puts "Port registers: [dict size $port_registers]"

set failures 0
foreach clock {clk_mc hclk} {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set time [arrival $pin]
        if {$time eq ""} {
            puts "FAIL $clock: no clock arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        lappend arrivals $time
        if {[dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            lappend port_arrivals [list [get_full_name $pin] $time]
        }
    }
    if {![llength $arrivals]} {
        puts "FAIL $clock: no registers"
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "Clock %s at %s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock $liberty_corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]

    set worst 0.0
    set worst_pin ""
    foreach entry $port_arrivals {
        lassign $entry pin time
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
        if {abs($offset) > $limit_ps} {
            incr failures
            if {$failures <= 20} {
                puts [format "FAIL %s: port register %s arrives %.1f ps from the mean" $clock $pin $offset]
            }
        }
    }
    puts [format "Clock %s at %s: %d port registers, worst %.1f ps from the mean (%s), limit %.0f ps" \
        $clock $liberty_corner [llength $port_arrivals] $worst $worst_pin $limit_ps]
}

if {$failures} {
    puts "CLOCK REPORT FAIL at $liberty_corner: $failures problems"
    exit 1
}
puts "CLOCK REPORT PASS at $liberty_corner"
