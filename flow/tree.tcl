# Clock tree stage: the tree alone, with the banks' clock pins left open
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
open_stage $::env(INPUT)

# The banks' clock pins leave the net before the tree is built. Otherwise the builder puts them on
# a macro tree of their own that arrives well before the registers, and hold repair pays for it.
set open_pins 0
foreach master $macro_masters {
    foreach inst [macro_instances $master] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" ||
                [lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0} {
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                incr open_pins
            }
        }
    }
}
puts "bank clock pins taken off the tree: $open_pins"

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -root_buf $clock_root_buffer -buf_list $clock_buffers
source $flow_dir/restitch.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
save_stage tree

