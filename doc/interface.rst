Telemetry loop interface
========================

The telemetry loop (``telemetry_loop``) takes one metadata word per cycle from each of four egress pipes, keeps per-flow latency statistics in four aggregation slices (``aggregation_slice``, instances ``u_slice0`` to ``u_slice3``), and sends trips and evictions back to ingress as collector packets through the report formatter (``report_formatter``, instance ``u_formatter``) on a 512-bit loopback. This document gives what is seen at the ports and registers of the three levels. Bit fields are given as ``[msb:lsb]``, and every multi-bit value is unsigned unless stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - main clock, 900 MHz (period 1.111 ns)
   * - ``rst_n``
     - main reset, active low, asynchronous assertion, released through a two-flop synchronizer
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk`` and at most half its frequency
   * - ``preset_n``
     - APB reset, active low, asynchronous assertion, released through a two-flop synchronizer

In the ``shift`` mode (``scan_en`` = 1 and ``test_mode`` = 1) both clocks run at 100 MHz and ``test_mode`` bypasses the reset synchronizers. In the ``func`` mode both are 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``egP_valid`` (P = 0 to 3)
     - in
     - 1
     - clk
     - metadata word of pipe P is valid
   * - ``egP_ready``
     - out
     - 1
     - clk
     - pipe P's word is taken; see below
   * - ``egP_data``
     - in
     - 128
     - clk
     - metadata word
   * - ``lb_valid``
     - out
     - 1
     - clk
     - loopback beat is valid
   * - ``lb_ready``
     - in
     - 1
     - clk
     - ingress takes the beat
   * - ``lb_first``
     - out
     - 1
     - clk
     - the beat is a packet header
   * - ``lb_data``
     - out
     - 512
     - clk
     - loopback beat
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB control (PSEL, PENABLE, PWRITE)
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_ready``
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - pclk
     - PREADY and PSLVERR
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - clk or pclk
     - scan chains (see the specification)

A transfer on a valid/ready port takes place on a rising ``clk`` edge at which both are 1. ``egP_ready`` is 0 while the main domain is in reset and rises within 8 ``clk`` cycles after ``rst_n`` is released. It then stays 1 until the next main reset, because every slice takes one report per cycle. The loopback follows the usual rule that ``lb_valid`` and ``lb_data`` hold while ``lb_valid`` is 1 and ``lb_ready`` is 0. Beats of closed packets leave on consecutive cycles while ``lb_ready`` is 1. After ``rst_n`` is asserted, a beat can still be taken on the first ``clk`` edge, and ``lb_valid`` is 0 at the second edge and after (at the first in ``test_mode``).

Egress metadata word
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - flow hash
   * - [39:32]
     - queue
   * - [59:40]
     - queue depth
   * - [79:60]
     - sojourn latency in ns
   * - [95:80]
     - packet length in bytes
   * - [127:96]
     - timestamp in ns

Report builder
--------------

Each accepted word of an enabled pipe becomes one report for that pipe's slice. A word of a disabled pipe is accepted and counted in ``REPORTS``, and no report is made. The report has these fields.

.. list-table::
   :header-rows: 1

   * - Report bits
     - Field
     - Value
   * - [91:60]
     - hash
     - word [31:0]
   * - [59:57]
     - class
     - ``CLASS_MAP`` entry selected by queue [2:0]
   * - [56:41]
     - sample
     - sojourn >> ``LAT_SHIFT``, saturated to 65535
   * - [40:29]
     - depth
     - queue depth [19:8]
   * - [28:16]
     - units
     - (length + 15) >> 4, the length in 16-byte units rounded up
   * - [15:0]
     - coarse time
     - timestamp [31:16], in ticks of 65.536 us

