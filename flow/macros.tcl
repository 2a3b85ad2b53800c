source $::env(FLOORPLAN_OUT)/macros.tcl
