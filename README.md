# Eunice-INT telemetry loop

The telemetry loop closes the in-band telemetry mirror-and-modify loop of a 51.2 Tb/s switch. It takes one metadata word per cycle from each of four egress pipes, keeps per-flow latency statistics (packet and byte counts, peak depth, a recursive latency mean and mean deviation) in four aggregation slices, and sends trips and evictions back to ingress as collector packets on a 512-bit loopback. It is built in ASAP7 at 900 MHz as the top level `telemetry_loop` with two hardened partitions, `aggregation_slice` (placed four times) and `report_formatter`.

![Top level after placement: four slices above the builder strip, the formatter along the north edge, the APB registers in the north-west corner](runs/telemetry_loop.png)

The specification is in `doc/` (start at `doc/specification.rst`; ports, formats, registers and collision outcomes are in `doc/interface.rst`, the protocol models in `doc/models.rst`, the review findings in `doc/design_review.rst`). Runs and their records are in `runs/`.

## Status

**aggregation_slice: signed off** (`SIGNOFF PASS`, 28 checks, run slice-signoff-5, under the locked outline goal). **report_formatter: signed off** (`SIGNOFF PASS`, 28 checks, run formatter-signoff-7). **telemetry_loop: not signed off.** Its last whole sign-off run (top-signoff-3, `runs/top_signoff_3.rst`) passed 25 checks, DRC, LVS, equivalence, crossings and gate-level simulation among them, with slack (setup +29.5 ps, hold +0.1 ps, removal +29.2 ps) and clock slew (36.2 ps at TT) met after the repair ECO now routes clean; it failed on two pending rows that no longer had a miss (since removed), with 6 slew pins over 320 ps at SS (up to 358.9 ps) and the IR `tool:` row open. The flow of this commit is that run's; the routed top was being rebuilt when this was written, so the top's database in a fresh build has not yet been signed off again.

**ECO revision:** the re-arm rule is specified (`doc/interface.rst`, ECO revision), passes the slice and top benches in that revision (12 runs each, in CI) and the Murphi model with two failing forwarding variants, and is applied to the routed slice by a scripted stage (`make eco`: 176 cells added, 0 moved, 18 removed, against 200). Its sign-off on the ECO slice passed 29 checks, equivalence, frozen layout, DRC and LVS among them, and failed only `record` for want of a recorded row. The top's ECO revision (`make top-eco`) and the hand-off views (`make handoff`) are written but have not been run.

![Top level as routed (run top-route-15): four slices above the builder strip, the formatter along the north edge, the APB registers in the north-west corner](runs/telemetry_loop_final.png)

