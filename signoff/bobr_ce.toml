# ============================================================================
# bobr_ce.toml : sign-off configuration of the bobr_ce block
# ============================================================================

include = "signoff/bobr_ce.limits.toml"
name    = "bobr_ce-$variant"
design  = "$design"

# The final revision: -D variant=final -D design=designs/bobr_ce_final.json
[vars]
variant = "base"
design  = "design.json"

[files]
synth = "build/flow/synth/bobr_ce.v"
odb   = "build/flow/final/bobr_ce.odb"
gds   = "build/flow/final/bobr_ce.gds"

# ---------------------------------------------------------------- modes
# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- test logic
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; test_mode and scan_en are held low in functional use"
