004: partition routing
======================

The partition was taken from its tree (run 003) through repair at both corners,
global routing, fill and detailed routing. Global routing ended without
overflow, its tightest place at the west pin edge of the second remap copy
(98% of what detailed routing can fill). The first detailed route stopped with
612 violations after five rounds::

  [WARNING DRT-9910] 612 violations are left after 5 rounds; this layout does not close.
  violation type: Corner Spacing
      srcs: net:_07561_ net:VDD
      bbox = (85.2620, 55.1760) - (85.2850, 55.2000) on Layer M4

Every marker lay on M4 at the pin edges of the two remap copies that face each
other across the loop's channel, spread over all their pins (read data, write
data, masks and addresses). The register file's M4 pins are 24 nm squares at
the macro's edge, 48 nm from the ends of its M4 supply stripes. On these two
edges the router dropped an M4 to M5 via onto each pin, whose M4 enclosure
reaches the stripe ends. The third copy and the batch macros, whose pins the
router left horizontally on M4, had no marker.

A wider loop channel (20.5 um in place of 14.0 um) left 613 violations at the
same places, so the channel was put back. An M5 obstruction along each macro's
pin edge, from 0.1 um inside to 0.3 um outside, keeps vias off the pins, and
the router then leaves every pin on M4.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Channel 20.5 um
     - Pin-edge obstruction (kept)
   * - Worst setup slack at global route, ps
     - +14.3
     - +19.7
     - +12.5
   * - Worst hold slack at global route, ps
     - +10.2
     - +10.8
     - +10.3
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Detailed route violations
     - 612
     - 613
     - 0

On the extracted wires of the kept layout the worst setup slack is +25.7 ps
at SS and the worst hold slack +9.9 ps at FF. The sign-off command's timing
checks (slack, electrical, clocks, sdc, constrained, exceptions, corners,
parasitics) all passed on it, with setup +28.4 ps and hold +9.8 ps::

  PASS  slack        36 of 36 items passed, 161 s
  PASS  clocks       10 of 10 items passed, 335 s
  figures: period_ns=1 setup_slack_ns=0.028442 hold_slack_ns=0.009833 timed_endpoints=32986

Not checked in this run: power, IR drop, DRC and LVS of the GDS (run 005).
