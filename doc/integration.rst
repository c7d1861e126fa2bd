Integration notes
=================

The unit is delivered as one hardened top, ``vpmc``, with its four partitions
merged into its layout. The GPU has eight copies. Each copy needs the core
clock, the APB clock, two supply rails and a power request from the chip's
power controller. The ports and registers are given in *Interface of the
viewport-array multicast unit*, and the design in *Specification of the
viewport-array multicast unit*.

Speed grades
------------

The unit comes in two speed grades, and each is delivered as its own set of
views. Both grades have the same RTL function (with the patches of ``eco/``),
the same outline, pins, pin order, bumps and power intent, so the chip takes
either grade in the same place with the same UPF and the same bump map.
Choose the grade by the memory fabric clock of the GPU's bin: ``clk`` is the
fabric clock divided by two, so that the crossings into the L2 stay
ratio-synchronous.

.. list-table::
   :header-rows: 1

   * - Grade
     - Fabric clock
     - ``clk`` period
     - Layout
     - Hand-off folder
   * - 1.0 GHz
     - 2.0 GHz
     - 1.0 ns
     - release 1.0's partition after the crosstalk ECO of release 1.4, and
       release 1.5's top, laid out against it and repaired by the same ECO
     - ``build/handoff/1000mhz/``
   * - 1.1 GHz
     - 2.2 GHz
     - 0.909 ns
     - the grade's partition of release 1.2 after the crosstalk ECO, and
       release 1.5's top at 909 ps, laid out against it and repaired by the
       same ECO
     - ``build/handoff/1100mhz/``

Both tops are laid out on release 1.1's floorplan, with release 1.1's pins
copied from ``flow/pins_release_1_1.def``.

The port budgets below are absolute, so they are the same for both grades,
as are the APB clock, the shift clock and the clock tree's limits. The 1.1 GHz
grade's crossings and asynchronous inputs are bounded to 0.909 ns. Its
cells, layouts and timing views differ from the 1.0 GHz grade's, so do not mix
the views of the two grades, and time the chip with the grade that it will
run. The figures of each grade are in section `Power`_ and in the README.

Hand-off views
--------------

``make views`` builds every view below for both grades, and copies each
grade's views with their checksums into its hand-off folder. It takes the
repaired layouts (section `Crosstalk ECO of release 1.4`_): for the
1.0 GHz grade the partition in ``build/vpmc_part_si/`` and the top in
``build/vpmc_si/``. It lists them with their checksums in
``build/views/views.txt``, and builds the layouts first where they are
missing. In the table, ``LEVEL/`` stands for ``vpmc_si/`` with the files
named ``vpmc*`` and for ``vpmc_part_si/`` with the files named
``vpmc_part*``. The 1.1 GHz grade's views stand in the same places under
``build/1100mhz/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``vpmc_si/final/vpmc.gds``, ``vpmc_part_si/final/vpmc_part.gds``
     - The top's GDS holds the four partitions. The SRAM macros are the
       kit's abstracts and have no layout
   * - LEF abstract
     - ``vpmc_si/views/vpmc.lef``, ``vpmc_part_si/views/vpmc_part.lef``
     - Pins on their edges and layers, blockages over the whole block up to
       M9 for the top (its M8 and M9 carry the rails) and up to M6 for the
       partition
   * - Liberty
     - ``LEVEL/views/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Each corner written in a session of its own, from the functional
       constraints without driving cells but with the level's derates, so
       that the setup and hold checks carry them. The clock-to-output arcs
       carry none. The top's view reads the partitions' view of the same
       corner; see `Derates in the timing views`_
   * - Netlist
     - ``LEVEL/views/LEVEL.v``, and ``LEVEL_supply.v`` with supply pins
     - Taps, fill and decaps left out
   * - SPEF
     - ``LEVEL/views/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The kit's extraction rules hold one RC model, so maximum RC at slow
       and minimum RC at fast are the same extraction, as at sign-off
   * - SDC
     - ``LEVEL/views/LEVEL_MODE_CORNER.sdc``
     - Written by the timer after the clock tree, as sign-off's timer reads
       the layout, with each port delay counted from the register nearest
       the clock's mean arrival (``-reference_pin``). That register differs
       by corner, so there is one file for each mode and corner, and each
       names the register of the level's sign-off run
   * - UPF
     - ``upf/vpmc.upf``
     - Power intent of the two domains