Aggregation slice
-----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, synchronized main reset (registered once inside)
   * - ``rpt_valid``, ``rpt_data``
     - in
     - 1, 92
     - one report per cycle, never stalled
   * - ``ev_valid``, ``ev_ready``, ``ev_data``
     - out, in, out
     - 1, 1, 160
     - event queue head
   * - ``cfg_floor``
     - in
     - 128
     - floor of class c at [16c+15:16c], in latency units, at least 1
   * - ``cfg_mean_shift``, ``cfg_dev_shift``
     - in
     - 3, 3
     - shift weights, 1 to 4
   * - ``cfg_holdoff``
     - in
     - 7
     - hold-off length in coarse ticks, 1 to 127
   * - ``cnt_trip``, ``cnt_evict``, ``cnt_drop``
     - out
     - 1 each
     - one-cycle pulse for each trip event, eviction event and dropped event
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

The slice registers ``rst_n`` once before use, and ``test_mode`` bypasses that register. While the reset is held, ``rpt_valid`` is ignored, and ``ev_valid`` is 0 from the first edge that samples ``rst_n`` low. The configuration inputs are quasi-static. A change takes effect for reports that reach the update stage after it.

Record
~~~~~~

The cache has ``SETS`` sets (256 in the product) of two ways. The set index is hash [log2(SETS)-1:0] and the tag is the rest of the hash, so the tag has 32 - log2(SETS) bits (24 at 256 sets). A record is 128 bits, packed from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Bits at 256 sets
     - Field
     - Format
   * - [0]
     - reserved
     - written 0; the width is 128 - 103 - tag width (0, 1 or 2)
   * - [8:1]
     - hold-off expiry
     - coarse time [7:0] at which the hold-off ends
   * - [28:9]
     - mean deviation
     - unsigned 16.4 fixed point
   * - [48:29]
     - latency mean
     - unsigned 16.4 fixed point
   * - [60:49]
     - peak depth
     - largest report depth
   * - [84:61]
     - byte count
     - sum of units, saturating at 2^24 - 1
   * - [100:85]
     - packet count
     - number of reports, saturating at 65535
   * - [103:101]
     - class
     - class of the flow's first report
   * - [127:104]
     - tag
     - hash [31:8]

Valid and least-recently-used bits (two valid bits and one LRU bit for each set) and two hold flags for each way (even and odd epoch) are kept in flip-flops, cleared by reset.

Update rule
~~~~~~~~~~~

Reports are applied one at a time in the order they were captured. The time base is the report's coarse time ``t``. An epoch is 128 ticks, so ``t[15:7]`` is the epoch number and ``t[7]`` its parity. The slice keeps the epoch of the last applied report (0 after reset). For each report, in this order:

#. Epoch advance. With ``d = (t[15:7] - last epoch) mod 512``: if ``d`` is 1, every hold flag of parity ``t[7]`` is cleared; if ``d`` is 2 or more, every hold flag is cleared. The last epoch becomes ``t[15:7]``.
#. Lookup. The report hits way ``w`` when that way is valid and its tag equals the report's tag.
#. Hit. The record is updated as below, and way ``w`` becomes most recently used.
#. Miss. The victim is way 0 if invalid, else way 1 if invalid, else the least recently used way. If the victim is valid, an eviction event is made from its record as it stood. The victim way is then written with a new record: the report's tag and class, packet count 1, byte count = units, peak depth = depth, mean = sample << 4, deviation = 16 (1.0), expiry 0, both hold flags 0. It becomes valid and most recently used. A miss never trips.

Also, when no report has been captured at the slice pins for 2^23 consecutive cycles (9.3 ms, longer than 127 ticks), every hold flag is cleared. This covers a silence that spans a whole wrap of the 9-bit epoch number.

Hit update, with ``s = sample << 4``, ``m`` the mean, ``v`` the deviation, ``F`` the floor of the report's class and shifts ``a`` (mean) and ``b`` (deviation):

.. code-block:: text

   err   = s - m                               (signed)
   thr   = 3*v + (F << 4)
   exceed = |err| > thr
   step  = clip(err, -thr, +thr)
   m'    = m + rshift(step, a)
   dv    = |step| - v                          (signed)
   v'    = v + rshift(dv, b)
   rshift(x, k) = sign(x) * ((|x| + 2^(k-1)) >> k)

