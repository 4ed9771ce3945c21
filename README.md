# Eunice-INT telemetry loop

The telemetry loop closes the in-band telemetry mirror-and-modify loop of a 51.2 Tb/s switch. It takes one metadata word per cycle from each of four egress pipes, keeps per-flow latency statistics (packet and byte counts, peak depth, a recursive latency mean and mean deviation) in four aggregation slices, and sends trips and evictions back to ingress as collector packets on a 512-bit loopback. It is built in ASAP7 at 900 MHz as the top level `telemetry_loop` with two hardened partitions, `aggregation_slice` (placed four times) and `report_formatter`. It comes in two revisions: the base, and the ECO revision, in which a tripped flow re-arms only once its error has fallen below one deviation.

![The routed top (run top-route-17): four slices above the builder strip, the formatter along the north edge, the APB registers in the channel below it at the west](runs/telemetry_loop_final.png)

The specification is in `doc/` (start at `doc/specification.rst`; ports, formats, registers and collision outcomes are in `doc/interface.rst`, the protocol models in `doc/models.rst`, the review findings in `doc/design_review.rst`, and chip integration, views and the choice of revision in `doc/integration.rst`). Runs and their records are in `runs/`.

## Status

Release 1.0 is commit 656b0d7 (tagged `v1.0` where the tag exists; nothing depends on the tag). It is the signed-off design, and its figures below stand. Main after it is release 1.1 in progress, which takes back the area and power that hold cells cost the partitions, with the RTL and benches unchanged. Release 1.1 is not yet made. A trial of its release build, `make -j3 signoff` of commit 41f57e2 from an empty build folder in one piece (233 minutes), built and signed every level of both revisions; the formatter passed, and the slice, the ECO slice and the top failed on faults that have been fixed since, in the flow and in sign-off configurations (commits f865062 to the head of main), but not yet rebuilt together. Its record is `runs/release_1_1.rst`; `runs/signoff.csv` still holds release 1.0's figures.

| Level | Release 1.0 | Trial of release 1.1 (41f57e2) |
|---|---|---|
| aggregation_slice | 4,093 hold cells, 64.6% routed, 29.29 mW at TT, setup +39.0 ps SS, hold +14.2 ps FF, record loop +51.5 ps | 508 hold cells, 60.2% routed, 28.50 mW, setup +49.2 ps, hold +6.0 ps, record loop +72.5 ps; SIGNOFF FAIL on `gatesim` alone: the silence run had no verdict within its 40-minute time-out (now 60) |
| aggregation_slice, ECO | 4,091 hold cells, 64.7% routed, 29.30 mW, setup +21.7 ps, hold +14.3 ps; 176 cells added, 0 moved | 507 hold cells, 60.3% routed, 28.50 mW, setup +10.7 ps, hold +6.0 ps; 176 added, 0 moved; SIGNOFF FAIL on `frozen` alone: its list named release 1.0's hold cells (now the new base's) |
| report_formatter | 5,281 hold cells, 63.6% routed, 37.66 mW, setup +12.1 ps, hold +7.7 ps, register skew 97.2 ps SS | 3,407 hold cells, 60.9% routed, 37.14 mW, setup +13.3 ps, hold +5.9 ps, register skew 71.1 ps SS; **SIGNOFF PASS**, 27 checks; one macro clock at -36.5 ps of the register mean at SS, outside the plan's 30 ps (now sized by the repair ECO) |
| telemetry_loop | 1,146 hold cells, 158.1 mW, setup +29.8 ps, hold +2.4 ps FF | 951 hold cells, 153.8 mW, setup +52.9 ps, hold +8.1 ps FF; SIGNOFF FAIL on `clocks` (port skew 59.5 ps at SS against 55.6; with long leaves now cut at the tree stage, a partial run passes sign-off's clocks and slack, run top-cts-split-1) and `levels` (the slice's run), IR `tool:` row open; its scan shift check found a chain that the reorder had cut short (fixed) |

