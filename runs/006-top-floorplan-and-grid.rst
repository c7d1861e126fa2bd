006: top pins, partition pins and power grid
============================================

The top was placed again with the routed partition's views (run 005) and
checked with the router's rule check before any signal was routed. The check
stopped at the partitions' pins::

  [ERROR DRT-0073] No access point for u_part1/scan_out[0] (vpmc_part). 698 pins have none
  ... 698 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The partitions' pins are on M4 and M6, whose tracks repeat every 0.048 um and
0.064 um. The south partitions stand at y = 0, but the north ones stood at
97.74 um, on neither pitch. The floorplan now puts the north row on a whole
number of 0.192 um (97.728 um, a channel of 8.09 um) and ends the die on the
next whole row, so the die keeps its 187.38 um.

The same check then found eight shorts between top-level pins and straps of
the grid, such as::

  violation type: Short
      srcs: net:apb_pwdata[20] net:VDD
      bbox = (0.0000, 92.1690) - (0.0690, 92.1920) on Layer M6

The pins had been placed at the floorplan, before the grid. They are now
placed in the grid's stage, after the straps, and the pin placer leaves out the
36 slots that the straps cover. The check then reported unrouted nets alone,
and no short between any two of VDD, VDDP and VSS: the M8 straps carry the
three rails in turn across the die, but each is joined only to straps of its
own rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition pins without an access point
     - 698
     - 0
   * - Pins shorted to straps
     - 8
     - 0
   * - Shorts between supply nets
     - 0
     - 0

The first detailed route of the top then left four shorts between
``tri_data`` pins at the spine's north corners and the M5 obstruction that the
flow had put along the partitions' pin edges. That obstruction serves the
SRAMs, whose pins lie 48 nm from their own supply stripes, and is now limited
to the register files and SRAMs. The next route had no violation.

The grid is unchanged otherwise: M5 and M6 up to the partitions' edges, M7 and
M9 by column (VDDP over the partitions, VDD over the spine, VSS in both), M8
across the die. The SRAMs got the partition's fine M5 macro grid, since the
same via count limits them. The bump feed points are listed in run 008.
