# Eunice-INT telemetry loop

The telemetry loop closes the in-band telemetry mirror-and-modify loop of a 51.2 Tb/s switch. It takes one metadata word per cycle from each of four egress pipes, keeps per-flow latency statistics (packet and byte counts, peak depth, a recursive latency mean and mean deviation) in four aggregation slices, and sends trips and evictions back to ingress as collector packets on a 512-bit loopback. It is built in ASAP7 at 900 MHz as the top level `telemetry_loop` with two hardened partitions, `aggregation_slice` (placed four times) and `report_formatter`. It comes in two revisions: the base, and the ECO revision, in which a tripped flow re-arms only once its error has fallen below one deviation.

![The routed top of release 1.1 (run top-signoff-9): four slices above the builder strip, the formatter along the north edge, the APB registers in the channel below it at the west](runs/telemetry_loop_final.png)

The specification is in `doc/` (start at `doc/specification.rst`; ports, formats, registers and collision outcomes are in `doc/interface.rst`, the protocol models in `doc/models.rst`, the review findings in `doc/design_review.rst`, and chip integration, views and the choice of revision in `doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Release 1.1 is commit f05e0f7, built and signed off by its release build: `make -j3 signoff SIGNOFF_ARGS=--record` of that commit from a clean clone with an empty build folder, in one piece (433 minutes on this machine's 15 cores, shared with the release runs), and `signoff run --release` at every level of both revisions. Its record is `runs/release_1_1.rst`, and `runs/signoff.csv` holds its recorded figures. It takes back the area and power that hold cells cost the partitions in release 1.0 (commit 656b0d7), in the same outlines, with the RTL and benches unchanged. Only `SIGNOFF PASS` is signed off.

| Level | Base revision | ECO revision |
|---|---|---|
| aggregation_slice | **SIGNOFF PASS**, 28 checks (slice-signoff-11); release bars **SIGNOFF PASS**, 29 checks (slice-release-3) | **SIGNOFF PASS**, 29 checks, frozen layout included (slice-eco-signoff-7); release bars **SIGNOFF PASS**, 30 checks (slice-eco-release-3) |
| report_formatter | **SIGNOFF PASS**, 28 checks (formatter-signoff-11); release bars **SIGNOFF PASS**, 29 checks (formatter-release-3) | the base formatter: **SIGNOFF PASS**, 28 checks (formatter-eco-signoff-5); release bars **SIGNOFF PASS**, 29 checks (formatter-eco-release-3) |
| telemetry_loop | **SIGNOFF OPEN**, 28 checks pass, DRC and LVS among them; only the IR `tool:` row is open (top-signoff-9). Release bars: **SIGNOFF FAIL** on the IR item alone, 29 checks passing (top-release-3) | **SIGNOFF OPEN**, 28 checks pass; only the IR `tool:` row is open (top-eco-signoff-5). Release bars: **SIGNOFF FAIL** on the IR item alone, 29 checks passing (top-eco-release-3) |

Release 1.0 against release 1.1 (slack from sign-off, in ps; power at TT from sign-off; hold cells counted on the signed-off databases by `scripts/hold_buffer_report`):

| Level | Hold cells | Routed utilization | Power at TT | Setup SS | Hold SS | Setup FF | Hold FF |
|---|---|---|---|---|---|---|---|
| aggregation_slice | 4,093 → 508 | 64.6% → 60.2% | 29.29 → 28.50 mW | +39.0 → +49.2 | +43.4 → +23.5 | +223.2 → +230.0 | +14.2 → +6.0 |
| aggregation_slice, ECO | 4,091 → 507 | 64.7% → 60.3% | 29.30 → 28.50 mW | +21.7 → +10.7 | +43.3 → +23.5 | +223.0 → +230.3 | +14.3 → +6.0 |
| report_formatter | 5,281 → 3,414 | 63.6% → 60.9% | 37.66 → 37.14 mW | +12.1 → +13.2 | +10.0 → +11.2 | +181.6 → +166.9 | +7.7 → +5.9 |
| telemetry_loop | 1,146 → 1,118 | no target | 158.10 → 153.84 mW | +29.8 → +69.3 | +25.4 → +17.8 | +246.8 → +275.0 | +2.4 → +8.2 |
| telemetry_loop, ECO | not counted → 1,118 | no target | 158.12 → 153.87 mW | +29.8 → +69.3 | +25.7 → +17.8 | +246.9 → +275.0 | +2.5 → +8.2 |

Routed layouts of release 1.1: the slice (left, run slice-signoff-11) and the formatter (right, run formatter-signoff-11).

<img src="runs/aggregation_slice_final.png" alt="Routed slice" height="240"> <img src="runs/report_formatter_final.png" alt="Routed formatter" height="120">

Closed in release 1.1: both partitions' routed utilization lies within the plan's 56% + 5 points in the same outlines (slice 60.2%, ECO slice 60.3%, formatter 60.9%), and the formatter's macro clocks lie within the plan's window of the register mean (-26.9 to +4.0 ps at SS and -26.8 to +4.4 ps at FF), so those two rows of `signoff/pending` are gone. Setup and hold are met at SS and FF at every level of both revisions, the record loop keeps +72.5 ps at SS in the base slice, and the ECO revision, made again by `make eco` on the new base slice, adds 176 cells and moves none against 200.

Open, each in `signoff/pending` or below:

- The top's IR row (`tool:`), below.
- Flat timing's hold slack at FF in `func` is +1.4 ps, below release 1.0's +5.8 ps: it passes, but this figure is not kept as it was. Its worst path crosses from a slice's register to a top register whose clock comes 54 ps later (`runs/release_1_1.rst`, What is open).
- The top's balance delay ahead of the south registers runs through 16 buffers in series (release 1.0: 11 BUFx24), though of smaller cells, with less clock area and power.
- Gate-level simulation at the top runs the partitions as RTL.
- The top's repair ECO route was fragile once in release 1.0's work: with a global-route slew margin of 40% it stuck at 410 clock-to-rail spacing violations (run top-route-16). Release 1.1's repair ECO takes the tree's spacing rule off the clock nets before it routes, and every level of the release build passes sign-off's routing and DRC checks; whether that was the cause at top-route-16 was not tried.
- CI's test command took 47 minutes in a trial beside the release build's first hour, against an aim of 20.

Flow changes of release 1.1 (each with its reason where it is set, and in `runs/release_1_1.rst`): scan chains ordered after the tree along a walk of it; every partition hold margin 6 ps; trees from BUFx12f and smaller buffers at every level, with long register leaves cut at the tree stage at the formatter and the top; the formatter's macro clocks fed by measured arrival through a buffer pair, sized again in the repair ECO where routing left one far off, and its gated groups balanced by feeding their gates again; the formatter's hold cells made smaller where their paths have slack to spare; the repair ECO with the router's layer settings and without the tree's spacing rule. `make signoff` runs every own check of both revisions even when a sign-off run or a check fails, then fails naming each (`make signoff-verdicts`, with a CI case on which it must fail); a clock-network census (`scripts/clock_network_report`) joins the own checks; `scripts/hold_buffer_report` covers the top.

Release 1.0 (commit 656b0d7, tagged `v1.0` where the tag exists; nothing depends on the tag) was signed off at every level of both revisions with the top's IR `tool:` row open; its record is `runs/release_1_0.rst`.

The top's IR item is listed as a fault of the sign-off command (`signoff/pending`, a `tool:` row): the command puts each partition's whole current on one node at the centre of its supply pin, so the current runs along single M6 straps to the two nearest M7 straps, and it reads 3.6556% (VDD) and 6.6206% (VSS) over the formatter in release 1.1's build (top-signoff-9; 3.71% and 6.71% in release 1.0). Under the release bars no item may be open, so the top fails there on this item alone. The project's `scripts/ir_partition_check` (`make top-ir-partitions`) stands in, with the same grid, sources and kit resistances and each partition's power spread over its M6 straps: 1.22% (VDD) and 1.25% (VSS) against 2% on the final top of each revision. It fails, as it must, on a feed along the west edge only (`make top-ir-partitions-case`).

| Target | Limit | Base | ECO revision | Source |
|---|---|---|---|---|
| Event latency, slice bench | at most 6 cycles | 6 | 6 | signoff bench (slice-signoff-11, slice-eco-signoff-7) |
| Reports per cycle, top workload | 4.0 | 4.0 | 4.0 | signoff bench (formatter-signoff-11, top-signoff-9) |
| Mutants caught, all / control | 85% / 70% | pass at every level | pass at every level | signoff mutants (the runs above) |
| Coverage, lines / branches | 90% / 90% | slice 100 / 100; formatter 100 / 100; top 100 / 99.7 | slice 100 / 100; top 100 / 99.7 | signoff coverage, in CI |
| Setup at SS, 1.111 ns, 5% OCV, 30 ps | slack >= 0 | slice +49.2 ps; formatter +13.2 ps; top +69.3 ps; flat +29.0 ps (`func`), +822.3 ps (`shift`) | slice +10.7 ps; top +69.3 ps; flat +10.7 ps (`func`), +822.3 ps (`shift`) | signoff slack; `make flat-timing` |
| Hold at FF (worst corner) | slack >= 0 | slice +6.0 ps; formatter +5.9 ps; top +8.2 ps; flat +1.4 ps (`func`), +1.4 ps (`shift`) | slice +6.0 ps; top +8.2 ps; flat +1.4 ps (`func`), +1.4 ps (`shift`) | signoff slack; `make flat-timing` |
| Record loop, 50 ps kept for the ECO | 50 ps in the base | +72.5 ps at SS, hold +6.0 ps at FF | +52.0 ps at SS, hold +6.0 ps at FF | `make slice-record-loop` on sign-off's extraction (slice-signoff-11, slice-eco-signoff-7) |
| ECO cells added or moved, each slice | at most 200 | | 176 added, 0 moved (17 removed) | signoff goals (slice-eco-signoff-7); `make eco-budget-case` fails at 377 |
| Clock slew at TT | 60 ps | pass at every level | pass at every level | signoff clocks |
| Outline, partitions | the locked die-area goal, 56% of the first pass's placed area | slice 11,494.9 um2 (goal 11,951); formatter 16,018.4 um2 (goal 16,694) | the same outlines | signoff goals |
| Utilization, partitions | 56% planned, within 5 points | slice placed 58.2%, routed 60.2%; formatter placed 57.9%, routed 60.9% | ECO slice routed 60.3% | `scripts/level_figures` |
| Formatter's macro clocks, from the register mean | within the plan's 30 ps | -26.9 to +4.0 ps at SS, -26.8 to +4.4 ps at FF; register skew 71.1 ps at SS | the same formatter | `scripts/clock_report` |
| SLVT share of cells | at most 28% | slice 12.5%, formatter 3.6%, top 3.9% | | `scripts/level_figures` |
| Static IR drop at the planned feed points | 1% a partition, 2% the top | slice 0.70% / 0.71%, formatter 0.87% / 0.80% (VDD / VSS, signoff ir); top 1.22% (VDD) and 1.25% (VSS) (stand-in, see above) | top 1.22% (VDD) and 1.25% (VSS) (stand-in) | signoff ir; `scripts/ir_partition_check` |
| Power at TT | | slice 28.5 mW, formatter 37.1 mW, top 153.8 mW | slice 28.5 mW, top 153.9 mW | signoff power |
| DRC, LVS, routing, gate-level simulation, equivalence | clean | pass at every level | pass at every level | signoff |
| Scan shift through every chain; scan ports reach no register with `scan_en` at 0 | passes | slice, formatter and top pass | slice, formatter and top pass | `scripts/scan_shift_check`, `scripts/scan_capture_check` |

The RTL is frozen at commit 2294368, the last commit that changed `rtl/`; the ECO revision's RTL and benches are that RTL with `eco/rtl.patch` and `eco/tb.patch` applied (`make eco-source`). Coverage is at or above 90% of lines and branches at every level and is part of CI.

## Hand-off

`make handoff` builds, for each revision, the top's GDS with the partitions' layouts merged, LEF abstracts of the partitions and the top, Liberty of each at SS, TT and FF (one corner a session), every level's netlist, every level's SPEF at each corner from sign-off's extraction, and SDC by mode, in `build/handoff/base` and `build/handoff/eco` with a checksum manifest. None of them is committed. `doc/integration.rst` describes them, the pins, clocks, modes, port budgets, power feed points, IR figures and the record loop's timing, and how to choose a revision.

## Build and test

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the project's own checks (the slice at 128 and 512 sets, the four-state reset simulation, and the scan capture proof on its passing and failing cases), the slice's flow through global placement with its constraint, endpoint, macro and supply gate, `signoff run --early` at every level and the floorplan check.

`make signoff` rebuilds every level of both revisions from a clean checkout through the repair ECO to GDS (the ECO revision through `make eco`, the slice's functional ECO on its signed-off database, and `make top-eco`), runs the whole `signoff run` at each level of each revision (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and then the project's own checks on the layouts (`make own-layout-checks`: scan shift through every chain, the scan capture proof, utilization and SLVT share, channel widths, clock skew, insertion delay and macro clock offsets, the top grid's IR drop with the partitions' power spread over their straps, and flat timing across the hierarchy at SS and FF). Each stage is redone when the content of its inputs changes. `make -j3 signoff` runs the partitions' flows, their sign-off runs and the ECO slice beside the top's flow; from an empty build folder release 1.0's build took about five hours on this machine's 15 cores, its two runs together (`runs/release_1_0.rst`), release 1.1's trial build 233 minutes in one piece, and release 1.1's build 433 minutes in one piece, beside its release runs and, for its first 47 minutes, a trial of CI (`runs/release_1_1.rst`). `make signoff` fails naming each own check set and each sign-off run whose verdict is neither PASS nor OPEN (`make signoff-verdicts`). Other targets: `make slice-place`, `formatter-place` and `top-place` (and `-synth`, `-floorplan`, `-global-place`, `-cts`, `-grt`, `-route`, `-final`, `-repair`, `-views`, `-report`, `-repair-report`, `-picture`, `-final-picture`) run the flow level by level; `make model` runs the Murphi models (outside CI).

Tools that the project needs and that the machine provides: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout and Rumur. `.ci/run` installs the Debian packages that the checks use beyond these.

Build output goes to `build/`, which may be a link to a folder elsewhere.
