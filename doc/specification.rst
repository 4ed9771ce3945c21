Telemetry loop specification
============================

Design
------

The telemetry loop (``telemetry_loop``) closes the in-band telemetry mirror-and-modify loop of the switch. Each of the four egress pipes sends one metadata word per cycle. A report builder at the top turns each word into a report for its pipe's aggregation slice. The slice keeps latency statistics for each flow in a two-way record cache and makes an event when a flow trips or its record is evicted. The report formatter merges the events of the four slices into collector packets and sends them to ingress on a 512-bit loopback. Ports, formats, registers, the update rule and the outcome of each collision are given in *Telemetry loop interface* and are not repeated here.

The design is built in ASAP7 at 900 MHz on three levels. The two partitions are hardened and placed at the top as abstracts.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells (first estimate)
     - Cells (planned from the first synthesis)
     - Macros
   * - ``telemetry_loop``
     - top
     - four report builders, APB bridge and registers, clock and reset entry
     - 10,000
     - 5,000
     - none
   * - ``aggregation_slice``
     - ``u_slice0`` to ``u_slice3``
     - record cache, update pipeline, event queue
     - 21,000 each
     - 28,600 each
     - 8 fakeregfile_128x64 (1R1W)
   * - ``report_formatter``
     - ``u_formatter``
     - merge, export records, sequence numbers, header templates, loopback FIFO
     - 19,000
     - 20,300
     - 2 fakeram7_64x256, 1 fakeram7_64x28, 8 fakeregfile_64x64 (1R1W)

The first estimate was 113,000 placed cells. The first synthesis at 256 sets (run record *Trial netlist*) gave about 139,000, with the slice 36% above its estimate and the top's own logic at half of its estimate, so the plan now follows the synthesized sizes. The design holds 43 macros. The slice at 128 sets synthesizes to 22,900 cells and at 512 sets to 40,500. Macros, clock gates (ICGx1 with its test enable on ``scan_en``) and synchronizers are instantiated only through the wrappers of the common RTL. The kit ships no usable simulation model for these macros, so the project writes behavioural models for them. In them a read and a write of one address on the same edge return the old data. The design does not use the data of such a read, because the forwarding below replaces it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything except the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and the pclk half of the bridge

The two clocks are asynchronous. Apart from the resets, signals cross only inside the APB bridge, each through a two-flop synchronizer or held stable under a synchronized qualifier. Each crossing path is bounded by a maximum delay of one ``clk`` period with no hold check, and each such exception carries its reason in the constraints.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1, both clocks run at 100 MHz and ``test_mode`` bypasses the reset synchronizers and the partitions' reset registers. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV early and late on cells and nets, 30 ps of setup uncertainty and 8 ps of hold uncertainty. The macros have only a typical timing view, so they carry a 10% derate, and figures that rest on them are estimates.

Resets
------

Each clock domain has its own reset (``rst_n`` for ``clk``, ``preset_n`` for ``pclk``). It is asserted asynchronously and released through a two-flop reset synchronizer at the top. These synchronizers hold the only flops with an asynchronous reset. All other flops reset synchronously, because no ASAP7 scan flop has a reset pin. A partition receives the synchronized main reset on its ``rst_n`` port and registers it once, so the reset net has a whole cycle to spread inside the partition.

A main reset alone clears the valid, LRU and hold flags, so the caches are empty at once. It also clears the epoch and the silence counter, empties the event queues, skid buffers, FIFO and read pipeline, drops the open packet, clears the sequence valid flops so that collectors number from 0 again, and returns the configuration registers and counters to their reset values. Macro contents are not cleared. Records are invalidated by their valid bits, FIFO slots by the pointers and sequence numbers by the valid flops, and the header templates keep their rows. The pclk half is not reset. It sees the main domain in reset through a synchronized status and answers accesses meanwhile with ``apb_slverr`` without raising a request.

An APB reset alone returns only the pclk half to idle. Its request falls, so the main half ends any handshake in progress. An access in flight is executed at most once. Traffic and registers are not affected.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - In reset
     - After release
   * - ``egP_ready``
     - 0
     - 1 once the slices take reports, within the bound of *Telemetry loop interface*, Top-level ports
   * - ``rpt_valid`` (slice)
     - ignored while the slice's reset register holds the reset
     - a report in the first cycle after release is applied to an empty cache
   * - ``ev_valid`` (slice), ``lb_valid``, ``lb_first``
     - 0
     - the first loopback beat is a header
   * - ``evN_ready``, ``cfg_tpl_ready`` (formatter)
     - 0
     - 1 from a flop
   * - ``apb_ready``
     - 0 while the pclk half is in reset
     - an access in the first ``pclk`` cycle executes normally

