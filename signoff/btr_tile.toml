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
