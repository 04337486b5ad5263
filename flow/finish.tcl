# Fill and the final database, DEF and netlist
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
open_stage $::env(INPUT)

# Fill of each flavour that the ECO brought in: the placer fills next to a cell only with its
# own implant (DPL-0050 otherwise).
set fillers $fill_cells
foreach flavour $swap_flavours {
    foreach filler $fill_cells {
        set twin [string map [list _ASAP7_75t_L _ASAP7_75t_$flavour] $filler]
        if {[[ord::get_db] findMaster $twin] ne "NULL"} { lappend fillers $twin }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_pg.v
