# ----------------------------------------------------------------------------
# grid.tcl: lane power grid, M1/M2 rails to M6 pins
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_db $build/3_pins.odb

# ---- Connections ------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid --------------------------------------------------------------
# M5 straps down to the rails, M6 straps on top as the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- SRAM grid --------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro pick them up and reach the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $capture_master $bank_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.600
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build/4_grid.odb
