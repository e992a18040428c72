# ==============================================================================
# closing.tcl : corners, modes and clock reports after placement
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

# Setup is judged at SS and hold at SS and FF, in both signed-off modes. The
# SRAMs have a typical view only, which serves every corner.
set timing_corners {SS FF}
set sdc_of_mode    [dict create \
    func  $sdc_file \
    shift [setting_from_env SDC_SHIFT $repo_dir/constraints/cfu_shift.sdc]]
set offsets_file   [setting_from_env CLOCK_OFFSETS $repo_dir/doc/clock_offsets.csv]

# Clock nets keep off M4, whose resistance is 1.7 times that of M6. At
# global route the tree came out 30 ps earlier without it.
set tree_layers    M5-M7

proc corner_lib_files {corner} {
    set files {}
    foreach flavour $::vt_flavours {
        set vt [dict get $::vt_names $flavour]
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
        }
        lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $::platform_dir/lib/NLDM/$::wbuf_master.lib
    lappend files $::platform_dir/lib/NLDM/$::repack_master.lib
    return $files
}

# The slow corner is read first, so that it gives the cells their pins.
proc read_corner_libraries {} {
    set done {}
    foreach corner $::timing_corners {
        foreach lib [corner_lib_files $corner] {
            if {$lib ni $done} {
                read_liberty $lib
                lappend done $lib
            }
        }
    }
}

# Each mode gets a scene at each corner, named MODE_CORNER. The SDC of a mode
# is read again whenever the tree changes, so that the port delays follow it.
# The scenes come first, because the SDC measures the clock arrival in them.
proc read_modes {modes} {
    foreach mode $modes {
        set_mode $mode
        foreach corner $::timing_corners {
            if {"${mode}_$corner" ni [lmap scene [get_scenes] {get_name $scene}]} {
                define_scene ${mode}_$corner -mode $mode -liberty [corner_lib_files $corner]
            }
        }
        require_file [dict get $::sdc_of_mode $mode]
        read_sdc [dict get $::sdc_of_mode $mode]
    }
    set_mode func
}

proc load_closing_stage {stage {modes {func shift}}} {
    require_file [stage_file $stage odb]
    read_corner_libraries
    read_db [stage_file $stage odb]
    set ::clock_tree_built 1
    read_modes $modes
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

# scan_en is a constant in both modes, so the timer gives its buffer tree no
# slew, while sign-off measured 384 ps there against a limit of 320. Slew is
# repaired with the constant lifted, and the constraints are read again.
proc repair_design_free_scan_en {args} {
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design {*}$args
    read_modes {func shift}
}

# The buffer or inverter between each port and the logic. Repairs may take
# such a buffer out for speed, and sign-off wants one at every port that
# switches. The clock ports feed their muxes directly, so that nothing adds
# to the insertion, and scan_mode is held in both modes.
set unbuffered_ports {clk_core clk_reg scan_mode}

proc port_cells {} {
    set cells {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::unbuffered_ports} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend cells [list $bterm [[lindex $iterms 0] getInst]]
        } else {
            lappend cells [list $bterm ""]
        }
    }
    return $cells
}