``make views-check`` loads each grade's views as you would. The top's netlist with its
SPEF, the partitions' Liberty and the written SDC are timed in OpenSTA in each
mode and corner, and every worst setup and hold slack must come within 2 ps of
the sign-off run of the same layout. Each LEF and Liberty view is then read in
the layout tool against its netlist, and every port must be a pin. In run 025
every slack of both levels and both grades read back within 0.01 ps of
sign-off's. Run 023 had missed by 0.01 ps: its SDC files were written in the
layout tool, where the constraints' helper picked another register to count
the port budgets from, and the 1.0 GHz partition read setup at SS 2.01 ps
better than sign-off. They are now written in OpenROAD, as sign-off's timer
reads the layout, and name the same registers as sign-off.

Derates in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 each Liberty view carries its level's on-chip variation in
its setup and hold checks: 5% on cells and wires and 10% on the macros with a
typical view alone (the top's SRAMs, the partitions' register files), late
data against early clock for setup and the reverse for hold, with the
partitions' own derates inside the top's view through their views. The timer
writes the clock-to-output arcs without derates; the earlier of each output's
two arcs (the group with ``sdf_cond``) is the one for hold.

- Apply your own cell derate (5%, early and late) to the block's
  clock-to-output arcs, as to any cell: the views leave that to you, once.
- Do not derate the views' checks again: set no ``-cell_check`` derate on the
  block, and do not scale its setup or hold values.
- Do not write a view of the block again with derates in force on top of
  these; time the block from these views, or flat from its netlists and
  parasitics.

Release 1.2's views had no derate in their checks, which made a timer read
setup and hold at a block input 9 to 15 ps better than flat timing (the
specification, section Timing models of the partition).

Note that the kit's clock-gate cells pass a rising edge only while ``ENA`` or
``SE`` is low in their Liberty ``when`` conditions, so in the ``shift`` mode,
where ``test_mode`` holds ``SE`` at 1, a timer that honours them leaves every
gated register untimed. The read-back takes run-time copies of the sequential
libraries without that condition. Do the same in your own timing of the
``shift`` mode.

Die, pins and bumps
-------------------

The die is 306.45 x 187.38 um (57,423 um\ :sup:`2`). The partitions
(133.38 x 89.64 um each) stand 2x2 around the spine, which runs from x =
133.38 to 173.07 um, with 8.09 um channels between the north and south rows.
Every signal pin sits on the die edge:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Span along the edge (um)
   * - ``clk``, ``tri_valid``, ``tri_ready``, ``tri_data`` (67)
     - north, over the spine
     - M5, M7
     - 133.4 to 172.9
   * - ``rast_valid``, ``rast_last``, ``rast_ready``, ``rast_data`` (268)
     - south, over the spine
     - M5, M7
     - 138.3 to 171.3
   * - ``pclk``, ``presetn``, ``rst_n``, ``apb_*``, ``pwr_*``, ``scan_*``,
       ``test_mode`` (126)
     - west, in the channel between ``u_part0`` and ``u_part2``
     - M4, M6
     - 89.7 to 97.6

