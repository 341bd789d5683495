# Slew ECO on the routed block: load pins whose slew on the extracted layout is over the limit take a
# buffer of their own, placed among them. Sourced by flow/eco.tcl, which calls it with the
# extraction merged with estimates loaded.
#
# On the seventh pass's third ECO round, sign-off found 25 input pins over the kit's 320 ps slew
# limit at SS, 33 at TT and 48 at FF, most of them the far loads of a few routed nets (net3317: a
# BUFx16f with 17.8 ps of slew at its output drove 49 loads over 45 um, and its far loads saw
# 359 ps). The resizer's repair_design in the same round found 5 slew violations and left them,
# since it judges slew on its own wire estimate for the nets it works on, not on the extraction.
# Here the slew is the timer's, on the parasitics read before the call. A group of loads far from
# its driver gets its buffer halfway to the driver, or beside the driver when it holds every load
# of the net (see below).

# Pins of one net, split in two along their longer side until each group spans no more than the
# reach, in um
proc slew_eco_groups {iterms reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || max($width, $height) <= $reach * $dbu} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap iterm $iterms x $xs y $ys {list $iterm $x $y}]]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lappend groups {*}[slew_eco_groups [lmap entry $part {lindex $entry 0}] $reach]
    }
    return $groups
}

# limit is the slew at or over which a load pin moves, in ps, at the worse corner
proc signal_slew_eco {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::slew_eco_buffer]
    sta::worst_slack_cmd max
    set by_net {}
    set count 0
    foreach pin [get_pins -hierarchical -filter "direction == input"] {
        if {[get_property $pin slew_max] < $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
        dict lappend by_net [$net getName] $iterm
        incr count
    }
    puts [format "Slew ECO: %d load pins at or over %.0f ps on %d nets" $count $limit [dict size $by_net]]
    set index 0
    dict for {name iterms} $by_net {
        set net [$block findNet $name]
        foreach group [slew_eco_groups $iterms $::slew_eco_reach] {
            set x 0
            set y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            set x [expr {int($x / [llength $group])}]
            set y [expr {int($y / [llength $group])}]
            # A group far from the driver gets its buffer halfway, so that the wire before the buffer
            # and the wire after it are each about half the way: the buffer's input, at the far end
            # of the old wire, would see about the slew that its loads saw. A group that holds every
            # load of the net and stands more than the reach away gets its buffer beside the driver,
            # so that the buffer drives the whole wire. The eighth pass's second round placed a
            # single far load's buffer among its loads, 31 um from a NAND2 whose routed wire then
            # held 42.9 fF, and the buffer's input saw 619 ps.
            lassign [[$net getFirstOutput] getAvgXY] ok dx dy
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            set dbu [$block getDbUnitsPerMicron]
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {[llength $group] == $loads && $distance > $::slew_eco_reach * $dbu} {
                set x [expr {$dx + ($x - $dx) / 8}]
                set y [expr {$dy + ($y - $dy) / 8}]
            } elseif {$distance > 2 * $::slew_eco_reach * $dbu} {
                set x [expr {($x + $dx) / 2}]
                set y [expr {($y + $dy) / 2}]
            }
            incr index
            while {[$block findInst "slew_split_$index"] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block $master "slew_split_$index"]
            set out [odb::dbNet_create $block "slew_split_${index}_net"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $out
            }
            puts [format "Slew ECO: %d loads of %s moved to slew_split_%d at (%.1f, %.1f)" [llength $group] $name $index \
                [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        }
    }
    global_connect
}
