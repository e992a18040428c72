# ==============================================================================
# eco1_route.tcl : repair and route of the channel-enable ECO
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] eco1_common.tcl]

set stage 12_eco1_route
load_closing_stage 11_eco1_netlist

# The detailed router's result depends on its thread count, so the stage
# always runs on eight.
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $tree_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# What the repairs leave alone
# ------------------------------------------------------------------------------

# The clock networks stay as released: their cells and nets are under
# dont_touch, with the select inverters of the clock muxes, and setup repair
# skips its last pass, which may change a tree. The database's own dont_touch
# flag does not hold the resizer, so the timer's is set, on the spare cells
# too. Setup repair only sizes cells and adds buffers, so that the released
# logic keeps its gates, and only new and resized cells are legalized.
set clock_cells [clock_network_instances]
set held_cells [dict keys $clock_cells]
set held_nets {}
dict for {name inst} $clock_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend held_nets [$net getName]
        } elseif {![string match ICG* [[$inst getMaster] getName]] && [driver_of $net] ne ""} {
            lappend held_cells [[[driver_of $net] getInst] getName]
        }
    }
}
set_dont_touch [get_cells [lsort -unique $held_cells]]
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells spare_*]
protect_port_buffers
puts "eco: [llength [lsort -unique $held_cells]] cells and [llength $held_nets] nets of the clock networks held"

# ------------------------------------------------------------------------------
# Global route and reports
# ------------------------------------------------------------------------------

global_route -congestion_report_file [stage_file $stage congestion.rpt]
estimate_parasitics -global_routing
report_eco_figures eco1_groute_before

# Only what fails is repaired at global route, with no margin, since the
# released layout met every margin on extracted wires and global-route
# estimates read its near paths as failing: with the released stage's 15 ps,
# setup repair resized 9,832 cells of the 1.25 GHz grade.
set setup_margin [setting_from_env ECO_SETUP_MARGIN 0]
set setup_failing [expr {[worst_slack_of func_SS max] < 0}]
set hold_failing 0
foreach scene [get_scenes] {
    if {[worst_slack_of [get_name $scene] min] < 0} {
        set hold_failing 1
    }
}

set before [placement_snapshot]
global_route -start_incremental
repair_design_free_scan_en
if {$setup_failing} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -sequence {size buffer vt_swap}
}
if {$hold_failing} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_last_gasp -skip_cell_moves
}
legalize_changed $before
remove_changed_wires $before
global_route -end_incremental
estimate_parasitics -global_routing
report_eco_figures eco1_groute

# Detailed routing starts only when setup is within reach of the period.
set wns_floor [setting_from_env ROUTE_WNS_FLOOR -30]
set wns [sta::time_sta_ui [sta::worst_slack_scene [lindex [get_scenes func_SS] 0] max]]
if {$wns < $wns_floor} {
    error [format "setup WNS %.1f ps at global route is below %.1f ps, so detailed routing is not started" $wns $wns_floor]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_file [stage_file $stage drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
set violations [count_violations $drc_file]
puts "eco: $violations router violations"

# Extraction drops the router's patches, so the stage is written first.
save_stage $stage

# ------------------------------------------------------------------------------
# Repair on the routed layout
# ------------------------------------------------------------------------------

# As in the released flow, hold counts as failing below its margin on the
# extracted wires, and a second round repairs and routes again. The router
# puts back the patches that extraction dropped, as in the released stage.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes {func shift}
report_scenes eco1_route_first
set eco_hold_margin [setting_from_env ECO_HOLD_MARGIN 5]
set setup_failing [expr {[worst_slack_of func_SS max] < 0}]
set hold_failing 0
foreach scene [get_scenes] {
    if {[worst_slack_of [get_name $scene] min] < $eco_hold_margin} {
        set hold_failing 1
    }
}
if {$setup_failing || $hold_failing || $violations} {
    set before [placement_snapshot]
    global_route -start_incremental
    if {$setup_failing} {
        repair_timing -setup -setup_margin 0 -skip_last_gasp -sequence {size buffer vt_swap}
    }
    if {$hold_failing} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_last_gasp -skip_cell_moves
    }
    legalize_changed $before
    remove_changed_wires $before
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_violations $drc_file]
    puts "eco: $violations router violations after the second round"
    save_stage $stage
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes {func shift}
report_eco_figures eco1_route
report_area eco1_route
report_timing_summary eco1_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations} {
    error "$violations router violations are left, see $drc_file"
}