Every bump of the three rails stands on one square array of 50 um pitch,
6 columns by 4 rows, centred on the die (x = 28.225 + 50i, y = 18.69 + 50j),
so no two bumps are closer than 50 um. Each rail has its own bumps, with
16 um pads on M9 over straps of the pad's own rail. Each partition's VDDP and
VSS take one bump in the column 11.5 um from the partition's centre and one in
the column 38.5 um away, in opposite rows; the columns at the spine's edges
take VDD at both ends of the spine and VSS in the middle rows. The supply pins
of the abstract are thin and lie at the die edge, so take the bump positions
from this table:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDDP
     - 4
     - 78.225, 228.225
     - 18.69, 168.69
   * - VDDP
     - 4
     - 28.225, 278.225
     - 68.69, 118.69
   * - VSS
     - 4
     - 28.225, 278.225
     - 18.69, 168.69
   * - VSS
     - 8
     - 78.225, 128.225, 178.225, 228.225
     - 68.69, 118.69
   * - VDD
     - 4
     - 128.225, 178.225
     - 18.69, 168.69

``make bump-check`` computes the map from the layout settings and fails on
two bumps closer than the pitch, a bump off the array, a pad off the die or a
supply net without bumps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``, ``poff``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 1.0 ns, or 0.909 ns in the 1.1 GHz grade
     - 10 ns
     - Memory fabric clock divided by two
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - APB clock, asynchronous to ``clk``

``clk`` must arrive at the ``clk`` pin as the memory fabric clock divided by
two, and the divider stays outside the unit. Crossings into the L2 stay
ratio-synchronous only if you keep the divided clock's phase at the pin.
Inside the unit, insertion is at most 595 ps from the ``clk`` pin to any flop or
macro, with the late derate, and the skew is within 100 ps. Balance the pin's
arrival with the shader array and the rasterizers on the same root against
that insertion.

The clock pin is on the north edge. ``pclk`` is on the west edge.

