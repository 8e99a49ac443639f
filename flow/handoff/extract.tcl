source flow/common/load.tcl
flow_read_design

# wire models as in the final stage
flow_set_rc

# the kit's extraction rules hold a single model, so every corner is extracted with model 0
define_process_corner -ext_model_index 0 $::env(FLOW_CORNERS)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
