# Clock tree: trunk, root gate bank and one subtree per group, macro clocks hung early, repair at both corners

set liberty_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
source flow/slack.tcl
source flow/clock_eco.tcl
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

# The tree builder's delay buffers that serve this branch alone. They lie on the single-load buffer
# chains below the branch's net and above it (above the clock input too, for a gate's output), which
# may also hold repair and root buffers. On the second full pass the builder's eight delay buffers
# between the walker's gate and its registers held that group 115 ps late, out of reach of a search
# that stopped at the first other buffer.
proc own_delay_buffers {net} {
    set found {}
    set below $net
    while {1} {
        set loads {}
        foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {[string match delaybuf_* [$inst getName]]} {
            lappend found $inst
        }
        set below [[$inst findITerm Y] getNet]
    }
    set starts [list $net 1]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend starts [[[$driver getInst] findITerm CLK] getNet] 0
    }
    foreach {above own} $starts {
        while {1} {
            set driver [$above getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set loads 0
            foreach iterm [$above getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {!$own && $loads != 1} break
            set own 0
            if {[string match delaybuf_* [$inst getName]]} {
                lappend found $inst
            }
            set above [[$inst findITerm A] getNet]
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

# Clock pin slew and port registers are judged on the kit's average clock wire rather than on M5:
# the first full pass's routed leaf nets were slower than even that estimate, and the clock report
# reads it too.
source $platform/setRC.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late port registers behind the tree builder's delay buffers (flow/clock_eco.tcl). The group and
# branch balancing above takes out only delay buffers that serve one branch alone, and the port
# leaves below can add delay but hang only on feeds inside their own group: on the sixth full pass
# the AXI port registers stayed late behind seven delay buffers above the AXI group's leaf gates,
# and came out up to 140.8 ps after clk_mc's mean arrival at SS on the extracted layout.
clock_eco
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Worst slew at the loads of a net, in ps at the slow corner
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A new clock buffer fed from a net, at a location, taking over some loads
proc buffer_loads {feed loads master x y name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Slew repair on the built tree. A gate drives a long wire poorly, so a strong buffer goes beside
# it; a macro clock pin loads 25 fF, so a buffer goes beside the pin; a weak tree buffer is sized
# up; a strong one whose loads still see slow edges has its loads split between two new buffers.
set slew_fixes 0
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
    set fixes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set slew [net_slew $net]
        if {$slew > $clock_slew_target} {
            lappend fixes [list $net $slew]
        }
    }
    puts "Clock slew round $round: [llength $fixes] nets above $clock_slew_target ps"
    if {![llength $fixes]} break
    foreach fix $fixes {
        lassign $fix net slew
        set driver [$net getFirstOutput]
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        set loads {}
        set macro_pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_pins $iterm
            }
        }
        set name "clock_slew_[incr slew_fixes]"
        if {[llength $macro_pins]} {
            foreach iterm $macro_pins {
                buffer_loads $net [list $iterm] $clock_slew_buffer {*}[iterm_location $iterm] "${name}_[incr slew_fixes]"
            }
            set action "buffer at the macro pin"
        } elseif {![string match BUF* $driver_master]} {
            buffer_loads $net $loads $clock_slew_buffer {*}[$driver_inst getLocation] $name
            set action "buffer beside the driver"
        } elseif {![string match ${clock_slew_largest}_* $driver_master]} {
            set bigger [regsub {^BUF[^_]*} $driver_master $clock_slew_largest]
            $driver_inst swapMaster [[ord::get_db] findMaster $bigger]
            set action "driver sized to $bigger"
        } elseif {[llength $loads] == 1} {
            lassign [$driver_inst getLocation] driver_x driver_y
            lassign [iterm_location [lindex $loads 0]] load_x load_y
            buffer_loads $net $loads $clock_slew_buffer [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}] $name
            set action "buffer halfway to the load"
        } else {
            # halves along the longer side of the loads' box
            set box [$net getTermBBox]
            set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
            set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_location $iterm] $axis]}]]
            set half [expr {[llength $sorted] / 2}]
            set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
            set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
            lassign [$driver_inst getLocation] driver_x driver_y
            foreach half [list $first $second] suffix {a b} {
                lassign [centroid $half] x y
                if {[llength $half] == 1} {
                    # a lone load is reached halfway, so that both wires shorten
                    set x [expr {($driver_x + $x) / 2}]
                    set y [expr {($driver_y + $y) / 2}]
                }
                buffer_loads $net $half $clock_slew_buffer $x $y "${name}_$suffix"
            }
            set action "loads split between two buffers"
        }
        puts [format "Clock slew %s: %.1f ps, driver %s (%s), %d loads: %s" \
            [$net getName] $slew [$driver_inst getName] $driver_master [llength $loads] $action]
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Registers on port paths: those that a data input reaches and those that reach a data output,
# through logic alone
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    set forward {}
    set backward {}
    foreach port [$block getBTerms] {
        if {![regexp $::port_register_ports [$port getName]] || [$port getNet] eq "NULL"} continue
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
        if {[is_register $inst]} {
            dict set found [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend backward [$input getNet]
            }
        }
    }
    return $found
}