Measured flat at SS with the late derate, on the routed netlists and
parasitics of both levels of release 1.8 (run 028 in ``runs/``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, latest sink
     - Skew
     - Limit
   * - ``clk``, 1.0 GHz
     - 376.1 ps
     - 21.1 ps
     - 595 ps, 100 ps
   * - ``clk``, 1.1 GHz
     - 364.7 ps
     - 26.3 ps
     - 595 ps, 100 ps
   * - ``pclk``, 1.0 and 1.1 GHz
     - 131.7 and 141.5 ps
     - 4.3 and 3.4 ps
     - 595 ps, 100 ps

The four partitions' ``clk`` pins hang on a branch of their own: one buffer at
the centre of the pins drives one at the centre of each pair. They are reached
at 162.0 ps within 1.5 ps of each other at 1.0 GHz, and at 151.3 ps within
0.7 ps at 1.1 GHz. The top's registers and SRAMs arrive inside the
partitions' own spread of arrivals (338.1 to 358.2 ps, and 322.3 to 347.3 ps),
so that paths between the top and a partition see no more skew than paths
inside one.

Port timing
-----------

The budgets are taken at the SS corner, 0.63 V, 100 C, with OCV, and hold is
checked at FF too. They count from the mean arrival of the clock at the unit's
registers (``clk`` for the core ports, ``pclk`` for APB), so they hold once you
balance the pin's arrival against the insertion above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - north
     - 450 ps
     - 400 ps
   * - ``rast_valid``, ``rast_last``, ``rast_data``, ``rast_ready``
     - south
     - 400 ps
     - 500 ps
   * - ``apb_*``
     - west
     - 2.0 ns
     - 2.0 ns

Every input is modelled as driven by a BUFx2 cell, and every output as loaded
with 10 fF. ``rst_n``, ``presetn`` and ``pwr_off_req`` are asynchronous and are
synchronized inside. ``pwr_off_ack`` is driven by a ``clk`` flop.

At power-on, hold ``rst_n`` low until ``presetn`` has been low for at least 2
``pclk`` cycles with both clocks running. The request synchronizer of the register crossing has no reset, so
that a core reset cannot cut an access in half, and it needs those cycles to
settle to an idle request.

Power
-----

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Switched
     - Feeds
   * - VDD
     - PD_TOP
     - never
     - The spine, with the registers, the clamps, the sequencer and the raster
       ports
   * - VDDP
     - PD_PART
     - at the board regulator
     - ``u_part0`` to ``u_part3``
   * - VSS
     - both
     - never
     - Everything

The unit has no power switch. Your power controller switches VDDP at the board
regulator, and it must follow the handshake of *Interface of the viewport-array
multicast unit*, section Power control. Raise ``pwr_off_req`` and wait for
``pwr_off_ack`` before you switch VDDP off. Switch VDDP on and let it settle
before you lower ``pwr_off_req``. The unit then restores its partitions and
lowers ``pwr_off_ack``. While VDDP is off, the registers and the raster ports
work and ``tri_ready`` is low.

The sequencer steps on ``clk``, after two cycles of synchronizer on
``pwr_off_req``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - What happens
   * - Drain
     - as long as traffic needs, then 4
     - ``tri_ready`` falls once no meshlet is open. The store and the
       partitions empty, and their idle flags must hold for 4 cycles
   * - Clamp
     - 1
     - Every partition output is clamped to 0
   * - Reset
     - 1
     - The partition reset is asserted
   * - Stop
     - 1
     - The partition clock stops
   * - Off
     - until ``pwr_off_req`` falls
     - ``pwr_off_ack`` is high, and VDDP may be switched off
   * - Wake
     - 8
     - The partition clock runs with the reset held
   * - Release
     - 1
     - The partition reset is released
   * - Open
     - 1
     - The clamps open, and ``pwr_off_ack`` falls in the next cycle

No meshlet is cut short by the power-down. If a meshlet can be left without its
last triangle, software must close it with ``CONTROL.CLOSE_MESHLET``, or
``pwr_off_ack`` never rises.

The power intent in ``upf/vpmc.upf`` has two domains: ``PD_TOP`` on VDD and
VSS holds the whole top, and ``PD_PART`` on VDDP and VSS holds the four
partition instances. VDDP has the states on and off, so the unit runs in
``RUN`` or ``PART_OFF``. Every partition output is isolated to 0 in the parent
by a kit AND2 cell on VDD that already stands in the RTL, enabled by the
sequencer's clamp flop (``iso_part_out``); the chain outputs open in test mode
alone (``iso_part_scan``). No cell is to be inserted for either strategy, and
no level shifter is needed, since both rails are at 0.70 V. ``make upf-check``
reads the UPF with the final netlists and checks that the domains, supplies
and clamps are those that were built: in the release run
1,096 partition outputs reach the top only through their clamp cells,
and every cell inside a partition sits on the partition's own supply pair.

Each rail comes from its own bumps at 50 um pitch, on M8 and M9, with VDD over
the spine and VDDP over the partitions. The unit's signals use M1 to M7, and
its M8 and M9 carry only the two rails.

Measured in release 1.5's run (run 025), on the 16-way multicast phase of
the workload run, from the bumps of section `Die, pins and bumps`_:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz, SRAM estimates scaled by 1.1
     - Limit
   * - Power of the unit
     - 248.5 mW, of which each partition 58.3 mW
     - 272.1 mW, of which each partition 63.8 mW
     - none
   * - Static drop inside a partition, VDDP and VSS
     - 0.39%, 0.37%
     - 0.42%, 0.40%
     - 0.5%, its share
   * - Static drop at the top, VDD, VDDP, VSS
     - 1.45%, 1.60%, 1.61%
     - 1.83%, 1.75%, 1.76%
     - 1.9% each, its share
   * - Both levels together at 1.25 times the power, worst rail
     - 2.49%, VDDP
     - 2.72%, VDDP
     - 3%

The drop of both levels together adds the partition's own drop to the
top's on the same rail, and a static drop scales with the currents.
All these figures rest on the SRAM estimates below, so they are estimates.

Power by kind and by group
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off run splits its power of the workload at TT by kind and
by group, as ``make power-table`` lists them (``runs/power_breakdown.txt``, from
run 019's sign-off runs, in mW). These are the baseline of a later power
recovery.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - Partition, 1.0 GHz
     - 57.93
     - 40.02
     - 2.29
     - 0.930
     - 2.79
     - 0.99
     - 0.86
     - 53.29 (estimate)
   * - Top, release 1.1
     - 246.20
     - 8.35
     - 1.83
     - 0.286
     - 1.63
     - 2.03
     - 1.13
     - 241.40 (estimate)
   * - Partition, 1.1 GHz
     - 63.41
     - 43.93
     - 2.38
     - 0.939
     - 2.87
     - 1.10
     - 0.94
     - 58.49 (estimate)
   * - Top, 1.1 GHz
     - 269.41
     - 9.14
     - 1.94
     - 0.282
     - 1.72
     - 2.21
     - 1.22
     - 264.26 (estimate)

- A partition's macro power is its register files at their Liberty power
  plus the estimates below. A top's macro power is its four partitions, each
  at its own run's total (231.73 mW and 253.65 mW), and its two SRAMs (9.67 mW
  and 10.61 mW), at their Liberty power plus the estimates.
- The split by kind counts the macros' Liberty power but not their estimates,
  which stand in the total and the macro group only; so internal, switching
  and leakage do not add up to the total.
- The top's leakage is mostly its SRAMs' (257.8 uW of 286.4 uW at 1.0 GHz).
  The 584 SLVT hold buffers of release 1.1's ECO draw 4.99 uW, 1.7% of the
  top's leakage and 17.5% of its standard cells'. The 1.1 GHz grade's top
  pads hold with RVT buffers only, and has none. The figures are at TT, the
  sign-off's power corner; leakage at SS was not computed.

SRAM power estimates
~~~~~~~~~~~~~~~~~~~~

The kit's SRAM and register-file models have a typical view only, and their
power tables do not stand for real macros. The requirement gives an estimate
for each macro, and the power and drop analyses count each macro at its
Liberty power at the workload's activity plus that estimate:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Estimate
     - Liberty power
     - Counted, all copies
   * - fakeregfile_128x64
     - 12, in the partitions
     - 2.5 mW
     - 5.51 mW
     - 96.1 mW
   * - fakeregfile_64x64
     - 16, in the partitions
     - 1.8 mW
     - 5.51 mW
     - 117.0 mW
   * - fakeram_256x64
     - 2, in the top
     - 2.0 mW
     - 2.84 mW
     - 9.7 mW

The estimates enter through ``[power] macro_mw`` of each level's sign-off
configuration, and the top counts each partition at the power of the
partition's own run. In release 1.0's run (run 013), of the unit's 246.1 mW,
the macros made 222.8 mW (91%), and the estimates alone 62.8 mW (26%);
release 1.1's ECO added 0.1 mW of the top's logic and no macro. The Liberty power counts on top of the estimates, so the
figures lie on the high side: with the estimates alone a partition would draw
a third of the power that the analyses give it.

The static drop of a resistive grid fed from fixed bumps is linear in the
currents, so the effect of a real macro that differs from its estimate can be
computed from a run. From release 1.0's run (run 013), whose drops release
1.1 repeats within 0.01 points, if every macro draws half its estimate more,
or half its estimate less, than assumed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Half less
     - As run
     - Half more
   * - Power of the unit
     - 214.7 mW
     - 246.1 mW
     - 277.5 mW
   * - Drop inside a partition
     - 0.34%
     - 0.39%
     - 0.44%
   * - Drop at the top, VDDP
     - 1.24%
     - 1.42%
     - 1.60%
   * - Drop at the top, VSS
     - 1.40%
     - 1.60%
     - 1.80%

The drops scale with each partition's power, whose estimates make 25%, and
the table takes the whole change at the worst node, so it bounds the real
movement. Each limit still holds at half more. Every power and drop figure in
these notes rests on the estimates and on typical-only models, so every one of
them is an estimate.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - Shift enable of every chain
   * - ``test_mode``
     - 1
     - Opens the clamps, runs the partition clock, releases the partition reset
       and enables every clock gate
   * - ``scan_in``, ``scan_out``
     - 20 each
     - Chains 0 to 15 through the partitions, 16 to 18 through the top's
       ``clk`` flops, 19 through its ``pclk`` flops

Hold ``scan_en`` and ``test_mode`` low in functional operation. Shift runs at
100 MHz on both clocks, so drive ``clk`` and ``pclk`` at 10 ns in shift. Every
flop is an SDFH flop, whose scan output is QN, so each flop inverts the shifted
bit. Scan needs VDDP on, because most of the chains run through the
partitions.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 15, four in each partition
     - ``clk``
     - 1,828, or 1,826 for chains 3, 7, 11 and 15
   * - 16 to 18, in the top
     - ``clk``
     - 1,052, or 1,050 for chain 18
   * - 19, in the top
     - ``pclk``
     - 69

A full load takes 1,828 shift cycles, set by the partition chains. Every chain
ends on a flop that reset defines, so each ``scan_out`` port is known from
reset in functional mode.

ECO of release 1.1
------------------

Release 1.1 was release 1.0's routed top with one logic ECO: the late
``rast_ready`` chose between precomputed next values of the raster FIFOs'
fill counts and the crossbar's credit counts, where it had fed their adder
chains. Its patch, ``eco/raster_ready.patch``, stays in the RTL that both
grades' tops are laid out from, and ``make eco-rtl`` applies it, with the
patches of release 1.5, to a copy of ``rtl/`` and ``tb/`` in
``build/eco/``. The ECO stage on release 1.0's routed top (``flow/eco.mk``,
``signoff/vpmc_eco.toml``) is no longer part of the build; ``make eco``
runs it at commit 11d3753. Its record is run 014 in ``runs/``.

