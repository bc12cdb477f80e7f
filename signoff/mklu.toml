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
# Structure
# ----------------------------------------------------------------------------

# Keys and offsets are whole words, so only the first keep bit of each entry
# (bit 8i of s_key_tkeep) and of each offset (bit 4j of s_off_tkeep) is read,
# as the interface specification states. The other keep bits are ignored.
[[allow]]
what   = "unread_input"
names  = [
           "s_key_tkeep[1]", "s_key_tkeep[2]", "s_key_tkeep[3]", "s_key_tkeep[4]",
           "s_key_tkeep[5]", "s_key_tkeep[6]", "s_key_tkeep[7]", "s_key_tkeep[9]",
           "s_key_tkeep[10]", "s_key_tkeep[11]", "s_key_tkeep[12]", "s_key_tkeep[13]",
           "s_key_tkeep[14]", "s_key_tkeep[15]", "s_key_tkeep[17]", "s_key_tkeep[18]",
           "s_key_tkeep[19]", "s_key_tkeep[20]", "s_key_tkeep[21]", "s_key_tkeep[22]",
           "s_key_tkeep[23]", "s_key_tkeep[25]", "s_key_tkeep[26]", "s_key_tkeep[27]",
           "s_key_tkeep[28]", "s_key_tkeep[29]", "s_key_tkeep[30]", "s_key_tkeep[31]",
           "s_key_tkeep[33]", "s_key_tkeep[34]", "s_key_tkeep[35]", "s_key_tkeep[36]",
           "s_key_tkeep[37]", "s_key_tkeep[38]", "s_key_tkeep[39]", "s_key_tkeep[41]",
           "s_key_tkeep[42]", "s_key_tkeep[43]", "s_key_tkeep[44]", "s_key_tkeep[45]",
           "s_key_tkeep[46]", "s_key_tkeep[47]", "s_key_tkeep[49]", "s_key_tkeep[50]",
           "s_key_tkeep[51]", "s_key_tkeep[52]", "s_key_tkeep[53]", "s_key_tkeep[54]",
           "s_key_tkeep[55]", "s_key_tkeep[57]", "s_key_tkeep[58]", "s_key_tkeep[59]",
           "s_key_tkeep[60]", "s_key_tkeep[61]", "s_key_tkeep[62]", "s_key_tkeep[63]",
           "s_key_tkeep[65]", "s_key_tkeep[66]", "s_key_tkeep[67]", "s_key_tkeep[68]",
           "s_key_tkeep[69]", "s_key_tkeep[70]", "s_key_tkeep[71]", "s_key_tkeep[73]",
           "s_key_tkeep[74]", "s_key_tkeep[75]", "s_key_tkeep[76]", "s_key_tkeep[77]",
           "s_key_tkeep[78]", "s_key_tkeep[79]", "s_key_tkeep[81]", "s_key_tkeep[82]",
           "s_key_tkeep[83]", "s_key_tkeep[84]", "s_key_tkeep[85]", "s_key_tkeep[86]",
           "s_key_tkeep[87]", "s_key_tkeep[89]", "s_key_tkeep[90]", "s_key_tkeep[91]",
           "s_key_tkeep[92]", "s_key_tkeep[93]", "s_key_tkeep[94]", "s_key_tkeep[95]",
           "s_off_tkeep[1]", "s_off_tkeep[2]", "s_off_tkeep[3]", "s_off_tkeep[5]",
           "s_off_tkeep[6]", "s_off_tkeep[7]", "s_off_tkeep[9]", "s_off_tkeep[10]",
           "s_off_tkeep[11]", "s_off_tkeep[13]", "s_off_tkeep[14]", "s_off_tkeep[15]",
           "s_off_tkeep[17]", "s_off_tkeep[18]", "s_off_tkeep[19]", "s_off_tkeep[21]",
           "s_off_tkeep[22]", "s_off_tkeep[23]", "s_off_tkeep[25]", "s_off_tkeep[26]",
           "s_off_tkeep[27]", "s_off_tkeep[29]", "s_off_tkeep[30]", "s_off_tkeep[31]"
]
reason = "tkeep is read once per 64-bit entry and once per 32-bit offset; the other byte bits are ignored by specification"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released by a two-stage synchronizer in each clock domain"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The divider register forms cfg_clk and, through its own select, the
# forwarded clock cfg_clk_out. The trunk clocks it from its root, ahead of
# every other register, so that the cfg_clk registers behind it meet the
# 765 ps insertion limit; the AXI4-Lite budgets count from cfg_clk_out.
[[timing.offset]]
name   = ["u_clock_reset.u_divider.phase_q*"]
reason = "the divider register forms cfg_clk and the forwarded clock cfg_clk_out, and is clocked from the trunk's root so that the cfg_clk registers meet the insertion limit behind the divider; the AXI4-Lite budgets count from cfg_clk_out"
