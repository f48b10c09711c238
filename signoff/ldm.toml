# ============================================================================
# ldm.toml : sign-off configuration of the ldm level
# ============================================================================

include  = "signoff/ldm.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/ldm/1_synth.v"
odb   = "build/ldm/6_final.odb"
gds   = "build/ldm/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/ldm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/ldm_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "outside reset pins, released through ldm_reset_sync"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