Crosstalk ECO of release 1.4
----------------------------

Each grade ships its partition and top after an ECO on their routed
databases that repairs them against the crosstalk bound (section
`Crosstalk bound`_). The ECO changes only sizes and buffers, and holds
function, ports, pins, outline, the clock tree and the supply layers to its
start. Its record is run 022 in ``runs/``, and release 1.5's tops get the
same ECO (run 025).

The stage
  ``make si-part`` and ``make si-top`` (``flow/si_eco.mk``) repair each
  grade's partition and then its top, in ``build/vpmc_part_si/`` and
  ``build/vpmc_si/`` (``build/1100mhz/...`` for the other grade). Each round
  times the level on the sign-off's extraction with the coupling counted as
  the bound counts it, upsizes the weak drivers of long nets on late paths,
  sizes and buffers what is still late, pads hold with RVT buffers, and
  routes the touched nets again. Rounds go on until every end meets its
  target. The top's ECO reads the repaired partition's sign-off model, and
  ``flow/README.rst`` gives the targets.

Its configurations
  ``signoff/vpmc_part_si.toml``, ``vpmc_si.toml``,
  ``vpmc_part_1100mhz_si.toml`` and ``vpmc_1100mhz_si.toml`` are written
  from the shipped layouts' own by ``make si-configs``, with the same locked
  limits, and hold each repaired layout to its start: ports, pin shapes, pin
  order, outline, clock tree and logic (sizes, buffers and inverter pairs),
  and at the top the supply layers above M7. ``make si-grid-check`` holds
  the whole power grid to the start, wire for wire. ``vpmc_si`` keeps
  release 1.1's goals of +30 ps setup and +10 ps hold.

