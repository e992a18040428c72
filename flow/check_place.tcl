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

# An ECO's spare flip-flops have their clocks tied low, so the timer lists
# their clock pins as unclocked. Those pins alone are taken out, and only
# for the cells that the ECO's spare list names.
set spare_names [dict create]
set spare_list [setting_from_env SPARE_LIST ""]
if {$spare_list ne ""} {
    require_file $spare_list
    set list_file [open $spare_list]
    foreach line [split [read $list_file] "\n"] {
        set instance [lindex [split $line ,] 0]
        if {$instance ne "" && $instance ne "instance" && ![string match #* $instance]} {
            dict set spare_names $instance 1
        }
    }
    close $list_file
}

# Each warning of the report heads a list of indented pins. A warning whose
# pins are all listed spares is left out, and any other line is a gap.
set sections {}
foreach line [split $setup_text "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[string match " *" $line] && [llength $sections] > 0} {
        set last [lindex $sections end]
        lset sections end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
    } else {
        lappend sections [list $line {}]
    }
}
set gaps {}
set spare_pins 0
foreach section $sections {
    lassign $section heading pins
    set other {}
    foreach pin $pins {
        if {[dict exists $spare_names [file dirname $pin]]} {
            incr spare_pins
        } else {
            lappend other $pin
        }
    }
    if {[llength $pins] == 0 || [llength $other] > 0} {
        lappend gaps $heading {*}$other
    }
}
if {$spare_pins > 0} {
    puts "check_place: $spare_pins clock pins of listed spare flip-flops, tied low, left out"
}
if {[llength $gaps] > 0} {
    puts [join $gaps "\n"]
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
