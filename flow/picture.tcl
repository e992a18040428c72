# ==============================================================================
# picture.tcl : layout picture of a stage for the README
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set def_file     [setting_from_env PICTURE_DEF  [stage_file 4_place def]]
set picture_file [setting_from_env PICTURE_FILE [stage_file cfu_place png]]
set marker_file  [setting_from_env PICTURE_MARKERS ""]
set shown_layers [setting_from_env PICTURE_LAYERS ""]

read_physical
require_file $def_file
read_def $def_file

# Crowded gcells of the router's report are drawn as markers
if {$marker_file ne ""} {
    require_file $marker_file
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $marker_file
}

# Supply wires would hide the cells, so they are left out with the taps.
proc draw_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    # A routed layout shows only the layers named, so the cells stay visible.
    if {$::shown_layers ne ""} {
        gui::set_display_controls "Layers/*" visible false
        foreach layer $::shown_layers {
            gui::set_display_controls "Layers/$layer" visible true
        }
    }
    if {$::marker_file ne ""} {
        gui::select_marker_category congestion
    }
    save_image -width $::picture_width $::picture_file
}

set picture_width 800
gui::show draw_picture false
puts "picture: $picture_file"
