Lane plan
=========

``urc_lane`` normalizes the URI bytes of one 200 Gb/s port. Beats of 256 bits arrive from the
HTTP parser on the north edge, are decoded and cleaned, lose their dot segments against a
stack kept for each flow, and are written into a 32 KB buffer of 16 banks. When a URI ends, the
lane reads its bytes back and streams them to the pattern matcher on the south edge. The lane is
implemented flat in ASAP7 at 1.0 GHz, with 19 SRAM macros. What the ports and registers show is
specified in :doc:`interface`. This page describes how the lane does it, and derives its sizes,
floorplan and margins.

Clocks and rates
----------------

A 200 Gb/s port delivers 256 bits every 1.28 ns, so the lane must take one beat per cycle at
781 MHz or more. At 1.0 GHz it has 28% of headroom, which covers the cycles that the segment
stage and the tail fetch can add. The lane has two clocks, ``clk`` at 1.0 ns for the data path
and ``ctrl_clk`` at 2.0 ns for the AXI4-Lite slave. The chip's clock generator derives
``ctrl_clk`` from ``clk`` at 2:1 and delivers both in phase at the west edge, so the constraints
declare ``ctrl_clk`` as a generated clock of ``clk`` and every path between them is timed over
one core cycle. No path between them has a synchronizer.

A ``ctrl_clk`` register samples only every second core edge. Event counters and sticky status
bits therefore live in the ``clk`` domain, and software only reads them. A write to
``COMMAND`` flips a toggle flop in the ``ctrl_clk`` domain. The ``clk`` domain keeps a copy of
the toggle that follows it on every edge, and acts once when the two differ. The action is
masked while either domain is in reset, and the copy keeps following the toggle during its own
reset, so neither reset alone produces a command.

Resets
------

Each reset is synchronized into its own domain by two flops (``urc_reset_sync``), on assertion
and on release. A third flop delays the synchronized reset by one cycle, and that delayed reset
is the synchronous reset of every other flop of the domain. The ports are open only while
neither the synchronized reset nor its delayed copy is asserted. On assertion the ports close
one cycle before the logic resets, and on release they open in the cycle in which the logic
leaves reset. Every clock gate is enabled while its domain's reset is asserted, so gated
registers reset too. In test mode the synchronizers are bypassed and the clock gates are open.

The minimum reset length of 4 cycles of the domain's clock covers the two synchronizer stages,
the delayed reset and one edge of synchronous reset for every flop. No unit needs more than one
edge, because all state, including the open and busy vectors, is cleared in parallel.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``clk``
     - ``ctrl_clk``
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - 1.0 ns
     - 2.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

In test the clock generator bypasses its divider, so the tester drives both clocks at 10 ns and
every chain sees every shift. Scan chains never mix ``clk`` and ``ctrl_clk`` registers.

Pipeline
--------

One beat enters per cycle. Every stage has a valid/ready handshake and holds its beat until the
next stage takes it. Some stages hold more than one register where a single cycle was too short,
and only the carries between beats of one flow must close in one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - I
     - ``urc_ingress``
     - port registers, two-entry skid, open vector, drop and abandon decisions, flow switch
   * - D1
     - ``urc_decode_escape``
     - classification of the raw bytes and of the ``%`` forms that start in the beat (one
       register), then percent decoding with the escape carry (a second register)
   * - D2
     - ``urc_decode_utf8``
     - overlong UTF-8 with its carry, case fold, backslash, ``NUL``
   * - S
     - ``urc_segment``
     - slash collapse, dot segments, depth, beat split into sub-beats
   * - R
     - ``urc_resolve``
     - segment stack, write pointer, pop-and-rewind loop
   * - P
     - ``urc_pack``
     - prefix sums of the kept bytes (one register), then the compaction crossbar and the write's
       span, last beat and bank mask (a second)
   * - W
     - ``urc_rotate``
     - 512-byte limit, rotation to the write pointer, tail word merge and prefetch entries, bank
       request register
   * -
     - ``urc_banks``
     - 16 bank wrappers and the per-bank select
   * -
     - ``urc_readout``
     - completed-URI queue, busy vector, read request register, bank select, egress
   * -
     - ``urc_context``
     - parking and loading of flow state in the three context macros
   * -
     - ``urc_regs``, ``urc_counters``
     - AXI4-Lite slave and ``CONFIG`` on ``ctrl_clk``, counters and status on ``clk``

