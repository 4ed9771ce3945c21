Release 1.1: hold-cell and utilization recovery
===============================================

Release 1.1 is commit f05e0f7. It takes back the area and power that hold cells cost the partitions in release 1.0 (commit 656b0d7), in the same outlines, with the RTL and benches unchanged. This record gives the release build and its verdicts, release 1.0 against release 1.1, the flow changes, the trial build that came before and the faults that it found, and what is open. Every figure of release 1.1 below is from the release build's runs or from the project's scripts on that build's databases and sign-off extraction, unless another run is named.

What was run
------------

On 25 December 2026 (times UTC), on a machine with no earlier results, from a clean clone of the repository with an empty build folder:

#. ``make -j3 signoff SIGNOFF_ARGS=--record`` of commit f05e0f7, from 08:06 to 15:19 (433 minutes, in one piece; exit 0). It built every level of both revisions to GDS (the ECO revision through ``make eco`` on the new base slice and ``make top-eco``), ran the whole ``signoff run`` at every level of both revisions with ``--record``, then the project's own checks on the layouts of both revisions and the verdict gate. It shared the machine with a trial of CI for its first 47 minutes and with the release runs below from 10:54, so it took longer than the trial build's 233 minutes.
#. ``signoff run --release`` at every level of both revisions, each with its own output folder under ``build/release/``, beside the build, with 4 cores each: the partitions' runs one at a time, each once that level's ``--record`` run had written its report (from 10:54 to 13:50), and the top's two runs together from 14:04, once both top databases were final, while the top's ``--record`` runs were still in their DRC (they ended at 15:31 and 15:33).

The ``--record`` runs rewrote ``runs/signoff.csv``. It held the same figures as before: ``git diff runs/signoff.csv`` is empty after them, so this build reproduced every figure that the earlier, cut-off build of the same code had recorded (below). Under the release bars the command's ``record`` check compares each run's main figures with that file.

An earlier release build of commit e8cae32 (the same code; f05e0f7 adds only its recorded figures and the text of ``signoff/pending``), started at 03:44 on the same day, had finished all six sign-off runs with the same verdicts as below, and the base revision's own checks had passed, when the machine it ran on was stopped during the ECO revision's own checks, at about 08:00; its results were lost with the machine. Its ``--record`` figures are the ones that f05e0f7 carries. It is not the release build, since it did not run in one piece.

Verdicts
--------

Run names: the ``--record`` runs of ``make signoff`` are slice-signoff-11, formatter-signoff-11, top-signoff-9 (base) and slice-eco-signoff-7, formatter-eco-signoff-5, top-eco-signoff-5 (ECO revision); the runs under the release bars are slice-release-3, formatter-release-3, top-release-3, slice-eco-release-3, formatter-eco-release-3 and top-eco-release-3. Slack is sign-off's, in ps, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - ``make signoff`` (``--record``)
     - ``--release``
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - aggregation_slice
     - base
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``record`` among them)
     - +49.2
     - +23.5
     - +230.0
     - +6.0
   * - report_formatter
     - base
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +13.2
     - +11.2
     - +166.9
     - +5.9
   * - telemetry_loop
     - base
     - SIGNOFF OPEN, 28 checks pass; open: ``ir`` (``tool:`` row)
     - SIGNOFF FAIL, 29 checks pass (``record`` among them); failed: ``ir`` alone
     - +69.3
     - +17.8
     - +275.0
     - +8.2
   * - aggregation_slice
     - ECO
     - SIGNOFF PASS, 29 checks (``frozen`` among them)
     - SIGNOFF PASS, 30 checks
     - +10.7
     - +23.5
     - +230.3
     - +6.0
   * - report_formatter
     - ECO (the base formatter)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +13.2
     - +11.2
     - +166.9
     - +5.9
   * - telemetry_loop
     - ECO
     - SIGNOFF OPEN, 28 checks pass; open: ``ir`` (``tool:`` row)
     - SIGNOFF FAIL, 29 checks pass; failed: ``ir`` alone
     - +69.3
     - +17.8
     - +275.0
     - +8.2

