foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)
save_image -resolution 0.05 $::env(FLOW_PICTURE)