Slots
~~~~~

Bytes keep their place in the beat, with a valid bit, until the pack stage. Bytes held at the
end of one beat (a partial escape, or a UTF-8 lead that could start an overlong form) can turn
out to be literal in the next beat, so a beat grows. The decoder therefore passes 39 slots: two
for UTF-8 bytes released from the beat before, five for escape bytes released from the beat
before (``%uHHH`` is the longest held form), and the 32 positions of the beat. A decoded byte
sits in the slot of the last raw byte of its form. At an end mark nothing is held.

Segment events
~~~~~~~~~~~~~~

The segment stage splits a beat into sub-beats, one a cycle. A sub-beat starts with an optional
rewind and then carries kept bytes with their pushes. It holds at most ``EVENTS_PER_CYCLE``
segment ends and at most 32 kept bytes, and a rewind can only come before its first kept byte.
The dots of a ``.`` or ``..`` segment that ends inside the beat are dropped. A segment still open
at the end of the beat is written as it stands, and if it turns out to be a dot segment, a
rewind in a later beat removes it. Such trailing dots are marked, so that the write stage leaves
them out of ``LENGTH``.

The stage has six registers. The first holds the beat with its per-slot facts (slash, dot, which
boundary each slot belongs to). The second gathers the boundaries in order, with the kind of
each segment, the carried kind of the open segment joined into the first. The third holds, for
each list position, how many boundaries the next sub-beat takes and the change of depth, worked
out on the assumption that the depth stays clear of its limits, together with a check for every
depth from 1 to 24 of whether the whole beat does so. The iterator moves a one-hot pointer by
the step read from these tables, so its cycle is a few gates long. A beat that comes near depth 2
or 24 falls back to one boundary a cycle under the exact rules, so only its cycle count changes.
The iterator also keeps, in a register, whether its current sub-beat ends the beat. It works the
flag out a sub-beat ahead, from where the step lands in the tables, and for the next beat from
that beat's limits at each depth that the step can leave. The third register's ready, which opens
its own clock gate and those of the first two and gives the stage's ``s_ready``, therefore no
longer waits for the pointer logic. The flag relies on a flow being loaded only while the stage is
idle, as the flow switch described under Flow state does.
The last two registers resolve the keep bits and count the kept bytes and push offsets.

``EVENTS_PER_CYCLE`` is the sizing parameter, with an accepted range of 2 to 6. It sets the
width of the tables and the number of stack write ports. Synthesis gave 55,893 cells at 2 and
59,097 at 4, so the lane is built with 2, the setting nearest the planned 50,000 cells. The lane
is about 6,000 cells over that plan at every setting, mostly in the segment stage, whose tables
and extra registers were needed to meet 1.0 GHz. The workload still meets its bound at 2
(15 cycles a URI, against 11 at 4).

The throughput bound of 18 cycles a URI holds only at 2. Two rules cost cycles at every setting.
A sub-beat's rewind comes before its kept bytes, so a ``..`` segment that ends after a byte
written from its own beat takes a sub-beat of its own, and a beat with m such segments takes at
least m + 1 cycles. A beat near depth 2 or 24 takes one boundary a cycle, so it takes as many
cycles as it has segment ends. At 2 neither takes a beat beyond 2 cycles. Above 2 both do: on
the probe recorded as epc-probe, URIs with two such ``..`` in each beat took up to 28 cycles
each at 4, and URIs whose beats of 3 segment ends keep the depth at 2 and 3 took up to 22 at 3
and at 4. The testbench measures the bound at 2 only.

