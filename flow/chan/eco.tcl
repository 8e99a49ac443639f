set ::env(FLOW_SETTINGS) flow/chan/settings.tcl
source flow/common/eco.tcl
