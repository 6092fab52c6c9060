# ----------------------------------------------------------------------------
# port_slack.tcl: worst slack of each port group
# ----------------------------------------------------------------------------

# ---- Port groups ------------------------------------------------------------
set port_groups(lane) {
    raw_in    in  {raw_data[*] raw_valid}
    nbr_in    in  {nbr_data[*] nbr_valid}
    ctl_in    in  {ctl_*}
    rst_in    in  {rst_n}
    scan_in   in  {scan_in[*]}
    corr_out  out {corr_data[*] corr_valid}
    rsp_out   out {rsp_*}
    scan_out  out {scan_out[*]}
}
set port_groups(top) {
    adc_in    in  {adc_data[*] adc_valid}
    cfg_in    in  {cfg_in_data[*] cfg_in_valid cfg_out_ready}
    rst_in    in  {core_rst_n cfg_rst_n}
    scan_in   in  {scan_in[*]}
    ddc_out   out {ddc_data[*] ddc_valid}
    cfg_out   out {cfg_in_ready cfg_out_data[*] cfg_out_valid}
    scan_out  out {scan_out[*]}
}

# ---- Worst slack ------------------------------------------------------------
# Lines of "group corner setup|hold slack", in ps with two decimals, or
# "none" where no timed path starts or ends at the group.
proc port_slack_lines {level corner} {
    global port_groups
    set lines {}
    foreach {group direction patterns} $port_groups($level) {
        set ports [get_ports $patterns]
        if {![llength $ports]} { error "port group $group matches no port" }
        set ends [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths $ends $ports -path_delay $side -corner $corner \
                           -group_path_count 1 -sort_by_slack]
            set worst none
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            if {$worst ne "none"} { set worst [format %.2f $worst] }
            lappend lines [format "%-9s %-3s %-6s %s" $group $corner $check $worst]
        }
    }
    return $lines
}
