Protocol models
===============

Two protocols of the telemetry loop are model-checked in Murphi with Rumur before their RTL is written: the record pipeline of the aggregation slice and the request and acknowledge handshake of the APB bridge. Each model is small, at the smallest size at which requests collide, and steps one clock edge at a time. The models are in ``model/``. ``make model`` runs them and ``make model-variants`` runs the faulty variants, each of which must be caught. Neither runs in CI.

Record pipeline
---------------

Contents
~~~~~~~~

``model/record_pipeline.m`` holds one set of two ways and three flows, the S1 report register, the S2 and S3 stage registers, the forward registers U1 and U2, the two macros' contents, the valid, LRU and hold-flag flops and the last-epoch register. One rule is one ``clk`` edge. On each edge a report of any flow, or none, is captured. The model follows the pipeline of *Telemetry loop specification*, section Aggregation slice, with the macro rule that a read and a write of one address on the same edge return the old data. The flops read in S1 and written in S3 obey the same rule.

A sequential reference, a second copy of the set's state, applies the update rule of *Telemetry loop interface* (section Aggregation slice, Update rule) to each report in capture order, on the edge on which the pipeline applies it in S3. Both take the same choices for the abstracted arithmetic.

The constant ``REARM`` selects the revision. At 0 the model follows the base rule. At 1 it follows the ECO revision (*Telemetry loop interface*, section ECO revision): each record carries a held bit, which a trip sets and a held hit within one deviation clears, and the free choice that stands for the expiry compare stands for ``|err| < v`` instead, never together with an exceed. The hold flags and their epoch clear stay as in the base, because the RTL keeps them.

.. list-table::
   :header-rows: 1

   * - Kept
     - Abstracted or left out
   * - tag, valid, LRU, victim choice, fill and eviction
     - the set index: one set only, so reports of other sets are not modelled
   * - both hold flags per way, the parity choice of the hold test, trips setting the flag of their parity, fills clearing both
     - the mean, deviation and threshold: whether the error exceeds the threshold is a free choice for each report in S3
   * - epoch advance by 0, 1 or 2 epochs, with its clear of flops, in-flight copies and U2
     - the expiry field and its compare: whether the compare says "inside the hold-off" is a free choice in S3
   * - a packet counter in each record (modulo 3), so that a lost or repeated update is seen
     - class, byte count, peak depth and sample
   * - the ECO revision's held bit in each record, forwarded with the record
     - ``|err| < v``: a free choice in S3, like the expiry compare
   * - U1 and U2, the forward selects made in S2
     - S4, S5, the event queue, reset, configuration changes and the clear after 2^23 idle cycles

An epoch advance by an odd number of epochs above 1 is not modelled. It clears every flag like an advance by 2, and after a full clear the two parities are interchangeable.

Decisions
~~~~~~~~~

The model fixes these points, which the RTL must follow.

#. The macro read address and the set's valid, LRU and hold-flag flops are sampled on edge 1 (the end of S1). The read data are registered on edge 2. Writes to the macros and the flops and the load of U1 happen on edge 3.
#. U1 and U2 shift on every edge. U1 takes the result of S3, or is marked empty when S3 holds no report, and U2 takes U1. Each holds a valid bit, the set and way written, the written record, the set's LRU bit after the update and the two hold flags of the written way.
#. The forward selects are made in S2 and registered on edge 2. For way *w*, the U1 select is set when the report then in S3 has the same set and writes way *w*. The U2 select is set when U1 is valid, has the same set and holds way *w*. The LRU selects need only the set compare.
#. In S3, each way takes U1 over U2 over its registered read data. The same select gives that way's two hold flags, and a selected forward register makes the way valid, because every write leaves its way valid. The LRU bit is taken from U1 over U2 over the flop copy.
#. The epoch advance is decided in S3 against the last-epoch register, which S3 writes. The next report reads it in its own S3, so it needs no forwarding. When the decision is precomputed in S2, it is taken against the epoch of the report then in S3 if there is one, else against the register, which gives the same result.
#. On the edge on which S3 applies an epoch advance, the clear acts on every hold-flag flop, on the flag copy moving from S2 to S3, on the flag copy sampled from the flops into S2 on that edge (it samples the value before the clear), and on U2 as it is loaded from U1. U1 is loaded with the result of S3, which already includes the clear, and the written way's flags in the flops take that result too, so a trip of the report in S3 sets its flag even on the edge of its own clear.
#. The report in S3 applies its own epoch clear to its forwarded flags before the hold test.
#. A fill writes both hold flags of the victim way as 0, and U1 carries those zeros.
#. In the ECO revision the held bit is a field of the record. It reaches S3 with the record from the read data, U1 or U2, through the same select, and a fill writes it 0. The epoch clear does not act on it.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - no two valid ways hold the same tag (invariant)
   * - Data
     - after every edge, the macro contents of valid ways, the valid, LRU and hold flags and the last epoch equal those of the reference (invariant)
   * - Events
     - each trip or eviction made in S3 equals the reference's in kind, flow and packet count (assertion on every edge)
   * - Order
     - the reference applies reports in capture order on the edge on which S3 applies them, so the data check above covers order
   * - Deadlock
     - none possible, because the clock rule is enabled in every state and nothing stalls

