# GSU parasitic extraction

source [file dirname [info script]]/finish.tcl
load_finish_stage $::env(EXTRACT_DB) 1

# Extract the routed wires at the rules' one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path $::env(EXTRACT_SPEF)]
puts "wrote [stage_path $::env(EXTRACT_SPEF)]"
