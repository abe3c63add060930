# ==========================================================================
# mf_engine-1300.toml : sign-off of the engine, 1300 MHz grade
# ==========================================================================

include = "signoff/mf_engine.limits.toml"
name    = "mf_engine-1300"
design  = "designs/mf_engine.json"

[vars]
build = "build/grade-1300"

[files]
synth = "$build/mf_engine/synth/mf_engine.v"
def   = "$build/mf_engine/eco/mf_engine.def"
gds   = "$build/mf_engine/eco/mf_engine.gds"

# ==========================================================================
# Grade
# ==========================================================================

[[goal]]
figure = "period_ns"                  # 1300 MHz, half the DDR5-5200 channel clock
max    = 0.7693

# The workload's clock runs at the grade's period, ahead of the release's
# period that the command adds last
[power]
workload = "test=workload +period_ns=0.7692"

# ==========================================================================
# Timing
# ==========================================================================

[timing]
max_slew_ns = 0.32                    # the kit's default maximum transition

[[mode]]
name = "func"
sdc  = ["constraints/mf_engine.sdc"]
vars = { MF_GRADE = "1300" }

[[mode]]
name = "shift"
sdc  = ["constraints/mf_engine.sdc"]
vars = { MF_GRADE = "1300" }

# Engine port budgets at 769.2 ps, one set for all four placements and both
# modes. The top keeps 461.5 ps of each cycle outside the pins, and its
# fastest launch arrives 20 ps after the mean clock.
[[timing.port]]
name      = "*"
input_ns  = [0.020, 0.4615]
output_ns = [0.0, 0.4615]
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
