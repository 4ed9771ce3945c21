include = ["signoff/telemetry_loop.limits.toml", "signoff/telemetry_loop.sources.toml", "signoff/telemetry_loop.$variant.toml"]
name = "telemetry_loop-$variant"
patience = 4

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
sdc = ["constraints/telemetry_loop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/telemetry_loop.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizers"

[[allow]]
what = "unread_input"
names = ["eg*_data[35]", "eg*_data[36]", "eg*_data[37]", "eg*_data[38]", "eg*_data[39]", "eg*_data[40]", "eg*_data[41]", "eg*_data[42]", "eg*_data[43]", "eg*_data[44]", "eg*_data[45]", "eg*_data[46]", "eg*_data[47]", "eg*_data[96]", "eg*_data[97]", "eg*_data[98]", "eg*_data[99]", "eg*_data[100]", "eg*_data[101]", "eg*_data[102]", "eg*_data[103]", "eg*_data[104]", "eg*_data[105]", "eg*_data[106]", "eg*_data[107]", "eg*_data[108]", "eg*_data[109]", "eg*_data[110]", "eg*_data[111]"]
reason = "metadata bits that no report uses: queue[7:3] (the class table takes queue[2:0]), depth[7:0] (the record keeps depth[19:8]) and timestamp[15:0] (the report keeps timestamp[31:16])"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports around the reset synchronizers in shift, and the tester changes them only with the shift clocks stopped"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_formatter.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan-in ports, whose setup the functional constraints leave unchecked: with scan_en at 0 they reach only scan-data pins that the scan multiplexers deselect (scripts/scan_capture_check on every level's netlist), and they are timed in shift at the specification's 4 ns budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_registers.acknowledge", "u_registers.acknowledge_error", "u_registers.armed"]
reason = "the APB bridge's four-phase request, its two acknowledges and the main half's armed flag each enter the other clock domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "address, write flag and write data are held while the request is high, and the main half loads them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_slverr"]
reason = "read data and error flag are held while the acknowledge is high, and the pclk half loads them when it sees the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[coverage.exclude]]
module = "apb_slave"
text = ["default: begin"]
reason = "the state register has three codes and is reset to IDLE, so the fourth code is never reached"

[[coverage.exclude]]
module = "aggregation_slice"
text = ["assign mean_shift = (mean_shift_q == 3'd0)", "assign dev_shift = (dev_shift_q == 3'd0)"]
reason = "at the top the register block brings both shifts into 1 to 4 before they reach the slice, so 0 and values above 4 never arrive there; the slice bench drives them"
