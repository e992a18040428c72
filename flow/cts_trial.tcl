# ==============================================================================
# cts_trial.tcl : trial clock tree and clk_core insertion delay
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage 4_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is a mean over all layers, about 2.7
# times the resistance of M5. The trunk and branches run on M5 and M6, so the
# estimate takes those two.
set_wire_rc -clock -layers {M6 M5}

# Each clock gate is sized for the flops of its bank. The wrapper's ICGx2
# needs three buffer levels under a bank of 128 or more.
set gates 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set bank [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    foreach {limit size} $clock_gate_sizes {
        if {$bank <= $limit} {
            break
        }
    }
    $inst swapMaster [$db findMaster $size]
    incr gates
}
puts "tree: $gates clock gates sized for their banks"

clock_tree_synthesis \
    -root_buf     $clock_root \
    -buf_list     $clock_buffers \
    -apply_ndr    root_only \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# The latency of each flop's rising clock edge, midway between its early and
# late arrival. Clock gates and macros have no offset of their own planned yet,
# so every flop of the clock counts as unoffset here.
proc clock_latencies {clock} {
    set latencies {}
    set head "($clock ^) r "
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $latencies]
}

set latencies [clock_latencies $clock_port]
if {![llength $latencies]} {
    error "no latency found at the $clock_port flops"
}
set values  [lmap entry $latencies {lindex $entry 0}]
set count   [llength $values]
set mean    [expr {[tcl::mathop::+ {*}$values] / $count}]
set fastest [lindex $latencies 0]
set slowest [lindex $latencies end]

puts [format "tree: %s, %d flops, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock_port $count [lindex $fastest 0] $mean [lindex $slowest 0] \
    [expr {[lindex $slowest 0] - [lindex $fastest 0]}]]
puts [format "tree: earliest %s, latest %s" [lindex $fastest 1] [lindex $slowest 1]]
puts [format "tree: target %d ps at most, %s" $insertion_target \
    [expr {[lindex $slowest 0] <= $insertion_target ? "met" : "missed"}]]

# Latency by unit shows where the tree is deep
set by_unit [dict create]
foreach entry $latencies {
    dict lappend by_unit [unit_of [lindex $entry 1]] [lindex $entry 0]
}
dict for {unit unit_values} $by_unit {
    puts [format "tree: %-48s %6d flops, %6.1f to %6.1f ps" $unit [llength $unit_values] \
        [tcl::mathfunc::min {*}$unit_values] [tcl::mathfunc::max {*}$unit_values]]
}

# SRAM clock pins, for the offset schedule
foreach inst [concat [instances_of $wbuf_master] [instances_of $repack_master]] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            puts "tree: macro [get_full_name $pin] [string trim [lindex [split $text \n] 0]]"
        }
    }
}

report_clock_skew -clock $clock_port
report_clock_skew -clock $clock_port -hold

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_area cts_trial
report_timing_summary cts_trial
save_stage 5_cts_trial
