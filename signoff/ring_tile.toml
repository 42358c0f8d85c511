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

# ============================================================================
# Structure
# ============================================================================

# Request fields that the ordering point fills in: source, tag, stamp and
# result are zero in a request, and the tile writes its own stop number.
[[allow]]
what   = "unread_input"
names  = ["agent_req_data[60]", "agent_req_data[61]", "agent_req_data[62]",
          "agent_req_data[63]", "agent_req_data[64]", "agent_req_data[65]",
          "agent_req_data[66]", "agent_req_data[67]", "agent_req_data[68]",
          "agent_req_data[69]", "agent_req_data[70]", "agent_req_data[71]",
          "agent_req_data[72]", "agent_req_data[73]", "agent_req_data[74]",
          "agent_req_data[75]", "agent_req_data[76]", "agent_req_data[77]",
          "agent_req_data[78]", "agent_req_data[79]", "agent_req_data[80]",
          "agent_req_data[81]", "agent_req_data[82]", "agent_req_data[83]",
          "agent_req_data[84]", "agent_req_data[85]", "agent_req_data[86]",
          "agent_req_data[87]"]
reason = "the tile writes the source and the ordering point the tag, stamp and result"

[[allow]]
what   = "unread_input"
names  = ["agent_rsp_data[5]", "agent_rsp_data[6]", "agent_rsp_data[7]",
          "agent_rsp_data[8]", "agent_rsp_data[9]", "agent_rsp_data[10]",
          "agent_rsp_data[11]"]
reason = "reserved response bits are zero and are not passed to the ordering point"

[[allow]]
what   = "unread_input"
names  = ["agent_wdat_header[10]", "agent_wdat_header[11]",
          "agent_wdat_header[12]"]
reason = "the tile writes its own stop number into the beat header's source field"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no test bypass; the port keeps one interface for every level"

# ============================================================================
# Hand-off
# ============================================================================

# The committed pin table must equal the one that make pin-table-tile builds
# from this layout. It is renewed by make pin-orders.
[[rebuilt]]
committed = "doc/pins/ring_tile_pins.txt"
built     = "build/pins/ring_tile_pins.txt"