The RTL is frozen at commit 2294368, the last commit that changed `rtl/`: a later RTL change needs a reason from a report, a review or a failing test. Coverage is at or above 90% of lines and branches at every level and is part of CI. Figures below come from the runs of `runs/first_pass.rst` (partitions, flow of commit 4bea84e) and `runs/top_signoff_2.rst` (top, runs top-signoff-2 and top-flat-3, flow of the commit that adds that record); `runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event latency, slice bench | at most 6 cycles | 6 | signoff bench, aggregation_slice |
| Reports per cycle, top workload | 4.0 | 4.0 | signoff bench, report_formatter |
| Mutants caught, all / control | 85% / 70% | pass at every level | signoff mutants |
| Coverage, lines / branches | 90% / 90% | slice 100 / 100; formatter 100 / 100; top 99.8 / 98.9 | signoff coverage, in CI |
| Setup at SS, 1.111 ns, 5% OCV, 30 ps | slack >= 0 | slice +39.0 ps; formatter +12.1 ps; top +72.7 ps; flat across the hierarchy +39.0 ps | signoff slack; scripts/flat_timing.tcl |
| Hold at every corner | slack >= 0 | slice +14.2 ps; formatter +7.7 ps; top -7.5 ps at FF (one input port), removal -11.0 ps in shift at FF; flat -0.6 ps at SS, +0.1 ps at FF | signoff slack; scripts/flat_timing.tcl |
| Record loop, kept for the ECO | 50 ps | +51.5 ps at SS after the repair ECO, hold +14.2 ps at FF | flow report of the repaired slice |
| Clock slew at TT | 60 ps | slice 29.8 ps, formatter 49.3 ps, top 131.7 ps on 6 pins of one leaf | signoff clocks |
| Utilization, partitions | 56% | placed 58.3% (slice), 58.4% (formatter); routed 64.6% and 63.6% | scripts/level_figures, flow reports |
| SLVT share of cells | at most 28% | slice 11.4%, formatter 3.3%, top 4.0% | scripts/level_figures, flow report |
| Static IR drop at the planned feed points | 1% a partition, 2% the top | slice VDD 0.60%, VSS 0.72%; formatter VDD 0.87%, VSS 0.80%; top VDD 1.24%, VSS 1.29% with each partition's power spread over its straps (sign-off reads 3.71% and 6.71%, see below) | signoff ir; scripts/ir_partition_check |
| Power at TT | | slice 29.3 mW, formatter 37.7 mW; top 158.1 mW (partitions at their own runs' figures) | signoff power |
| DRC, LVS, routing, gate-level simulation | clean | pass at every level | signoff |
| Scan shift through every chain | passes | slice, formatter and top pass on their signed-off databases | scripts/scan_shift_check |
| Scan ports reach no register with scan_en at 0 | passes | slice, formatter and top pass | scripts/scan_capture_check |

Open items, each in `signoff/pending` or below:

- The top's clock: its tree is built for its own registers in two groups (builder strip and north-west corner), and a trunk up the channel between slices 1 and 2 feeds the partitions and the north group. Every group is brought to one mean clock arrival against the partitions' register insertion delay, which their views record (`flow/telemetry_loop/post_cts.tcl`); at global route the group means lie within 23.8 ps at SS and 15.0 ps at FF, and on the signed-off database the partitions' registers lie 2.3 to 37.2 ps from the top's mean (run top-route-14, scripts/clock_report). This replaced the first pass's delay chains, which had left hold 99.7 ps short.
- The top's whole sign-off run (top-signoff-2) fails on clock slew: 131.7 ps against 60 ps at TT on 6 pins of one leaf of the north register group, which also reaches two of builder 0's registers at the south edge. Open and listed: hold, 7.5 ps short at FF on one input port (`eg0_valid`); removal in `shift`, 11.0 ps short at FF at the main reset synchronizer; slew, 72 pins over 320 ps at SS (up to 452.5 ps) at buffers from the placement repair. These are what the repair ECO fixes, but at the top its detailed route kept 208 violations in the builder strip however the nets were routed afresh, so the routed top went to sign-off without it (`runs/top_signoff_2.rst`).
- Flat timing across the hierarchy (`make flat-timing`, on sign-off's netlists and parasitics of every level) had been timed without wire parasitics: the script read every file under a parasitics name that no corner used. With the reading fixed, it showed the top's nets into the partitions: one `cfg_floor` bit reached the slices with 1.4 ns of slew at SS and missed setup by 291 ps, which the partitions' views hid, since their input constraints are scalars timed with ideal edges. The views now put an 80 ps transition limit on every partition input, and the top buffers those nets (`runs/top_signoff_2.rst`). On sign-off's databases of top-signoff-2 flat timing meets setup (+39.0 ps in `func`, +928.6 ps in `shift`) and misses hold in `func` by 0.6 ps at SS (`scan_in[0]` into builder 0).
- IR drop at the top is listed as a fault of the sign-off command (a `tool:` row): it puts each partition's whole current on one node at the centre of its supply pin, so the current runs along single M6 straps to the nearest M7 straps, and it reads 3.71% (VDD) and 6.71% (VSS) over the formatter. The project's `scripts/ir_partition_check` (`make top-ir-partitions`) stands in, with the same grid, sources and kit resistances and each partition's power spread over its M6 straps: 1.24% (VDD) and 1.29% (VSS) against 2%, of which the top grid to the partitions' vias takes 0.99% and 1.11%. It fails, as it must, on a feed along the west edge only (`make top-ir-partitions-case`).
- Gate-level simulation at the top runs the partitions as RTL. The top testbench now holds their assertions off until three clock edges with `rst_n` low have passed, since from an all-ones start the formatter's registered reset reaches its assertions one edge late; the RTL is unchanged.
- The scan ports' setup is no longer checked at the functional clock: the specification budgets them at 4 ns in `shift` only, and `scripts/scan_capture_check` proves on every level's netlist that with `scan_en` at 0 they reach no register (it fails, as it must, on a netlist with a scan enable tied high, in CI).
- The formatter's macro clocks lie up to 32.6 ps from its registers' mean (the project's bound is 30 ps), and its register skew is 97.2 ps at SS (scripts/clock_report on its signed-off database).
- Utilization: both partitions are placed above 56%. Cores of 11,481 um2 (slice) and 15,946 um2 (formatter) give 56% at placement.
- Hold buffers: 4,093 in the slice and 5,281 in the formatter, counted by name in the signed-off databases (design review R10).
- The top's repair ECO route is fragile: with a global-route slew margin of 40% it stuck at 410 clock-to-rail spacing violations after every net was routed afresh (run top-route-16); its cause is not found.
- The formatter was not rebuilt for its clock and hold-cell figures (`runs/hold_buffers.rst`).

## Build and test

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the project's own checks (the slice at 128 and 512 sets, the four-state reset simulation, and the scan capture proof on its passing and failing cases), the slice's flow through global placement with its constraint, endpoint, macro and supply gate, `signoff run --early` at every level and the floorplan check.

`make signoff` rebuilds every level from a clean checkout through the repair ECO to GDS, runs the whole `signoff run` at each level (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and then the project's own checks on the layouts (`make own-layout-checks`: scan shift through every chain, the scan capture proof, utilization and SLVT share, channel widths, clock skew, insertion delay and macro clock offsets, the top grid's IR drop with the partitions' power spread over their straps, and flat timing across the hierarchy at SS and FF). Each stage is redone when the content of its inputs changes. Other targets: `make slice-place`, `formatter-place` and `top-place` (and `-synth`, `-floorplan`, `-global-place`, `-cts`, `-grt`, `-route`, `-final`, `-repair`, `-views`, `-report`, `-repair-report`, `-picture`, `-final-picture`) run the flow level by level; `make model` runs the Murphi models (outside CI).

Tools that the project needs and that the machine provides: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout and Rumur. `.ci/run` installs the Debian packages that the checks use beyond these.

Build output goes to `build/`, which may be a link to a folder elsewhere.
