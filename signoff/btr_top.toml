# ============================================================================
# btr_top.toml  Sign-off configuration of the engine's top level
# ============================================================================

include  = ["signoff/btr_top.limits.toml", "flow/top/power_sources$grid.toml"]
design   = "design.json"
patience = 7                 # the timing audit of one mode of the top took 6.2 to 6.8 hours in run 14 and needs 8.6 to 9.3 in run 21 (signoff/pending)

[files]
synth = "build/btr_top/synth/btr_top.v"
def   = "build/btr_top/final/btr_top.def"
gds   = "build/btr_top/final/btr_top.gds"

# The grid's bump feed points: "" for the default grid, "_run08" for
# TOP_GRID = run08 (flow/top/top.mk)
[vars]
grid = ""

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
# Power
# ----------------------------------------------------------------------------
# VDD's peak is the first flush of a run while the allocation of the run
# before it is still searching. Each tile draws its own run's power, taken
# over its passes with every bond toggling, so VDD_BT is at its peak too and
# VSS carries both.
[power]
from_ns = "flush_alloc_start_ns"
to_ns   = "flush_alloc_end_ns"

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
# Clock and reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request_q", "u_apb_core.ack_q", "u_reset.core_ready_q"]
reason = "APB request and acknowledge levels of the four-phase handshake, and the core-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.addr_q", "u_apb_slave.wdata_q", "u_apb_slave.write_q"]
to     = ["u_apb_core.addr_q", "u_apb_core.wdata_q", "u_apb_core.write_q"]
reason = "held on the pclk side while the request is high; the clk side captures them on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.rdata_q", "u_regfile.error_q"]
to     = ["u_apb_slave.prdata_q", "u_apb_slave.pslverr_q"]
reason = "held on the clk side before the acknowledge rises; the pclk side captures them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous resets, asserted at once and released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["bt_power_good"]
to     = ["u_power.u_pg_sync.stage1", "u_power.u_pg_sync.stage2"]
reason = "the switched rail's power-good clears the power-good synchronizer, whose input is tied high, and its rise is released through it"

[[crossing]]
scheme = "other"
from   = ["bt_power_good"]
to     = ["u_port_g*.open_q", "u_power.open_q"]
reason = "a falling power-good clears the clamp registers at once, so the clamps close before the tile outputs can go unknown; the clamps open only on the synchronized rise 20 cycles later (tests power_off and the top bench run power)"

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

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
[[mutants.keep]]
module = "btr_reset_sync"
reason = "the mutant build reads the synchronizer's asynchronous set through a derived net (rst_n OR the test term) as taking effect at the next clk edge, so with no mutant on the resets run sees the core outputs clear one edge late; kept as written, the plain bench's resets run checks it"
