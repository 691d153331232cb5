# ============================================================================
# btr_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/btr_tile.limits.toml"
design  = "designs/btr_tile.json"

[files]
synth = "build/btr_tile/synth/btr_tile.v"
def   = "build/btr_tile/final/btr_tile.def"
gds   = "build/btr_tile/final/btr_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/btr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btr_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------------
# Capture inputs keep 240 ps outside the top and up to 100 ps in it, so the
# tile has the rest of the cycle from its pins to the capture register.
[[timing.port]]
name     = "cap_*"
modes    = ["func"]
input_ns = [0.0, 0.340]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

# Every other input reaches its first flop within 250 ps, and every output
# leaves its flop within 200 ps. The output share was raised from 150 ps
# because the scan flop's inverted output needs an inverter and a port
# buffer; the top's clamp and register take the rest of the cycle.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.41667]
output_ns = [0.0, 0.46667]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Layout additions
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, and each scan output is gated by scan_en"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The tile's peak: passes back to back with every bond toggling every cycle
[power]
from_ns = "toggle_start_ns"
to_ns   = "toggle_end_ns"
