# Static IR drop on the floorplan's grid, fed at the bump pads

set liberty_corner TT
source flow/libraries.tcl
source flow/settings/pdn.tcl
source flow/settings/place.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Trial placement, not kept, with scan flops and buffered high-fanout nets so that no driver carries a
# whole net's power. Cells draw their typical-corner power; every SRAM draws its estimate.
source flow/scan_swap.tcl
global_placement -skip_io -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# Full-load activity: walks and compaction keep most units busy. With no tree yet, each clock gate drives its whole
# clock load from one point; that power goes to the flops instead, with a share for the tree's buffers.
# analyze_power_grid adds a power given by set_inst_power to the one that it computes itself from the same
# activity, so the figures given here are changes to that: the clock share on each flop, the clock gates'
# own power taken off, and each macro brought to its estimate.
set_power_activity -global -activity $full_load_activity
set scene [sta::cmd_scene]
set cell_watts 0.0
set clock_watts 0.0
set macro_count 0
set flops {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[$master isBlock]} {
        psm::set_inst_power $db_inst $scene [expr {$macro_watts - $watts}]
        incr macro_count
        continue
    }
    if {[string match ICG* [$master getName]]} {
        psm::set_inst_power $db_inst $scene [expr {-$watts}]
        set clock_watts [expr {$clock_watts + $watts}]
        continue
    }
    if {[$master isSequential]} {
        lappend flops $db_inst
    }
    set cell_watts [expr {$cell_watts + $watts}]
}
set clock_watts [expr {$clock_watts * (1.0 + $clock_tree_share)}]
set share [expr {$clock_watts / [llength $flops]}]
foreach db_inst $flops {
    psm::set_inst_power $db_inst $scene $share
}
set cell_watts [expr {$cell_watts + $clock_watts}]

# Sheet and via resistance as the sign-off analysis takes them
foreach {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Drop on each net at its pads
set report [open $build/ir_floorplan.rpt w]
puts $report [format "Power: cells %.2f mW, of which clock %.2f mW spread over %d flops, and %d macros at %.1f mW" \
    [expr {$cell_watts * 1e3}] [expr {$clock_watts * 1e3}] [llength $flops] $macro_count [expr {$macro_watts * 1e3}]]
puts $report [format "Straps: M8 %.1f um every %.1f um, M9 %.1f um every %.1f um, VDD and VSS in turn" \
    $m8_width [expr {$m8_pitch / 2}] $m9_width [expr {$m9_width + $m9_gap}]]
set worst 0.0
foreach {net reference} [list VDD $supply_volts VSS 0.0] {
    analyze_power_grid -net $net -voltage_file $build/ir_floorplan_$net.csv
    set stream [open $build/ir_floorplan_$net.csv]
    gets $stream
    set drop 0.0
    while {[gets $stream line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {max($drop, abs($volts - $reference))}]
    }
    close $stream
    set percent [expr {100.0 * $drop / $supply_volts}]
    set worst [expr {max($worst, $percent)}]
    puts $report [format "%s: worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {$drop * 1e3}] $percent $supply_volts $ir_limit_pct]
}
close $report
puts [read [open $build/ir_floorplan.rpt]]
if {$worst > $ir_limit_pct} {
    error "static drop [format %.2f $worst]% exceeds $ir_limit_pct%"
}
