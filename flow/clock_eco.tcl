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
                set out [[$below findITerm GCLK] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } elseif {[eco_is_register $below]} {
                lappend pins "[$below getName]/CLK"
            }
        }
    }
    return $pins
}

# A net that took a removed buffer's loads loses its wires and takes a new name, so that the
# parasitics read next give it its placement estimate (eco_read_parasitics). Under its old name it
# would get its old extracted network, in which the moved loads have no node and so no wire delay:
# on the seventh pass's ECO views a dry run of the leaf ECO read port registers 56 ps early that
# way, behind a net of 300 um whose extracted wire then held 5 fF. Returns the new name.
#
# A port's net keeps its name, which only loses its old network's wire delay to new pins: the
# netlist writer joins a port to its net by name, and in the seventh pass's second round the scan
# inputs' nets, renamed after the shift round's hold buffers, left those buffers' inputs undriven in
# the final netlist (sign-off's structure check, and the project's scan shift).
proc eco_renew_net {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getBTerms]]} {
        return [$net getName]
    }
    set block [ord::get_db_block]
    set base "[$net getName]_eco"
    set name $base
    set index 1
    while {[$block findNet $name] ne "NULL"} {
        set name "${base}$index"
        incr index
    }
    if {![$net rename $name]} {
        error "clock ECO: net [$net getName] could not be renamed $name"
    }
    return $name
}