An APB access while only the main domain is in reset completes with ``apb_slverr`` and reaches nothing in the main domain.

Aggregation slice
-----------------

Pipeline
~~~~~~~~

A report moves through five stages and is never stalled. Edges are counted from the one on which the report is captured at the slice pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends on edge
     - Work
   * - S1 issue
     - 1
     - Report held in the S1 register. Read address sent to the four macros of bank ``set[7]``. Valid and LRU bits and hold flags of the set read from flops.
   * - S2 read
     - 2
     - Macro data registered through the bank mux beside the macros. Forward selects, class floor, ``sample << 4`` and the epoch decision precomputed.
   * - S3 update
     - 3
     - Forward mux, tag match, update arithmetic, trip and hold-off, victim. Write port driven and U1 loaded.
   * - S4 event
     - 4
     - Trip or eviction event formed.
   * - S5 out
     - 5
     - Event enters the queue.

With an empty queue ``ev_valid`` is 1 after edge 5, and the formatter, whose ``evN_ready`` is 1 while its skid buffer is empty, takes the event on edge 6. The event latency is therefore exactly six cycles, which is the requirement's bound, so no stage can be added between the slice pins and the formatter's skid buffer.

Record loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is 128 bits in two macros (low and high half), and ``set[7]`` selects one of two banks, so the eight macros are addressed as (way, bank, half). A same-flow report one cycle behind reads the macros before the write of its predecessor lands, and one two cycles behind reads on the edge of that write and gets the old data. Two forward registers hold the last two updates with their set, way, valid, LRU and hold bits: U1 (the last) and U2 (the one before). The update stage takes U1 over U2 over the read data, for each way. A report three cycles behind reads the written data. The valid, LRU and hold flags live in flops that are read in S1 and written in S3, and the same forward registers cover them.

The record loop is the path from the read-data registers, U1 and U2 through the forward mux, tag match, update arithmetic, hold-off and victim choice to U1 and to the macro write pins. It must close in one cycle, because a same-flow report may follow in the next. It is kept short as follows:

- Both ways are updated in parallel, and the tag match selects one result at the end.
- Forward hits come from set and way compares made in S2 against the reports then in S3 and in U1.
- The class floor, the shifted sample and the epoch decision against the report ahead are made in S2.
- The clipped step is chosen among the error and the two thresholds by the compares rather than formed by serial adders.
- The event is packed in S4, outside the loop.

Any restructuring stays cycle-exact against the reference model.

Statistics
~~~~~~~~~~

The mean and deviation follow the recursive variance estimate of *FPGA Implementation of an Adaptive Filter Robust to Impulsive Noise: Two Approaches* (Section III, Step 3). The mean deviation takes the place of the variance, and a shift of 4 approximates its forgetting factor of 0.95. A report is an outlier when its error exceeds three deviations (Section II) plus the floor of its class, and the error step is saturated at that threshold as the error term is in Section II, Eq. 4. Both fields are 16.4 fixed point, so that a shift of 4 still moves a field by a step of one latency unit, and the shifted increment rounds half away from zero, so that equal steps of either sign move a field by the same amount.

A new record starts with a deviation of 1.0 (16), and every floor is at least 1 (the registers bring 0 to 1). The threshold of a new flow is therefore at least 4.0 latency units, and the first steps move both fields. A deviation and a floor of 0 would give a threshold of 0, each step would be clipped to 0, and a flow would trip on every report outside its hold-off while neither field moved.

Hold-off
~~~~~~~~

A trip writes the expiry ``(t + holdoff) mod 256`` into the record and sets the hold flag of its epoch's parity. An epoch is 128 coarse ticks and a hold-off is at most 127 ticks, so a hold-off that starts in epoch *e* has ended before epoch *e* + 2 begins. Every flag of a parity can therefore be cleared when an epoch of that parity begins. The expiry compare is made relative to the parity ``p`` of the set flag (``t[7:0]`` and the expiry, each XORed with ``{p, 7'b0}``). That maps the flag's own epoch to the lower half of the 8-bit range and the next epoch to the upper half. Every hold-off lies within those two epochs, so the 8-bit compare orders time and expiry correctly.