Runs
~~~~

The whole model (three flows, a two-value counter and all epoch steps) had explored 3,520,000 states in 574 seconds on one thread, with 2,111,000 more queued and no violation, when it was stopped. It is therefore run in two cut-down configurations of the same file for each revision.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Leaves out
     - States
     - Time
     - Result
   * - ``record_pipeline_data``
     - three flows, counter modulo 3, no epoch advance
     - epoch clear (trips still set flags of one parity)
     - 100,473
     - 7 s
     - pass
   * - ``record_pipeline_hold``
     - two flows, no counter, epoch advance by 0, 1 or 2
     - evictions, and the check of record contents beyond the tag
     - 372,572
     - 52 s
     - pass
   * - ``record_pipeline_eco_data``
     - as ``record_pipeline_data``, ECO rule
     - epoch clear
     - 314,049
     - 19 s
     - pass
   * - ``record_pipeline_eco_hold``
     - two flows, no counter, epoch advance by 0 or 1, ECO rule
     - evictions, the packet count, and an epoch advance by 2 or more
     - 756,943
     - 58 s
     - pass

Times are for two threads and exclude the generation and compilation of the verifier (a few seconds). The ECO figures are those of one ``make model`` run. The ECO rule with an epoch advance by 2 as well passed once with 2,188,344 states in 252 seconds, too close to the five-minute limit to be part of ``make model``. The full clear acts only on the hold flags, which are the same in both revisions and are checked with it by ``record_pipeline_hold``, and never on the held bit.

APB handshake
-------------

Contents
~~~~~~~~

``model/apb_handshake.m`` holds the pclk half and the main half of the bridge, the APB master and three accesses. It has two clock rules, one ``clk`` edge and one ``pclk`` edge, which interleave freely except that at least one ``clk`` edge falls between two ``pclk`` edges. Either synchronized reset (``rst_n`` of the main half, ``preset_n`` of the pclk half) may be asserted or released at any step, and both start asserted. A reset takes effect on the next edge of its own clock, as the synchronous resets of the RTL do.

Every signal that crosses passes a two-flop synchronizer in the receiving domain whose stages reset to 0 with that domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - request
     - pclk half
     - main half
     - an access is held in the holding registers
   * - acknowledge
     - main half
     - pclk half
     - the access was executed, and the read data are stable
   * - error acknowledge
     - main half
     - pclk half
     - the request was seen high before it was seen low since the main reset, and was not executed
   * - armed
     - main half
     - pclk half
     - the main half is out of reset and has seen the request low since its reset

The address, write data and direction are one holding register in the model (the access number), and so are the read data (the number of the access executed). The model checks that each is stable whenever the other domain captures it.

Decisions
~~~~~~~~~

