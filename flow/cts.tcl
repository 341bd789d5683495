# Clock tree: trunk, root gate bank and one subtree per group, macro clocks hung early, repair at both corners

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/slack.tcl
set build $::env(BUILD_DIR)

read_db $build/placed.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set_dont_use [concat $dont_use $place_dont_use]

# Macro clock pins leave the tree while it is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# Tree. Clock nets keep the default spacing: the doubled spacing of the tree builder's rule cost
# a quarter of the routing overflow after the tree.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter -distance_between_buffers $clock_buffer_distance \
    -balance_levels -apply_ndr none -repair_clock_nets
detailed_placement

# Late rising arrival of a clock pin at the slow corner, in ps. The worst arrival path can be one
# that an exception tags, so the paths are read one by one.
proc clock_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \^max clk_mc|^\S+ slow \^max hclk} [$path tag]]} {
            set arrival [expr {max($arrival eq "" ? 0.0 : $arrival, [$path arrival] * 1e12)}]
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "no clock arrival at $pin_name"
    }
    return $arrival
}

# Clock pins in the fan-out of a net, through tree buffers and inverters only
proc tree_below {net_name} {
    set buffers {}
    set registers {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
                # the tree's dummy loads drive nothing
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend buffers $inst
                    lappend nets $out
                }
            } elseif {[string match {ICG*} [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {![$master isBlock]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $buffers $registers]
}

# Tree buffers that a net reaches through buffers alone. A macro clock may hang only on these: below
# a leaf gate or an inverter the clock is no longer the group's.
proc feed_buffers {net_name} {
    set buffers {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend buffers $inst
                    lappend nets $out
                }
            }
        }
    }
    return $buffers
}

# Mean late arrival of a sample of the registers below a net, in ps
proc branch_mean {net_name} {
    lassign [tree_below $net_name] buffers registers
    if {![llength $registers]} {
        return ""
    }
    set step [expr {max(1, [llength $registers] / 200)}]
    set arrivals {}
    for {set i 0} {$i < [llength $registers]} {incr i $step} {
        lappend arrivals [clock_arrival [lindex $registers $i]]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The tree builder's delay buffers that serve this branch alone, from its net upwards and, for a
# gate's output, from the gate's clock input upwards
proc own_delay_buffers {net} {
    set found {}
    set starts [list $net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend starts [[[$driver getInst] findITerm CLK] getNet]
    }
    foreach net $starts {
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![string match delaybuf_* [$inst getName]]} break
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads != 1} break
            lappend found $inst
            set net [[$inst findITerm A] getNet]
        }
    }
    return $found
}

# Moves a branch's arrival by a number of buffer delays: later by buffers at its top, earlier by
# taking out delay buffers that serve it alone
proc shift_branch {net count} {
    set block [ord::get_db_block]
    if {$count < 0} {
        set removed 0
        foreach inst [own_delay_buffers $net] {
            if {$removed == -$count} break
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            if {[$output getName] eq [$net getName]} {
                # the branch's own net goes, so its name moves to the surviving net
                set net $input
            }
            odb::dbNet_destroy $output
            incr removed
        }
        return $removed
    }
    set driver [$net getFirstOutput]
    set master [[ord::get_db] findMaster $::branch_delay_buffer]
    lassign [[$driver getInst] getLocation] x y
    for {set link 0} {$link < $count} {incr link} {
        set name "branch_delay_[incr ::branch_delays]"
        set buffer [odb::dbInst_create $block $master $name]
        set feed [odb::dbNet_create $block "${name}_net"]
        $feed setSigType CLOCK
        $driver disconnect
        $driver connect $feed
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver [$buffer findITerm Y]
    }
    return $count
}
set branch_delays 0

# Clock pins of the registers whose outputs reach an instance's inputs through logic alone
proc registers_behind {inst} {
    set found {}
    set seen [dict create [$inst getName] 1]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} continue
        dict set seen [$source getName] 1
        set master [[$source getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend found "[$source getName]/CLK"
            continue
        }
        if {[[$source getMaster] isBlock]} continue
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $found
}

# The tree builder's latency balancing leaves whole groups early or late by up to 100 ps. Each clock's
# groups (root gate outputs and the ungated register branches) and then each group's own branches
# (its ungated registers and its leaf gates) are moved to the clock's mean, one buffer delay at a time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $clock_bank_pattern [$inst getName]]} {
        lappend root_gates $inst
    }
}
# The clock port that a net is fed from, through tree buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Gates below a group's net, through tree buffers
proc gates_below {net} {
    lassign [tree_below [$net getName]] buffers
    set gates {}
    foreach net [concat [list $net] [lmap buffer $buffers {[$buffer findITerm Y] getNet}]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                lappend gates $inst
            }
        }
    }
    return $gates
}