# Parasitics on an edited routed block: the extraction for every net it names, and the placement
# estimate for the rest (flow/spef_merge.py), one file a corner
proc eco_read_parasitics {spef} {
    set work "[file rootname $spef]_with_estimates"
    estimate_parasitics -placement -spef_file $work.spef
    foreach corner {slow fast} {
        puts [exec python3 flow/spef_merge.py $spef ${work}_$corner.spef ${work}_merged_$corner.spef]
        read_spef -corner $corner ${work}_merged_$corner.spef
        file delete ${work}_$corner.spef ${work}_merged_$corner.spef
    }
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
proc clock_eco {{spef {}} {early_limit {}}} {
    if {$early_limit eq ""} {
        set early_limit $::clock_eco_tolerance
    }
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
        set keep [expr {$after_slow < 0 || $after_fast < 0 || $early_slow < -$early_limit \
                            || $early_fast < -$early_limit}]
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
    # On the routed block the nets take new names (eco_renew_net); at the clock stage every net is
    # estimated anyway
    if {$spef ne ""} {
        set renamed [lmap net [dict values $nets] {eco_renew_net $net}]
    } else {
        set renamed [dict keys $nets]
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "Clock ECO: [dict size $removed] delay buffers taken out"
    # The nets that took a buffer's loads are estimated from the placement, the rest keep their
    # extracted values, so the figures after are partly estimates
    if {$spef ne ""} {
        eco_read_parasitics $spef
    } else {
        estimate_parasitics -placement
    }
    eco_report_ports after $ports $mean_slow $mean_fast
    return $renamed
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
    set drivers {}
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
        # An earlier ECO round's buffers keep their names
        incr index
        while {[$block findInst "clock_split_$index"] ne "NULL"} {
            incr index
        }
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
        dict set drivers [$driver_net getName] 1
        dict set nets [$net getName] 1
    }
    # The drivers' nets lost loads and took a buffer, so they are estimated again under new names
    foreach name [dict keys $drivers] {
        dict set nets [eco_renew_net [$block findNet $name]] 1
    }
    global_connect
    return [dict keys $nets]
}

# Late port registers below their leaf gates: a tree buffer between a gate and the port registers'
# leaf buffers is taken out, and its loads hang on its input net. Sourced by flow/eco.tcl, after
# clock_eco. On the seventh pass's ECO views the clk_mc port registers lay from -24.4 to +88.8 ps
# about the mean at SS (sign-off allows 50), and every one over +40 sat below its leaf gate behind
# the clock stage's port-leaf repeaters (port_clock_N_tap, one per 40 um of feed, about 32 ps each
# at SS) or behind the tree builder's and the slew repair's buffers, below the gate's own tree.
#
# The latest port register first: of the buffers on its clock path below its gate, nearest the
# register first, the first that drives one tree buffer alone, whose driver is a buffer too (a gate
# drives a long wire poorly), and whose removal leaves no port register below it earlier than the
# tolerance at either corner, goes. Its delay is measured on the extracted layout before any edit;
# its driver then sees the removed buffer's output wire, which is counted as a fixed penalty. A
# buffer with several loads stays: in a dry run on the seventh pass's ECO views, taking out the
# BUFx16f above 15 port leaves of one AXI gate left its driver with the whole net, and those
# registers, estimated, went from +55 to +100 ps. The path's own load below such a buffer moves
# up to the buffer's input net instead, where that net's driver stands within a short reach of it,
# so that the driver takes on little wire: on those views the slew repair's buffer above the latest
# AXI write-data leaf (+88 ps) stood 6 um from its own driver. A dry run there with a reach of
# 15 um left one AXI leaf at +66 ps, estimated.
proc clock_leaf_eco {spef} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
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
    set clk_mc_registers {}
    foreach pin $all_pins {
        dict set clk_mc_registers [string range $pin 0 end-4] 1
    }
    set ports [lmap name [eco_port_registers] {expr {[dict exists $clk_mc_registers $name] ? $name : [continue]}}]
    set offset {}
    foreach name $ports {
        lassign [eco_corner_arrivals "$name/CLK"] s f
        dict set offset $name [list [expr {$s - $mean_slow}] [expr {$f - $mean_fast}]]
    }
    eco_report_ports "leaf before" $ports $mean_slow $mean_fast

    # Buffers on the clock path of a register below its gate, nearest the register first
    proc leaf_path {inst} {
        set path {}
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set above [$driver getInst]
            if {![string match BUF* [[$above getMaster] getName]]} break
            lappend path $above
            set net [[$above findITerm A] getNet]
        }
        return $path
    }
    # A buffer with one load, itself a buffer, driven by a buffer
    proc inner_buffer {inst} {
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return 0
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
    }

    # The driver of a buffer's input net stands within reach of a load of that buffer
    proc feed_near {buffer load} {
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        lassign [[$driver getInst] getLocation] dx dy
        lassign [$load getLocation] lx ly
        set reach [expr {$::clock_leaf_eco_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
        return [expr {abs($dx - $lx) + abs($dy - $ly) <= $reach}]
    }

    set delays {}
    set stuck {}
    set removed {}
    set lifted {}
    set nets {}
    while {1} {
        # The latest port register not yet given up on
        set worst ""
        set worst_offset $::clock_leaf_eco_target
        dict for {name pair} $offset {
            if {[dict exists $stuck $name]} continue
            set late [tcl::mathfunc::max {*}$pair]
            if {$late > $worst_offset} {
                set worst $name
                set worst_offset $late
            }
        }
        if {$worst eq ""} break
        set done 0
        set path [leaf_path [$block findInst $worst]]
        for {set step 0} {$step < [llength $path]} {incr step} {
            set buffer [lindex $path $step]
            set name [$buffer getName]
            # A buffer with several loads stays, but the path's own load below it may move up to its
            # input net where that net's driver stands near
            set moved ""
            if {![inner_buffer $buffer]} {
                if {$step == 0 || ![feed_near $buffer [lindex $path [expr {$step - 1}]]]} continue
                set moved [lindex $path [expr {$step - 1}]]
            }
            if {![dict exists $delays $name]} {
                lassign [eco_corner_arrivals "$name/A"] in_slow in_fast
                lassign [eco_corner_arrivals "$name/Y"] out_slow out_fast
                dict set delays $name [list [expr {$out_slow - $in_slow - $::clock_leaf_eco_penalty_slow}] \
                                          [expr {$out_fast - $in_fast - $::clock_leaf_eco_penalty_fast}]]
            }
            lassign [dict get $delays $name] gain_slow gain_fast
            if {$gain_slow <= 0 || $gain_fast <= 0} continue
            set below [lmap pin [eco_clock_pins_below [expr {$moved eq "" ? $buffer : $moved}]] {
                set reg [string range $pin 0 end-4]
                expr {[dict exists $offset $reg] ? $reg : [continue]}
            }]
            set early 0
            foreach reg $below {
                lassign [dict get $offset $reg] s f
                if {$s - $gain_slow < -$::clock_eco_tolerance || $f - $gain_fast < -$::clock_eco_tolerance} {
                    set early 1
                    break
                }
            }
            if {$early} continue
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            if {$moved ne ""} {
                # The load below moves up to the buffer's input net
                set iterm [$moved findITerm A]
                $iterm disconnect
                $iterm connect $input
                dict set nets [$output getName] 1
                dict set nets [$input getName] 1
                set action "passed by [$moved getName]"
            } else {
                # Out goes the buffer: its loads move to its input net
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] eq $buffer} continue
                    $iterm disconnect
                    $iterm connect $input
                }
                odb::dbInst_destroy $buffer
                dict unset nets [$output getName]
                odb::dbNet_destroy $output
                dict set nets [$input getName] 1
                set action "taken out"
            }
            foreach reg $below {
                lassign [dict get $offset $reg] s f
                dict set offset $reg [list [expr {$s - $gain_slow}] [expr {$f - $gain_fast}]]
            }
            puts [format "Clock ECO: %s (%.1f ps at SS, %.1f at FF with the penalty) %s above %d port registers, for %s at %+.1f ps" \
                $name $gain_slow $gain_fast $action [llength $below] $worst $worst_offset]
            dict set removed $name 1
            set done 1
            break
        }
        # No buffer on the path can go, so the register's leaf buffer moves up to a higher tree net of
        # its gate, past the buffers between, the highest first. Slew repair at the clock stage can
        # leave buffers in series above a far leaf, while a leaf fed straight over the same distance
        # is much earlier. The wire to the new feed is counted per um.
        if {!$done && [llength $path] > 2} {
            set leaf [lindex $path 0]
            set dbu [$block getDbUnitsPerMicron]
            lassign [$leaf getLocation] leaf_x leaf_y
            lassign [eco_corner_arrivals "[$leaf getName]/A"] at_slow at_fast
            set below [lmap pin [eco_clock_pins_below $leaf] {
                set reg [string range $pin 0 end-4]
                expr {[dict exists $offset $reg] ? $reg : [continue]}
            }]
            for {set step [expr {[llength $path] - 1}]} {$step >= 2} {incr step -1} {
                set feed [lindex $path $step]
                lassign [$feed getLocation] feed_x feed_y
                set distance [expr {(abs($feed_x - $leaf_x) + abs($feed_y - $leaf_y)) / double($dbu)}]
                if {$distance > $::clock_leaf_eco_lift_reach} continue
                lassign [eco_corner_arrivals "[$feed getName]/Y"] feed_slow feed_fast
                set gain_slow [expr {$at_slow - $feed_slow - $::clock_leaf_eco_lift_slow * $distance}]
                set gain_fast [expr {$at_fast - $feed_fast - $::clock_leaf_eco_lift_fast * $distance}]
                if {$gain_slow <= 0 || $gain_fast <= 0} continue
                set early 0
                foreach reg $below {
                    lassign [dict get $offset $reg] s f
                    if {$s - $gain_slow < -$::clock_eco_tolerance || $f - $gain_fast < -$::clock_eco_tolerance} {
                        set early 1
                        break
                    }
                }
                if {$early} continue
                set iterm [$leaf findITerm A]
                set old_net [$iterm getNet]
                set new_net [[$feed findITerm Y] getNet]
                $iterm disconnect
                $iterm connect $new_net
                dict set nets [$old_net getName] 1
                dict set nets [$new_net getName] 1
                foreach reg $below {
                    lassign [dict get $offset $reg] s f
                    dict set offset $reg [list [expr {$s - $gain_slow}] [expr {$f - $gain_fast}]]
                }
                puts [format "Clock ECO: %s moved up to %s, %.0f um away (%.1f ps at SS, %.1f at FF with the wire) above %d port registers, for %s at %+.1f ps" \
                    [$leaf getName] [$new_net getName] $distance $gain_slow $gain_fast [llength $below] $worst $worst_offset]
                dict set lifted [$leaf getName] 1
                set done 1
                break
            }
        }
        if {!$done} {
            dict set stuck $worst 1
        }
    }
    puts "Clock ECO: [dict size $removed] buffers below leaf gates taken out, [dict size $lifted] leaves moved up, [dict size $stuck] port registers left over [format %.0f $::clock_leaf_eco_target] ps"
    set renamed [lmap name [dict keys $nets] {eco_renew_net [$block findNet $name]}]
    eco_read_parasitics $spef
    eco_report_ports "leaf after" $ports $mean_slow $mean_fast
    return $renamed
}