The epoch advance is applied at the update stage in report order, by the full 9-bit difference between the report's epoch and the last one. A difference of 1 clears the flags of the new parity and 2 or more clears all of them, so epochs that pass without a report are counted. The clear acts in one cycle on the flag flops, on the copies carried by the reports in S1 and S2 and on U1 and U2, with priority over the write-back. Only the trip of the report in S3 can set its parity again. A copy left uncleared would be written back and restore a flag that the sequential rule has cleared.

A silence counter clears every flag after 2^23 cycles without a captured report. That is 9.32 ms, longer than the longest hold-off (127 ticks, 8.32 ms), so any silence long enough for the 9-bit epoch number to wrap (4.29 s) has cleared the flags first. The counter is 23 bits and restarts on every captured report.

Sizing
~~~~~~

The set count is the RTL parameter ``SETS``, planned at 256 and allowed from 128 to 512. The field widths follow from it. The fixed fields take 103 bits, the tag takes 32 - log2(``SETS``) bits, and the reserved bits fill the rest to 128. The RTL checks that sum at elaboration.

.. list-table::
   :header-rows: 1

   * - ``SETS``
     - Tag bits
     - Reserved bits
     - Macros
     - Valid and LRU flops
     - Hold flags
   * - 128
     - 25
     - 0
     - 4
     - 384
     - 512
   * - 256
     - 24
     - 1
     - 8
     - 768
     - 1,024
   * - 512
     - 23
     - 2
     - 16
     - 1,536
     - 2,048

The slice elaborates at all three sizes, and each is counted. The first synthesis counts cells at 256. If that count is far from the estimate, the planned size is corrected in this specification, and the design is neither padded nor cut to meet it.

Event queue
~~~~~~~~~~~

The queue holds eight events in flops. Reports are never stalled, so an event that finds the queue full is dropped and counted.

Report formatter
----------------

Each slice's events enter a two-entry skid buffer, so that ``evN_ready`` comes from a flop and the port still runs at full rate. A round-robin merge takes at most one event per cycle from the four buffers and forms the 256-bit export record. The collector comes from the class table, and the record checksum is pipelined.

A packet holds one collector's records, a header beat and up to four record beats. Its header slot in the FIFO is reserved when the packet opens and written when it closes, because the record count, first sequence number and checksum are known only then. The 64x28 sequence macro and the FIFO write port allow one access each per cycle, so closing one packet and opening the next is a fixed two-cycle sequence:

#. The new collector's sequence number is read, and the closed packet's last record beat is written.
#. The closing collector's sequence number is written back, and the closed packet's header is written. No event is taken in this cycle.

The read comes first so that every path into and out of the sequence macro starts or ends at a flop. Written back first, the number would run from the macro's read data through the increment to its write data in one cycle. The cycle with no event taken follows every event that opens a packet for a collector other than the last one, the first event after reset and an open after an idle close included.

The open packet's running number is kept in a register and used again when the same collector reopens, so a reopened collector continues without a macro read. Sixty-four valid flops, cleared by reset, make each collector start at 0, because the macro has no reset. Template words are staged in the formatter. Word 15 starts a commit that sums the template's words into row bits [15:0] (bits [63:0] of a template are never sent), so the header checksum needs only that sum and the filled fields, and then writes the row in a fixed slot of the template macros. No event is taken during the commit, at most 8 cycles, so an APB template write completes in bounded time under traffic. The two 64x256 macros stand side by side and supply template bits [511:256] and [255:0].

The FIFO is eight 64x64 1R1W macros, 64 slots of 512 bits. A slot becomes readable one edge after its write lands, so no read meets a write to the same slot, and the read side never passes the header slot of the open packet. An event is taken only while the FIFO has room for a whole packet (five slots) beyond the slots already reserved. The read side is a two-stage pipeline, the macro read and the read-data register, with a valid bit in each stage. It ends in a two-entry output buffer that drives ``lb_valid``, ``lb_first`` and ``lb_data``. A read is issued only while the buffer and the stages in flight have room, so ``lb_ready`` reaches only flops and a drop of ``lb_ready`` for one cycle neither loses nor repeats a beat.

``lb_first`` is 1 with every header beat. It was added to the loopback because a main reset empties the FIFO in mid-packet. Ingress counts the record beats of a packet from its header, so without the flag it would take the next header as a record beat. With it, ingress drops the unfinished packet.

Top level
---------

Report builders
~~~~~~~~~~~~~~~

Each builder sits beside its pipe's pins and below its slice. It registers the word at the pins, forms the report in the next stage and drives the slice's ``rpt_*`` ports from a register. A disabled pipe's words are accepted and counted, and no report is made. ``REPORTS`` counts up to four words per cycle.

