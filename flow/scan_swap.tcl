# ==============================================================================
# scan_swap.tcl : replace each DFFHQN with its SDFH scan twin
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage 1_floorplan

set db      [ord::get_db]
set scan_en [[block] findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The masters differ in their pins, so each flop is rebuilt under its own name
# with the same nets. SI takes the flop's own QN until the chains are stitched
# after placement, which keeps the input driven without adding cells.
set swapped [dict create]
foreach inst [[block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create [block] [$db findMaster $twin] $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan_flop findITerm SI] connect $scan_en
    }
    odb::dbInst_destroy $inst
    dict incr swapped $twin
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

dict for {twin count} $swapped {
    puts [format "scan swap: %6d %s" $count $twin]
}

# Flops left without scan are listed, since each one is a hole in the chains.
# Only the reset synchronizers, whose flops need an asynchronous reset, may
# stay so.
set plain [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]] && ![is_macro $inst]} {
        dict lappend plain [$master getName] [$inst getName]
    }
}
dict for {master names} $plain {
    puts [format "scan swap: %6d %s left without scan, such as %s" [llength $names] $master [lindex $names 0]]
}

report_area scan_swap
save_stage 2_scan_swap