#. The pclk half loads the holding registers on the edge on which it raises the request, and changes them only when it raises the next request.
#. After its reset is released, the main half ignores the request synchronizer for 3 ``clk`` edges, counted from the first edge without reset. Then it sets armed on the first edge at which the synchronized request is low.
#. An armed main half with no acknowledge high accepts a synchronized request: it captures the holding registers, executes the access, loads the read data register and raises the acknowledge.
#. A main half that is not armed and sees the synchronized request high answers with the error acknowledge and executes nothing.
#. Either acknowledge falls, and the main half becomes armed, on the first edge at which the synchronized request is low.
#. The read data register is written only when an access is executed and is not cleared by the main reset, so that an acknowledge still in the pclk half's synchronizer after a main reset reads the data of its own access.
#. After its reset is released, the pclk half uses neither its acknowledge nor its armed synchronizer for 3 ``pclk`` edges. An access waits meanwhile with ``apb_ready`` low.
#. Then an access with armed low completes at once with ``apb_slverr`` and raises no request. With armed high and both acknowledges low, the pclk half raises the request.
#. With the request high, the pclk half waits for an acknowledge. The acknowledge completes the access with the read data. The error acknowledge completes it with ``apb_slverr``. Either drops the request. Armed low does not end a raised request, because the main half may already have seen its request after a short reset.
#. An APB reset drops the request and abandons the access. The main half may still execute it once, if it sampled the request before the reset.
#. The error answer rides on its own acknowledge, not on a flag beside one acknowledge, because after a main reset the pclk half may still see the old acknowledge while the main half would already be changing the flag.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - No access executed twice
     - assertion when an access is executed
   * - None executed after the main reset that answers it with an error
     - assertion when an access is executed, against every access whose request was high on a ``clk`` edge in reset, and against every access already answered with an error
   * - None invented
     - assertion that the executed holding register holds an access that was issued
   * - Stable capture
     - the holding registers equal the value sampled with the request, and the read data equal the value sampled with the acknowledge
   * - Right answer
     - a normal answer carries the read data of its own access, which was executed once
   * - Error only after a main reset
     - an error answer needs a main reset since the last executed access
   * - Every access completes
     - liveness: from every state reached after the resets stop, a state with no access pending, the request low and both acknowledges low is reachable

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time
     - Result
   * - ``apb_handshake``
     - as above
     - 982,765
     - 2 s
     - pass
   * - ``apb_no_main_ignore``
     - no ignore window in the main half
     - about 1,500
     - under 1 s
     - fails as expected

With the main half's window at 2 ``clk`` edges the model passes (796,405 states), and at 1 edge it finds the same violation as with none, so 3 edges leave one edge of margin. With the pclk half's window at 2 ``pclk`` edges it fails, so 3 edges is the least that works. The model's main half answers on the edge on which it sees the request, where the RTL takes two more ``clk`` edges, so the 3-edge wait holds for the RTL when ``clk`` runs at least twice as fast as ``pclk``. Both results rest on that limit, which the real clocks (900 and 100 MHz) meet.

Against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~

The model refines *Telemetry loop specification*, section Registers and APB bridge, and *Telemetry loop interface*, section Where requests meet, in these points:

- The error answer is a second acknowledge rather than an error flag beside the one acknowledge (decision 11, run ``apb_single_ack``), and the read data register keeps its value through a main reset (decision 6).
- The pclk half completes an access at once with ``apb_slverr`` only when the main domain is seen in reset before the request is raised. A raised request always waits for one of the acknowledges (decision 9). An access whose request was raised before the pclk half saw a main reset therefore completes only after the main domain has left reset, and waits as long as the reset lasts.
- The pclk half waits 3 ``pclk`` edges after its own reset (decision 7), so an access in the first ``pclk`` cycle after ``preset_n`` is released executes normally, a few cycles later.
- An access that was executed and acknowledged just before a main reset can complete normally, because the pclk half may see its acknowledge after the reset. It is never executed after the reset. The interface's outcome for a main reset during an access ("completes with ``apb_slverr``") holds only for accesses not yet acknowledged. The run ``apb_strict_error`` requires the error answer in that case and fails.

Counterexamples and tests
-------------------------

