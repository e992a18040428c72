# ==============================================================================
# settings.tcl : layout settings of cfu, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_dir               [file dirname [file normalize [info script]]]
set repo_dir               [file dirname $flow_dir]
set platform_dir           [setting_from_env PLATFORM_DIR [file join [setting_from_env FLOW_HOME ""] platforms asap7]]
set build_dir              [setting_from_env LAYOUT_DIR   $repo_dir/build/pnr]
set netlist_file           [setting_from_env NETLIST      $repo_dir/build/synth/cfu_synth.v]
set sdc_file               [setting_from_env SDC_FUNC     $repo_dir/constraints/cfu_func.sdc]
set thread_count           [setting_from_env THREADS      4]

# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

set top_module             cfu
set site_name              asap7sc7p5t
set lib_corner             SS
set vt_flavours            {R L SL}

# Repairs may add no flops or clock gates, which come only from the netlist and
# the scan swap, and none of the weak cells that the platform bars.
set dont_use_cells         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core follows the netlist until RTL freeze. From then on core_frozen
# holds its width and height in um, and the netlist no longer moves it.
set utilization            0.52
set aspect_ratio           4.0
set core_frozen            {473.418 119.880}
set core_margin            1.08
set wbuf_master            fakeram7_64x256
set repack_master          fakeregfile_128x64
set channel_regex          {u_inbound\..*?\[(\d+)\\?\]}
# End of its sixth at which each tile's write buffer stands, west to east. The
# pairs at the first and fifth boundaries share a closed gap, and tiles 2 and 3
# keep theirs away from the centre for the repack macros.
set wbuf_side              {east west west east east west}
set macro_halo_x           2.16
set macro_halo_y           1.08
set macro_gap              4.32
set repack_gap_y           10.8
set pin_layers_h           {M4 M6}
set pin_layers_v           {M5 M7}
set corner_keepout         4.32

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25
set row_min_width          14
set macro_grid_halo        0.54
set rail_width             0.018
set m5_width               0.12
set m5_pitch               5.4
set m6_width               0.288
set m6_pitch               5.4
set m7_width               0.544
set m7_pitch               10.8
set top_width              2.0
set top_pitch              6.0
set v6_cut_pitch           0.078
set v8_cut_pitch           0.114
# The repack column draws about four times the average current, so its
# macro grid has M5 at half the core pitch. A grade may add M7 straps over it.
set repack_m5_pitch        2.7
set repack_m7_pitch        {}

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

set place_density          0.62
set chain_count            20
set lockup_cell            DLLx1_ASAP7_75t_R
set scan_en_buffer         BUFx4f_ASAP7_75t_R
set scan_max_fanout        40
set sync_first_stage       {\.first_stage}

# ------------------------------------------------------------------------------
# Clock tree trial
# ------------------------------------------------------------------------------

set clock_port             clk_core
set clock_buffers          {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root             BUFx24_ASAP7_75t_SL
# Clock gate by the most flops of its bank
set clock_gate_sizes       {
    48   ICGx2_ASAP7_75t_SL
    96   ICGx3_ASAP7_75t_SL
    160  ICGx4_ASAP7_75t_SL
    1e9  ICGx5_ASAP7_75t_SL
}
set clock_cluster_size     30
set clock_cluster_diameter 50
set insertion_target       320

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers          M2-M7
set clock_layers           M4-M7
set top_route              M7
set layer_adjust           {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade other than 1.125 GHz may change settings above in
# flow/grade_GRADE.tcl, which the Makefile counts as an input of every stage.
set grade                  [setting_from_env GRADE 1125]
set grade_settings         [file join $flow_dir grade_$grade.tcl]
if {[file exists $grade_settings]} {
    source $grade_settings
}
