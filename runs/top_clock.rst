Top level: clock trunk, global and detailed routing
==================================================

The first pass held the top at global route (run top-route-4, :doc:`first_pass`): its tree balanced the partitions' clock pins against their views' insertion delay with chains of up to 13 delay buffers in front of the top's own registers, whose skew was then 113.6 ps at SS, and hold missed by 99.7 ps at FF; scan-in ports far from their slices missed setup by 119 ps. This record covers the runs that rebuilt the top's clock tree as planned and took the top through detailed routing. The partitions are those of runs slice-signoff-4 and formatter-signoff-6, unchanged; their views were written again with the mean clock arrival of their registers at each corner (slice 230.2 ps at SS and 151.9 ps at FF, formatter 329.1 and 225.5 ps, on their final extraction). Flow of commits 38e4cd8 to the commit that adds this record; 8 threads for the top.

The tree
--------

- Before the tree is built (``flow/telemetry_loop/pre_cts.tcl``), the partitions' clock pins leave the ``clk`` net, and the top's registers are split into two groups, each behind a driver of its own: the builder strip below the slices (``top_clock_south``, beside the ``clk`` pin) and the north-west corner with the channel between slices 0 and 1 (``top_clock_north``). The tree builder then builds a tree for each group and for each clock gate behind them.
- After the tree (``flow/telemetry_loop/post_cts.tcl``), a trunk of BUFx12f repeaters at 50 um runs from the ``clk`` pin up the channel between slices 1 and 2 to the channel below the formatter. Branches run from there to a leaf driver 1.5 um outside each partition's clock pin and to the north group's driver.
- Each group's mean clock arrival is measured at SS and FF: for the top's groups the mean of their registers, for a partition its pin's arrival plus the mean that its views record. Every group more than half a buffer step earlier than the latest gets a BUFx4 ahead of its driver, round by round, until none does (``flow/telemetry_loop/clock_balance.tcl``). Port budgets count from each level's mean arrival, so once the means agree the partitions' port budgets hold at the top.

Scan ports
----------

