# Mannar-RVD sign-off settings shared by the design and its ECOs

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
# The kit's fakeregfile models have other ports and fakeram7_64x28 has none,
# so every macro is simulated from the project's own model.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# Benches
# The transform's row pairing checks bind to rvd_idct, which the netlists
# flatten away, so they run as a second bench on the RTL only.
[[extra_bench]]
top = "mannar_rvd_tb"
files = ["tb/mannar_rvd_tb.sv", "tb/rvd_idct_checks.sv"]
plusargs = [
  "+test=workload",
  "+test=dense",
  "+test=payloads",
  "+test=gaps",
  "+test=core_reset +seed=1",
  "+test=core_reset +seed=2",
  "+test=apb_reset",
  "+test=access",
  "+test=reset_sweep",
  "+test=malformed",
  "+test=short_resets",
  "+test=spare_frames",
  "+test=malformed +case=fault_resume",
]

# Port budgets
# The interrupt is a level from a flop to the chip's interrupt controller on
# apb_clk, so it gets the APB budget.
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

# In scan shift test_mode takes every logic reset from its port, which the
# tester drives as a timed input. It comes first, since the first entry that
# matches a port binds.
[[timing.port]]
name = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
input_pct = [0.0, 20.0]

# Scan shift keeps the functional budgets on the functional ports
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The tester gets half of each period on the scan ports and test controls,
# the same share as the APB
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port, clocks and resets included, is driven by a mid-size buffer and
# loads the next block's input
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["enable_apb$*", "req_apb$*"]
reason = "ENABLE and the weight request are levels from apb_clk flops, each taken by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ack_core$*", "idle_core$*", "reset_flag_core$*", "enable_seen_core$*", "event_toggle_core*"]
reason = "the acknowledge, IDLE, the core reset flag, the enable echo and the event toggles are levels or toggles from core_clk flops, each taken by a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "qualified"
from = ["clip_apb*", "frame_slices_apb*"]
reason = "frame setup is writable only while ENABLE is 0 and the core is idle, and the core captures it only after its synchronizer shows ENABLE high"

[[crossing]]
scheme = "qualified"
from = ["req_write_apb$*", "req_addr_apb*", "req_wdata_apb*"]
reason = "the APB side sets the access fields before it raises the request and holds them until the acknowledge falls, and the core captures them when its synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["rdata_core*"]
reason = "the core holds the read data while the acknowledge is high, and the APB side takes it when its synchronizer shows the acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its domain's synchronizer of two DFFASRHQNx1 flops, which asserts at once and releases on the clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan, and the tester drives each reset pin as an input timed to its clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the eight chains after placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 27, so the top four bits of the write data are never read"

# Bus table, regenerated from the final database by make bus-table
[[rebuilt]]
committed = "doc/bus_table.rst"
built = "build/flow/reports/bus_table.rst"

# A table that has lost the result bus must fail the rebuilt check
[[fault]]
name = "stale_bus_table"
build = "sed -i '/^result /d' doc/bus_table.rst"
fails = "rebuilt"

# A code fault that stops a block at position 62 leaves no code state for the
# lane's next slice: the malformed run on the case fault_resume fails on a
# lane decoder that leaves a run code pending after the zero fill, which every
# run of design.json's bench passes
[[fault]]
name = "fill_leaves_run"
patch = "tests/faults/run_ended.patch"
command = "make fault-resume"
says = "FAULT RESUME FAIL"

# Release 2.0's speed grade: core_clk at 1.1 GHz in the functional mode
[[goal]]
figure = "period_ns"
max = 0.909

# Release 2.1's power: every memory clock gated by its own access
[[goal]]
figure = "power_mw"
max = 90.0
