source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/eco_room.tcl