Registers and APB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The registers sit in the main domain. The APB slave runs on ``pclk``, and each access crosses to the main domain by a four-phase handshake. Four single-bit signals cross, each through a two-flop synchronizer in the receiving domain whose stages reset with that domain: the request (``pclk`` to ``clk``), and the acknowledge, the error acknowledge and the armed status (``clk`` to ``pclk``). The protocol is model-checked with either reset at any step (*Protocol models*, APB handshake).

#. The pclk half loads the holding registers (address, write data, direction) on the edge on which it raises the request, and changes them only when it raises the next request.
#. After its reset is released, the main half ignores the request synchronizer for 3 ``clk`` edges, because the synchronizer's reset value would otherwise fake a low request. It then becomes armed on the first edge at which the synchronized request is low.
#. An armed main half with both acknowledges low accepts a synchronized request. It captures the holding registers, executes the access, loads the read data register and raises the acknowledge. Address decode errors travel with the read data.
#. A main half that is not armed and sees the request high (a request left high across a main reset) raises the error acknowledge and executes nothing.
#. Either acknowledge falls, and the main half becomes armed, on the first edge at which the synchronized request is low.
#. The read data register is written only on execution and is not cleared by the main reset, so an acknowledge still in the pclk half's synchronizer after a main reset reads the data of its own access.
#. After its own reset, the pclk half uses neither the acknowledge nor the armed synchronizer for 3 ``pclk`` edges, and an access waits meanwhile.
#. The pclk half completes an access at once with ``apb_slverr``, without a request, when armed is low. Otherwise it raises the request and waits for one of the acknowledges. The acknowledge completes the access with the read data, and the error acknowledge with ``apb_slverr``. A raised request is never ended because the main domain is seen in reset, because the main half may already have taken it after a short reset.

The error answer has its own acknowledge rather than a flag beside the one acknowledge, because after a short main reset the pclk half may still see the old acknowledge while the main half changes the flag. A toggle handshake is not used, because a reset of one side alone would replay or invent an access. The protocol needs ``clk`` to run at least twice as fast as ``pclk``.

Timing budgets
--------------

Record loop
~~~~~~~~~~~

The record loop ends at the macro write pins and at U1. The write pins bind, because their setup in the fakeregfile_128x64 Liberty is 50 ps against 11 ps for a DFFHQNx1 (SS, 40 ps data and clock slew). The launch figure is the DFFHQNx1 clock-to-output at SS in the LVT library, 76 ps at 40 ps clock slew into 2.9 fF.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - -30
   * - OCV on the launch and capture clock branches below their common point (5% of about 60 ps each)
     - -6
   * - clock-to-output with the 5% late derate (76 x 1.05)
     - -80
   * - macro write setup
     - -50
   * - logic and wire, derated
     - 945
   * - kept for the ECO
     - -50
   * - logic and wire for the base revision, derated
     - 895

About 950 ps is left for the loop's logic and wire, and the base revision must close it with 50 ps to spare. A write clock that arrives up to 40 ps late (see Clock tree) is not counted. A scan flop (SDFHx1) adds about 2 ps of clock-to-output and 12 ps of setup at U1, which the write pins' larger setup absorbs.

Port budgets
~~~~~~~~~~~~

Every partition port has 600 ps of input and output delay in ``func`` (minimum 0) and 4 ns in ``shift``. A partition therefore keeps 1,111 - 600 = 511 ps for its side of a port path (481 ps after the uncertainty), and 600 ps is left outside it for the far register's clock-to-output or setup and the top's wire. The data ports of the partitions are registered at or next to their pins (``rpt_*`` into the S1 register, ``ev_*`` from the queue head, ``evN_*`` into the skid buffers, ``lb_*`` from the output buffer), so they use far less than their share. The configuration ports are quasi-static and driven from registers at the top. A path between two partitions closes even when both sides use all of it, since 1,111 - 30 - 2 x 481 = 119 ps then remains for the wire across a 10 um channel.

The top's own ports carry the budgets given in *Telemetry loop integration notes*, Port budgets. The egress word is registered at the pins, with 1,111 - 555 - 30 = 526 ps from pin to builder register. The loopback leaves the formatter's output buffer, whose side takes at most 481 ps, and the chip takes 500 ps outside the top. That leaves 1,111 - 30 - 481 - 500 = 100 ps for the top's wire and buffers between the formatter's north edge and the die's.

Clock tree
~~~~~~~~~~