The ECO slice: 176 cells added, 0 moved, 0 resized, 17 removed, 444 nets rerouted (sign-off's ``frozen`` figures; its ``eco_cells_added_or_moved`` is 176 against 200).

The top's IR item is the ``tool:`` row of ``signoff/pending``, tried again in this build: the command lumps each partition's current on one node at its supply pin's centre and reads 3.6556% (VDD) and 6.6206% (VSS) at the formatter in run top-signoff-9. Under the release bars nothing may be open, so the top's release runs report ``SIGNOFF FAIL`` on that item. The project's stand-in, ``scripts/ir_partition_check``, reads 1.22% (VDD) and 1.25% (VSS) against 2% on the final top of each revision.

Own checks on the layouts
-------------------------

``make signoff`` ran ``make own-layout-checks`` for each revision after the sign-off runs, and then the verdict gate.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - Scan shift through every chain: slice, formatter, top
     - pass (slice 4 chains, formatter 4 chains, top: every flop of each chain shifted)
     - pass
   * - Scan capture proof (slice, formatter, top)
     - pass
     - pass
   * - Level figures: routed utilization, slice and formatter (56% + 5)
     - slice 60.2%, formatter 60.9%; pass
     - ECO slice 60.3%, formatter 60.9%; pass
   * - Level figures, top: SLVT share, channel widths
     - SLVT 3.9% (slice 12.5%, formatter 3.6%), channels 9.86 to 9.91 um; pass
     - SLVT 3.9% (ECO slice 12.5%), channels within 9.91 um; pass
   * - Slice clock: register insertion and skew at SS, macro clocks from the register mean at SS / FF
     - 223.3 ps and 26.3 ps; +13.4 to +28.9 ps / +4.9 to +19.2 ps; pass
     - 223.3 ps and 24.7 ps; +13.6 to +28.9 ps / +5.0 to +19.2 ps; pass
   * - Formatter clock: register skew SS / FF, macro clocks from the register mean at SS / FF
     - 71.1 ps / 59.9 ps; -26.9 to +4.0 ps / -26.8 to +4.4 ps; pass
     - the same formatter: pass
   * - Top clock: register insertion and skew at SS
     - 495.1 ps and 80.6 ps; port registers within 44.8 ps of the mean; pass
     - 495.1 ps and 80.6 ps; port registers within 44.8 ps; pass
   * - Clock network census (cells, area, balance buffers, longest buffer run): slice, formatter, top
     - slice 749 cells, 170.9 um2, 14, 4; formatter 856, 198.7 um2, 23, 8; top 408, 90.2 um2, 55, 16 (``delaybuf_37_clk`` to ``clkbuf_0_top_clock_south_clk_regs``); pass
     - the same counts (the ECO slice's clock network is the base slice's); pass
   * - Record loop of the slice: setup at SS, hold at FF
     - +72.5 ps, +6.0 ps
     - +52.0 ps, +6.0 ps
   * - Flat timing, ``func``: setup SS / hold SS / hold FF
     - +29.0 / +17.8 / +1.4 ps, pass
     - +10.7 / +17.8 / +1.4 ps, pass
   * - Flat timing, ``shift``: setup SS / hold SS / hold FF
     - +822.3 / +27.2 / +1.4 ps, pass
     - +822.3 / +27.2 / +1.4 ps, pass
   * - Top grid IR with the partitions' power over their straps (stand-in), VDD / VSS
     - 1.222% / 1.253% (the top grid alone 0.83%), pass
     - 1.222% / 1.253%, pass
   * - Verdict of the own checks
     - OWN_CHECKS PASS (base)
     - OWN_CHECKS PASS (eco); then the verdict gate: SIGNOFF_VERDICTS PASS (four runs PASS, the two top runs OPEN)

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are from its release build (``runs/release_1_0.rst``) and from the project's scripts on its signed-off databases; release 1.1's from the release build's runs above and the same scripts on its databases and sign-off extraction. Hold cells are counted by ``scripts/hold_buffer_report`` at FF, each classed by the endpoint of the worst hold path through it; the clock network by ``scripts/clock_network_report``; utilization by ``scripts/level_figures`` (placed on the placement stage's database, routed on the signed-off one); the clock by ``scripts/clock_report``; the record loop by ``make slice-record-loop``. Power is sign-off's at TT; slack is sign-off's in ``func``.

