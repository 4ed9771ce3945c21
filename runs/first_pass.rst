First full pass: every level to GDS and a whole sign-off run
============================================================

Every level was rebuilt from an empty build folder with the flow of commit bf68daa and the later flow commits named below: synthesis, floorplan, placement, scan, clock tree, global and detailed routing, fill, the final stage and GDS, sign-off's timing of the routed level, the repair ECO on that database with sign-off's parasitics, the final stage and GDS again on the repaired database, and the timing views for the level above, one corner to a session. Each level then had a whole ``signoff run ... --record``. The RTL is that of commit 2294368 at every level.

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
     - see below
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
     - see below
   * - top-route-1
     - telemetry_loop
     - synthesis to GDS with the partitions' views of slice-eco-2 and formatter-eco-4, 8 threads
     - see below
   * - top-signoff-1
     - telemetry_loop
     - whole ``signoff run``
     - see below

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

Both partitions are placed above the planned 56%: the outlines were sized from the first synthesis, and scan, the clock tree and repair added area since. At the present core-to-die margin (1.08 um on each side), 56% gives a slice die of about 11,960 um2 (now 11,495) and a formatter die of about 16,710 um2 (now 16,018). Taps, the tree, hold buffers and the ECO add 6 points between placement and the routed database at both partitions.

Formatter clock tree
--------------------

The formatter is 285 um wide and 56 um high. Its stock tree left leaves of one slice buffer's gated clock 64 um long along the port edge, at 133 ps of slew at TT. Smaller clusters did not change that leaf (formatter-route-2), since the gated tree under that clock gate gets no clusters. Cutting register leaves after the tree, before timing repair and routing (``flow/report_formatter/post_cts.tcl``), brought the worst register clock slew to 64.5 ps at TT on 8 pins before the ECO, and the ECO's cut of three more leaves cleared the rest (formatter-signoff-2).

Cutting nets inside the tree in the ECO, which drive only buffers, moved so many arrivals that hundreds of hold buffers followed (formatter-eco-2, and formatter-eco-1 before it). The ECO now cuts register leaves only.

Formatter misses after the ECO
------------------------------

- Setup, 63.7 ps short at SS on three clock-gate enables (``cfg_tpl_valid`` to ``u_packer.g_staging[15].u_word_gate.u_icg/ENA``). The ECO's ``repair_design`` ran with the cell list of the hold repair, which allows the HB delay cells, and put ``HB1xp67`` cells on long wires as repeaters (``wire9331`` to ``wire9335``): one of them takes 127 ps at 243 ps of slew on this path. The same cells break the slew limit on 4 pins and the capacitance limit on one. The fix is to bar the HB cells in the ECO's ``repair_design`` and setup repair and free them for the hold repair only; it changes the ECO of every level, and was not run in this pass.
- Hold, 14.6 ps short at SS and 4.7 ps at FF on one input port path (``ev3_data[111]`` to ``g_slice[3].u_buffer.skid_q[111]``), whose capture clock arrives 55 ps after the port's reference register; the second round's hold buffers on that path lost their margin once rerouted.
