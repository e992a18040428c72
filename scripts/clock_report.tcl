# ==============================================================================
# clock_report.tcl : clock arrival at registers and SRAM pins, one corner
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow closing.tcl]

set corner      [setting_from_env CORNER SS]
set def_file    [setting_from_env DEF  [stage_file 10_final def]]
set spef_file   [setting_from_env SPEF [stage_file 10_final $corner.spef]]
set output_file [setting_from_env OUT  $repo_dir/build/own/clock_latency_$corner.csv]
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
# Arrival
# ------------------------------------------------------------------------------

set scene func_$corner
set rows {}
foreach entry [register_latencies clk_core $scene] {
    lassign $entry latency name
    lappend rows [list register $name $latency]
}
foreach pin [macro_clock_pins] {
    set latency [pin_latency [get_pins $pin] $scene clk_core]
    if {$latency eq ""} {
        error "$pin has no clk_core arrival"
    }
    lappend rows [list macro [string map {\\ ""} $pin] $latency]
}
if {![llength $rows]} {
    error "no clock arrival found"
}

file mkdir [file dirname $output_file]
set output [open $output_file w]
puts $output "corner,kind,pin,latency_ps"
foreach row $rows {
    lassign $row kind name latency
    puts $output [format "%s,%s,%s,%.2f" $corner $kind $name $latency]
}
close $output
puts "clock report: [llength $rows] pins at $corner written to $output_file"
