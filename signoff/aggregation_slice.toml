include = ["signoff/aggregation_slice.limits.toml", "signoff/aggregation_slice.sources.toml", "signoff/aggregation_slice.$variant.toml"]
name = "aggregation_slice-$variant"

# the silence run waits 2^23 idle cycles for the hold flags to clear, which the gate-level simulation does not
# finish within the default time-out: on the final netlist it took 2,312 s (2,275 s of CPU) on a quiet machine
# (run slice-signoff-8), and under make -j3 signoff it passed the 40 minutes of patience 2 and failed; 3 gives
# 60 minutes
patience = 3

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.sv"]
# a run-time copy of the kit view without its power groups, so that power counts each macro at its estimate
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aggregation_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aggregation_slice.shift.sdc"]

# partition budgets: 600 ps of the 1111 ps cycle stay outside the slice (see the specification, port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
macro_mw.fakeregfile_128x64 = 3.0