``rshift`` rounds half away from zero, so equal steps of either sign move the value by the same amount. The results stay within 0 and 2^20 - 1 without clamping. The packet count adds 1 and the byte count adds units, both saturating, and the peak depth keeps the larger value.

Hold-off. The flow is held when one of its hold flags is set and the expiry has not passed. Let ``p`` be ``t[7]`` if the flag of parity ``t[7]`` is set, else the other parity (that of the previous epoch). Then

.. code-block:: text

   held = flag[p] and ((t[7:0] ^ {p, 7'b0}) < (expiry ^ {p, 7'b0}))

with an unsigned 8-bit compare. A hit trips when ``exceed`` and not ``held``. A trip sets the flag of parity ``t[7]`` and writes ``expiry = (t + cfg_holdoff) mod 256``, and a trip event is made from the updated record. A flow re-arms when its hold-off expires.

Pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

A report captured at the slice pins on edge 0 is read from the macros on edge 1, its read data is registered on edge 2, it is applied (and written to the macros and the forward register) on edge 3, its event is formed on edge 4 and enters the event queue on edge 5. With an empty queue ``ev_valid`` is 1 after edge 5, so an event with ``ev_ready`` held at 1 is accepted on edge 6: the event latency is exactly six cycles. Same-flow and same-set reports 1, 2 or 3 cycles apart see the previous update exactly as the sequential rule above says. The outcome is the same at any spacing.

Event queue
~~~~~~~~~~~

The queue holds eight events, oldest first at the port. An event that arrives on an edge at which the queue holds eight events and none leaves is dropped, and ``cnt_drop`` pulses. Reports are never stalled.

Event format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [159:128]
     - flow hash ({tag, set})
   * - [127]
     - kind: 0 trip, 1 eviction
   * - [126:124]
     - class stored in the record
   * - [123:108]
     - packet count
   * - [107:84]
     - byte count
   * - [83:72]
     - peak depth
   * - [71:52]
     - mean
   * - [51:32]
     - deviation
   * - [31:16]
     - sample of the tripping report (0 for an eviction)
   * - [15:0]
     - coarse time of the report that caused the event

A trip event carries the record after its update. An eviction event carries the evicted record as it stood.

Report formatter
----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, synchronized main reset (registered once inside)
   * - ``evN_valid``, ``evN_ready``, ``evN_data`` (N = 0 to 3)
     - in, out, in
     - 1, 1, 160
     - events of slice N; ``evN_ready`` comes from a flip-flop
   * - ``lb_valid``, ``lb_ready``, ``lb_first``, ``lb_data``
     - out, in, out, out
     - 1, 1, 1, 512
     - loopback; ``lb_ready`` reaches only flip-flops
   * - ``cfg_collector``
     - in
     - 48
     - collector of class c at [6c+5:6c]; read when an event enters its slice's skid buffer, so a change applies to each slice's events from one point on
   * - ``cfg_idle``
     - in
     - 16
     - idle time in cycles, at least 1
   * - ``cfg_tpl_valid``, ``cfg_tpl_ready``
     - in, out
     - 1, 1
     - template word transfer
   * - ``cfg_tpl_collector``, ``cfg_tpl_word``, ``cfg_tpl_data``
     - in
     - 6, 4, 32
     - template word ``cfg_tpl_word`` of collector ``cfg_tpl_collector``
   * - ``cnt_packet``
     - out
     - 1
     - one-cycle pulse for each packet closed
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test

Export record
~~~~~~~~~~~~~

Each accepted event becomes a 256-bit export record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [255:224]
     - flow hash
   * - [223:222]
     - slice
   * - [221]
     - kind
   * - [220:218]
     - class
   * - [217:212]
     - collector (``cfg_collector`` entry of the class)
   * - [211:184]
     - sequence number
   * - [183:168]
     - packet count
   * - [167:144]
     - byte count
   * - [143:132]
     - peak depth
   * - [131:112]
     - mean
   * - [111:92]
     - deviation
   * - [91:76]
     - sample
   * - [75:60]
     - coarse time
   * - [59:16]
     - reserved, 0
   * - [15:0]
     - checksum

