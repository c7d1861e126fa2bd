011: margin on the top's static drop
====================================

Run 009 left the top's VSS drop at 1.86% against its share of 1.9%. The aim
here was every rail of the top at 1.8% or below, with the partition's own grid
and its 0.39% unchanged. Each grid below was laid out to GDS and judged by a
whole ``ir`` run of the sign-off command (``signoff run signoff/vpmc.toml
--only ir``), which takes about six minutes.

Where the drop lies
-------------------

The current files of run 009 (``ir/VSS.current.csv``, ``ir/VDDP.current.csv``)
were summed by layer as power lost in each segment. The analysis feeds each
partition's whole current into the partition's M6 pins along its vertical
centre line (x = 66.69 um and 239.76 um), so the current climbs to the top's
grid there and spreads sideways on M8 to the bump columns::

  layer   VSS loss   VDDP loss
  M6       1013 uW    1704 uW
  M7        340 uW     203 uW
  M8       1698 uW     744 uW
  M9        366 uW     318 uW

Two causes stood out. Each V6 array between a partition's M6 pin and a top M7
strap had 6 cuts (8.2 ohm each), about 1.4 ohm, and carried up to 2.7 mA. And
the nearest VSS bump column is 16.5 um from a partition's centre line against
8.5 um for VDDP, so VSS carries the current twice as far on M8. Note that the
real current enters over the whole partition, so the analysis is pessimistic
at the centre line.

Grids tried
-----------

.. list-table::
   :header-rows: 1

   * - Commit or change
     - Grid
     - VDD
     - VDDP
     - VSS
     - Verdict
   * - ed1dddc (grid of 8ff3e00)
     - V6 arrays of 2 x 3 cuts at 0.34 x 0.08 um
     - 0.54%
     - 1.63%
     - 1.86%
     - pass, 0.04 points to spare
   * - 96b6df7
     - V6 arrays filled at 0.08 um both ways (21 cuts under a partition pin)
     - 0.53%
     - 1.42%
     - 1.60%
     - kept
   * - 96b6df7 and M8 over the partitions as VSS, VDDP, VSS
     - VSS on two M8 straps in three over the partitions
     - 0.50%
     - 1.82%
     - 1.27%
     - rejected, VDDP over 1.8%
   * - 96b6df7 with the 20 scan chains
     - as 96b6df7, whole sign-off run
     - 0.49%
     - 1.42%
     - 1.60%
     - pass

The ground-heavy M8 balances the sideways paths in the wrong proportion: VSS
gains 0.33 points and VDDP loses 0.40, so the worst rail is worse than with
the filled arrays alone. A share of VSS near 54% would balance the two rails
at about 1.5%, which a periodic M8 pattern of two rails does not give, so the
M8 was left as it is. The filled V6 arrays passed the kit's DRC deck and the grid
check (``--only drc,grid`` on the layout of 96b6df7, 19 minutes), and the
partition's own grid is unchanged.

Pessimism in the figures
------------------------

The analysis counts each register file at its Liberty power plus the
requirement's estimate: 5.51 mW from the model's internal power tables, plus
2.5 mW for a 128x64 or 1.8 mW for a 64x64. Of a partition's 57.93 mW, 53.29 mW
is macro power, 14.7 mW of it the estimates. The drop is a linear function of
the currents, so with the estimates alone the partitions would draw a third of
what the analysis gives them, and the drop figures here are estimates that lie
on the high side. The integration notes give the same caveat.

Whole run
---------

The whole sign-off of the top on 96b6df7, with the 20 scan chains, passed 29
checks, among them ``ir``, ``drc`` and ``lvs``::

  PASS  ir           3 of 3 items passed, 975 s
  PASS  drc          3 of 3 items passed, 1644 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail vpmc_part: build/signoff/vpmc_part/report.json says PASS, but changed since: rtl/top/vpmc.sv
  FAIL  record       20 of 22 items passed, 0 s

It failed ``levels`` because the top's RTL had changed since the partition's
last whole run, and ``record`` because the recorded cell area and wire length
were run 009's. Both are judged again in the clean rebuild of the release.
Setup slack was +78.4 ps at SS and hold slack +9.4 ps at FF.