A trunk runs from the ``clk`` pin up the channel between slices 1 and 2 to the channel below the formatter, and branches along it. The slices' clock pins are on their north edges, facing that channel, and the formatter's is on its west edge, reached from the west part of the channel. The top's tree is balanced against each partition's insertion delay, that is, the mean clock arrival of the partition's registers, which is recorded at each corner with its timing views. The top's own registers get a tree of their own behind a driver at the ``clk`` pin, the trunk and each branch end in a leaf driver beside the partition's pin, and delay buffers at the leaf drivers and ahead of the top's tree bring the means of every level together at SS (``flow/telemetry_loop/post_cts.tcl``), so that the port budgets, which count from each level's mean arrival, hold across the hierarchy.

Macro clocks are balanced with the registers beside them. A late macro clock gains little on the record loop and costs hold buffers on the macro inputs at FF, because the macros need 50 ps of hold at every corner. The write clock may be late only by the offset of the write pins along the macro edge, about 40 ps. The registers on port paths must lie within 30 ps or 5% of the period of their mean arrival at every corner, the ASAP7 limit of the sign-off check, and the tree is planned to 30 ps. Each partition keeps 6 ps of hold slack at FF to cover the difference between its hold figure alone and the flat one.

Floorplan
---------

Outlines
~~~~~~~~

A partition's core is sized at 56% utilization (cells, taps and macros over the core):

.. code-block:: text

   core = (A_macros + N_flops x 0.3645 + (N_cells - N_flops) x 0.075 + A_taps) / 0.56

A flop counts as an SDFHx1 (1.35 x 0.27 um, 0.3645 um2). Other cells are taken at 0.075 um2, between a NAND2xp5 (0.058) and an AOI22xp5 (0.087). Taps add about 30 um2. Macro areas come from the LEF sizes: fakeregfile_128x64 8.36 x 33.6 um (280.9 um2), fakeregfile_64x64 8.36 x 28.0 um (234.1 um2), fakeram7_64x256 33.25 x 46.8 um (1,556.1 um2) and fakeram7_64x28 14.63 x 6.0 um (87.8 um2). The flop counts are planned from the design. In a slice they are the valid, LRU and hold flags (1,792), the event queue (about 1,290), the report copies, read-data registers and forward registers (about 830) and control. In the formatter they are mainly the skid buffers, the beat and header registers, the read pipeline and output buffer, and the template staging. Hold buffers at macro inputs are planned at two for each input net (about 600 in a slice and 2,200 in the formatter) and are part of the cell estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
     - Core (um2)
     - Planned outline (um)
   * - ``aggregation_slice``
     - 21,000
     - 4,100
     - 2,760
     - 2,247
     - 9,000
     - 90 x 100
   * - ``report_formatter``
     - 19,000
     - 6,000
     - 3,160
     - 5,073
     - 14,760
     - 270 x 55

The heights are fixed by the macro rows below, and the widths carry the error of the estimate. Each 0.01 um2 of average cell area moves a slice's width by about 3 um. The outlines are derived again from the cell area of the first synthesis and then frozen. The 85 um slice and 255 um formatter first drawn would need the non-flop cells to average 0.058 and 0.043 um2, which no realistic mix reaches.

Top
~~~

The top is a rectangle of about 2:1. Slices 0 to 3 stand in a row above their pipes' pins, with the four builders in a 15 um strip between the slices and the south edge. Slices 0 and 2 are placed mirrored (MY), so the west port edges of slices 0 and 1 face the channel between them, those of slices 2 and 3 face theirs, and no slice pin lies on the die edge. The channel between slices 1 and 2 carries the clock trunk. The formatter lies along the north edge above the slices' event pins, with its ``lb_data`` pins below the top's, directly above its FIFO macros. The APB bridge and registers fill the north-west corner beside the APB and scan pins. Channels between partitions are at most 10 um wide.

.. code-block:: text

   width  = 4 x W_slice + 3 x 10 um                      = 390 um at W_slice = 90 um
   height = 15 (builders) + 100 (slices) + 10 (channel)
            + 55 (formatter) + 5 (loopback pin strip)    = 185 um

At the planned outlines the top is about 390 by 185 um. Beside the formatter (270 um), 120 um of the north-west corner is left for the APB logic and a channel. The 370 um first drawn holds only with 85 um slices.

Partitions
~~~~~~~~~~

