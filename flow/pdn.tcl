# Power grid stage
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps; the block is fed from its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [dict get $strap $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: own M5 straps across their M4 supply pins, joined to the core M6 straps
define_pdn_grid -name banks -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
lassign $bank_strap width spacing pitch offset
add_pdn_stripe -grid banks -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
save_stage pdn
