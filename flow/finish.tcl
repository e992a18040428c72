# ==============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

load_closing_stage 9_eco

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can come too close to
# the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# The sign-off configuration reads final.def, which points at this stage.
save_stage 10_final
set final_def [file join $build_dir final.def]
file delete $final_def
file link -symbolic $final_def [file tail [stage_file 10_final def]]

write_verilog -remove_cells {FILLER* TAPCELL*} [stage_file 10_final v]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has a single set of extraction rules, so every corner has the same
# parasitics. Each corner's name links to the one file, so that views and
# checks can ask for a corner by name.
set spef_file [stage_file 10_final spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner {SS TT FF} {
    set link [stage_file 10_final $corner.spef]
    file delete $link
    file link -symbolic $link [file tail $spef_file]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

read_spef $spef_file
read_modes {func shift}
report_clock_tree final
report_area final
report_scenes final
report_timing_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators
