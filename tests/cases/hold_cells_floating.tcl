# ----------------------------------------------------------------------------
# hold_cells_floating.tcl: lane database with a floating delay cell
# ----------------------------------------------------------------------------
# A block named as the lane, with one hold buffer in front of a scan flop
# and one kit delay cell whose input is left unconnected. hold_cells.tcl
# must stop on the delay cell, not count it.

source flow/common/platform.tcl
read_physical

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip tiac_lane]
$block setDefUnits [[$db getTech] getDbUnitsPerMicron]

proc net {name} { odb::dbNet_create [ord::get_db_block] $name }
proc cell {master name} { odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name }

# ---- Ports ------------------------------------------------------------------
set ctl   [net ctl_valid]
set clock [net core_clk]
[odb::dbBTerm_create $ctl ctl_valid] setIoType INPUT
[odb::dbBTerm_create $clock core_clk] setIoType INPUT

# ---- Cells ------------------------------------------------------------------
set flop  [cell SDFHx1_ASAP7_75t_L capture_valid]
set hold  [cell BUFx2_ASAP7_75t_L hold1]
set delay [cell HB1xp67_ASAP7_75t_L delay_floating]
set held  [net hold_net1]
set open  [net delay_out]
[$hold findITerm A] connect $ctl
[$hold findITerm Y] connect $held
[$flop findITerm D] connect $held
[$flop findITerm CLK] connect $clock
[$delay findITerm Y] connect $open
[$flop findITerm SI] connect $open

write_db $::env(BUILD_DIR)/$::env(STAGE_OUT)
