# Parasitic extraction

# Extract the layout and write one SPEF a corner, PREFIX_CORNER.spef
# The kit's rules hold one nominal model, so the slow and fast files take its capacitance 12% up and down,
# as sign-off does, and keep its resistance.
proc write_corner_spefs {prefix} {
    file mkdir [file dirname $prefix]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef ${prefix}_typ.spef
    scale_spef ${prefix}_typ.spef ${prefix}_slow.spef 1.12
    scale_spef ${prefix}_typ.spef ${prefix}_fast.spef 0.88
    puts "extraction: wrote ${prefix}_slow.spef, _typ.spef and _fast.spef"
}

# Copy a SPEF with every capacitance scaled by one factor
proc scale_spef {source target factor} {
    set in [open $source]
    set out [open $target w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            regexp {^\S+} $line word
            switch -- $word {
                *CAP { set section $word }
                *CONN - *RES - *END { set section "" }
                *D_NET { set line [scale_last $line $factor] }
            }
        } elseif {$section ne "" && [string trim $line] ne ""} {
            set line [scale_last $line $factor]
        }
        puts $out $line
    }
    close $in
    close $out
}

# Scale the last number on a line, leaving the names before it as they are
proc scale_last {line factor} {
    if {![regexp {^(.*\s)(\S+)\s*$} $line -> head value] || ![string is double -strict $value]} {
        error "SPEF line without a value: $line"
    }
    return "$head[format %.6g [expr {$value * $factor}]]"
}