The checksum is the ones' complement of the ones' complement sum of the fifteen 16-bit words [255:16], so the ones' complement sum of all sixteen words is 0xFFFF. Each collector numbers its records from 0 after reset, one number per record, modulo 2^28.

Packets
~~~~~~~

A packet holds the records of one collector: one header beat, then one record beat for each two records. A record beat carries its first record in [255:0] and its second in [511:256]. When a packet has an odd number of records, its last beat carries zeros in [511:256].

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [511:64]
     - template of the collector, bits [511:64]
   * - [63:58]
     - collector
   * - [57:54]
     - record count, 1 to 8
   * - [53:26]
     - sequence number of the first record
   * - [25:16]
     - reserved, 0
   * - [15:0]
     - checksum: ones' complement of the ones' complement sum of the 31 words [511:16]

A packet opens with the first record for a collector while no packet is open. It closes when it holds eight records, when a record for another collector is taken (which opens the next packet), or when ``cfg_idle`` cycles pass after its last record without another (a record taken ``cfg_idle`` cycles after the last one joins the packet). ``lb_first`` is 1 with each header beat. The header is sent first, although it is written last. No beat of a packet is sent before the packet closes, and beats leave in the order in which packets closed.

Events of one slice become records in their order. The order between slices is round-robin and the testbench may take it as free. The formatter takes at most one event per cycle, and no event while the loopback FIFO lacks room for a whole packet. An event that opens a packet for a collector other than that of the last packet (the first event after reset included) is followed by one cycle in which no event is taken, because the sequence macro is read for the new collector and written back for the old one. No event is lost, and a beat is never lost or repeated when ``lb_ready`` drops.

Templates
~~~~~~~~~

A template is 512 bits, written as sixteen 32-bit words. Word ``k`` holds template bits [32k+31:32k]. Words 0 and 1 are written like the others and never sent. The formatter stages the words, and word 15 writes the staged row into the collector's template. One staging row serves every collector, so word 15 commits the word last written at each position, for whichever collector it was written. From the edge on which word 15 is taken until the template macros are written (at most 8 cycles), ``cfg_tpl_ready`` is 0 and no event is taken. A packet opened after that write uses the new template, and one opened earlier, on the edge that word 15 is taken included, uses the old one. A main reset during that time loses the staged template. Templates are not cleared by reset and are undefined until written. So is the header checksum of a packet whose collector's template has never been written.

Top registers
-------------

The registers are reached through APB. Each access crosses to the main domain and back, so it takes a few ``pclk`` cycles with ``apb_ready`` low. Every register is 32 bits, and unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000000F
     - [3:0] pipe enable, bit P for pipe P
   * - 0x004
     - ``SHIFTS``
     - RW
     - 0x00000044
     - [2:0] mean shift, [6:4] deviation shift (1 to 4), [11:8] latency shift (0 to 15)
   * - 0x008
     - ``HOLDOFF``
     - RW
     - 0x00000010
     - [6:0] hold-off length in coarse ticks (1 to 127)
   * - 0x00C
     - ``IDLE``
     - RW
     - 0x00000040
     - [15:0] packet idle time in cycles (at least 1)
   * - 0x010
     - ``CLASS_MAP``
     - RW
     - 0x00FAC688
     - [3q+2:3q] class of queue q[2:0] (reset: class q)
   * - 0x014
     - ``COLLECTOR_LO``
     - RW
     - 0x03020100
     - [8c+5:8c] collector of class c, c = 0 to 3
   * - 0x018
     - ``COLLECTOR_HI``
     - RW
     - 0x07060504
     - [8c+5:8c] collector of class c + 4
   * - 0x020 + 4k
     - ``FLOOR``\ k (k = 0 to 3)
     - RW
     - 0x00010001
     - [15:0] floor of class 2k, [31:16] floor of class 2k+1 (at least 1)
   * - 0x040
     - ``TPL_ADDR``
     - RW
     - 0x00000000
     - [5:0] collector, [11:8] word index
   * - 0x044
     - ``TPL_DATA``
     - WO
     - none
     - a write sends the word to the formatter and adds 1 to the word index (modulo 16)
   * - 0x080
     - ``REPORTS``
     - RO
     - 0
     - metadata words accepted over all pipes
   * - 0x084
     - ``TRIPS``
     - RO
     - 0
     - trip events made
   * - 0x088
     - ``EVICTIONS``
     - RO
     - 0
     - eviction events made
   * - 0x08C
     - ``DROPS``
     - RO
     - 0
     - events dropped at full slice queues
   * - 0x090
     - ``PACKETS``
     - RO
     - 0
     - packets closed

