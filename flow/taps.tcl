# Tap and end cap stage
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$vt -endcap_master TAPCELL_ASAP7_75t_$vt \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
save_stage taps
