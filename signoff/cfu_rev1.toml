# ==============================================================================
# cfu_rev1.toml : entries for the released RTL (revision 1)
# ==============================================================================

# The status select's free code, which revision 2 gives to DROP_DISABLED
[[coverage.exclude]]
module = "cfu_regs_core"
text   = ["default: status_value"]
reason = "status_select is loaded only for the core registers at indices 4 to 10, as their index less 4, so it never holds 7"
