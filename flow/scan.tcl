# Scan stage: every plain flop becomes its scan twin. SE pins stay open until stitch.tcl
# (after global placement) drives them from scan_en through a placed buffer tree, because
# repair re-estimates a 23,000-pin net after every flop it resizes.
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# Flops, swapped by hand because swapMaster wants the same pins
set twins {}
foreach {plain scan} $scan_flops {
    dict set twins ${plain}_ASAP7_75t_$vt [$db findMaster ${scan}_ASAP7_75t_$vt]
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [pin_net $inst $pin]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $name] $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    incr swapped
}

# Flops that were left plain have no scan twin.
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match D?Lx* $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 10]"
}

# Clock gates whose enable synthesis tied high are bypassed, because OpenSTA passes no clock
# edge through an ICG with ENA held at 1 and would leave its flops untimed.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} continue
    set tied 0
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$gated getITerms] {
        $iterm disconnect
        $iterm connect $clock
    }
    odb::dbNet_destroy $gated
    incr bypassed
}

global_connect
puts "scan: $swapped flops swapped, $bypassed clock gates with a tied enable bypassed"
save_stage scan
