Telemetry loop design review
============================

The plan of the telemetry loop was reviewed against the requirements before design work began. Every finding comes with a case that fails under the plan as first written, worked through step by step, and the plan was changed as shown before it became the specification. A second review, of the plan as refined by *Telemetry loop interface*, found R13 to R18, and the model check of the APB handshake (*Protocol models*) found R19 to R21.

The covering tests are runs of the slice testbench (``latency``, ``forwarding``, ``adapt``, ``evict``, ``holdoff``, ``silence``, ``backpressure``, ``reset``, ``random``), runs of the top testbench (``workload``, ``reset_main``, ``reset_apb``, ``apb_cross``, ``loopback``, ``evict_class``, ``collectors``, ``apb_short_main_reset``, ``apb_early_error``, ``apb_read_across_main_reset``), the two Murphi models, the floorplan check in CI and the flow's clock-tree and IR reports. A test marked planned has not been run yet. Statuses are those of commit b36c9f7, the runs of the first full pass (runs/first_pass.rst) and the top's runs of runs/top_clock.rst and runs/top_signoff_2.rst. The statuses of R19 to R21 are those of the top bench at the commit that adds the runs ``apb_short_main_reset``, ``apb_early_error`` and ``apb_read_across_main_reset``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 20 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With only the output register and the read pointer enabled by ``lb_ready``, a one-cycle drop of ``lb_ready`` loses the beat read during the stall and sends the next one twice. A read side that has caught up reads the reserved header slot on the edge the header is written and sends its old contents. The first packet after reset sends an unwritten slot.
     - high
     - A slot is readable one edge after its write lands. The read side is two stages with a valid bit each and a two-entry output buffer, so ``lb_ready`` reaches only flops.
     - top ``loopback``, ``collectors`` and ``reset_main``, with every beat checked, and a formatter assertion that no read meets a write to one slot
     - passes (top bench, commit e904589)
   * - R2
     - With shifts of 4 and an integer mean and deviation, floor 10, mean 100, deviation 0 and samples alternating 124 and 100: the step clips to 10 and 10 >> 4 is 0, so neither field moves and every 124 trips. A negative step of any size moves the mean down by at least 1, so the mean only falls.
     - high
     - Mean and deviation in 16.4 fixed point, shifts 1 to 4, increments rounded alike for both signs.
     - slice ``adapt`` against a real-number model, slice ``random``
     - passes (slice bench)
   * - R3
     - Flow X of class 3 (collector 12) is evicted by flow Y of class 6 (collector 40). The record kept no class, so X's final statistics go to collector 40 as class 6.
     - high
     - The record keeps the class of the flow's first report, and the eviction uses it.
     - slice ``evict``, top ``evict_class``
     - passes (slice and top benches)
   * - R4
     - Events for collectors A, B, A on consecutive cycles. At B the single-port 64x28 must write A's number and read B's, and the FIFO's one write port must take A's last beat and A's header. A deferred write lets the reopened A reuse a number. The 64x28 has no reset, so the first numbers are undefined.
     - high
     - A fixed two-cycle close and open with no event taken in the second cycle, the running number kept in a register for a reopened collector, 64 valid flops cleared by reset, template writes in a fixed slot.
     - top ``collectors``, and formatter assertions of one access per macro port per cycle and of continuous sequence numbers
     - passes (top bench with the formatter's assertions)
   * - R5
     - Hold-off 16 ticks. A flow trips at coarse time 0x1230 (expiry 0x40) and spikes 261 ticks later at 0x1335. The low byte 0x35 lies before the expiry, as a time inside the hold-off would, so the trip is suppressed. No compare on 8 bits can tell the two apart.
     - high
     - Two hold flags per way in flops, one per parity of 128-tick epochs, set by a trip and cleared when an epoch of their parity begins. A flow is held only while its flag is set and the compare agrees. Hold-off 1 to 127 ticks.
     - slice ``holdoff`` (silences of L - 1, L + 1, 250, 264 and 300 ticks and a coarse-time carry, L of 16 and 127)
     - passes (slice bench)
   * - R6
     - With a toggle handshake both toggles are 1 after an odd number of accesses. ``rst_n`` alone resets the acknowledge toggle to 0, and the main side repeats the last write. ``preset_n`` alone makes the main side run an access with reset-value address and data. A write in flight at ``rst_n`` is answered with an error but still performed after the release.
     - high
     - A four-phase handshake. The main half accepts only after it has seen the request low since its own reset and captures address and data on acceptance. A request left high by a reset is answered with an error and never executed. The pclk half raises a request only with the acknowledge low and the main domain out of reset.
     - APB handshake model with either reset at any step, and top ``apb_cross``, ``reset_main`` and ``reset_apb``
     - passes (model and top bench)
   * - R7
     - At 128 sets the tag is hash[31:7], 25 bits, and the record needs 129 bits.
     - medium
     - Field widths follow from ``SETS``, reserved bits fill the record, and the RTL checks the sum at elaboration.
     - elaboration at 128, 256 and 512 sets in CI, and a short slice simulation at 128 sets with two flows that differ only in hash[7]
     - passes (sets check in CI)
   * - R8
     - The fakeregfile Liberty states 1.345 pJ for each edge of ``rclk`` and ``wclk``, about 5 mW at 900 MHz, and sign-off adds the estimate to it. A 3 mW macro counts as about 8 mW, a slice's macros as 64 mW against 24 mW.
     - high
     - A run-time copy of each macro Liberty without power groups at every corner, and the macro power set to the requirement's estimates.
     - the slice's power check (macro power 24.0 mW, 3.0 mW for each regfile) and the flow's IR report before and after
     - passes: power 29.3 mW at TT for the slice and 37.7 mW for the formatter with the macro views without power groups (runs slice-signoff-3 and formatter-signoff-2); the top's power check passes with each partition counted at the figure of its own run (run top-signoff-1)
   * - R9
     - Four 85 um slices and three 10 um channels take the full 370 um width, so slice 0's west edge, with about 150 configuration, counter and scan pins, lies on the die edge, where the top cannot reach it on M1 to M6.
     - high
     - Slices 0 and 2 are placed mirrored (MY), so the port edges of slices 0 and 1, and of slices 2 and 3, face shared channels.
     - floorplan check in CI (pin sides for each instance's orientation), and top pin placement and global route with the slice abstracts
     - passes: floorplan check on the placed top; the top's global route with the abstracts has no overflow and its detailed route no violation (runs top-route-13 and top-signoff-1, routing check)
   * - R10
     - With macro clocks 150 ps late at SS (85 ps at FF), each of about 290 macro-input nets in a slice needs about 115 ps of added delay at FF, about 2,000 hold buffers a slice, while the record loop's slack does not move. The formatter's 1,080 macro-input nets need 2,200 to 3,200 hold buffers that its estimate left out.
     - medium
     - Macro clocks balanced with their registers, a write clock late only by the write-pin offset (about 40 ps), hold buffers counted in the cell estimates.
     - the flow's clock-tree report (macro clock arrival minus the register mean at SS and FF) and hold-buffer count for each partition
     - passes in release 1.1 (below). In release 1.0 it passed at the slice (macro clocks +12.0 to +29.5 ps from the register mean at SS, scripts/clock_report on the repaired database of run slice-signoff-3) and was open at the formatter (-32.3 to +32.6 ps at SS, -31.5 to +24.5 ps at FF on the signed-off database of run formatter-signoff-6 with its extraction). Hold cells in the signed-off databases: 4,093 (slice) and 5,281 (formatter). By endpoint (scripts/hold_buffer_report at FF, runs/hold_buffers.rst) the formatter's macro inputs take 1,880, inside the estimate, and register pins 3,401, which the estimate left out; the slice's macro inputs take 235 and its register pins 3,858, mostly scan-in pins behind the 20 ps hold margin at global route. A change to the macro clock attachment was tried on the formatter's tree database only, and the formatter was not rebuilt with it. Flat timing across the hierarchy had read hold at the formatter's macro data pins 54.3 ps short at FF; that run had timed without wire parasitics, and with them read in, hold at those pins passes (runs/top_signoff_2.rst). Release 1.1 (commit f05e0f7, runs/release_1_1.rst) passes at both partitions, on the databases and sign-off extraction of its release build: with the scan order after the tree, 6 ps hold margins and the formatter's macro clocks fed by measured arrival, the signed-off slice carries 508 hold cells (405 register data, 103 macro inputs; run slice-signoff-11) and the formatter 3,414 (2,544 register data, 870 macro inputs; run formatter-signoff-11), against 4,093 and 5,281 in release 1.0; the formatter's macro clocks lie from -26.9 to +4.0 ps at SS and -26.8 to +4.4 ps at FF of its register mean, within the plan's window, with register skew 71.1 ps at SS and 59.9 ps at FF (scripts/clock_report); the slice's lie from +13.4 to +28.9 ps at SS and +4.9 to +19.2 ps at FF (run slice-signoff-11)
   * - R11
     - A partition's own IR run feeds every M6 strap, which are its pins, and the top sees only current at those pins. Current really enters at the M7 vias. An M6 strap over the north macro row drops 2.3 mV between M7 straps at 20 um pitch and 9.2 mV (1.3%) at 40 um, which neither level reports.
     - medium
     - M7 straps at 20 um pitch or less over the partitions, and each partition's analysis fed only at the planned M6 to M7 via points.
     - the flow's IR report for the slice with and without those feed points, and sign-off's IR check of each partition fed at those points
     - passes at the partitions: fed only at the planned M6 to M7 via points, the slice drops 0.60% (VDD) and 0.72% (VSS), the formatter 0.87% and 0.80% (runs slice-signoff-3 and formatter-signoff-2); at the top, sign-off reads 3.71% (VDD) and 6.71% (VSS) over the formatter, against 2%, fed at the planned M8 crossing points (run top-signoff-1), because it puts a partition's whole current on one node at the centre of its supply pin; with each partition's power spread along its M6 straps, scripts/ir_partition_check reads 1.24% and 1.29% on the same database, the top grid alone 0.95% (runs/top_signoff_2.rst)
   * - R12
     - The event is offered after edge 5 and accepted on edge 6, exactly six cycles, with no cycle to spare.
     - low
     - No change to the design. The specification states the count exactly, and no stage is added on the event path.
     - slice ``latency`` and every slice run without back-pressure (event latency figure, limit 6)
     - passes (event latency 6)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 20 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - A new record starts with deviation 0 and its class floor is 0, so the threshold is 0. Every nonzero error trips and clips to a step of 0, neither field moves, and the flow trips on every report outside its hold-off for as long as it lives.
     - high
     - A new record starts with deviation 1.0 (16), and every floor is at least 1 (a written 0 acts as 1).
     - slice ``adapt`` (floor 1 at reset settings, a new flow settling at a new level)
     - passes (slice bench)
   * - R14
     - A flow trips at tick 130 with hold-off 16 (expiry 146, odd flag set). An outlier arrives at tick 260, whose low byte 4 is below 146, while the odd flag stays set until tick 384. A plain 8-bit compare holds the flow 114 ticks after its hold-off ended.
     - high
     - The compare is made relative to the parity of the set flag (time and expiry each XORed with ``{p, 7'b0}``).
     - slice ``holdoff`` (trip at tick 130 with hold-off 16 and an outlier at tick 260, must trip)
     - passes (slice bench)
   * - R15
     - A flow trips at tick 250 (epoch 1, hold-off 100, odd flag set), and the next report of the slice comes at tick 512 (epoch 4). Epochs 2 and 3 passed without a report, so the odd flag was never cleared and the flow is held 162 ticks after its hold-off ended. A silence of a whole wrap of the 9-bit epoch number clears nothing at all.
     - high
     - The epoch advances by the full 9-bit difference, and a difference of 2 or more clears every flag. A silence counter clears every flag after 2^23 cycles without a report.
     - slice ``holdoff`` (trip at tick 250, next report at tick 512, must trip) and slice ``silence`` (more than 2^23 idle cycles and a wrap of 512 epochs)
     - passes (slice bench)
   * - R16
     - A flow trips at tick 10 with hold-off 100 and stays busy. The report at tick 256 starts an even epoch and clears the even flags at its update, but the flow's next report has already read its flag, and U1 holds it too. That copy is written back, and an outlier at tick 300 is held.
     - high
     - The epoch clear is applied at the update stage in report order, to the flag flops, the copies in flight and U1 and U2 together, with priority over the write-back.
     - slice ``holdoff`` (busy flow across tick 256, outlier at tick 300, must trip) and ``forwarding``, and the record pipeline model, whose variants without the clear of in-flight copies or of U1 and U2 must fail
     - passes (slice bench and model)
   * - R17
     - A main reset in mid-packet empties the FIFO. Ingress, still counting the record beats of the packet it has begun, takes the next header as a record beat and stays misaligned.
     - medium
     - ``lb_first`` marks every header beat, and ingress drops an unfinished packet when it sees one.
     - top ``reset_main`` (reset in mid-packet, first beat after reset is a header with ``lb_first``)
     - passes (top bench)
   * - R18
     - The pclk half holds a request high when a 5 ns ``rst_n`` pulse arrives. The request synchronizer resets to 0, so after the release the main half sees the request low and then high, and it executes the access that the reset should have answered with an error.
     - high
     - The main half ignores the request synchronizer's output for 3 ``clk`` cycles after its reset is released.
     - APB handshake model, whose variant without the ignore window must find the replay, and top ``apb_cross`` (5 ns ``rst_n`` pulse with a request held high)
     - passes (model and top bench)
   * - R19
     - After a short main reset the pclk half can still see the acknowledge of an access executed before it, while the main half answers the request, still high, with the error flag beside that acknowledge. The pclk half samples the flag while it changes.
     - high
     - The error answer has an acknowledge of its own, so every signal that crosses is one synchronized bit or data held under one.
     - APB handshake model (variant with a single acknowledge must fail), and top ``apb_short_main_reset`` and ``apb_read_across_main_reset``, which replay cases ``model_apb_short_main_reset`` and ``model_apb_read_across_main_reset``
     - passes (model and top bench). At the ports a single acknowledge shows only as the loss of reads answered with their own data across the pulse, which ``apb_read_across_main_reset`` requires, because zero-delay simulation never captures data while they change
   * - R20
     - The pclk half ends a raised request when it sees the main domain in reset and answers with an error. After a short main reset the main half still takes the request and executes it.
     - high
     - A raised request ends only on one of the two acknowledges.
     - APB handshake model (variant ``apb_early_error`` must fail), and top ``apb_early_error``, which replays case ``model_apb_early_error``
     - passes (model and top bench)
   * - R21
     - With a wait of 2 ``pclk`` edges after ``preset_n``, the first access takes the acknowledge and read data of the access abandoned by the reset.
     - medium
     - The pclk half waits 3 ``pclk`` edges after its reset before it reads its synchronizers, which covers the abandoned access with ``clk`` at least twice as fast as ``pclk``.
     - APB handshake model (variant ``apb_short_pclk_ignore`` must fail), and case ``model_apb_access_after_apb_reset``, replayed in top ``apb_cross``
     - passes (model), and holds for the RTL with ``clk`` at least twice as fast as ``pclk``. The replay passes too but does not cover the finding. At 900 and 100 MHz the main half drops the acknowledge of the abandoned access about 3 ns after the request falls, and the pclk half's synchronizers sample again no sooner than one ``pclk`` cycle after that fall, so the replay cannot reach the race and passes with a wait of 2 edges as well

