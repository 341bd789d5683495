# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 straps fed at the bumps

source flow/libraries.tcl
source flow/settings/pdn.tcl
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard-cell grid. M9 is a mesh of VDD and VSS straps in turn across the die, VDD first from the
# west, so each pad covers straps of its own net. A stripe offset places the centre of the first strap.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set m9_offset [expr {$bump_first - $core_x - $pad_size / 2 + $m9_width / 2}]
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch [expr {2 * ($m9_width + $m9_gap)}] \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM supply pins on M4 join the M5 straps that cross them
define_pdn_grid -name sram -macro -default -voltage_domains Core -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Straps keep their full length, so the core's edges stay on the upper grid
pdngen -dont_add_pins -skip_trim

# A pad pin on each M9 strap of its own net that lies wholly under a bump
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half [expr {$pad_size / 2}]
set sources {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set pads 0
    for {set i 0} {$bump_first + $i * $bump_pitch + $half <= $die_width} {incr i} {
        for {set j 0} {$bump_first + $j * $bump_pitch + $half <= $die_height} {incr j} {
            if {(($i + $j) % 2 == 0) != ($net_name eq "VDD")} continue
            set x [expr {round(($bump_first + $i * $bump_pitch) * $dbu)}]
            set y [expr {round(($bump_first + $j * $bump_pitch) * $dbu)}]
            set landed 0
            foreach strap $straps {
                lassign $strap low high
                if {$low >= $x - $half * $dbu && $high <= $x + $half * $dbu} {
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin $m9 $low [expr {$y - round($half * $dbu)}] $high [expr {$y + round($half * $dbu)}]
                    $pin setPlacementStatus FIRM
                    incr landed
                    # Feed points for the sign-off drop analysis: three along the strap under the pad
                    foreach dy {-6.0 0.0 6.0} {
                        lappend sources [format "%s M9 %.3f %.3f" $net_name \
                            [expr {($low + $high) / 2.0 / $dbu}] [expr {double($y) / $dbu + $dy}]]
                    }
                }
            }
            if {$landed < $m9_straps_per_net} {
                error "bump $i,$j lands on $landed $net_name straps, fewer than $m9_straps_per_net"
            }
            incr pads
        }
    }
    puts "$net_name: $pads bump pads"
}
set out [open $build/power_sources.txt w]
puts $out [join $sources \n]
close $out

# Every supply pin on its net, and each net in one piece from its pads
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are unconnected"
}
# Cells are not placed yet, so only the grid, the macros and the taps are judged here
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $build/pdn_$net_name.rpt
}

write_db $build/pdn.odb
