Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the
plan. Each row gives a case that failed on the plan, its severity, the fix, and the test or run
that covers it. Rows R1 to R12 come from the first review, rows S1 to S6 from a second review of
the plan. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 256-byte URIs on one context back to back wait for the read-out of the first and miss
       the 18-cycle bound.
     - serious
     - A new URI may start on a busy context. Its writes trail the read-out word by word.
     - ``test=workload`` (same-context part, ``bench_uri_cycles``), ``test=keepalive``,
       ``test=interlock``
   * - R2
     - The kit's bank model ORs writes and starts unknown, so a rewritten word reads back wrong.
     - serious
     - Own replace-on-write models of all three macros, with ``rd_out`` unknown after a cycle
       without a read.
     - ``test=directed`` and ``test=keepalive`` on RTL, and the ``gatesim`` check of
       ``signoff run`` on the synthesized and the clock-tree netlists (route-1)
   * - R3
     - After a reset nothing says which contexts are open, and a continuation beat loads stale
       or unknown state.
     - serious
     - Open and busy vectors in flops, cleared by ``rst_n``. A continuation beat for a context
       that is not open is dropped with no macro access.
     - ``test=resets`` (core reset in mid-URI, then a continuation beat),
       ``scripts/xcheck.sh``
   * - R4
     - With 9-bit offsets, ``/`` + 520 ``a`` + ``/b/../c`` rewinds into the start of the URI.
     - serious
     - 10-bit offsets and stack entries that saturate at 512. Bytes at 512 are dropped.
     - ``test=overflow``, ``test=directed``
   * - R5
     - A transfer is accepted at the edge where reset asserts and then lost.
     - serious
     - Reset synchronized on assertion too. Ports close one cycle before the logic resets.
     - ``test=resets``, ``test=reset_lengths``
   * - R6
     - Registers behind a clock gate whose enable is 0 in reset never reset.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - ``scripts/xcheck.sh``, ``test=resets`` (control reset alone, then a register read)
   * - R7
     - A full beat after held bytes (``%25`` then ``off/``, ``E0`` then ``A4 B8``) must emit 33
       or 34 bytes.
     - serious
     - 39 slots out of the decoder, and a beat split in the segment stage at 32 kept bytes.
     - ``test=directed``
   * - R8
     - One-cycle core events are lost on ``ctrl_clk``, and a command acts twice.
     - serious
     - Counters and status in the ``clk`` domain. Commands by toggle and edge detect.
     - ``test=registers``
   * - R9
     - A 30 ps balance of the two clock trees fails hold on the crossings at FF.
     - minor
     - Balance the trees to 10 ps and budget hold buffers on every crossing bit.
     - ``scripts/clock_balance_check.tcl`` in ``make signoff``; the clock-tree stage balances the
       trees by measurement (cts-3 and later records in ``runs/``)
   * - R10
     - The egress skid must cover every beat in flight when ``out_ready`` falls.
     - minor
     - Credit-counted issue and a skid of at least four beats, bypassed when empty.
     - ``test=backpressure``
   * - R11
     - The budget table left out uncertainty and setup.
     - minor
     - Budgets corrected in :doc:`plan`.
     - placed and clock-tree timing at SS (see ``runs/``), and the ``slack`` check of
       ``signoff run``
   * - R12
     - If ``ctrl_clk`` were divided in test, its chains would see half the shifts.
     - minor
     - Both clocks run at 10 ns in shift.
     - ``constraints/shift.sdc``; ``scripts/scan_shift.sh`` on the final netlist in
       ``make signoff``
   * - S1
     - A third URI on a busy context overwrites a completed URI that waits for read-out.
     - serious
     - An end mark waits in the write stage until the context's earlier URI has been read, so
       each context has at most one completed URI.
     - ``test=keepalive`` (A 512, B 32, C 32 bytes on context 5)
   * - S2
     - Past 24 segments, the output depends on where the parser cuts its beats.
     - serious
     - Overflow is decided in byte order. From the first push past 24 the URI is flagged and
       keeps later dot segments literally.
     - ``test=overflow``, model unit tests (every split position)
   * - S3
     - A URI that normalizes to nothing has no legal egress beat.
     - serious
     - One beat with ``out_sop``, ``out_eop``, its flags and ``out_count`` = 0.
     - ``test=keepalive``, ``test=directed``
   * - S4
     - A reset of either domain alone sends the core a command that nobody wrote.
     - serious
     - The ``clk`` copy follows the toggle during its own reset, and commands are masked while
       either domain is in reset.
     - ``test=resets`` (odd number of commands, then each reset alone)
   * - S5
     - On reset release the ports open one cycle before the logic behind them.
     - serious
     - Ports stay closed while the synchronized reset or its delayed copy is asserted.
     - ``test=resets``, ``test=reset_lengths``
   * - S6
     - Skew between the ``clk`` and ``ctrl_clk`` pins is missing from the crossing budget.
     - minor
     - A maximum pin skew is stated in :doc:`integration` and applied to the crossings in
       ``constraints/func.sdc``.
     - ``constraints/func.sdc`` (10 ps more uncertainty on paths between the clocks); timed
       after placement and after the clock tree

