# Core partition scan chains

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/scan.tcl

open_stage global_place

# Stitch by location, with the synchronizers found in the RTL
set chains [scan_stitch $scan_in_ports $scan_out_ports $scan_band $build_dir/synchronizers.txt]

# Record the chains
set file [open $build_dir/scan_chains.txt w]
puts $file "chain flops lockups cycles first last"
foreach chain $chains {
    puts $file $chain
}
close $file

# Record every flop's place in its chain, from scan_in on, for the tester's patterns
set file [open $build_dir/scan_order.txt w]
puts $file "chain position flop"
dict for {chain names} $::scan_order {
    set position 0
    foreach name $names {
        puts $file [list $chain $position $name]
        incr position
    }
}
close $file

# Supply pins of the new cells
global_connect

check_constrained
check_supplies placed

save_stage scan_stitch
