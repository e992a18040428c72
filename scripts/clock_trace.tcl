# ==============================================================================
# clock_trace.tcl : the clock path to one register, stage by stage, one corner
# ==============================================================================
#
# Writes the latest setup path out of the register with its launch clock path
# expanded, so that the late clock arrival at each buffer and gate of its
# branch, as the insertion check reads it, can be compared between two
# layouts of the same design. Nothing
# in the layout is changed.
#
#   TRACE_REGISTER  instance name of the register, as the timing reports
#                   write it; a name that matches no register alone is taken
#                   as the start of one (entry_q[74] for entry_q[74]$_DFF_P_)
#   CORNER          SS (default), TT or FF
#   OUT             report file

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
