design = "designs/aggregation_slice.eco.json"

[files]
synth = "build/aggregation_slice/signoff/eco/synth.v"
odb = "build/aggregation_slice/signoff/eco/final.odb"
gds = "build/aggregation_slice/signoff/eco/final.gds"

# the ECO is a script on the signed-off base database: outline, pins, macros, clock tree and every base
# cell's place stay as they were
[frozen]
start = "build/aggregation_slice/signoff/final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "_39969_", "_39967_", "hold6026", "_36641_", "_36640_", "_47376_",
  "place4376", "place4377", "place4378", "place4379", "place4380", "place4381", "place4382", "place4383",
  "place4384", "place4385", "place4386",
]
reason = """Base gates and buffers that the re-arm rule leaves without loads (the old hold-off compare and the \
buffers of the expiry write data, which is now held at 0), removed by the ECO. The rule's own cells (eco_*) \
are added in free sites beside the update logic with every base cell locked, so no base cell moves."""

# the specification's ECO budget per slice
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
