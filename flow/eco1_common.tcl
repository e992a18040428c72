# ==============================================================================
# eco1_common.tcl : inputs and procedures of the channel-enable ECO
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set released_dir     [setting_from_env RELEASED_LAYOUT_DIR $repo_dir/build/pnr]
set released_netlist [setting_from_env RELEASED_NETLIST    $repo_dir/build/synth/cfu_synth.v]
set released_db      [file join $released_dir 10_final.odb]
set released_chains  [file join $released_dir 4_place.chains]

# The stage that holds a layout's wires, which every ECO stage keeps
set eco_name         eco1

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {master_name} {
    return [regexp {^BUF} $master_name]
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# The clock gate or clock mux above a clock pin, through the tree's buffers
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "port:[$net getName]"
        }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return unclocked
}

# Every instance of the clock networks: the muxes, gates and tree buffers
# that lie between the clock ports and the clock pins of registers and macros
proc clock_network_instances {} {
    set found [dict create]
    set nets {}
    foreach port {clk_core clk_reg scan_clk} {
        set bterm [[block] findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $found [$inst getName]] || [$inst isBlock] || [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
                continue
            }
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            dict set found [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Repairs on a routed layout
# ------------------------------------------------------------------------------

proc worst_slack_of {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [lindex [get_scenes $scene] 0] $side]]
}

# Every instance's master and place, to find what a repair changed
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

proc changed_instances {before} {
    set changed {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# New and resized cells are legalized with every other cell locked, so that
# no released cell moves.
proc legalize_changed {before} {
    set free [dict create]
    foreach inst [changed_instances $before] {
        dict set free [$inst getName] 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [dict size $free] new or resized cells legalized"
}

# The wires of every net on a new, moved or resized instance are removed,
# so that the router joins them again.
proc remove_changed_wires {before} {
    set touched [dict create]
    foreach inst [changed_instances $before] {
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
}

proc count_violations {drc_file} {
    set violations 0
    if {[file exists $drc_file]} {
        set report [open $drc_file]
        while {[gets $report line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $report
    }
    return $violations
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst setup slack of the decoder's acceptance loop and of the chN_wr_ready
# inputs, classed as scripts/path_classes.tcl classes them
proc report_path_classes {stage} {
    set decoder_pins {}
    foreach pin [all_registers -data_pins] {
        if {[string match {u_inbound.u_flit_decoder.*} [get_full_name $pin]]} {
            lappend decoder_pins $pin
        }
    }
    set worst ""
    set failing 0
    foreach path [find_timing_paths -path_delay max -to $decoder_pins -group_path_count 2000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port] || [string match *reset_sync* [get_full_name $start]]} {
            continue
        }
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst [list $slack [get_full_name $start] [get_full_name [get_property $path endpoint]]]
        }
        if {$slack < 0} {
            incr failing
        }
    }
    if {$worst ne ""} {
        puts [format "%s class decoder loop: worst %.1f ps, %d failing, %s -> %s" $stage \
            [lindex $worst 0] $failing [lindex $worst 1] [lindex $worst 2]]
    }
    set path [lindex [find_timing_paths -path_delay max -from [get_ports ch*_wr_ready] -group_path_count 1] 0]
    if {$path ne ""} {
        puts [format "%s class input port ch*_wr_ready: worst %.1f ps, %s -> %s" $stage \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Hold-buffer area and SLVT share, counted as scripts/check_cells.py counts
# them in a DEF
proc report_cell_shares {stage} {
    set total 0.0
    set hold 0.0
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {_ASAP7_75t_\w+$} $name]} {
            continue
        }
        set area [master_area $master]
        set total [expr {$total + $area}]
        incr cells
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set hold [expr {$hold + $area}]
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    puts [format "%s hold buffers %.2f %% of %.1f um2, SLVT %.2f %% of %d cells" $stage \
        [expr {100.0 * $hold / $total}] $total [expr {100.0 * $slvt / $cells}] $cells]
}

proc report_eco_figures {stage} {
    report_scenes $stage
    report_clock_tree $stage
    report_path_classes $stage
    report_cell_shares $stage
}
