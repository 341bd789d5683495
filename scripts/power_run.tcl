# Standard-cell power of one testbench run at the typical corner, from its gate-level activity

set liberty_corner TT
source flow/libraries.tcl
set_thread_count $::env(POWER_THREADS)
set out $::env(POWER_DIR)
set results_dir $::env(POWER_RESULTS)
set run $::env(POWER_RUN)

# Inputs, which a test case may replace
foreach name {workload quarter idle} {
    set activity($name) $out/$name.vcd
    set run_log($name) $out/$name.log
}
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set odb $::env(POWER_ODB)
set minimum_coverage 0.95
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
    source $::env(FAULTS)
}

# Every verdict goes to the results file, which ends with "complete" only if this script got through.
set results [open $results_dir/$run.power w]
proc record {args} {
    puts $::results $args
    flush $::results
}
proc fail {key message} {
    puts "POWER FAIL $key $message"
    record failure $key $message
}
proc finish {} {
    record complete
    close $::results
    exit 0
}
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}
record run $run

# Netlist and parasitics
if {$odb ne ""} {
    read_db $odb
    read_constraints constraints/func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics estimated from the placement of $odb: a development run, not the measurement"
    record parasitics placement $odb

    # Before the tree a gate drives thousands of sinks and its slew would cap the clock's activity (power
    # counts at most one transition per slew), so the clock pins get no slew. The tree's own buffers are missing.
    set clock_pins [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {CLK GCLK}} {
                lappend clock_pins $pin
            }
        }
    }
    set_assigned_transition 0 $clock_pins
    puts "POWER no clock tree: [llength $clock_pins] clock pins taken as ideal"
} else {
    if {![file exists $spef]} {
        fail spef "no parasitics: $spef is missing"
        finish
    }
    read_kit_lefs
    read_verilog $netlist
    link_design $design
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    # Unused inputs have no wire and need no parasitics; every driver with a load does.
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        fail spef "report_parasitic_annotation gave no count"
    }

    # A pin without a net gives the net NULL. The object commands would look that up by name across the
    # whole design, at about 0.1 s a pin, and the tree leaves hundreds of dummy loads, so it counts as no net.
    set unannotated {}
    foreach {- name} [regexp -all -inline -line {^ (\S+)$} $text] {
        set pin [sta::find_pin $name]
        set net [expr {$pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq "NULL"} {
            set net ""
        }
        if {$pin eq "NULL" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        fail spef "[llength $unannotated] drivers with loads have no parasitics in $spef, [lrange $unannotated 0 4] among them"
    }
    puts "POWER parasitics from $spef"
    record parasitics spef $spef
}

# The testbench's window, from its run log
proc one_figure {text name} {
    set values [regexp -all -inline -line "^FIGURE $name (\\S+)\$" $text]
    if {[llength $values] != 2} {
        return ""
    }
    return [lindex $values 1]
}
set file [open $run_log($run)]
set text [read $file]
close $file
set start_ns [one_figure $text workload_start_ns]
set end_ns [one_figure $text workload_end_ns]
if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
    fail bench "$run_log($run): the testbench run did not pass"
}
if {$start_ns eq "" || $end_ns eq ""} {
    fail window "$run_log($run) does not give the window once (start '$start_ns', end '$end_ns')"
    finish
}
record window_ns $start_ns $end_ns
record requests_per_cycle [one_figure $text window_requests_per_cycle]

