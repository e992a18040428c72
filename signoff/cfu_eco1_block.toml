# ==============================================================================
# cfu_eco1_block.toml : ECO 1 entries that both grades share
# ==============================================================================
