Top level: repair ECO routed clean, clock groups by place, strip slew
=====================================================================

The routed top of run top-signoff-2 had gone to sign-off without its repair ECO, whose detailed route kept 208 violations, and sign-off listed clock slew, hold, removal and slew misses that the ECO is there to mend. This record covers the cause of the router violations, the clock grouping, the slew on the builder strip's long nets, and the runs that followed. The partitions are those of runs slice-signoff-4 and formatter-signoff-6.

Router violations of the repair ECO
-----------------------------------

The markers of the ECO's last route (top-route-14) were read by rule, layer and net:

.. list-table::
   :header-rows: 1

   * - Rule and layer
     - Between
     - Markers
   * - Metal spacing, M2
     - clock net and rail
     - 110
   * - Metal spacing, M1
     - clock net and rail
     - 50
   * - Metal spacing, M1 and M2
     - clock net and signal net
     - 27
   * - Metal spacing, M2
     - two clock nets
     - 4
   * - Other (end of line, cut spacing, shorts, M3 spacing)
     - mostly signal nets
     - 17

The clock nets were the register block's gated clocks, the leaves of both register groups and the trunk's delay nets, 27 nm from an M2 rail (a double-spacing rule on a wire beside the rail). Along x, 98 of the 208 markers lay between 100 and 110 um, in the channel between slices 0 and 1, not in the builder strip. The router reached 208 after its third pass and kept exactly that count for the remaining 60 passes, and its first attempt had stopped with DRT-1231 on ``g_builder[2].u_builder.rpt_data[39]`` (SI).

Crowding was measured as cell area over free row area (fillers, decaps and taps left out) in 10 um bins, on the routed database and on the ECO's: the builder strip reads at most 36% and 39%, and the channel between slices 0 and 1 at most 70% and 75% (at y 120 to 140 um, where the APB registers stand), and under 26% where most markers lay. Crowding is not the cause.

Two probes then took the routed database of top-route-14 without any ECO cell, destroyed the wires of the clock nets named in the markers and routed them again, in a session set up as the ECO's was. Without the platform's global-route settings the router stopped in its third pass with DRT-1231 on the same SI pin (281 and 72 violations after the first two). With ``$FASTROUTE_TCL`` sourced first (clock nets on M4 to M7, a layer adjustment of 0.25), the same nets routed clean (337, 28, 16, 5, 5, 0). These settings live in the session, not in the database: every flow stage sets them again, and the ECO session did not, so its rerouted clock nets took M2 and M3 beside the rails.

The top's repair session now sources ``flow/telemetry_loop/eco_setup.tcl`` through a hook of ``flow/eco_repair.tcl``. It sets the global router's layers and sets up the shift-mode removal check at the reset synchronizers as ``pre_grt.tcl`` does, so that the repair covers it on the routed clock arrivals. The partitions' repair rounds routed clean without these settings and keep their signed-off databases (the hook is empty for them, so their stage keys were renewed and their stamps touched, with no output changed). In run top-route-15 the ECO rerouted 42 nets, the router went from 937 to 216, 214, 6 and 3 violations and then to 0, and 22 cells were added.

Clock groups by place
---------------------

The top's registers were grouped by height alone: below the slices' lower edge they joined the south group, above it the north group. The channel between slices 0 and 1 reaches down to the builder strip, so builder 0's registers at its mouth (y = 18.1 um) and the clock gate of its report word joined the north group, on a leaf 120 um long. ``flow/telemetry_loop/pre_cts.tcl`` now starts from that split and moves each register to the nearer group centre until none changes (8 moved in the first round, none in the second). The groups' mean arrivals, which the trunk is balanced against, are taken from the tree that drives each register rather than from its height (``clock_balance.tcl``).

Slew on the builder strip
-------------------------

The 72 slew pins of top-signoff-2 were inputs of placement buffers that stand in the channels at mid-height, one channel apart. No layer over a slice runs east to west, so each such net goes down its channel on M5, along the builder strip on M6 and up the next channel, about 200 um. Sign-off's extraction gives these M6 runs 0.22 to 0.27 fF/um, beside many parallel nets at minimum pitch, against the platform's 0.176 fF/um that the repair estimated with. The top's own global-route repair (``grt_balance.tcl``, in place of ``flow/route_repair.tcl``) estimates M6 at 0.26 fF/um. In top-route-15, with a slew margin of 15%, sign-off still found 6 pins over the limit, up to 358.9 ps; two of those nets read 240 and 267 ps on global-route parasitics. The repair now aims 40% below the limit (run top-route-16).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - top-signoff-3
   * - ECO
     - off (208 router violations)
     - one round, 0 violations
   * - setup, SS
     - +72.7 ps
     - +29.5 ps (``eg0_valid`` to builder 0's word clock gate)
   * - hold, FF
     - -7.5 ps
     - +0.1 ps (a shift path inside builder 3)
   * - removal, shift, FF
     - -11.0 ps
     - +29.2 ps
   * - clock slew, TT
     - 131.7 ps on 6 pins
     - 36.2 ps, 0 of 1,410 pins over
   * - slew over 320 ps, SS
     - 72 pins, up to 452.5 ps
     - 6 pins, up to 358.9 ps
   * - verdict
     - FAIL, 25 checks pass
     - FAIL on stale pending rows for slack and clocks, which now pass, with electrical and the IR ``tool:`` row open; 25 checks pass, DRC and LVS among them
