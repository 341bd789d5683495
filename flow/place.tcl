# Placement with scan: swap, global placement, stitch, timing-driven placement, repair, legalization

source flow/libraries.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use [concat $dont_use $place_dont_use]

# Scan flops in place of plain ones
source flow/scan_swap.tcl

# Rows east of the banks are partly blocked while the cells are spread. Without the stripes the placer
# fills that strip with bank-buffer and lookup logic whose nets then cross the eastern banks on M6.
proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}
set stripe_x0 [expr {[[macro_box *u_tb1*] xMax] + round($halo_x * $dbu)}]
set stripe_x1 [expr {[[$block getCoreArea] xMax] - round($east_stripe_margin * $dbu)}]
set stripe_y0 [expr {[[macro_box *u_stg1*] yMax] + round($east_stripe_margin * $dbu)}]
set stripe_y1 [expr {[[macro_box *u_walk1*] yMin] - round($east_stripe_margin * $dbu)}]
set east_stripes {}
for {set x $stripe_x0} {$x + round($east_stripe_width * $dbu) <= $stripe_x1} {incr x [expr {round($east_stripe_pitch * $dbu)}]} {
    lappend east_stripes [odb::dbBlockage_create $block $x $stripe_y0 [expr {$x + round($east_stripe_width * $dbu)}] $stripe_y1]
}
puts "East stripes: [llength $east_stripes]"

# The placer counts every blockage against each fence as well, and its fence regions spread cells
# poorly, so the clock bank is held fixed at its fence centre while the cells are spread
proc hold_fences {} {
    set held {}
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        set box [lindex [$region getBoundaries] 0]
        set members [$group getInsts]
        foreach inst $members {
            $group removeInst $inst
            $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $inst setPlacementStatus FIRM
        }
        lappend held [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $held
}
proc release_fences {held} {
    foreach fence $held {
        lassign $fence name x0 y0 x1 y1 members
        set region [odb::dbRegion_create $::block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $inst setPlacementStatus PLACED
            $group addInst $inst
        }
    }
}

# Global placement, then the pins on their edges next to their logic
set held [hold_fences]
global_placement -skip_io -density $place_density
release_fences $held
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
write_db $build/global.odb

# Chains by location
source flow/scan_stitch.tcl

# Placement against timing, then repair of slew, capacitance and fanout. The functional mode's case
# analysis holds scan_en constant, which hides its net from the repair, so it is lifted while
# scan_en gets its buffer tree.
set held [hold_fences]
global_placement -incremental -timing_driven -density $place_density
release_fences $held

# The stripes have done their work once the cells are spread. The legalizer counts taps under them
# as lying outside the rows, and later buffers may use the rows.
foreach stripe $east_stripes {
    odb::dbBlockage_destroy $stripe
}
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
set_max_fanout $scan_enable_fanout [get_ports $scan_enable_port]
# Every input and output port meets one buffer beside its pin before any logic: on the first full pass,
# 73 ports met logic directly
buffer_ports -inputs -outputs
repair_design
read_constraints constraints/func.sdc

# Legal rows
detailed_placement
check_placement -verbose
write_db $build/legal.odb

# Slack by clock at the slow corner, with ideal clocks
proc report_placed_slack {stage} {
    foreach clock {clk_mc hclk} {
        set worst 0.0
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        puts [format "Timing %s %s: WNS %.1f ps, TNS %.1f ps" $stage $clock $worst $total]
    }
}
estimate_parasitics -placement
report_placed_slack placed
report_checks -path_delay max -path_group clk_mc

# Setup repair on the placement estimate. The clock tree stage repairs again on the propagated
# clocks, but a placement whose paths already fit keeps the tree's own repair small.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# New buffers and ties on the supply, and every supply pin on its net
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are unconnected"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $build/place_$net_name.rpt
}

# Every endpoint constrained and every register clocked. The SI pins at the heads of the chains see only
# scan_in, which functional mode leaves untimed and the shift mode times; the reset synchroniser's first
# stage is held by its path delay alone.
estimate_parasitics -placement
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inputs {}
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal]} { lappend inputs $other }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
set problems 0
set chain_heads 0
foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set items {}
    foreach name [lrange $finding 1 end] {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [llength [find_timing_paths -to $pin]]} continue
        set iterm [expr {$pin eq "NULL" ? "" : [sta::sta_to_db_pin $pin]}]
        if {[string match */SI $name] && $iterm ne "" && [string match scan_in* [source_port $iterm]]} {
            incr chain_heads
            continue
        }
        lappend items $name
    }
    if {[llength $items]} {
        puts "check_setup: [lindex $finding 0] [llength $items]: [lrange $items 0 9]"
        incr problems [llength $items]
    }
}
puts "check_setup: $chain_heads chain heads are timed in shift mode only"
if {$problems} {
    error "check_setup found $problems problems"
}
foreach finding [sta::check_timing_cmd 1 1 0 0 0 0 0] {
    foreach name [lrange $finding 1 end] {
        set port [get_ports $name]
        if {![llength [find_timing_paths -from $port]] && ![llength [find_timing_paths -to $port]]} {
            error "$name has no delay and no path bound"
        }
    }
}

# Slack by clock at the slow corner, after repair
report_placed_slack repaired
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group clk_mc -fields {slew cap fanout}
report_checks -path_delay max -path_group hclk
report_design_area

write_db $build/placed.odb
