# Core partition synchronizer list

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl

# Read the RTL with its hierarchy, kit cells and SRAMs as boxes
foreach file $liberty(slow) {
    yosys read_liberty -lib $file
}
yosys read_slang --keep-hierarchy --top $design {*}$::env(LAYOUT_RTL)
yosys hierarchy -top $design
yosys flatten

# Write one line for each instance of a synchronizer wrapper: module and path
# Each flattened instance leaves a scope cell that names its module, uniquified as MODULE$PATH.
set output $::env(SYNCHRONIZERS)
set file [open $output.new w]
set total 0
dict for {module stages} $scan_synchronizers {
    yosys select -write $output.$module t:\$scopeinfo a:module=$module a:module=$module\$* %u %i
    set channel [open $output.$module]
    set count 0
    while {[gets $channel line] >= 0} {
        if {$line eq ""} continue
        puts $file "$module [lindex [split $line /] end]"
        incr count
    }
    close $channel
    file delete $output.$module
    puts "synchronizers: $count of $module"
    incr total $count
}
close $file
if {!$total} {
    error "no synchronizer wrapper found in $design"
}
file rename -force $output.new $output
