# ==============================================================================
# place.tcl : global placement, scan stitching, repair and legal placement
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage 3_pdn
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# scan_en is left alone here and gets its own tree by location once the flops
# are placed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Scan and repair buffers join the supply nets here.
global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_area place
report_timing_summary place
report_setup_by_unit place
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 4_place
