# ==========================================================================
# ldpc_top_eco1.toml : ECO 1 top sign-off configuration
# ==========================================================================

include = "signoff/ldpc_top.limits.toml"
design  = "designs/ldpc_top_eco1.json"

[vars]
top       = "build/ldpc_top_eco1"
release   = "build/ldpc_top"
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
# ECO against the routed top of release 1.0
# --------------------------------------------------------------------------

[frozen]
start  = "${release}/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the patch adds 96 registers as clock sinks, and the input logic of reg_rdata that it replaces is removed, with the hold and slew buffers that served only that logic"
except = [
    # New registers: clock sinks on existing leaves
    "u_regs.status[69]$_SDFF_PP0_", "u_regs.status[70]$_SDFF_PP0_", "u_regs.status[71]$_SDFF_PP0_",
    "u_regs.status[72]$_SDFF_PP0_", "u_regs.status[73]$_SDFF_PP0_", "u_regs.status[74]$_SDFF_PP0_",
    "u_regs.status[75]$_SDFF_PP0_", "u_regs.status[76]$_SDFF_PP0_", "u_regs.status[77]$_SDFF_PP0_",
    "u_regs.status[78]$_SDFF_PP0_", "u_regs.status[79]$_SDFF_PP0_", "u_regs.status[80]$_SDFF_PP0_",
    "u_regs.status[81]$_SDFF_PP0_", "u_regs.status[82]$_SDFF_PP0_", "u_regs.status[83]$_SDFF_PP0_",
    "u_regs.status[84]$_SDFF_PP0_", "u_regs.status[85]$_SDFF_PP0_", "u_regs.status[86]$_SDFF_PP0_",
    "u_regs.status[87]$_SDFF_PP0_", "u_regs.status[88]$_SDFF_PP0_", "u_regs.status[89]$_SDFF_PP0_",
    "u_regs.status[90]$_SDFF_PP0_", "u_regs.status[91]$_SDFF_PP0_", "u_regs.status[92]$_SDFF_PP0_",
    "u_regs.status[93]$_SDFF_PP0_", "u_regs.status[94]$_SDFF_PP0_", "u_regs.status[95]$_SDFF_PP0_",
    "u_regs.status[96]$_SDFF_PP0_", "u_regs.status[97]$_SDFF_PP0_", "u_regs.status[98]$_SDFF_PP0_",
    "u_regs.status[99]$_SDFF_PP0_", "u_regs.status[100]$_SDFF_PP0_", "u_status.iter_sum[0]$_SDFF_PP0_",
    "u_status.iter_sum[1]$_SDFF_PP0_", "u_status.iter_sum[2]$_SDFF_PP0_", "u_status.iter_sum[3]$_SDFF_PP0_",
    "u_status.iter_sum[4]$_SDFF_PP0_", "u_status.iter_sum[5]$_SDFF_PP0_", "u_status.iter_sum[6]$_SDFF_PP0_",
    "u_status.iter_sum[7]$_SDFF_PP0_", "u_status.iter_sum[8]$_SDFF_PP0_", "u_status.iter_sum[9]$_SDFF_PP0_",
    "u_status.iter_sum[10]$_SDFF_PP0_", "u_status.iter_sum[11]$_SDFF_PP0_", "u_status.iter_sum[12]$_SDFF_PP0_",
    "u_status.iter_sum[13]$_SDFF_PP0_", "u_status.iter_sum[14]$_SDFF_PP0_", "u_status.iter_sum[15]$_SDFF_PP0_",
    "u_status.iter_sum[16]$_SDFF_PP0_", "u_status.iter_sum[17]$_SDFF_PP0_", "u_status.iter_sum[18]$_SDFF_PP0_",
    "u_status.iter_sum[19]$_SDFF_PP0_", "u_status.iter_sum[20]$_SDFF_PP0_", "u_status.iter_sum[21]$_SDFF_PP0_",
    "u_status.iter_sum[22]$_SDFF_PP0_", "u_status.iter_sum[23]$_SDFF_PP0_", "u_status.iter_sum[24]$_SDFF_PP0_",
    "u_status.iter_sum[25]$_SDFF_PP0_", "u_status.iter_sum[26]$_SDFF_PP0_", "u_status.iter_sum[27]$_SDFF_PP0_",
    "u_status.iter_sum[28]$_SDFF_PP0_", "u_status.iter_sum[29]$_SDFF_PP0_", "u_status.iter_sum[30]$_SDFF_PP0_",
    "u_status.iter_sum[31]$_SDFF_PP0_", "u_status.reply_status[69]$_SDFF_PP0_", "u_status.reply_status[70]$_SDFF_PP0_",
    "u_status.reply_status[71]$_SDFF_PP0_", "u_status.reply_status[72]$_SDFF_PP0_", "u_status.reply_status[73]$_SDFF_PP0_",
    "u_status.reply_status[74]$_SDFF_PP0_", "u_status.reply_status[75]$_SDFF_PP0_", "u_status.reply_status[76]$_SDFF_PP0_",
    "u_status.reply_status[77]$_SDFF_PP0_", "u_status.reply_status[78]$_SDFF_PP0_", "u_status.reply_status[79]$_SDFF_PP0_",
    "u_status.reply_status[80]$_SDFF_PP0_", "u_status.reply_status[81]$_SDFF_PP0_", "u_status.reply_status[82]$_SDFF_PP0_",
    "u_status.reply_status[83]$_SDFF_PP0_", "u_status.reply_status[84]$_SDFF_PP0_", "u_status.reply_status[85]$_SDFF_PP0_",
    "u_status.reply_status[86]$_SDFF_PP0_", "u_status.reply_status[87]$_SDFF_PP0_", "u_status.reply_status[88]$_SDFF_PP0_",
    "u_status.reply_status[89]$_SDFF_PP0_", "u_status.reply_status[90]$_SDFF_PP0_", "u_status.reply_status[91]$_SDFF_PP0_",
    "u_status.reply_status[92]$_SDFF_PP0_", "u_status.reply_status[93]$_SDFF_PP0_", "u_status.reply_status[94]$_SDFF_PP0_",
    "u_status.reply_status[95]$_SDFF_PP0_", "u_status.reply_status[96]$_SDFF_PP0_", "u_status.reply_status[97]$_SDFF_PP0_",
    "u_status.reply_status[98]$_SDFF_PP0_", "u_status.reply_status[99]$_SDFF_PP0_", "u_status.reply_status[100]$_SDFF_PP0_",
    # Old input logic of reg_rdata, left without loads
    "_07165_", "_07166_", "_07167_", "_07168_", "_07169_", "_07170_", "_07171_", "_07172_",
    "_07173_", "_07174_", "_07175_", "_07176_", "_07177_", "_07178_", "_07179_", "_07180_",
    "_07181_", "_07182_", "_07183_", "_07184_", "_07185_", "_07186_", "_07187_", "_07188_",
    "_07189_", "_07190_", "_07191_", "_07192_", "_07193_", "_07194_", "_07195_", "_07196_",
    "_07197_", "_07198_", "_07199_", "_07200_", "_07201_", "_07202_", "_07203_", "_07204_",
    "_07205_", "_07206_", "_07207_", "_07208_", "_07209_", "_07210_", "_07211_", "_07212_",
    "_07213_", "_07214_", "_07215_", "_07216_", "_07217_", "_07218_", "_07219_", "_07220_",
    "_07221_", "_07222_", "_07223_", "_07224_", "_07225_", "_07226_", "_07227_", "_07228_",
    "hold10705", "hold12425", "hold12432", "hold6606", "hold6607", "hold6700", "load_slew6795", "load_slew9592",
    "load_slew9595", "load_slew9596", "load_slew9597",
]
[[goal]]
figure = "cells_added"
min    = 96
max    = 800