# The activity file must come from this run and span exactly its window
set file [open $activity($run)]
set name_id ""
set first_ps ""
while {[gets $file line] >= 0} {
    regexp {^\s*\$var \S+ \d+ (\S+) run_name } $line - name_id
    if {[regexp {^#(\d+)$} $line - first_ps]} {
        break
    }
}
set dumped_name ""
while {$name_id ne "" && [gets $file line] >= 0 && ![string match #* $line]} {
    if {[regexp {^b([01]+) (\S+)$} $line - bits id] && $id eq $name_id} {
        set bits [string repeat 0 [expr {(8 - [string length $bits] % 8) % 8}]]$bits
        foreach byte [regexp -all -inline {[01]{8}} $bits] {
            scan [binary format B8 $byte] %c code
            if {$code} {
                append dumped_name [format %c $code]
            }
        }
    }
}
seek $file [expr {max(0, [file size $activity($run)] - 65536)}]
set last_ps [lindex [regexp -all -inline -line {^#(\d+)$} [read $file]] end]
close $file
if {$dumped_name ne $run} {
    fail activity "$activity($run) was dumped by the run '$dumped_name', not by $run"
}
if {$first_ps eq "" || $last_ps eq ""} {
    fail window "$activity($run) holds no time step"
    finish
}
if {abs($first_ps - 1000.0 * $start_ns) > 51 || abs($last_ps - 1000.0 * $end_ns) > 51} {
    fail window "$activity($run) spans [expr {$first_ps / 1000.0}] to [expr {$last_ps / 1000.0}] ns, the run's window is $start_ns to $end_ns ns"
}

# Activity over the window. A clock that ran at another period than the SDC's is reported by read_vcd, and
# its debug lines give each pin's activity as dumped.
sta::set_debug read_vcd 1
set text [captured {read_vcd -scope te_power_top/bench/dut $activity($run)}]
sta::set_debug read_vcd 0
puts [lindex [regexp -inline -line {^Annotated .*$} $text] 0]
if {[regexp {STA-1452[^\n]*} $text warning]} {
    fail clock $warning
}
set dumped [regexp -all -inline -line {^read_vcd: (\S+) transitions \S+ activity (\S+) duty} $text]

# Every clock ran at the SDC's period, within 1%
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set expected [expr {2.0 / [sta::time_ui_sta [get_property $clock period]]}]
    if {![regexp -line "^read_vcd: $port transitions \\S+ activity (\\S+) duty" $text - density]} {
        fail clock "$activity($run) gives no activity for the clock port $port"
    } elseif {abs($density / $expected - 1.0) > 0.01} {
        fail clock [format "%s toggled %.4g times a second in %s, the SDC's period needs %.4g" $port $density $activity($run) $expected]
    } else {
        puts [format "POWER %s: %s ran at a period of %.4f ns" $run $port [expr {2e9 / $density}]]
    }
}
unset text

# Pins with activity from the dump
set text [captured {report_activity_annotation}]
set counts {}
foreach {- origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
    dict set counts $origin $count
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {![dict exists $counts vcd] || $pins == 0} {
    fail coverage "report_activity_annotation gave no count of pins from the activity file"
    finish
}
set coverage [expr {double([dict get $counts vcd]) / $pins}]
record coverage $coverage [dict get $counts vcd] $pins
puts [format "POWER %s: activity on %d of %d pins (%.2f%%)" $run [dict get $counts vcd] $pins [expr {100 * $coverage}]]
if {$coverage < $minimum_coverage} {
    fail coverage [format "%.2f%% of pins have activity from %s, below %.0f%%" \
        [expr {100 * $coverage}] $activity($run) [expr {100 * $minimum_coverage}]]
}

# Power counts at most one transition per slew at a pin. Where that cut a clock pin's activity, the
# measurement of the gating is wrong; cuts on data pins are reported.
set limited 0
set limited_clock 0
set lost 0.0
set dumped_total 0.0
foreach {- name density} $dumped {
    set pin [sta::find_pin $name]
    set used [lindex [get_property $pin activity] 0]
    set dumped_total [expr {$dumped_total + $density}]
    if {$used < 0.999 * $density} {
        incr limited
        set lost [expr {$lost + $density - $used}]
        if {[get_property $pin is_clock]} {
            incr limited_clock
            if {$limited_clock <= 5} {
                puts [format "POWER %s: clock pin %s limited by its slew from %.3g to %.3g per second" $run $name $density $used]
            }
        }
    }
}
unset dumped
record slew_limited $limited $limited_clock [expr {$dumped_total > 0 ? $lost / $dumped_total : 0.0}]
puts [format "POWER %s: %d pins limited by their slew (%d clock pins), %.2f%% of the dumped transitions lost" \
    $run $limited $limited_clock [expr {$dumped_total > 0 ? 100 * $lost / $dumped_total : 0.0}]]
if {$limited_clock} {
    fail slew "$limited_clock clock pins have slews too slow for their dumped activity"
}

# Power by group; standard cells are the total without macros and pads
set text [captured {report_power -format json -digits 6}]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
            $text - internal($group) switching($group) leakage($group) total($group)]} {
        fail report "report_power has no $group group"
        finish
    }
}
foreach kind {internal switching leakage total} {
    set cells($kind) [expr {1000.0 * ([set ${kind}(Total)] - [set ${kind}(Macro)] - [set ${kind}(Pad)])}]
    record cells_mw $kind $cells($kind)
}
foreach group {Sequential Combinational Clock Macro} {
    record group_mw $group [expr {1000.0 * $total($group)}]
}
puts [format "POWER %s: standard cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f), clock network %.4f mW, macros %.4f mW left out" \
    $run $cells(total) $cells(internal) $cells(switching) $cells(leakage) [expr {1000.0 * $total(Clock)}] [expr {1000.0 * $total(Macro)}]]

# Every instance, highest power first
set scene [sta::cmd_scene]
set rows {}
foreach inst [get_cells *] {
    lappend rows [list {*}[sta::instance_power $inst $scene] [get_full_name $inst] [get_property $inst ref_name]]
}
set table [open $results_dir/$run.instances.tsv w]
puts $table "total_mw\tinternal_mw\tswitching_mw\tleakage_mw\tinstance\tcell"
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row inst_internal inst_switching inst_leakage inst_total name cell
    puts $table [format "%.6f\t%.6f\t%.6f\t%.6f\t%s\t%s" [expr {1000 * $inst_total}] [expr {1000 * $inst_internal}] \
        [expr {1000 * $inst_switching}] [expr {1000 * $inst_leakage}] $name $cell]
    set instance_mw($name) [expr {1000 * $inst_total}]
}
close $table

# Registers by unit (the name up to its first dot), and those whose clock pin sees every edge of its clock
foreach clock [all_clocks] {
    set edges([get_name $clock]) [lindex [get_property [get_property $clock sources] activity] 0]
}
set registers {}
set free_running {}
set register_mw {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] in $macro_masters} {
        continue
    }
    set name [get_full_name $inst]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "unnamed"}]
    set clocks [get_property $pin clocks]
    set density [lindex [get_property $pin activity] 0]
    if {[llength $clocks] && $density >= 0.99 * $edges([get_name [lindex $clocks 0]])} {
        dict incr free_running $unit
    }
    dict incr registers $unit
    dict incr free_running $unit 0
    if {![dict exists $register_mw $unit]} {
        dict set register_mw $unit 0.0
    }
    dict set register_mw $unit [expr {[dict get $register_mw $unit] + $instance_mw($name)}]
}
foreach unit [lsort [dict keys $registers]] {
    record unit $unit [dict get $registers $unit] [dict get $free_running $unit] [dict get $register_mw $unit]
}

# Clock gates: the share of their clock's edges that each one passes
set gate_file [open $results_dir/$run.gates.txt w]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        set gate_density([get_property $pin lib_pin_name]) [lindex [get_property $pin activity] 0]
    }
    set open [expr {$gate_density(CLK) > 0 ? $gate_density(GCLK) / $gate_density(CLK) : 0.0}]
    puts $gate_file [format "%.4f %s" $open $name]
    if {[string match u_clock_bank.* $name]} {
        record root_gate $name $open
    } else {
        lappend leaf_open $open
    }
}
close $gate_file
if {[info exists leaf_open]} {
    set busy [llength [lmap open $leaf_open {expr {$open > 0.5 ? 1 : [continue]}}]]
    record leaf_gates [llength $leaf_open] [expr {[tcl::mathop::+ {*}$leaf_open] / [llength $leaf_open]}] $busy
}
finish
