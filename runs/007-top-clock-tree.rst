007: top clock tree against the partitions' window
=================================================

The top's tree was built with the partition's settings (SLVT buffers, 20 ps
skew bound). The builder takes each partition clk pin as a sink whose
insertion comes from the partition's timing view, and reached the four pins
within 3 ps of each other. The project's flat clock check, on the routed
netlists and parasitics of both levels at the slow corner, then failed one
budget::

  clock: pass partition clk pins, latest: 127.9 against 240.0 u_part3/clk
  clock: pass partition clk pins, spread: 2.9 against 10.0 u_part0/clk to u_part3/clk
  clock: FAIL top clk sinks outside 298.2 to 322.5: 4238 against 0 worst u_xbar.batch_port[56]$_SDFFE_PP0P_/CLK by 12.0

The builder balances the top's registers with the partitions' latest
registers, so the top's registers came at the late end of the partitions'
window and beyond it. The fix delays the partitions' branch: a buffer behind
the partition clock gate moves the window later, toward the top's registers.
Its size was chosen from the measured offset, about 8 ps to centre the
window.

The flow's own tree report first took the middle of the early and late
arrivals as the arrival without derates. Behind clock gates the early and late
arrivals differ by more than the derates, so that report placed the top's
registers 9 ps earlier than the flat check did, and the first two buffers were
judged on it. The report now takes the latest arrival with the derates unset,
as the flat check does.

.. list-table::
   :header-rows: 1

   * - Buffer behind the partition clock gate
     - Partitions' window, ps
     - Result of the flat check
   * - none
     - 298.2 to 322.5
     - FAIL, 4,238 top sinks late, the worst by 12.0 ps
   * - BUFx4f
     - 324.6 to 348.6
     - FAIL, 402 top sinks early, the worst by 4.2 ps
   * - BUFx12f
     - 309.1 to 333.0
     - pass
   * - BUFx16f
     - 310.5 to 334.3
     - pass
   * - BUFx16f, after the SRAMs' macro grid moved the top's cells
     - 309.2 to 333.2
     - FAIL, 4 top sinks late, the worst by 0.5 ps
   * - BUFx6f (kept)
     - 316.9 to 342.9
     - pass, top sinks at 321.6 to 335.1

A fixed cell did not hold. After a change of the top's RTL the rebuilt tree
put 613 of the top's sinks up to 4.1 ps past the window with the same BUFx6f.
The flow therefore centres the window itself:

- the partition's views record its insertion window from the clk pin at the
  slow corner, with the slew that the top gives the pin (174.9 to 195.9 ps);
- after the tree, the top tries each candidate buffer behind the partition
  clock gate and keeps the one that brings the window's middle nearest to the
  middle of its registers and SRAMs, on placement estimates;
- after detailed routing, a trim stage takes the extracted wires and swaps the
  buffer between threshold flavours of the same size, which share a
  footprint, so nothing is placed or routed again.

Choosing on global-route estimates was tried and left out: they put the top's
registers 23 ps later than extraction did, against 12 ps for the partition
pins, and a window centred on them missed by 5.5 ps. A skew bound of 10 ps in
place of 20 gave the same tree.

On the layout of this record the trim kept BUFx4 in the L flavour (SL would
have put the window 2.4 ps early, R 10.4 ps late), and every flat budget
passes::

  clock: pass partition clk pins, latest: 159.9 against 240.0 u_part1/clk
  clock: pass partition clk pins, spread: 0.8 against 10.0 u_part0/clk to u_part1/clk
  clock: pass top clk sinks outside 336.2 to 359.1: 0 against 0

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Measured
   * - clk insertion, flat, late derate
     - 595 ps
     - 377.0 ps
   * - clk skew, flat, late derate
     - 100 ps
     - 24.0 ps
   * - Partition clk pins, latest
     - 240 ps
     - 159.9 ps
   * - Partition clk pins, spread
     - 10 ps
     - 0.8 ps
   * - Partition insertion from its clk pin
     - 300 ps
     - 198.1 ps
   * - Partition skew
     - 60 ps
     - 21.0 ps
   * - Remap copies and loop registers, skew
     - 20 ps
     - 12.0 ps
   * - Top clk sinks outside the partitions' window
     - 0
     - 0

The top's registers and SRAMs spread over 14.3 ps in a window 22.9 ps wide and
lie 1.9 ps inside it at its early end. The trim moves the window in steps of
about 4 to 8 ps, so the margin stays thin: the flat check runs in every
``make signoff``.