[[goal]]
figure = "cells_removed"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 1
max    = 1500

# --------------------------------------------------------------------------
# Faults of the new logic
# --------------------------------------------------------------------------

# The mutant draw of this configuration took no site in the new logic, so
# these faults of ITERS, each planted in the patched copy of the RTL, must
# fail the bench
[[fault]]
name  = "eco1_sum_plus_one"
build = "python3 tests/cases/eco1_fault.py sum_plus_one"
fails = "bench"

[[fault]]
name  = "eco1_sum_kept_in_reset"
build = "python3 tests/cases/eco1_fault.py sum_kept_in_reset"
fails = "bench"

[[fault]]
name  = "eco1_copy_kept_in_reset"
build = "python3 tests/cases/eco1_fault.py copy_kept_in_reset"
fails = "bench"

[[fault]]
name  = "eco1_read_as_zero"
build = "python3 tests/cases/eco1_fault.py read_as_zero"
fails = "bench"

# --------------------------------------------------------------------------
# Faults of the register decode
# --------------------------------------------------------------------------

# A write to LAST that also writes CTRL, planted in the patched copy of the
# RTL. Writes to read-only addresses carry the complement of every CTRL
# field, so the registers run sees it.
[[fault]]
name  = "regs_last_writes_ctrl"
build = "python3 tests/cases/regs_fault.py last_writes_ctrl build/eco1_source/rtl"
fails = "bench"
