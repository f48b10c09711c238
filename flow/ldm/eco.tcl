# ============================================================================
# eco.tcl : ldm timing ECO and leakage recovery settings
# ============================================================================

# ---------------------------------------------------------------------------
# Timing ECO
# ---------------------------------------------------------------------------
# Hold is repaired with a margin that covers the difference between the
# flow's global-route estimate and extracted parasitics.
set eco_setup_margin 0
set eco_hold_margin  10
set eco_buffer_limit 10

# ---------------------------------------------------------------------------
# Leakage recovery
# ---------------------------------------------------------------------------
# Cells move toward RVT in rounds, those with the most setup slack first.
# A swap adds a few picoseconds to each stage, so a round takes only cells
# whose slack exceeds its threshold, and any swapped cell that ends on a
# failing path goes back.
set recovery_thresholds {250 150 100 70 50 35}
set recovery_target     R
