# Scan chains stitched by location after global placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A buffer or inverter passes its single input through
proc pass_through {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
        return [lindex $inputs 0]
    }
    return ""
}

# The port whose clock reaches this pin, through clock gates, buffers and inverters, remembered by net
set clock_of_net [dict create]
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[dict exists $::clock_of_net $net]} { return [dict get $::clock_of_net $net] }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$port eq "" && $driver ne ""} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set port [clock_port [$inst findITerm CLK]]
        } elseif {[set input [pass_through $inst]] ne ""} {
            set port [clock_port $input]
        }
    }
    dict set ::clock_of_net $net $port
    return $port
}

# What a flop samples: the flop or port behind its D pin, through buffers and inverters
proc sampled_from {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return [list flop $inst] }
        set input [pass_through $inst]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return {}
}

# Scan flops by clock domain
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $scan_chains $port]} {
            error "[$inst getName] is clocked from '$port', which has no scan chains"
        }
        dict set domain_of $inst $port
    }
}

# Synchroniser first stages and flops that drive a port may not end a chain
set no_end [dict create]
dict for {inst port} $domain_of {
    lassign [sampled_from $inst] kind source
    if {($kind eq "port" && $source in $asynchronous_inputs) ||
        ($kind eq "flop" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $port)} {
        dict set no_end $inst synchroniser
    }
    if {[llength [[[$inst findITerm QN] getNet] getBTerms]]} {
        dict set no_end $inst port
    }
}
puts "Scan: [dict size $domain_of] flops, [llength [lsearch -all [dict values $no_end] synchroniser]] synchroniser first stages"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest clock gate above a flop's clock pin, or the port where there is none
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [pass_through $inst]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return port
}

# Chains follow the clock gates. A hop between flops of two gates crosses two subtrees of the
# tree, whose insertion delays can differ by more than a flop's clock-to-Q: on the fourth full
# pass, 1,648 of the 1,674 scan inputs that missed hold after the tree took their data from
# another gate's flop. So each domain's flops are ordered by gate, gates from west to east by
# the mean place of their flops, and each gate's flops in a serpentine of 20 um columns. The
# chains then take equal shares of that order.
set column_width [expr {20 * [$block getDefUnits]}]
set order_file [open $build/scan_chains.txt w]
foreach {clock indices} $scan_chains {
    set by_gate [dict create]
    dict for {inst port} $domain_of {
        if {$port eq $clock} {
            dict lappend by_gate [gate_of [$inst findITerm CLK]] [list {*}[centre $inst] $inst]
        }
    }
    set gates {}
    dict for {gate members} $by_gate {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend gates [list [expr {$sum / [llength $members]}] $gate]
    }
    set flops {}
    foreach entry [lsort -integer -index 0 $gates] {
        set gate [lindex $entry 1]
        set keyed {}
        foreach member [dict get $by_gate $gate] {
            lassign $member x y inst
            set column [expr {$x / $column_width}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend flops [lindex $member 2]
        }
    }
    set count [llength $indices]
    set total [llength $flops]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $indices $k]
        set length [expr {$total / $count + ($k < $total % $count)}]
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # Move the last flop that may end the chain to its end
        for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $no_end [lindex $members $last]]} break
        }
        if {$last < 0} {
            error "chain $chain has no flop that may end it"
        }
        set ending [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $ending]]

        # Wire scan_in, SI to the previous QN, and the last QN to scan_out. SDFH has only QN, so every
        # hop inverts the shifted bit; the chain file gives the order for the shift test.
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set driver [driver_of $tied]
            if {$driver ne "" && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {![llength [$tied getITerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $previous

        puts $order_file "chain $chain $clock [llength $members]"
        foreach inst $members {
            puts $order_file "  [$inst getName]"
        }
        puts "Scan chain $chain: $clock, [llength $members] flops, ends at [[lindex $members end] getName]"
    }
}
close $order_file
