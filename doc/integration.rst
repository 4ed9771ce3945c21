Telemetry loop integration notes
================================

The telemetry loop (``telemetry_loop``) is delivered as one hard block, a rectangle of about 2:1 built in ASAP7 for 900 MHz. It takes the metadata words of the four egress pipes and returns collector packets to ingress on the loopback, and it is configured over APB. Its ports, formats and registers are given in *Telemetry loop interface*, and its design in *Telemetry loop specification*.

Two revisions are delivered, the base and the ECO. They differ only in the re-arm rule of the aggregation slices and share the outline, pins, macros and clock tree, so either can be placed in the same slot of the chip.

Views
-----

``make handoff`` builds the views of both revisions from the signed-off databases and sign-off's runs that ``make signoff`` leaves, one folder for each revision (``build/handoff/base`` and ``build/handoff/eco``, with a ``MANIFEST`` of checksums). None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Made by
   * - ``gds/telemetry_loop.gds``
     - the top-level layout with the five partition instances, the macros and the standard cells merged
     - the flow's final stage (KLayout merge of the routed DEF with every cell and partition layout)
   * - ``lef/``
     - abstracts of the top and of both partitions: outline, signal pins, supply pins and obstructions on M1 to M7 (the partitions on M1 to M6)
     - OpenROAD ``write_abstract_lef`` on each signed-off database
   * - ``lib/``
     - timing of the top and of both partitions at SS, TT and FF, one file for each level and corner
     - OpenSTA ``write_timing_model``, one corner in each session, on sign-off's extraction of that corner
   * - ``netlist/``
     - gate netlists of the top and of each partition, scan inserted
     - OpenROAD ``write_verilog`` on each signed-off database
   * - ``spef/``
     - parasitics of each level at SS, TT and FF
     - sign-off's extraction of the signed-off databases
   * - ``sdc/``
     - constraints of each level for the ``func`` and ``shift`` modes, with the port budgets resolved to numbers
     - OpenSTA ``write_sdc`` after reading the mode's constraints on the slow corner's extraction

A Liberty view gives scalar setup and hold times at its inputs, timed with ideal edges, and puts a transition limit of 80 ps on every input of a partition, so the top buffers any net into a partition that would exceed it. Flat timing across the hierarchy, from every level's netlist and parasitics, is the reference for the paths that cross a partition's edge (``make flat-timing``). The SRAM macros have only a typical timing model, which the block's timing derates by 10%. Every timing figure that involves a macro is therefore an estimate.

Revisions
---------

The ECO revision differs from the base only inside the four slice instances: a tripped flow stays held until a hit lies within one deviation of the mean, where the base re-arms it when its hold-off expires (*Telemetry loop interface*, ECO revision). In the ECO revision ``cfg_holdoff`` and the ``HOLDOFF`` register have no effect. The outline, pins, pin order, macros, clock tree and supply grid of both revisions are the same, and so are the top's netlist and the formatter, so either revision fits one slot and one set of chip constraints. The revision is chosen by the views' folder: ``build/handoff/base`` or ``build/handoff/eco``.

