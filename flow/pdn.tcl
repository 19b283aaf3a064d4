# Power grid: rails on M1 and M2, straps on M5 to M7 over cells and macros, mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set strap_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing of the
# deck, so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The SRAMs' supply pins are M4 bars across the whole macro; the M5 straps of the core
# grid pass over them and take vias down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cell -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
