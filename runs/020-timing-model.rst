020: partition timing model, crosstalk bound and power breakdown
================================================================

The runs of this record measure release 1.2's layouts, as run 019 built them
(commit acaad17, the five final DEFs with their released checksums), with the
checks of release 1.3: the partition's sign-off model, the model check
against flat timing, the crosstalk bound and the power table, on commits
246589e to 34e6144. No layout was moved. The sign-off runs of the re-timed
tops went to folders of their own, so run 019's sign-off folders stayed as
they were, and every other figure comes from those folders.

The partition's two models
--------------------------

The partition's views were written with the partition's derates in the
constraints (5% on cells and wires, 10% on the register files), one corner a
session, and compared arc by arc with release 1.2's views of the same
routed database. A third copy, without the clock uncertainty as well, showed
that no view carries the uncertainty in its checks.

.. list-table::
   :header-rows: 1

   * - Arcs (1.0 GHz partition)
     - Slow corner
     - Fast corner
   * - Setup checks, 72 inputs
     - +14.3 to +15.2 ps
     - +8.6 to +8.8 ps
   * - Hold checks, 72 inputs
     - +14.7 to +15.6 ps
     - +8.8 to +9.0 ps
   * - Clock-to-output, late and early groups, 274 outputs
     - unchanged
     - unchanged
   * - Minimum period and pulse width
     - +51.7 ps and +15.7 to +18.6 ps
     - +30.8 ps and +10.4 to +11.8 ps

The timer writes the clock-to-output arcs without derates whatever the
constraints say, so the top's own 5% cell derate scales them once, as
before, while the checks now carry the partition's derates once. The top's
own views, written the same way, gained +19.4 to +19.9 ps in their checks at
the slow corner and +11.7 to +11.9 ps at the fast one.

Release 1.2's model, rewritten into ``layout_views/`` by the new rule, was
byte-identical to run 019's views in both grades (the three Liberty files,
the abstract and the clock window), so the released layouts read the same
inputs as before.

Model check
-----------

``make model-check`` in each grade (``runs/model_compare.txt`` and
``runs/1100mhz/model_compare.txt``): the worst slack across each of the 1,360
to 1,372 partition pins, at the top alone and flat, setup at SS and hold at
FF, on run 019's sign-off databases and parasitics.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - 1.0 GHz, most optimistic, top alone against flat
     - 1.1 GHz
   * - func setup
     - -0.37 ps
     - -0.33 ps
   * - func hold
     - +1.14 ps
     - +1.79 ps
   * - shift setup, paths between registers or from ports
     - -0.37 ps
     - -0.38 ps
   * - shift setup, paths to the top's ``scan_out`` ports
     - +34.06 ps
     - +36.27 ps
   * - shift hold
     - +1.14 ps
     - +1.79 ps
   * - poff
     - no path crosses a partition pin
     - no path crosses a partition pin

With release 1.2's views (``make model-damage``) the same 1.0 GHz func setup
row reads +18.87 ps, on the partitions' ``rst_n`` inputs, and fails; its hold
row is unchanged, since the worst hold paths across the pins leave the
partitions' outputs, whose arcs the derate already scaled.

Three things were found on the way:

- The first comparison read ``scan_in`` into the partitions +4.5 ps
  optimistic. Port delays count from the register nearest the clocks' mean
  arrival, and flat, the partitions' flops join that mean, so the flat timer
  took another register, 4.9 ps later. The flat side now takes the top's
  reference registers, and the difference went to -0.37 ps.
- The paths from the partitions' ``scan_out`` pins to the top's ``scan_out``
  ports in shift remain 34 to 36 ps optimistic at the top alone. The sign-off
  timer takes the reference register's late clock arrival for an output's
  setup, with no common-path credit (13.94 ps at the clock port, and 0 ps of
  credit); flat timing takes its early arrival (10.16 ps) and 10.17 ps of
  credit. That is the output budgets' reading, not the partition's model:
  on every other path across a partition pin the top alone reads at most
  1.8 ps better than flat. These paths
  have 5.49 ns (1.0 GHz) and 5.50 ns (1.1 GHz) of slack flat.
  The item stands in ``signoff/pending`` as ``output_budget_reference``.
