# ==============================================================================
# eco1_netlist.tcl : channel-enable netlist change on the released layout
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] eco1_common.tcl]

set stage 11_eco1_netlist
require_file $released_db
read_libraries
read_db $released_db
set db [ord::get_db]
report_area released

# ------------------------------------------------------------------------------
# Netlist comparison
# ------------------------------------------------------------------------------

set edits_file [stage_file $stage edits]
set cones_file [stage_file $stage cones]
foreach path [list $released_netlist $netlist_file [file join $released_dir 10_final.v]] {
    require_file $path
}
exec python3 [file join $repo_dir scripts eco_cones.py] --released $released_netlist --patched $netlist_file \
    --database [file join $released_dir 10_final.v] --platform $platform_dir \
    --edits $edits_file --report $cones_file >@ stdout 2>@ stderr

# Changed endpoints and copied cells by unit, ahead of the list of endpoints
set report [open $cones_file]
while {[gets $report line] >= 0 && ![string match "changed *" $line]} {
    puts "eco: $line"
}
close $report

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

remove_fillers

set released_cells [dict create]
foreach inst [[block] getInsts] {
    dict set released_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set clock_cells [clock_network_instances]
puts "eco: [dict size $clock_cells] cells in the clock networks"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set touched_nets [dict create]
set old_nets     {}
set new_cells    {}
set new_flops    {}
set tie_count    0

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The net that a token of the edit list names
proc edit_net {token} {
    set value [string range $token [expr {[string first : $token] + 1}] end]
    switch -glob -- $token {
        net:* {
            set net [[block] findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $value]
            }
            return $net
        }
        db:* {
            set net [[block] findNet $value]
            if {$net eq "NULL"} {
                error "no net $value in the database"
            }
            return $net
        }
        q:* {
            return [output_net [find_inst $value] QN]
        }
        pin:* {
            set slash [string last / $value]
            return [output_net [find_inst [string range $value 0 [expr {$slash - 1}]]] [string range $value [expr {$slash + 1}] end]]
        }
        in:* {
            # Logic takes an input after its port buffer.
            set net [[[block] findBTerm $value] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [output_net [[lindex $loads 0] getInst] Y]
            }
            return $net
        }
        tie:* {
            set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set name "eco1_tie_[incr ::tie_count]"
            set tie [odb::dbInst_create [block] [$::db findMaster $master] $name]
            lappend ::new_cells $tie
            set net [odb::dbNet_create [block] $name]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "bad token $token in the edit list"
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::old_nets $old
        touch $old
    }
    $iterm connect $net
    touch $net
}

set edits [open $edits_file]
set changed_endpoints 0
set renamed 0
set removed_flops {}
set moved_clocks {}
while {[gets $edits line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    set fields [lmap field $line {set field}]
    switch -- [lindex $fields 0] {
        register {
            lassign $fields kind name master branch
            set twin [scan_twin $master]
            if {$twin eq ""} {
                error "new register $name is a $master, which has no scan twin"
            }
            set flop [odb::dbInst_create [block] [$db findMaster $twin] $name]
            lappend new_cells $flop
            lappend new_flops [list $flop $branch]
        }
        rename {
            lassign $fields kind old new
            [find_inst $old] rename $new
            incr renamed
        }
        cell {
            lassign $fields kind name master
            set cell [odb::dbInst_create [block] [$db findMaster $master] $name]
            if {$cell eq "NULL"} {
                error "cannot create $name of $master"
            }
            lappend new_cells $cell
        }
        connect {
            lassign $fields kind name pin token
            set net [edit_net $token]
            [[find_inst $name] findITerm $pin] connect $net
            touch $net
        }
        endpoint {
            lassign $fields kind type owner pin token
            set net [edit_net $token]
            if {$type eq "port"} {
                # An output keeps its port buffer, whose input moves.
                set port_net [[[block] findBTerm $owner] getNet]
                set driver [driver_of $port_net]
                if {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
                    reconnect [[$driver getInst] findITerm A] $net
                } else {
                    error "output $owner has no port buffer"
                }
            } else {
                reconnect [[find_inst $owner] findITerm $pin] $net
            }
            incr changed_endpoints
        }
        clock {
            lassign $fields kind name branch
            lappend moved_clocks [list [find_inst $name] $branch]
        }
        remove {
            lappend removed_flops [find_inst [lindex $fields 1]]
        }
        default {
            error "bad line in $edits_file: $line"
        }
    }
}
close $edits
puts "eco: $changed_endpoints endpoints reconnected, [llength $new_cells] cells and [llength $new_flops] registers added, $renamed renamed"

# ------------------------------------------------------------------------------
# Scan chains of the release
# ------------------------------------------------------------------------------

# Each chain as a list of {flop domain} in shift order, from the released
# chain file
require_file $released_chains
set chains [dict create]
set chain_file [open $released_chains]
while {[gets $chain_file line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line " "] chain position name domain
    dict lappend chains $chain [list [find_inst $name] $domain]
}
close $chain_file

# The pin through which the chain goes on from a flop: walked back from the
# next stop through the hold buffers and lockup latch between, up to the
# flop's QN net. The walk stops at a net with other loads, since repair may
# have shared a buffer between the chain and the logic, and that buffer must
# keep its input.
proc chain_sink {chain index} {
    set members [dict get $::chains $chain]
    set source_net [output_net [lindex $members $index 0] QN]
    if {$index == [llength $members] - 1} {
        set port_net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
        set iterm [[driver_of $port_net] getInst]
        set sink [$iterm findITerm A]
    } else {
        set sink [[lindex $members [expr {$index + 1}] 0] findITerm SI]
    }
    while {[$sink getNet] ne $source_net && [load_count [$sink getNet]] == 1} {
        set driver [driver_of [$sink getNet]]
        if {$driver eq ""} {
            error "chain $chain breaks before position $index"
        }
        set inst [$driver getInst]
        set sink [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "A"}]]
        if {$sink eq "NULL"} {
            error "chain $chain passes [$inst getName], which is not a buffer or latch"
        }
    }
    return $sink
}

