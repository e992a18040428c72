# ==============================================================================
# floorplan.tcl : outline, rows, tracks, macros, keep-outs and pins
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical
read_libraries
require_file $netlist_file
read_verilog $netlist_file
link_design $top_module

set db [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The scan flops replace DFFHQN in the next stage. Their extra area is counted
# here, so that the core holds the target utilization with scan inserted.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
}
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

set site        [[lindex [$db getLibs] 0] findSite $site_name]
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]

# The row count is kept at 4 modulo 8. With the core 1.08 um above the die
# origin, the top edge then falls on the M4 grid, and macros flush with either
# edge have their M4 pins on tracks.
if {[llength $core_frozen] == 2} {
    lassign $core_frozen core_width core_height
    set rows       [expr {round($core_height / $row_height)}]
    set core_sites [expr {round($core_width / $site_width)}]
} else {
    set rows       [expr {8 * round(($core_area / $aspect_ratio) ** 0.5 / $row_height / 8.0 - 0.5) + 4}]
    set core_sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
if {$rows % 8 != 4} {
    error "the core has $rows rows, where the M4 grid needs 4 modulo 8"
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]

puts [format "outline: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.1f um2" \
    $cell_area $scan_area $macro_area $core_area]
puts [format "outline: core %.3f x %.3f um, %d rows of %d sites, aspect %.2f, utilization %.2f %%" \
    $core_width $core_height $rows $core_sites [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Each layer takes the pitch of its own direction and that of the layer that
# crosses it. M2 follows the cell rows, with six tracks inside each row and one
# on its rail, as the cells' first and last pitch of 0.045 um asks.
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1  0.009 0.036  0.009 0.036
    M3  0.009 0.036  0.009 0.036
    M4  0.009 0.036  0.012 0.048
    M5  0.012 0.048  0.012 0.048
    M6  0.012 0.048  0.016 0.064
    M7  0.016 0.064  0.016 0.064
    M8  0.116 0.080  0.116 0.080
    M9  0.116 0.080  0.116 0.080
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

proc track_grid {layer axis} {
    set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        return [list [um [lindex [$grid getGridPatternX 0] 0]] [um [lindex [$grid getGridPatternX 0] 2]]]
    }
    return [list [um [lindex [$grid getGridPatternY 0] 0]] [um [lindex [$grid getGridPatternY 0] 2]]]
}

proc on_track {value layer axis} {
    lassign [track_grid $layer $axis] offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc on_site {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

# ------------------------------------------------------------------------------
# Write-buffer macros
# ------------------------------------------------------------------------------

# Channels 0 to 5 take the north edge from west to east, and 6 to 11 the south
# edge. Each macro stands at the end of its sixth that wbuf_side names, with its
# pin edge (the LEF's left edge) turned to the rest of the sixth.
set orientation [dict create \
    north,west R0 north,east MY \
    south,west MX south,east R180]

set wbuf_insts [instances_of $wbuf_master]
if {[llength $wbuf_insts] != 12} {
    error "expected 12 $wbuf_master instances, found [llength $wbuf_insts]"
}

set wbuf_master_db [$db findMaster $wbuf_master]
set wbuf_width     [um [$wbuf_master_db getWidth]]
set wbuf_height    [um [$wbuf_master_db getHeight]]
set sixth          [expr {$core_width / 6.0}]

set wbuf_of [dict create]
foreach inst $wbuf_insts {
    if {![regexp $channel_regex [$inst getName] -> channel]} {
        error "no channel in the name [$inst getName]"
    }
    if {[dict exists $wbuf_of $channel] || $channel > 11} {
        error "channel $channel of [$inst getName] is out of range or taken twice"
    }
    dict set wbuf_of $channel $inst
}

set span_of [dict create]
for {set channel 0} {$channel < 12} {incr channel} {
    set tile   [expr {$channel % 6}]
    set edge   [expr {$channel < 6 ? "north" : "south"}]
    set side   [lindex $wbuf_side $tile]
    set left   [expr {$core_x0 + $tile * $sixth}]
    set right  [expr {$core_x0 + ($tile + 1) * $sixth}]
    if {$side eq "east"} {
        set x [on_site [expr {$right - $macro_gap / 2.0 - $wbuf_width}]]
        set pins_to "west"
        set pin_span [list $left [expr {$x - $macro_halo_x}]]
    } else {
        set x [on_site [expr {$left + $macro_gap / 2.0}]]
        set pins_to "east"
        set pin_span [list [expr {$x + $wbuf_width + $macro_halo_x}] $right]
    }
    set y [expr {$edge eq "north" ? $core_y1 - $wbuf_height : $core_y0}]
    set orient [dict get $orientation $edge,$pins_to]
    set inst [dict get $wbuf_of $channel]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    dict set span_of $channel $pin_span
    puts [format "macro: channel %2d %-5s %-4s x %8.3f y %8.3f  %s" $channel $edge $orient $x $y [$inst getName]]
}

# ------------------------------------------------------------------------------
# Repack macros
# ------------------------------------------------------------------------------

# The four macros form two back-to-back pairs at the centre, pins facing west
# in the west column and east in the east column. The pairs stand above and
# below a channel on the centre line that the spine and return lanes cross.
set repack_insts [instances_of $repack_master]
if {[llength $repack_insts] != 4} {
    error "expected 4 $repack_master instances, found [llength $repack_insts]"
}
set repack_master_db [$db findMaster $repack_master]
set repack_width     [um [$repack_master_db getWidth]]
set repack_height    [um [$repack_master_db getHeight]]
set centre_x         [on_site [expr {$core_x0 + $core_width / 2.0}]]
set centre_y         [expr {$core_y0 + $core_height / 2.0}]

foreach inst $repack_insts position {north,west north,east south,west south,east} {
    lassign [split $position ,] row column
    set x [expr {$column eq "west" ? $centre_x - $repack_width : $centre_x}]
    if {$row eq "north"} {
        set y [on_track [expr {$centre_y + $repack_gap_y / 2.0}] M4 y]
    } else {
        set y [on_track [expr {$centre_y - $repack_gap_y / 2.0 - $repack_height}] M4 y]
    }
    set orient [dict get $orientation [expr {$row eq "north" ? "north" : "south"}],$column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "macro: repack %-11s %-4s x %8.3f y %8.3f  %s" $position $orient $x $y [$inst getName]]
}

# Every macro must have its M4 pins on tracks, or the router reaches them off
# grid. Flush macros get there by the row count, the others move down.
set m4_grid [track_grid M4 y]
foreach inst [concat $wbuf_insts $repack_insts] {
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
    set shift [expr {[on_track $pin_y M4 y] - $pin_y}]
    if {abs($shift) > 0.0005} {
        if {[lsearch $wbuf_insts $inst] >= 0} {
            error "[$inst getName] has its M4 pins off the track grid by $shift um"
        }
        if {$shift > 0} {
            set shift [expr {$shift - [lindex $m4_grid 1]}]
        }
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] lx ly
        $inst setLocation $lx [expr {$ly + [dbu $shift]}]
        puts [format "macro: %s moved %.3f um onto the M4 grid" [$inst getName] $shift]
    }
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc add_blockage {x0 y0 x1 y1 kind reason} {
    set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    if {$kind eq "soft"} {
        $blockage setSoft
    }
    puts [format "keep-out: %-28s %8.3f %8.3f %8.3f %8.3f  %s" $reason $x0 $y0 $x1 $y1 $kind]
}

# Narrow gaps between neighbouring write buffers would only fill with cells
# whose pins cannot be reached, so they are closed.
foreach edge {north south} {
    set boxes {}
    for {set tile 0} {$tile < 6} {incr tile} {
        lappend boxes [macro_box [dict get $wbuf_of [expr {$edge eq "north" ? $tile : $tile + 6}]]]
    }
    set boxes [lsort -real -index 0 $boxes]
    foreach box [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
        set gap [expr {[lindex $next 0] - [lindex $box 2]}]
        if {$gap < 4 * $macro_gap} {
            add_blockage [lindex $box 2] [lindex $box 1] [lindex $next 0] [lindex $box 3] hard "gap between write buffers"
        }
    }
}

# The band between a north and a south write buffer is the only way along the
# strip below M5 there, so global placement keeps cells out of it. The taps in
# it rule out a hard or partial blockage.
for {set tile 0} {$tile < 6} {incr tile} {
    lassign [macro_box [dict get $wbuf_of $tile]] nx0 ny0 nx1 ny1
    lassign [macro_box [dict get $wbuf_of [expr {$tile + 6}]]] sx0 sy0 sx1 sy1
    add_blockage [expr {max($nx0, $sx0)}] [expr {$sy1 + $macro_halo_y}] \
        [expr {min($nx1, $sx1)}] [expr {$ny0 - $macro_halo_y}] soft "spine band, tile $tile"
}

set repack_boxes [lmap inst $repack_insts {macro_box $inst}]
set repack_x0 [tcl::mathfunc::min {*}[lmap box $repack_boxes {lindex $box 0}]]
set repack_x1 [tcl::mathfunc::max {*}[lmap box $repack_boxes {lindex $box 2}]]
set repack_y0 [tcl::mathfunc::max {*}[lmap box $repack_boxes {expr {[lindex $box 3] < $centre_y ? [lindex $box 3] : -1e9}}]]
set repack_y1 [tcl::mathfunc::min {*}[lmap box $repack_boxes {expr {[lindex $box 1] > $centre_y ? [lindex $box 1] : 1e9}}]]
add_blockage $repack_x0 [expr {$repack_y0 + $macro_halo_y}] $repack_x1 [expr {$repack_y1 - $macro_halo_y}] \
    soft "lane channel, repack"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[regexp "^($pattern)\$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -command compare_ports $names]
}

# Scalars come first, then the bits of each bus in ascending order.
proc compare_ports {a b} {
    set a_bus [regexp {^(.*)\[(\d+)\]$} $a -> a_base a_bit]
    set b_bus [regexp {^(.*)\[(\d+)\]$} $b -> b_base b_bit]
    if {$a_bus != $b_bus} {
        return [expr {$a_bus - $b_bus}]
    }
    if {!$a_bus} {
        return [string compare $a $b]
    }
    if {$a_base ne $b_base} {
        return [string compare $a_base $b_base]
    }
    return [expr {$a_bit - $b_bit}]
}

set placed_ports [dict create]

# Pins are spread evenly over a stretch of one edge in the order given, on
# tracks of two layers in turn.
proc place_group {edge from to names} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    if {$edge in {north south}} {
        set layers $::pin_layers_v
        set axis x
        set fixed [expr {$edge eq "north" ? $::die_y1 : 0.0}]
    } else {
        set layers $::pin_layers_h
        set axis y
        set fixed [expr {$edge eq "east" ? $::die_x1 : 0.0}]
    }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        if {[dict exists $::placed_ports $name]} {
            error "port $name is placed twice"
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track [expr {$from + ($index + 0.5) * $step}] $layer $axis]
        set location [expr {$axis eq "x" ? [list $along $fixed] : [list $fixed $along]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set ::placed_ports $name $edge
        incr index
    }
    puts [format "pins: %-5s %4d ports from %8.3f to %8.3f um, step %.3f um" $edge $count $from $to $step]
}

# D2D ports on the west edge, inbound to the north of outbound.
place_group west [expr {$core_y1 - $corner_keepout}] [expr {$core_y0 + $corner_keepout}] \
    [concat [ports_matching {d2d_rx_\w+(\[\d+\])?}] [ports_matching {d2d_tx_\w+(\[\d+\])?}]]

# Channel ports within the logic side of their sixth.
for {set channel 0} {$channel < 12} {incr channel} {
    lassign [dict get $span_of $channel] from to
    if {$channel % 6 == 0} {
        set from [expr {$from + $corner_keepout}]
    }
    if {$channel % 6 == 5} {
        set to [expr {$to - $corner_keepout}]
    }
    set names {}
    foreach group {cmd wr rd} {
        lappend names {*}[ports_matching "ch${channel}_${group}_\\w+(\\\[\\d+\\\])?"]
    }
    place_group [expr {$channel < 6 ? "north" : "south"}] $from $to $names
}

# Register, clock, reset and scan ports on the east edge. Scan chains 0 to 9
# enter and leave north of the centre and 10 to 19 south of it, in the order
# that stitching numbers them. clk_core stands near the centre, where the trunk
# starts.
set east_ports {}
for {set chain 0} {$chain < $chain_count / 2} {incr chain} {
    lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend east_ports {*}[ports_matching {reg_(req|write|addr|wdata)(\[\d+\])?}]
lappend east_ports clk_reg rst_reg_n clk_core scan_clk rst_core_n scan_mode scan_en
lappend east_ports {*}[ports_matching {reg_(ack|rdata)(\[\d+\])?}]
for {set chain [expr {$chain_count / 2}]} {$chain < $chain_count} {incr chain} {
    lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group east [expr {$core_y1 - $corner_keepout}] [expr {$core_y0 + $corner_keepout}] $east_ports

foreach bterm [[block] getBTerms] {
    if {![dict exists $placed_ports [$bterm getName]]} {
        error "port [$bterm getName] belongs to no pin group"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_area floorplan
save_stage 1_floorplan
