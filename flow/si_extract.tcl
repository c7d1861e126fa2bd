# Crosstalk ECO extraction

# Read the round's DEF
# It is extracted in OpenROAD, as sign-off extracts it, because the layout
# tool's own extraction held half the coupling capacitance on the same kind
# of wires.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Give each via its resistance in ohms
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "si: parasitics of $::env(DEF) in $::env(SPEF)"