Routed layouts of the trial build: the slice (left, run slice-signoff-9) and the formatter (right, run formatter-signoff-9).

<img src="runs/aggregation_slice_final.png" alt="Routed slice" height="240"> <img src="runs/report_formatter_final.png" alt="Routed formatter" height="120">

Flow changes of release 1.1 (each with its reason where it is set, and in `runs/release_1_1.rst`): scan chains ordered after the tree along a walk of it; every partition hold margin 6 ps; trees from BUFx12f and smaller buffers at every level, with long register leaves cut at the tree stage at the formatter and the top; the formatter's macro clocks fed by measured arrival through a buffer pair, sized again in the repair ECO where routing left one far off, and its gated groups balanced by feeding their gates again; the formatter's hold cells made smaller where their paths have slack to spare; the repair ECO with the router's layer settings and without the tree's spacing rule. `make signoff` runs every own check of both revisions even when a sign-off run or a check fails, then fails naming each (`make signoff-verdicts`, with a CI case on which it must fail); a clock-network census (`scripts/clock_network_report`) joins the own checks; `scripts/hold_buffer_report` covers the top.

Still open for release 1.1: the release build itself, one `make signoff` of one commit from an empty build folder in one piece with `--record`, and `signoff run --release` at every level of both revisions. The fixes after the trial were judged on partial runs only (`runs/release_1_1.rst`, each item). Until that build passes, the utilization and formatter clock rows of `signoff/pending` stay open with the trial's figures.

Release 1.0's figures are from its release build (`runs/release_1_0.rst`): `make signoff` from a clean checkout with an empty build folder (commit 6e91826, stopped once to fix the order of the ECO stages in commit bfb6972 and continued on the same build folder), which reproduced every figure already recorded in `runs/signoff.csv`, and `signoff run --release` at every level of both revisions. The tagged commit differs from bfb6972 only in documentation, run records and the text of `signoff/pending`. Only `SIGNOFF PASS` is signed off.

| Level | Base revision | ECO revision |
|---|---|---|
| aggregation_slice | **SIGNOFF PASS**, 28 checks (slice-signoff-7); under the release bars **SIGNOFF PASS**, 29 checks (slice-release-1) | **SIGNOFF PASS**, 29 checks, frozen layout included (slice-eco-signoff-4); release bars **SIGNOFF PASS**, 30 checks (slice-eco-release-1) |
| report_formatter | **SIGNOFF PASS**, 28 checks (formatter-signoff-8); release bars **SIGNOFF PASS**, 29 checks (formatter-release-1) | the base formatter: **SIGNOFF PASS**, 28 checks (formatter-eco-signoff-2); release bars **SIGNOFF PASS**, 29 checks (formatter-eco-release-1) |
| telemetry_loop | **SIGNOFF OPEN**, 28 checks pass, DRC and LVS among them; only the IR `tool:` row is open (top-signoff-6). Release bars: **SIGNOFF FAIL** on the IR item alone, 29 checks passing (top-release-1) | **SIGNOFF OPEN**, 28 checks pass; only the IR `tool:` row is open (top-eco-signoff-2). Release bars: **SIGNOFF FAIL** on the IR item alone, 29 checks passing (top-eco-release-1) |

The top's IR item is listed as a fault of the sign-off command (`signoff/pending`, a `tool:` row): the command puts each partition's whole current on one node at the centre of its supply pin, so the current runs along single M6 straps to the two nearest M7 straps, and it reads 3.71% (VDD) and 6.71% (VSS) over the formatter, again with its version 1.6d in the release build (top-signoff-6). Under the release bars no item may be open, so the top fails there on this item alone. The project's `scripts/ir_partition_check` (`make top-ir-partitions`) stands in, with the same grid, sources and kit resistances and each partition's power spread over its M6 straps: 1.24% (VDD) and 1.30% (VSS) against 2% on the final top of each revision. It fails, as it must, on a feed along the west edge only (`make top-ir-partitions-case`).