Choose the ECO revision where a flow's trip should stand until its latency has come back within one deviation of its mean, so that a flow that stays slow is not re-armed and reported again at every hold-off; choose the base where the collector expects a trip to re-arm after a fixed hold-off, which ``cfg_holdoff`` sets. The ports, registers and timing views are otherwise the same: the ECO revision's slices differ in 176 added and 18 removed cells each, and the top's own netlist and layout are the base's (its repair ECO, run on the ECO slices' views, changed no cell: run top-eco-1).

Record loop
-----------

The slice's record loop (the record read from the record store, updated and written back, with its forwarding) is the path that the ECO changes. Its slack on sign-off's extraction of each revision's signed-off slice (``make slice-record-loop``, with ``OWN_VARIANT=eco`` for the ECO revision):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Runs
   * - base
     - +51.5 ps
     - +78.4 ps
     - +477.4 ps
     - +17.6 ps
     - slice-signoff-6
   * - ECO
     - +31.0 ps
     - +78.4 ps
     - +464.5 ps
     - +18.2 ps
     - slice-eco-signoff-3

The base keeps the 50 ps of the loop that the specification reserves for the ECO (Record loop, +51.5 ps at SS). The ECO uses 20.5 ps of it, in its select of the held state ahead of the write data, and leaves +31.0 ps. Both revisions meet setup and hold at every corner on the loop.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - main clock, pin on the south edge
   * - ``pclk``
     - 100 MHz (10 ns)
     - 100 MHz
     - APB clock, asynchronous to ``clk`` and at most half its frequency, pin on the west edge

The block's constraints carry 30 ps of setup uncertainty and 8 ps of hold uncertainty on each clock, and the chip's jitter must fit within them. The block balances its clock tree, partitions included. Its port budgets count from the mean arrival of the clock at the block's registers, so the chip must allow for the block's insertion delay, which the Liberty view gives.

Resets
------

``rst_n`` resets the main domain and ``preset_n`` the APB domain. Both are active low, may be asserted at any time without a clock and are released inside the block through two-flop synchronizers, so the chip may drive them from any reset logic. A domain stays in reset for at least two clock edges after its reset is released, so a short pulse still resets it completely. Either reset may be used alone. The effect of each is given in *Telemetry loop specification*, Resets, and no port accepts a transfer while the logic behind it is in reset. An APB access that meets a main reset shorter than about one ``pclk`` cycle can complete normally and take effect after the reset, so ``apb_slverr`` does not reveal every main reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, with both inputs held at 0
   * - ``shift``
     - 1
     - 1
     - scan shift with both clocks at 100 MHz, ``test_mode`` bypassing the reset synchronizers

Port budgets
------------

A budget is the delay outside the block, from the clock edge to an input or from an output to the capturing edge, and its minimum is 0. Every input is assumed to be driven by a BUFx4_ASAP7_75t_L and every output to be loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in
     - ``func`` out
     - ``shift``
   * - ``egP_valid``, ``egP_data``, ``egP_ready``
     - ``clk``
     - 555 ps
     - 555 ps
     - 4 ns
   * - ``lb_ready``, ``lb_valid``, ``lb_first``, ``lb_data``
     - ``clk``
     - 500 ps
     - 500 ps
     - 4 ns
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 500 ps, held at 0
     - 
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` or ``pclk``
     - hold only (minimum 0)
     - hold only (minimum 0)
     - 4 ns

``scan_out`` is not observed in ``func``. The scan ports' setup is timed only in ``shift``: with ``scan_en`` at 0, ``scan_in`` reaches no register and no partition pin other than the partitions' ``scan_in`` (``scripts/scan_capture_check`` proves this on the netlist of every level), so its setup at the functional clock has no meaning, and the ports stand on the west edge, up to 500 um of channel from the slices' scan pins. Their hold is checked in both modes.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - south
     - ``eg0_*`` to ``eg3_*``, ``clk``, ``rst_n``
     - pipes in order from pipe 0 at the west, each below its slice, with ``clk`` and ``rst_n`` between pipes 1 and 2
   * - north
     - ``lb_valid``, ``lb_ready``, ``lb_first``, ``lb_data``
     - ``lb_data`` bit 0 at the west
   * - west
     - ``apb_*``, ``pclk``, ``preset_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
   * - east
     - none
     -

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and routes on M1 to M7. Its grid ends in vertical M7 straps at a pitch of 20 um. The chip must run horizontal M8 straps of both nets across the block at a pitch of 20 um and connect them to the M7 straps at every crossing. These crossing points are the feed points of the block's IR-drop analysis, which limits the static drop from them to 2% of the supply (1% inside each partition, fed at its own M6 to M7 via points). The chip's drop down to the crossing points comes on top. The grid is sized for an estimated 175 mW, of which 131 mW is the requirement's estimate for the 43 macros.

The M7 straps stand at x = 6.08 + 20k um (VSS) and 16.08 + 20k um (VDD), with the straps at the block's edges and beside the slices' outlines named in the sign-off configuration's sources; the M8 crossings that the analysis feeds lie at y = 10 + 20k um (VDD) and 20 + 20k um (VSS), 222 points for VDD and 228 for VSS. A chip grid of another pitch or offset must be checked against these points.

Static drop from those points, with the partitions' power from their own sign-off runs (slice 29.3 mW, formatter 37.7 mW) and the top's cells at an activity of 0.1:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - ``aggregation_slice``, fed at its M6 to M7 via points
     - 0.60%
     - 0.72%
     - 1%
     - sign-off ir, slice-signoff-6
   * - ``report_formatter``, the same
     - 0.87%
     - 0.80%
     - 1%
     - sign-off ir, formatter-signoff-7
   * - ``telemetry_loop``, each partition's power spread over its M6 straps
     - 1.24%
     - 1.30%
     - 2%
     - ``scripts/ir_partition_check`` on top-signoff-5's database (base)
   * - ``telemetry_loop``, the same, ECO revision
     - 1.24%
     - 1.30%
     - 2%
     - ``scripts/ir_partition_check`` on top-eco-signoff-1's database

Sign-off's own analysis at the top puts each partition's whole current on one node at the centre of its supply pin and reads 3.71% (VDD) and 6.71% (VSS) over the formatter. That figure comes from the lumping, not from the grid, and is listed as a fault of the sign-off command; the rows above are the project's stand-in check, which fails, as it must, on a feed along the west edge only.

Scan
----

The block has 22 scan chains on ``scan_in[21:0]`` and ``scan_out[21:0]``, each clocked by one clock. Bits 0 and 1 are the top-level chains on ``clk`` and ``pclk``, and bits 2 to 21 are the partitions' chains on ``clk``, four for each partition. The assignment is given in *Telemetry loop specification*, Scan, and the order and length of each chain are those of the delivered netlist.
