# Placed timing at the slow corner, hold at the fast one
source [file dirname [info script]]/common.tcl
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
open_stage $::env(INPUT)
estimate_parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "-placement"}]

set report $stage_dir/timing.rpt
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -path_group apb_clk -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -scenes slow -through [get_ports ras_ready] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

puts "setup at SS"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
puts "hold at FF"
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach group {core_clk apb_clk} {
    report_checks -path_delay max -scenes slow -path_group $group -format end -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