Sign-off
--------

Release 1.8 was rebuilt by ``make signoff SIGNOFF_FLAGS=--record`` (run 028
in ``runs/``), which builds and signs off both grades side by side: each
grade's partition and its crosstalk ECO, the top laid out against the
repaired partition's sign-off model, and the top's crosstalk ECO, the layouts
that release 1.8 ships.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup slack, SS
     - Hold slack, FF
   * - ``vpmc_part``
     - SIGNOFF PASS, 28 checks
     - +24.6 ps
     - +10.4 ps
   * - ``vpmc_part_si``, shipped
     - SIGNOFF PASS, 29 checks
     - +24.4 ps
     - +10.4 ps
   * - ``vpmc``, before the crosstalk ECO
     - SIGNOFF FAIL, 29 checks passed, hold missed on one path from
       ``scan_in[18]`` and release 1.1's hold goal open
     - +32.4 ps
     - -3.95 ps
   * - ``vpmc_si``, shipped
     - SIGNOFF PASS, 31 checks, goals included
     - +52.3 ps
     - +11.4 ps
   * - ``vpmc_part_1100mhz``
     - SIGNOFF PASS, 28 checks
     - +25.9 ps
     - +10.2 ps
   * - ``vpmc_part_1100mhz_si``, shipped
     - SIGNOFF PASS, 29 checks
     - +26.0 ps
     - +10.2 ps
   * - ``vpmc_1100mhz``, before the crosstalk ECO
     - SIGNOFF PASS, 31 checks
     - +28.0 ps
     - +6.4 ps
   * - ``vpmc_1100mhz_si``, shipped
     - SIGNOFF PASS, 31 checks
     - +33.5 ps
     - +7.4 ps

