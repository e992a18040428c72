# ==============================================================================
# synth.tcl : gatesyn synthesis of cfu at the slow corner
# ==============================================================================

# Words: build folder, QUEUE_DEPTH, flavours (R, L, SL), then the RTL files.
set build_dir   [lindex $argv 0]
set queue_depth [lindex $argv 1]
set flavours    [lindex $argv 2]
set rtl_files   [lrange $argv 3 end]

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count 4

# ==============================================================================
# Libraries
# ==============================================================================

# SS 0.63 V 100 C. The standard cells come first, since the first file sets
# the time unit (ps), and the macros' typical views last.
foreach flavour $flavours {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef [list $lef_dir/fakeram7_64x256.lef $lef_dir/fakeregfile_128x64.lef]

flow_source $platform_dir/setRC.tcl

# ==============================================================================
# Cells
# ==============================================================================

# Weak cells, as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flip-flops replace the DFFHQN cells in layout, and DFFHQx4 has no scan
# twin, so only the DFFHQN family is left for registers.
set_dont_use {SDF* DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL*}

# ==============================================================================
# Registers
# ==============================================================================

# Registers keep the names and polarity of the RTL, including constant and
# equal ones, so that the equivalence check and the scan swap can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_core_n rst_reg_n}

# Each unit keeps its own cells for the reports, with logic optimised across.
set_keep_hierarchy -all -across

# ==============================================================================
# Design and constraints
# ==============================================================================

read_rtl -top cfu -parameter QUEUE_DEPTH=$queue_depth $rtl_files
link_design cfu

# Clock gates are kept even where an enable is constant. No further gates are
# inferred, since clock gating is left off.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

read_sdc -read_dir /opt/signoff constraints/cfu_func.sdc

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -effort high -stages $build_dir/stages

write_netlist -flat -paths $build_dir/cfu_synth.v
write_register_record -flat $build_dir/registers.tsv

# ==============================================================================
# Reports
# ==============================================================================

report_results                  > $build_dir/results.txt
report_cell_usage               > $build_dir/cells_by_unit.txt
report_cell_usage -flat         > $build_dir/cells.txt
report_design_area              > $build_dir/area.txt
report_estimate -path_count 4   > $build_dir/estimate.txt
report_checks -path_count 40    > $build_dir/paths.txt
report_check_types -violators   > $build_dir/electrical.txt
report_self_check               > $build_dir/self_check.txt