# Mid-point of the early and late rising arrival of a clock pin at the slow and the fast corner, in ps
proc corner_arrivals {pin} {
    set times {slow {} fast {}}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (slow|fast) \^(?:min|max) (?:clk_mc|hclk) \^} [$path tag] -> corner]} {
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
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend result [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $result
}

# Mean arrival of every register of a clock, and the port registers on each leaf net with their arrivals
proc port_clusters {clock port_names} {
    set sums {0.0 0.0}
    set count 0
    set clusters {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lassign [corner_arrivals $pin] slow fast
        set sums [list [expr {[lindex $sums 0] + $slow}] [expr {[lindex $sums 1] + $fast}]]
        incr count
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $port_names [[$iterm getInst] getName]]} {
            dict lappend clusters [[$iterm getNet] getName] [list $iterm $slow $fast]
        }
    }
    return [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}] $clusters]
}

proc cluster_offsets {members mean_slow mean_fast} {
    set slow 0.0
    set fast 0.0
    foreach member $members {
        set slow [expr {$slow + [lindex $member 1]}]
        set fast [expr {$fast + [lindex $member 2]}]
    }
    set count [llength $members]
    return [list [expr {$slow / $count - $mean_slow}] [expr {$fast / $count - $mean_fast}]]
}

# Port registers hang on their own leaf buffer, fed from a tree net of their own gate whose arrival,
# with a chain of small delay buffers, best meets the clock's mean register arrival at both corners.
# A feed further than a short wire away gets a repeater beside its driver and more every 40 um or
# so, so that the feed net carries no long branch. Leaf nets whose port registers already sit near
# the mean are left alone.
proc hang_cluster {name feed taps iterms chain} {
    lassign [centroid $iterms] x y
    set master [expr {[llength $iterms] > $::port_leaf_split ? $::port_leaf_large : $::port_leaf_small}]
    set head [buffer_loads $feed $iterms $master $x $y "${name}_leaf"]
    for {set link 1} {$link <= $chain} {incr link} {
        set head [buffer_loads $feed [list [$head findITerm A]] $::port_delay_buffer $x $y "${name}_delay$link"]
    }
    # repeaters from beside the feed's driver towards the registers, the first one nearest the feed
    lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
    for {set tap $taps} {$tap >= 1} {incr tap -1} {
        set share [expr {($tap - 1) / double($taps)}]
        set tap_x [expr {round($feed_x + $share * ($x - $feed_x))}]
        set tap_y [expr {round($feed_y + $share * ($y - $feed_y))}]
        set head [buffer_loads $feed [list [$head findITerm A]] $::port_tap_buffer $tap_x $tap_y "${name}_tap$tap"]
    }
}