Each variant removes one decision or adds one requirement, and ``make model-variants`` passes only when every variant fails with the expected violation. Each variant fails within 5 seconds, after fewer than 150,000 states (the count varies between runs with two threads). Each violation is replayed by a test case in ``tests/cases/``. The variants with ``REARM`` at 1 check the ECO revision. The epoch clear must still reach every flag copy there, and the held bit must be forwarded from both U1 and U2.

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - Violation found
     - Test case
   * - ``record_pipeline_no_u2``
     - no U2
     - a report two cycles behind a report of its flow reads the record before that update
     - ``model_pipeline_two_behind.txt``
   * - ``record_pipeline_no_bit_forward``
     - valid and LRU not forwarded
     - a report one cycle behind the fill of its flow sees the way invalid and fills it again
     - ``model_pipeline_fill_behind.txt``
   * - ``record_pipeline_no_flight_clear``
     - no epoch clear of in-flight flag copies
     - a flag copy carried across a full clear is written back and holds the flow
     - ``model_pipeline_epoch_in_flight.txt``
   * - ``record_pipeline_no_forward_clear``
     - no epoch clear of U2
     - U2 forwards a flag set before a full clear
     - ``model_pipeline_epoch_forward.txt``
   * - ``record_pipeline_eco_no_held_forward``
     - ECO, held bit taken from the read data instead of U1 and U2
     - a held flow's report one cycle behind its trip sees the flow armed and writes the held bit back as 0
     - ``eco_model_pipeline_held_one_behind.txt``
   * - ``record_pipeline_eco_no_held_u2``
     - ECO, held bit not taken from U2
     - the same two cycles behind the trip
     - ``eco_model_pipeline_held_two_behind.txt``
   * - ``record_pipeline_eco_no_flight_clear``
     - ECO, no epoch clear of in-flight flag copies
     - a flag copy carried across a clear is written back
     - ``model_pipeline_epoch_in_flight.txt``
   * - ``record_pipeline_eco_no_forward_clear``
     - ECO, no epoch clear of U2
     - U2 forwards a flag set before a clear
     - ``model_pipeline_epoch_forward.txt``
   * - ``apb_no_main_ignore``
     - no ignore window in the main half
     - a request raised while a short main reset is asserted looks low and then high after the release, and is executed after the reset
     - ``model_apb_short_main_reset.txt``
   * - ``apb_early_error``
     - a raised request also ends on armed low
     - after a main reset shorter than a ``pclk`` cycle, the main half executes the request while the pclk half answers it with an error
     - ``model_apb_early_error.txt``
   * - ``apb_short_pclk_ignore``
     - pclk window of 2 edges
     - the first access after an APB reset completes with the acknowledge and read data of the access abandoned by the reset
     - ``model_apb_access_after_apb_reset.txt``
   * - ``apb_single_ack``
     - error answer as a flag beside the one acknowledge
     - after an access is acknowledged, a short main reset makes the main half answer the still raised request with the error flag while the pclk half captures the flag and read data on the old acknowledge
     - ``model_apb_read_across_main_reset.txt``
   * - ``apb_strict_error``
     - error answer required for every request raised across a main reset
     - an access executed and acknowledged before the reset completes normally (allowed, see above)
     - ``model_apb_short_main_reset.txt``

Test case format
~~~~~~~~~~~~~~~~

A test case is a text file of lines of words. A line starting with ``#`` says what the case replays. ``level`` names the testbench that replays it. In the slice cases, ``sets`` and ``config`` give the parameter and the configuration inputs, ``ev_ready 1`` holds the event port ready, ``cycle N report`` drives a report on the edge ``N`` cycles after the first one with the named fields of *Telemetry loop interface* (section Report builder), every other cycle has ``rpt_valid`` at 0, and ``run N`` gives the length. ``expect edge N`` names an event accepted on edge ``N`` with its kind, flow hash and packet count, and ``expect events N`` the number of events in the run. The testbench also compares every event with the reference model. Cases whose names start with ``eco_`` hold only under the ECO rule and are replayed by the ECO revision's slice run ``rearm``.

In the top cases, ``setup`` gives the state before each point of the sweep, and ``sweep`` steps the variable ``offset`` in ns. ``pclk N write`` or ``read`` starts an APB access with its setup phase on ``pclk`` edge ``N`` of the point, and ``at pclk N + T ns`` drives a reset input at that time. A reset at the pins is asserted asynchronously. ``expect`` lines give the outcome that every point of the sweep must show. The template write (``TPL_DATA``) is used because each execution adds 1 to the word index in ``TPL_ADDR`` [11:8], and the main reset clears it, so the index read afterwards counts the executions after the reset.

Running
-------

.. code-block:: sh

   make model
   make model-variants
   make model MAIN_IGNORE=0

The first command takes about 150 seconds, and the second about 25. The last runs the handshake without the main ignore window and must fail. Each run writes its Murphi source with the settings applied, the generated C, the verifier and its log to ``build/model/``. The verifier is compiled with ``-O2 -mcx16``. A run that exceeds 300 seconds, gives no result or finds a violation other than the expected one fails. Runs use two threads (``MODEL_THREADS``).
