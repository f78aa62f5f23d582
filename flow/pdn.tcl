# ==============================================================================
# pdn.tcl : power grid
# ==============================================================================
# The top level has its own power grid
if {$::env(LEVEL) eq "cauca_mshr"} {
    source flow/top_pdn.tcl
    exit
}

source flow/open.tcl
read_db $build/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing $strap_spacing_m5 \
    -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing $strap_spacing_m6 \
    -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, reached from the core
# grid's M5 straps that pass over it.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x28} \
    -halo $sram_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies

write_db $build/2_3_pdn.odb
