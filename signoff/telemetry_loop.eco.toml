design = "designs/telemetry_loop.eco.json"

[files]
synth = "build/telemetry_loop/signoff/eco/synth.v"
odb = "build/telemetry_loop/signoff/eco/final.odb"
gds = "build/telemetry_loop/signoff/eco/final.gds"

[[macro]]
name = "aggregation_slice"
lef = "build/aggregation_slice/views/eco/aggregation_slice.lef"
gds = "build/aggregation_slice/signoff/eco/final.gds"
lib = { slow = "build/aggregation_slice/views/eco/aggregation_slice_slow.lib", typical = "build/aggregation_slice/views/eco/aggregation_slice_typical.lib", fast = "build/aggregation_slice/views/eco/aggregation_slice_fast.lib" }

[[macro]]
name = "report_formatter"
lef = "build/report_formatter/views/report_formatter.lef"
gds = "build/report_formatter/signoff/final.gds"
lib = { slow = "build/report_formatter/views/report_formatter_slow.lib", typical = "build/report_formatter/views/report_formatter_typical.lib", fast = "build/report_formatter/views/report_formatter_fast.lib" }
