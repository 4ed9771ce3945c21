Top level: slew on the long nets over the slices, and the ECO revision
======================================================================

Run top-signoff-3 left the routed top with 6 pins over the 320 ps slew limit at SS (up to 358.9 ps) and the IR ``tool:`` row open. This record covers the cause of those pins, the runs that closed them (top-route-17, with its checks top-signoff-4 and top-signoff-5), the partitions' sign-off runs again on regenerated files, and the top's ECO revision (top-eco-1, top-eco-signoff-1).

Slew on the long nets
---------------------

The 6 pins are inputs of BUFx2 placement buffers at x = 314.7 um, each fed by a BUFx3 (one BUFx2) at x = 208 to 215 um, about 106 um away, across a slice. Every net has one load and 31 to 47 fF of wire. A probe on the routed database with sign-off's SS extraction, one corner loaded, gave the driver's output slew and its load's:

.. list-table::
   :header-rows: 1

   * - Driver
     - As routed
     - BUFx4f
     - BUFx6f
     - BUFx12f
   * - ``place4863`` (BUFx3)
     - 208.6 / 358.9 ps
     - 156.3 / 329.2 ps
     - 99.3 / 301.9 ps
     - 25.2 / 276.0 ps
   * - ``place4566`` (BUFx3)
     - 193.7 / 351.5 ps
     - 144.0 / 324.6 ps
     - 90.4 / 300.0 ps
     - 21.3 / 276.4 ps
   * - ``wire7565`` (BUFx2)
     - 177.1 / 341.4 ps
     - 96.8 / 302.4 ps
     - 48.3 / 284.8 ps
     - 13.6 / 268.2 ps

About 250 ps of each load's slew comes from the wire itself, so only a stronger driver serves: no buffer can stand halfway, over the slice. The flow's own extraction and sign-off's agree on these nets (the SPEF files are the same, and the probe read 358.9 ps with either). The repair ECO counted 11 slew violations on that extraction before it started, but its ``repair_design`` judged the nets on the global router's estimate, which read them under the limit, and left them.

The repair ECO (``flow/eco_repair.tcl``) now has a step that a level's setup hook asks for: on the extracted parasitics, before the global router's estimate replaces them, every driver whose loads see more than the limit less 10% is tried at each larger buffer or inverter of its kind with the net's extracted wire, and takes the first that brings its loads under 288 ps, or the largest. The top's hook sets the limit at 320 ps. The choice is applied once the incremental global route follows the changes, so the resized cells are legalised and their nets rerouted with the rest. Drivers that are no buffer or inverter (partition pins, registers, logic gates) are named in the log (FLW-0518) and left to ``repair_design``. The ECO's report now also counts slew and capacitance violations on its final extraction.

Run top-route-17 (the repair stage again on the routed top of top-route-15): the first round upsized 20 drivers (4 output-port buffers, 16 channel buffers) and routed clean (21 cells added, 20 resized). Sign-off (top-signoff-4) found 1 pin left, ``place5323/A`` at 341.5 ps: its driver ``wire7563`` was a BUFx2 that the round's own ``repair_design`` had added on a long net, judged on the estimate. The top now runs two repair rounds; the second read the first round's extraction, upsized ``wire7563`` to BUFx6f (279.2 ps on the extracted wire) and one more channel buffer, and routed 14 nets clean (5 cells added, 2 resized).

Partitions signed off again
---------------------------

