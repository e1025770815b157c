# ============================================================================
# bobr_ce_final.toml : sign-off configuration of the final revision
# ============================================================================

include = ["signoff/bobr_ce.limits.toml", "signoff/bobr_ce.power.toml", "signoff/bobr_ce.crossings.toml"]
name     = "bobr_ce-final"
# The design file holds the final RTL's define and the bench's noise runs.
design   = "designs/bobr_ce_final.json"
# Over 2 mm on a side, extraction, the decks and the gate-level runs take
# several times a small block's time.
patience = 3

[files]
synth = "build/final/synth/bobr_ce.v"
odb   = "build/final/final/bobr_ce.odb"
gds   = "build/final/final/bobr_ce.gds"

# ---------------------------------------------------------------- frozen
[frozen]
start  = "build/flow/final/bobr_ce.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the final revision takes the base's place in the chip, so its outline and every pin stay where the base has them"

# ---------------------------------------------------------------- modes
# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- ports
# Clock, reset and static test pins are driven like every other input
[[timing.port]]
name   = ["core_clk", "host_clk", "test_clk", "core_rst_n", "host_rst_n", "test_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_4"

# Scan shift: the tester drives and strobes every data port on test_clk, a
# quarter of the 40 ns period on each side of the block
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Functional use: scan ports carry no data, on their chain's domain clock
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- test logic
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; test_mode and scan_en are held low in functional use"

# ---------------------------------------------------------------- decks
# Over 10,000 cells the kit's extra rules run only at a release, as there.
[decks]
extra_rules = false
