018: closing the 1.1 GHz grade
==============================

Run 016 placed the grade at 909 ps with release 1.1's flow and found every
class of path met after the placement stage's repair. This run took both
levels to GDS, signed them off and ran the project's checks. Three attempts
were needed, and each miss was a rule of the grade rather than a slow path.
The build folder was ``build/1100mhz`` of the working checkout, with 8
threads.

First layout (commit f323aa4)
-----------------------------

Both levels routed with no violation. Sign-off read:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Failed checks
   * - Partition
     - +30.9 ps
     - +8.3 ps
     - ``electrical``, ``record``
   * - Top
     - +44.5 ps
     - +4.3 ps
     - ``frozen``, ``levels``, ``record``

``record`` fails until a run with ``--record`` writes the configuration's row,
which the release run does. ``levels`` fails while the partition's run fails.
The two real misses were::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  fail pins: 444 changes: apb_paddr[0] (was M6 0.0 93.568 0.069 93.6, is M4 0.0 93.504 0.084 93.528), ...
  fail pin_order: 419 changes: ...

- ``rst_n`` is the partition's input with the least slack (run 016). Setup
  repair at 909 ps took out its input buffer and left the port driving three
  gates. At 1.0 GHz a single buffer of repair stood in its place. The grade's
  settings now hold the net of each buffered input after ``repair_design``
  (113 at the top, 72 in the partition), so repair can size the buffer but
  not bypass it.
- The top's pins were placed by ``place_pins`` from the grade's own netlist,
  so 444 of them moved. The grade's top now copies every signal pin's shapes
  from release 1.1's final DEF in place of ``place_pins``. A DEF written from
  the copy holds the same 463 signal pins as the reference, to the database
  unit.

Second layout (commit ffc9d4b)
------------------------------

Sign-off passed every check at both levels but ``record`` and, through the
partition, ``levels``: partition setup +35.3 ps and hold +8.6 ps, top setup
+38.7 ps and hold +7.0 ps, ``frozen`` with ports, pins, pin order and outline
unchanged. The project's checks then found one miss::

  clock: FAIL top clk sinks outside 324.4 to 345.0: 5 against 0 worst u_xbar.g_port[2].u_fifo.put[2]$_SDFFE_PP0P_/CLK by 0.3

The top's registers spread over 18 ps, and the partitions' window at 909 ps
is 17 ps wide in the partition's view (20.6 ps flat, over all four). The
buffer that the flow adds behind the partition clock gate could only be set
to a flavour of its size after routing, and the fastest left the window's
middle 2.4 ps late on the top's registers::

  clock window: BUFx6f_ASAP7_75t_SL kept, the top's registers at 321.5 to 339.5 ps, the window's middle +2.4 ps off theirs

Every other scan, timing, SLVT, floorplan, four-state and view check passed.

Clock window
------------

Two attempts followed, each a change of the grade's top settings alone:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Skew bound of the top's tree from 20 to 10 ps
     - No effect. The tree builder reported 17.0 ps of skew as within its
       bound, and the routed top was the same, with the window 2.4 ps late
   * - Window tolerance from 2 to 1 ps (commit acaad17)
     - The added buffer, 1.2 ps late before routing, is taken out again and
       the builder's first buffer takes the trim, as in release 1.1. After
       routing it is a BUFx6f in LVT, with the window's middle 0.2 ps off the
       top's registers

On the routed top of the second attempt, with its own extraction (the view
SPEF, which agreed with sign-off within 0.4 ps on the partition) and the
partition's sign-off parasitics::

  clock: pass top clk sinks outside 324.1 to 344.3: 0 against 0
  flat: func slow setup 35.2 ps, hold 25.1 ps
  flat: func fast setup 230.6 ps, hold 4.0 ps
  flat: poff fast setup 242.0 ps, hold 5.3 ps

Hold padding
------------

Hold repair pads with the kit's RVT buffers in both grades: in this layout
447 at the top (287 BUFx2, 160 BUFx4) and 1,078 in the partition, all RVT.
No SLVT cell was added for hold. The SLVT share is in the release record.

The release run (run 019) rebuilt and signed off the grade from these
settings.
