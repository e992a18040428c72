# ==============================================================================
# path_classes.tcl : setup endpoints of a routed layout by path class, one
# corner, in the functional mode
# ==============================================================================

# Settings from the environment: CORNER (SS), DEF and SPEF (the final stage's),
# SLACK_MAX in ps (0: failing endpoints only), OUT (a CSV of every endpoint
# under SLACK_MAX with its class, startpoint and slack) and REPORT (the table
# of classes). CFU_DESIGN gives the period, as in every run.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow closing.tcl]

set corner      [setting_from_env CORNER SS]
set final_stage [setting_from_env FINAL_STAGE 10_final]
set def_file    [setting_from_env DEF  [stage_file $final_stage def]]
set spef_file   [setting_from_env SPEF [stage_file $final_stage $corner.spef]]
set slack_max   [setting_from_env SLACK_MAX 0]
set output_file [setting_from_env OUT    $build_dir/path_classes.csv]
set report_file [setting_from_env REPORT $build_dir/path_classes.txt]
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
# Classes
# ------------------------------------------------------------------------------

# The class of a path from its startpoint and endpoint pin names. The first
# rule that matches wins; a path that none matches is unit to unit, named by
# the two units.
set class_rules {
    {reset distribution}     {*reset_sync*}                 *
    {decoder loop}           *                              {u_inbound.u_flit_decoder.*}
    {write broadcast}        {u_inbound.u_wr_spine.*}       *
    {SRAM read, write buffer} {*u_wbuf_ram.u_ram/*}         *
    {SRAM read, repack}      {*u_repack.g_macro*u_ram/*}    *
    {SRAM write, write buffer} *                            {*u_wbuf_ram.u_ram/*}
    {SRAM write, repack}     *                              {*u_repack.g_macro*u_ram/*}
    {return crossbar}        {u_outbound.u_ret_xbar.*}      *
    {return crossbar}        *                              {u_outbound.u_ret_xbar.*}
}

proc pin_unit {name} {
    if {[string first / $name] < 0} {
        return port
    }
    return [unit_of [file dirname $name]]
}

proc path_class {start end start_is_port end_is_port} {
    if {$start_is_port} {
        regsub {\[\d+\]$} $start {} port
        regsub {^ch\d+_} $port {ch*_} port
        return "input port $port"
    }
    if {$end_is_port} {
        regsub {\[\d+\]$} $end {} port
        regsub {^ch\d+_} $port {ch*_} port
        return "output port $port"
    }
    foreach {name start_pattern end_pattern} $::class_rules {
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
            return $name
        }
    }
    return "unit to unit: [pin_unit $start] -> [pin_unit $end]"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

set slack_limit [expr {$slack_max}]
set classes [dict create]
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $slack_limit] {
    set end_pin   [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set slack     [get_property $path slack]
    set end       [get_full_name $end_pin]
    set start     [get_full_name $start_pin]
    set class [path_class $start $end [get_property $start_pin is_port] [get_property $end_pin is_port]]
    lappend rows [list $class $slack $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 1e9 "" ""]
    }
    lassign [dict get $classes $class] count worst worst_start worst_end
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_start $start
        set worst_end $end
    }
    dict set classes $class [list $count $worst $worst_start $worst_end]
}

set channel [open $output_file w]
puts $channel "class,slack_ps,startpoint,endpoint"
foreach row [lsort -real -index 1 $rows] {
    lassign $row class slack start end
    puts $channel [format "\"%s\",%.1f,%s,%s" $class $slack $start $end]
}
close $channel

set table {}
dict for {class figures} $classes {
    lappend table [list $class {*}$figures]
}
set channel [open $report_file w]
set clock_period [get_property [get_clocks clk_core] period]
puts $channel [format "Setup endpoints under %.1f ps at %s, clk_core %.0f ps, %s" \
    $slack_limit $corner $clock_period $def_file]
puts $channel [format "%-44s %6s %8s  %s" class count worst_ps "worst path (start -> end)"]
foreach row [lsort -real -index 2 $table] {
    lassign $row class count worst start end
    puts $channel [format "%-44s %6d %8.1f  %s -> %s" $class $count $worst $start $end]
}
puts $channel [format "%d endpoints in %d classes" [llength $rows] [dict size $classes]]
close $channel
puts "path classes written to $report_file and $output_file"
