Runs
====

Each row is one run of the flow that decided something. Setup figures are at SS with 5% OCV and
30 ps of uncertainty in the ``func`` mode, hold figures at FF. Every figure rests on the
typical-only SRAM views for the macros' pins, so it is an estimate there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 99d50dd
     - placement, ideal clocks
     - -388.3
     - -43,251
     - not run
     - not run
     - not run
     - 7,800 (48.5% with macros)
     - :doc:`place-1`
   * - place-2
     - f65df6e
     - placement with setup repair, ideal clocks
     - -117.9
     - -10,685
     - -18.5 (placement only)
     - not run
     - not run
     - 8,505 (48.1% with macros)
     - :doc:`place-2`
   * - place-3
     - f6ff622
     - placement with setup repair, ideal clocks
     - -1.6
     - -1.6
     - -18.7 (placement only)
     - not run
     - not run
     - 8,719 (47.2% with macros)
     - :doc:`place-3`
   * - place-4
     - f576e6d
     - placement with scan and setup repair, ideal clocks
     - -2.1
     - -2.1
     - -14.0 (placement only)
     - not run
     - not run
     - 9,824 (47.6% with macros)
     - :doc:`place-4`
   * - cts-1
     - f576e6d (scripts), RTL of place-3
     - clock tree with setup and hold repair
     - -239.8 (-138.0 without the reset artefact)
     - -4,717
     - -2.1
     - global route stopped
     - not run
     - 10,098 (50.2% with macros)
     - :doc:`cts-1`
   * - cts-2
     - f576e6d, THREADS=6
     - clock tree with setup and hold repair, on place-4 (scan)
     - -292.5 (-199.0 without the reset artefact)
     - -22,342
     - -109.2
     - not run
     - not run
     - 11,491 (51.1% with macros)
     - :doc:`cts-2`
