# ============================================================================
# ucn_lane.toml  Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/ucn_lane.limits.toml"
design  = "designs/ucn_lane.json"

[files]
synth = "build/flow_lane/results/asap7/ucn_lane/base/1_2_yosys.v"
odb   = "build/flow_lane/results/asap7/ucn_lane/base/6_final.odb"
gds   = "build/flow_lane/results/asap7/ucn_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ucn_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ucn_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports carry no functional data and keep 40% of the core_clk period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The lane's ports face the top's spine registers. Inputs get 400 ps and
# outputs 500 ps of the core_clk period, and the sample side 3 ns of adc_clk.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = "sample_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name     = "adc_rst"
input_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Macros simulated in the top's bench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Lane bench
# ----------------------------------------------------------------------------

# The top's bench reaches the lane only through the schedule and the tap
# loader, which end every load at address 29. This bench drives the lane's own
# ports within the same rules, so shadow writes in any order and resets around
# a swap are checked against the filter arithmetic and the reference model.
[[extra_bench]]
top      = "ucn_lane_tb"
files    = ["tests/lane/ucn_lane_tb.sv"]
plusargs = [
  "+test=taps +seed=1",
  "+test=taps +seed=2",
  "+test=resets +seed=1",
  "+test=resets +seed=2",
  "+test=resets +seed=3",
  "+test=model"
]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, so the functional netlist is compared with scan_en held low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no clock gate or test logic of its own; test_mode keeps its pin list the same as the top's lane socket"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_read_pointer.gray", "u_fifo.u_write_pointer.gray"]
reason = "Gray-coded sample FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry"]
to     = ["u_filter.history"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"
