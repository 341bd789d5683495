# Floorplan: outline, macros, pins, rows and taps

source flow/libraries.tcl
source flow/settings/floorplan.tcl
set build $::env(BUILD_DIR)

read_kit_lefs
read_verilog $build/synth.v
link_design $design
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline at 3:2 whose core holds the expected placed area at the target utilization
set core_target [expr {($cell_area * $placed_growth + $macro_area) / $utilization}]
set m $core_margin
set die_height [expr {(5.0 * $m + sqrt(25.0 * $m * $m - 6.0 * (4.0 * $m * $m - $core_target))) / 3.0}]
set row_height 0.270
set site_width 0.054
set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $m) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
puts [format "Outline: die %.3f x %.3f, core %.3f x %.3f (%.0f um2), cells %.0f um2, macros %.0f um2" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] $cell_area $macro_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# One tie cell for each load
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# Macros by instance name
proc macro_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
# Lower-left corners go down onto the site grid and the M4 track pitch, which puts the pins on tracks
proc put_macro {inst x y orientation} {
    set x [expr {floor(($::m + $x) / 0.054 + 1e-6) * 0.054}]
    set y [expr {floor(($::m + $y) / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set sum0 [macro_named *u_sum0*]
set sum1 [macro_named *u_sum1*]
set tbtag [macro_named *u_tbtag*]
set tb0 [macro_named *u_tb0*]
set tb1 [macro_named *u_tb1*]
set tb2 [macro_named *u_tb2*]
set tb3 [macro_named *u_tb3*]
set walk0 [macro_named *u_walk0*]
set walk1 [macro_named *u_walk1*]
set stg0 [macro_named *u_stg0*]
set stg1 [macro_named *u_stg1*]
lassign [size_of $sum0] sum_width sum_height
lassign [size_of $tb0] bank_width bank_height
lassign [size_of $tbtag] tag_width tag_height
lassign [size_of $walk0] walk_width walk_height
lassign [size_of $stg0] stage_width stage_height

# Summary pair faces its compare channel, west of centre
set sum_y [expr {($core_height - $sum_height) / 2}]
set sum0_x $west_logic
set sum1_x [expr {$sum0_x + $sum_width + $summary_channel}]
put_macro $sum0 $sum0_x $sum_y MY
put_macro $sum1 $sum1_x $sum_y R0

# Walk cache pair on the north edge and staging pair on the south edge, clear of the AXI pins
set walk1_x [expr {$core_width - $east_keepout - $walk_width}]
set walk0_x [expr {$walk1_x - $walk_channel - $walk_width}]
put_macro $walk0 $walk0_x [expr {$core_height - $walk_height}] MY
put_macro $walk1 $walk1_x [expr {$core_height - $walk_height}] R0
set stg1_x [expr {$core_width - $east_keepout - $stage_width}]
set stg0_x [expr {$stg1_x - $stage_channel - $stage_width}]
put_macro $stg0 $stg0_x 0 MY
put_macro $stg1 $stg1_x 0 R0

# Tag-block banks: a 2 by 2 cluster whose columns face the merge channel
set bank_east [expr {min($walk0_x, $stg0_x) - $east_logic}]
set tb1_x [expr {$bank_east - $bank_width}]
set tb0_x [expr {$tb1_x - $tag_block_channel - $bank_width}]
set bank_y [expr {($core_height - 2 * $bank_height - $stack_gap) / 2}]
set middle [expr {$tb0_x - $sum1_x - $sum_width}]
if {$middle < $clock_bank_size + 2 * $halo_x + 2} {
    error "the core is [format %.1f $core_width] um wide, too narrow for the macro rows: [format %.1f $middle] um between summary and banks"
}
put_macro $tb0 $tb0_x [expr {$bank_y + $bank_height + $stack_gap}] MY
put_macro $tb1 $tb1_x [expr {$bank_y + $bank_height + $stack_gap}] R0
put_macro $tb2 $tb0_x $bank_y MY
put_macro $tb3 $tb1_x $bank_y R0

# Block tag array on top of the western banks, its pins facing the tracking entries
set middle_west [expr {$sum1_x + $sum_width}]
put_macro $tbtag $tb0_x [expr {$bank_y + 2 * $bank_height + 2 * $stack_gap}] R0

# A macro sits in R0 or MY on a core edge or far enough from it that the rows beside it keep their taps
foreach inst [list $sum0 $sum1 $tbtag $tb0 $tb1 $tb2 $tb3 $walk0 $walk1 $stg0 $stg1] {
    if {[$inst getOrient] ni {R0 MY}} {
        error "[$inst getName] is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        set gap [expr {double($gap) / $dbu}]
        if {$gap < 0 || ($gap > $row_height && $gap < 14.0)} {
            error "[$inst getName] lies [format %.2f $gap] um from a core edge"
        }
    }
}

# Rows cut around the macros, with taps and end caps. The walk and staging pairs stand two halos apart,
# so no row is left between them and their channels carry only their pins' wires.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Pins by edge: links and clk_mc west, AXI east, AHB and hclk north, scan south
set die_mid_y [expr {$die_height / 2}]
place_pin -pin_name clk_mc -layer M4 -location [list 0 $die_mid_y] -pin_size {0.024 0.024} -force_to_die_boundary
place_pin -pin_name hclk -layer M5 -location [list [expr {$die_width * 0.35}] $die_height] -pin_size {0.024 0.024} \
    -force_to_die_boundary
set west_low [expr {$die_height * 0.25}]
set west_high [expr {$die_height * 0.75}]
set_io_pin_constraint -pin_names [get_ports {req_* rsp_* rst_mc_n}] -region left:$west_low-$west_high
# AXI pins stay between the staging and walk macros, which the trial routing found too close to the
# edge for the pins placed beside them
set axi_low [expr {$m + $stage_height + $halo_y}]
set axi_high [expr {$m + $core_height - $walk_height - $halo_y}]
set_io_pin_constraint -pin_names [get_ports axi_*] -region right:$axi_low-$axi_high
set_io_pin_constraint -pin_names [get_ports {ahb_* hresetn}] -region top:[expr {$die_width * 0.1}]-[expr {$die_width * 0.6}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Root clock gates and the reset synchroniser in a fence at the centre of the clocked logic,
# between the macro groups
set bank_x [expr {$m + ($middle_west + $tb0_x) / 2}]
set bank_y [expr {$m + $core_height / 2}]
set half [expr {$clock_bank_size / 2}]
set region [odb::dbRegion_create $block clock_bank]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($bank_x - $half) * $dbu)}] [expr {round(($bank_y - $half) * $dbu)}] \
    [expr {round(($bank_x + $half) * $dbu)}] [expr {round(($bank_y + $half) * $dbu)}]
set group [odb::dbGroup_create $region clock_bank]
set members 0
foreach pattern $clock_bank_members {
    set found [get_cells -hierarchical $pattern]
    if {![llength $found]} {
        error "no instance matches $pattern"
    }
    foreach inst $found {
        $group addInst [sta::sta_to_db_inst $inst]
        incr members
    }
}
puts "Clock bank: $members instances at ([format %.1f $bank_x], [format %.1f $bank_y])"

# Checks and database
check_setup
report_design_area
write_db $build/floorplan.odb
