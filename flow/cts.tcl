# ==============================================================================
# cts.tcl : clock trees, SRAM clock offsets and repair
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

# The shift mode is read only once the trees stand. With it loaded, the tree
# builder takes scan_clk for a third clock and buffers it through both muxes.
require_file [stage_file 4_place odb]
read_corner_libraries
read_db [stage_file 4_place odb]
read_modes func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $tree_layers
set db [ord::get_db]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_mux_of {port} {
    set loads [input_iterms [[[block] findBTerm $port] getNet]]
    if {[llength $loads] != 1} {
        error "clock port $port does not feed a single clock mux"
    }
    return [[lindex $loads 0] getInst]
}

# A buffer at x y, driven from input_net, that takes over the given loads
proc clock_buffer {master name x y input_net loads} {
    lassign [core_box] x0 y0 x1 y1
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu [expr {min(max($x, $x0), $x1 - 2.0)}]] [dbu [expr {min(max($y, $y0), $y1 - 0.3)}]]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    if {$input_net ne ""} {
        [$inst findITerm A] connect $input_net
    }
    lappend ::tree_cells $inst
    return $inst
}
set tree_cells {}

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# Each clock gate is sized for the flops of its bank
set gates 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set bank [llength [input_iterms [[$inst findITerm GCLK] getNet]]]
    foreach {limit size} $clock_gate_sizes {
        if {$bank <= $limit} {
            break
        }
    }
    $inst swapMaster [$db findMaster $size]
    incr gates
}
puts "tree: $gates clock gates sized for their banks"

# Both clock muxes stay locked beside their east pins and take the SLVT
# flavour. Left free, the builder moves the clk_core mux to the west and
# copies it along a trunk ahead of it, where scan_clk cannot follow.
foreach port {clk_core clk_reg} {
    set mux [clock_mux_of $port]
    set name [regsub {_(R|L)$} [[$mux getMaster] getName] _SL]
    $mux swapMaster [$db findMaster $name]
    $mux setPlacementStatus LOCKED
    puts "tree: [$mux getName] is $name"
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAM clock pins are taken off the tree while it is built and hung on
# taps of their own afterwards, at the offsets of the schedule.
set sram_pins {}
foreach inst [concat [instances_of $wbuf_master] [instances_of $repack_master]] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is a mean over all layers, about 2.7
# times the resistance of M5, so the estimate takes the trunk layers instead.
set_wire_rc -clock -layers {M6 M5}

clock_tree_synthesis \
    -root_buf     $clock_root \
    -buf_list     $clock_buffers \
    -apply_ndr    none \
    -no_gate_clones \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

# The builder starts each tree at its port and puts a root buffer ahead of
# the mux, which stands beside the port. It adds some 30 ps and is removed.
foreach port {clk_core clk_reg} {
    set net [[[block] findBTerm $port] getNet]
    set ahead {}
    while {[llength [input_iterms $net]] == 1 && [is_buffer [[lindex [input_iterms $net] 0] getInst]]} {
        set inst [[lindex [input_iterms $net] 0] getInst]
        lappend ahead [$inst getName]
        set net [[output_iterm $inst] getNet]
    }
    if {[llength $ahead]} {
        remove_buffers [get_cells $ahead]
        puts "tree: removed [llength $ahead] buffers ahead of the $port mux: $ahead"
    }
}

# Every clock net that drives only buffers spans a part of the strip, so it
# is routed at double width and spacing. That halves the resistance of the
# upper levels, and the whole tree came out about 30 ps earlier.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [input_iterms $net]
    if {[llength $loads] && [lsearch -exact [lmap iterm $loads {is_buffer [$iterm getInst]}] 0] < 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "tree: $trunk_nets clock nets at double width and spacing"

detailed_placement
set ::clock_tree_built 1
read_modes func
estimate_parasitics -placement
report_clock_tree tree_built

# ------------------------------------------------------------------------------
# SRAM taps
# ------------------------------------------------------------------------------

# Every buffer net of the clk_core tree, with the arrival at its driver
proc tree_taps {root scene} {
    set taps {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set arrival [pin_latency $pin $scene clk_core]
                if {$arrival ne "" && $net ne $root} {
                    lappend taps [list $net $arrival]
                }
            } elseif {[is_buffer [$iterm getInst]]} {
                lappend queue [[output_iterm [$iterm getInst]] getNet]
            }
        }
    }
    return $taps
}

proc distance_to_net {net x y} {
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getInst]] ix iy
        set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
    }
    return $best
}

proc sram_error {pin_name wanted} {
    estimate_parasitics -placement
    return [expr {[pin_latency [get_pins $pin_name] func_SS clk_core] - $wanted}]
}

