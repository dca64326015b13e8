# Chip ECO start for sign-off

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl

# Load the start's DEF with the kit's and the start partition's LEFs
foreach lef [list $tech_lef $cell_lef $io_lef $bondpad_lef $core_lef] {
    read_lef $lef
}
read_def $::env(START_DEF)

# Write it in the schema that sign-off reads
write_db $::env(START_OUT)
set block [ord::get_db_block]
puts "eco start: [llength [$block getInsts]] instances and [llength [$block getNets]] nets of $::env(START_DEF) in $::env(START_OUT)"
