set ::env(FLOW_SETTINGS) flow/top/settings.tcl
source flow/top/reports.tcl
source flow/common/eco.tcl