Written values outside a field's range are brought into it: a shift of 0 reads and acts as 1, a shift above 4 as 4, a hold-off or idle time of 0 as 1, and a floor of 0 as 1. Counters wrap at 2^32 and are cleared only by the main reset. A write to a read-only register and any access to an address not listed complete with ``apb_slverr`` and change nothing; such a read returns 0. ``TPL_DATA`` reads return 0 with ``apb_slverr``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same-flow reports 1, 2 or 3 cycles apart
     - Each sees the record left by the one before, as in the sequential rule.
   * - Reports of different flows in one set
     - Applied in order. A third flow evicts the least recently used way.
   * - A flow evicted and then reinserted
     - The eviction event carries the old record. The flow starts a new record with packet count 1 and no hold-off.
   * - Events from four slices in one cycle
     - One is taken each cycle, round-robin. The others wait in their slice queues, and a queue holding eight events drops the next one. A slice whose events are not taken holds ten, eight in its queue and two in the formatter's skid buffer, and drops the next.
   * - Packet close and open
     - One cycle with no event taken after the event that opens the new packet. Sequence numbers stay continuous for each collector.
   * - Collector reopened
     - Its numbering continues from the last record of its previous packet.
   * - Template write under traffic
     - Taken within 8 cycles, during which no event is taken. Packets opened after the template macros are written use the new template, earlier ones the old.
   * - Loopback stall
     - Beats wait. None is lost or repeated.
   * - APB access while the main domain is in reset
     - Completes with ``apb_slverr`` and has no effect, when the main reset was seen before the access raised its request. A request already raised waits until the main domain leaves reset and then completes with ``apb_slverr``.
   * - APB access in the first ``pclk`` cycle after ``preset_n`` is released
     - Executes normally, a few cycles later, because the pclk half waits 3 ``pclk`` edges before it reads its synchronizers. If the main domain is in reset or has just left it, the access completes with ``apb_slverr`` or executes normally, and is never executed twice.
   * - APB access in the first ``pclk`` cycle after the main domain leaves reset
     - Either completes with ``apb_slverr`` (main domain still seen in reset by the pclk half) or executes normally. The order is free, and the access is never executed twice. An access that begins more than 2 ``pclk`` cycles plus 6 ``clk`` cycles after ``rst_n`` is released, and at least 2 ``pclk`` cycles after the end of any access that was in flight while the main domain was in reset, executes normally.
   * - Main reset while an APB access is in flight
     - An access whose request was raised before the reset and not yet executed completes with ``apb_slverr`` once the main domain has left reset, and is never executed. An access executed before the reset completes normally with its own read data, or with ``apb_slverr``. An access whose request rises after the main half has left reset and is armed again executes normally, even when its setup phase began before the reset.
   * - APB reset while an access is in flight
     - The access is executed at most once. The main half answers nothing further until it has seen the request low.
   * - Main reset in mid-packet
     - The FIFO is emptied, the open packet is lost and ``lb_valid`` falls. The next beat after reset is a header with ``lb_first`` = 1, which tells ingress to drop any unfinished packet.
   * - Main reset alone
     - Cache, hold flags, queues, FIFO, sequence numbers, configuration and counters return to their reset values. Templates keep their contents. The APB half is not affected.
   * - APB reset alone
     - Only the pclk half returns to idle. Traffic and registers are not affected.