Renewing the repair script's key rebuilt the slice's repair stage once in this session. Its database is the same as the signed-off one (the DEF written from both is identical), but its GDS was written anew, and sign-off's ``levels`` check at the top failed on it (top-signoff-4: no run of its own has judged this GDS). The slice was signed off again on it (slice-signoff-6, SIGNOFF PASS), and so was the ECO slice (slice-eco-signoff-3). The ECO layout stage had keyed on sign-off's slice parasitics by content, and each sign-off run writes their ``*DATE`` line anew, so a sign-off run of the base reran the ECO's placement and route; its key now leaves that line out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-5
   * - repair ECO
     - one round, 22 cells added
     - two rounds: 21 added and 20 resized, then 5 added and 2 resized
   * - slew over 320 ps, SS
     - 6 pins, up to 358.9 ps
     - 0 pins (electrical passes, 13 items)
   * - setup, SS
     - +29.5 ps
     - +29.8 ps
   * - hold, FF
     - +0.1 ps
     - +2.4 ps
   * - verdict
     - FAIL (stale pending rows; electrical and IR open)
     - OPEN: 28 checks pass, DRC and LVS among them; only the IR ``tool:`` row is open (3.71% VDD, 6.71% VSS as the command lumps the partitions; the project's stand-in reads 1.24% and 1.30%)

The ECO revision of the top
---------------------------

``make top-eco`` (run top-eco-1) read the routed and repaired top of top-route-17 with the ECO slice's views and merged the ECO slice's GDS. Its repair session, on the base's extraction with the ECO views, read setup +29.6 ps at SS, hold +2.2 ps at FF and no slew or capacitance violation; the hold repair, judged on the global router's estimate, found nothing to mend, so no cell was added, resized or moved, no net was rerouted, and the detailed route (111 markers in its first passes, then 0) and fill left the database as it was. The top's netlist and layout are therefore the base's in both revisions; only the slices' views and layout differ.

Sign-off runs at this commit
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level and revision
     - Verdict
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - slice-signoff-6
     - aggregation_slice, base
     - PASS, 28 checks
     - +39.0 ps
     - +43.4 ps
     - +223.2 ps
     - +14.2 ps
   * - formatter-signoff-7
     - report_formatter, base
     - PASS, 28 checks
     - +12.1 ps
     - +10.0 ps
     - +181.6 ps
     - +7.7 ps
   * - top-signoff-5
     - telemetry_loop, base
     - OPEN, 28 checks pass; IR ``tool:`` row open
     - +29.8 ps
     - +25.4 ps
     - +246.8 ps
     - +2.4 ps
   * - slice-eco-signoff-3
     - aggregation_slice, ECO
     - PASS, 29 checks (frozen layout and the 200-cell goal among them)
     - +21.7 ps
     - +43.3 ps
     - +223.0 ps
     - +14.3 ps
   * - formatter-eco-signoff-1
     - report_formatter, ECO (the base formatter)
     - PASS, 28 checks
     - +12.1 ps
     - +10.0 ps
     - +181.6 ps
     - +7.7 ps
   * - top-eco-signoff-1
     - telemetry_loop, ECO
     - OPEN, 28 checks pass; IR ``tool:`` row open
     - +29.8 ps
     - +25.7 ps
     - +246.9 ps
     - +2.5 ps

Slack is the worst over both modes, from each run's timing at that corner. The project's own checks on the final databases of both revisions (``make own-layout-checks``, with ``OWN_VARIANT=eco`` for the ECO revision):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - flat timing, ``func``: setup SS, hold SS, hold FF
     - +14.1, +25.0, +5.8 ps
     - +14.5, +25.0, +6.4 ps
   * - flat timing, ``shift``: setup SS, hold SS, hold FF
     - +924.7, +32.7, +8.9 ps
     - +924.7, +32.7, +8.9 ps
   * - top IR with the partitions' power spread over their straps, VDD / VSS
     - 1.24% / 1.30%
     - 1.24% / 1.30%
   * - scan shift through every chain, scan capture proof
     - pass at every level
     - pass at every level
   * - clock report
     - slice and top pass; the formatter's macro clocks lie up to 32.6 ps from its register mean (open)
     - the same
   * - level figures
     - top passes; routed partitions at 64.6% and 63.6% against 56% within 5 points (open)
     - slice 64.7%, formatter 63.6% (open)

Flat setup in ``func`` binds on the path from the input port ``eg0_valid`` to builder 0's word clock gate (+14.1 ps), the endpoint of the top's own worst setup path, which sign-off reads at +29.8 ps; the 15.7 ps between the two readings was not traced here. It meets the limit in both revisions.

Two trial runs under the release bars (``signoff run --release``, not recorded), on the same databases: report_formatter passes 29 checks. telemetry_loop fails only ``ir``, with 29 checks passing, since under those bars its ``tool:`` row is an open item that fails.
