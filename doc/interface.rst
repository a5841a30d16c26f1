Lane interface
==============

The lane ``urc_lane`` takes the URI bytes of up to 64 suspended flows from the HTTP parser,
normalizes each URI and sends the normalized bytes with their anomaly flags to the pattern
matcher. This page gives everything that you can see at the ports and registers. It is written
so that you can verify the lane from it, and the reference model in ``model/`` follows it.

Ports
-----

Every port has its own register next to its pin, apart from ``out_ready``, which drives the load
enable of the egress registers (see Transfers).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, 500 MHz, derived 2:1 from ``clk`` and in phase with it
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - Reset of the ``ctrl_clk`` domain, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Ingress handshake
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - Ingress bytes, byte 0 in ``in_data[7:0]`` comes first
   * - ``in_count``
     - in
     - 6
     - ``clk``
     - Valid bytes of the beat, packed from byte 0 (0 to 32)
   * - ``in_ctx``
     - in
     - 6
     - ``clk``
     - Flow context of the beat
   * - ``in_sop``, ``in_eop``
     - in
     - 1, 1
     - ``clk``
     - First and last beat of a URI
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Egress handshake
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - Normalized bytes, byte 0 in ``out_data[7:0]``
   * - ``out_count``
     - out
     - 6
     - ``clk``
     - Valid bytes of the beat (1 to 32, or 0 for an empty URI)
   * - ``out_ctx``
     - out
     - 6
     - ``clk``
     - Flow context of the URI
   * - ``out_sop``, ``out_eop``
     - out
     - 1, 1
     - ``clk``
     - First and last beat of a URI
   * - ``out_flags``
     - out
     - 8
     - ``clk``
     - Anomaly flags of the URI, valid with ``out_eop`` and 0 on other beats
   * - ``axil_*``
     - in, out
     -
     - ``ctrl_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, with ``wstrb`` and without ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable, test mode (both 0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk`` or ``ctrl_clk``
     - Scan chains; ``scan_out`` is 0 outside scan shift

Transfers
---------

A transfer takes place at a rising edge of ``clk`` where both valid and ready are 1. Once a
valid output is 1, it and the whole beat, ``out_data`` above ``out_count`` included, stay
unchanged until the transfer. ``in_ready`` and ``out_valid`` come straight from registers.
``out_ready`` can change the egress registers in the same cycle, so the matcher can drive it
from its own register with 400 ps of delay.

Ingress beats
~~~~~~~~~~~~~

A URI arrives as one or more beats on one context, the first with ``in_sop`` and the last with
``in_eop`` (one beat can carry both). Beats of different contexts can interleave at beat
granularity. ``in_count`` gives the number of bytes, packed from byte 0; bytes above it are
ignored. A beat can have ``in_count`` of 0, for example to carry only an end mark. The lane
treats the bytes it receives as the path of the URI (the parser removes the query).

A context is *open* from the transfer of its ``in_sop`` beat to the transfer of its ``in_eop``
beat. The lane handles the cases below at the ingress. None of them stalls the port.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counted in
   * - ``in_count`` above 32
     - The beat is taken with 32 bytes.
     - ``COUNT_ERRORS``, status ``COUNT_ERROR``
   * - Beat without ``in_sop`` on a context that is not open
     - The beat is dropped. No context memory is read.
     - ``BEATS_DROPPED``, status ``DROPPED``
   * - Beat with ``in_sop`` on a context that is open
     - The unfinished URI is abandoned and never sent. The new URI starts.
     - ``URIS_ABANDONED``, status ``ABANDONED``

A new URI can start on a context whose previous URI has not been sent yet (a keep-alive
connection). Its bytes never overwrite the earlier URI before that URI has been read, and each
context has at most one completed URI waiting. The lane stalls the ingress for this, never
drops.

Egress beats
~~~~~~~~~~~~

URIs leave in the order of their end marks at the ingress. A URI of ``n`` normalized bytes
leaves as ``max(1, ceil(n / 32))`` beats. Beat ``j`` carries bytes ``32j`` onwards and has
``out_count = min(32, n - 32j)``. The first beat has ``out_sop`` and the last ``out_eop`` with
the URI's ``out_flags``. ``out_ctx`` is the URI's context on every beat. A URI that normalizes to
nothing (``.`` or ``./``, for example) leaves as one beat with
``out_sop``, ``out_eop``, its flags and ``out_count = 0``. Bytes of ``out_data`` above
``out_count`` have no meaning. Abandoned URIs and dropped beats never reach the egress.

Normalization
-------------

Each URI is processed in byte order, in four steps. The result never depends on where the
parser splits the URI into beats, or on other contexts between them.

Percent decoding
~~~~~~~~~~~~~~~~

Raw bytes are decoded from left to right. A ``%`` starts the first of these forms that matches
(``H`` is a hexadecimal digit in either case):

.. list-table::
   :header-rows: 1

   * - Raw bytes
     - Decoded byte
     - Flag
   * - ``%25HH``
     - the byte ``HH``
     - ``DOUBLE``
   * - ``%HH``
     - the byte ``HH`` (``%25`` without two more digits gives ``%``)
     -
   * - ``%%``
     - ``%``
     -
   * - ``%uHHHH`` or ``%UHHHH``
     - the code point if it is at most 0x7F, else the substitute byte ``CONFIG.SUBST``
     - ``UNICODE`` above 0x7F
   * - any other ``%``
     - ``%`` itself, and decoding goes on with the next byte
     - ``BAD_ESCAPE``

Decoded bytes are not decoded again. A URI that ends inside a form is decoded as far as its
bytes go. Its last ``%`` that starts no complete form is kept with ``BAD_ESCAPE``, so ``/a%4``
gives ``/a%4`` and ``/a%25`` gives ``/a%``.

Overlong UTF-8
~~~~~~~~~~~~~~

The decoded bytes are then searched from left to right for overlong UTF-8 forms. A
continuation byte is one of 0x80 to 0xBF.

.. list-table::
   :header-rows: 1

   * - Decoded bytes
     - Result
     - Flag
   * - ``C0`` or ``C1``, then a continuation byte ``c``
     - the byte ``((lead & 1) << 6) | (c & 0x3F)``
     - ``OVERLONG``
   * - ``E0``, then 0x80 to 0x9F (``b``), then a continuation byte ``c``
     - the code point ``((b & 0x1F) << 6) | (c & 0x3F)`` if it is at most 0x7F, else the
       substitute byte
     - ``OVERLONG``

Any other byte passes unchanged. A lead byte that is not followed by its form is kept, and the
search goes on with the byte after it (``E0 85 41`` gives ``E0 85 41``). Other UTF-8, valid or
not, is left as it is.

Case and separators
~~~~~~~~~~~~~~~~~~~

Upper-case letters ``A`` to ``Z`` become lower case, and a backslash (0x5C) becomes ``/``. Any
0x00 byte after this step sets ``NUL`` (the byte is kept).

Slashes and dot segments
~~~~~~~~~~~~~~~~~~~~~~~~

The bytes are split into segments at each ``/``. The *root segment* is the current segment while
``d`` is 1: the one ahead of the first ``/`` (empty for a path that starts with ``/``), and one
that follows a ``.`` or ``..`` removed there (``.//a`` gives ``/a``). The lane keeps, for the
URI, the output written so far (at most 512 bytes), a stack of the output offsets at which the
open segments start (the root segment's entry is offset 0) and its depth ``d`` (1 to 24), and
the content ``c`` of the current segment. At a ``/`` the current segment ends:

.. list-table::
   :header-rows: 1

   * - Current segment
     - Action
     - Flag
   * - empty, and not the root segment (``d`` at least 2)
     - The ``/`` is dropped (repeated slashes collapse).
     -
   * - ``.``
     - The output goes back to the segment's start, and the ``/`` is dropped.
     -
   * - ``..`` with ``d`` at least 3
     - ``d`` falls by 1, the output goes back to the start of the segment now on top (so the
       previous segment is removed), and the ``/`` is dropped.
     -
   * - ``..`` with ``d`` of 1 or 2
     - As for ``.`` (a ``..`` never removes the root segment).
     - ``TRAVERSAL``
   * - anything else, with ``d`` below 24
     - The ``/`` is written, and a new segment starts after it, with ``d`` rising by 1.
     -
   * - anything else, with ``d`` of 24
     - The ``/`` is written, and the URI enters literal mode.
     - ``DEPTH``

At the end of the URI, a last segment of ``.`` or ``..`` is removed as above. In literal mode
the lane keeps every later ``.`` and ``..`` segment as written and only collapses repeated
slashes, so the result never depends on beat boundaries. Bytes beyond offset 511 are dropped.
Such a byte sets ``LENGTH`` unless it is a dot of a ``.`` or ``..`` segment that is removed.
Offsets saturate at 512, so a segment that starts there is recorded as 512 and a later rewind
never wraps into the start of the URI.

Examples, with the bytes as decoded:

.. list-table::
   :header-rows: 1

   * - Path
     - Output
     - Flags
   * - ``/a/./b/../c``
     - ``/a/c``
     -
   * - ``//A\b//``
     - ``/a/b/``
     -
   * - ``/..``
     - ``/``
     - ``TRAVERSAL``
   * - ``/%2e%2E/x``
     - ``/x``
     - ``TRAVERSAL``
   * - ``/%c0%ae%c0%ae/x``
     - ``/x``
     - ``OVERLONG``, ``TRAVERSAL``
   * - ``/a%2541``
     - ``/aa``
     - ``DOUBLE``
   * - ``a/..``
     - ``a/``
     - ``TRAVERSAL``
   * - ``.``
     - empty
     -

Anomaly flags
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when the URI had
   * - 0
     - ``BAD_ESCAPE``
     - a ``%`` that starts no complete form
   * - 1
     - ``DOUBLE``
     - a ``%25HH`` form
   * - 2
     - ``UNICODE``
     - a ``%u`` form above 0x7F
   * - 3
     - ``OVERLONG``
     - an overlong UTF-8 form
   * - 4
     - ``TRAVERSAL``
     - a ``..`` with nothing left to remove
   * - 5
     - ``DEPTH``
     - a 25th open segment (literal mode)
   * - 6
     - ``LENGTH``
     - bytes beyond offset 511, other than the dots of a removed dot segment
   * - 7
     - ``NUL``
     - a 0x00 byte after decoding

Throughput and latency
----------------------

One ingress beat is taken per cycle while the lane is not stalled. A beat takes further cycles
in the segment stage, and stalls the ingress, when it ends more than ``EVENTS_PER_CYCLE``
segments (2 in this build), when it grows beyond 32 bytes through bytes held from the beat
before, when a ``..`` segment, or a ``.`` segment begun in an earlier beat, ends after a byte
written from the same beat, or when it brings the segment depth near 2 or 24. A beat of a context
other than the active one, while the active URI is still open, waits until the lane has drained
its pipeline, parked one flow and loaded the other. The first beat written after a flow is
loaded, when it starts inside a word, waits up to 3 cycles for that word.

Segment ends are the separators after decoding, each counted in the beat that holds the last raw
byte of its form, and the end of the URI, counted in its last beat.

Back-to-back 256-byte URIs, each of 8 full beats with at most ``EVENTS_PER_CYCLE`` segment ends
per beat, must take at most 18 cycles each, both on new contexts and on the context of the URI
before. The bound is a rate: sent back to back with ``out_ready`` at 1, the egress end mark of the
k-th URI after the first leaves at most 18k + 7 cycles after the first's. The 7 cycles allow for
a URI that leaves in up to 7 more beats than the one before, since such a URI leaves in 1 to 8
beats. One interval between successive end marks also holds the difference between the two URIs'
egress beat counts, so a short URI followed by a long one can be more than 18 cycles apart.

The bound holds only with ``EVENTS_PER_CYCLE`` at 2, the setting of this build, where the
testbench measures it. A ``..`` segment that ends after a byte written from its own beat takes a
cycle of its own at every setting, so a beat with m such segments takes at least m + 1 cycles,
and a beat near depth 2 or 24 takes a cycle for each of its segment ends. From 3 upwards a beat
can hold enough of either to break the bound (see the lane plan, Segment events). A rewind costs
no cycle, however far back it lands, because the write stage reads the word that it lands in
while the sub-beat is still on its way. The testbench measures the bound on three loads:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - New contexts
     - Same context
   * - ``test=workload``
     - no dot segments
     - 11
     - 15
   * - ``test=dotload``
     - a ``..`` after a written byte in most beats
     - 14
     - 16
   * - ``test=dotreach``
     - every ``..`` removes a segment of 1 to 200 bytes, landing on each byte of a word
     - 16
     - 18

The figures are the longest intervals between successive end marks in cycles. Every interval of
a load within 18 cycles meets the rate for that load. The worst case is a same-context URI whose
``..`` segments each remove 12 bytes, landing on byte 0 of a word. The bound is measured on these
loads only, and is not proven for all content. The read-out of every beat takes exactly 3 cycles
from its request register to the egress port, the same for every bank.

Registers
---------

The AXI4-Lite slave runs on ``ctrl_clk``. Addresses are byte addresses of 32-bit registers. An
address with bits 1:0 other than 0 is not listed. An access to an address that is not listed, or
a write to a read-only register, returns ``SLVERR`` (2) and has no effect, and such a read
returns 0. Every other access returns ``OKAY`` (0). ``wstrb`` selects the bytes written. The
slave takes one write and one read at a time, and the write address and data can arrive in
either order. A read and a write taken at the same edge do not interact, because no register is
both written by software and changed by a read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x55524301
     - Block and version
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000003F
     - ``[7:0] SUBST``, the substitute byte; other bits read 0
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     -
     - ``[0] CLEAR_COUNTERS``, ``[1] CLEAR_STATUS``; each 1 written acts exactly once
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - Sticky: ``[0] DROPPED``, ``[1] ABANDONED``, ``[2] COUNT_ERROR``, ``[3] ANOMALY`` (a URI
       was sent with a flag)
   * - 0x010
     - ``URIS_IN``
     - RO
     - 0
     - End marks taken at the ingress, other than those of dropped beats
   * - 0x014
     - ``URIS_OUT``
     - RO
     - 0
     - End marks sent at the egress
   * - 0x018
     - ``BEATS_DROPPED``
     - RO
     - 0
     - Beats dropped at the ingress
   * - 0x01C
     - ``URIS_ABANDONED``
     - RO
     - 0
     - URIs abandoned by a new ``in_sop``
   * - 0x020
     - ``COUNT_ERRORS``
     - RO
     - 0
     - Beats with ``in_count`` above 32
   * - 0x024
     - ``ANOMALY_URIS``
     - RO
     - 0
     - URIs sent with at least one flag

Counters are 32 bits wide, wrap, and count in the ``clk`` domain, so events one core cycle apart
are all counted. ``URIS_IN``, ``BEATS_DROPPED`` and ``URIS_ABANDONED`` count a beat when the
lane takes it from the ingress buffer. That can be any number of cycles after its transfer while
it waits for a flow switch, so a clear can be followed by the count of an end mark taken before
it. ``COUNT_ERRORS`` counts within two cycles of the transfer. A read returns the value at the
``ctrl_clk`` edge that takes the read address. Where a counter event and ``CLEAR_COUNTERS`` meet
in one core cycle, the counter reads 0 afterwards, and likewise for a status bit and
``CLEAR_STATUS``. ``SUBST`` applies to beats that enter the decoder after the write, and a beat
inside the decoder during the write may use either value, so change it while no URI is open.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized into its own
domain, on assertion and release, by two flops. The domain first closes its ports
(``in_ready`` and ``out_valid``, or ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid``, forced low) and resets its logic one cycle later. On
release the ports open in the same cycle as the logic leaves reset. A transfer completed at the
edge where the ports close is taken, and its effect is then cleared by the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect in its own domain
     - Effect on the other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every URI in the lane is lost, no context is open or waiting, counters and status are 0.
       The context memories keep their contents, which are never read for a context that is not
       open.
     - None. ``CONFIG`` keeps its value, and commands written during the reset have no effect.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - ``CONFIG`` returns to 0x3F, any AXI transfer in progress is lost.
     - The decoder sees ``SUBST`` change to 0x3F as it would after a write of 0x3F. Beats that
       enter the decoder after the reset, including the later beats of a URI that was open
       across it, use 0x3F until you write ``CONFIG`` again. No URI is lost, and a command is
       never produced by the reset itself.

``in_ready`` rises no earlier than the third ``clk`` edge after ``rst_n`` rises, and the AXI
ready outputs no earlier than the third ``ctrl_clk`` edge after ``ctrl_rst_n`` rises. In test
mode (``test_mode`` = 1) the synchronizers are bypassed and every clock gate is open.
