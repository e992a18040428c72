# ==============================================================================
# eco1_connection_fault.tcl : ECO connection check on a damaged database
# ==============================================================================

# The check is read from the stage script, so that the test runs it exactly
# as the stage does. Exit 1 for anything but a pass on the saved database and
# a stop with both faults on the damaged one.

source [file join [file dirname [file normalize [info script]]] .. flow eco1_common.tcl]

set stage_script [file join $repo_dir flow eco1_netlist.tcl]
set text [split [read [set handle [open $stage_script]]] "\n"]
close $handle
set first [lsearch -exact $text "# Checks"]
set last  [lsearch -exact $text "# Results"]
if {$first < 0 || $last < $first} {
    puts "FAIL: no Checks and Results headings in $stage_script"
    exit 1
}
# From the rule after the heading to the rule before the next heading
set check [join [lrange $text [expr {$first + 2}] [expr {$last - 2}]] "\n"]
if {![string match "*connection faults after the netlist change*" $check]} {
    puts "FAIL: the section read from $stage_script holds no connection check"
    exit 1
}

load_stage 11_eco1_netlist

# The check's two lists: no netlist cell is damaged here, so the netlist list
# is empty, and the spares are those of the stage's list
set new_cells {}
set spare_cells {}
set spares [open [stage_file 11_eco1_netlist spares.csv]]
gets $spares
while {[gets $spares line] >= 0} {
    set name [lindex [split $line ,] 0]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL: spare $name of the list is not in the database"
        exit 1
    }
    lappend spare_cells $inst
}
close $spares
puts "test: [llength $spare_cells] spare cells"

proc run_check {label} {
    if {[catch {uplevel #0 $::check} message]} {
        puts "test: $label: the check stopped: $message"
        return $message
    }
    puts "test: $label: the check passed"
    return ""
}

if {[set outcome [run_check "saved database"]] ne ""} {
    puts "FAIL: the check fails the saved database"
    exit 1
}

# Fault 1: an open input on a spare NAND2
set nand [[block] findInst spare_0_nand2]
set tie_net [[block] findNet spare_0_low]
set open_pin [$nand findITerm A]
if {$nand eq "NULL" || $tie_net eq "NULL" || $open_pin eq "NULL"} {
    puts "FAIL: no spare_0_nand2/A on spare_0_low"
    exit 1
}
# The spares and their tie nets are dont_touch, which bars any edit
$nand setDoNotTouch 0
$tie_net setDoNotTouch 0
$open_pin disconnect

# Fault 2: a second driver on another group's tie net, which has loads
set inverter [[block] findInst spare_1_inv0]
set other_net [[block] findNet spare_1_low]
if {$inverter eq "NULL" || $other_net eq "NULL"} {
    puts "FAIL: no spare_1_inv0 or spare_1_low"
    exit 1
}
$inverter setDoNotTouch 0
$other_net setDoNotTouch 0
[$inverter findITerm Y] disconnect
[$inverter findITerm Y] connect $other_net

set outcome [run_check "damaged database"]
if {$outcome ne "2 connection faults after the netlist change"} {
    puts "FAIL: the check did not stop with the two faults"
    exit 1
}
puts "test: the check failed the damaged database as it should"
exit 0