``signoff run --release`` was not run on this build. The project's own checks
passed on the shipped layouts of both grades: the scan shift through every
chain, flat clock insertion and skew with the partitions' window, flat timing
in every mode and corner, the SLVT share, the plan check, the bump map, the
four-state reset and power-down benches on the final netlists, the partition
model against flat timing, the crosstalk bound, the view read-back (within
0.01 ps of sign-off) and the power-intent check. Flat timing reads setup
+44.4 ps and hold +10.3 ps at 1.0 GHz, and setup +33.4 ps and hold +7.9 ps
in the 1.1 GHz grade. ``signoff/pending`` lists the hold path and goal of
``vpmc`` and the sign-off timer's reading of the ``scan_out`` budgets.

Partition model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 signs the tops off with the partitions' sign-off model (the
specification, section Timing models of the partition). ``make model-check``
times every partition pin of a grade's shipped top at the top alone, as
sign-off does, and flat on the same layout, setup at SS and hold at FF in
every mode, and holds the top alone to at most 2 ps better than flat on the
50 worst paths of each mode and check. The partition's views are timed on
OpenROAD's extraction of its final DEF, as sign-off's and flat timing's are.
In run 028, on the shipped layouts of release 1.8:

- On every other path across a partition pin the top alone reads at most
  0.32 ps better than flat at 1.0 GHz and 0.29 ps at 1.1 GHz. Views timed
  on the layout tool's own extraction read the paths from the partitions'
  ``bat_data`` outputs up to 7.8 ps better (run 027), and release 1.2's views
  read setup up to 18.9 ps better (run 020).
- The paths from the partitions' ``scan_out`` pins to the top's ``scan_out``
  ports in ``shift`` read 36.8 ps (1.0 GHz) and 37.5 ps (1.1 GHz) better at
  the top alone. The sign-off
  timer counts an output's budget from its reference register's late clock
  arrival with no common-path credit, where flat timing takes the early
  arrival with that credit. This is how any output budget of the unit is
  read, not the partitions' model; those paths have 5.5 ns of slack flat. It
  stands as an open item, ``output_budget_reference``, in
  ``signoff/pending``.
- Re-signed off with the sign-off model, every released top kept its worst
  setup and hold slack.

Crosstalk bound
~~~~~~~~~~~~~~~

