# ==============================================================================
# pdn.tcl : well taps and power grid from rails to M9
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage 2_scan_swap

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut around the macros by their halo here, which is also the
# keep-out that placement sees. Pieces of row too short to be tapped safely
# beside a macro are dropped.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y \
    -row_min_width  $row_min_width

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The die grid feeds the block through its M9 straps, which become the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width  -pitch $m5_pitch  -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width  -pitch $m6_pitch  -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width  -pitch $m7_pitch  -offset [expr {$m7_pitch / 4}]

# M8 and M9 carry no signals, so their straps are as wide and as close as the
# deck allows: each bump pad's current then spreads through a dense mesh
# rather than along single straps.
set top_spacing [expr {$top_pitch / 2 - $top_width}]
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -spacing $top_spacing -offset [expr {$top_spacing / 2}]
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -spacing $top_spacing -offset [expr {$top_spacing / 2}]

# The default via arrays between M6 and M7 and between M8 and M9 stand closer
# than the deck allows, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The SRAMs bring their supplies as M4 stripes across the macro. M5 straps
# cross them and meet the core's M6 straps above. The grids' halo stays inside
# the rows' halo, so that the core straps still reach the last rail.
foreach {grid master pitch} [list wbuf $wbuf_master $m5_pitch repack $repack_master $repack_m5_pitch] {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -halo $macro_grid_halo
    add_pdn_stripe  -grid $grid -layer M5 -width $m5_width -pitch $pitch -offset [expr {$pitch / 4}]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

# M7 straps of the repack grid replace the core's over the repack macros.
if {$repack_m7_pitch ne ""} {
    add_pdn_stripe  -grid repack -layer M7 -width $m7_width -pitch $repack_m7_pitch -offset [expr {$repack_m7_pitch / 4}]
    add_pdn_connect -grid repack -layers {M6 M7} -cut_pitch $v6_cut_pitch
    add_pdn_connect -grid repack -layers {M7 M8}
}

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_area pdn
save_stage 3_pdn
