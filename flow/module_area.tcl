# Cell area of one unit synthesized as its own top (yosys -c flow/module_area.tcl, TOP=ctd_alloc).
# It serves the outline's estimate of the final drop's extra allocator logic.
yosys -import
source [file dirname [info script]]/settings.tcl

set out_dir $::env(STAGE_DIR)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $design}]
set slow_libs [cell_libs SS]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
set lib_args [concat {*}[lmap lib $slow_libs { list -liberty $lib }]]

foreach lib [macro_libs] {
    read_liberty -lib $lib
}
read_liberty -lib -ignore_miss_func {*}$slow_libs
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach name $macro_masters {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

synth -flatten -top $top -noabc
dfflibmap -liberty [lsearch -inline $slow_libs *SEQ*] {*}$dont_use_args
opt
setundef -zero
abc -D $clock_period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args
opt_clean -purge
tee -o $out_dir/$top.txt stat {*}$lib_args
