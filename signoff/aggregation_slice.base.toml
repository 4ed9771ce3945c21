design = "designs/aggregation_slice.json"

[files]
synth = "build/aggregation_slice/signoff/synth.v"
odb = "build/aggregation_slice/signoff/final.odb"
gds = "build/aggregation_slice/signoff/final.gds"
