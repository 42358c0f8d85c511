# ----------------------------------------------------------------------------
# ring_tile.toml : ring stop tile, sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/ring_tile.limits.toml"
design  = "designs/ring_tile.json"

[files]
synth = "build/synth/ring_tile/synth.v"
def   = "build/ring_tile/final.def"
gds   = "build/ring_tile/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ring_tile/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ring_tile/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_tile/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan wires run along the spine to the block's edge.
[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 60]
output_pct = [0, 60]

# Outside shift the scan wires cross the spine within the ring period.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture"]
input_pct  = [0, 65]
output_pct = [0, 65]

# The resets come from the top's reset pipeline beside the tile.
[[timing.port]]
name      = "rst_*"
modes     = ["func", "capture"]
input_pct = [0, 25]

# Agent ports: 40% outside the block, 15% for the top's port buffer and the
# spine crossing. Ring, ordering-point and register-ring ports use the same
# share for the spine's stage flops and wires.
[[timing.port]]
name       = "*"
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 20

# ============================================================================
# Test
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload,seed=1"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regring_node.request"]
reason = "register-ring access request into the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regring_node.acknowledge", "u_link.agent_link_up"]
reason = "access acknowledge and link status into the register domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regring_node.packet_write", "u_regring_node.packet_offset", "u_regring_node.packet_data"]
reason = "held packet fields, read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regring_node.ring_read_data", "u_regring_node.ring_error"]
reason = "held answer, read only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["stop_id"]
reason = "tied to the stop number at the top"