In a slice, four macros stand along the north edge and four along the south edge, in facing pairs (R0 and MY) whose pin edges share a channel of about 15 um. A pair is the two banks of one (way, half), so the bank mux and the read-data registers sit in that channel. A pair is 8.36 + 15 + 8.36 = 31.7 um wide, and two pairs fit each row. The two rows take 67.2 um of the 100 um height, and the update logic fills the band of about 33 um between them.

In the formatter, the eight FIFO macros stand in facing pairs along the north edge in bit order, 4 x 31.7 = 127 um. Each template macro sits at the end of the half of the beat it supplies, and the packer runs between them in the band below the FIFO.

.. list-table::
   :header-rows: 1

   * - Level
     - North
     - South
     - West
   * - ``aggregation_slice``
     - ``ev_*``, ``clk``
     - ``rpt_*``
     - ``cfg_*``, ``cnt_*``, ``rst_n``, scan
   * - ``report_formatter``
     - ``lb_*``, ``lb_data`` bit 0 at the west
     - ``evN_*``, slice N's pins above slice N
     - ``cfg_*``, ``cnt_*``, ``clk``, ``rst_n``, scan

The top's pins are given in *Telemetry loop integration notes*, Pins. Partitions route on M1 to M6 and the top on M1 to M7.

Power
-----

Every macro counts at the requirement's estimate: 3 mW for a 128x64 or 64x64, 5 mW for a 64x256 and 1 mW for a 64x28. The kit's macro Liberty already states internal power, which sign-off would add to the estimate, so the flow uses a run-time copy of each macro view without its power groups. The logic is estimated at about 40 mW, shared by cell count.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros (mW)
     - Logic (mW)
     - Total (mW)
   * - ``aggregation_slice``, each
     - 24
     - 7.4
     - 31.4
   * - ``report_formatter``
     - 35
     - 6.7
     - 41.7
   * - ``telemetry_loop`` own logic
     - 0
     - 3.5
     - 3.5
   * - design
     - 131
     - 40
     - 171

The grid is sized for about 175 mW. The static IR-drop limit of 3% per rail is split between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Grid
     - Fed at
   * - each partition
     - 1%
     - up to M6 straps, which are its supply pins
     - the planned M6 to M7 via points under the top's straps
   * - ``telemetry_loop``
     - 2%
     - M7 straps at 20 um pitch or less over the whole top
     - the points where the chip's M8 straps cross the M7 straps

A partition's own analysis is fed only at the via points, not along the length of its M6 straps, so that the drop along M6 between the top's straps is counted in the partition's share. An M6 strap over the north macro row of a slice carries about 35 uA/um. Fed every 20 um it drops about 2.3 mV, and every 40 um four times as much (9.2 mV, 1.3%), more than a partition's whole share. The pitch of the top's M7 straps is therefore 20 um at most. The M8 feed pitch is given in *Telemetry loop integration notes*, Power. Cells are LVT, with SLVT held to 28% of the cells of each level.

Scan
----

The top has 22 scan chains, each within one clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
   * - [0]
     - top, main domain
     - ``clk``
   * - [1]
     - top, APB slave and pclk half
     - ``pclk``
   * - [5:2]
     - ``u_slice0``, its chains 0 to 3
     - ``clk``
   * - [9:6]
     - ``u_slice1``
     - ``clk``
   * - [13:10]
     - ``u_slice2``
     - ``clk``
   * - [17:14]
     - ``u_slice3``
     - ``clk``
   * - [21:18]
     - ``u_formatter``
     - ``clk``

Scan flops are inserted by the flow and chains are stitched by location, balanced within each level. The RTL declares the scan ports and ties ``scan_out`` to 0. No chain starts or ends on a synchronizer stage. The reset synchronizer flops are not scanned, and ``test_mode`` bypasses them in ``shift``.

ECO
---

The ECO revision changes the re-arm rule. In the base, a tripped flow re-arms when its hold-off expires. In the ECO, it re-arms only on a hit whose error magnitude is below one deviation (``|err| < v``, both taken before the update). Bit 0 of the record's expiry field is the held bit. A trip sets it, a hit of a held flow with ``|err| < v`` clears it, and every other hit keeps it. The other seven bits are written 0, and a new record starts with the bit clear. A flow is held exactly while the bit is set, however long it stays silent, so ``cfg_holdoff`` has no effect. The hold flags, epoch and silence logic stay in place and no longer decide whether a flow is held. *Telemetry loop interface*, section ECO revision, gives the rule and the outcome wherever a trip, a re-arm, an eviction, a new record, an epoch clear or the silence clear meet on one record.

