# ==============================================================================
# views.tcl : abstract, timing model, netlist and constraints of the block
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] closing.tcl]

# Each corner's model is written in a session of its own. With several
# corners loaded, a model took the slow corner's clock-to-output at the fast
# one. The hand-off constraints are written in a further session at SS.
set corner    [setting_from_env VIEW_CORNER SS]
set writes    [setting_from_env VIEW_WRITES model]
set views_dir [setting_from_env VIEWS_DIR $repo_dir/build/views]
set work_dir  [file join $views_dir work]
set timing_corners [list $corner]
file mkdir $views_dir $work_dir

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port drivers of the block's own SDC name a cell of the slow library,
# which the model would count into every arc. The model is written from
# copies without them. The hand-off SDC keeps them.
if {$writes eq "model"} {
    foreach mode {func shift} {
        set source [dict get $sdc_of_mode $mode]
        require_file $source
        set input [open $source]
        set text [read $input]
        close $input
        set copy [file join $work_dir cfu_${mode}_model.sdc]
        set output [open $copy w]
        foreach line [split $text \n] {
            if {![string match "set_driving_cell *" [string trim $line]]} {
                puts $output $line
            }
        }
        close $output
        dict set sdc_of_mode $mode $copy
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The constraints session loads SS and FF, as the closing stages do, so that
# each port budget takes the same reference pin as there.
if {$writes eq "constraints"} {
    set timing_corners {SS FF}
}
set final_stage [setting_from_env FINAL_STAGE 10_final]
require_file [stage_file $final_stage odb]
require_file [stage_file $final_stage $corner.spef]
read_corner_libraries
read_db [stage_file $final_stage odb]
set ::clock_tree_built 1
read_modes {func shift}
read_spef [stage_file $final_stage $corner.spef]

# Read again, so that the port delays count from the registers' arrival
# with the extracted wires.
read_modes {func shift}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# write_sdc resolves the port budgets' reference pins, so the SDC sources
# nothing. The abstract and netlist are the same at every corner, so the
# slow corner's session writes them.
if {$writes eq "constraints"} {
    foreach mode {func shift} {
        set file [file join $views_dir cfu_$mode.sdc]
        write_sdc -mode $mode $file

        # With two corners loaded, write_sdc ties each port driver to the slow
        # library by name, which no other corner has. The block's own SDC
        # names the cell alone, and so does the copy handed over.
        set input [open $file]
        set text [read $input]
        close $input
        regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
        set output [open $file w]
        puts -nonewline $output $text
        close $output
    }
} else {
    write_timing_model -scene func_$corner -library_name cfu_$corner [file join $views_dir cfu_$corner.lib]
    if {$corner eq "SS"} {
        write_abstract_lef [file join $views_dir cfu.lef]
        write_verilog -remove_cells {FILLER* TAPCELL*} [file join $views_dir cfu.v]
    }
}
puts "views: $writes at $corner written to $views_dir"