# Useful skew for a register that starts many setup misses and whose clock arrives late: its clock
# pin moves to a nearby tree net, without a gate above it, that arrives earlier by about its worst
# miss. Sourced by flow/eco.tcl with the functional constraints loaded; the hold repair that
# follows covers its paths. On the seventh pass's second ECO round the reset synchroniser's last
# stage (clock 645 ps at SS, the end of the ungated branch's longest path, beside the clock pin)
# started the worst misses, -89.5 ps into bank-buffer registers whose clocks arrive about 100 ps
# before its own, and the trunk's chain of delay buffers passes within 20 um of it.
proc clock_skew_eco {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    set starts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $::clock_skew_eco_paths \
                          -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path_end startpoint]
        set slack [get_property $path_end slack]
        # A port starts no register's path
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {![eco_is_register $inst]} continue
        set name [$inst getName]
        if {![dict exists $starts $name]} {
            dict set starts $name [list 0 0.0]
        }
        lassign [dict get $starts $name] count worst
        dict set starts $name [list [incr count] [expr {min($worst, $slack)}]]
    }
    # The clock net at the top of a tree buffer's path, through buffers alone; empty where a gate
    # or another cell stands above it
    proc ungated_root {inst} {
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return [$net getName]
            }
            set above [$driver getInst]
            if {![string match BUF* [[$above getMaster] getName]]} {
                return ""
            }
            set net [[$above findITerm A] getNet]
        }
        return ""
    }
    # A tree net that feeds port registers, through its other loads, keeps its load: the wire to a
    # moved register comes off or onto it, and the port registers below move with it. On the seventh
    # pass the third round hung the reset synchroniser's last stage 85 um from
    # clkbuf_1_0__f_clk_mc_regs, whose net also feeds 69 port registers; a dry run on that round's
    # views put them from -22 to +15 ps about the mean at SS, so that taking the wire off again could
    # move some to about -50.
    set port_names {}
    foreach port [eco_port_registers] {
        dict set port_names $port 1
    }
    proc feeds_ports {net skip port_names} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {$load eq $skip} continue
            if {[dict exists $port_names [$load getName]]} {
                return 1
            }
            # The tree builder's dummy loads (clkload*) drive nothing
            if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
                foreach pin [eco_clock_pins_below $load] {
                    if {[dict exists $port_names [string range $pin 0 end-4]]} {
                        return 1
                    }
                }
            }
        }
        return 0
    }
    set nets {}
    dict for {name entry} $starts {
        lassign $entry count worst
        if {$count < $::clock_skew_eco_min_paths} continue
        set inst [$block findInst $name]
        set clock_net [[$inst findITerm CLK] getNet]
        if {[feeds_ports $clock_net $inst $port_names]} {
            puts "Clock ECO skew: $name starts $count misses (worst [format %.1f $worst] ps); its clock net [$clock_net getName] also feeds port registers; left alone"
            continue
        }
        set driver [$clock_net getFirstOutput]
        set root ""
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set root [ungated_root [$driver getInst]]
        }
        if {$root eq ""} {
            puts "Clock ECO skew: $name starts $count misses (worst [format %.1f $worst] ps) below a gate; left alone"
            continue
        }
        set arrival [lindex [eco_corner_arrivals "$name/CLK"] 0]
        set shift [expr {min(-$worst + $::clock_skew_eco_margin, $::clock_skew_eco_max)}]
        set target [expr {$arrival - $shift}]
        lassign [$inst getLocation] x y
        set best ""
        set best_error 0
        foreach candidate [$block getInsts] {
            if {![string match BUF* [[$candidate getMaster] getName]]} continue
            set output [[$candidate findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || $output eq $clock_net} continue
            lassign [$candidate getLocation] cx cy
            if {abs($cx - $x) + abs($cy - $y) > $::clock_skew_eco_reach * $dbu} continue
            if {[catch {eco_corner_arrivals "[$candidate getName]/Y"} times]} continue
            # At least the least shift earlier, and at most the largest
            set early [expr {$arrival - [lindex $times 0]}]
            if {$early < $::clock_skew_eco_min || $early > $::clock_skew_eco_max} continue
            set error [expr {abs([lindex $times 0] - $target)}]
            if {$best eq "" || $error < $best_error} {
                if {[ungated_root $candidate] ne $root} continue
                if {[feeds_ports $output "" $port_names]} continue
                set best $candidate
                set best_error $error
                set best_arrival [lindex $times 0]
            }
        }
        if {$best eq ""} {
            puts "Clock ECO skew: $name starts $count misses; no tree net of its clock within reach that is early enough"
            continue
        }
        set new_net [[$best findITerm Y] getNet]
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $new_net
        dict set nets [$clock_net getName] 1
        dict set nets [$new_net getName] 1
        puts [format "Clock ECO skew: %s starts %d misses (worst %.1f ps); clock from %.1f to %.1f ps at SS (%s, target %.1f)" \
            $name $count $worst $arrival $best_arrival [$best getName] $target]
    }
    return [lmap name [dict keys $nets] {eco_renew_net [$block findNet $name]}]
}