The held bit is part of the record, so U1 and U2 carry it to a same-flow report one or two cycles behind together with the mean and deviation, and no flop is added. No compare is added either. For its two cases the deviation step already forms ``s - m - v`` and ``m - s - v``, and both are negative exactly when ``|err| < v``, so the re-arm test is the AND of two existing sign bits. In each way's update logic the change is:

.. list-table::
   :header-rows: 1

   * - Term
     - Base
     - ECO
   * - held
     - hold flag of the epoch's parity and the 8-bit expiry compare
     - expiry bit 0 of the record after the forward mux
   * - re-arm
     - expiry passed
     - signs of ``s - m - v`` and ``m - s - v`` both negative
   * - expiry written on a hit
     - ``(t + cfg_holdoff) mod 256`` on a trip, else kept
     - bit 0: trip, or held and not re-armed; bits 7 to 1: 0

That is an AND, an AND-OR and a new source for the held select in each of the two ways, and seven write-data bits of each way tied to 0. The new term starts at the deviation step's sign bits, which already end inside the record loop, and adds two gate levels before the write pin of expiry bit 0. The expiry compare, the hold-flag logic, the epoch and silence logic and the hold-off adder no longer reach an output in the ECO revision.

The ECO is a script on the routed slice database, carried by all four instances. The outline, pins, macros and clock tree are frozen, and at most 200 cells may be added or moved in each slice. The base revision keeps 50 ps of the record loop and about 40 um2 of free sites beside the update logic, room for 200 cells at half density. The ECO revision is a variant (``variant=eco``) of the same sign-off configurations and is held to the same limits. Its RTL and testbenches are the frozen ones with the patches in ``eco/`` applied. ``make eco-source`` writes that copy to ``build/eco/src/``, and ``designs/*.eco.json`` name it.

Verification of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision's copy the reference model holds both rules, selected by ``REARM_RULE`` in ``slice_model_pkg``, which is set to the ECO rule there. Its testbenches place samples against the model's mean and deviation at the moment a report is driven, so a report can lie just beyond one deviation, exactly on it or one sixteenth inside it. These runs are added or changed in that revision:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - slice ``rearm``
     - The two counterexamples of the record pipeline model's ECO variants (``eco_model_pipeline_held_one_behind`` and ``eco_model_pipeline_held_two_behind``). A trip held past its old expiry (hold-offs of 16 and 127 ticks, outliers 15 to 300 ticks later, across 8-bit wraps and epoch clears, with and without other traffic), then reports just beyond one deviation, one exactly on it and an outlier right after it (all held), and one inside it (re-arm), on either side and 1 to 3 cycles apart, followed by an outlier that trips. A held flow evicted, the flow that takes its way and the refilled flow, each tripped 1 to 3 cycles later. Trips and re-arms back to back in either way beside the other way's flow.
   * - slice ``rearm_random``
     - Five flows in two sets with random configuration, each sample an outlier, just beyond, on or inside one deviation, or plain, 1 to 3 cycles apart. At least 100 re-arms and 100 trips are required.
   * - slice ``silence``
     - After the silence of 2^23 cycles the flow is still held, then re-arms and trips.
   * - top ``rearm``
     - The base hold-off cases, in which every flow trips once and stays held. Then on each pipe a flow trips, stays held 19 and 299 ticks later, re-arms, trips, re-arms and trips back to back, is evicted while held and refilled, and the flow that took its way and the refilled flow both trip. Pipe P's words have P mod 3 idle cycles between them.

The base runs stay in the ECO revision. Where a base run expects a trip, or a held report, on the strength of the expiry, the report need only exceed its threshold, because the ECO rule may still hold a flow that the base rule re-arms. The model then decides between a trip and a held report, and every event is compared with it. The top testbench is at the limit of twelve runs, so its ``rearm`` run takes the place of ``holdoff`` and runs the hold-off cases first.

In the sign-off runs ``aggregation_slice-eco`` and ``telemetry_loop-eco`` with the checks lock, design and bench, all twelve runs of each testbench pass, with 26.5 s and 13.3 s of simulation. In ``aggregation_slice-eco`` with the checks coverage and mutants, the ECO slice covers all 325 lines and 115 branches, and its runs catch all 30 drawn mutants and all 20 in control logic. Three more were proved equivalent, two in the epoch logic and one in a shift select. No drawn mutant lies in the held or re-arm terms, so each of the changes below was made in a copy of the ECO RTL, or of the model, and the runs named fail on it:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing runs
   * - base RTL, with the ECO testbenches
     - slice ``rearm``, ``rearm_random`` and ``silence``, top ``rearm``
   * - held bit taken from the read data instead of U1 and U2
     - slice ``rearm`` (case ``eco_model_pipeline_held_one_behind`` among others) and ``rearm_random``, top ``rearm``
   * - held bit not taken from U2
     - slice ``rearm`` (case ``eco_model_pipeline_held_two_behind`` among others) and ``rearm_random``
   * - re-arm on the sign of ``s - m - v`` alone
     - slice ``rearm`` and ``rearm_random``
   * - re-arm on any hit that does not exceed
     - slice ``rearm`` and ``rearm_random``
   * - re-arm at ``|err| <= v``
     - slice ``rearm`` and ``rearm_random``
   * - new record keeping the victim's held bit
     - slice ``rearm`` and ``rearm_random``, top ``rearm``
   * - reference model re-arming at ``|err| <= v``, against the ECO RTL
     - slice ``rearm`` and ``rearm_random``

Verification
------------

A cycle-exact reference model of the slice in SystemVerilog comes before the RTL and serves the slice and top testbenches. The slice testbench measures the event latency (the edge on which an event is accepted minus the edge on which its report was captured) on every run without back-pressure, and the limit ``bench_max_event_latency_cycles`` holds it to 6. The top testbench's sustained workload measures the throughput, 4.0 reports per cycle at full load, and gives the activity for power. The slice's record pipeline and the APB handshake are model-checked in Murphi. Each finding of the design review has a test or run, listed in *Telemetry loop design review*.

APB handshake cases
~~~~~~~~~~~~~~~~~~~

The top testbench replays each counterexample of the APB handshake model as a sweep of the reset pulse against the access, as its case in ``tests/cases/`` describes it. The cases ``model_apb_short_main_reset``, ``model_apb_early_error`` and ``model_apb_read_across_main_reset`` are runs of their own (``apb_short_main_reset``, ``apb_early_error`` and ``apb_read_across_main_reset``), and ``model_apb_access_after_apb_reset`` is part of ``apb_cross``. Every answer is checked against *Telemetry loop interface*, section Where requests meet. The request of the access under test can rise only on the ``pclk`` edge that ends its setup phase, and the main half cannot execute it within 4 ns of that edge. An access with ``rst_n`` low at any time in that interval must therefore complete with ``apb_slverr`` and have no effect. Each of the three runs also fails unless its sweep shows both sides of the race that the model found: an error acknowledge and an execution after the pulse for the writes, and for the read an error acknowledge and a read answered with its own data across the pulse.

Surviving mutants
~~~~~~~~~~~~~~~~~

The latest mutant draws (sign-off runs slice-signoff-6, formatter-signoff-7 and top-signoff-5 in the base; slice-eco-signoff-3, formatter-eco-signoff-1 and top-eco-signoff-1 in the ECO revision) leave the survivors below, the same mutations in both revisions; in the ECO revision's top draw mutant 106 is numbered 105. The slice has none in either revision. No survivor can change the ports of its level, so none gets a test. Each was also applied to every instance of its module in a copy of the RTL and run through all twelve runs of the top testbench, and every run passes.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no test catches it
   * - ``report_formatter``
     - 1: enable of the clock gate ``u_packer.u_pend_gate`` stuck at 1
     - The gate loads the pending first record of a beat and its beat number from the pack-stage registers, which are loaded only with a record. An extra load copies the values already held, and the second record of a beat is written with the pending values of the edge before, which are the same. Only the FIFO write address while the write enable is low, from power-on to the first record, and the pending record after a second one, which nothing reads before the next first record loads it again, differ.
   * - ``telemetry_loop``
     - 96: ``~rst_n`` stuck at 1 in the load enable of the ``DROPS`` counter (``u_drops.count_load``)
     - The counter is clocked on every edge instead of only when it moves. Outside reset its sum is then 0, and it loads its own value.
   * - ``telemetry_loop``
     - 106 (105 in the ECO revision): ``test_mode`` inverted in the event port enable of ``u_slice0``
     - In ``func`` the slice's ``ev_valid`` falls as soon as the synchronized reset asserts instead of one edge later, so an event that the formatter would take on the first reset edge stays in the slice. That event reaches only the formatter's skid buffer, which is cleared on the next edge together with the slice's queue and the counters. In ``test_mode`` the formatter's ``ev0_ready`` falls with ``rst_n``, so no event crosses either way, and after a release the queue is empty until a report reaches it. At the slice's own ports the change is seen, and the slice run ``reset`` fails on it.
