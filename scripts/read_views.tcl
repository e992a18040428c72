# ==============================================================================
# read_views.tcl : hand-off views read back by the router and timer
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow closing.tcl]

set corner    [setting_from_env VIEW_CORNER SS]
set reader    [setting_from_env VIEW_READER netlist]
set views_dir [setting_from_env VIEWS_DIR $repo_dir/build/views]
set check_dir [file join $views_dir check]
set timing_corners [list $corner]
file mkdir $check_dir

set notes {}
proc note {text} {
    lappend ::notes $text
    puts "read back: $text"
}

# ------------------------------------------------------------------------------
# Port constraints
# ------------------------------------------------------------------------------

# The flat design and the model are timed against the same copies of the
# functional SDC, in which every port budget is 0 against the clock pin and
# the uncertainty is left out, so that a slack reads as the arc itself. The
# bare copy leaves out the port drivers too, as the model was written, and
# the driven copy keeps them. The SRAM derates are left out for the model,
# which holds them. The returned dict gives each constrained port its
# direction and clock.
proc port_constraints {source target for_model drivers} {
    require_file $source
    set input [open $source]
    set text [read $input]
    close $input

    set statements {}
    set statement ""
    foreach line [split $text \n] {
        if {[string index $line end] eq "\\"} {
            append statement [string range $line 0 end-1]
            continue
        }
        lappend statements [string trim "$statement$line"]
        set statement ""
    }

    set ports [dict create]
    set output [open $target w]
    foreach statement $statements {
        set command [lindex [split $statement] 0]
        switch -- $command {
            create_clock - set_propagated_clock - set_case_analysis - set_load {
                puts $output $statement
            }
            set_driving_cell {
                if {$drivers} {
                    puts $output $statement
                }
            }
            set_timing_derate {
                if {!$for_model || ![string match "*get_lib_cells*" $statement]} {
                    puts $output $statement
                }
            }
            set_input_delay - set_output_delay {
                if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
                        $statement -> direction clock options port]} {
                    error "unparsed port budget in $source: $statement"
                }
                regsub { ?-reference_pin \[get_pins \{[^\}]*\}\]} $options "" options
                puts $output "$command 0 -clock \[get_clocks {$clock}\] [string trim $options] \[get_ports {$port}\]"
                dict set ports $port [list $direction $clock]
            }
        }
    }
    close $output
    if {![dict size $ports]} {
        error "no port budget found in $source"
    }
    return $ports
}

