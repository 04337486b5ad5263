# Floorplan stage: netlist, outline, macros, pins
source [file dirname [info script]]/common.tcl

foreach lef [all_lefs] {
    read_lef $lef
}
read_corner_libs
read_verilog $::env(INPUT)
link_design $design
bar_cells
read_sdc $sdc_file

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Rows stop a halo short of every macro, so that no cell abuts its pins or obstruction.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