proc chain_follows_latch {chain index} {
    set members [dict get $::chains $chain]
    return [expr {$index < [llength $members] - 1 && [lindex $members $index 1] ne [lindex $members [expr {$index + 1}] 1]}]
}

proc remove_from_chain {chain index} {
    set flop [lindex [dict get $::chains $chain] $index 0]
    set feed [[$flop findITerm SI] getNet]
    set sink [chain_sink $chain $index]
    reconnect $sink $feed
    [$flop findITerm SI] disconnect
    dict set ::chains $chain [lreplace [dict get $::chains $chain] $index $index]
}

proc insert_in_chain {chain index flop domain} {
    set previous [lindex [dict get $::chains $chain] $index 0]
    set sink [chain_sink $chain $index]
    reconnect $sink [output_net $flop QN]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
        $si disconnect
    }
    $si connect [output_net $previous QN]
    touch [output_net $previous QN]
    dict set ::chains $chain [linsert [dict get $::chains $chain] [expr {$index + 1}] [list $flop $domain]]
}

# Removed registers leave their chains first.
foreach flop $removed_flops {
    dict for {chain members} $chains {
        set index [lsearch -exact -index 0 $members $flop]
        if {$index >= 0} {
            remove_from_chain $chain $index
            break
        }
    }
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend old_nets [$iterm getNet]
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $flop
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# A cell whose outputs drive nothing goes, and then its drivers if they are
# left so too. Registers, macros, clock cells, ties, taps and cells under
# dont_touch stay.
proc is_sweepable {inst} {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[dict exists $::clock_cells [$inst getName]] || [regexp {^(TIE|TAP|FILL|DECAP)} [$master getName]]} {
        return 0
    }
    return [expr {[$master getType] eq "CORE"}]
}

set removed_cells {}
set destroyed_nets [dict create]

proc drop_net {net} {
    dict unset ::touched_nets [$net getName]
    dict set ::destroyed_nets $net 1
    odb::dbNet_destroy $net
}

proc sweep {net} {
    if {[dict exists $::destroyed_nets $net] || [load_count $net] > 0} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            drop_net $net
        }
        return
    }
    set inst [$driver getInst]
    if {![is_sweepable $inst]} {
        return
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[load_count $other] > 0} {
                return
            }
            lappend outputs $other
        } else {
            lappend inputs $other
        }
    }
    lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output [lsort -unique $outputs] {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            drop_net $output
        }
    }
    foreach input [lsort -unique $inputs] {
        if {![dict exists $::destroyed_nets $input]} {
            touch $input
            sweep $input
        }
    }
}

