# ----------------------------------------------------------------------------
# ring_top.toml : ring interconnect top, sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/ring_top.limits.toml", "signoff/ring_top.bumps.toml"]
design  = "design.json"

# The constraint audit times every port of the top one at a time after the
# exceptions, which took over an hour at three times the stock time-outs.
patience = 10

# Folder of the tile's views; another build can be named with -D.
[vars]
tile_views = "build/ring_tile/views"

[files]
synth = "build/synth/ring_top/synth.v"
def   = "build/ring_top/final.def"
gds   = "build/ring_top/final.gds"

# ============================================================================
# Hardened tile
# ============================================================================

[[macro]]
name = "ring_tile"
lef  = "$tile_views/ring_tile.lef"
gds  = "$tile_views/ring_tile.gds"
lib  = { slow = "$tile_views/ring_tile_SS.lib", typical = "$tile_views/ring_tile_TT.lib", fast = "$tile_views/ring_tile_FF.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ring_top/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ring_top/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_top/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Outside shift the tester holds the scan ports steady: a nominal 10% of
# the ring clock.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture"]
input_pct  = [0, 10]
output_pct = [0, 10]

# In shift the tester holds the agent and register host ports steady: a
# nominal 10% of the shift clock.
[[timing.port]]
name       = "agent_*"
modes      = ["shift"]
input_pct  = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name       = "reg_*"
modes      = ["shift"]
input_pct  = [0, 10]
output_pct = [0, 10]

# The tester reads shift_phase like a scan output of group 0 in shift. In
# func it is held cleared by test_mode, and in capture clk_test is parked:
# a nominal 10% of the shift clock there.
[[timing.port]]
name       = "shift_phase"
modes      = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name       = "shift_phase"
modes      = ["func", "capture"]
output_pct = [0, 10]

# ============================================================================
# Test
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's scan outputs low"

# ============================================================================
# Power
# ============================================================================

# The bumps feed M9 on a 50 um grid, VDD and VSS alternating. Their feed
# points go under sources once the top's grid is placed.
[power]
workload = "test=workload,seed=1"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset ports into their reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_ring_n", "rst_reg_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses the synchronizers; the tester changes the resets only while every clock is parked"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regring_master.top_request"]
reason = "top register request from the register master into the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.host_acknowledge", "u_top_registers.ring_active"]
reason = "acknowledge and ring-domain status back to the register master"

[[crossing]]
scheme = "qualified"
from   = ["u_regring_master.top_write", "u_regring_master.top_offset", "u_regring_master.top_data"]
reason = "access fields held by the master, read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_top_registers.host_read_data", "u_top_registers.host_error"]
reason = "read data and error held by the top registers, read only after the synchronized acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_req_addr[0]", "reg_req_addr[1]"]
reason = "registers are 32-bit words addressed by bits 15 to 2; the two byte-offset bits select nothing"

# ============================================================================
# Hand-off
# ============================================================================

# The committed pin table must equal the one that make pin-table-top builds
# from this layout. It is renewed by make pin-orders.
[[rebuilt]]
committed = "doc/pins/ring_top_pins.txt"
built     = "build/pins/ring_top_pins.txt"