Changes since the review
------------------------

Four changes to the reviewed plan came out of timing. The segment stage takes six registers
instead of one, and it splits a beat before a ``..`` that follows a written byte instead of
cancelling pops within the beat. The decoder takes three registers instead of two. A skid buffer
sits in front of the write stage, and a second one between the decoder and the segment stage.
Several clock gates now open on early terms and leave the late ready to a data select (the skid
buffers, the ingress skid and output register, the read-out FIFOs), and the read-out head and
FIFO pointers are registers with an enable.

These changes were checked against the requirements and the plan by reading the RTL of the
decoder, the skids, the ingress, the context, rotate and read-out units and the first 900 lines
of the segment stage, and by short bench runs. The resolver, the pack stage and the rest of the
segment stage were not read for this check. T1 is a miss of the throughput bound, found in this
check and fixed in the RTL that was frozen again after it.

A fifth change came out of the routed timing of that RTL. The segment stage's end-of-beat flag is
now a register, worked out a sub-beat ahead, so that the tab, list and held-beat clock gates and
``s_ready`` no longer wait for the iterator's pointer logic. It changes no cycle of the stage's
behaviour, which a k-induction proof in ``tests/formal`` shows for the flag. This change has not
been through the reading described above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Back-to-back 256-byte URIs whose beats each end a written segment and then a ``..``
       segment took 35 cycles each on the RTL of e6b2887, against the bound of 18. The split costs a cycle, and the
       write stage then fetches the tail word that it wrote a sub-beat earlier. It issues that
       fetch itself, in 3 cycles, where the plan issues it from the resolver.
     - serious
     - Fixed in the RTL after the first freeze, which is frozen again with the fix. The write
       stage keeps a copy of the write before the last one and takes a rewind's tail word from
       either of the last two writes, so these beats need no fetch. That alone gave 23 cycles
       between end marks at worst (15.6 on average), because the read-out waited behind runs of
       split writes; a read-out beat that the writes blocked for a cycle now claims its banks for
       the next, which gives 18.
     - ``test=dotload`` in ``scripts/dot_throughput.sh``, a project check: 18 cycles on 1f86d2e,
       longest on the same context (15 on new contexts), and 16 on 71193fd. The workload has no
       dot segments, so ``bench_uri_cycles`` does not see this case.
   * - T2
     - A ``..`` at every beat position, near offset 511 and near depth 24, is split from the
       bytes before it.
     - none
     - The output and its flags follow byte order.
     - ``test=directed``, ``test=overflow``, ``test=random``
   * - T3
     - A ``CONFIG`` write while a beat is in the decoder reaches the ``%u`` decoder and the
       overlong decoder in different cycles, so one beat can use both values of ``SUBST``.
     - minor
     - :doc:`interface` says that such a beat may use either value, and that ``SUBST`` is changed
       while no URI is open.
     - Not covered. ``test=subst`` writes ``SUBST`` before traffic.
   * - T4
     - A skid holds a beat in its spare register while its output stalls, and the stall ends in
       the cycle that a new beat arrives.
     - none
     - No beat is lost or repeated.
     - ``test=backpressure``, ``test=directed``, ``test=interlock``
   * - T5
     - A flow switch is requested while the last beat of the old flow is in a skid.
     - none
     - The switch waits for both skids through the idle term.
     - ``test=random``, ``test=backpressure``, ``test=interlock``
   * - T6
     - Two open flows interleaved beat by beat take about 23 cycles for each switch, against
       about 17 with one segment register and no skids.
     - minor
     - Neither the requirements nor the plan bound a switch. The drain length is not yet given
       in :doc:`interface`.
     - Not covered. No run measures a switch.
   * - T7
     - Gates that open on early terms take a load in the cycle that a stall ends, and a full
       read-out skid takes a beat in the cycle that it pops.
     - none
     - Every load falls in a cycle where its gate is open, and a write reaches only a free or
       popping entry.
     - ``test=backpressure``, ``test=keepalive``, ``scripts/readout_latency.sh``

