# ----------------------------------------------------------------------------
# tree_gaps_verdict.tcl: tree-to-sign-off gaps against the settings' bounds
# ----------------------------------------------------------------------------
# Runs in plain tclsh on the figures of scripts/tree_gaps.tcl. Exits 1 on a
# gap outside its bound and on any figure, file or bound it cannot read.

set folder  $::env(GAPS_DIR)
set report  $::env(GAPS_REPORT)
source $::env(SETTINGS)

set problems {}
proc problem {text} {
    global problems
    lappend problems $text
}
proc number {value} { regexp {^-?[0-9]+(\.[0-9]+)?$} $value }

# ---- Figures ----------------------------------------------------------------
set figures {}
set sources {}
foreach stage {tree signoff} {
    foreach corner {ss ff} {
        set file $folder/tree_gaps_${stage}_$corner.txt
        if {![file readable $file]} {
            problem "no figures of the $stage side at $corner: $file"
            continue
        }
        set handle [open $file]
        set lines [split [read $handle] \n]
        close $handle
        lappend sources "[lindex $lines 0] ([file tail $file])"
        foreach line [lrange $lines 1 end] {
            if {[string trim $line] eq ""} continue
            set name [lindex $line 0]
            set value [lindex $line 1]
            if {![number $value]} {
                problem "unread line in $file: $line"
                continue
            }
            dict set figures $stage $name $value
            if {[string match tap_* $name]} {
                dict set figures $stage band:$name [lindex $line 2]
                dict set figures $stage count:$name [lindex $line 3]
            }
        }
    }
}
proc figure {stage name} {
    global figures
    if {![dict exists $figures $stage $name]} { return "" }
    dict get $figures $stage $name
}

# ---- Bounds -----------------------------------------------------------------
if {![info exists tree_gap_bounds]} {
    problem "$::env(SETTINGS) gives no tree_gap_bounds"
    set tree_gap_bounds {}
}
proc bound_text {least most step} {
    set least [expr {$least eq "-" ? "-" : [format %.4g [expr {round($least / $step) * $step}]]}]
    set most  [expr {$most eq "-" ? "-" : [format %.4g [expr {round($most / $step) * $step}]]}]
    if {$least eq "-"} { return "<= $most" }
    if {$most eq "-"}  { return ">= $least" }
    return "$least to $most"
}
proc within {gap least most} {
    expr {($least eq "-" || $gap >= $least) && ($most eq "-" || $gap <= $most)}
}

set rows {}
proc row {name tree signoff gap assumed least most {step 0.001}} {
    global rows
    set verdict [expr {[within $gap $least $most] ? "PASS" : "FAIL"}]
    lappend rows [format "%-4s  %-44s %8.1f %8.1f %8.1f %8.1f  %s" $verdict $name $tree $signoff $gap $assumed \
        [bound_text $least $most $step]]
    return $verdict
}

set failed 0
dict for {name entry} $tree_gap_bounds {
    if {[llength $entry] != 3} {
        problem "bound of $name is not an assumed gap, a least and a most: $entry"
        continue
    }
    lassign $entry assumed least most
    set bad [expr {[number $assumed] ? {} : [list $assumed]}]
    foreach value [list $least $most] {
        if {$value ne "-" && ![number $value]} { lappend bad $value }
    }
    if {[llength $bad] || ($least eq "-" && $most eq "-") || ($least ne "-" && $most ne "-" && $least > $most)} {
        problem "bound of $name is unreadable, open on both sides or empty: $entry"
        continue
    }
    set corner [lindex [split $name _] end]

    # Taps and gates: each gap less its bias and the common gap of all.
    if {[string match band_taps_* $name]} {
        if {![info exists tap_bias]} {
            problem "$name is bounded but the settings give no tap_bias"
            continue
        }
        set taps {}
        set read [expr {[dict exists $figures tree] ? [dict keys [dict get $figures tree]] : {}}]
        foreach key $read {
            if {[regexp "^tap_(.+)_$corner\$" $key -> tap]} { lappend taps $tap }
        }
        if {![llength $taps]} {
            problem "no band tap read at $corner"
            continue
        }
        set read [expr {[dict exists $figures signoff] ? [dict keys [dict get $figures signoff]] : {}}]
        foreach key $read {
            if {[regexp "^tap_(.+)_$corner\$" $key -> tap] && $tap ni $taps} {
                problem "tap $tap read in sign-off, not at the tree stage"
            }
        }
        set residuals {}
        foreach tap $taps {
            set tree [figure tree tap_${tap}_$corner]
            set signoff [figure signoff tap_${tap}_$corner]
            if {$signoff eq ""} {
                problem "tap $tap not read in sign-off at $corner"
                continue
            }
            if {[figure tree count:tap_${tap}_$corner] ne [figure signoff count:tap_${tap}_$corner]} {
                problem "tap $tap reaches other registers in sign-off than at the tree stage"
            }
            set band [figure tree band:tap_${tap}_$corner]
            set bias [expr {[dict exists $tap_bias $tap] ? [dict get $tap_bias $tap] :
                            [dict exists $tap_bias $band] ? [dict get $tap_bias $band] : 0.0}]
            dict set residuals $tap [list $tree $signoff $bias]
        }
        foreach key [dict keys $tap_bias] {
            set known [expr {$key in $taps}]
            foreach tap $taps {
                if {[figure tree band:tap_${tap}_$corner] eq $key} { set known 1 }
            }
            if {!$known} { problem "tap_bias names $key, which no tap or band matches" }
        }
        if {![dict size $residuals]} continue
        set total 0.0
        dict for {tap values} $residuals {
            lassign $values tree signoff bias
            set total [expr {$total + $signoff - $tree - $bias}]
        }
        set common [expr {$total / [dict size $residuals]}]
        lappend rows [format "      %-44s %8.1f  (taps' common gap)" $name $common]
        dict for {tap values} $residuals {
            lassign $values tree signoff bias
            set gap [expr {$signoff - $tree}]
            set shift [expr {$bias + $common}]
            set low  [expr {$least eq "-" ? "-" : $shift + $least}]
            set high [expr {$most eq "-" ? "-" : $shift + $most}]
            if {[row "  $tap" $tree $signoff $gap $shift $low $high 0.1] eq "FAIL"} { incr failed }
        }
        continue
    }

    set tree [figure tree $name]
    set signoff [figure signoff $name]
    if {$tree eq "" || $signoff eq ""} {
        problem "$name not read on both sides"
        continue
    }
    if {[row $name $tree $signoff [expr {$signoff - $tree}] $assumed $least $most] eq "FAIL"} { incr failed }
}

# ---- Report -----------------------------------------------------------------
set handle [open $report w]
puts $handle "# tree-to-sign-off gaps (ps) against tree_gap_bounds of $::env(SETTINGS)"
foreach source $sources { puts $handle "# read: $source" }
puts $handle [format "%-4s  %-44s %8s %8s %8s %8s  %s" "" quantity tree signoff gap assumed bound]
puts $handle [join $rows \n]
foreach text $problems { puts $handle "ERROR $text" }
set verdict [expr {$failed || [llength $problems] ? "FAIL" : "PASS"}]
puts $handle [format "tree gaps: %s, %d outside their bounds, %d unread" $verdict $failed [llength $problems]]
close $handle
puts [read [set handle [open $report]]]
close $handle
exit [expr {$verdict eq "PASS" ? 0 : 1}]
