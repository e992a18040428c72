# ==============================================================================
# eco.tcl : last setup, hold and offset repairs on the routed layout
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

load_closing_stage 8_route
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $tree_layers
set db [ord::get_db]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes {func shift}
report_scenes eco_before
report_clock_tree eco_before

# ------------------------------------------------------------------------------
# What is left
# ------------------------------------------------------------------------------

set hold_margin      [setting_from_env ECO_HOLD_MARGIN 5]
set offset_tolerance 10.0
set sram_sizes       {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                      BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

proc worst_slack_of {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [lindex [get_scenes $scene] 0] $side]]
}

# Hold counts as failing below its margin, because flat timing at the top
# reads hold inside a block a few ps worse than the block alone.
set setup_failing [expr {[worst_slack_of func_SS max] < 0}]
set hold_failing 0
foreach scene [get_scenes] {
    if {[worst_slack_of [get_name $scene] min] < $hold_margin} {
        set hold_failing 1
    }
}
set offsets_off {}
foreach entry [scheduled_offsets func_SS] {
    lassign $entry pin name target offset
    if {abs($offset - $target) > $offset_tolerance} {
        lappend offsets_off $entry
    }
}
set bare_ports [llength [lsearch -all -exact -index 1 [port_cells] ""]]
foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set slew_failing [expr {[sta::max_slew_check_slack] < 0}]
read_modes {func shift}
puts [format "eco: setup %s, hold %s, slew %s, %d ports without a buffer, %d SRAM offsets over %.0f ps from their target" \
    [expr {$setup_failing ? "failing" : "met"}] [expr {$hold_failing ? "failing" : "met"}] \
    [expr {$slew_failing ? "failing" : "met"}] $bare_ports [llength $offsets_off] $offset_tolerance]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Every instance's master and place before the edits, to find the nets whose
# wires must go.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

if {$setup_failing || $hold_failing || $slew_failing || $bare_ports || [llength $offsets_off]} {
    set before [placement_snapshot]
    global_route -start_incremental
    buffer_bare_ports
    if {$slew_failing} {
        repair_design_free_scan_en -slew_margin 10
    }

    # An SRAM clock buffer is resized until its pin is nearest its target
    foreach entry $offsets_off {
        lassign $entry pin name target offset
        set iterm [[[block] findInst [file dirname $pin]] findITerm [file tail $pin]]
        set buffer [[driver_iterm [$iterm getNet]] getInst]
        unset_dont_touch [get_cells [$buffer getName]]
        set best [list [[$buffer getMaster] getName] [expr {$offset - $target}]]
        foreach size $sram_sizes {
            $buffer swapMaster [$db findMaster $size]
            set error [expr {[lindex [lsearch -exact -inline -index 0 [scheduled_offsets func_SS] $pin] 3] - $target}]
            if {abs($error) < abs([lindex $best 1])} {
                set best [list $size $error]
            }
        }
        $buffer swapMaster [$db findMaster [lindex $best 0]]
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "eco: %s %s, error %.1f ps" $pin [lindex $best 0] [lindex $best 1]]
    }

    if {$setup_failing} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_failing} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement

    # The wires of every net on a new, moved or resized instance are removed,
    # so that the router joins them again.
    set touched [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc [stage_file 9_eco drc.rpt] -verbose 1
}

# Extraction drops the router's patches, so the stage is written first.
save_stage 9_eco

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes {func shift}
report_clock_tree eco
report_area eco
report_scenes eco
report_timing_summary eco
