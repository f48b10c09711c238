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
# Synthesis
# ---------------------------------------------------------------------------
[[retimed]]
registers = ["u_idft.size[50]"]
reason    = "bit 0 of the plan field is set in every entry of the size table, so synthesis ties the flop to 1"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "registers are word-aligned, and no register field uses these write-data bits"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "outside reset pins, released through ldm_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.snap_req", "u_regs.snap_ack"]
reason = "four-phase request and acknowledge of the configuration image and the status snapshot"

[[crossing]]
scheme = "synchroniser"
from   = ["regs_core_rst"]
reason = "the core's reset state, read by the APB side as a status level"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.image"]
to     = ["u_regs.cfg"]
reason = "the image is held from the request until the acknowledge falls, and the core takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot"]
to     = ["u_regs.apb_prdata"]
reason = "the snapshot is held while the acknowledge is up, and the APB side reads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.clear_request"]
to     = ["u_regs.errors"]
reason = "the error clear is held with the snapshot request, and the core applies it on the synchronized request"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# Feed points of the IR analysis: each rail's M9 straps under a 50 um bump
# grid. The lists below are printed by scripts/power_sources.tcl from the
# floorplan database.
sources.VDD = [
  ["M9", 9.36, 25], ["M9", 9.36, 75], ["M9", 9.36, 125], ["M9", 9.36, 175], ["M9", 9.36, 225], ["M9", 9.36, 275], ["M9", 9.36, 325],
  ["M9", 59.36, 25], ["M9", 59.36, 75], ["M9", 59.36, 125], ["M9", 59.36, 175], ["M9", 59.36, 225], ["M9", 59.36, 275], ["M9", 59.36, 325],
  ["M9", 109.36, 25], ["M9", 109.36, 75], ["M9", 109.36, 125], ["M9", 109.36, 175], ["M9", 109.36, 225], ["M9", 109.36, 275], ["M9", 109.36, 325],
  ["M9", 159.36, 25], ["M9", 159.36, 75], ["M9", 159.36, 125], ["M9", 159.36, 175], ["M9", 159.36, 225], ["M9", 159.36, 275], ["M9", 159.36, 325],
  ["M9", 209.36, 25], ["M9", 209.36, 75], ["M9", 209.36, 125], ["M9", 209.36, 175], ["M9", 209.36, 225], ["M9", 209.36, 275], ["M9", 209.36, 325],
  ["M9", 259.36, 25], ["M9", 259.36, 75], ["M9", 259.36, 125], ["M9", 259.36, 175], ["M9", 259.36, 225], ["M9", 259.36, 275], ["M9", 259.36, 325],
]
sources.VSS = [
  ["M9", 31.16, 50], ["M9", 31.16, 100], ["M9", 31.16, 150], ["M9", 31.16, 200], ["M9", 31.16, 250], ["M9", 31.16, 300], ["M9", 31.16, 350],
  ["M9", 81.16, 50], ["M9", 81.16, 100], ["M9", 81.16, 150], ["M9", 81.16, 200], ["M9", 81.16, 250], ["M9", 81.16, 300], ["M9", 81.16, 350],
  ["M9", 131.16, 50], ["M9", 131.16, 100], ["M9", 131.16, 150], ["M9", 131.16, 200], ["M9", 131.16, 250], ["M9", 131.16, 300], ["M9", 131.16, 350],
  ["M9", 181.16, 50], ["M9", 181.16, 100], ["M9", 181.16, 150], ["M9", 181.16, 200], ["M9", 181.16, 250], ["M9", 181.16, 300], ["M9", 181.16, 350],
  ["M9", 231.16, 50], ["M9", 231.16, 100], ["M9", 231.16, 150], ["M9", 231.16, 200], ["M9", 231.16, 250], ["M9", 231.16, 300], ["M9", 231.16, 350],
]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# make views writes every view to build/views and copies the small ones to
# views/. The large ones stand in ldm_manifest.txt by size and SHA-256.
[[rebuilt]]
committed = "views/ldm.lef"
built     = "build/views/ldm.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*_arrival.tcl"
built     = "build/views/*_arrival.tcl"

[[rebuilt]]
committed = "views/ldm_func.sdc"
built     = "build/views/ldm_func.sdc"

[[rebuilt]]
committed = "views/ldm_shift.sdc"
built     = "build/views/ldm_shift.sdc"

[[rebuilt]]
committed = "views/ldm_scan.txt"
built     = "build/views/ldm_scan.txt"

[[rebuilt]]
committed = "views/ldm_manifest.txt"
built     = "build/views/ldm_manifest.txt"
