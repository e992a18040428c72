# ==============================================================================
# groute.tcl : global route and congestion of the trial tree layout
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage 5_cts_trial
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is accepted here so that the report shows where it stands.
set congestion_file [stage_file 6_groute congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion_file

# ------------------------------------------------------------------------------
# Congestion by region
# ------------------------------------------------------------------------------

# Each marker of the report is one crowded gcell. They are counted by sixth of
# the strip and by band: the north and south tiles and the centre band between
# the write buffers.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set wbuf_height [um [[[ord::get_db] findMaster $wbuf_master] getHeight]]
set hot_spots [dict create]
set markers 0
if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    while {[gets $report line] >= 0} {
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set sixth [expr {min(5, max(0, int(6 * ($x - $core_x0) / ($core_x1 - $core_x0))))}]
        if {$y > $core_y1 - $wbuf_height} {
            set band north
        } elseif {$y < $core_y0 + $wbuf_height} {
            set band south
        } else {
            set band centre
        }
        dict incr hot_spots "sixth $sixth, $band"
        incr markers
    }
    close $report
}
puts "congestion: $markers crowded gcells"
foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $hot_spots] {
    puts [format "congestion: %-20s %6d" $region $count]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_area groute
report_timing_summary groute
report_setup_by_unit groute
save_stage 6_groute
