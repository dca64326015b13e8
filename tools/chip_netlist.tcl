# Chip pad netlist

lassign $argv top core out
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "chip netlist: $top with $core as a box"

# Slow corner, pads last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

read_rtl -top $top -blackbox $core {*}$sources
synthesize
report_cell_usage
write_netlist -flat $out
puts "chip netlist: wrote $out"
