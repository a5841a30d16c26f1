place-2: rebuilt segment stage at EVENTS_PER_CYCLE = 2
=====================================================

After place-1, the segment stage was rebuilt around precomputed sub-beat steps, and
``EVENTS_PER_CYCLE`` was set to 2, the setting whose cell count (55,893 against 59,097 at 4)
comes nearest the planned 50,000. The flow now runs setup repair after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - cells after synthesis
     - 49,190
     - 55,893
   * - core (um)
     - 412.128 x 103.680
     - 422.064 x 105.840 (3.99:1)
   * - WNS at SS
     - -388.3 ps
     - -117.9 ps
   * - TNS at SS
     - -43,251 ps
     - -10,685 ps

The segment paths are gone from the top of the report. Every one of the worst paths now starts
at the pack stage's output register and ends in the ingress skid::

    Startpoint: pack_base[1]$_SDFF_PP0_
    Endpoint: u_ingress.ready_register$_SDFF_PP1_
                                -117.9   slack (VIOLATED)

The write stage computes its ready from the busy interlock and the geometry of the beat (about
700 ps from ``pack_base``), and that ready ran back through the pack, resolve and segment
handshakes to the ingress. The fix is a skid buffer with a registered ready in front of the write
stage, so the write stage's ready ends there. The skid counts in the pipeline-idle term that a
flow switch waits for.
