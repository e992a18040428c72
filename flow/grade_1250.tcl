# ==============================================================================
# grade_1250.tcl : layout settings of the 1.25 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The grade draws 10% more current, which left 0.8 mV of the 21 mV limit at
# the repack macros (run 013). Their grid gets M5 at a quarter of the core
# pitch and M7 at half of it.
set repack_m5_pitch        1.35
set repack_m7_pitch        5.4
