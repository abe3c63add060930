# ==========================================================================
# mf_engine.toml : sign-off configuration of the match-finder engine
# ==========================================================================

include = "signoff/mf_engine.limits.toml"
design  = "designs/mf_engine.json"

[files]
synth = "build/mf_engine/synth/mf_engine.v"
def   = "build/mf_engine/eco/mf_engine.def"
gds   = "build/mf_engine/eco/mf_engine.gds"

# ==========================================================================
# Timing
# ==========================================================================

[timing]
max_slew_ns = 0.32                    # the kit's default maximum transition

[[mode]]
name = "func"
sdc  = ["constraints/mf_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mf_engine.sdc"]

# Engine port budgets, one set for all four placements and both modes. Every
# port is registered inside, so the top keeps 500 ps of each cycle outside
# the pins, and its fastest launch arrives 20 ps after the mean clock.
[[timing.port]]
name      = "*"
input_ns  = [0.020, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
