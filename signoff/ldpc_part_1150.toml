# ==========================================================================
# ldpc_part_1150.toml : partition sign-off configuration, 1.15 GHz grade
# ==========================================================================

include = "signoff/ldpc_part_1150.limits.toml"
design  = "designs/ldpc_part_1150.json"

[vars]
layout = "build/ldpc_part_1150/6_final"

[files]
synth = "build/ldpc_part_1150/synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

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
sdc  = ["constraints/ldpc_part_1150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_part_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit ships only an empty stub for this memory
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Load, control and hard-decision ports are registered on both sides of
# the boundary, so each side has half the period.
[[timing.port]]
name      = ["rst_n", "load_*", "ctl_*", "hd_req", "hd_word*", "scan_en", "scan_in*"]
modes     = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["hd_data*"]
modes      = ["func"]
output_pct = [0.0, 50.0]

# Scan outputs reach the top's ports unregistered, so the top's wires and
# its 50% outside come out of the period before the partition's share.
[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 75.0]

# Exchange ports are registered here only, and the top's exchange
# registers take 60% of the period outside.
[[timing.port]]
name      = ["xchg_flag_in*", "xchg_par_in*"]
modes     = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["xchg_flag", "xchg_par", "xchg_syn"]
modes      = ["func"]
output_pct = [0.0, 60.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# --------------------------------------------------------------------------
# Static inputs
# --------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["part_id"]
reason = "tied to a constant at the top; it never changes while the clock runs"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties the scan outputs low"
