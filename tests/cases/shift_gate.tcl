# The hand-off's shift-mode check on one clock gate and a two-flop chain. With scan_en held at 1
# the chain must be reported; with the gates opened the same way as the hand-off, nothing.
source flow/common.tcl
foreach lef [lrange [all_lefs] 0 1] {
    read_lef $lef
}
foreach lib [cell_libs FF] {
    read_liberty $lib
}
read_verilog tests/cases/shift_gate.v
link_design shift_gate

create_clock -name core_clk -period 10000 [get_ports clk]
set_input_delay 100 -clock core_clk [get_ports {enable scan_en scan_in d}]
set_output_delay 100 -clock core_clk [get_ports {q q2}]
set_case_analysis 1 [get_ports scan_en]

set held [setup_problems]
puts "scan_en held:\n$held"
open_shift_gates
set opened [setup_problems]
puts "gates opened:\n[expr {$opened eq "" ? "clean" : $opened}]"
report_checks -path_delay min -to f2/SI -format end

if {$held eq "" || ![string match "*f2/SI*" $held]} {
    puts "shift-gate-test FAIL: the check passed a chain behind a held clock gate"
    exit 1
}
if {$opened ne ""} {
    puts "shift-gate-test FAIL: the check still reports the chain with the gates opened"
    exit 1
}
puts "shift-gate-test PASS: a held gate fails the check, an opened one passes"
