function: bench, coverage and mutants
=====================================

``signoff run signoff/urc_lane.toml --only lock,design,bench,coverage,mutants`` at
``EVENTS_PER_CYCLE`` = 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 14 of 14 items passed, ten runs, ``bench_uri_cycles`` = 15
   * - coverage
     - passed (90% of lines and branches); 7 points in constant code not counted
   * - mutants, all
     - passed, 26 of 30 caught
   * - mutants, control
     - passed, 18 of 20 caught

The first draw on the rebuilt segment stage caught only 23 of 30. Its survivors showed three
gaps in the cases: no beat that brings the depth near 2 or 24 among dense dot segments, no
speculative dots beyond offset 511 (``u_segment.x_eop`` stuck at 1 went unseen), and no flow
switch while the write stage waits on a busy context (``u_rotate.idle`` stuck at 1 in the
pipeline-idle term went unseen). The directed case gained the first two, cut at every position,
and a tenth run, ``interlock``, holds ``out_ready`` low for 600 cycles while two flows switch.
The two named survivors are now caught.

These survivors remain, each without a test that kills it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Reading
   * - 2
     - ``urc_pack.sv`` line 133, output byte 14 compared with position 15 for one slot
     - probably no input reaches it, because that slot cannot hold position 15; not proved
   * - 20, 97
     - ``urc_segment.sv`` lines 422 and 648, the end of the one-boundary fallback
     - the fallback near the depth limits is reached, but not with a beat whose boundaries
       run out in its upper half
   * - 25
     - ``urc_segment.sv`` line 86, the ``..`` count of slot 23 in the depth-limit check
     - a ``..`` ending at slot 23 in a beat whose depth is exactly at the limit is not in the
       cases
   * - 32
     - ``urc_segment.sv`` line 819, one bit of the window of boundaries
     - not analysed
   * - 95
     - ``urc_decode_escape.sv`` line 188, a held ``%uHHH`` waiting for its last digit
     - the case ``/a%u0041b/`` one byte a beat should reach it and does not kill it; not
       analysed further
