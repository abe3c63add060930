# ==========================================================================
# altmuhl_mf-1300-patch1.toml : sign-off of the 1300 MHz grade's top after ECO 1
# ==========================================================================

include = ["signoff/altmuhl_mf.limits.toml", "signoff/altmuhl_mf.sources.toml", "signoff/altmuhl_mf-1300-patch1.frozen.toml"]
name    = "altmuhl_mf-1300-patch1"
design  = "$build/patch1/src/altmuhl_mf.json"

[vars]
build = "build/grade-1300"

# The patched RTL's netlist, and the routed top after the ECO stage
[files]
synth = "$build/patch1/synth/altmuhl_mf.v"
def   = "$build/patch1/layout/altmuhl_mf.def"
gds   = "$build/patch1/layout/altmuhl_mf.gds"

# ==========================================================================
# ECO 1 against the routed top
# ==========================================================================

# The [frozen] table stands in the included file, which make patch1-frozen
# writes from the ECO stage's list of removed cells. Its start is the
# routed top as make rebuilds it with the released scripts, and every start
# cell keeps its place but the dead gates that the stage swept.

# Bounds set from the patch before its first run: 510 copied gates, 10
# inverters on reused nets and 48 new flops make 568 cells, with a quarter
# more for the repair's buffers; the swept cones; about three nets a cell
[[goal]]
figure = "cells_added"
max    = 710

[[goal]]
figure = "cells_removed"
max    = 180

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1700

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
sdc  = ["constraints/altmuhl_mf.sdc"]
vars = { MF_GRADE = "1300" }

[[mode]]
name = "shift"
sdc  = ["constraints/altmuhl_mf.sdc"]
vars = { MF_GRADE = "1300" }

# Scan and test ports in both modes, and every port in shift, at 30% of the
# core period (230.8 ps). The stream and APB budgets bind in functional mode.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.230]
output_ns = [0.0, 0.230]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name   = "mf_engine"
lef    = "$build/mf_engine/views/mf_engine.lef"
gds    = "$build/mf_engine/eco/mf_engine.gds"
lib    = { slow = "$build/mf_engine/views/mf_engine_slow.lib", typical = "$build/mf_engine/views/mf_engine_typical.lib", fast = "$build/mf_engine/views/mf_engine_fast.lib" }
report = "$build/signoff/mf_engine.full/report.json"

# ==========================================================================
# Scan
# ==========================================================================

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en is 0 in functional operation, so no flop takes its scan input; the scan inputs are timed in the shift mode"

[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tdata[208]", "m_axis_tdata[209]", "m_axis_tdata[210]", "m_axis_tdata[211]",
  "m_axis_tdata[212]", "m_axis_tdata[213]", "m_axis_tdata[214]", "m_axis_tdata[215]",
  "m_axis_tdata[216]", "m_axis_tdata[217]", "m_axis_tdata[218]", "m_axis_tdata[219]",
  "m_axis_tdata[220]", "m_axis_tdata[221]", "m_axis_tdata[222]", "m_axis_tdata[223]",
  "m_axis_tdata[224]", "m_axis_tdata[225]", "m_axis_tdata[226]", "m_axis_tdata[227]",
  "m_axis_tdata[228]", "m_axis_tdata[229]", "m_axis_tdata[230]", "m_axis_tdata[231]",
  "m_axis_tdata[232]", "m_axis_tdata[233]", "m_axis_tdata[234]", "m_axis_tdata[235]",
  "m_axis_tdata[236]", "m_axis_tdata[237]", "m_axis_tdata[238]", "m_axis_tdata[239]",
  "m_axis_tdata[240]", "m_axis_tdata[241]", "m_axis_tdata[242]", "m_axis_tdata[243]",
  "m_axis_tdata[244]", "m_axis_tdata[245]", "m_axis_tdata[246]", "m_axis_tdata[247]",
  "m_axis_tdata[248]", "m_axis_tdata[249]", "m_axis_tdata[250]", "m_axis_tdata[251]",
  "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]", "m_axis_tdata[255]"
]
reason = "the record format leaves bits 255 to 208 reserved at 0"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "APB protection is ignored, as the register map specifies"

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
scheme = "synchroniser"
from   = ["u_cfg_cross.request", "u_status_cross.request", "u_status_cross.taken"]
reason = "configuration and snapshot requests are levels held until their acknowledge, and the snapshot's confirmation a level held until the acknowledge falls, each sampled by two core flops"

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
from   = ["u_status_cross.hold_steps", "u_status_cross.hold_cycles", "u_status_cross.hold_busy", "u_status_cross.hold_stall"]
reason = "snapshot words stay stable from the core's acknowledge, and the APB side copies them only behind its synchronized acknowledge"