Pop and rewind
~~~~~~~~~~~~~~

The resolver keeps 24 segment start offsets and the write pointer, each 10 bits and saturating
at 512. For each sub-beat it computes ``base`` as the stack entry named by the rewind, or else
the write pointer, then the new write pointer ``base + kept`` and the pushed entries ``base +
offset``. The depth itself is kept by the segment stage, which sends the entry indices, so the
loop in the resolver is a 24:1 multiplexer and a row of saturating adders that closes in one
cycle.

Buffer layout
-------------

Context ``c``'s byte offset ``o`` (0 to 511) is in bank ``o[6:3]`` at address ``{c, o[8:7]}``,
in byte lane ``o[2:0]``. A beat therefore writes four or five neighbouring banks, and bank
``b`` takes slice ``b mod 4`` of the rotated beat. The write bus along the strip is one beat
wide, plus the merged first word, and the full 1,024-bit width exists only at the bank pins.
Beat ``j`` of a URI is read from banks ``4(j mod 4)`` to ``4(j mod 4) + 3`` at address
``{c, j / 4}``.

The macros have no write mask, so every write is a whole word whose bytes below the write
pointer are right. The word that holds the write pointer (the tail word) is kept in a register
and merged into the first word of each write. After a rewind into another word, the tail word
is taken from the last two writes when one of them wrote it: the bank request register holds the
last write until the next, and a copy of it holds the write before. Each of the two is the newest
write of its words, so it gives what the bank would return. A beat that ends a written segment
and then a ``..`` rewinds into the word that the write before the last one began, so such beats
need no fetch.

A rewind further back, into a word that neither of the last two writes wrote, is read ahead, as
*ORYX-URC lane architecture*, section Memories, plans it. The resolver flags every rewind whose
target lies inside a word, one cycle after it produces the target, and the write stage reads that
word into one of two prefetch entries in the same cycle when the bank is free. The word is back
three cycles later, which is when the sub-beat reaches the write stage at full rate, since it
passes the resolver's output register, the two registers of the pack stage and the write skid.
Each entry holds one word of one context from its read onwards, and every later write to that
word replaces the entry, also while its read is still on the way. An entry therefore always
equals the bank word, and a rewind takes its tail word from it as from the last two writes. An
entry that waits for or reads its word is never replaced. After a flow is loaded, or when an
entry is not ready in time, the write stage fetches the tail word itself and holds the write for
up to 3 cycles.

Each bank makes one access a cycle. A write comes before a tail fetch or a prefetch, which
come before a read-out request. A prefetch is issued only into a bank that the write at the head
of the write stage does not cover and the read-out has not claimed, and the write stage's own
fetch comes first. The read-out arbitrates before its request register, against the banks that
the write stage has claimed for the next cycle, so a request that has been issued is never
delayed. A read-out beat that the writes have blocked for a cycle claims its four banks for the
next cycle, and the write stage holds a write or fetch that needs one of them. So a beat waits
at most one cycle for the writes; without the claim, split beats that write for many cycles in
a row bunched the egress end marks up to 23 cycles apart.

Flow state
----------

The active flow's carries live in flops in D1, D2, S, R and W. Two 64-bit vectors mark each
context open (in the ingress) and busy (in the read-out). The context macros are never read for
a context that is not open, because a reset does not clear them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Word
   * - ``fakeram7_64x256``
     - ``u_context.u_stack``
     - 24 stack entries of 10 bits and the 5-bit depth (245 bits)
   * - ``fakeram7_64x28``
     - ``u_context.u_escape``
     - escape carry (16 bits) and UTF-8 carry (8 bits)
   * - ``fakeram7_64x28``
     - ``u_context.u_pointer``
     - write pointer (10 bits), URI flags (8 bits), literal mode and segment kind (3 bits)

When a beat of another context arrives, the ingress holds it. If the active flow is still open,
the lane waits until D1 to W are empty and writes the carries to the three macros. If the new
beat has no start mark, the lane then reads the new context's carries and loads them. A beat with
a start mark begins from clean carries and needs no load. The write stage fetches the tail word
before its first write.

