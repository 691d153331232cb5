# ============================================================================
# btr_top.toml  Sign-off configuration of the engine's top level
# ============================================================================

include  = "signoff/btr_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/btr_top/synth/btr_top.v"
def   = "build/btr_top/final/btr_top.def"
gds   = "build/btr_top/final/btr_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/btr_top_func.sdc"]

[[mode]]
name = "tiles_off"
sdc  = ["constraints/btr_top_tiles_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btr_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "btr_tile"
lef  = "build/btr_tile/views/btr_tile.lef"
gds  = "build/btr_tile/final/btr_tile.gds"
lib  = { slow = "build/btr_tile/views/btr_tile_slow.lib", fast = "build/btr_tile/views/btr_tile_fast.lib", typical = "build/btr_tile/views/btr_tile_typ.lib" }

# ----------------------------------------------------------------------------
# Unread ports
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored, as Weka-BTR Interface section 5.1 specifies"

# ----------------------------------------------------------------------------
# Layout additions
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement; the tile chains are stitched inside the tiles"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# Scan ports keep 40% of their clock outside the block.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Capture inputs keep their functional budget in the other modes.
[[timing.port]]
name     = "cap_*"
modes    = ["tiles_off", "shift"]
input_ns = [0.0, 0.240]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name      = "seed*"
modes     = ["shift"]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rmap*"
modes     = ["shift"]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "sof"
modes     = ["shift"]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "p*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets, power-good and test pins
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
