# Parasitics of a final layout

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set views $::env(VIEW_DIR)
file mkdir $views

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $level_dir/final/$level.def

# Give each via its resistance in ohms
# The platform's setRC.tcl sets them in kilohms, which extraction would take
# as ohms. It has no value for V9, which carries only the supplies, so V9
# takes that of V8.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one RC model
# The ASAP7 rules hold a single model, so the maximum and minimum RC corners
# are the same extraction and every timing corner takes it.
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $views/${level}_slow.spef
write_spef $spef
foreach corner {typical fast} {
    file copy -force $spef $views/${level}_$corner.spef
}
puts "extract: $level parasitics in $spef, with typical and fast the same"
