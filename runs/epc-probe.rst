epc-probe: the throughput bound at other settings of EVENTS_PER_CYCLE
======================================================================

The lane is built and its testbench run with ``EVENTS_PER_CYCLE`` at 2. This probe ran the
testbench's ``test=dotload`` on the RTL of f5e86ad at other settings, in a scratch clone outside
the repository. There the testbench's instance line was changed to pass the setting to the lane
(``urc_lane #(.EVENTS_PER_CYCLE(N)) dut``), the RTL was built with Verilator as
``scripts/dot_throughput.sh`` builds it, and ``tests/cases/dotload.*`` was replaced by one of the
loads below, written by ``tests/gen_cases.py``'s ``back_to_back_case`` (48 URIs, blocks of eight on
new contexts and on one context, ``out_ready`` held at 1, no gaps). Nothing of the probe is in the
repository, and the testbench and its cases are unchanged.

Every URI is 8 full beats of 256 bytes; ``q`` stands for the letter, ``qN`` for N of them.

.. list-table::
   :header-rows: 1

   * - Load
     - Beats
     - Segment ends a beat
     - Setting
     - Longest interval, new contexts / one context (cycles)
     - Cycles a URI over 92 URIs
   * - two ``..`` a beat from written segments
     - ``/q31``, then six of ``q4/../ab/../q18``, then ``q32``
     - 1, 4 x 6, 1
     - 4
     - 26 / 28
     - 27.0
   * - depth kept at 2 and 3
     - ``/q31``, then ``q8/../q17/..`` and ``/q10/../q17`` three times each, alternating, then ``q32``
     - 1, 3 x 6, 1
     - 3 and 4
     - 20 / 22 at both
     - 21.0 at both
   * - a written segment and two ``..`` a beat, from depth 7 down to 2
     - ``/q9/q9/q11``, ``q9/q9/q9/q2``, five of ``q10/../../q15``, ``q32``
     - 3 x 7, 1
     - 3
     - 15 / 17
     - 15.5

The bound of 18 cycles a URI fails at 3 and at 4 for content within the setting's segment ends.
At 4 the cause is the split that each ``..`` after a byte written from its own beat takes (three
sub-beats a beat). At 3 it is the fallback near depth 2, where the segment stage takes one boundary
a cycle, so a beat of 3 segment ends takes 3 cycles; at 2 such a beat holds at most 2. The same
load with two ``..`` a beat passed at 3, since there a beat holds at most one split of that kind.
Settings 5 and 6 were not run; the first load fits within their segment ends too.
