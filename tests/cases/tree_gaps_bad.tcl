# ----------------------------------------------------------------------------
# tree_gaps_bad.tcl: top settings with one tree gap bound wrong
# ----------------------------------------------------------------------------
# The level's settings (LEVEL_SETTINGS) with the lanes' most gap toward S2
# given in ns instead of ps, which tree_gaps_verdict.tcl must refuse.

source $::env(LEVEL_SETTINGS)

dict set tree_gap_bounds lanes_after_s2_ss [list 7.0 -3.0 [expr {$lane_lead / 1000.0}]]
