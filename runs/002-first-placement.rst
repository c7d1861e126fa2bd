002: first placement of both levels
===================================

Both levels were taken through floorplan, taps, power grid, scan flop swap,
global placement, scan stitching, repair and detailed placement from commit
49f4e60, with ideal clocks. The top read the partition's abstract and a timing
view written from the placed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Utilization after the scan swap
     - 54.1% of the core
     - 52.0% of the spine
   * - Utilization placed
     - 56.2%
     - 57.3%
   * - Cells placed, taps aside
     - 24,368 (1,153 buffers)
     - 15,835 (3,332 buffers)
   * - SLVT share
     - 3.1%
     - 2.1%
   * - Worst setup slack, func
     - +45 ps
     - +56 ps
   * - Worst setup slack, poff
     - \-
     - +74 ps
   * - Worst setup slack, shift
     - +5,665 ps
     - +346 ps
   * - Scan chains
     - 4 of 1,824 to 1,826 flops
     - 4,213 flops on clk, 69 on pclk

The worst partition path runs from the allocator's ``update_clear`` flop into
its ``groups_held`` count, inside the vertex-ring accounting. The remap macro
read paths keep about 420 ps of slack, so the SRAM read is not inside the
critical loop. The top's worst paths are the bounded APB crossings into the
register read data, timed by their 1.0 ns maximum delay.

The plan check passed on both stages of both levels (pins on their edges,
upright macros with open pin channels, 8.1 um channels, layers at or below
M6 and M7, every scan flop on a chain). A rebuild of the top at four threads
put ``test_mode`` on the north edge, which the check caught; the pin was then
added to the west pin list.

Not judged here: hold, clock insertion and skew (no clock tree yet), routing
and IR drop.
