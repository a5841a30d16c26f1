place-3: skid buffer in front of the write stage
================================================

The same flow as place-2, with the skid buffer between the pack and write stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - cells after synthesis
     - 55,893
     - 57,580
   * - core (um)
     - 422.064 x 105.840 (3.99:1)
     - 425.088 x 108.000 (3.94:1), 46.2% at the floorplan
   * - WNS at SS
     - -117.9 ps
     - -1.6 ps
   * - TNS at SS
     - -10,685 ps
     - -1.6 ps
   * - hold WNS at FF, before any hold repair
     - -18.5 ps
     - -18.7 ps
   * - utilization after placement
     - 48.1%
     - 47.2%

One endpoint still fails, in the segment stage's input register::

    Startpoint: decode_slot_data[93]$_DFF_P_
    Endpoint: u_segment.hold_near_count[195]$_DFF_P_
                                  -1.6   slack (VIOLATED)

This is the count of boundaries ahead of each slot, which the segment stage's first register
takes from the decoder's output. It is within reach of the clock-tree stage's repair and was
left there. Clock tree, routing and hold repair were not run on this database.
``scripts/check_floorplan.py`` passed on it (all eleven items). The picture in ``runs/layout.png``
is this placement, drawn by ``scripts/place_png.py``.
