cts-2: clock tree on the scanned placement
==========================================

The clock-tree stage of f576e6d ran on place-4, with six threads. It started before the reset
constraints were corrected, so its reset paths still carry the artefact described in
:doc:`cts-1`.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 (no scan)
     - cts-2 (scan)
   * - setup WNS at SS
     - -239.8 ps (-138.0 ps without the resets)
     - -292.5 ps (-199.0 ps without the resets)
   * - hold WNS at FF
     - -2.1 ps
     - -109.2 ps
   * - hold WNS at SS
     - +3.4 ps
     - -76.5 ps
   * - hold buffers inserted
     - 9,412
     - 12,057
   * - ``clk`` skew at SS / FF
     - 226 / 147 ps
     - 229 / 176 ps
   * - ``ctrl_clk`` against ``clk`` at the crossings, SS / FF
     - -9.0 / +7.0 ps
     - -8.1 / +13.7 ps

The hold misses are on scan links::

    Startpoint: counter_uris_out[3]$_SDFFE_PP0P_
    Endpoint: u_counters.command_seen[1]$_DFF_P_
                                -109.2   slack (VIOLATED)

A chain link runs from one flop's output straight into the next flop's scan input, with almost
no delay, and the SI hold check of the scan flop is timed even with ``scan_en`` held at 0. With
up to 229 ps of skew between leaves, a link from a late leaf to an early one misses by up to the
skew, and hold repair could not buffer all of them. The balance of the two trees also slipped to
13.7 ps at FF, outside the 10 ps target.

The cause is the skew of the ``clk`` tree, not the chains. The next run must bring the skew down
(a tree built from the flops' own leaves, with the clock gates placed near their flops) before
hold repair. Ordering each chain by clock arrival as well as by place would also shorten the worst
links. Global routing was not started from this database.
