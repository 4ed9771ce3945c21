Runs
====

Each row is one flow run that decided something. Slack is at SS with 30 ps of setup uncertainty and 5% OCV, from the flow's own timer (ideal clocks before the clock tree, propagated after it). Overflow is the global placement's routing estimate unless a global route is named. Area is the standard-cell area without taps, macros apart. The DRC column counts the router's own markers after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice-place-1
     - aggregation_slice
     - placement and repair
     - -139
     - -2,235
     - not read
     - not read
     - none
     - 6,297 with macros (57%)
     - :doc:`slice_place_1`
   * - slice-cts-1
     - aggregation_slice
     - clock tree
     - -249
     - not read
     - not read
     - not read
     - none
     - not read
     - :doc:`slice_place_1`
   * - formatter-cts-1
     - report_formatter
     - clock tree
     - -307
     - not read
     - not read
     - not read
     - none
     - not read
     - :doc:`formatter_cts_1`
   * - slice-place-2
     - aggregation_slice
     - placement and repair
     - +49.5
     - 0
     - -0.2
     - 0.195 (440 tiles, 1.25%)
     - none
     - 4,183.2
     - :doc:`trial_netlist`
   * - formatter-place-2
     - report_formatter
     - placement and repair
     - +51.6
     - 0
     - -0.2
     - 0.192 (2,346 tiles, 4.79%)
     - none
     - 3,865.8
     - :doc:`trial_netlist`
   * - top-place-2
     - telemetry_loop
     - placement and repair, partitions as abstracts
     - +55.5
     - 0
     - 0.0
     - 0.0999; global route 0
     - none
     - 1,060.2
     - :doc:`trial_netlist`
   * - slice-signoff-1
     - aggregation_slice
     - routed, GDS, whole sign-off run
     - +21.9
     - 0
     - -1.6 (FF)
     - 0 (global route)
     - 0
     - 4,447.1
     - :doc:`slice_signoff_1`
   * - formatter-route-1
     - report_formatter
     - routed, fill, final report (no GDS)
     - -14.4
     - -48.8
     - +1.3 (FF)
     - 0 (global route)
     - 0
     - 28,856 cells, 63.8% of the core
     - :doc:`slice_signoff_1`
   * - slice-signoff-3
     - aggregation_slice
     - routed, repair ECO, GDS, whole sign-off run (SIGNOFF PASS)
     - +20.2 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 0 (global route)
     - 0
     - 4,875.1, 64.5%
     - :doc:`first_pass`
   * - formatter-signoff-2
     - report_formatter
     - routed, two ECO rounds, GDS, whole sign-off run
     - -63.7 (sign-off)
     - not read
     - -14.6 (SS, sign-off)
     - 0 (global route)
     - 0
     - 4,657.1, 63.7%
     - :doc:`first_pass`
   * - top-route-4
     - telemetry_loop
     - global route, slew and setup repair, held back from detailed routing
     - -119.0
     - -617.2
     - -99.7 (FF)
     - 0 (global route)
     - none
     - 1,301.1
     - :doc:`first_pass`
   * - slice-signoff-4
     - aggregation_slice
     - repair ECO with the HB cells barred, GDS, whole sign-off run (SIGNOFF PASS)
     - +39.0 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 0 (global route)
     - 0
     - 4,876.0, 64.6%
     - :doc:`first_pass`
   * - formatter-signoff-6
     - report_formatter
     - two ECO rounds with the HB cells barred, GDS, whole sign-off run (SIGNOFF PASS)
     - +12.1 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0 (global route)
     - 0
     - 4,656.2, 63.6%
     - :doc:`first_pass`
   * - top-cts-6
     - telemetry_loop
     - tree in two register groups, trunk to the partitions, groups balanced (spread 12.6 ps at SS)
     - +64.5
     - 0
     - +6.0 (FF)
     - not read
     - none
     - not read
     - :doc:`top_clock`
   * - top-route-13
     - telemetry_loop
     - port and removal fixes, global route and repair (40 ps setup margin)
     - +41.2
     - 0
     - +13.5 (FF)
     - 0 (global route)
     - none
     - 7,678 cells
     - :doc:`top_clock`
   * - top-signoff-1
     - telemetry_loop
     - routed, one ECO round, GDS, whole sign-off run (SIGNOFF FAIL, 24 checks pass)
     - +31.9 (sign-off)
     - not read
     - -10.1 (FF, sign-off)
     - 0 (global route)
     - 0
     - 1,176.3
     - :doc:`top_clock`
   * - top-route-14
     - telemetry_loop
     - views with an 80 ps input transition limit, top from synthesis through global route (1,389 more buffers), detailed route and GDS; the repair ECO kept 208 router violations and was turned off
     - +67.5 (global route); +72.7 (sign-off, routed)
     - 0
     - +14.3 (FF, global route)
     - 0 (global route)
     - 0 (208 in the ECO's route)
     - 1,443.0 (global route)
     - :doc:`top_signoff_2`
   * - top-signoff-2
     - telemetry_loop
     - whole sign-off run on the routed top without the repair ECO (SIGNOFF FAIL, 25 checks pass)
     - +72.7 (sign-off)
     - not read
     - -7.5 (FF, sign-off); removal -11.0 (shift, FF)
     - 0 (global route)
     - 0
     - 1,309.7
     - :doc:`top_signoff_2`
   * - slice-signoff-5
     - aggregation_slice
     - whole sign-off run under the locked outline goal (SIGNOFF PASS, 28 checks)
     - +39.0 (sign-off)
     - not read
     - +14.2 (FF, sign-off)
     - not read
     - 0
     - 4,783.2
     - ``runs/signoff.csv``
   * - formatter-signoff-7
     - report_formatter
     - whole sign-off run under the locked outline goal (SIGNOFF PASS, 28 checks)
     - +12.1 (sign-off)
     - not read
     - +7.7 (FF, sign-off)
     - not read
     - 0
     - 4,570.7
     - ``runs/signoff.csv``
   * - top-route-15
     - telemetry_loop
     - ECO session with the global router's layers, clock groups by nearest centre, M6 at 0.26 fF/um in the global-route repair; one ECO round routed clean
     - +29.5 (sign-off)
     - not read
     - +0.1 (FF, sign-off)
     - 0 (global route)
     - 0
     - 1,324.7
     - :doc:`top_signoff_3`
   * - top-signoff-3
     - telemetry_loop
     - whole sign-off run on top-route-15 (SIGNOFF FAIL on two stale pending rows; electrical and IR open, 25 checks pass)
     - +29.5 (sign-off)
     - not read
     - +0.1 (FF, sign-off); removal +29.2 (shift, FF)
     - 0 (global route)
     - 0
     - 1,324.7
     - :doc:`top_signoff_3`
   * - top-route-16
     - telemetry_loop
     - global-route slew margin 40% and two ECO rounds; the ECO's route stuck at 410 clock-to-rail spacing violations after every net was routed afresh, so the run was dropped
     - not read
     - not read
     - not read
     - 0 (global route)
     - 410 (ECO)
     - not read
     - :doc:`top_signoff_3`
   * - slice-eco-1
     - aggregation_slice
     - functional ECO on the signed-off slice (``make eco``): 176 cells added, 0 moved, 18 removed
     - +21.7 (sign-off)
     - not read
     - +14.3 (FF, sign-off)
     - not read
     - 0
     - 4,799.3
     - ``runs/signoff.csv``
   * - top-route-17
     - telemetry_loop
     - repair ECO with drivers of long nets upsized on the extracted parasitics, in two rounds (21 added and 20 resized, then 5 added and 2 resized), both routed clean
     - +29.8 (sign-off)
     - not read
     - +2.4 (FF, sign-off)
     - 0 (global route)
     - 0
     - 1,327.0
     - :doc:`top_signoff_4`
   * - top-eco-1
     - telemetry_loop
     - ECO revision: top-route-17 read with the ECO slice's views and merged with its GDS; the repair ECO found its margins met but hold at FF (2.2 ps against 8), repaired nothing and routed clean with no cell changed
     - +29.8 (sign-off)
     - not read
     - +2.5 (FF, sign-off)
     - 0 (global route)
     - 0
     - 1,327.0
     - :doc:`top_signoff_4`
   * - release-1
     - every level, both revisions
     - ``make signoff`` from a clean checkout with an empty build folder (6e91826, continued on bfb6972 after the ECO stages' order was fixed), then ``signoff run --release`` at every level: every recorded figure reproduced; partitions pass under the release bars, the top fails there on its IR ``tool:`` item alone
     - +29.8 (top, sign-off)
     - not read
     - +2.4 (top, FF, sign-off)
     - 0 (global route)
     - 0
     - 1,327.0 (top)
     - :doc:`release_1_0`
   * - formatter-grt-2
     - report_formatter
     - release 1.1 flow: macro clocks fed by measured arrival through a buffer pair, gated groups balanced, hold cells made smaller at global route (2,469 cells, 86.9 um2)
     - -3.5
     - -11.5
     - +6.0 (FF)
     - 0 (global route)
     - not read
     - 4,223.8 (60.8%)
     - :doc:`release_1_1`
   * - slice-signoff-8
     - aggregation_slice
     - release 1.1 flow to sign-off: scan order after the tree, 6 ps hold margins, BUFx12f tree, repair ECO without the tree's spacing rule (40 nets, routed clean); SIGNOFF FAIL on ``record`` alone
     - +49.2 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 0 (global route)
     - 0
     - 4,301.8 (60.2%)
     - :doc:`release_1_1`
   * - release-trial-1
     - every level, both revisions
     - ``make -j3 signoff`` of 41f57e2 from an empty build folder, in one piece (233 minutes): formatter SIGNOFF PASS; slice FAIL on ``gatesim`` (time-out), ECO slice on ``frozen`` (names), top on ``clocks`` (port skew 59.5 ps) and ``levels``; own checks run after it: top scan shift and formatter clock report fail
     - +49.2 slice, +13.3 formatter, +52.9 top (sign-off)
     - 0
     - +6.0 slice, +5.9 formatter, +8.1 top (FF, sign-off)
     - 0 (global route)
     - 0
     - 4,301.8 (60.2%) slice, 4,157.3 (60.9%) formatter, 1,286.1 top
     - :doc:`release_1_1`
   * - top-cts-split-1
     - telemetry_loop
     - the trial's placed top, with register leaves over 40 ps cut at the tree stage (5 leaves, 20 buffers), to its final stage: port registers at most 46.4 ps (SS) and 38.0 ps (FF) from the mean on the kit's extraction, against 58.5 ps for the trial's top at the same stage; after its repair ECO (12 cells added, 10 resized, routed clean) sign-off's ``clocks``, ``slack`` and ``electrical`` pass (``--only``)
     - +47.2 (sign-off, after repair)
     - 0
     - +8.1 (FF, sign-off)
     - 0 (global route)
     - 0
     - not read
     - :doc:`release_1_1`
   * - formatter-eco-size-1
     - report_formatter
     - the trial's routed formatter through its repair ECO with the macro clock feeds sized where more than 20 ps off (one of 11 sized; 150 cells added in round 1, 147 in the trial): macro clocks -26.8 to +4.1 ps (SS) and -26.7 to +4.5 ps (FF) on the round's kit extraction, against -36.5 ps signed off in the trial; a first form, sizing every macro more than 5 ps off, took 236 hold cells where the trial took 130, and was dropped
     - +12.9 (round 1, kit extraction)
     - 0
     - -2.3 (FF, before round 2)
     - 0 (global route)
     - 0
     - 60.9% (``scripts/level_figures``)
     - :doc:`release_1_1`
   * - release-build-1
     - every level, both revisions
     - ``make -j3 signoff SIGNOFF_ARGS=--record`` of e8cae32 from an empty build folder, from 03:44 on 25 December 2026: all six sign-off runs finished (slice-signoff-10 and formatter-signoff-10 PASS, top-signoff-8 OPEN on the IR ``tool:`` row alone; slice-eco-signoff-6 and formatter-eco-signoff-4 PASS, top-eco-signoff-4 OPEN) and recorded the figures that f05e0f7 carries, the base revision's own checks passed, and slice-release-2, formatter-release-2 and formatter-eco-release-2 passed under the release bars; the machine was stopped at about 08:00, during the ECO revision's own checks, and its results were lost
     - +49.2 slice, +13.2 formatter, +69.3 top (sign-off)
     - 0
     - +6.0 slice, +5.9 formatter, +8.2 top (FF, sign-off)
     - 0 (global route)
     - 0
     - 60.2% slice, 60.9% formatter
     - :doc:`release_1_1`
   * - release-1-1
     - every level, both revisions
     - release 1.1's build: ``make -j3 signoff SIGNOFF_ARGS=--record`` of f05e0f7 from an empty build folder, in one piece (433 minutes, exit 0), and ``signoff run --release`` at every level: all six sign-off runs as recorded before (slice, formatter and ECO slice PASS, both tops OPEN on the IR ``tool:`` row alone), own checks of both revisions and the verdict gate PASS, ``runs/signoff.csv`` unchanged; under the release bars the partitions pass in both revisions and both tops fail on their IR ``tool:`` item alone, 29 checks passing
     - +49.2 slice, +13.2 formatter, +69.3 top (sign-off)
     - 0
     - +6.0 slice, +5.9 formatter, +8.2 top (FF, sign-off)
     - 0 (global route)
     - 0
     - 60.2% slice, 60.3% ECO slice, 60.9% formatter
     - :doc:`release_1_1`
