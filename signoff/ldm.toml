# ============================================================================
# ldm.toml : sign-off configuration of the ldm level
# ============================================================================

include  = "signoff/ldm.limits.toml"
design   = "design.json"
patience = 4

# a run on another build folder: -D build=build/NAME
[vars]
build = "build/ldm"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
# Ports beyond the specification's interfaces
# ---------------------------------------------------------------------------
[[timing.port]]
name   = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.178]
output_ns = [0.0, 0.178]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# shift mode keeps the functional budgets
[[timing.port]]
name      = "eq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "llr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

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
