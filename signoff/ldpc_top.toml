# ==========================================================================
# ldpc_top.toml : decoder top sign-off configuration
# ==========================================================================

include = "signoff/ldpc_top.limits.toml"
design  = "designs/ldpc_top.json"

[vars]
top       = "build/ldpc_top"
partition = "build/ldpc_part"

[files]
synth = "${top}/synth.v"
def   = "${top}/6_final.def"
gds   = "${top}/6_final.gds"

# --------------------------------------------------------------------------
# Corners and modes
# --------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[mode]]
name = "func"
sdc  = ["constraints/ldpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_top_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit ships only an empty stub for this memory
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Hardened partition, placed eight times
[[macro]]
name  = "ldpc_part"
lef   = "${partition}/abstract/ldpc_part.lef"
gds   = "${partition}/6_final.gds"
# Timing views on the parasitics that the sign-off extracts (flow/views.tcl)
lib   = { slow = "${partition}/views/ldpc_part_slow.lib", typical = "${partition}/views/ldpc_part_typical.lib", fast = "${partition}/views/ldpc_part_fast.lib" }
model = ["rtl/ldpc_pkg.sv", "rtl/part_*.sv", "rtl/ldpc_part.sv", "rtl/ldpc_sram_64x28.sv", "rtl/ldpc_clock_gate.sv"]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# Reset inputs
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset arrives asynchronously and passes two stages on clk before it acts"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "the register reset arrives asynchronously and passes two stages on reg_clk before it acts"

# Register and core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_toggle", "u_status.reply_toggle"]
reason = "each side's toggle enters the other domain through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "the core's reset state enters the register domain through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_ctrl", "u_status.reply_status"]
reason = "each transfer word is held while its toggle crosses, and taken when the synchronized toggle differs"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties the top's own scan outputs low"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits that no field of CTRL holds; the interface document specifies that they are ignored"

# --------------------------------------------------------------------------
# Faults of the register decode
# --------------------------------------------------------------------------

# A write to LAST that also writes CTRL. Writes to read-only addresses
# carry the complement of every CTRL field, so the registers run sees it.
[[fault]]
name  = "regs_last_writes_ctrl"
build = "python3 tests/cases/regs_fault.py last_writes_ctrl build/r10_source/rtl"
fails = "bench"
