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
lib  = { slow = "build/btr_tile/views/btr_tile_slow.lib", fast = "build/btr_tile/views/btr_tile_fast.lib" }