foreach net [lsort -unique $old_nets] {
    sweep $net
}
puts "eco: [llength $removed_cells] dead cells removed"

# ------------------------------------------------------------------------------
# Places of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, new cells at
# their place of the round before, and the legalizer takes it from there.
# Nets of many loads, such as resets, would pull every cell to the middle. A
# new flop counts only the cells that it drives, so that a tile's copy of an
# enable sits in the tile and not halfway along the wire that feeds it.
set position [dict create]
set new_names [dict create]
foreach cell $new_cells {
    dict set new_names [$cell getName] 1
}

proc neighbours {cell {outputs_only ""}} {
    if {$outputs_only eq ""} {
        set outputs_only [is_scan_flop $cell]
    }
    set found {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
            continue
        }
        if {$outputs_only && ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $cell} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$outputs_only && ![llength $found]} {
        return [neighbours $cell 0]
    }
    return $found
}

set core_x0 [[[block] getCoreArea] xMin]
set core_y0 [[[block] getCoreArea] yMin]
set core_x1 [[[block] getCoreArea] xMax]
set core_y1 [[[block] getCoreArea] yMax]
foreach round {0 1 2 3 4} {
    foreach cell $new_cells {
        set xs {}
        set ys {}
        foreach other [neighbours $cell] {
            if {[llength $other] == 2} {
                lassign $other x y
            } elseif {[dict exists $new_names [$other getName]]} {
                if {![dict exists $position $other]} {
                    continue
                }
                lassign [dict get $position $other] x y
            } else {
                lassign [centre_of $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set position $cell [list [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]]
        }
    }
}

proc place_at {cell x y} {
    set master [$cell getMaster]
    set x [expr {max($::core_x0, min($::core_x1 - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max($::core_y0, min($::core_y1 - [$master getHeight], $y - [$master getHeight] / 2))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

foreach cell $new_cells {
    if {![dict exists $position $cell]} {
        error "new cell [$cell getName] connects to nothing"
    }
    place_at $cell {*}[dict get $position $cell]
}

# ------------------------------------------------------------------------------
# Clocks and scan enable of the new registers
# ------------------------------------------------------------------------------

# Flops of each clock branch with their places. A new flop takes the clock
# leaf net and the scan_en net of the nearest flop on its own branch, so the
# tree keeps its buffers and gates.
set branch_flops [dict create]
foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $new_names [$inst getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        dict lappend branch_flops [clock_branch [$inst findITerm CLK]] [list $inst {*}[centre_of $inst]]
    }
}

proc nearest_flop {branch x y} {
    if {![dict exists $::branch_flops $branch]} {
        error "no flop of the released layout hangs on the clock branch $branch"
    }
    set best ""
    set best_distance 1e18
    foreach entry [dict get $::branch_flops $branch] {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc hang_on_branch {flop branch} {
    lassign [centre_of $flop] x y
    set model [nearest_flop $branch $x $y]
    foreach pin {CLK SE} {
        set iterm [$flop findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [[$model findITerm $pin] getNet]
        touch [$iterm getNet]
    }
    return $model
}

foreach entry $new_flops {
    lassign $entry flop branch
    hang_on_branch $flop $branch
    puts "eco: [$flop getName] on clock net [[[$flop findITerm CLK] getNet] getName] of $branch"
}
foreach entry $moved_clocks {
    lassign $entry flop branch
    set iterm [$flop findITerm CLK]
    lassign [centre_of $flop] x y
    reconnect $iterm [[[nearest_flop $branch $x $y] findITerm CLK] getNet]
    puts "eco: [$flop getName] moves to clock net [[$iterm getNet] getName] of $branch"
}

# ------------------------------------------------------------------------------
# New flops into the chains
# ------------------------------------------------------------------------------

# A clock domain is where a clock leaves its gates and buffers, as in the
# released stitching: the clock mux of its branch.
proc clock_domain_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return unclocked
}

# Each new flop follows the nearest flop of its own domain, never at a
# chain's end or ahead of a lockup latch, so that no chain changes domain
# anew or ends elsewhere.
foreach entry $new_flops {
    set flop [lindex $entry 0]
    set domain [clock_domain_of $flop]
    lassign [centre_of $flop] x y
    set best ""
    set best_distance 1e18
    dict for {chain members} $chains {
        set last [expr {[llength $members] - 1}]
        for {set index 0} {$index < $last} {incr index} {
            lassign [lindex $members $index] member member_domain
            if {$member_domain ne $domain || [chain_follows_latch $chain $index]} {
                continue
            }
            lassign [centre_of $member] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no chain passes the domain $domain of [$flop getName]"
    }
    insert_in_chain {*}$best $flop $domain
    puts [format "eco: %s joins chain %d after position %d, %.1f um away" [$flop getName] {*}$best [um $best_distance]]
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# The first flop of the longest chain moves to the end of the shortest,
# until no two chains differ by more than one. Chains start and end at
# their ports on the east edge, so the moved flop's scan wires stay short.
proc chain_lengths {} {
    set lengths {}
    dict for {chain members} $::chains {
        lappend lengths [list $chain [llength $members]]
    }
    return [lsort -integer -index 1 $lengths]
}

proc insert_at_start {chain flop domain} {
    set first [lindex [dict get $::chains $chain] 0 0]
    set feed [[$first findITerm SI] getNet]
    reconnect [$first findITerm SI] [output_net $flop QN]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
        $si disconnect
    }
    $si connect $feed
    touch $feed
    dict set ::chains $chain [linsert [dict get $::chains $chain] 0 [list $flop $domain]]
}

proc is_sync_first_stage {flop} {
    return [regexp $::sync_first_stage [$flop getName]]
}

# A chain never ends on a synchronizer's first stage, so where the first
# flop of a long chain is one, one of the next few goes, or its last flop
# goes to the start of the short chain instead.
proc try_move {long short} {
    set long_members [dict get $::chains $long]
    set short_members [dict get $::chains $short]
    for {set index 0} {$index < 4} {incr index} {
        lassign [lindex $long_members $index] flop domain
        if {$domain eq [lindex $short_members end 1] && $domain eq [lindex $long_members [expr {$index + 1}] 1] \
                && ![is_sync_first_stage $flop]} {
            remove_from_chain $long $index
            insert_in_chain $short [expr {[llength $short_members] - 1}] $flop $domain
            puts "eco: [$flop getName] moves from position $index of chain $long to the end of chain $short"
            return 1
        }
    }
    lassign [lindex $long_members end] flop domain
    if {$domain eq [lindex $short_members 0 1] && $domain eq [lindex $long_members end-1 1] \
            && ![is_sync_first_stage [lindex $long_members end-1 0]]} {
        remove_from_chain $long [expr {[llength $long_members] - 1}]
        insert_at_start $short $flop $domain
        puts "eco: [$flop getName] moves from the end of chain $long to the start of chain $short"
        return 1
    }
    return 0
}

set moves 0
while 1 {
    set lengths [chain_lengths]
    set shortest [lindex $lengths 0 1]
    if {[lindex $lengths end 1] - $shortest <= 1} {
        break
    }
    set moved 0
    foreach long_entry [lreverse $lengths] {
        lassign $long_entry long long_length
        if {$long_length - $shortest <= 1} {
            break
        }
        foreach short_entry $lengths {
            lassign $short_entry short short_length
            if {$short_length > $shortest} {
                break
            }
            if {[try_move $long $short]} {
                set moved 1
                break
            }
        }
        if {$moved} {
            break
        }
    }
    if {!$moved} {
        error "no chain end can move to even out the chains: [lmap entry $lengths {lindex $entry 1}]"
    }
    incr moves
}

set chains_file [open [stage_file $stage chains] w]
puts $chains_file "# chain position instance domain"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member flop domain
        puts $chains_file "$chain $position [$flop getName] $domain"
        incr position
    }
}
close $chains_file
puts "eco: chain lengths [lmap entry [lsort -integer -index 0 [chain_lengths]] {lindex $entry 1}], $moves flops moved between chains"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A group of spare cells for a later metal-only change. The kit has no 2:1
# mux, so an AO22 with one of the group's inverters stands in. Every input
# is tied low, the flop's clock too, and the group stays on no chain.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    mux2  AO22x1_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    buf1  BUFx2_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
}
set spare_groups 78
set spare_rows   6

# Groups stand on a grid over the strip, kept out of the macro halos and of
# the row ends beside them, whose rails run past the last M5 strap.
set stub_length [dbu 5.4]
set keepouts {}
foreach inst [[block] getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - [dbu $macro_halo_x] - $stub_length}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
            [expr {[$box xMax] + [dbu $macro_halo_x] + $stub_length}] [expr {[$box yMax] + [dbu $macro_halo_y]}]]
    }
}
lappend keepouts [list $core_x0 $core_y0 [expr {$core_x0 + $stub_length}] $core_y1]
lappend keepouts [list [expr {$core_x1 - $stub_length}] $core_y0 $core_x1 $core_y1]

proc is_kept_out {x y} {
    set margin [dbu 2.0]
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# The grid gets as many columns as it takes to hold the groups outside the
# keep-outs. A point in a keep-out moves along its row by up to half a pitch.
proc spare_spots {columns} {
    set pitch_x [expr {($::core_x1 - $::core_x0) / $columns}]
    set pitch_y [expr {($::core_y1 - $::core_y0) / $::spare_rows}]
    set spots {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {$::core_x0 + round(($column + 0.5) * $pitch_x)}]
            set y0 [expr {$::core_y0 + round(($row + 0.5) * $pitch_y)}]
            foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
                set x [expr {$x0 + $step * $pitch_x / 12}]
                if {![is_kept_out $x $y0]} {
                    lappend spots [list $x $y0]
                    break
                }
            }
        }
    }
    return $spots
}

set columns [expr {$spare_groups / $spare_rows}]
while {[llength [set spots [spare_spots $columns]]] < $spare_groups} {
    incr columns
}
set spare_cells {}
set group 0
foreach spot $spots {
    set tie [odb::dbInst_create [block] [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tie"]
    set low [odb::dbNet_create [block] "spare_${group}_low"]
    [$tie findITerm L] connect $low
    lappend spare_cells $tie
    foreach {kind master} $spare_kinds {
        set cell [odb::dbInst_create [block] [$db findMaster $master] "spare_${group}_$kind"]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm connect $low
            }
        }
        lappend spare_cells $cell
    }
    foreach cell [lrange $spare_cells end-9 end] {
        place_at $cell {*}$spot
    }
    $low setDoNotTouch 1
    incr group
}
puts "eco: [llength $spare_cells] spare cells in $group groups, on a grid of $columns columns and $spare_rows rows"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only new cells may move: every other placed cell is locked around the
# legalizer and placed again after it.
set locked {}
set added [dict create]
foreach cell [concat $new_cells $spare_cells] {
    dict set added [$cell getName] 1
}
foreach inst [[block] getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach cell $spare_cells {
    $cell setDoNotTouch 1
}
check_placement

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# The wires of every net whose pins changed, or whose cells are new or
# moved, are removed, so that routing joins them anew.
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $released_cells $name] && [dict get $released_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    if {[dict exists $released_cells $name]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}
set unrouted 0
dict for {name net} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr unrouted
}
puts "eco: $moved released cells moved or resized, wires of $unrouted nets removed"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every signal net with a load has one driver, and every input of a new cell
# is connected.
set faults 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1 && [load_count $net] > 0} {
        puts "eco: net [$net getName] has $drivers drivers"
        incr faults
    }
}
foreach cell [concat $new_cells $spare_cells] {
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "eco: [$cell getName]/[[$iterm getMTerm] getName] is not connected"
            incr faults
        }
    }
}
if {$faults} {
    error "$faults connection faults after the netlist change"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set spare_file [open [stage_file $stage spares.csv] w]
puts $spare_file "instance,master,x_um,y_um"
foreach cell $spare_cells {
    lassign [$cell getLocation] x y
    puts $spare_file [format "%s,%s,%.3f,%.3f" [$cell getName] [[$cell getMaster] getName] [um $x] [um $y]]
}
close $spare_file

set added_by_master [dict create]
foreach cell $new_cells {
    dict incr added_by_master [[$cell getMaster] getName]
}
set removed_by_master [dict create]
foreach entry $removed_cells {
    dict incr removed_by_master [lindex $entry 1]
}
puts "eco: cells added [llength $new_cells] (netlist) and [llength $spare_cells] (spares), removed [llength $removed_cells]"
dict for {master count} $added_by_master {
    puts [format "eco: added   %5d %s" $count $master]
}
dict for {master count} $removed_by_master {
    puts [format "eco: removed %5d %s" $count $master]
}
report_area eco1_netlist
save_stage $stage
