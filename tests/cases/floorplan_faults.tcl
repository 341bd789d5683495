# Faults put into the placed design, in memory, for the floorplan check to catch.
# expect: settings
# expect: orientation
# expect: keep-out
# expect: pins
# expect: layers
# expect: chains

proc find_macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    error "no macro matches $pattern"
}

# Utilization setting off the target
set utilization 0.55

# Block tag array turned upside down
set tag_array [find_macro *u_tbtag*]
$tag_array setPlacementStatus PLACED
$tag_array setOrient R180

# A cell inside the halo west of sum0
set box [[find_macro *u_sum0*] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$box xMin] - round(1.0 * $dbu)}] [$box yMin]
        break
    }
}

# An AXI pin on the north edge, and hclk given a shape on M8
set die [$block getDieArea]
set pin [lindex [[$block findBTerm axi_rvalid] getBPins] 0]
odb::dbBox_create $pin [$tech findLayer M5] 100000 [expr {[$die yMax] - 100}] 100100 [$die yMax]
set pin [lindex [[$block findBTerm hclk] getBPins] 0]
odb::dbBox_create $pin [$tech findLayer M8] 50000 [expr {[$die yMax] - 200}] 50200 [$die yMax]

# Chain 0 and chain 15 trade their first flops, which mixes clk_mc and hclk
# The port may reach its flop through repair buffers
proc first_si {net} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    error "no scan input found behind [$net getName]"
}
set first {}
foreach chain {0 15} {
    lappend first [first_si [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}
lassign $first a b
set net_a [$a getNet]
set net_b [$b getNet]
$a connect $net_b
$b connect $net_a