| Target | Limit | Base | ECO revision | Source |
|---|---|---|---|---|
| Event latency, slice bench | at most 6 cycles | 6 | 6 | signoff bench (slice-signoff-7, slice-eco-signoff-4) |
| Reports per cycle, top workload | 4.0 | 4.0 | 4.0 | signoff bench (formatter-signoff-8, top-signoff-6) |
| Mutants caught, all / control | 85% / 70% | pass at every level | pass at every level | signoff mutants (the runs above) |
| Coverage, lines / branches | 90% / 90% | slice 100 / 100; formatter 100 / 100; top 99.8 / 98.9 | slice 100 / 100 | signoff coverage, in CI |
| Setup at SS, 1.111 ns, 5% OCV, 30 ps | slack >= 0 | slice +39.0 ps; formatter +12.1 ps; top +29.8 ps; flat +14.1 ps (`func`), +924.7 ps (`shift`) | slice +21.7 ps; top +29.8 ps; flat +14.5 ps (`func`), +924.7 ps (`shift`) | signoff slack; `make flat-timing` |
| Hold at FF (worst corner) | slack >= 0 | slice +14.2 ps; formatter +7.7 ps; top +2.4 ps; flat +5.8 ps (`func`), +8.9 ps (`shift`) | slice +14.3 ps; top +2.5 ps; flat +6.4 ps (`func`), +8.9 ps (`shift`) | signoff slack; `make flat-timing` |
| Record loop, 50 ps kept for the ECO | 50 ps in the base | +51.5 ps at SS, hold +17.6 ps at FF | +31.0 ps at SS, hold +18.2 ps at FF | `make slice-record-loop` on sign-off's extraction (slice-signoff-7, slice-eco-signoff-4) |
| ECO cells added or moved, each slice | at most 200 | | 176 added, 0 moved (18 removed) | signoff goals (slice-eco-signoff-4); `make eco-budget-case` fails at 377 |
| Clock slew at TT | 60 ps | pass at every level | pass at every level | signoff clocks |
| Outline, partitions | the locked die-area goal, 56% of the first pass's placed area | slice 11,494.9 um2 (goal 11,951); formatter 16,018.4 um2 (goal 16,694) | the same outlines | signoff goals |
| Utilization, partitions | 56% planned, within 5 points | placed 58.3% and 58.4%; routed 64.6% and 63.6% (open) | ECO slice routed 64.7% (open) | `scripts/level_figures` |
| SLVT share of cells | at most 28% | slice 11.4%, formatter 3.3%, top 4.0% | | `scripts/level_figures` |
| Static IR drop at the planned feed points | 1% a partition, 2% the top | slice 0.60% / 0.72%, formatter 0.87% / 0.80% (VDD / VSS, signoff ir); top 1.24% / 1.30% (stand-in, see above) | top 1.24% / 1.30% (stand-in) | signoff ir; `scripts/ir_partition_check` |
| Power at TT | | slice 29.3 mW, formatter 37.7 mW, top 158.1 mW | slice 29.3 mW, top 158.1 mW | signoff power |
| DRC, LVS, routing, gate-level simulation, equivalence | clean | pass at every level | pass at every level | signoff |
| Scan shift through every chain; scan ports reach no register with `scan_en` at 0 | passes | slice, formatter and top pass | slice, formatter and top pass | `scripts/scan_shift_check`, `scripts/scan_capture_check` |

Open items, each in `signoff/pending` or below:

