# Extraction of the routed layout as sign-off extracts it

source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/$env(EXTRACT_STAGE).def

# Give the vias sign-off's resistance in ohms a cut
# The layout tool's own extraction gave the coupling capacitors of the hold paths so different a share that the
# crosstalk estimate on its parasitics lost a median 9 ps less on the paths that sign-off's parasitics put under the
# margin. The open extractor with the kit's rules and these cut resistances gives sign-off's parasitics.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$env(EXTRACT_STAGE).signoff.spef
puts "extract: wrote $build_dir/$env(EXTRACT_STAGE).signoff.spef"
