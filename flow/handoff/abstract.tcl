source flow/common/load.tcl
flow_read_design

write_abstract_lef $::env(FLOW_ABSTRACT)