A new URI can start on a busy context. A write of word ``w`` of a busy context waits until the
read-out has issued the read of that word, and an end mark waits in W until the context's earlier
URI has been read completely. Each context therefore has at most one completed URI in the
queue, and a third URI can never overwrite a second one that waits.

Read-out
--------

The completed-URI queue holds context, length and flags in end-mark order. The head URI issues
one beat a cycle while a credit is free and its four banks are free. The request register sits
at the centre of the strip. The bank captures the address at the next edge, the data returns
through the 4:1 bank select into the data register at the edge after, and the egress register
drives the port one edge later, so the latency is exactly 3 cycles for every bank. A bank read
cannot be held, because ``rd_out`` is defined for one cycle only. The read-out therefore issues
against credits, and the skid behind the data register holds every beat in flight when
``out_ready`` falls. The skid is bypassed when it is empty.

Throughput
----------

Back-to-back 256-byte URIs take 8 beats each at the ingress and up to 8 at the egress, and need
no load. Their read-out overlaps the next URI, on the same context or another, so the spacing of
the end marks at the egress is set by the ingress rate plus the cycles lost to bank conflicts
between the writes and the read-out. The required bound is 18 cycles a URI, a rate: the k-th
URI after the first ends at most 18k + 7 cycles after it, the 7 allowing for a URI that leaves in
up to 7 more beats than the one before. The testbench's
workload measures it (``FIGURE uri_cycles``), and ``test=dotload`` measures it on URIs whose
beats each end a written segment and then a ``..`` (``FIGURE dot_uri_cycles``). Those beats split
in two, so such a URI takes 14 sub-beats at the segment stage. ``test=dotreach`` sweeps the length
of the segment that a ``..`` removes, from 1 to 200 bytes, and the byte of the word that it lands
on (``FIGURE dot_reach_cycles``). Its URIs take up to 15 sub-beats.

A URI on the same context as the one before cannot write its first beat until the read-out has
requested that beat of the URI before. An end mark that finds the read-out idle therefore goes
straight into the read-out head rather than through the queue, which saves a cycle at every such
URI. Far rewinds take their tail words from the prefetch entries, and the read-out's claim keeps
a read-out beat from waiting more than one cycle for the writes. With these, the longest interval
between end marks is 18 cycles, on the same context with 12-byte segments removed.

Floorplan
---------

The outline is recomputed from each synthesis by the floorplan script and will be fixed at RTL
freeze. The figures below are those of run place-4 (see ``runs/``).

.. _floorplan-derivation:

Derivation
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - macros
     - 12,968 um2
     - 16 x 16.72 x 42.0, 33.25 x 46.8 and 2 x 14.63 x 6.0 um
   * - standard cells
     - 9,193 um2 (57,580 cells)
     - synthesis, with every flop swapped for its scan twin
   * - core at 47% utilization
     - 47,149 um2
     - (9,193 + 12,968) / 0.47
   * - core at 4:1
     - 434.3 x 108.6 um
     - square root of the area over 4
   * - core on the grid
     - 434.592 x 110.160 um (3.95:1, 46.3%)
     - rounded up to the placement and row grid

Utilization is judged twice by ``scripts/check_floorplan.py``. On the placed database the cells
and macros must cover 42 to 55% of the core, around the specification's starting utilization of
47% (it reads 51.1% on clean-1, whose synthesis at freeze grew past the place-4 figures above). The
clock tree, the hold cells and the repair then add cells into the room that the placer left around
the placed ones: on clean-1 they take the core from 51.1% to 55.2%. That figure is not a target of
the specification, and the 55% ceiling of the placed database was never derived for it. What the
routed lane must still meet is room for those cells, so the routed check holds the cells to the
placer's target density (``PLACE_DENSITY``, 0.60 in ``flow/flow.mk``) over the area open to them,
the core less the macros and the placement blockages: 41.0% on clean-1. The project checks run both
(``floorplan_placed`` and ``floorplan``); ``tests/cases/floorplan_dense_flow.mk`` sets a density of
0.40 under which the routed check misses.

