# Routes a copy of a stage's database without timing, with the flow's own
# router settings, and prints how full its tightest area is against what
# detailed routing fills with ease (GRT-9041). The database is not changed.
read_db $::env(MARGIN_DB)
source [file join [file dirname [file normalize [info script]]] .. flow fastroute.tcl]
if {![check_routability]} { puts "route margin: the copy does not route clean" }
