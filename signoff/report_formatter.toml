include = ["signoff/report_formatter.limits.toml", "signoff/report_formatter.sources.toml", "signoff/report_formatter.$variant.toml"]
name = "report_formatter-$variant"

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.sv"]
# a run-time copy of the kit view without its power groups, so that power counts each macro at its estimate
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]
# a run-time copy of the kit view without its power groups, so that power counts each macro at its estimate
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.sv"]
# a run-time copy of the kit view without its power groups, so that power counts each macro at its estimate
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["models/macros/fakeram7_64x28.sv"]
# a run-time copy of the kit view without its power groups, so that power counts each macro at its estimate
lib = { slow = "build/macros/fakeram7_64x28.lib", typical = "build/macros/fakeram7_64x28.lib", fast = "build/macros/fakeram7_64x28.lib" }

[[mode]]
name = "func"
sdc = ["constraints/report_formatter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/report_formatter.shift.sdc"]

# partition budgets: 600 ps of the 1111 ps cycle stay outside the formatter (see the specification, port budgets)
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
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram7_64x28 = 1.0