The banks form one row along the strip in bank order from west to east. Bank ``2p`` is mirrored
(MY) and bank ``2p+1`` is not (R0), so each pair's pins face a shared channel of about 5 um,
and the pairs abut back to back. Channels under 14 um get no tap row, so they carry a placement
blockage and hold only wires. The 64x256 stands at the east end of the row, mirrored so that its
pins face the context logic east of it, and the two 64x28 sit above it. The ingress pins span the
middle of the north edge and the egress pins the middle of the south edge, byte 0 at the west,
with the control pins of each interface between bytes 15 and 16. The control, clock, reset and
test pins are on the west edge. The east edge has no pins.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps that also reach the macros' M4 pins, and M8 and
M9 straps that carry the block's power pins. Signals use M1 to M7. Static IR drop must stay
within 3% per rail with the macros' power at full access rate added to the simulated power
(2.0 mW a bank, 3.0 mW for the 64x256, 0.8 mW a 64x28). The macros' timing views are typical
only, so every figure that rests on them is an estimate, and their pins are derated by 10%.

Closure after routing
---------------------

Setup, hold, slew and the port window are closed on the extracted wires of the routed lane,
because global-route parasitics read setup about 50 ps better than the extraction does (grt-9
against route-2). The extraction gives each cut layer the platform's via resistance. The repair
stage (``flow/5_4_eco.tcl``) reads the routed database and its SPEF, which are written in a
session of their own, and makes these changes in order:

#. The logic of every failing setup path is swapped from LVT to SLVT, worst paths first, until
   no path improves or 30% of the cells are SLVT. The two flavors share footprint and pins, so
   the swap changes no wire.
#. Port registers that arrive more than 35 ps after the clock's mean register arrival have their
   clock input, or that of their gate clone, moved up the tree one buffer at a time. Delay cells
   that drive only that input are taken out, but the input climbs past one buffer with other
   loads at most, because a climb onto a repeater's long wire left three clock pins with 499 ps
   of slew (route-3).
#. Clock gates whose registers see more than 70 ps of clock slew at SS are upsized to ICGx5.
#. The ``ctrl_clk`` delay chain is adjusted cell by cell until the two trees meet within 4 ps at
   the crossing registers at both corners, leaving room for the second detailed route.
#. Two HB4xp67 cells delay ``ctrl_rst_n`` ahead of its synchronizer, for hold in scan shift,
   which the functional constraints leave untimed.
#. Slew, setup and hold (15 ps margin) are repaired. New and resized cells are then legalized
   with every other cell held in place, the changed nets get new global routes, and the whole
   lane is routed again in detail from its global routes. A detailed route of the changed nets
   alone stopped on pins without access points (DRT-1231).

The repaired lane is extracted once more, and a last stage (``flow/5_5_vt.tcl``) swaps the logic
of any path that routing made fail to SLVT, which needs no wire change.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS with OCV
   * - pop-and-rewind loop
     - one cycle, about 600 ps of logic
   * - request register to the farthest bank's pins (about 210 um)
     - 1,000 - 30 - 55 = 915 ps
   * - farthest bank's ``rd_out`` through the select to the data register
     - 1,000 - 240 - 30 - 25 = 705 ps
   * - ingress and egress pins to their registers
     - 1,000 - 400 - 30 = 570 ps
   * - AXI pins to their registers
     - 2,000 - 1,100 - 30 = 870 ps
   * - bank inputs, hold at FF
     - 55 + 8 = 63 ps, met by delay cells near the channel mouths
   * - crossings between ``clk`` and ``ctrl_clk``, hold at FF
     - 10 ps of tree imbalance, 5% OCV on both trees, 8 ps of uncertainty and the pin skew
       allowed in :doc:`integration`

All figures are before the 5% late derate on the path itself.
