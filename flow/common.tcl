# ==============================================================================
# common.tcl : libraries, corner and procedures of the layout stages
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
file mkdir $build_dir

# ------------------------------------------------------------------------------
# Library files, slow corner
# ------------------------------------------------------------------------------

set vt_names {R RVT L LVT SL SLVT}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$wbuf_master.lef
lappend lef_files $platform_dir/lef/$repack_master.lef

set lib_files {}
foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${stamp}.lib.gz
    }
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
lappend lib_files $platform_dir/lib/NLDM/$wbuf_master.lib
lappend lib_files $platform_dir/lib/NLDM/$repack_master.lib

# ------------------------------------------------------------------------------
# Reading and writing stages
# ------------------------------------------------------------------------------

proc read_libraries {} {
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

proc read_physical {} {
    foreach lef $::lef_files {
        read_lef $lef
    }
}

proc stage_file {stage suffix} {
    return [file join $::build_dir $stage.$suffix]
}

proc require_file {path} {
    if {![file exists $path]} {
        error "missing input $path"
    }
}

proc load_stage {stage} {
    require_file [stage_file $stage odb]
    read_libraries
    read_db [stage_file $stage odb]
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

proc read_constraints {} {
    require_file $::sdc_file
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# ------------------------------------------------------------------------------
# Database queries
# ------------------------------------------------------------------------------

proc block {} {
    return [ord::get_db_block]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_macro {inst} {
    return [string match BLOCK* [[$inst getMaster] getType]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# ASAP7's scan twin of DFFHQNxN is SDFHxN in the same flavour.
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        return ""
    }
    return SDFHx${drive}_ASAP7_75t_$flavour
}

proc core_box {} {
    set box [[block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_area {stage} {
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[is_macro $inst]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    lassign [core_box] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set die [[block] getDieArea]
    puts [format "%-12s die %.2f x %.2f um, core %.2f x %.2f um" $stage \
        [um [$die dx]] [um [$die dy]] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    puts [format "%-12s cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2" \
        $stage $cells $cell_area $tap_area $macro_area]
    puts [format "%-12s utilization %.2f %% (cells and macros), %.2f %% with taps" $stage \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
        [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
}

# Endpoints are grouped by the unit that holds them: the instance path up to
# the register name, with channel and lane indexes folded together.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return top
    }
    set unit [join [lrange $parts 0 end-1] .]
    regsub -all {\\?\[\d+\\?\]} $unit {[*]} unit
    return $unit
}

proc report_setup_by_unit {stage {path_count 20000}} {
    set units [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $path_count \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set name [get_full_name $pin]
        set owner [expr {[get_property $pin is_port] ? "ports" : [unit_of [get_full_name [get_cells -of_objects $pin]]]}]
        if {![dict exists $units $owner]} {
            dict set units $owner [list 0 0.0 0.0 $name]
        }
        lassign [dict get $units $owner] count total worst worst_pin
        incr count
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
        dict set units $owner [list $count $total $worst $worst_pin]
    }
    set rows {}
    dict for {owner figures} $units {
        lappend rows [list $owner {*}$figures]
    }
    puts "$stage failing endpoints by unit (count, TNS, WNS, worst endpoint)"
    foreach row [lsort -real -index 3 $rows] {
        lassign $row owner count total worst worst_pin
        puts [format "  %-48s %6d %10.1f %8.1f  %s" $owner $count $total $worst $worst_pin]
    }
}

proc report_timing_summary {stage} {
    puts "$stage setup, slow corner, functional mode"
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
}