foreach level {groups branches} {
    set moves {}
    foreach clock {clk_mc hclk} {
        set target [branch_mean $clock]
        set branches {}
        foreach gate $root_gates {
            if {[clock_source [[$gate findITerm CLK] getNet]] ne $clock} continue
            set gate_net [[$gate findITerm GCLK] getNet]
            if {$level eq "groups"} {
                lappend branches $gate_net
                continue
            }
            set regs_net [$block findNet "[$gate_net getName]_regs"]
            if {$regs_net ne "NULL"} {
                lappend branches $regs_net
            }
            foreach leaf [gates_below $gate_net] {
                lappend branches [[$leaf findITerm GCLK] getNet]
            }
        }
        set regs_net [$block findNet "${clock}_regs"]
        if {$level eq "groups" && $regs_net ne "NULL"} {
            lappend branches $regs_net
        }
        foreach net $branches {
            set mean [branch_mean [$net getName]]
            if {$mean eq ""} continue
            set count [expr {round(($target - $mean) / $branch_delay_step)}]
            if {$count != 0} {
                lappend moves [list $net $count $mean $target]
            }
        }
    }
    foreach move $moves {
        lassign $move net count mean target
        set name [$net getName]
        set done [shift_branch $net $count]
        puts [format "Clock branch %s (%s): mean %.1f ps against %.1f, moved by %d of %d buffer delays" \
            $name $level $mean $target [expr {$count < 0 ? -$done : $done}] $count]
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Each macro clock hangs on the tree net whose arrival best gives the group's mean register arrival
# less the lead. A strong buffer beside the feed's driver takes the clock to the macro, and a chain
# of small buffers at the macro adds delay where the feed is early. The chains are set once from an
# estimate and corrected once from the timing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set dbu [$block getDefUnits]
set choices {}
set group_targets {}
set group_candidates {}
foreach entry $macro_clocks {
    lassign $entry iterm group_net
    if {![dict exists $group_targets $group_net]} {
        lassign [tree_below $group_net] buffers registers
        if {![llength $registers]} {
            # A group that clocks only macros takes its target from the registers that drive them
            set registers [registers_behind [$iterm getInst]]
        }
        if {![llength $registers]} {
            error "no registers give a clock target for [[$iterm getInst] getName]"
        }
        set step [expr {max(1, [llength $registers] / 200)}]
        set arrivals {}
        for {set i 0} {$i < [llength $registers]} {incr i $step} {
            lappend arrivals [clock_arrival [lindex $registers $i]]
        }
        dict set group_targets $group_net \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]
        set candidates {}
        foreach net [concat [list [$block findNet $group_net]] [lmap buffer [feed_buffers $group_net] {[$buffer findITerm Y] getNet}]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set arrival [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            lassign [[$driver getInst] getLocation] driver_x driver_y
            lappend candidates [list $net $arrival $driver_x $driver_y]
        }
        dict set group_candidates $group_net $candidates
    }
    set target [dict get $group_targets $group_net]

    # The registers that drive the macro may sit on an earlier group; the macro then leads them instead
    set behind [registers_behind [$iterm getInst]]
    if {[llength $behind]} {
        set step [expr {max(1, [llength $behind] / 200)}]
        set arrivals {}
        for {set i 0} {$i < [llength $behind]} {incr i $step} {
            lappend arrivals [clock_arrival [lindex $behind $i]]
        }
        set target [expr {min($target, [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead)}]
    }

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_cost 1e12
    foreach candidate [dict get $group_candidates $group_net] {
        lassign $candidate net arrival driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        set estimate [expr {$arrival + $macro_clock_base + $macro_clock_per_um * $distance}]
        # early feeds can be delayed by the chain, late ones cannot be mended
        set cost [expr {$estimate > $target ? 4.0 * ($estimate - $target) : $target - $estimate}]
        set cost [expr {$cost + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $driver_x $driver_y $estimate]
        }
    }
    if {$best eq ""} {
        error "no tree net found for [[$iterm getInst] getName]"
    }
    lassign $best feed feed_x feed_y estimate
    set chain [expr {max(0, round(($target - $estimate) / $macro_clock_step))}]
    lappend choices [list $iterm $feed $feed_x $feed_y $pin_x $pin_y $chain $target]
}

proc hang {name iterm feed feed_x feed_y pin_x pin_y chain} {
    set block [ord::get_db_block]
    set masters [list $::macro_clock_driver]
    for {set link 0} {$link < $chain} {incr link} {
        lappend masters $::macro_clock_buffer
    }
    set link 0
    foreach master_name $masters {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_$link"]
        set net [odb::dbNet_create $block "${name}_${link}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        if {$link == 0} {
            $buffer setLocation $feed_x $feed_y
        } else {
            $buffer setLocation $pin_x $pin_y
        }
        $buffer setPlacementStatus PLACED
        set feed $net
        incr link
    }
    $iterm connect $feed
}

proc unhang {name iterm} {
    set block [ord::get_db_block]
    $iterm disconnect
    for {set link 0} {[set buffer [$block findInst "${name}_$link"]] ne "NULL"} {incr link} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet "${name}_${link}_net"]
    }
}

set hung 0
foreach choice $choices {
    lassign $choice iterm feed feed_x feed_y pin_x pin_y chain
    hang "macro_clock_[incr hung]" $iterm $feed $feed_x $feed_y $pin_x $pin_y $chain
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# One correction of each chain from the measured arrival
set corrected {}
set hung 0
foreach choice $choices {
    lassign $choice iterm feed feed_x feed_y pin_x pin_y chain target
    set name "macro_clock_[incr hung]"
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [clock_arrival $pin]
    set new_chain [expr {max(0, $chain + round(($target - $arrival) / $macro_clock_step))}]
    puts [format "Macro clock %s: target %.1f ps, %.1f ps through %d buffers from %s, now %d" \
        $pin $target $arrival $chain [$feed getName] $new_chain]
    if {$new_chain != $chain} {
        lappend corrected [list $name $iterm $feed $feed_x $feed_y $pin_x $pin_y $new_chain]
    }
}
foreach entry $corrected {
    lassign $entry name iterm
    unhang $name $iterm
}
foreach entry $corrected {
    hang {*}$entry
}
global_connect
detailed_placement
puts "Macro clock pins hung on their group trees: $hung"
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
write_db $build/cts_tree.odb

# Budgets now count from the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Insertion delay and macro lead
foreach entry $macro_clocks {
    lassign $entry iterm group_net
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "Macro clock %s: %.1f ps (group %s)" $pin [clock_arrival $pin] $group_net]
}
report_clock_skew
report_clock_latency

# Repair: slew and load first, scan_en's tree included, as the tree moved its loads
repair_design_with_scan_enable
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_clock_slack cts
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build/cts.odb
