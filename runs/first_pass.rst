First full pass: every level to GDS and a whole sign-off run
============================================================

Every level was rebuilt from an empty build folder with the flow of commit bf68daa and the later flow commits named below: synthesis, floorplan, placement, scan, clock tree, global and detailed routing, fill, the final stage and GDS, sign-off's timing of the routed level, the repair ECO on that database with sign-off's parasitics, the final stage and GDS again on the repaired database, and the timing views for the level above, one corner to a session. Each level then had a whole ``signoff run ... --record``. The RTL is that of commit 2294368 at every level. The partitions' last repair is that of commit 4bea84e (last section).

Runs, in order
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Result
   * - slice-route-2
     - aggregation_slice
     - synthesis to GDS, 8 threads
     - 33,269 cells at the final stage; global route setup +45.0 ps, hold +5.9 ps (FF), no overflow; record loop +51.2 ps setup at SS
   * - slice-eco-2
     - aggregation_slice
     - repair ECO, register clock leaves only
     - no clock leaf over 55 ps; 4 slew buffers, 2 hold buffers, 12 nets rerouted, no router violation; setup +20.2 ps (SS), hold +14.2 ps (FF) on the ECO's own extraction
   * - slice-signoff-2
     - aggregation_slice
     - whole ``signoff run``, on the database of an earlier ECO that also cut five clock nets inside the tree
     - 27 checks passed; gatesim failed only because the pending row of the silence run had nothing left to excuse (the run passes at gate level within twice the time-out); IR at the planned feed points passed
   * - slice-signoff-3
     - aggregation_slice
     - whole ``signoff run`` on the slice-eco-2 database
     - SIGNOFF PASS, 28 checks; setup +20.2 ps, hold +14.2 ps, clock slew 29.8 ps at TT, IR 0.60% (VDD) and 0.72% (VSS) at the planned feed points, power 29.3 mW at TT
   * - formatter-route-2
     - report_formatter
     - clock tree with clusters of at most 20 um and 16 sinks, to GDS
     - sign-off's timing before the ECO: clock slew 133 ps at TT (31 pins, limit 60), unchanged from formatter-signoff-1; the gated tree of one slice buffer has no clusters
   * - formatter-eco-2
     - report_formatter
     - repair ECO cutting every clock net over 55 ps
     - stopped: 22 nets cut (48 buffers), most of them inside the tree, then 688 hold buffers and 1,541 nets to reroute
   * - formatter-route-3
     - report_formatter
     - register leaves over 40 ps of placement slew cut after the tree (10 leaves, 26 buffers), to GDS
     - global route setup +1.9 ps, hold +9.4 ps, no overflow; sign-off's timing before the ECO: clock slew 64.5 ps at TT (8 pins), setup -9.0 ps on one endpoint, hold met, 15 slew pins
   * - formatter-eco-3
     - report_formatter
     - repair ECO, register clock leaves only, first round
     - 3 leaves cut (5 buffers), 23 slew buffers, 79 hold buffers, 243 nets rerouted, no router violation; on its own extraction setup -63.2 ps (SS), hold -20.4 ps (FF)
   * - formatter-eco-4
     - report_formatter
     - second round on the first round's database and extraction
     - 23 hold buffers, 61 nets rerouted; setup -61.0 ps (SS), hold -13.1 ps (SS) and -4.5 ps (FF)
   * - formatter-signoff-2
     - report_formatter
     - whole ``signoff run`` on the formatter-eco-4 database
     - 24 checks pass; slack, electrical and gatesim fail (listed below); clock slew 52.2 ps at TT, IR 0.87% and 0.80%, power 37.7 mW, DRC, LVS and routing clean
   * - formatter-signoff-3
     - report_formatter
     - whole ``signoff run`` on the same database, after the checker's fix (see the last section)
     - SIGNOFF OPEN: 25 checks pass, gate-level simulation 18 of 18 among them; slack and electrical fail as in formatter-signoff-2 and are listed in signoff/pending
   * - top-route-1
     - telemetry_loop
     - synthesis to global route with the views of slice-eco-2 and formatter-eco-4, 8 threads
     - placement -67 ps, tree -76 ps (scan-in ports) with 1,051 hold buffers; the stock hold repair at global route stalled at -60 ps after 790 buffers and was stopped
   * - top-route-2
     - telemetry_loop
     - global route, stock repair skipped, the partitions' repair after it
     - its hold repair stalled on the same path at -100 ps; stopped
   * - top-route-3
     - telemetry_loop
     - global route with no repair
     - setup -205 ps: unbuffered configuration nets round the slices reach 1.9 ns of slew at the slices' pins
   * - top-route-4
     - telemetry_loop
     - global route with slew and setup repair, no hold repair
     - no overflow; setup -119.0 ps at SS, on scan-in ports only among the worst three; hold -99.7 ps at FF; held back from detailed routing

