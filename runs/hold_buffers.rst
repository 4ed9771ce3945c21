Partitions: hold buffers and the formatter's clock
===================================================

The signed-off formatter holds 5,281 hold cells and the slice 4,093, against the design review's estimates of 2,200 to 3,200 and 2,000 (R10), and they lift routed utilization to about 64%. ``scripts/hold_buffer_report`` times the worst hold path through each hold cell on a signed-off database with sign-off's extraction, one corner in the session, and sorts the cells by endpoint class, by the clock skew behind them and by the chain they stand in. It fails on a missing input (a missing SPEF was tried). The figures below are at FF on the databases of runs formatter-signoff-6 and slice-signoff-4. The logs' ``Inserted N hold buffers`` lines undercount (323 against 2,530 added at the formatter's tree stage), so counts come from the databases.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Formatter cells (endpoints)
     - Slice cells (endpoints)
   * - Macro inputs
     - 1,880 (1,054)
     - 235 (133)
   * - Register data pins (D, SI)
     - 3,401 (2,793)
     - 3,858 (3,549), 3,158 of the endpoints on SI
   * - Clock-gate enables, output ports
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Cells in series on one path
     - 1
     - 2
     - 3
     - 4
   * - Formatter cells (endpoints)
     - 2,603 (2,561)
     - 2,079 (1,099)
     - 599 (247)
     - 0
   * - Slice cells (endpoints)
     - 3,503 (3,435)
     - 378 (202)
     - 207 (71)
     - 5 (2)

Skew behind them: in the formatter most register-pin cells sit behind 20 to 60 ps of nominal skew and most macro-input cells behind 40 to 60 ps; in the slice nearly all behind 20 to 40 ps. At FF the medians split as follows: input port to register 3.6 ps of nominal skew and 36 ps of derate, register to macro 16 and 33 ps (no common clock path), register to register 2.4 and 17 ps less 17.5 ps of common-path credit. The cells come mostly from the 5% derate over about 240 ps of clock path that launch and capture do not share, not from the tree's nominal skew.

The repair did not string buffers where one delay cell would do: 99.5% of the cells are HB4xp67, the longest delay cell in the kit, and they chain only where the required delay (60 to 120 ps) exceeds one. The estimate of R10 counted macro inputs only, and the formatter's 1,880 there fall inside it. The rest are register pins, in the slice mostly scan-in pins, about 3,000 of which exist only because of the slice's 20 ps hold margin at global route.

The formatter's register skew (97.2 ps at SS) comes from its gated trees: the tree builder made 37 trees of one or two levels, balanced between branches with whole BUFx24 delay buffers, and a leaf's offset follows its clock wire's length. Leaf clustering is not the cause (506 leaves, median 16 sinks over 11 um). Routing added about 29 ps (68.2 ps at the tree stage). Each macro is clocked from the net one level above its nearest leaf of the ungated tree, over 21 to 110 um, and that choice sets its offset (-32.3 to +32.6 ps at SS).

A change to ``flow/clock_attach.tcl`` that feeds each macro from the tree net whose arrival lies nearest a window 5 to 25 ps ahead of the registers was tried on the formatter's tree-stage database, in memory: macro offsets moved from -14.3 to +35.2 ps to -30.8 to +3.8 ps at SS, with register skew unchanged. Its effect after a rebuild is estimated at 400 to 800 fewer macro-input cells and 0.3 to 0.5 points of utilization, with the offsets near, and not surely within, the plan's window. The formatter was not rebuilt with it: that would have taken a rebuild and sign-off of the formatter and then of the top, ahead of the ECO, for those estimated figures. The signed-off formatter stands, and its figures are listed in ``signoff/pending`` (clock_report and level_figures).
