003: partition clock tree
=========================

The partition's tree was built on the placed partition of run 002 (commit
a2b52cd for the final settings), with clock wires priced on M5. Each variant
below was judged at the slow corner on placement estimates, with the late
derate. The remap loop column counts the three remap copies and every register
of the loop's modules (763 pins), a wider group than the path-based one that
the flow reports now.

.. list-table::
   :header-rows: 1

   * - Variant
     - Insertion, ps
     - Tree skew, ps
     - Remap loop spread, ps
     - Register files
   * - LVT buffers, skew bound 40, SRAM clock pins hung on a branch afterwards
     - 207 to 233
     - 25.5
     - 102
     - 281 to 320 ps, up to 90 ps late
   * - LVT, bound 40, SRAMs left on the clock net
     - 214 to 240
     - 25.9
     - 24.3
     - within 18 ps of each other
   * - LVT, bound 20
     - 256 to 276
     - 20.4
     - 18.5
     - within 11 ps
   * - SLVT, bound 25
     - 198 to 220
     - 22.2
     - 23.2
     - within 14 ps
   * - SLVT, bound 20 (kept)
     - 211 to 228
     - 17.1
     - 17.9
     - within 6 ps

Hanging the register files on a branch after the tree clocked them late. Their
two clock pins load 50 fF, and the new buffer was driven from a branch whose
far end lay 30 to 55 um away::

  clkbuf_leaf_62_clk/Y (BUFx6f_ASAP7_75t_L)         51.0  206.6
  g_remap[2].u_remap.u_macro_clock_buffer/Y (BUFx12f) 69.9  276.5
  g_remap[2].u_remap.u_macro/rclk                      4.4  280.9

Left on the net, the tree builder took the register files as ordinary sinks
and balanced them with the registers, so the flow keeps them there. The skew
bound of 20 ps on SLVT buffers gives the tightest tree with the lowest
insertion. Clock buffers are about 250 cells, so the SLVT share stays near 3%.

After routing and extraction (run 004), the tree measures, without derates at
the slow corner, 186.0 to 204.5 ps over all 7,323 sinks (18.5 ps), and 192.2 to
204.4 ps over the 163 sinks of the remap copies and the registers that capture
their data or launch their writes (12.2 ps). The latest sink with the late
derate is at 222.1 ps, against the budget of 300 ps.

Not judged here: the flat insertion through the top's tree, which waits for
the top's layout.