Review of the changes after the freeze
--------------------------------------

The changes above, and the end-of-beat flag, were read again against the requirements and the
documents after the freeze of 1f86d2e. Rows A1 and A2 are the cases that this reading found, and
row A3 is the assumption of the flag's proof. Each case was then run on the RTL of 1f86d2e. A1
failed and was fixed in the RTL (71193fd), which was frozen again at 7bf0045 after two timing
changes of the write stage. The cases that held are the rows H1 to H11 below, each with the run
that shows it on 7bf0045.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A ``..`` that removes a segment begun more than two writes back rewinds into a word that
       neither of the last two writes wrote. The write stage then fetched the tail word itself and
       held for 4 cycles. Back-to-back URIs with such a ``..`` in beats 2, 4 and 6 took 20 cycles
       on new contexts, and the sweep of ``test=dotreach`` gave up to 25 on the same context.
     - serious
     - Fixed in the RTL after the freeze of 1f86d2e. The resolver flags each rewind that lands
       inside a word, and the write stage reads that word into one of two prefetch entries, which
       every later write to the word updates. The word is back when the sub-beat reaches the write
       stage. The sweep then still gave 19 cycles on the same context, for removed segments of 27
       to 32 bytes, because the next URI's first write waited for the read-out, which took a cycle
       in the queue. An end mark that finds the read-out idle now goes straight into its head.
     - ``test=dotreach`` (a bench run) in ``scripts/dot_throughput.sh``, a project check: 25
       cycles on 1f86d2e, 18 on 71193fd (same context, 12-byte segments removed; 16 on new
       contexts). The sweep covers removed segments of 1 to 200 bytes and every byte of the word
       that a rewind lands on.
   * - A2
     - A control reset alone changes the substitute byte of a URI in flight. :doc:`interface`
       said that ``ctrl_rst_n`` has no effect on traffic.
     - minor
     - :doc:`interface` now says that the reset acts on ``SUBST`` as a write of 0x3F, for every
       beat that enters the decoder after it. The RTL is unchanged.
     - ``test=resets``: ``/a%u0100`` with a control reset before ``%u0100`` gives ``/a``, 0x5F,
       0x3F, and ``CONFIG`` then reads 0x3F. It failed as it should on a copy of the RTL in which
       the reset leaves the decoder's ``SUBST`` alone.
   * - A3
     - The proof of the end-of-beat flag assumes that a parked flow loads only while the segment
       stage is idle. Nothing checked this of the lane.
     - minor
     - The lane asserts it at every load (``urc_lane``), so every bench run checks it.
     - Every bench run. The assertion fired in ``test=random``, ``test=interlock`` and
       ``test=directed`` on a copy of the RTL whose context switch did not wait for the pipeline
       to drain.
   * - H1
     - The two skid buffers: a stall that ends in the cycle that a beat arrives, and a spare
       register that fills and drains.
     - none
     - No beat is lost, repeated or reordered.
     - ``test=backpressure`` (``check_skid_stalls``): beats of 2 to 7 sub-beats with three beats
       behind them and one more 0 to 17 cycles later, flow switches whose first beat waits for
       its tail word, and writes held by their own context's read-out.
   * - H2
     - The ingress skid and output register, and the egress register, on early clock gates.
     - none
     - Every load falls in a cycle where its gate is open.
     - ``test=backpressure`` (``check_skid_stalls`` at the ingress, ``check_egress_stalls`` with
       every 6-cycle ``out_ready`` pattern and ``out_ready`` rising 0 to 30 cycles after a beat).
   * - H3
     - The read-out credits: 5 credits against the egress register and 4 skid entries.
     - none
     - No beat is lost when ``out_ready`` falls with 5 beats in flight, and the rest leave on
       consecutive cycles once it rises.
     - ``test=backpressure`` (``check_egress_stalls``): ``out_ready`` low for 1 to 8 cycles after
       0 to 15 beats of a 16-beat URI. ``test=keepalive`` as before.
   * - H4
     - The tail word from the last two writes: the newer write wins where both wrote the word,
       and the copies are cleared at a start mark and at a flow load.
     - none
     - The merge takes the newest copy. A stale copy is never merged.
     - ``test=directed`` (``check_tail_words``): rewinds into a word that both writes wrote, and
       the first write after a flow load into a word that the other flow wrote last. Clearing at
       a start mark cannot be seen at the ports, because a new URI's own writes cover every word
       that its rewinds reach and take precedence; a copy of the RTL without it passes every run.
   * - H5
     - The read-out claim against the busy-context interlock.
     - none
     - No deadlock: a write held by the interlock does not reserve its banks.
     - ``test=interlock`` (``check_claim_interlock``): a 512-byte URI followed by split, rewind
       and long-rewind URIs on the same context under five ``out_ready`` modes.
   * - H6
     - A flow switch right after a beat end, against the registered end-of-beat flag.
     - none
     - The flag follows the loaded depth.
     - ``test=directed`` (``check_switch_depths``): two flows near depth 24 and depth 2, switched
       after every beat of 2 to 16 bytes.
   * - H7
     - The split before ``..`` with the resolver's pending-push bypass.
     - none
     - A rewind reads a push that has not reached the stack through the bypass.
     - ``test=directed`` (``check_rewind_pushes``): a ``..`` right after its pushes at depths 1
       to 24 and at every beat position.
   * - H8
     - ``LENGTH`` with dot segments at offsets 511 and 512.
     - none
     - Held dots stay out of ``LENGTH`` until they are written.
     - ``test=overflow`` (``check_length_edge``): dot segments starting at 508 to 514, and
       ``test=directed`` as before.
   * - H9
     - The empty URI.
     - none
     - It leaves as one beat of count 0, in order, also behind a busy context.
     - ``test=keepalive`` (``check_empty_bursts``): ten empty URIs back to back, empty URIs
       behind a 512-byte URI of the same context, and empty start and end beats between the
       beats of an open flow.
   * - H10
     - The resets and the command masking.
     - none
     - As the Resets table of :doc:`interface` gives them.
     - ``test=resets`` and ``test=reset_lengths`` as before, and ``check_full_lane_resets`` with
       the egress, both skids and the ingress full. Masking a command during the core's own reset
       cannot be seen at the ports, because the reset clears the counters anyway.
   * - H11
     - The floorplan figures.
     - none
     - As derived in :doc:`plan`.
     - ``make check-floorplan`` (``scripts/check_floorplan.py``) in ``make ci``; it checks the
       figures on the placed lane, not the derivation table. The project checks of ``make signoff``
       run it on the rebuild's placed database (starting utilization) and on its routed database
       (cell density against the placer's target density, layers, routing), as :doc:`plan` says.

Each added check of rows H1 to H10 was seen to fail on a copy of the RTL with one fault planted:
a skid that refills from its input over a full spare register, an ingress entry filled on the late
term, 6 or 4 read-out credits, the older write chosen first or copies kept over a flow load, a held
write that keeps its banks, a flag that ignores the loaded depth, no push bypass, held dots counted
in ``LENGTH``, a direct head load that jumps the queue, an empty URI counted as 32 bytes, and
an ingress skid without reset.
