# Eunice-INT telemetry loop

The telemetry loop closes the in-band telemetry mirror-and-modify loop of a 51.2 Tb/s switch. It takes one metadata word per cycle from each of four egress pipes, keeps per-flow latency statistics (packet and byte counts, peak depth, a recursive latency mean and mean deviation) in four aggregation slices, and sends trips and evictions back to ingress as collector packets on a 512-bit loopback. It is built in ASAP7 at 900 MHz as the top level `telemetry_loop` with two hardened partitions, `aggregation_slice` (placed four times) and `report_formatter`.

![Top level after placement: four slices above the builder strip, the formatter along the north edge, the APB registers in the north-west corner](runs/telemetry_loop.png)

The specification is in `doc/` (start at `doc/specification.rst`; ports, formats, registers and collision outcomes are in `doc/interface.rst`, the protocol models in `doc/models.rst`, the review findings in `doc/design_review.rst`). Runs and their records are in `runs/`.

## Status

**aggregation_slice: signed off** (`SIGNOFF PASS`, 28 checks, run slice-signoff-4). **report_formatter: signed off** (`SIGNOFF PASS`, 27 checks, run formatter-signoff-6). **telemetry_loop: not signed off**: placed, clock tree built and globally routed with no overflow, but held back from detailed routing at -119 ps of setup on scan-in port paths and -100 ps of hold between its own registers (run top-route-4), so it has no GDS and no whole sign-off run yet.

The RTL is frozen at commit 2294368, the last commit that changed `rtl/`: a later RTL change needs a reason from a report, a review or a failing test. Coverage is at or above 90% of lines and branches at every level and is part of CI. Figures below come from the runs of `runs/first_pass.rst`, made with the flow of commit 4bea84e for the partitions and of commit 6086151 for the top; `runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Event latency, slice bench | at most 6 cycles | 6 | signoff bench, aggregation_slice |
| Reports per cycle, top workload | 4.0 | 4.0 | signoff bench, report_formatter |
| Mutants caught, all / control | 85% / 70% | pass at every level | signoff mutants |
| Coverage, lines / branches | 90% / 90% | slice 100 / 100; formatter 100 / 100; top 99.8 / 98.9 | signoff coverage, in CI |
| Setup at SS, 1.111 ns, 5% OCV, 30 ps | slack >= 0 | slice +39.0 ps; formatter +12.1 ps; top -119 ps at global route (scan-in ports) | signoff slack; flow report at global route |
| Hold at every corner | slack >= 0 | slice +14.2 ps; formatter +7.7 ps; top -99.7 ps at global route | signoff slack; flow report |
| Record loop, kept for the ECO | 50 ps | +51.5 ps at SS after the repair ECO, hold +14.2 ps at FF | flow report of the repaired slice |
| Clock slew at TT | 60 ps | slice 29.8 ps, formatter 49.3 ps | signoff clocks |
| Utilization, partitions | 56% | placed 58.3% (slice), 58.4% (formatter); routed 64.6% and 63.6% | scripts/level_figures, flow reports |
| SLVT share of cells | at most 28% | slice 11.4%, formatter 3.3%, top 5.9% | scripts/level_figures, flow report |
| Static IR drop at the planned feed points | 1% | slice VDD 0.60%, VSS 0.72%; formatter VDD 0.87%, VSS 0.80% | signoff ir |
| Power at TT | | slice 29.3 mW, formatter 37.7 mW | signoff power |
| DRC, LVS, routing, gate-level simulation | clean | slice and formatter pass, no router violation | signoff |
| Scan shift through every chain | passes | slice and formatter pass on the repaired databases (the formatter's of run formatter-signoff-2) | scripts/scan_shift_check |

Open items, each in `signoff/pending` or below, and two fixed in this pass:

- Fixed in this pass: the repair ECO's `repair_design` had used the HB delay cells as wire repeaters, which cost the formatter 63.7 ps of setup and broke its slew and capacitance limits (run formatter-signoff-2). The ECO now bars them outside the hold repair (runs slice-signoff-4 and formatter-signoff-6).
- Fixed in this pass: the formatter's gate-level simulation failed 5 of 9 runs from random starts on the header checksum (run formatter-signoff-2). The checker judged the checksum of template rows never written, which the specification leaves undefined: the formatter stores each row's sum beside its words when the row is written, so a row never written holds words and sum that disagree, while all-ones contents agree in ones' complement. The checker now judges the checksum once the row has been written, and the gate-level runs pass on both netlists (runs formatter-gatesim-1 and formatter-signoff-3).
- The formatter's macro clocks lie up to 32.6 ps from its registers' mean (the project's bound is 30 ps), and its register skew is 97 ps at SS (scripts/clock_report on the database of run formatter-signoff-2; not yet rerun on the present one).
- Utilization: both partitions are placed above 56%. Cores of 11,481 um2 (slice) and 15,946 um2 (formatter) give 56% at placement.
- The top: its tree puts a chain of 13 delay buffers ahead of its own registers to match the partitions' insertion delay, and its own registers then miss hold by up to 100 ps; the stock hold repair stalls on them. Scan-in ports lie far from the slices that they feed. Detailed routing, GDS, the whole sign-off run and flat timing across the hierarchy wait for both.
- Hold buffers: 4,093 in the slice and 5,290 in the formatter, counted by name in the repaired databases (design review R10).
- The functional ECO has not started.

## Build and test

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the project's own checks (the slice at 128 and 512 sets and the four-state reset simulation), the slice's flow through global placement with its constraint, endpoint, macro and supply gate, `signoff run --early` at every level and the floorplan check.

`make signoff` rebuilds every level from a clean checkout through the repair ECO to GDS, runs the whole `signoff run` at each level (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and then the project's own checks on the layouts (`make own-layout-checks`: scan shift through every chain, utilization and SLVT share, channel widths, clock skew, insertion delay and macro clock offsets, and flat timing across the hierarchy at SS and FF). Each stage is redone when the content of its inputs changes. Other targets: `make slice-place`, `formatter-place` and `top-place` (and `-synth`, `-floorplan`, `-global-place`, `-cts`, `-grt`, `-route`, `-final`, `-repair`, `-views`, `-report`, `-repair-report`, `-picture`, `-final-picture`) run the flow level by level; `make model` runs the Murphi models (outside CI).

Tools that the project needs and that the machine provides: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout and Rumur. `.ci/run` installs the Debian packages that the checks use beyond these.

Build output goes to `build/`, which may be a link to a folder elsewhere.
