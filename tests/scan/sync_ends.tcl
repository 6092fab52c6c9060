# ----------------------------------------------------------------------------
# sync_ends.tcl: planted chains ending on synchronizer first stages
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]
source flow/common/sync_stages.tcl

read_physical
read_db $build/$::env(STAGE_IN)

set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
if {![llength $flops]} { error "no scan flops in $::env(STAGE_IN)" }

# ---- Rule against the netlist -----------------------------------------------
check_sync_count $flops $build/synth.v $design $sync_first_stages

# ---- Planted chains ---------------------------------------------------------
# Each first stage is planted at the end of a chain of ten other flops and
# then at its start. The end check must refuse all of them and pass the ten
# flops alone.
set stages [lmap inst $flops { if {![sync_first [$inst getName]]} continue; set inst }]
set others [lrange [lmap inst $flops { if {[sync_first [$inst getName]]} continue; set inst }] 0 9]
check_chain_ends 9 $others

set planted 0
set passed {}
foreach stage $stages {
    foreach order [list [concat $others [list $stage]] [concat [list $stage] $others]] {
        incr planted
        if {[catch {check_chain_ends 9 $order} message]} {
            if {![string match "chain 9 ends on *, a synchronizer's first stage" $message]} { error "unexpected refusal: $message" }
        } else {
            lappend passed "[$stage getName] at [expr {$stage eq [lindex $order 0] ? "the start" : "the end"}]"
        }
    }
}
foreach entry $passed { puts "not refused: a chain with $entry" }
puts "sync ends: [expr {$planted - [llength $passed]}] of $planted planted chains refused"
if {[llength $passed] || !$planted} { error "the end check let [llength $passed] of $planted planted chains pass" }
