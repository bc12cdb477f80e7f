# ============================================================================
# mklu.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/mklu.limits.toml"
design  = "design.json"

# The top is near the largest level that one sign-off run fits on this
# machine, so each tool gets four times its usual time.
patience = 4

# Views of the hardened partition, from its own layout run
[vars]
part = "build/layout/mklu_part"

[files]
synth = "build/synth/mklu/mklu.v"
def   = "build/layout/mklu/final.def"
gds   = "build/layout/mklu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mklu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mklu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "mklu_part"
lef  = "$part/mklu_part.lef"
gds  = "$part/final.gds"
# One timing view a corner, each written in a session of that corner alone
lib  = { slow = "$part/mklu_part_slow.lib", typical = "$part/mklu_part_typical.lib", fast = "$part/mklu_part_fast.lib" }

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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released by a two-stage synchronizer in each clock domain"
