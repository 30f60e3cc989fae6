# ============================================================================
# bfw_tile.toml : sign-off configuration of the Jacobi tile
# ============================================================================

include  = "signoff/bfw_tile.limits.toml"
design   = "designs/bfw_tile.json"
patience = 4

[files]
synth = "build/bfw_tile/1_synth.v"
odb   = "build/bfw_tile/12_vt.odb"
gds   = "build/bfw_tile/12_vt.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bfw_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bfw_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets of the tile (the top's channel takes the rest of each path)
# ----------------------------------------------------------------------------

# The link inputs come from the top's link stage beside the tile, the
# sample bus from the neighbour tile or the top's strip register across the
# channel (specification, section 9.7).
[[timing.port]]
name      = ["mx_valid", "mx_data*", "mx_last", "mx_slot*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["sbus_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["sbus_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's reset comes registered from the top and has no synchronizer to bypass, so test_mode selects nothing inside the tile; the port stays so that every tile carries the test ports of the interface"
