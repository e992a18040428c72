# ==============================================================================
# clock_report.tcl : clock arrival at registers and SRAM pins, one corner
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow closing.tcl]

set corner      [setting_from_env CORNER SS]
set final_stage [setting_from_env FINAL_STAGE 10_final]
set def_file    [setting_from_env DEF  [stage_file $final_stage def]]
set spef_file   [setting_from_env SPEF [stage_file $final_stage $corner.spef]]
set output_file [setting_from_env OUT  $repo_dir/build/own/clock_latency_$corner.csv]
set paths_file  [setting_from_env PATHS $repo_dir/build/own/clock_paths_$corner.csv]
set timing_corners [list $corner]

foreach path [list $def_file $spef_file] {
    require_file $path
}
read_physical
foreach lib [corner_lib_files $corner] {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_modes func
read_spef $spef_file
read_modes func

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Flip-flops that an input port of the group reaches or an output port of the
# group is driven from, by instance name
proc interface_registers {pattern} {
    set names [dict create]
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro]} {
            dict set names [get_full_name $cell] 1
        }
    }
    return $names
}

set interfaces [dict create d2d [interface_registers d2d_*] channel [interface_registers ch*]]

proc interface_of {pin_name} {
    set cell [file dirname $pin_name]
    dict for {name cells} $::interfaces {
        if {[dict exists $cells $cell]} {
            return $name
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Arrival
# ------------------------------------------------------------------------------

set scene func_$corner
set rows {}
foreach entry [register_latencies clk_core $scene] {
    lassign $entry latency name
    lappend rows [list register $name $latency [interface_of $name]]
}
foreach pin [macro_clock_pins] {
    set latency [pin_latency [get_pins $pin] $scene clk_core]
    if {$latency eq ""} {
        error "$pin has no clk_core arrival"
    }
    lappend rows [list macro [string map {\\ ""} $pin] $latency ""]
}
if {![llength $rows]} {
    error "no clock arrival found"
}

file mkdir [file dirname $output_file]
set output [open $output_file w]
puts $output "corner,kind,pin,latency_ps,interface"
foreach row $rows {
    lassign $row kind name latency interface
    puts $output [format "%s,%s,%s,%.2f,%s" $corner $kind $name $latency $interface]
}
close $output
puts "clock report: [llength $rows] pins at $corner written to $output_file"

# ------------------------------------------------------------------------------
# Paths at the SRAM clock pins
# ------------------------------------------------------------------------------

# The worst path into each SRAM clock pin's inputs and out of its outputs, for
# setup and hold. An offset gives slack to one side and takes it from the
# other, and the schedule's table shows both.
proc worst_path {path_ends} {
    set worst {}
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $worst
}

set path_rows {}
foreach pin [macro_clock_pins] {
    set clock_pin [get_pins $pin]
    set clock_name [get_full_name $clock_pin]
    set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
    foreach {check delay} {setup max hold min} {
        set captured {}
        foreach path_end [find_timing_paths -to $inputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            set capture_pin [get_property $path_end endpoint_clock_pin]
            if {$capture_pin ne "" && [get_full_name $capture_pin] eq $clock_name} {
                lappend captured $path_end
            }
        }
        set worst [worst_path $captured]
        if {[llength $worst]} {
            lappend path_rows [list $pin into $check {*}$worst]
        }
        set worst [worst_path [find_timing_paths -from $clock_pin -path_delay $delay]]
        if {[llength $worst]} {
            lappend path_rows [list $pin out $check {*}$worst]
        }
    }
}
if {![llength $path_rows]} {
    error "no timed path found at the SRAM clock pins"
}

set output [open $paths_file w]
puts $output "corner,pin,side,check,slack_ps,endpoint"
foreach row $path_rows {
    lassign $row pin side check slack endpoint
    puts $output [format "%s,%s,%s,%s,%.2f,%s" $corner [string map {\\ ""} $pin] $side $check $slack [string map {\\ ""} $endpoint]]
}
close $output
puts "clock report: [llength $path_rows] SRAM clock paths at $corner written to $paths_file"
