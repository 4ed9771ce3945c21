Release 1.0: make signoff from a clean checkout, and the release bars
=====================================================================

This record covers the release runs of both revisions: ``make signoff`` from a clean checkout with an empty build folder, and ``signoff run --release`` at every level of both revisions. Every figure below is from these runs.

What was run
------------

The runs were made on 23 and 24 December 2026 (times UTC). The checkout was new, and ``build/`` an empty folder on a machine with no earlier results.

#. ``make -j2 -k signoff SIGNOFF_ARGS=--record`` on commit 6e91826, started at 21:42. Synthesis, the slice's flow through its repair ECO and views, and the formatter's flow to its repair ECO ran. The ECO revision's patch stage, however, ran at once beside the base slice's synthesis and failed (``ORD-0007``: the signed-off slice database that it reads did not exist yet), since its rule named that database in its key but not as a prerequisite. The ECO layout likewise took sign-off's extraction of the base slice only where it happened to be there.
#. The run was stopped at 23:10, during the formatter's repair ECO. Commit bfb6972 fixed the order: the patch waits for the base slice's repair stage; the ECO layout waits for the base slice's sign-off run under ``make signoff`` and fails without its extraction; and the partitions' sign-off runs are prerequisites of the top's, so that they run beside the top's flow.
#. ``make -j3 -k signoff SIGNOFF_ARGS=--record`` on commit bfb6972, on the same build folder, from 23:10. Stages are keyed on the content of their inputs, and bfb6972 changes only the order of the make rules, so the stages that the first run had finished (the slice to its views, the ECO revision's synthesis, the formatter to its final stage) were kept and everything else was built. The formatter's repair ECO started again from its beginning.
#. The second run ended at 02:48 (218 minutes; exit 2, from the own checks' listed items). ``signoff run --release`` ran at every level of both revisions, each with its own output folder under ``build/release/``, as soon as each level's databases were signed off, beside the build, from 00:00 to 03:10.

The ``--record`` runs of ``make signoff`` rewrote ``runs/signoff.csv`` with the same figures that it held (``git diff runs/signoff.csv`` is empty after them): the clean build reproduced the figures of runs slice-signoff-6, formatter-signoff-7, top-signoff-5, slice-eco-signoff-3, formatter-eco-signoff-1 and top-eco-signoff-1. Under the release bars the command's own ``record`` check compares each run's main figures with ``runs/signoff.csv``; it passed at every level of both revisions.

Verdicts
--------

Run names: the ``--record`` runs of ``make signoff`` are slice-signoff-7, formatter-signoff-8, top-signoff-6 (base) and slice-eco-signoff-4, formatter-eco-signoff-2, top-eco-signoff-2 (ECO revision); the runs under the release bars are slice-release-1, formatter-release-1, top-release-1, slice-eco-release-1, formatter-eco-release-1 and top-eco-release-1. Slack is sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - ``make signoff``
     - ``--release``
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - aggregation_slice
     - base
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``record`` among them)
     - +39.0
     - +43.4
     - +223.2
     - +14.2
   * - report_formatter
     - base
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +12.1
     - +10.0
     - +181.6
     - +7.7
   * - telemetry_loop
     - base
     - SIGNOFF OPEN, 28 checks pass; open: ``ir`` (``tool:`` row)
     - SIGNOFF FAIL, 29 checks pass; failed: ``ir`` alone
     - +29.8
     - +25.4
     - +246.8
     - +2.4
   * - aggregation_slice
     - ECO
     - SIGNOFF PASS, 29 checks (``frozen`` among them)
     - SIGNOFF PASS, 30 checks
     - +21.7
     - +43.3
     - +223.0
     - +14.3
   * - report_formatter
     - ECO (the base formatter)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +12.1
     - +10.0
     - +181.6
     - +7.7
   * - telemetry_loop
     - ECO
     - SIGNOFF OPEN, 28 checks pass; open: ``ir`` (``tool:`` row)
     - SIGNOFF FAIL, 29 checks pass; failed: ``ir`` alone
     - +29.8
     - +25.7
     - +246.9
     - +2.5

The ECO slice: 176 cells added, 0 moved, 18 removed (the command's ``eco_cells_added_or_moved`` is 176 against 200).

The top's IR item is the ``tool:`` row of ``signoff/pending``: the command lumps each partition's current on one node at its supply pin's centre and reads 3.7071% (VDD) and 6.7141% (VSS) at the formatter in run top-signoff-6. Under the release bars nothing may be open, so the top's release runs report ``SIGNOFF FAIL`` on that item alone. The project's stand-in, ``scripts/ir_partition_check``, reads 1.24% (VDD) and 1.30% (VSS) against 2% on the final top of each revision.

Own checks on the layouts
-------------------------

``make own-layout-checks`` ran on the release build for each revision: the ECO revision's within ``make signoff``, the base's by ``make -k own-layout-checks`` (``make signoff`` runs it last, after the ECO revision's, and stops short of it once the listed items fail there). The top's clock report waits in make for the formatter's, which fails on its listed macro clock offsets, so it was run with ``make -i top-clock-report`` for each revision.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO revision
   * - Scan shift through every chain (slice, formatter, top)
     - pass
     - pass
   * - Scan capture proof (slice, formatter, top)
     - pass
     - pass
   * - Flat timing, ``func``: setup SS / hold SS / hold FF
     - +14.1 / +25.0 / +5.8 ps, pass
     - +14.5 / +25.0 / +6.4 ps, pass
   * - Flat timing, ``shift``: setup SS / hold SS / hold FF
     - +924.7 / +32.7 / +8.9 ps, pass
     - +924.7 / +32.7 / +8.9 ps, pass
   * - Top grid IR with the partitions' power over their straps (stand-in), VDD / VSS
     - 1.24% / 1.30%, pass
     - 1.24% / 1.30%, pass
   * - Top clock: insertion and skew at SS
     - 509.7 ps and 77.4 ps, pass
     - 509.9 ps and 77.2 ps, pass
   * - Slice clock (insertion 255.4 ps at SS)
     - pass
     - pass
   * - Formatter clock: macro clocks from the register mean
     - -32.3 to +32.6 ps against 30, fail (listed)
     - the same formatter, fail (listed)
   * - Level figures, top (SLVT 4.0%, channels 9.86 to 9.91 um)
     - pass
     - pass
   * - Level figures, slice and formatter: routed utilization
     - 64.6% and 63.6% against 56% + 5, fail (listed); SLVT 11.4% and 3.3%
     - 64.7% and 63.6%, fail (listed)

What stays open
---------------

- The top's IR item (``tool:``), above, with its stand-in.
- The formatter's macro clock offsets (``clock_report``) and the partitions' routed utilization (``level_figures``), in ``signoff/pending``.
- The top's hold margin of +2.4 ps at FF on sign-off's reading, below the 6 ps that the specification asks each partition to keep for flat timing; flat timing itself meets hold.
- A ``make signoff`` run of commit bfb6972 from an empty build folder in one piece has not been made; the runs above are the first run of 6e91826, stopped at 23:10, and its continuation on bfb6972.