proc protect_port_buffers {} {
    foreach entry [port_cells] {
        lassign $entry bterm inst
        if {$inst ne ""} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# Each port without a buffer of its own gets one beside its pin
proc buffer_bare_ports {} {
    set added 0
    foreach entry [port_cells] {
        lassign $entry bterm inst
        if {$inst ne ""} {
            continue
        }
        set box [$bterm getBBox]
        set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $::port_buffer \
            -buffer_name port_buffer -net_name port_buffer_net \
            -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
        set_dont_touch $buffer
        puts "ports: [$bterm getName] takes a buffer"
        incr added
    }
    return $added
}
set port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Offset schedule
# ------------------------------------------------------------------------------

# Rows of the schedule: name, clock pins (a pattern), path served, target in ps
proc read_offset_schedule {} {
    require_file $::offsets_file
    set rows {}
    set file [open $::offsets_file]
    gets $file header
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [csv_fields $line]
        if {[llength $fields] != 4} {
            error "bad row in $::offsets_file: $line"
        }
        lappend rows $fields
    }
    close $file
    return $rows
}

proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    foreach char [split $line ""] {
        if {$char eq "\""} {
            set quoted [expr {!$quoted}]
        } elseif {$char eq "," && !$quoted} {
            lappend fields [string trim $field]
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields [string trim $field]
    return $fields
}

# A row names one pin, or a group of them with every index written as [*].
proc scheduled_target {pin_name schedule} {
    set plain [string map {\\ ""} $pin_name]
    regsub -all {\[\d+\]} $plain {[*]} folded
    foreach row $schedule {
        lassign $row name pins path target
        if {$pins eq $plain || $pins eq $folded} {
            return [list $name $target]
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# The latency of a pin's rising clock edge in a scene, midway between its early
# and late arrival, or an empty string where the clock does not reach it.
proc pin_latency {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# {latency pin_name} of the rising-edge registers of a clock, macros left out
proc register_latencies {clock scene} {
    set macros [dict create]
    foreach inst [[block] getInsts] {
        if {[is_macro $inst]} {
            dict set macros [string map {\\ ""} [$inst getName]] 1
        }
    }
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set latency [pin_latency $pin $scene $clock]
        if {$latency ne ""} {
            lappend latencies [list $latency [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $latencies]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [concat [instances_of $::wbuf_master] [instances_of $::repack_master]] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers on clk_core port paths, which the port budgets count from
proc port_register_pins {} {
    set inputs  [get_ports -filter "direction == input"  {d2d_* ch*}]
    set outputs [get_ports -filter "direction == output" {d2d_* ch*}]
    set names {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $pin is_port]} {
            continue
        }
        dict set names [get_full_name $cell] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    return [dict keys $names]
}

# Offset of every scheduled SRAM clock pin in a scene, as {pin name target
# offset}, against the mean of the unoffset registers
proc scheduled_offsets {scene {clock clk_core}} {
    set schedule [read_offset_schedule]
    set unoffset {}
    foreach entry [register_latencies $clock $scene] {
        if {![llength [scheduled_target [lindex $entry 1] $schedule]]} {
            lappend unoffset [lindex $entry 0]
        }
    }
    set mean [mean_of $unoffset]
    set offsets {}
    foreach pin [macro_clock_pins] {
        set entry [scheduled_target $pin $schedule]
        set latency [pin_latency [get_pins $pin] $scene $clock]
        if {[llength $entry] && $latency ne ""} {
            lappend offsets [list $pin {*}$entry [expr {$latency - $mean}]]
        }
    }
    return $offsets
}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Insertion and spread at the unoffset registers, the window of the port
# registers and each scheduled offset, at both corners in functional mode.
proc report_clock_tree {stage {clock clk_core}} {
    set schedule [read_offset_schedule]
    set port_cells [port_register_pins]
    foreach corner $::timing_corners {
        set scene func_$corner
        set unoffset {}
        set by_name [dict create]
        foreach entry [register_latencies $clock $scene] {
            lassign $entry latency name
            if {[llength [scheduled_target $name $schedule]]} {
                continue
            }
            lappend unoffset $latency
            dict set by_name [file dirname $name] $latency
        }
        if {![llength $unoffset]} {
            error "no latency found at the $clock registers in $scene"
        }
        set mean [mean_of $unoffset]
        set low  [tcl::mathfunc::min {*}$unoffset]
        set high [tcl::mathfunc::max {*}$unoffset]
        puts [format "%s clock %s %s: %d unoffset registers, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
            $stage $clock $corner [llength $unoffset] $low $mean $high [expr {$high - $low}]]

        set port_latencies {}
        foreach cell $port_cells {
            if {[dict exists $by_name $cell]} {
                lappend port_latencies [dict get $by_name $cell]
            }
        }
        if {[llength $port_latencies]} {
            set port_mean [mean_of $port_latencies]
            set window [expr {max([tcl::mathfunc::max {*}$port_latencies] - $port_mean, \
                                  $port_mean - [tcl::mathfunc::min {*}$port_latencies])}]
            puts [format "%s clock %s %s: %d port registers, mean %.1f ps, farthest %.1f ps from it" \
                $stage $clock $corner [llength $port_latencies] $port_mean $window]
        }

        foreach pin [macro_clock_pins] {
            set latency [pin_latency [get_pins $pin] $scene $clock]
            set entry [scheduled_target $pin $schedule]
            if {$latency eq ""} {
                puts [format "%s offset %s %s: no clock" $stage $corner $pin]
            } elseif {[llength $entry]} {
                lassign $entry name target
                puts [format "%s offset %s %-52s %-12s latency %6.1f offset %6.1f target %6.1f error %5.1f ps" \
                    $stage $corner $pin $name $latency [expr {$latency - $mean}] $target \
                    [expr {$latency - $mean - $target}]]
            } else {
                puts [format "%s offset %s %-52s unscheduled, offset %6.1f ps" $stage $corner $pin [expr {$latency - $mean}]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------

proc report_scenes {stage} {
    foreach scene [get_scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s %-9s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
            $stage [get_name $scene] {*}$figures]
    }
}
