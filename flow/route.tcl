# ==============================================================================
# route.tcl : global route, repair, antenna check and detailed route
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

load_closing_stage 7_cts

# The detailed router's result depends on its thread count, so the stage
# always runs on eight.
set_thread_count 8

# ------------------------------------------------------------------------------
# Macro pin access
# ------------------------------------------------------------------------------

# A macro pin narrower than the M3 pitch is reached by a via on an M3 track
# inside it. Where that track runs next to the pin's inner edge, the via
# comes too close to the macro's M4 supply stripes, and the router left 637
# spacing faults at the repack macros that face east. Such a macro moves
# towards its pins, by less than a pitch, until a track lies on the pins'
# outer edge. Moving that way keeps it clear of a macro at its back.
set m3_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_offset m3_count m3_pitch
foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set edges {}
    set narrow 0
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin dx] < $m3_pitch} {
            set narrow 1
        }
        lappend edges [expr {[$pin xMax] > $middle ? [$pin xMax] : [$pin xMin]}]
    }
    if {!$narrow} {
        continue
    }
    set edge [lindex [lsort -integer $edges] [expr {[llength $edges] / 2}]]
    set shift [expr {($m3_offset - $edge) % $m3_pitch}]
    if {$edge < $middle && $shift > 0} {
        set shift [expr {$shift - $m3_pitch}]
    }
    if {abs($shift) < 2} {
        continue
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    puts [format "route: %s moved %.3f um to put its pins on the M3 tracks" [$inst getName] [um $shift]]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $tree_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on overflow, which ends the
# stage before detailed routing.
global_route -congestion_report_file [stage_file 8_route congestion.rpt]
estimate_parasitics -global_routing
report_clock_tree groute
report_scenes groute_before_repair

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------

set setup_margin [setting_from_env ROUTE_SETUP_MARGIN 15]
set hold_margin  [setting_from_env ROUTE_HOLD_MARGIN 10]

global_route -start_incremental
repair_design_free_scan_en
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes groute
report_setup_by_unit groute

# Detailed routing starts only when setup is within reach of the period.
set wns_floor [setting_from_env ROUTE_WNS_FLOOR -30]
set wns [sta::time_sta_ui [sta::worst_slack_scene [lindex [get_scenes func_SS] 0] max]]
if {$wns < $wns_floor} {
    error [format "setup WNS %.1f ps at global route is below %.1f ps, so detailed routing is not started" $wns $wns_floor]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check finds nothing to repair. It stays, to catch a changed LEF.
set antenna_file [stage_file 8_route antenna.rpt]
if {[check_antennas -report_file $antenna_file] > 0} {
    error "antenna violations at global route, see $antenna_file"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_file [stage_file 8_route drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
if {[check_antennas -report_file $antenna_file] > 0} {
    error "antenna violations after detailed routing, see $antenna_file"
}

# Extraction drops the router's patches, so the stage is written first.
save_stage 8_route

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $drc_file]} {
    set report [open $drc_file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
puts "route: $violations router violations"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes {func shift}
report_clock_tree route
report_area route
report_scenes route
report_timing_summary route
report_setup_by_unit route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