Areas and utilization
---------------------

Placed figures are from the flow's placement report (cells without taps, macros apart); routed figures from the report of the repaired database. The flow counts utilization as cell and macro area over the core without taps; sign-off's count with taps is higher.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cell area (um2)
     - Macro area (um2)
     - Core now (um2)
     - Placed utilization
     - Routed cell area, utilization
     - Core at 56% placed (um2)
   * - aggregation_slice
     - 4,182.1
     - 2,247.2
     - 11,034.1
     - 58.3%
     - 4,875.1 (4,785.3 in sign-off's count), 64.5%
     - 11,480.9
   * - report_formatter
     - 3,856.9
     - 5,072.6
     - 15,285.7
     - 58.4%
     - 4,657.1, 63.7%
     - 15,945.5

Both partitions are placed above the planned 56%: the outlines were sized from the first synthesis, and scan, the clock tree and repair added area since. At the present aspect ratios and core-to-die margin (1.08 um on each side), 56% gives a slice die of about 11,951 um2 (now 11,495) and a formatter die of about 16,694 um2 (now 16,018). Taps, the tree, hold buffers and the ECO add 6 points between placement and the routed database at both partitions.

Formatter clock tree
--------------------

The formatter is 285 um wide and 56 um high. Its stock tree left leaves of one slice buffer's gated clock 64 um long along the port edge, at 133 ps of slew at TT. Smaller clusters did not change that leaf (formatter-route-2), since the gated tree under that clock gate gets no clusters. Cutting register leaves after the tree, before timing repair and routing (``flow/report_formatter/post_cts.tcl``), brought the worst register clock slew to 64.5 ps at TT on 8 pins before the ECO, and the ECO's cut of three more leaves cleared the rest (formatter-signoff-2).

Cutting nets inside the tree in the ECO, which drive only buffers, moved so many arrivals that hundreds of hold buffers followed (formatter-eco-2, and formatter-eco-1 before it). The ECO now cuts register leaves only.

Formatter misses after the ECO
------------------------------

- Setup, 63.7 ps short at SS on three clock-gate enables (``cfg_tpl_valid`` to ``u_packer.g_staging[15].u_word_gate.u_icg/ENA``). The ECO's ``repair_design`` ran with the cell list of the hold repair, which allows the HB delay cells, and put ``HB1xp67`` cells on long wires as repeaters (``wire9331`` to ``wire9335``): one of them takes 127 ps at 243 ps of slew on this path. The same cells break the slew limit on 4 pins and the capacitance limit on one. The fix is to bar the HB cells in the ECO's ``repair_design`` and setup repair and free them for the hold repair only; it changes the ECO of every level, and was not run in this pass.
- Hold, 14.6 ps short at SS and 4.7 ps at FF on one input port path (``ev3_data[111]`` to ``g_slice[3].u_buffer.skid_q[111]``), whose capture clock arrives 55 ps after the port's reference register; the second round's hold buffers on that path lost their margin once rerouted.

Top level
---------

The top is placed with the partitions' abstracts and timing views, its tree is built against the insertion delay that the views state (211 to 254 ps for the slice at SS), and it is routed globally with no overflow (run top-route-4). It is held back from detailed routing:

- Hold, -99.7 ps at FF, between the top's own registers (``u_drops.sum[0]`` to ``u_evictions.sum[1]``, ``u_reports.pulse_held[3]``, ``g_builder[1].u_builder.ready``), on functional and shift paths alike. The tree builder matched the partitions' insertion delay with chains of up to 13 delay buffers ahead of the top's registers: insertion 620 ps at SS and 395 ps at FF, with 113.6 ps of skew at SS and 87.4 ps at FF among the top's registers (``scripts/clock_report`` on the tree database). The stock hold repair stalls on these paths. The plan's trunk up the channel between slices 1 and 2, balanced against each partition's insertion delay, is not built yet; that is the fix.
- Setup, -119.0 ps at SS, on scan-in ports far from the slices that they feed (``scan_in[11]`` to ``u_slice2/scan_in[1]``, 389 ps of slew at the slice's pin). These paths shift at 10 ns in sign-off's shift mode, but the flow times them at the functional clock. The scan ports belong beside the channel of the slice that they feed.

The trunk was built, the scan ports' constraints changed and the top routed and signed off in a later pass, recorded in :doc:`top_clock`.

At the tree, the partitions' clock pins lie from -43.8 to +18.9 ps of the top registers' mean at SS. The placed top passes the scan shift simulation of its chains and the channel check (widest channel 9.91 um, limit 10 um); its SLVT share is 6.1%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - aggregation_slice (repaired)
     - report_formatter (repaired)
     - telemetry_loop (placed, tree)
   * - scan shift through every chain
     - pass
     - pass
     - pass (placed)
   * - utilization (56%, 5 points)
     - 64.5%, fail
     - 63.7%, fail
     - 74.1%, partitions counted as macros
   * - SLVT share (at most 28%)
     - 11.4%
     - 3.3%
     - 6.1%
   * - channels (at most 10 um)
     -
     -
     - 9.86 to 9.91 um, pass
   * - insertion / skew at SS
     - 255.4 / 32.5 ps
     - 364.2 / 97.1 ps
     - 620.3 / 113.6 ps
   * - insertion / skew at FF
     - 161.2 / 34.1 ps
     - 239.2 / 77.4 ps
     - 395.1 / 87.4 ps
   * - macro clocks from the register mean, SS
     - +12.0 to +29.5 ps, pass
     - -32.3 to +32.6 ps, fail
     -
   * - hold buffers (by name)
     - 4,093
     - 5,290
     - 1,051 (tree stage)

Flat timing across the hierarchy was not run in this pass, since the top had no routed netlist or parasitics; it was run in the later pass (:doc:`top_clock`).

Formatter gate-level simulation
-------------------------------

In formatter-signoff-2, 5 of the 9 top-bench runs failed at gate level, on the synthesized and the final netlist alike, from every random start of the registers and memories and never from all ones: the header checksum disagreed (loopback, cycle 3989, collector 3: expected 5071, got d51d). The same runs passed on RTL, and equivalence passed. The formatter keeps each template row's sum in the row's unsent low bits, written with the row. A row never written since power-up holds random words and a random sum, which disagree; all-ones words and sum both count as zero in ones' complement, and agree. These runs send packets to collectors whose templates they never write, and the specification leaves such templates undefined (*Telemetry loop interface*, Templates), so the header checksum of such a packet is undefined as well, and the checker was wrong to judge it.

The checker now judges the header checksum once the collector's template row has been written at least once, and not for a header that may still carry a row never written (a first write not yet settled). The template comparison is unchanged. With that checker, ``signoff run signoff/report_formatter.toml --only bench,gatesim`` passed every gate-level run on both netlists (run formatter-gatesim-1), and the benches, coverage and mutants of the formatter and the top were run again (runs formatter-function-1 and top-function-1).

A whole run on the same database after the fix (formatter-signoff-3) passed 25 checks and left slack and electrical open, both listed in signoff/pending: ``SIGNOFF OPEN``.

The top's tree was also built once with ``-balance_levels`` (run top-cts-2): this OpenROAD reports the flag obsolete (CTS-0132), and the tree and the global route came out as in top-route-4.

Repair ECO with the HB cells barred
-----------------------------------

The ECO's ``repair_design`` and setup repair now run with the HB delay cells barred, and the hold repair alone may use them. Both partitions were repaired again from their routed databases (the flow before the ECO unchanged):

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - slice-eco-3
     - one round
     - 4 slew buffers, 2 hold buffers, 12 nets rerouted, no router violation; setup +27.0 ps (SS), hold +14.2 ps (FF) on the ECO's own extraction
   * - slice-signoff-4
     - whole ``signoff run``
     - SIGNOFF PASS, 28 checks; setup +39.0 ps, hold +14.2 ps, power 29.3 mW at TT
   * - formatter-eco-5
     - first round
     - 3 leaves cut (5 buffers), 16 slew buffers, 80 hold buffers, no router violation; setup +12.2 ps (SS), hold -19.6 ps (FF)
   * - formatter-eco-6
     - second round
     - 14 hold buffers, 2 slew buffers, no router violation; setup +13.3 ps (SS), hold +7.9 ps (FF)
   * - formatter-signoff-4
     - whole ``signoff run``
     - slack and electrical pass; DRC and LVS failed on a GDS streamed from the DEF of the run before: the repaired level's final report and GDS steps had run side by side under ``make -j2`` (3,042 wires and 308 cells missing from the GDS). The GDS was streamed again, and the flow now runs one ORFS step at a time.
   * - formatter-signoff-5
     - whole ``signoff run`` with the GDS streamed again
     - every check passes; the run fails only on the three pending rows under which nothing fails any more, which were removed
   * - formatter-signoff-6
     - whole ``signoff run``
     - SIGNOFF PASS, 27 checks; setup +12.1 ps, hold +7.7 ps, clock slew 49.3 ps at TT, IR 0.87% (VDD) and 0.80% (VSS), power 37.7 mW at TT

The repaired slice has 4,876.0 um2 of cells (64.6%) and the formatter 4,656.2 um2 (63.6%), from the flow's report of each repaired database. The own clock report, scan shift and level figures of the formatter above are from the database of formatter-signoff-2 and were not run again on this one.
