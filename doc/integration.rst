Integration notes
=================

The unit is delivered as one hardened top, ``vpmc``, with its four partitions
merged into its layout. The GPU has eight copies. Each copy needs the core
clock, the APB clock, two supply rails and a power request from the chip's
power controller. The ports and registers are given in *Interface of the
viewport-array multicast unit*, and the design in *Specification of the
viewport-array multicast unit*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Use
   * - GDS
     - ``vpmc``, with the partitions merged
     - Chip assembly
   * - LEF abstract
     - ``vpmc``, and ``vpmc_part`` for reference
     - Chip floorplan and routing
   * - Liberty, slow and fast
     - ``vpmc``, and ``vpmc_part``
     - Chip timing
   * - Netlist
     - ``vpmc`` and ``vpmc_part``
     - Chip netlist, equivalence and gate-level simulation
   * - SPEF, slow and fast
     - ``vpmc`` and each partition instance
     - Flat timing with ``-path`` per partition instance
   * - SDC per mode
     - ``func``, ``poff`` and ``shift`` for ``vpmc``, ``func`` and ``shift``
       for ``vpmc_part``
     - Chip timing, one mode at a time
   * - UPF
     - ``vpmc``
     - Power intent of the two domains

``make`` builds every view from a clean checkout. The SRAM macros are the kit's
and are referenced, not delivered.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``, ``poff``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 1.0 ns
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

No meshlet is cut short by the power-down. If a meshlet can be left without its
last triangle, software must close it with ``CONTROL.CLOSE_MESHLET``, or
``pwr_off_ack`` never rises.

Each rail comes from its own bumps at 50 um pitch, on M8 and M9, with VDD over
the spine and VDDP over the partitions. The unit's signals use M1 to M7, and
its M8 and M9 carry only the two rails.

SRAM power estimates
~~~~~~~~~~~~~~~~~~~~

The kit's SRAM models have a typical view only and carry no usable power, so
the static IR drop uses these estimates:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Estimate
     - Total
   * - fakeregfile_128x64
     - 12, in the partitions
     - 2.5 mW
     - 30.0 mW
   * - fakeregfile_64x64
     - 16, in the partitions
     - 1.8 mW
     - 28.8 mW
   * - fakeram_256x64
     - 2, in the top
     - 2.0 mW
     - 4.0 mW

Each partition's macros draw 14.7 mW from VDDP, and the top's 4.0 mW from VDD.
The drop is computed at 1.25 times the power of the 16-way multicast phase of
the workload run, with the cells at their simulated activity and the macros at
these estimates. The drop limit is 3% on each rail, of which 0.5% is the
partition's and 1.9% the top's at the workload power. Every drop figure that
rests on these estimates or on the typical-only models is itself an estimate.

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
     - 1,826, or 1,824 for chains 3, 7, 11 and 15
   * - 16 to 18, in the top
     - ``clk``
     - 1,423
   * - 19, in the top
     - ``pclk``
     - 69

A full load takes 1,826 shift cycles, set by the partition chains.

Not yet delivered
-----------------

The RTL, the views and every figure in these notes come with the layout
milestones. Until then the following are to be completed:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - GDS, LEF, Liberty, netlists and SPEF
     - To be completed with the layout milestones
   * - SDC of the top (``func``, ``poff``, ``shift``)
     - To be completed with the layout milestones
   * - Die size, pin positions and bump map
     - To be completed with the floorplan, from the estimates in the
       specification
   * - Measured insertion, skew, IR drop and power
     - To be completed with the routed top
   * - Sign-off result
     - To be completed with the sign-off run