ECO revision
------------

The ECO revision changes only the hold-off of the slice's update rule. A tripped flow stays held until one of its hits lies within one deviation of the mean, however long that takes. Ports, formats, registers, the pipeline and every other rule are those of the base revision given above.

Record
~~~~~~

The expiry field keeps its place and width. Its bit 0 is the held bit (record bit [1] at 256 sets), and its bits 7 to 1 are always written 0. The two hold flags of each way stay in the flip-flops and are updated as in the base, but no outcome depends on them.

Update rule
~~~~~~~~~~~

Lookup, the miss path and the statistics are unchanged. The hold-off of a hit becomes, with ``err`` and ``v`` taken before the update:

.. code-block:: text

   held    = expiry[0]
   rearm   = |err| < v
   trip    = exceed and not held
   expiry' = {7'b0, trip or (held and not rearm)}

A trip makes a trip event from the updated record and sets the held bit. A held hit with ``|err| < v`` clears the held bit and makes no event, so the flow's next hit is tested as armed. Any other held hit leaves the flow held and makes no event, whether it exceeds its threshold or not. A hit with ``|err|`` equal to ``v`` does not re-arm. Because ``thr = 3*v + (F << 4)`` is at least ``v``, a hit that exceeds is never within one deviation, so no report both trips and re-arms.

A miss writes the new record with expiry 0, so every new record starts armed. The epoch advance and the silence clear act on the hold flags as in the base and change no outcome. ``cfg_holdoff`` and the ``HOLDOFF`` register keep their reset value and access and have no effect.

While a flow is held its deviation does not fall, because every hit that keeps it held has ``|step| >= v``, and a trip leaves ``v`` at 1 (1/16 unit) or more. The sample is a whole latency unit (``s = sample << 4``), so a flow re-arms only on a sample that lies strictly within ``v`` of the mean. While ``v`` is 8 or less there may be no such sample until the mean or the deviation moves.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case on one record
     - Outcome in the ECO revision
   * - Trip
     - Trip event from the updated record. The held bit is set.
   * - Hit of a held flow that exceeds its threshold
     - No event. The flow stays held.
   * - Hit of a held flow with ``v <= |err| <= thr``
     - No event. The flow stays held.
   * - Hit of a held flow with ``|err| < v``
     - No event. The held bit is cleared, and the next hit of the flow may trip.
   * - Trip and re-arm on one report
     - Cannot meet, because a report that exceeds is not within one deviation.
   * - Hold-off expiry, ``t + cfg_holdoff`` reached or passed, coarse time wrapped
     - No effect. A held flow stays held.
   * - Epoch advance by 1 or more, with the record in the macros, in U1 or U2 or in flight
     - The hold flags are cleared as in the base. The held bit is not changed.
   * - Silence clear after 2^23 cycles without a report
     - As the epoch advance. The held bit is not changed.
   * - Eviction of a held flow
     - Eviction event with the record as it stood. The held bit leaves with the record and is not exported.
   * - New record written into the way of a held record
     - Starts armed, whatever the victim's held bit was.
   * - Evicted held flow reported again
     - A new record, armed. Its next hit that exceeds trips.
   * - Main reset
     - Every record is invalid, so every flow starts armed with its next report.
   * - Same-flow report 1 or 2 cycles after a trip, a re-arm or a fill
     - Takes the held bit with the rest of the record from U1 or U2. A report 3 or more cycles behind reads it from the macros. The outcome is that of the sequential rule at any spacing.
   * - Reports of the set's other flow
     - Each way has its own held bit. A trip of one flow does not hold the other.