.. list-table::
   :header-rows: 1

   * - Level and figure
     - Release 1.0 (656b0d7)
     - Release 1.1 (f05e0f7)
   * - Slice: hold cells (register data / macro inputs)
     - 4,093 (3,858 / 235)
     - 508 (405 / 103)
   * - Slice: utilization routed (placed)
     - 64.6% (58.3%)
     - 60.2% (58.2%)
   * - Slice: power, of it clock
     - 29.291 mW, 2.788 mW
     - 28.496 mW, 2.016 mW
   * - Slice: setup SS, hold SS, setup FF, hold FF
     - +39.0, +43.4, +223.2, +14.2 ps
     - +49.2, +23.5, +230.0, +6.0 ps
   * - Slice: clock network cells, area, balance buffers, longest buffer run
     - 833, 282.0 um2, 9, not recorded
     - 749, 170.9 um2, 14, 4
   * - Slice: register insertion and skew at SS; macro clocks from the register mean, SS / FF
     - 255.4 ps, 32.5 ps; +12.0 to +29.5 ps / not recorded
     - 223.3 ps, 26.3 ps; +13.4 to +28.9 ps / +4.9 to +19.2 ps
   * - Slice: record loop at SS (hold at FF)
     - +51.5 ps (+17.6 ps)
     - +72.5 ps (+6.0 ps)
   * - ECO slice: hold cells (register data / macro inputs)
     - 4,091 (3,884 / 207)
     - 507 (419 / 88)
   * - ECO slice: utilization routed; power, of it clock
     - 64.7%; 29.297 mW, not recorded
     - 60.3%; 28.503 mW, 2.015 mW
   * - ECO slice: setup SS, hold SS, setup FF, hold FF
     - +21.7, +43.3, +223.0, +14.3 ps
     - +10.7, +23.5, +230.3, +6.0 ps
   * - ECO slice: record loop at SS (hold at FF)
     - +31.0 ps (+18.2 ps)
     - +52.0 ps (+6.0 ps)
   * - ECO slice: cells added, moved, removed by ``make eco``
     - 176, 0, 18
     - 176, 0, 17
   * - Formatter: hold cells (register data / macro inputs)
     - 5,281 (3,401 / 1,880)
     - 3,414 (2,544 / 870)
   * - Formatter: utilization routed (placed)
     - 63.6% (58.4%)
     - 60.9% (57.9%)
   * - Formatter: power, of it clock
     - 37.659 mW, 1.862 mW
     - 37.135 mW, 1.339 mW
   * - Formatter: setup SS, hold SS, setup FF, hold FF
     - +12.1, +10.0, +181.6, +7.7 ps
     - +13.2, +11.2, +166.9, +5.9 ps
   * - Formatter: clock network cells, area, balance buffers, longest buffer run
     - 884, 333.1 um2, 20, 6
     - 856, 198.7 um2, 23, 8
   * - Formatter: register skew SS / FF
     - 97.2 ps / not recorded
     - 71.1 ps / 59.9 ps
   * - Formatter: macro clocks from the register mean, SS / FF
     - -32.3 to +32.6 ps / -31.5 to +24.5 ps
     - -26.9 to +4.0 ps / -26.8 to +4.4 ps
   * - Top: hold cells (register data / partition inputs / unconstrained)
     - 1,146 (1,142 / 0 / 4)
     - 1,118 (1,062 / 52 / 4)
   * - Top, ECO revision: hold cells
     - not counted
     - 1,118 (1,062 register data / 52 partition inputs / 4 unconstrained)
   * - Top: power, of it clock (ECO revision)
     - 158.095 mW, 2.039 mW (158.122 mW)
     - 153.844 mW, 1.505 mW (153.871 mW)
   * - Top: setup SS, hold SS, setup FF, hold FF (ECO revision)
     - +29.8, +25.4, +246.8, +2.4 ps (+29.8, +25.7, +246.9, +2.5 ps)
     - +69.3, +17.8, +275.0, +8.2 ps (the same in the ECO revision)
   * - Top: clock network cells, area, balance buffers, longest buffer run
     - 395, 126.4 um2, 29, 11
     - 408, 90.2 um2, 55, 16
   * - Top: port registers from the mean at SS (sign-off's port skew); register insertion and skew at SS
     - not recorded; 509.7 ps, 77.4 ps
     - 44.8 ps; 495.1 ps, 80.6 ps
   * - Flat timing in ``func``: setup SS, hold SS, hold FF (ECO revision)
     - +14.1, +25.0, +5.8 ps (+14.5, +25.0, +6.4 ps)
     - +29.0, +17.8, +1.4 ps (+10.7, +17.8, +1.4 ps)
   * - Flat timing in ``shift``: setup SS, hold SS, hold FF (ECO revision)
     - +924.7, +32.7, +8.9 ps (the same)
     - +822.3, +27.2, +1.4 ps (the same)
   * - SLVT share of cells: slice, formatter, top
     - 11.4%, 3.3%, 4.0%
     - 12.5%, 3.6%, 3.9%
   * - IR drop, VDD / VSS: slice, formatter (sign-off); top (sign-off's ``tool:`` reading; stand-in)
     - 0.60% / 0.72%, 0.87% / 0.80%; 3.7071% / 6.7141%; 1.24% / 1.30%
     - 0.70% / 0.71%, 0.87% / 0.80%; 3.6556% / 6.6206%; 1.22% / 1.25%

The hold cells fell by 88% in the slice, 35% in the formatter and 2% at the top; both partitions, and the ECO slice, now lie within 56% + 5 points routed, in the same outlines, and the formatter's macro clocks within the plan's window. The partitions' hold slack at FF is now the 6 ps that flat timing needs, no longer 14 or 8; the top's rose from +2.4 to +8.2 ps, and its setup slack from +29.8 to +69.3 ps. The top's balance delay is made of smaller buffers: less area and clock power, but a longer run (16 cells). Flat hold at FF fell from +5.8 to +1.4 ps (see What is open).

Flow changes
------------

Each change is at a cause that ``runs/hold_buffers.rst`` named or that a run below showed.

#. Scan order after the tree (``flow/scan_reorder.tcl``, run from ``flow/clock_attach.tcl`` before the tree's timing repair). Each chain follows a walk of the built tree, so that neighbours on a chain hang on one leaf and the shift path gets the common-path credit. Chain count, lengths, ports, domains and the rule that no chain ends on a synchronizer's first stage are kept. Slice: 4,503 of 4,888 links within one leaf; formatter: 5,700 of 6,212.
#. Hold margins from their reason. Every partition margin (tree stage, global route, repair ECO) is 6 ps, the margin that flat timing needs inside a partition; the slice kept 20 ps at global route before. The top's repair ECO keeps release 1.0's 8 ps, since its FF hold slack is the floor that the release keeps.
#. Clock buffers. The partitions' trees and the top's tree are built from BUFx12f at the root, the leaves and the balance buffers, with BUFx8, BUFx6f and BUFx4 along the wires, in place of BUFx24 alone. A tree from BUFx8 first failed setup at the slice's tree stage by 36 ps and was dropped.
#. Formatter macro clocks (``flow/clock_attach.tcl``). Each macro clock is fed beside the tree buffer whose arrival brings it nearest 5 ps ahead of the register mean at both corners, within 60 um: a BUFx4 beside that buffer on its input net drives the wire to a BUFx12f at the macro pin. The delay from the feed to the macro pin is fitted as a line in the distance after each round, and a macro more than 3 ps off is fed again. Two forms were tried first on the tree stage and dropped: one buffer at the macro pin on a branch of the feed net did not settle (each new feed changed the branch; -43.2 to +37.3 ps at SS after three rounds), and one buffer beside the feed settled but drove up to 43 um of wire into 50 fF, so the banks' clock pins read 154 ps of slew at SS. The target of -5 ps, not -15, follows from the corners: the macro's clock scales less from FF to SS than the registers', and with -15 ps the macros came to -33.5 ps at SS.
#. Formatter gated groups (``flow/gate_balance.tcl``). Each clock gate whose registers' mean lies more than 4 ps from the register mean is fed again from the clock net above the gates, within 40 um, that brings its group nearest the mean at both corners; buffers left without a load are removed, and no cell is added. On the tree stage 13 and then 7 gates were fed again; the SS register spread went from 335.1 to 390.7 ps to 333.6 to 380.0 ps, the FF spread stayed about 43 ps.
#. Formatter hold cells made smaller (``flow/route_repair.tcl``, after the repairs at global route). Each HB4xp67 hold cell takes the smallest of HB3xp67, HB2xp67 and HB1xp67 that keeps hold through it and through the driver ahead of it within the margin, and setup through it, at both corners: 2,469 cells, 86.9 um2, at the formatter's global route. Done instead in the repair ECO on the routed databases, it made 357 (slice) and 3,094 (formatter) cells smaller, and rerouting their nets left 195 and 3,596 router violations that routing every net afresh did not clear; that form was dropped.
#. Repair ECO route. The ECO session now reads the global router's layer settings at every level, and takes the tree's non-default rule (double spacing) off the clock nets ahead of its detailed route. Without the latter the slice's repair of 40 nets kept 361 clock-to-rail spacing violations at the pins of the gated trees' root buffers and clock gates, none of which its first route had; with it the same repair routed clean in two iterations. A second repair round now names its clock-leaf split buffers afresh (the formatter's second round had stopped on a name that the first round used).

The trial build (commit 41f57e2)
--------------------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` of commit 41f57e2, on a clean clone with an empty build folder, from 21:45 on 24 December to 01:39 on 25 December 2026 (233 minutes, in one piece). It built every level of both revisions to GDS and ran the whole ``signoff run`` at each, then exited 2 at the top's failed run, so that its own checks did not run inside it (the fault of item 3 below). They were run on the same build folder afterwards (``make own-layout-checks``, both revisions). Its ``--record`` wrote that clone's ``runs/signoff.csv``; the file was not taken into the project, since the runs did not pass. Run names: slice-signoff-9, formatter-signoff-9, top-signoff-7 (base), slice-eco-signoff-5, formatter-eco-signoff-3, top-eco-signoff-3 (ECO revision). Slack is sign-off's, in ps, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - aggregation_slice
     - base
     - SIGNOFF FAIL, 26 checks pass; ``gatesim``: the silence run on the final netlist had no verdict within its 40 minutes
     - +49.2
     - +23.5
     - +230.0
     - +6.0
   * - report_formatter
     - base
     - SIGNOFF PASS, 27 checks
     - +13.3
     - +11.2
     - +167.0
     - +5.9
   * - telemetry_loop
     - base
     - SIGNOFF FAIL, 25 checks pass; ``clocks``: port skew 59.5 ps at SS against 55.6 (4 of 402 port registers); ``levels``: the slice's run failed; ``ir`` open (its ``tool:`` row, 3.66% / 6.62% in this run)
     - +52.9
     - +24.2
     - +266.9
     - +8.1
   * - aggregation_slice
     - ECO
     - SIGNOFF FAIL, 27 checks pass, gate-level simulation among them; ``frozen``: two hold cells of the ECO's list have other names in the new base
     - +10.7
     - +23.5
     - +230.3
     - +6.0
   * - report_formatter
     - ECO (the base formatter)
     - SIGNOFF PASS, 27 checks
     - +13.3
     - +11.2
     - +167.0
     - +5.9
   * - telemetry_loop
     - ECO
     - SIGNOFF FAIL as at the base, 25 checks pass
     - +52.9
     - +24.2
     - +266.9
     - +8.1

Own checks on the trial build (base, then ECO revision): scan shift passes at the slice (4 chains, 4,889 flops) and the formatter (4 chains, 6,213 flops) and fails at the top (item 4); scan capture, level figures, clock network census, flat timing in both modes and the IR stand-in pass; the formatter's clock report fails on one macro clock (item 6). Flat timing: setup +29.0 ps at SS and hold +4.3 ps at FF in ``func`` (release 1.0: +14.1 and +5.8), hold +6.0 ps at FF in ``shift`` (+8.9). The IR stand-in reads 1.22% (VDD) and 1.25% (VSS) against 2%.

Faults found by the trial, and their fixes
------------------------------------------

#. The slice's gate-level silence run (2^23 idle cycles) took 2,312 s on a quiet machine (run slice-signoff-8) and had no verdict within the 40 minutes of ``patience = 2`` under ``make -j3``. The slice's sign-off configuration now has ``patience = 3`` (60 minutes; commit f865062). The bench and the netlist are unchanged.
#. The ECO slice's ``frozen`` list named the two hold cells (``hold6113``, ``hold6912``) that the re-arm rule leaves without loads in release 1.0's base; in the new base the same data bit carries one (``hold6026``). The ECO script found and removed the right cells (``make eco`` removed 17 cells that its patch leaves unloaded); the list now names the new base's cell (commit 0dbee81). The budget is unchanged.
#. ``make signoff`` stopped at the top's failed run, before both revisions' own checks. The top's runs no longer stop it; after the own checks a gate (``make signoff-verdicts``) reads each sign-off run's verdict and fails naming every run whose verdict is neither PASS nor OPEN (commit 75c08b4). CI sees the gate fail on made-up reports with one FAIL and one missing run (``make signoff-verdicts-case``).
#. The top's scan shift check failed: its clk chain shifted 765 flops, and the netlist holds 1,317. The scan reorder after the tree followed at most 4 buffers from a flop's scan-out to the next scan-in; at the top one shift path runs along a functional net through 7 wire buffers that placement's repair put on it, so the trace stopped after 765 flops and only those were stitched again. The trace now follows up to 16 buffers, and a traced chain must reach its scan-out port's buffer (``FLW-0138``). On the trial top's placed database all 1,317 flops are reordered (1,294 of 1,316 links within one leaf); with the old limit, the new check stops the flow (commit 6323923).
#. The top's port skew: release 1.1's top tree (BUFx12f and smaller) left three register leaves at 69 to 98 ps of slew after routing, one of them the south registers' leaf across 121 um. The routed top's port registers already lay up to 58.5 ps after the mean at SS on the kit's extraction (the trial's final stage, ``scripts/clock_report``); the repair ECO then cut the three leaves, after the groups had been balanced, and sign-off read 59.5 ps for four port registers against 55.6. The top's tree stage now cuts register leaves over 40 ps of slew on placement parasitics into groups of about 15 um before it balances the groups, as the formatter's does. On the trial's placed top with this change (run top-cts-split-1, from commit 0dbee81, so without the scan fix of item 4), five leaves took 20 buffers; the routed top's port registers lay at most 46.4 ps (SS) and 38.0 ps (FF) from the mean on the kit's extraction, against 58.5 ps for the trial's top at the same stage; its repair ECO added 12 cells and resized 10 in its first round, routed clean, found no leaf over 55 ps, and its second round had nothing to do; sign-off's ``clocks`` (16 of 16) and ``slack`` (39 of 39: setup +47.2 ps at SS, hold +8.1 ps at FF) and ``electrical`` then passed on the repaired top (``--only``, own output folders). The whole sign-off run was not made on it.
#. The formatter's macro clocks: fed by arrival on placement parasitics, they moved by -17 to +9 ps through routing, and ``u_packer.u_template_high`` came to -36.5 ps at SS. The repair ECO now sizes each macro clock's feed buffer and pin buffer, on the parasitics that sign-off extracted, to bring its clock nearest the -5 ps target at both corners, where it lies more than 20 ps off, without passing 55 ps of slew at the pair's pins. Sizing every macro more than 5 ps off was tried first on the trial's formatter: it moved six of eleven macros, and the hold repair at their data pins then took 236 hold cells where the trial's had taken 130, against a utilization already at 60.9%; so only far-off macros are sized. On the trial's formatter (run formatter-eco-size-1: its repair ECO with the step, first round on the trial's sign-off extraction), one macro was sized (``macro_clock_feed_10`` BUFx4 to BUFx2, ``macro_clock_buffer_10`` BUFx12f to BUFx8: 32.0 to 21.6 ps off the target), the round added 150 cells where the trial's added 147, and on the round's own extraction (the kit's rules) the macro clocks lie from -26.8 to +4.1 ps at SS and -26.7 to +4.5 ps at FF, register skew 71.1 ps, utilization 60.9% as in the trial's same round; the second round sized none. The formatter was not signed off with it.

In the release build: the slice's gate-level simulation passed within ``patience = 3`` in both revisions (item 1); the ECO slice's ``frozen`` check passed (item 2); ``make signoff`` ran both revisions' own checks and the verdict gate after the sign-off runs (item 3); the top's scan shift check passed through every flop of its chains (item 4); sign-off's ``clocks`` passed at the top, port skew 44.8 ps at SS (item 5); and the formatter's macro clocks lie within the window, -26.9 to +4.0 ps at SS and -26.8 to +4.4 ps at FF (item 6).

What is open
------------

- The top's IR item stays a ``tool:`` row of ``signoff/pending``, tried again in this build (3.6556% (VDD) and 6.6206% (VSS) in run top-signoff-9); the project's stand-in reads 1.22% (VDD) and 1.25% (VSS). Under the release bars the top fails on it alone.
- Flat timing across the hierarchy passes in both modes, but its hold slack at FF in ``func`` is +1.4 ps, below release 1.0's +5.8 ps, so this figure is not kept as it was. The worst path runs from the slice's ``cnt_evict`` register in ``u_slice1`` (clock 291.4 ps) to the top's ``u_evictions.pulse_held[1]`` (clock 345.6 ps, 54 ps later), with the flat constraints' 8 ps of hold uncertainty; the next runs from the top's report builder to the slice's ``s1_report`` (82 ps later, +1.9 ps). Sign-off, which times the partitions by their views, reads +8.2 ps as the top's worst hold at FF. The partitions keep 6 ps inside, and the top's repair keeps 8 ps on the views' reading, which paths across a partition's edge need not keep on flat timing's. Not tried in this release: a hold margin in the top's repair for those paths, taken from flat timing's reading.
- The top's balance delay ahead of the south registers still runs through 16 buffers in series (``scripts/clock_network_report``), of BUFx12f and smaller cells; release 1.0's ran through 11 BUFx24. The clock network's area and power fell (above), the run's length did not.
- Gate-level simulation at the top runs the partitions as RTL.
- ``make ci`` took 47 minutes in a trial of ``.ci/run`` on a clean clone of f05e0f7 with an empty home folder, beside this release build's first hour (from 08:06 to 08:53, while the partitions' flows ran with 15 threads); the aim is 20.

Earlier runs of this release
----------------------------

Before the trial, on 24 December 2026: slice-signoff-8 (the slice on commit 62583d8, the same layout and figures as slice-signoff-9, failing only ``record`` against release 1.0's recorded figures), formatter-grt-2 (global route with the hold cells made smaller: 60.8%, setup -3.5 ps, no overflow), formatter-partial-1 (some checks on a formatter whose macro clock feed buffers and their nets shared names; the netlist's gate-level reading and the extraction of those 11 nets failed, fixed in c226e4c).