# Each SRAM clock pin gets a buffer beside it. Its tap is the tree net whose
# arrival, plus the buffer, comes nearest the scheduled offset from the mean
# of the unoffset registers. The delay of the buffer and its wires is first
# guessed, then taken from the measured result, and the tap is chosen again
# while the error is over the tolerance. The size of the buffer trims what
# is left. A stub from a trunk net delays every register behind it, so those
# nets are taken only close by.
set sram_buffer   BUFx12f_ASAP7_75t_SL
set sram_sizes    {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set tap_reach     40.0
set trunk_reach   20.0
set tap_tolerance 5.0
set stage_guess   25.0
set schedule      [read_offset_schedule]
set nominal       [mean_of [lmap entry [register_latencies clk_core func_SS] {lindex $entry 0}]]
set core_root     [[output_iterm [clock_mux_of clk_core]] getNet]
set candidates    [tree_taps $core_root func_SS]
puts [format "taps: %d tree nets, nominal insertion %.1f ps at SS" [llength $candidates] $nominal]

set index 0
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set target [scheduled_target $pin_name $schedule]
    if {![llength $target]} {
        error "$pin_name has no row in $offsets_file"
    }
    lassign $target offset_name offset
    set wanted [expr {$nominal + $offset}]

    # Beside the pin, outside the macro's halo
    set pin_box [$iterm getBBox]
    set px [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set py [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set macro_box [$inst getBBox]
    if {$px - [um [$macro_box xMin]] < [um [$macro_box xMax]] - $px} {
        set bx [expr {[um [$macro_box xMin]] - $macro_halo_x - 1.0}]
    } else {
        set bx [expr {[um [$macro_box xMax]] + $macro_halo_x + 1.0}]
    }
    set buffer [clock_buffer $sram_buffer sram_clock_$index $bx $py "" [list $iterm]]
    set input [$buffer findITerm A]
    incr index

    # Where no tap in reach comes within the tolerance, the reach is doubled,
    # up to twice, since a longer stub costs less than a missed offset.
    set guess $stage_guess
    set tried {}
    set best {}
    for {set attempt 0} {$attempt < 12} {incr attempt} {
        set widen [expr {$attempt < 6 ? 1.0 : ($attempt < 9 ? 2.0 : 4.0)}]
        if {$attempt == 6 || $attempt == 9} {
            set tried {}
        }
        set choice {}
        foreach candidate $candidates {
            lassign $candidate net arrival
            if {$net in $tried} {
                continue
            }
            set reach [expr {$widen * ([$net getNonDefaultRule] eq "NULL" ? $tap_reach : $trunk_reach)}]
            if {[distance_to_net $net $bx $py] > $reach} {
                continue
            }
            set miss [expr {abs($arrival + $guess - $wanted)}]
            if {![llength $choice] || $miss < [lindex $choice 1]} {
                set choice [list $net $miss]
            }
        }
        if {![llength $choice]} {
            if {$attempt < 9} {
                set attempt [expr {$attempt < 6 ? 5 : 8}]
                continue
            }
            break
        }
        set net [lindex $choice 0]
        lappend tried $net
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set error [sram_error $pin_name $wanted]
        if {![llength $best] || abs($error) < abs([lindex $best 1])} {
            set best [list $net $error]
        }
        if {abs($error) <= $tap_tolerance} {
            break
        }
        set guess [expr {$guess + $error}]
    }
    if {![llength $best]} {
        error "no tree net within reach of $pin_name"
    }
    if {[$input getNet] ne [lindex $best 0]} {
        $input disconnect
        $input connect [lindex $best 0]
    }

    set best_size [list $sram_buffer [lindex $best 1]]
    if {abs([lindex $best 1]) > $tap_tolerance} {
        foreach size $sram_sizes {
            $buffer swapMaster [$db findMaster $size]
            set error [sram_error $pin_name $wanted]
            if {abs($error) < abs([lindex $best_size 1])} {
                set best_size [list $size $error]
            }
        }
        $buffer swapMaster [$db findMaster [lindex $best_size 0]]
    }
    puts [format "taps: %-52s %-12s target %6.1f ps, tap %-32s %-20s error %5.1f ps" \
        $pin_name $offset_name $offset [[lindex $best 0] getName] [lindex $best_size 0] [lindex $best_size 1]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# clk_reg delay
# ------------------------------------------------------------------------------

# In shift mode scan_clk drives both trees. The clk_reg tree is delayed at its
# root to the clk_core insertion, to avoid hold buffers on the paths between
# the two trees and at the register port in that mode.
set delay_buffer BUFx4f_ASAP7_75t_SL
set reg_root     [[output_iterm [clock_mux_of clk_reg]] getNet]
lassign [centre_of [clock_mux_of clk_reg]] reg_x reg_y

proc reg_tree_lag {} {
    set core [mean_of [lmap entry [register_latencies clk_core func_SS] {lindex $entry 0}]]
    set reg  [mean_of [lmap entry [register_latencies clk_reg func_SS] {lindex $entry 0}]]
    return [expr {$core - $reg}]
}

proc add_reg_delay {count} {
    for {set i 0} {$i < $count} {incr i} {
        clock_buffer $::delay_buffer reg_delay_[llength $::tree_cells] \
            [expr {$::reg_x - 4.0}] $::reg_y $::reg_root [input_iterms $::reg_root]
    }
    estimate_parasitics -placement
}

# The step is taken from the first few buffers, since the first one also
# unloads the mux. The rest go in at once but one, and that one only if the
# lag is still over half a step.
set lag [reg_tree_lag]
add_reg_delay 4
set step [expr {($lag - [reg_tree_lag]) / 4.0}]
if {$step < 2.0} {
    error "delay buffers of $step ps do not delay the clk_reg tree"
}
add_reg_delay [expr {max(0, int([reg_tree_lag] / $step) - 1)}]
if {[reg_tree_lag] > $step / 2.0} {
    add_reg_delay 1
}
puts [format "tree: clk_reg tree delayed by %.1f ps, lag now %.1f ps" [expr {$lag - [reg_tree_lag]}] [reg_tree_lag]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The SRAM and delay buffers are kept as placed. Port delays follow the tree
# from here on, so both modes are read again.
foreach inst $tree_cells {
    set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
read_modes {func shift}
estimate_parasitics -placement

set setup_margin [setting_from_env CTS_SETUP_MARGIN 30]
set hold_margin  [setting_from_env CTS_HOLD_MARGIN 10]
report_scenes cts_before_repair
protect_port_buffers
buffer_bare_ports
repair_design_free_scan_en
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_clock_tree cts
report_area cts
report_scenes cts
report_timing_summary cts
report_setup_by_unit cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 7_cts