# Setup and hold at each input and clock to output at each output, in ps:
# with the budgets at 0, setup is the period less the slack, hold the
# negative hold slack, and clock to output the arrival at the port.
proc port_arcs {ports constraints output args} {
    set count 0
    dict for {port entry} $ports {
        lassign $entry direction clock
        set period [get_property [get_clocks $clock] period]
        foreach {arc delay} {max max min min} {
            if {$direction eq "input"} {
                set path_ends [find_timing_paths -from [get_ports $port] -path_delay $delay {*}$args]
            } else {
                set path_ends [find_timing_paths -to [get_ports $port] -path_delay $delay {*}$args]
            }
            if {![llength $path_ends]} {
                continue
            }
            set worst [lindex $path_ends 0]
            foreach path_end $path_ends {
                if {[get_property $path_end slack] < [get_property $worst slack]} {
                    set worst $path_end
                }
            }
            set slack [get_property $worst slack]
            if {$direction eq "input" && $arc eq "max"} {
                set name setup
                set value [expr {$period - $slack}]
            } elseif {$direction eq "input"} {
                set name hold
                set value [expr {-$slack}]
            } else {
                set name clock_to_output_$arc
                set value [get_property $worst arrival]
            }
            puts $output [format "%s,%s,%s,%s,%.2f" $::corner $constraints $port $name $value]
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Netlist, SPEF and SDC
# ------------------------------------------------------------------------------

# The router links the netlist against the kit's LEF, and the timer reads it
# with the corner's Liberty, the corner's SPEF and both modes' SDC.
if {$reader eq "netlist"} {
    set netlist [file join $views_dir cfu.v]
    set spef [file join $views_dir cfu_$corner.spef]
    foreach path [list $netlist $spef [file join $views_dir cfu_func.sdc] [file join $views_dir cfu_shift.sdc]] {
        require_file $path
    }
    read_physical
    foreach lib [corner_lib_files $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design cfu
    note "netlist cfu.v linked by the router: [llength [[block] getInsts]] instances, [llength [[block] getBTerms]] ports"

    set sdc_of_mode [dict create \
        func  [file join $views_dir cfu_func.sdc] \
        shift [file join $views_dir cfu_shift.sdc]]
    foreach constraints {bare driven} {
        set file [file join $check_dir ${constraints}_flat_$corner.sdc]
        set ports [port_constraints [file join $views_dir cfu_func.sdc] $file 0 [expr {$constraints eq "driven"}]]
        dict set sdc_of_mode $constraints $file
    }
    read_modes {func shift bare driven}
    read_spef $spef
    note "SPEF cfu_$corner.spef read by the timer: [llength [get_nets *]] nets"

    set output [open [file join $check_dir timing_$corner.csv] w]
    puts $output "corner,scene,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps"
    foreach mode {func shift} {
        set scene ${mode}_$corner
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene [get_scene $scene] $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [get_scene $scene] $side]]
        }
        puts $output [format "%s,%s,%.1f,%.1f,%.1f,%.1f" $corner $scene {*}$figures]
        note [format "SDC cfu_%s.sdc read by the timer: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
            $mode {*}$figures]
    }
    close $output

    set output [open [file join $check_dir flat_$corner.csv] w]
    puts $output "corner,constraints,port,arc,value_ps"
    foreach constraints {bare driven} {
        set count [port_arcs $ports $constraints $output -scenes ${constraints}_$corner]
        note "flat timing: $count port arcs at [dict size $ports] ports, $constraints"
    }
    close $output
}

# ------------------------------------------------------------------------------
# Abstract and timing model
# ------------------------------------------------------------------------------

# A wrapper that places the block once, as a top would, is linked by the
# router against the abstract and timed with the model alone.
if {$reader eq "model"} {
    set netlist [file join $views_dir cfu.v]
    set lef [file join $views_dir cfu.lef]
    set model [file join $views_dir cfu_$corner.lib]
    foreach path [list $netlist $lef $model] {
        require_file $path
    }

    set names {}
    set bits {}
    set declarations {}
    set input [open $netlist]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(wire|assign)\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
            lappend names $name
            if {$msb eq ""} {
                lappend declarations "  $direction $name;"
                lappend bits $name
            } else {
                lappend declarations "  $direction \[$msb:$lsb\] $name;"
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    lappend bits "$name\[$bit\]"
                }
            }
        }
    }
    close $input
    set wrapper [file join $check_dir cfu_top.v]
    set output [open $wrapper w]
    puts $output "module cfu_top ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output "  cfu u_cfu ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $output "endmodule"
    close $output

    read_lef [lindex $lef_files 0]
    read_lef $lef
    read_liberty $model
    set driver_lib [lsearch -inline [corner_lib_files $corner] *INVBUF_RVT*]
    read_liberty $driver_lib
    read_verilog $wrapper
    link_design cfu_top

    # The abstract, the model and the netlist must name the same pins.
    set master [[ord::get_db] findMaster cfu]
    if {$master eq "NULL"} {
        error "cfu.lef holds no macro cfu"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set input [open $model]
    set liberty_pins [lmap {match name} [regexp -all -inline {\mpin\("([^"]+)"\)} [read $input]] {set name}]
    close $input
    set netlist_set [dict create]
    foreach bit $bits {
        dict set netlist_set $bit 1
    }
    foreach {view pins} [list abstract $lef_pins model $liberty_pins] {
        set view_set [dict create]
        foreach pin $pins {
            dict set view_set $pin 1
        }
        set missing [lmap bit $bits {if {[dict exists $view_set $bit]} continue; set bit}]
        set extra [lmap pin $pins {if {[dict exists $netlist_set $pin]} continue; set pin}]
        if {[llength $missing] || [llength $extra] || [dict size $view_set] != [llength $pins]} {
            error "the $view differs from the netlist: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
        }
    }
    note [format "abstract cfu.lef linked by the router: macro %s of %.3f x %.3f um, %d pins as in the netlist" \
        [$master getName] [um [$master getWidth]] [um [$master getHeight]] [llength $lef_pins]]

    set output [open [file join $check_dir model_$corner.csv] w]
    puts $output "corner,constraints,port,arc,value_ps"
    foreach constraints {bare driven} {
        set file [file join $check_dir ${constraints}_model_$corner.sdc]
        set ports [port_constraints [file join $views_dir cfu_func.sdc] $file 1 [expr {$constraints eq "driven"}]]
        set_mode $constraints
        define_scene ${constraints}_$corner -mode $constraints -liberty [list $model $driver_lib]
        read_sdc $file
        set count [port_arcs $ports $constraints $output -scenes ${constraints}_$corner]
        note "model cfu_$corner.lib read by the timer: $count port arcs at [dict size $ports] ports, $constraints"
    }
    close $output
}

set output [open [file join $check_dir read_${reader}_$corner.txt] w]
puts $output [join $notes \n]
close $output