- The pin slack that the timer gives for a view's output pin read 17.5 ps
  better than the worst path through that pin, so the check reads every pin
  from the worst path that the timer reports. Flat timing in the timer alone
  (``sta``) was tried as the flat side and dropped: it left 1,594 nets
  without parasitics and found no path across the partition pins.

Released tops with the sign-off model
-------------------------------------

Each released top was signed off again with the new views, on run 019's
build:

.. list-table::
   :header-rows: 1

   * - Top
     - Run
     - Setup, worst
     - Hold, worst
     - What moved
   * - ``vpmc_eco``, release 1.1
     - whole sign-off: SIGNOFF PASS, 32 passed
     - +62.6 ps (run 019: +62.6)
     - +13.2 ps (+13.2)
     - func setup at TT 216.3 to 204.7 ps and at FF 274.4 to 265.0 ps
   * - ``vpmc``, release 1.0
     - slack, corners and clocks: all passed
     - +15.5 ps (+15.5)
     - +5.3 ps (+5.3)
     - func setup at FF 273.5 to 264.1 ps
   * - ``vpmc_1100mhz``
     - slack, corners and clocks: all passed
     - +74.0 ps (+74.0)
     - +5.2 ps (+5.2)
     - func setup at TT 200.0 to 188.9 ps and at FF 253.0 to 243.4 ps

No released top misses with the sign-off model: the worst paths of each top
stay inside the top, and the paths across the partition pins had more margin
than the 9 to 15 ps that the checks gained.

Crosstalk bound
---------------

``make crosstalk-bound`` in each grade (``runs/crosstalk.txt`` and
``runs/1100mhz/crosstalk.txt``). Coupling is about half of each level's net
capacitance: 50.5% and 50.7% in the two partitions, 53.9% at both tops.

.. list-table::
   :header-rows: 1

   * - Worst slack under the bound (counted once)
     - 1.0 GHz
     - 1.1 GHz
   * - Setup, partition
     - -0.30 ps (+48.65)
     - -8.22 ps (+35.23)
   * - Setup, top
     - -9.29 ps (+62.50)
     - +12.05 ps (+73.99)
   * - Hold, partition
     - +7.51 ps (+10.22)
     - +3.00 ps (+8.66)
   * - Hold, top
     - -9.09 ps (+11.29), ``rast_ready[3]``
     - -16.12 ps (+3.99), ``scan_in[18]``

The nets that move most are long nets on INVx1 drivers, 37 to 50 ps in the
partition and 61 to 78 ps at the top, with 3 to 12 fF of coupling each. The
bound is missed in both grades; the miss stands in ``signoff/pending`` as
``crosstalk_bound`` with the fix that a later release would make: timing
repair on parasitics with the couplings counted twice for setup and not at
all for hold, upsizing those drivers, and hold padding on the port and scan
inputs. ``make crosstalk-damage`` showed the scan of the parasitics fail on
a copy of the top's parasitics without its coupling capacitances.

Power breakdown
---------------

``make power-table`` (``runs/power_breakdown.txt``), from run 019's sign-off
runs. The split by kind (internal, switching, leakage) leaves out the
macros' estimates, which count in the total and the macro group only:

.. list-table::
   :header-rows: 1

   * - mW at TT
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``vpmc_part``
     - 57.93
     - 40.02
     - 2.29
     - 0.930
     - 2.79
     - 0.99
     - 0.86
     - 53.29
   * - ``vpmc_eco``
     - 246.20
     - 8.35
     - 1.83
     - 0.286
     - 1.63
     - 2.03
     - 1.13
     - 241.40
   * - ``vpmc_part_1100mhz``
     - 63.41
     - 43.93
     - 2.38
     - 0.939
     - 2.87
     - 1.10
     - 0.94
     - 58.49
   * - ``vpmc_1100mhz``
     - 269.41
     - 9.14
     - 1.94
     - 0.282
     - 1.72
     - 2.21
     - 1.22
     - 264.26

The 584 SLVT hold buffers of release 1.1's ECO draw 4.99 uW, 1.7% of that
top's leakage (17.5% of its standard cells'); the 1.1 GHz grade's top pads
hold with RVT buffers alone.
