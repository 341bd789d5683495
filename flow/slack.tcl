# Procedures that the stages from the clock tree on share

# Slack summary by clock, over every corner loaded, for the stage logs and run records

proc report_clock_slack {stage} {
    foreach clock {clk_mc hclk} {
        foreach {kind delay} {setup max hold min} {
            set worst 0.0
            set total 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $delay -path_group $clock \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
                incr count
            }
            puts [format "Timing %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" \
                $stage $clock $kind $worst $total $count]
        }
    }
}

# Design repair with scan_en's buffer tree in it. The functional mode's case analysis holds scan_en
# constant, which hides its net from the repair, and the clock tree and later repairs move the clock
# gates whose SE pins it feeds: on the first full pass, repair without it left 671 ps of slew there.
proc repair_design_with_scan_enable {} {
    set port [get_ports $::scan_enable_port]
    unset_case_analysis $port
    set_max_fanout $::scan_enable_fanout $port
    repair_design
    set_case_analysis 0 $port
}
