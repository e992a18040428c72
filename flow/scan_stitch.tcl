# ==============================================================================
# scan_stitch.tcl : scan chains by location and scan_en buffer tree
# ==============================================================================

proc is_buffer_or_inverter {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# A flop's domain is the point where its clock leaves the buffers and clock
# gates: the clock mux of its branch, or a port.
set domain_of_net [dict create]

proc clock_domain {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return unclocked
    }
    set start [$net getName]
    if {[dict exists $::domain_of_net $start]} {
        return [dict get $::domain_of_net $start]
    }
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set domain [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
            break
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[is_buffer_or_inverter [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            set domain [[$driver getInst] getName]
            break
        }
    }
    dict set ::domain_of_net $start $domain
    return $domain
}

# The first stage of a synchronizer takes its D from a flop of another domain,
# through buffers or inverters at most.
proc is_first_stage {flop domain} {
    if {[regexp $::sync_first_stage [$flop getName]]} {
        return 1
    }
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[is_buffer_or_inverter [$master getName]]} {
            set net [[$source findITerm A] getNet]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            return [expr {[clock_domain [$source findITerm CLK]] ne $domain}]
        } else {
            return 0
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

set flops_of [dict create]
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set domain [clock_domain [$inst findITerm CLK]]
        dict lappend flops_of $domain [list $inst {*}[centre_of $inst] $domain]
    }
}
set flop_count 0
dict for {domain flops} $flops_of {
    incr flop_count [llength $flops]
    puts [format "scan: domain %-40s %6d flops" $domain [llength $flops]]
}
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
}

# Domains follow one another from the largest, each from north to south, and
# the sequence is cut into chains of equal length. Each chain is then a band
# of the strip, and only where a domain ends does a chain cross into another.
set sequence {}
foreach domain [lsort -command {apply {{a b} {
        expr {[llength [dict get $::flops_of $b]] - [llength [dict get $::flops_of $a]]}}}} [dict keys $flops_of]] {
    lappend sequence {*}[lsort -real -decreasing -index 2 [dict get $flops_of $domain]]
}

# Within a band the chain runs west in its northern half and back east in its
# southern half, so that it starts and ends at its scan ports on the east edge.
proc band_order {flops} {
    set flops [lsort -real -decreasing -index 2 $flops]
    set half  [expr {[llength $flops] / 2}]
    return [concat \
        [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
        [lsort -real -increasing -index 1 [lrange $flops $half end]]]
}

set chains {}
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set next  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $sequence $next [expr {$next + $length - 1}]]
    incr next $length
    set ordered {}
    set segment {}
    foreach flop $members {
        if {[llength $segment] && [lindex $flop 3] ne [lindex $segment end 3]} {
            lappend ordered {*}[band_order $segment]
            set segment {}
        }
        lappend segment $flop
    }
    lappend ordered {*}[band_order $segment]

    # A chain must not end on a synchronizer's first stage, so the last flop
    # of the domain that is not one takes the end.
    set last [expr {[llength $ordered] - 1}]
    set domain [lindex $ordered end 3]
    for {set index $last} {$index >= 0} {incr index -1} {
        set flop [lindex $ordered $index]
        if {[lindex $flop 3] ne $domain} {
            set index -1
            break
        }
        if {![is_first_stage [lindex $flop 0] $domain]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain can only end on a synchronizer's first stage"
    }
    if {$index != $last} {
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }
    lappend chains $ordered
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Removes a cell whose outputs drive nothing, and then its drivers if they
# are left driving nothing too, as the tie cells behind the scan outputs.
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne ""} {
            remove_unloaded [$driver getInst]
        }
    }
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

set chain_file [open [stage_file 4_place chains] w]
puts $chain_file "# chain position instance domain"
set lockups 0
set chain 0
foreach ordered $chains {
    set previous ""
    set position 0
    foreach flop $ordered {
        lassign $flop inst x y domain
        set si [$inst findITerm SI]
        $si disconnect
        if {$previous eq ""} {
            $si connect [port_net "scan_in\[$chain\]"]
        } else {
            set source [output_net [lindex $previous 0] QN]
            # A chain that changes domain takes a lockup latch, open while the
            # clock of the launching flop is low, to absorb the skew between
            # the two trees in shift.
            if {[lindex $previous 3] ne $domain} {
                set name "scan_lockup_${chain}_$position"
                set latch [new_cell $lockup_cell $name [lindex $previous 1] [lindex $previous 2]]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
                set source [odb::dbNet_create [block] "${name}_q"]
                [$latch findITerm Q] connect $source
                incr lockups
                puts [format "scan: chain %2d lockup latch between %s and %s" $chain [lindex $previous 3] $domain]
            }
            $si connect $source
        }
        puts $chain_file "$chain $position [$inst getName] $domain"
        set previous $flop
        incr position
    }

    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $old_driver
        }
    }
    set buffer [new_cell BUFx2_ASAP7_75t_R "scan_out_buffer_$chain" [lindex $previous 1] [lindex $previous 2]]
    [$buffer findITerm A] connect [output_net [lindex $previous 0] QN]
    [$buffer findITerm Y] connect $out_net

    puts [format "scan: chain %2d %6d flops, first %s, last %s" $chain [llength $ordered] \
        [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
    incr chain
}
close $chain_file
puts "scan: $flop_count flops in $chain_count chains, $lockups lockup latches"

# ------------------------------------------------------------------------------
# scan_en buffer tree
# ------------------------------------------------------------------------------

# Loads are split in halves across the longer side of their spread until each
# group fits one buffer. The buffers are then the loads of the next level,
# up to the port.
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $index $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $fanout] \
                   [split_loads [lrange $loads $half end] $fanout]]
}

set scan_en [port_net scan_en]
unset_dont_touch [get_nets scan_en]
set loads {}
foreach iterm [$scan_en getITerms] {
    lappend loads [list $iterm {*}[centre_of [$iterm getInst]]]
}
set level 0
set buffers 0
while {[llength $loads] > $scan_max_fanout} {
    set next_loads {}
    set group 0
    foreach group_loads [split_loads $loads $scan_max_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 1}]] / [llength $group_loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 2}]] / [llength $group_loads]}]
        set name "scan_en_buffer_${level}_$group"
        set buffer [new_cell $scan_en_buffer $name $x $y]
        set net [odb::dbNet_create [block] "${name}_y"]
        [$buffer findITerm Y] connect $net
        foreach load $group_loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_en
        lappend next_loads [list [$buffer findITerm A] $x $y]
        incr group
        incr buffers
    }
    puts [format "scan: scan_en level %d, %d buffers" $level $group]
    set loads $next_loads
    incr level
}
puts "scan: scan_en tree of $level levels and $buffers buffers"
