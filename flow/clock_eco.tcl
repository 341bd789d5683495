# Clock ECO: port registers whose clock arrives late are moved towards the clock's mean arrival by
# taking out delay buffers that the tree builder put above them. Sourced by flow/cts.tcl, which runs
# it on placement estimates before the port registers are hung on leaves of their own, and by
# flow/eco.tcl, which runs it on the routed block's extracted parasitics. Both have the functional
# constraints loaded.
#
# The fifth full pass's clock stage estimated the AXI port registers at +88 ps from clk_mc's mean
# arrival at SS, and the extracted layout gave +175 ps: the tree builder had balanced the AXI group
# with seven delay buffers between the root and the group's leaf gates, and the clock stage's own
# branch balancing found none of them serving the branch alone. A delay buffer here is taken out
# only where the registers below it would, on average, still arrive no earlier than the mean.

# Middle of the early and late rising arrival at a clock pin at the slow and the fast corner, in ps
proc eco_corner_arrivals {pin_name} {
    set times {slow {} fast {}}
    foreach vertex [[sta::find_pin $pin_name] vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (slow|fast) \^(?:min|max) clk_mc \^} [$path tag] -> corner]} {
                    dict lappend times $corner [expr {[$path arrival] * 1e12}]
                }
            }
            $paths finish
        }
    }
    set result {}
    foreach corner {slow fast} {
        set values [dict get $times $corner]
        if {![llength $values]} {
            error "clock ECO: no clk_mc arrival at $pin_name"
        }
        lappend result [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $result
}

proc eco_is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Registers that a data input of the link ports reaches, or that reach a data output, through logic
# alone (as scripts/clock_report.tcl finds them)
proc eco_port_registers {} {
    set block [ord::get_db_block]
    set found {}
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
            if {[eco_is_register $inst]} {
                dict set found [$inst getName] 1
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
        if {[eco_is_register $inst]} {
            dict set found [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
    return [dict keys $found]
}

# The tree builder's delay buffers on the clock path of a register, nearest the root first
proc eco_delay_buffers_above {inst} {
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[string match BUF* $master]} {
            if {[string match delaybuf_* [$above getName]]} {
                set chain [linsert $chain 0 $above]
            }
            set net [[$above findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$above findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $chain
}

# Clock pins below a tree buffer, through buffers, inverters and gates
proc eco_clock_pins_below {inst} {
    set pins {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set below [$iterm getInst]
            set master [[$below getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set out [[$below findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } elseif {[string match ICG* $master]} {
                lappend nets [[$below findITerm GCLK] getNet]
            } elseif {[eco_is_register $below]} {
                lappend pins "[$below getName]/CLK"
            }
        }
    }
    return $pins
}

proc eco_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Offsets from the mean at both corners of a sample of clock pins
proc eco_offsets {pins mean_slow mean_fast limit} {
    set step [expr {max(1, [llength $pins] / $limit)}]
    set slow {}
    set fast {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lassign [eco_corner_arrivals [lindex $pins $i]] s f
        lappend slow [expr {$s - $mean_slow}]
        lappend fast [expr {$f - $mean_fast}]
    }
    return [list $slow $fast]
}

# Port registers off the mean, for the log
proc eco_report_ports {stage ports mean_slow mean_fast} {
    sta::worst_slack_cmd max
    set worst_slow 0.0
    set worst_fast 0.0
    set late 0
    foreach name $ports {
        lassign [eco_corner_arrivals "$name/CLK"] slow fast
        set worst_slow [expr {max($worst_slow, abs($slow - $mean_slow))}]
        set worst_fast [expr {max($worst_fast, abs($fast - $mean_fast))}]
        if {abs($slow - $mean_slow) > $::clock_eco_tolerance} {
            incr late
        }
    }
    puts [format "Clock ECO %s: %d clk_mc port registers, %d over %.0f ps from the mean at SS, worst %.1f ps at SS and %.1f at FF" \
        $stage [llength $ports] $late $::clock_eco_tolerance $worst_slow $worst_fast]
}

# spef names the extracted parasitics to read after the edit, or is empty where estimates serve
proc clock_eco {{spef {}}} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    # Pins by their database names, which carry no escapes
    set all_pins [lmap pin [all_registers -clock clk_mc -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set all_pins [concat {*}$all_pins]
    set slow {}
    set fast {}
    foreach pin $all_pins {
        lassign [eco_corner_arrivals $pin] s f
        lappend slow $s
        lappend fast $f
    }
    set mean_slow [eco_mean $slow]
    set mean_fast [eco_mean $fast]
    puts [format "Clock ECO: clk_mc mean register arrival %.1f ps at SS, %.1f at FF" $mean_slow $mean_fast]

    set clk_mc_registers {}
    foreach pin $all_pins {
        dict set clk_mc_registers [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
    }
    set ports [lmap name [eco_port_registers] {expr {[dict exists $clk_mc_registers $name] ? $name : [continue]}}]
    set is_port {}
    foreach name $ports {
        dict set is_port $name 1
    }
    eco_report_ports before $ports $mean_slow $mean_fast

    # Delay buffers above late port registers, nearest the root first
    set candidates {}
    set ancestors {}
    foreach name $ports {
        lassign [eco_corner_arrivals "$name/CLK"] s f
        if {$s - $mean_slow <= $::clock_eco_tolerance} continue
        set chain [eco_delay_buffers_above [$block findInst $name]]
        for {set i 0} {$i < [llength $chain]} {incr i} {
            set buffer [lindex $chain $i]
            dict set candidates [$buffer getName] [$buffer getName]
            dict set ancestors [$buffer getName] [lmap above [lrange $chain 0 [expr {$i - 1}]] {$above getName}]
        }
    }

    # Root first: a buffer goes if the registers below it, moved by what goes above it and by its
    # own delay, still arrive on average no earlier than the mean at either corner, and no port
    # register below it more than the tolerance early
    set order [lsort -real -index 1 [lmap name [dict keys $candidates] {
        list $name [lindex [eco_corner_arrivals "$name/A"] 0]
    }]]
    set removed {}
    foreach entry $order {
        set name [lindex $entry 0]
        set buffer [$block findInst $name]
        lassign [eco_corner_arrivals "$name/A"] in_slow in_fast
        lassign [eco_corner_arrivals "$name/Y"] out_slow out_fast
        set delay_slow [expr {$out_slow - $in_slow}]
        set delay_fast [expr {$out_fast - $in_fast}]
        set moved_slow 0.0
        set moved_fast 0.0
        foreach above [dict get $ancestors $name] {
            if {[dict exists $removed $above]} {
                lassign [dict get $removed $above] s f
                set moved_slow [expr {$moved_slow + $s}]
                set moved_fast [expr {$moved_fast + $f}]
            }
        }
        set pins [eco_clock_pins_below $buffer]
        lassign [eco_offsets $pins $mean_slow $mean_fast 300] below_slow below_fast
        set after_slow [expr {[eco_mean $below_slow] - $moved_slow - $delay_slow}]
        set after_fast [expr {[eco_mean $below_fast] - $moved_fast - $delay_fast}]
        set port_pins [lmap pin $pins {expr {[dict exists $is_port [string range $pin 0 end-4]] ? $pin : [continue]}}]
        lassign [eco_offsets $port_pins $mean_slow $mean_fast 100000] port_slow port_fast
        set early_slow [expr {[tcl::mathfunc::min {*}$port_slow] - $moved_slow - $delay_slow}]
        set early_fast [expr {[tcl::mathfunc::min {*}$port_fast] - $moved_fast - $delay_fast}]
        set keep [expr {$after_slow < 0 || $after_fast < 0 || $early_slow < -$::clock_eco_tolerance \
                            || $early_fast < -$::clock_eco_tolerance}]
        puts [format "Clock ECO: %s (%.1f ps at SS, %.1f at FF) above %d clock pins, %d of them port registers: they would average %+.1f ps at SS and %+.1f at FF, earliest port %+.1f and %+.1f; %s" \
            $name $delay_slow $delay_fast [llength $pins] [llength $port_pins] $after_slow $after_fast $early_slow $early_fast \
            [expr {$keep ? "kept" : "taken out"}]]
        if {!$keep} {
            dict set removed $name [list $delay_slow $delay_fast]
        }
    }

    # Out go the buffers: their loads move to their input net, whose wires go so that it is routed again
    set nets {}
    foreach name [dict keys $removed] {
        set buffer [$block findInst $name]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        dict set nets [$input getName] $input
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Clock ECO: [dict size $removed] delay buffers taken out"
    # The nets that lost a buffer keep their extracted values until they are routed again, so the
    # figures after are estimates
    estimate_parasitics -placement
    if {$spef ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
    eco_report_ports after $ports $mean_slow $mean_fast
    return [dict keys $nets]
}

# Clock pins whose slew on the extracted layout is over the limit get a buffer of their own beside
# them, fed from their driver's net: the driver's net loses its far loads and the new net is short.
# On the fifth full pass 51 clock pins were over 58 ps at SS on the extracted layout (sign-off:
# 46 over its 60 ps at TT, worst 110.3 ps), behind seven drivers, five of them the tree's largest
# buffer. Slew here barely changes between the corners, since the wire sets it.
proc clock_slew_eco {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    sta::worst_slack_cmd max
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    set by_driver {}
    set count 0
    foreach pin $pins {
        if {[get_property $pin slew_max] <= $::clock_slew_eco_limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend by_driver [[$driver getInst] getName] $iterm
        incr count
    }
    puts "Clock ECO: $count clock pins over $::clock_slew_eco_limit ps of slew at SS, behind [dict size $by_driver] drivers"
    set master [$db findMaster $::clock_slew_eco_buffer]
    set nets {}
    set index 0
    dict for {name iterms} $by_driver {
        set driver_net [[lindex $iterms 0] getNet]
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] ok px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set x [expr {int($x / [llength $iterms])}]
        set y [expr {int($y / [llength $iterms])}]
        incr index
        set buffer [odb::dbInst_create $block $master "clock_split_$index"]
        set net [odb::dbNet_create $block "clock_split_${index}_net"]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        puts "Clock ECO: [llength $iterms] clock pins of $name moved to clock_split_$index"
        dict set nets [$driver_net getName] 1
        dict set nets [$net getName] 1
    }
    global_connect
    return [dict keys $nets]
}
