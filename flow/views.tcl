# ==============================================================================
# views.tcl : abstract, timing model, netlist and constraints of the block
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, a model took the slow corner's clock-to-output at the fast one.
set corner    [setting_from_env VIEW_CORNER SS]
set views_dir [setting_from_env VIEWS_DIR $repo_dir/build/views]
set timing_corners [list $corner]
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port drivers of the block's own SDC name a cell of the slow library,
# which the model would count into every arc. The views are written from
# copies without them.
foreach mode {func shift} {
    set source [dict get $sdc_of_mode $mode]
    require_file $source
    set input [open $source]
    set text [read $input]
    close $input
    set copy [file join $views_dir cfu_${mode}_views.sdc]
    set output [open $copy w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $output $line
        }
    }
    close $output
    dict set sdc_of_mode $mode $copy
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

require_file [stage_file 10_final odb]
require_file [stage_file 10_final $corner.spef]
foreach lib [corner_lib_files $corner] {
    read_liberty $lib
}
read_db [stage_file 10_final odb]
set ::clock_tree_built 1
read_modes {func shift}
read_spef [stage_file 10_final $corner.spef]

# Read again, so that the port delays count from the registers' arrival
# with the extracted wires.
read_modes {func shift}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -scene func_$corner -library_name cfu_$corner [file join $views_dir cfu_$corner.lib]

# The abstract, netlist and constraints are the same at every corner, so the
# slow corner's session writes them.
if {$corner eq "SS"} {
    write_abstract_lef [file join $views_dir cfu.lef]
    write_verilog -remove_cells {FILLER* TAPCELL*} [file join $views_dir cfu.v]
    foreach mode {func shift} {
        write_sdc -mode $mode [file join $views_dir cfu_$mode.sdc]
    }
}
puts "views: corner $corner written to $views_dir"
