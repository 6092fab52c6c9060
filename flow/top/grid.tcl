# ----------------------------------------------------------------------------
# grid.tcl: top power grid, bands to an M8/M9 mesh, lanes from M6
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_db $build/3_pins.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid --------------------------------------------------------------
# Rails and M5/M6 straps feed the bands, M7 straps join them to the mesh.
# The vias above M6 get a cut pitch of their own, since the default arrays
# break the deck's V6 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.80 -offset 1.000
add_pdn_stripe  -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.000
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Lane grid --------------------------------------------------------------
# The lanes' supply pins are M6 straps: the top's M7 straps cross them.
# Each lane draws about 50 mA, which reaches its M6 straps through these
# crossings. At a pitch of 10.8 um the drop to the lanes was 2.27%, with
# about 7 mV along the lanes' M6 straps, 5 mV in the M8 mesh and 4 mV in
# the M7 straps, so the M7 straps over the lanes and the M8/M9 mesh, which
# carries no signals, are twice as dense.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [list $lane_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe  -grid lanes -layer M7 -width 0.544 -spacing 0.224 -pitch 5.40 -offset 1.000
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

write_db $build/4_grid.odb
