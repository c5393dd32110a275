# Netlist of a stage's database, without the physical-only cells
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(NETLIST_DB)
write_verilog -remove_cells [list $tap_master] $::env(NETLIST_OUT)
