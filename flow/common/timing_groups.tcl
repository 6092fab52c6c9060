# ----------------------------------------------------------------------------
# timing_groups.tcl: failing endpoints grouped by cause
# ----------------------------------------------------------------------------

proc timing_groups_report {corner target path title} {
    global timing_groups
    set counts {}
    set worst {}
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $target]
    foreach path_end $ends {
        set start [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set group other
        foreach {name start_pattern end_pattern} $timing_groups {
            if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
                set group $name
                break
            }
        }
        dict incr counts $group
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
            dict set worst_path $group "$start -> $end"
        }
    }

    set report [open $path w]
    puts $report "# $title: endpoints under [format %.1f $target] ps of setup slack at $corner"
    puts $report [format "%-22s %8s %10s  %s" group count worst_ps worst_path]
    set printed {}
    foreach {name start_pattern end_pattern} [concat $timing_groups {other . .}] {
        if {$name in $printed} continue
        lappend printed $name
        if {![dict exists $counts $name]} {
            puts $report [format "%-22s %8d %10s" $name 0 -]
            continue
        }
        puts $report [format "%-22s %8d %10.1f  %s" $name [dict get $counts $name] \
            [dict get $worst $name] [dict get $worst_path $name]]
    }
    puts $report [format "%-22s %8d %10.1f" all [llength $ends] [worst_slack -max -corner $corner]]
    close $report
}
