read_corner_parasitics $::env(RESULTS_DIR)/6_final.spef
set ::stage_name 6_final
source [file join [file dirname [file normalize [info script]]] stage_report.tcl]
