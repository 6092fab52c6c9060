# ----------------------------------------------------------------------------
# sync_stages.tcl: synchronizer first stages at the scan chain ends
# ----------------------------------------------------------------------------
# Sign-off's crossing check refuses a synchronizer's first stage that feeds
# more than its second stage, as it does at a chain's end or before a
# lockup latch.

# ---- Rule -------------------------------------------------------------------
# The top's rule names the first stage of every tiac_sync. The lanes hold no
# synchronizer, and their rule catches any flop named after one.
if {$::env(LEVEL) eq "top"} {
    set sync_first_rule {sync\.stage\[0\]}
} else {
    set sync_first_rule {(?i)sync}
}

# The database keeps the netlist's escapes in a name (stage\[0\]), so they
# are taken out before the rule is matched.
proc sync_first {name} {
    regexp $::sync_first_rule [string map {\\ {}} $name]
}

# ---- End check --------------------------------------------------------------
proc check_chain_ends {chain order} {
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {[sync_first [$end getName]]} {
            error "chain $chain ends on [$end getName], a synchronizer's first stage"
        }
    }
}

# ---- Count against the netlist ----------------------------------------------
# The rule must find on the chains exactly the first stages that the level's
# synthesized netlist holds, and as many as the design has.
proc netlist_sync_first {netlist top} {
    set handle [open $netlist]
    set cells {}
    set module {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^module\s+([\w$]+)} $line -> module]} {
            dict set cells $module {}
        } elseif {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master inst]} {
            dict lappend cells $module [list $master [string trimleft $inst \\]]
        }
    }
    close $handle
    if {![dict exists $cells $top]} { error "$netlist holds no module $top" }
    netlist_stages $cells $top {}
}

proc netlist_stages {cells module prefix} {
    set found {}
    foreach cell [dict get $cells $module] {
        lassign $cell master inst
        if {[dict exists $cells $master]} {
            lappend found {*}[netlist_stages $cells $master $prefix$inst/]
        } elseif {[regexp {^S?DFF} $master] && [sync_first $prefix$inst]} {
            lappend found $prefix$inst
        }
    }
    return $found
}

proc check_sync_count {flops netlist top expected} {
    set on_chains [lsort [lmap inst $flops {
        if {![sync_first [$inst getName]]} continue
        string map {\\ {}} [$inst getName]
    }]]
    set in_netlist [lsort [netlist_sync_first $netlist $top]]
    puts "sync stages: [llength $on_chains] first stages on the chains, [llength $in_netlist] in $netlist, $expected in the design"
    foreach name $in_netlist {
        if {$name ni $on_chains} { puts "sync stages: $name of the netlist is not matched on the chains" }
    }
    foreach name $on_chains {
        if {$name ni $in_netlist} { puts "sync stages: $name on the chains is no first stage of the netlist" }
    }
    if {$on_chains ne $in_netlist || [llength $on_chains] != $expected} {
        error "the synchronizer rule matches [llength $on_chains] first stages on the chains, [llength $in_netlist] in the netlist, $expected expected"
    }
}