Sign-off counts each coupling capacitance once, as ground. ``make
crosstalk-bound`` times each grade flat with every coupling counted twice
for setup at SS and not at all for hold at FF, in every mode. Coupling is
about half of every level's net capacitance (50.5% to 53.9%). Release 1.3's
layouts missed the bound in both grades, and release 1.4's crosstalk ECO
repairs them (runs 021 and 022):

.. list-table::
   :header-rows: 1

   * - Worst slack under the bound
     - 1.0 GHz, release 1.3
     - 1.0 GHz, release 1.4
     - 1.1 GHz, release 1.3
     - 1.1 GHz, release 1.4
   * - Setup, partition
     - -0.30 ps
     - +4.15 ps
     - -8.22 ps
     - +4.46 ps
   * - Setup, top
     - -9.29 ps
     - +29.96 ps
     - +12.05 ps
     - +9.87 ps
   * - Hold, partition
     - +7.51 ps
     - +7.51 ps
     - +3.00 ps
     - +4.51 ps
   * - Hold, top
     - -9.09 ps, ``rast_ready[3]``
     - +4.83 ps
     - -16.12 ps, ``scan_in[18]``
     - +4.81 ps

In run 028 the shipped layouts of release 1.8 meet the bound with setup
+5.03 ps in the partition and +15.26 ps at the top at 1.0 GHz (+5.18 and
+3.27 ps at 1.1 GHz), and hold +6.70 ps (+4.44 ps). The top's ECO times the
partition on views written with its coupling counted as the bound counts it.

The bound is the worst case of every aggressor at once, not a noise
analysis. Where the chip's own crosstalk analysis times the unit from its
views, the views carry no crosstalk delay.

Known weaknesses
----------------

Figures of the shipped layouts, from run 028:

- Power and static drop rest on the SRAM estimates and on typical-only macro
  models, and the drop analysis at the top feeds each partition's current
  along its centre line, so these figures are estimates on the high side.
  On the bump array the top's drop leaves little margin in the 1.1 GHz
  grade: VDD 1.78% and VSS 1.77% against 1.9%.
- Hold slack at the fast corner is +11.4 ps at the top and +10.4 ps in the
  partition at 1.0 GHz, on 8 ps of uncertainty. The 1.1 GHz grade has less:
  +7.4 ps at the top and +7.9 ps flat.
- The 1.0 GHz top as laid out, before its crosstalk ECO, misses hold by
  3.95 ps at FF on the path from ``scan_in[18]`` to the first flop of chain
  18, because the flow reads the port budgets from another reference
  register than sign-off does; the ECO repairs paths from input ports to
  18 ps, and the shipped top holds +11.4 ps.
- The sign-off timer reads an output port's budget from its reference
  register's late clock arrival for setup, with no common-path credit: the
  top's ``scan_out`` ports in ``shift`` read 36.8 ps (1.0 GHz) and 37.5 ps
  (1.1 GHz) better than flat (``output_budget_reference``, see `Partition
  model against flat timing`_). Flat timing passes them with 5.4 ns of
  slack. The crosstalk ECO, which times the top alone in the same way, gives
  paths to the top's output ports a target of 30 ps for that reason.
- The shipped layouts meet the crosstalk bound with little to spare: setup
  +3.27 ps at the 1.1 GHz top, hold +6.70 ps at 1.0 GHz and +4.44 ps at
  1.1 GHz. The bound is a worst case, not a noise analysis; none beyond it
  is run, and the router's repair against noise is off, since sign-off times
  without it.
- The register files and SRAMs are the kit's abstracts without a layout, so
  the GDS holds no macro contents.
- A port that ran into a batch with nothing further announced wants another
  viewport's batch only once that batch's length is known, and falls idle
  for up to 3 cycles before the next viewport's header
  (*Interface of the viewport-array multicast unit*, section Batch transfer).
- A batch that must follow its viewport's previous batch on a port whose
  rasterizer stalls waits for that port, as batch order requires. Other
  assigned batches that have not started are given back to the other ports.
