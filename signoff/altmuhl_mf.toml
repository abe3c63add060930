# ==========================================================================
# altmuhl_mf.toml : sign-off configuration of the Altmuhl-MF top level
# ==========================================================================

include = "signoff/altmuhl_mf.limits.toml"
design  = "designs/altmuhl_mf.json"

[files]
synth = "build/altmuhl_mf/synth/altmuhl_mf.v"
def   = "build/altmuhl_mf/route/altmuhl_mf.def"
gds   = "build/altmuhl_mf/route/altmuhl_mf.gds"

# ==========================================================================
# Timing
# ==========================================================================

[timing]
max_slew_ns = 0.32                    # the kit's default maximum transition

[[mode]]
name = "func"
sdc  = ["constraints/altmuhl_mf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/altmuhl_mf.sdc"]

# Scan and test ports in both modes, and every port in shift, at 30% of the
# core period. The stream and APB budgets above bind in functional mode.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mf_engine"
lef  = "build/mf_engine/views/mf_engine.lef"
gds  = "build/mf_engine/route/mf_engine.gds"
lib  = { slow = "build/mf_engine/views/mf_engine_slow.lib", typical = "build/mf_engine/views/mf_engine_typical.lib", fast = "build/mf_engine/views/mf_engine_fast.lib" }

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous, into the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
modes  = ["func"]
reason = "APB reset pin, asynchronous, into the APB reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and each pin drives its domain directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.request", "u_status_cross.request"]
reason = "configuration and snapshot requests are levels held until their acknowledge, sampled by two core flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.ack", "u_status_cross.ack", "u_status_cross.core_up", "u_cfg_cross.stream_open"]
reason = "acknowledges and core state are levels, sampled by two APB flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cross.g_held*.held_value"]
reason = "configuration words stay stable from the rise of a request until its acknowledge, and the core loads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cross.hold_steps", "u_status_cross.hold_cycles", "u_status_cross.snap_busy"]
reason = "snapshot words stay stable from the core's acknowledge, and the APB side copies them only behind its synchronized acknowledge"
