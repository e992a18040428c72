# ==============================================================================
# check_place.tcl : placed design gate for continuous integration
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage [setting_from_env CHECK_STAGE 4_place]

set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timer only warns when an SDC name matches no object; the make target
# fails on those warnings in this stage's log.
read_constraints
estimate_parasitics -placement

set setup_report [stage_file check_place setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set setup_text [read $report_file]
close $report_file
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    lappend failures "the timer's setup check reports gaps (see $setup_report)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [[block] getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macro_boxes {}
foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 32} {
    lappend failures "[expr {[llength $macro_boxes] / 2}] macros found, 16 expected"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 20} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$floating > 0} {
    lappend failures "$floating supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "power grid of $net_name: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: constraints, endpoints, macros and supplies of the placed design"
