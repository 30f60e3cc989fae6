# ============================================================================
# bfw_top.toml : sign-off configuration of the engine top
# ============================================================================

include  = "signoff/bfw_top.limits.toml"
design   = "designs/bfw_top.json"
patience = 6

[files]
synth = "build/bfw_top/1_synth.v"
odb   = "build/bfw_top/14_vt.odb"
gds   = "build/bfw_top/14_vt.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfw_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bfw_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "bfw_tile"
lef  = "build/bfw_tile/final/bfw_tile.lef"
gds  = "build/bfw_tile/12_vt.gds"
lib  = { slow = "build/bfw_tile/final/bfw_tile_SS.lib", typical = "build/bfw_tile/final/bfw_tile_TT.lib", fast = "build/bfw_tile/final/bfw_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each taken through its own two-stage synchronizer"

# The ring to core handshakes (doc/interface.rst, section on the ring
# registers): each request and each acknowledge is one register, taken
# through a two-stage synchronizer on the other side.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_config_request.cell_*", "u_cdc.u_clear_request.cell_*", "u_cdc.u_mbist_request.cell_*", "u_cdc.u_access_request.cell_*"]
to     = ["u_cdc.u_request_sync.*"]
reason = "the request of each four-phase handshake is one ring_clk register, held until its acknowledge returns, and reaches the core through u_cdc.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cell_*"]
to     = ["u_cdc.u_config_request.u_ack_sync.*", "u_cdc.u_clear_request.u_ack_sync.*", "u_cdc.u_mbist_request.u_ack_sync.*", "u_cdc.u_access_request.u_ack_sync.*"]
reason = "the acknowledge of each four-phase handshake is one clk register, held until its request falls, and reaches the ring side through the request unit's own synchronizer"

# Status levels for the ring's STATUS and MBIST_RESULT registers. The MBIST
# fail bits are last set in the cycle before done rises, and every crossing
# path is bounded to one clk period by the constraints, so a ring sample
# that sees done also sees the final fail bits.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cell_*", "u_mbist.cell_*"]
to     = ["u_cdc.u_status_sync.*"]
reason = "quiet, overflow, configuration valid and the MBIST running, done and fail levels change at most once a handshake and are each taken through a two-stage synchronizer"

# Held words of the handshakes: the configuration copy and the SRAM access
# request are held in ring_clk registers while their request is up, and the
# core captures them behind clock gates enabled from the synchronized
# request. The read word is held in clk registers until the next read, and
# the ring loads it only once the synchronized acknowledge has returned.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.cell_*", "u_cdc.cell_*"]
to     = ["u_cdc.cell_*"]
reason = "configuration copy and SRAM access word, captured in the core by u_cdc.u_config_gate and u_cdc.u_capture_gate, whose enables follow from u_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cell_*"]
to     = ["u_ring.cell_*"]
reason = "SRAM read word, held by u_cdc.u_read_gate and loaded by the ring only when the access request's synchronized acknowledge has returned"

# The func SDC leaves the scan inputs' setup untimed, so the scan inputs
# that pass straight to the tiles' scan pins count as asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_e*.scan_in", "u_tile_w*.scan_in"]
modes  = ["func"]
reason = "in func scan_en is held 0, so the tiles' scan flops load their functional inputs and scan_in carries no data; each scan_in port reaches only scan inputs (scripts/scan_ports.py), and the chains are timed in shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "bfw_gs"
text   = ["default: begin"]
reason = "state and ahead_state are reset to IDLE and AHEAD_IDLE and their next-state logic assigns named codes only, and decode() gives every issue one of the six named operations, so none of the three case statements reaches its default"

[[coverage.exclude]]
module = "bfw_gs"
text   = [
          "6'd17: seed", "6'd18: seed", "6'd19: seed", "6'd20: seed", "6'd21: seed", "6'd22: seed", "6'd23: seed", "6'd24: seed",
          "6'd25: seed", "6'd26: seed", "6'd27: seed", "6'd28: seed", "6'd29: seed", "6'd30: seed", "6'd31: seed", "6'd32: seed",
          "6'd33: seed", "6'd34: seed", "6'd35: seed", "6'd36: seed", "6'd37: seed", "6'd38: seed", "6'd39: seed", "6'd40: seed",
          "6'd41: seed", "6'd42: seed", "6'd43: seed", "6'd44: seed", "6'd45: seed", "6'd46: seed", "6'd47: seed", "6'd48: seed",
          "6'd49: seed", "6'd50: seed", "6'd51: seed", "6'd52: seed", "6'd53: seed", "6'd54: seed", "6'd55: seed", "6'd56: seed",
          "6'd57: seed", "6'd58: seed", "6'd59: seed", "6'd60: seed", "6'd61: seed", "6'd62: seed"]
reason = "every vector entering the unit is a column of the tile's unitary V, truncated to 16 bits, less its projections on outputs already made orthonormal, so its squared norm stays within 1% of 2^28 and the normalized mantissa lies just above 2^14 or just below 2^16, which selects seed 16 or 63 only"

[[coverage.exclude]]
module = "bfw_gs"
text   = ["if (length == 6'd0) begin", "root <= (length == 6'd0)", "end else if (root_left > 29'd65535) begin", "if (rounded > 25'sd65535) begin", "end else if (rounded < -25'sd65535) begin"]
reason = "for the same near-unit vectors the norm is never zero, output_shift is 18 or 19 so the root is never shifted left, and an inner product of two vectors of norm about 1 stays near 2^14 or below, far inside the +-65535 limit of ratio_of()"

[[coverage.exclude]]
module = "bfw_gs"
text   = ["default: seed = 16'd0", "end else if (newton_value < 20'sd0) begin"]
reason = "SEED reads seed() only for a nonzero norm, whose mantissa SHIFT has placed in [2^14, 2^16), so the index is 16 to 63. Each seed lies within 2% of the root over its interval, and a Newton step from there never takes 3y - c below zero"