- The top's IR row (`tool:`), above.
- Utilization: in release 1.0 the routed partitions stand at 64.6% (slice) and 63.6% (formatter), beyond the plan's 5 points over 56%; placed, they are 58.3% and 58.4%. The outlines are the locked die-area goal's, sized at 56% of the first pass's placed area; the hold cells (4,093 in the slice, 5,281 in the formatter, `runs/hold_buffers.rst`) make most of the rise. In the trial of release 1.1 they stand at 60.2% (slice), 60.3% (ECO slice) and 60.9% (formatter), within the bound; the row closes with the release build.
- The formatter's clock: in release 1.0 its macro clocks lie from -32.3 to +32.6 ps of its registers' mean at SS against the plan's 30 ps (design review R10), and its register skew is 97.2 ps at SS (`scripts/clock_report`). In the trial of release 1.1 they lie from -36.5 to +4.0 ps at SS and -26.8 to +4.4 ps at FF, register skew 71.1 ps at SS: one macro outside. The repair ECO now sizes that macro's feed (above); the release build is its first whole run.
- The top's hold margin is small: in release 1.0 +2.4 ps at FF on sign-off's own reading and +5.8 ps in flat timing, against the 6 ps that the specification asks each partition to keep for the flat figure; in the trial of release 1.1, +8.1 ps and +4.3 ps.
- The top's repair ECO route was fragile once: with a global-route slew margin of 40% it stuck at 410 clock-to-rail spacing violations after every net was routed afresh (run top-route-16). Release 1.1's repair ECO takes the tree's spacing rule off the clock nets before it routes, and both of the trial top's repair rounds routed clean; whether that was the cause at top-route-16 was not tried.
- Gate-level simulation at the top runs the partitions as RTL.
- Release 1.0 was built as one `make signoff` stopped once and continued on the same build folder (above). The trial of release 1.1 was one `make signoff` of one commit from an empty build folder in one piece, and it failed (above); a passing one has not been run.

The RTL is frozen at commit 2294368, the last commit that changed `rtl/`; the ECO revision's RTL and benches are that RTL with `eco/rtl.patch` and `eco/tb.patch` applied (`make eco-source`). Coverage is at or above 90% of lines and branches at every level and is part of CI.

## Hand-off

`make handoff` builds, for each revision, the top's GDS with the partitions' layouts merged, LEF abstracts of the partitions and the top, Liberty of each at SS, TT and FF (one corner a session), every level's netlist, every level's SPEF at each corner from sign-off's extraction, and SDC by mode, in `build/handoff/base` and `build/handoff/eco` with a checksum manifest. None of them is committed. `doc/integration.rst` describes them, the pins, clocks, modes, port budgets, power feed points, IR figures and the record loop's timing, and how to choose a revision.

## Build and test

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, the project's own checks (the slice at 128 and 512 sets, the four-state reset simulation, and the scan capture proof on its passing and failing cases), the slice's flow through global placement with its constraint, endpoint, macro and supply gate, `signoff run --early` at every level and the floorplan check.

`make signoff` rebuilds every level of both revisions from a clean checkout through the repair ECO to GDS (the ECO revision through `make eco`, the slice's functional ECO on its signed-off database, and `make top-eco`), runs the whole `signoff run` at each level of each revision (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and then the project's own checks on the layouts (`make own-layout-checks`: scan shift through every chain, the scan capture proof, utilization and SLVT share, channel widths, clock skew, insertion delay and macro clock offsets, the top grid's IR drop with the partitions' power spread over their straps, and flat timing across the hierarchy at SS and FF). Each stage is redone when the content of its inputs changes. `make -j3 signoff` runs the partitions' flows, their sign-off runs and the ECO slice beside the top's flow; from an empty build folder release 1.0's build took about five hours on this machine's 15 cores, its two runs together (`runs/release_1_0.rst`), and release 1.1's trial build 233 minutes in one piece (`runs/release_1_1.rst`). `make signoff` fails naming each own check set and each sign-off run whose verdict is neither PASS nor OPEN (`make signoff-verdicts`). Other targets: `make slice-place`, `formatter-place` and `top-place` (and `-synth`, `-floorplan`, `-global-place`, `-cts`, `-grt`, `-route`, `-final`, `-repair`, `-views`, `-report`, `-repair-report`, `-picture`, `-final-picture`) run the flow level by level; `make model` runs the Murphi models (outside CI).

Tools that the project needs and that the machine provides: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout and Rumur. `.ci/run` installs the Debian packages that the checks use beyond these.

Build output goes to `build/`, which may be a link to a folder elsewhere.
