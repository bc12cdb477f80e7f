# ============================================================================
# mklu_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/mklu_part.limits.toml"
design  = "designs/mklu_part.json"

[files]
synth = "build/synth/mklu_part/mklu_part.v"
def   = "build/layout/mklu_part/final.def"
gds   = "build/layout/mklu_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mklu_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mklu_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's own budgets, as derived in its functional constraints: an
# input leaves 415 ps inside for its logic, an output 195 ps for its buffer
# and the late clock of its register.

[[timing.port]]
name      = ["rst_n", "seed", "load_mode", "table_*", "lane_*", "bank_*", "val_rd_*",
             "beat_*", "row_*", "resp_*", "cancel_*", "apply_*", "rob_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.520]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