proc unhang_cluster {name iterms} {
    set block [ord::get_db_block]
    set parts [list [$block findInst "${name}_leaf"]]
    for {set link 1} {[set buffer [$block findInst "${name}_delay$link"]] ne "NULL"} {incr link} {
        lappend parts $buffer
    }
    for {set tap 1} {[set buffer [$block findInst "${name}_tap$tap"]] ne "NULL"} {incr tap} {
        lappend parts $buffer
    }
    set top [expr {[$block findInst "${name}_tap1"] ne "NULL" ? [$block findInst "${name}_tap1"] : [lindex $parts end]}]
    set feed [[$top findITerm A] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed
    }
    foreach inst $parts {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Tree buffers left without loads go, up to the gate
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Nets that can feed a leaf: the leaf net and those above it, each driven by a tree buffer. A gate
# output is left out, since a gate drives a long wire poorly.
proc port_feeds {leaf_net} {
    set names {}
    set net $leaf_net
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend names [$net getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $names
}

# The feed and chain whose estimated arrival is nearest the mean at both corners, with a bias
# learnt from an earlier hang of the same registers
proc choose_feed {feeds iterms mean_slow mean_fast bias_slow bias_fast} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [centroid $iterms] x y
    set best ""
    set best_cost 1e12
    foreach name $feeds {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [$net getFirstOutput]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $::port_feed_reach} continue
        set taps [expr {$distance > $::port_tap_distance ? int(ceil($distance / $::port_tap_spacing)) : 0}]
        lassign [corner_arrivals [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] slow fast
        set added [expr {$::port_leaf_delay + $taps * $::port_tap_delay + $::port_wire_delay * $distance}]
        for {set chain 0} {$chain <= $::port_chain_limit} {incr chain} {
            set delay [expr {$added + $chain * $::port_delay_step}]
            set estimate_slow [expr {$slow + $delay + $bias_slow}]
            set estimate_fast [expr {$fast + $::port_fast_ratio * $delay + $bias_fast}]
            set cost [expr {max(abs($estimate_slow - $mean_slow), abs($estimate_fast - $mean_fast)) + 0.5 * $chain}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $taps $chain [expr {$estimate_slow - $mean_slow}] [expr {$estimate_fast - $mean_fast}]]
            }
        }
    }
    return $best
}

proc pin_arrivals {iterms} {
    return [lmap iterm $iterms {list $iterm {*}[corner_arrivals [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]}]
}

set port_names [port_registers]
puts "Port registers: [dict size $port_names]"
set hangs {}
foreach clock {clk_mc hclk} {
    lassign [port_clusters $clock $port_names] mean_slow mean_fast clusters
    puts [format "Clock %s: mean register arrival %.1f ps at SS, %.1f ps at FF" $clock $mean_slow $mean_fast]
    dict for {leaf_name members} $clusters {
        lassign [cluster_offsets $members $mean_slow $mean_fast] offset_slow offset_fast
        if {max(abs($offset_slow), abs($offset_fast)) <= $port_tolerance} continue
        set iterms [lmap member $members {lindex $member 0}]
        set feeds [port_feeds [$block findNet $leaf_name]]
        set choice [choose_feed $feeds $iterms $mean_slow $mean_fast 0.0 0.0]
        if {$choice eq ""} {
            puts [format "Port leaf %s (%s): %d registers %+.1f ps at SS, %+.1f at FF, no feed within reach" \
                $leaf_name $clock [llength $iterms] $offset_slow $offset_fast]
            continue
        }
        lassign $choice feed taps chain expected_slow expected_fast
        set name "port_clock_[expr {[llength $hangs] + 1}]"
        puts [format "Port leaf %s (%s): %d registers %+.1f ps at SS, %+.1f at FF, hung on %s through %d repeaters and %d delay buffers" \
            $leaf_name $clock [llength $iterms] $offset_slow $offset_fast [$feed getName] $taps $chain]
        hang_cluster $name $feed $taps $iterms $chain
        remove_unloaded [$block findNet $leaf_name]
        lappend hangs [list $name $clock $feeds $iterms $expected_slow $expected_fast 0.0 0.0 [$feed getName] $taps $chain]
    }
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Corrections from the measured arrivals: a chain is lengthened or shortened on the same feed, and
# only a leaf that stays late without a chain moves to an earlier feed, with the error of the last
# estimate as a bias
for {set round 1} {$round <= $port_corrections} {incr round} {
    foreach clock {clk_mc hclk} {
        lassign [port_clusters $clock $port_names] mean_slow mean_fast
        dict set means $clock [list $mean_slow $mean_fast]
    }
    set updated {}
    set moved 0
    foreach entry $hangs {
        lassign $entry name clock feeds iterms predicted_slow predicted_fast bias_slow bias_fast feed_name taps chain
        lassign [dict get $means $clock] mean_slow mean_fast
        lassign [cluster_offsets [pin_arrivals $iterms] $mean_slow $mean_fast] offset_slow offset_fast
        if {max(abs($offset_slow), abs($offset_fast)) <= $port_tolerance} {
            lappend updated $entry
            continue
        }
        set best_chain $chain
        set best_cost 1e12
        for {set new_chain 0} {$new_chain <= $port_chain_limit} {incr new_chain} {
            set change [expr {($new_chain - $chain) * $port_delay_step}]
            set cost [expr {max(abs($offset_slow + $change), abs($offset_fast + $port_fast_ratio * $change))}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_chain $new_chain
            }
        }
        set change [expr {($best_chain - $chain) * $port_delay_step}]
        set expected_slow [expr {$offset_slow + $change}]
        set expected_fast [expr {$offset_fast + $port_fast_ratio * $change}]
        unhang_cluster $name $iterms
        if {$best_cost > $port_tolerance && $best_chain == 0 && $offset_slow > 0} {
            set bias_slow [expr {$bias_slow + $offset_slow - $predicted_slow}]
            set bias_fast [expr {$bias_fast + $offset_fast - $predicted_fast}]
            lassign [choose_feed $feeds $iterms $mean_slow $mean_fast $bias_slow $bias_fast] feed taps best_chain expected_slow expected_fast
            set feed_name [$feed getName]
        }
        hang_cluster $name [$block findNet $feed_name] $taps $iterms $best_chain
        puts [format "Port clock %s: %d registers %+.1f ps at SS, %+.1f at FF, now on %s through %d repeaters and %d delay buffers" \
            $name [llength $iterms] $offset_slow $offset_fast $feed_name $taps $best_chain]
        lappend updated [list $name $clock $feeds $iterms $expected_slow $expected_fast $bias_slow $bias_fast $feed_name $taps $best_chain]
        incr moved
    }
    set hangs $updated
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    puts "Port register leaves hung: [llength $hangs], correction $round changed $moved"
}

# The port leaves stay where they were measured. Legalized again after repair, one hclk chain of
# nine delay buffers spread out and its registers came 10 ps later.
foreach inst [$block getInsts] {
    if {[string match port_clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
set_wire_rc -clock -layer $clock_wire_layer
write_db $build/cts_tree.odb

# Budgets now count from the built tree. The port budgets' reference register is the one nearest
# the mean clock arrival when the constraints are read, so the wires are estimated first: read
# without parasitics, the fifth full pass's flow took a reference far from the mean that sign-off's
# extracted layout gives, and its repairs missed the port hold and output setup that sign-off found.
set ::clock_tree_built 1
estimate_parasitics -placement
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