The specification budgets the scan ports at 4 ns in ``shift`` only, and places them on the west edge. The flow and ``func`` constraints no longer check their setup at the functional clock (their hold stays checked): with ``scan_en`` at 0, ``scan_in`` reaches no register and no partition pin other than the partitions' ``scan_in``. ``scripts/scan_capture_check`` proves this on each level's netlist: Yosys reads the netlist with the cells' Liberty functions, ties ``scan_en`` and ``test_mode`` to 0, propagates the constants and resynthesizes the logic, and the forward cone of every ``scan_in`` bit is traced. It passed on the final databases of the slice and the formatter (4 register pins reached with ``scan_en`` free, none with it at 0) and on the top's tree database (22 bits reach 2 of the top's register pins and 20 partition ``scan_in`` pins with ``scan_en`` free; with it at 0, only the 20 partition pins, whose partitions see ``scan_en`` and ``test_mode`` at 0). It fails, as it must, on ``tests/cases/scan_capture_bad.v``, where one scan flop's enable is tied high (``make scan-capture-cases``, in CI).

Runs, in order
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - top-cts-5
     - from synthesis (new flow constraints) through the tree: one tree for all the top's registers, then the trunk, balanced on placement parasitics
     - groups within -10.6 to +12.4 ps of the top's mean at SS and FF; top registers 479.4 to 613.3 ps at SS (mean 516.6); 41 hold buffers at the tree stage against 1,051 in top-cts-4; setup +53.7 ps, hold +6.0 ps after the tree
   * - top-route-5
     - global route and repair on top-cts-5
     - setup -48.7 ps, hold -22.6 ps (FF), no overflow. On global-route parasitics the top's registers arrived about 100 ps after the partitions' (register means about 630 ps at SS against 517 to 540 ps), and the builder strip's registers spread from 566 to 837 ps: the one tree over both register groups ran its wires round the slices
   * - top-cts-6
     - two register groups with a driver each, then the trunk, balanced on placement parasitics
     - spread of the seven group means 12.6 ps at SS and 33.1 ps at FF; top registers 533.5 to 596.3 ps at SS (mean 549.0); 130 hold buffers at the tree stage; setup +64.5 ps, hold +6.0 ps after the tree
   * - top-route-6 to top-route-8
     - global route with the groups balanced again on global-route parasitics
     - stopped: a crash in ``global_route -end_incremental`` without a start (script fault), then the arrival measurement missing from the stage's written constraints (script fault), then a balance whose target rose with each overshoot and ran away (fixed: the target is the latest group as first measured)
   * - top-route-9
     - the same with the fixed target
     - the balance took the spread from 24.8 to 16.1 ps at SS (FF 29.0 to 30.1 ps) in one round, and the repair after it then stopped with EST-0104 (inconsistent parasitics state) in a second incremental route session. The balance at global route was dropped
   * - top-route-10
     - global route, then slew, setup and hold repair on its parasitics (``flow/route_repair.tcl``), the balance reported only
     - setup +5.5 ps, hold +10.0 ps (FF), +12.6 ps (SS), no overflow; group means within 24.8 ps at SS (541.0 to 565.8 ps) and 29.0 ps at FF (339.6 to 368.7 ps); 7,441 cells, cell area 1,274.2 um2
   * - top-route-11
     - detailed route, fill, final stage and GDS of top-route-10 (the partitions' signed-off GDS merged: the first try stopped at the merge, which had no partition layouts, fixed by naming them in the top's configuration), then sign-off's timing of the routed top
     - no router violation; sign-off's timing before the repair ECO: setup -33.5 ps at SS (a configuration net across the die to ``u_slice3/cfg_floor[72]``), hold -18.6 ps at FF on two input ports, removal -117 ps in ``shift`` at the reset synchronizers, clock slew 132.4 ps at TT on 3 pins of one builder's gated tree, 54 slew pins over 320 ps at SS, ``scan_in[1]`` without a port buffer, and no parasitics on the four nets of the two scan-out port buffers, whose names carry brackets (``scan_out[0]_buffer``). The repair ECO was stopped, since the fixes belong before the route
   * - top-route-12
     - the scan-out buffers renamed, bare input ports buffered and the removal check repaired inside the repair's incremental global-route session
     - stopped with EST-0104 (inconsistent parasitics state) in the repair
   * - top-route-13
     - the same edits before the global route (``flow/telemetry_loop/pre_grt.tcl``: 2 buffers renamed, port buffers on ``scan_in[0]`` and ``scan_in[1]``, 283 hold buffers with the removal check on placement parasitics), global route, repair with 40 ps of setup margin
     - setup +41.2 ps, hold +13.5 ps (FF), no overflow; group means within 31.5 ps at SS and 27.4 ps at FF; 7,678 cells
   * - top-route-13 (continued)
     - detailed route, fill, final stage and GDS; sign-off's timing; one round of the repair ECO (2 builder clock leaves of 131 and 142 ps cut into 19 groups with 17 buffers, 28 slew buffers, 8 hold buffers, 169 nets rerouted); final stage and GDS of the repaired database
     - no router violation after detailed routing; before the ECO, sign-off's timing read setup met, hold -6.8 ps at SS on the new ``scan_in[0]`` port buffer, 43 slew pins at SS and clock slew 139 ps at TT on one builder leaf; after it, on the ECO's own extraction, setup +31.9 ps (SS) and hold -10.1 ps (FF)
   * - top-signoff-1
     - whole ``signoff run signoff/telemetry_loop.toml --record`` on the repaired database
     - SIGNOFF FAIL: 24 checks pass, DRC (1,266 s), LVS, routing, equivalence, clocks, constraints, power (158.2 mW at TT), mutants, coverage and bench among them; setup +31.9 ps; fails: hold -10.1 ps at FF (one endpoint in builder 3), slew on 4 pins up to 327.7 ps at SS, IR drop 3.71% (VDD) and 6.71% (VSS) over the formatter against 2%, 20 unlisted crossings (scan-in ports into the partitions), gate-level simulation (every run from an all-ones start stops on the formatter RTL's assertion ``open_without_pending`` at the first clock edge, before the formatter's registered reset)
   * - top-crossings-1
     - ``signoff run --only crossings`` after the ``[[crossing]]`` entry for the scan-in ports (scheme static, ``func``)
     - the crossings pass (8 of 9 items; the ninth asked for the pending row to go, and it went)

Own checks on the signed-off top
--------------------------------

Run on the database of top-signoff-1 and its extraction:

- ``scripts/scan_shift_check``: all 22 chains pass, the partitions' chains through their stubs on the planned top ports.
- ``scripts/scan_capture_check``: passes.
- ``scripts/level_figures``: SLVT 5.0% of cells (3.5% of area), channels 9.86 to 9.91 um (limit 10 um); utilization 74.4% with the partitions counted as macros.
- ``scripts/clock_report``: the top's registers at 502.7 ps mean insertion with 86.6 ps of skew at SS (315.0 and 59.9 ps at FF); each partition's registers (pin arrival plus the partition's own mean from its clock report) lie +17.6 to +49.9 ps from the top's mean, within the bound of 55.6 ps (5% of the period); 1,225 hold buffers by name. Passes.
- Flat timing (``make flat-timing``, sign-off's netlists and parasitics of every level read flat in OpenSTA): setup +171.6 ps (``func``) and +961.9 ps (``shift``) at SS; hold -54.3 ps at FF and -40.9 ps at SS in ``func`` at the formatter's macro data pins (``u_formatter/u_packer.fifo_write_data[73]`` to ``u_fifo.g_bank[1]``, whose write clock arrives 47 ps after the launching register), and -21.5 ps in ``shift`` from ``rst_n`` to the reset synchronizer. The formatter's own sign-off passes hold on the same paths, so the flat view and the block's view disagree by about 60 ps there; not yet explained. Fails. A probe of the flat view (same script, the path's clock expanded) reaches the formatter's clock pin 50.6 ps after the ``clk`` port at FF, and a probe of the top with the partitions' views and the same extraction reaches it at 113.3 ps: the repeater ahead of the formatter's leaf driver takes 41.7 ps in the hierarchical view and 9.6 ps flat. The two views disagree already on the top's own trunk; not yet explained.

The formatter's own checks were run again on its signed-off database with its extraction: the scan shift passes (4 chains, 6,213 flops), and the clock report fails as before (macro clocks -32.3 to +32.6 ps at SS, register skew 97.2 ps).
