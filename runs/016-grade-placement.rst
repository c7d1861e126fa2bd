016: the 1.1 GHz grade before closure
=====================================

The 1.1 GHz grade runs the unit at a core period of 909 ps, with the RTL of
release 1.1 (``rtl/``, and for the top the ECO's patch) and every other figure
of the specification unchanged. This run synthesized both levels at 909 ps
and placed them on release 1.1's floorplan: the partition's core of
131.22 x 87.48 um and the top's spine of 39.69 um are fixed by the grade's
settings, so the outlines are release 1.1's whatever the netlists' area. The
flow, its settings and its repair are release 1.1's. The grade's constraints
come from ``constraints/grades.py`` (commit f323aa4), with the partition's
port budget at 509 ps as the specification derives it.

Synthesis at 909 ps gave 22,572 cells in the partition (4,428.7 um\ :sup:`2`
after the scan swap, against 4,427.9 at 1.0 GHz) and 12,729 in the top
(12,533 for release 1.0's top, 12,593 for the ECO's netlist), so the
starting utilizations are those of release 1.1.

Paths by class
--------------

``make path-classes`` times each level on a checkpoint at SS in ``func``, with
the scan flops and clock gates in place, 5% OCV, 10% on the typical-only
macros and 30 ps of setup uncertainty. The clocks are ideal at these stages.
It keeps the worst path of every endpoint within 500 ps of failing and sorts
it into a class by its startpoint and endpoint. The tables are in
``runs/1100mhz/classes_*.txt`` for the grade and ``runs/classes_*.txt`` for
the 1.0 GHz grade of run 015's build (release 1.0's top, which the ECO then
changed). Worst slack in ps, with the failing endpoints in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, no repair, 1.0 GHz
     - Placed, no repair, 1.1 GHz
     - After placement repair, 1.0 GHz
     - After placement repair, 1.1 GHz
   * - Partition remap loop
     - +263.6
     - +183.8
     - +230.6
     - +204.2
   * - Partition inputs (509 ps outside at 1.1 GHz)
     - +25.7
     - +29.1
     - +78.9
     - +51.6
   * - Partition outputs
     - +128.2
     - +131.0
     - +64.8
     - +108.6
   * - Partition, other
     - +55.9
     - +51.9
     - +45.1
     - +51.3
   * - Top credit and fill counts (the ECO's cones)
     - +3.7
     - -3.9 (1)
     - +48.7
     - +61.3
   * - Top raster and triangle ports
     - +26.7
     - +93.4
     - +94.7
     - +117.9
   * - Top register reads
     - +56.4
     - -389.2 (57)
     - +205.6
     - +192.6
   * - Top paths into and out of the partitions
     - +9.7
     - -54.0 (5)
     - +85.6
     - +78.2
   * - Top scan and power ports
     - -32.2 (1)
     - -79.4 (1)
     - +132.5
     - +116.4
   * - Top, other
     - -46.6 (26)
     - -1055.4 (322)
     - +73.3
     - +66.8

Before repair, the misses at 909 ps are all at the top, and all come from
unbuffered nets. The -1055.4 ps runs through the 32-bit triangle count of
``u_regs.u_tri_count``, 28 gates with loads of up to 18 fF, and the register
reads start at the core reset synchronizer, whose output drives 298 loads
through one INVx6. At 1.0 GHz the same paths read far better before repair.
The two syntheses differ there, and the difference was not traced further,
since repair removes it. The
partition's input paths keep their slack because the inside share of each
port stays at 400 ps, and the remap loop keeps about 180 ps. After the
placement stage's buffering and repair every class is met with 50 ps or more
to spare, and the worst class of the grade is the partition's internal paths
(+51.3 ps) rather than its ports.

The crossbar credit count of release 1.1, whose ECO cone starts at
``u_xbar.word_valid`` with a flop output stage of 165.7 ps at sign-off, had
+62.6 ps routed at 1.0 GHz. At 909 ps it misses by 3.9 ps before repair and
meets with +61.3 ps after it.

Plan
----

Nothing misses once the flow's own repair has run, so the plan is to close
the grade with release 1.1's flow and settings and to spend the measures
below only where the routed layout misses:

- Threshold voltage: repair picks LVT and SLVT cells where a path needs them.
  SLVT was 3.5% of the unit in release 1.1, against 35% allowed.
- Sizing and buffering: as above, the large misses before repair are
  unbuffered nets.
- Placement and macro orientation: unchanged, since no class points at a
  macro. The remap loop keeps about 200 ps.
- Useful skew: not needed. The clock structure of release 1.1 stays, with
  the partitions' pins in one window and the top's registers inside it.
- Partition budgets: 509 ps outside and 400 ps inside, as derived in the
  specification (section Sizes and budgets, Budgets of the 1.1 GHz grade).

The routed layout and sign-off of the grade are in run 018.
