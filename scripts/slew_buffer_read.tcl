# ----------------------------------------------------------------------------
# slew_buffer_read.tcl: slew buffers of a routed level against their nets
# ----------------------------------------------------------------------------
# The top's slew buffers come from two repairs. The route stage names them
# slew_buffer<index><counter> and logs "slew: N nets buffered"; the repair
# on extracted wires names them slew_eco<index><counter> and logs one
# "slew eco: <net>, buffer at" line for each. The lane's route stage mends
# slew only through the design rule repair, whose buffers it lists by name
# in reports/route_repair_buffers.txt; the list must hold as many as the
# repair's table in the route log gives.
#
# A buffer fails when its centre stands more than 20 um outside the box of
# the other pins of its input and output nets. The read fails as well when
# the database, a log or a count can't be read or the counts disagree.
#
# The design rule repair of the placement and tree stages buffers nets too
# (load_slew, max_length and max_cap cells). Those buffers are measured
# and reported but not judged, since the limit is set for the slew repairs.
# In run 073, 267 of the engine top's 3,882 stood more than 20 um outside
# the box of their nets (up to 105.0 um), 33 of the derivative top's 2,678
# (up to 36.3 um) and none of the derivative lane's 13.

source flow/common/platform.tcl
source scripts/layout_read.tcl

set far 20.0

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "slew buffer read: no [string tolower $name] ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    }
    return $::env($name)
}

proc file_text {name} {
    set handle [open [input_file $name]]
    set text [read $handle]
    close $handle
    return $text
}

read_physical
read_db [input_file DATABASE]
set block [ord::get_db_block]
set out [open $::env(READ_OUT) w]

say "database $::env(DATABASE), level $::env(LEVEL)"

# ---- Counts from the logs ---------------------------------------------------
# Each family with the count that its repair logged
set families {}
if {$::env(LEVEL) eq "top"} {
    set text [file_text ROUTE_LOG]
    if {[llength [regexp -all -inline {slew: [0-9]+ nets buffered} $text]] != 1
        || ![regexp {slew: ([0-9]+) nets buffered} $text -> logged]} {
        error "slew buffer read: no single slew buffer count in $::env(ROUTE_LOG)"
    }
    dict set families slew_buffer $logged

    set text [file_text ECO_LOG]
    if {![regexp {slew eco: [0-9]+ nets over the limit \(before\)} $text]} {
        error "slew buffer read: the slew repair did not run in $::env(ECO_LOG)"
    }
    dict set families slew_eco [llength [regexp -all -line -inline {^slew eco: \S+, buffer at } $text]]
} else {
    # The design rule repair's table ends in a row "final | area | resized |
    # buffers | nets | remaining".
    set text [file_text ROUTE_LOG]
    set rows [regexp -all -line -inline {^\s*final\s*\|\s*[-+0-9.]+%\s*\|\s*[0-9]+\s*\|\s*([0-9]+)\s*\|} $text]
    if {[llength $rows] != 2} { error "slew buffer read: no single design repair table in $::env(ROUTE_LOG)" }
    set repaired [lindex $rows 1]
    set names [split [string trim [file_text REPAIR_LIST]] \n]
    say "route stage design repair: $repaired buffers in the log, [llength $names] in the list"
    if {[llength $names] != $repaired} {
        error "slew buffer read: the route stage's list holds [llength $names] buffers, its log $repaired"
    }
    set listed {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "slew buffer read: listed buffer $name is not in the database" }
        lappend listed $inst
    }
    dict set families route_repair $repaired
}

# ---- Buffers of each family -------------------------------------------------
# Each repair made its buffers in index order, so the database's instance
# ids give the index, which the name must begin with.
proc family {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $prefix* $name]} continue
        if {![regexp "^${prefix}\[0-9\]+\$" $name]} { error "slew buffer read: unparsed name $name" }
        lappend found [list [$inst getId] $inst]
    }
    set members [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
    set index 0
    foreach inst $members {
        if {![string match $prefix$index* [$inst getName]]} {
            error "slew buffer read: [$inst getName] is buffer $index by creation but its name says otherwise"
        }
        incr index
    }
    return $members
}

set total 0
set far_buffers {}
dict for {prefix logged} $families {
    if {$prefix eq "route_repair"} {
        set members $listed
    } else {
        set members [family $prefix]
    }
    say ""
    say "$prefix: [llength $members] in the database, $logged in the log"
    if {[llength $members] != $logged} {
        error "slew buffer read: the database holds [llength $members] $prefix buffers, the log $logged"
    }
    if {![llength $members]} continue
    say [format "%-3s %-20s %-20s %-16s %-24s %5s %-30s %8s %8s  %s" \
        idx name cell place drives loads fed_from to_load outside verdict]
    set index 0
    foreach inst $members {
        set place [box_center [$inst getBBox]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set outside [box_distance $place [buffer_nets_box $inst]]
        set loads [net_points $output $inst]
        set driver [net_driver $input]
        if {$driver ne ""} {
            set feeder "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
        } else {
            set feeder [join [lmap bterm [$input getBTerms] { $bterm getName }] ,]
        }
        set verdict near
        if {$outside > $far} {
            set verdict far
            lappend far_buffers [format "%s %.1f um" [$inst getName] $outside]
        }
        say [format "%-3d %-20s %-20s %7.2f,%-8.2f %-24s %5d %-30s %8.1f %8.1f  %s" \
            $index [$inst getName] [[$inst getMaster] getName] {*}$place \
            [plain [$output getName]] [llength $loads] $feeder \
            [nearest $place $loads] $outside $verdict]
        incr index
        incr total
    }
}

# ---- Design rule repair buffers ---------------------------------------------
set repair_count 0
set repair_far {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*/)?(load_slew|max_length|max_cap)[0-9]+$} [$inst getName]]} continue
    if {[info exists listed] && $inst in $listed} continue
    incr repair_count
    set outside [box_distance [box_center [$inst getBBox]] [buffer_nets_box $inst]]
    if {$outside > $far} { lappend repair_far [list [plain [$inst getName]] $outside] }
}
set repair_far [lsort -real -decreasing -index 1 $repair_far]
say ""
say "design rule repair buffers: $repair_count, [llength $repair_far] more than $far um outside the box of their nets (not judged)"
foreach entry $repair_far { say [format "    %-32s %8.1f" {*}$entry] }

# ---- Verdict ----------------------------------------------------------------
say ""
say "$total slew buffers, [llength $far_buffers] more than $far um outside the box of their nets"
close $out
if {[llength $far_buffers]} {
    error "slew buffer read: [join $far_buffers {, }] outside the box of their nets, more than $far um"
}
