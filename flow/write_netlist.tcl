# ==============================================================================
# write_netlist.tcl : Verilog netlists of a layout stage
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage [setting_from_env NETLIST_STAGE 4_place]
load_stage $stage

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -remove_cells {TAPCELL*} [stage_file $stage v]

# ------------------------------------------------------------------------------
# Netlist for the comparison with the RTL
# ------------------------------------------------------------------------------

# The chains end on scan_out, which the RTL ties low. Those ports are taken
# off this copy only, and their drivers stay with their nets unread.
set removed_ports [setting_from_env REMOVED_PORTS scan_out]
set removed 0
foreach bterm [[block] getBTerms] {
    if {[lsearch -exact $removed_ports [regsub {\[\d+\]$} [$bterm getName] ""]] >= 0} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
write_verilog -remove_cells {TAPCELL*} [stage_file $stage function.v]
puts "netlist: [stage_file $stage v], and [stage_file $stage function.v] without $removed port bits"
