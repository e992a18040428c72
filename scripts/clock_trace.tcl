# ==============================================================================
# clock_trace.tcl : clock path to one register, buffer by buffer
# ==============================================================================

# A register name that matches nothing alone is taken as the start of one, so
# that entry_q[74] finds entry_q[74]$_DFF_P_ without a dollar sign for make.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow closing.tcl]

set corner      [setting_from_env CORNER SS]
set final_stage [setting_from_env FINAL_STAGE 10_final]
set def_file    [setting_from_env DEF  [stage_file $final_stage def]]
set spef_file   [setting_from_env SPEF [stage_file $final_stage $corner.spef]]
set register    [setting_from_env TRACE_REGISTER ""]
set output_file [setting_from_env OUT  $repo_dir/build/own/clock_trace_$corner.txt]
set timing_corners [list $corner]

if {$register eq ""} {
    error "TRACE_REGISTER is not set"
}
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

set pattern [string map {[ \[ ] \]} $register]
set cell [get_cells -quiet $pattern]
if {[llength $cell] != 1} {
    set cell [get_cells -quiet "${pattern}*"]
}
if {[llength $cell] != 1} {
    error "$register names [llength $cell] registers, not one"
}
set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
if {[llength $pin] != 1} {
    error "no CLK pin on [get_full_name $cell]"
}
puts "clock trace: [get_full_name $cell]"
report_checks -from $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $output_file
puts "clock trace: $register at $corner written to $output_file"
