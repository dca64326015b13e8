# Netlist for the equivalence check

read_db $::env(EQUIV_DB)

# Take the scan outputs off, as the reference has them removed
set block [ord::get_db_block]
foreach name $::env(EQUIV_REMOVE) {
    foreach bterm [$block getBTerms] {
        if {[string match "$name\\\[*" [$bterm getName]] || [$bterm getName] eq $name} {
            puts "equiv netlist: removing port [$bterm getName]"
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog $::env(EQUIV_OUT)
puts "equiv netlist: wrote $::env(EQUIV_OUT)"
