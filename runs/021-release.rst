021: clean rebuild and release 1.3
==================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a fresh clone of
the release commit 43d7bbe, with an empty build folder, from 00:14 to
03:47, in 212 minutes: release 1.1 (the partition, release 1.0's top and the ECO's top, each
to GDS and signed off, then the project's checks, the model check, the
crosstalk bound, the four-state benches, the view read-back and the
power-intent check, with their damage tests), then the same for both levels
of the 1.1 GHz grade, then the power table. Nothing changed in the clone
while it ran. Every step passed, and ``make signoff`` exited 0.

Verdicts::

  SIGNOFF PASS vpmc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS vpmc_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS vpmc_part_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc_1100mhz: 31 passed; not applicable: antenna, rebuilt, record

``signoff run signoff/NAME.toml --release`` ran on the same build for the
four shipped configurations, each in its own folder
(``--out build/signoff-release/NAME``), as soon as its recorded run had
ended::

  SIGNOFF PASS vpmc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS vpmc_part_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc_1100mhz: 32 passed; not applicable: antenna, rebuilt

Once ``make signoff`` had ended, ``make views`` copied each grade's 36 views
with their checksums to ``build/handoff/1000mhz`` and ``build/handoff/1100mhz``,
the partitions' Liberty files among them from the sign-off model, and
``make views-check`` read both grades back::

  views: vpmc_part sign-off PASS on build/vpmc_part/final/vpmc_part.def (c6dcc45d...)
  views: vpmc sign-off PASS on build/vpmc_eco/final/vpmc.def (0f427399...)
  views: every slack within 2 ps of sign-off
  views: vpmc_part sign-off PASS on build/1100mhz/vpmc_part/final/vpmc_part.def (06cd9c55...)
  views: vpmc sign-off PASS on build/1100mhz/vpmc/final/vpmc.def (9b529da8...)
  views: every slack within 2 ps of sign-off

The largest differences were the tops' setup and hold at FF in ``func``:
1.29 ps at 1.0 GHz and 1.01 ps at 1.1 GHz. ``.ci/run`` passed on a fresh
clone of the release commit, with no home folder set, in 19 minutes beside
this run.

The five final DEFs, by SHA-256, are those that release 1.2 shipped::

  build/vpmc_part/final/vpmc_part.def            c6dcc45df81e0e077b3022920ed84525c47c60ca583e771caf3ecf44258fb5bb
  build/vpmc/final/vpmc.def                      65799b590ccf37d20ea162fcc5f0f0db71bd4d96518e8a0b41dcc0686de11830
  build/vpmc_eco/final/vpmc.def                  0f4273990a7f13431e19ae31d451a5ba7efcf5ed18e156bc77b6a7ec8c0760d8
  build/1100mhz/vpmc_part/final/vpmc_part.def    06cd9c5509c031bc3f9d3f7233177458bde32b34239abefb8819ca8215a7536e
  build/1100mhz/vpmc/final/vpmc.def              9b529da8ebe0ba7289beef94086724a1092c8bfd4f993cf234fdeba75ab369d1

The released layouts read release 1.2's partition model from
``layout_views/``, whose files came out byte-identical to run 019's views in
both grades.

The tops before and after
-------------------------

Each top's sign-off figures of run 019 (release 1.2, partition views without
derates in their checks) against this run (the sign-off model). Every other
slack of every mode and corner is unchanged to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Top
     - Figure
     - Release 1.2
     - Release 1.3
   * - ``vpmc``, release 1.0
     - Worst setup, SS / worst hold, FF
     - +15.5 / +5.3 ps
     - +15.5 / +5.3 ps
   * - 
     - ``func`` setup, FF
     - +273.5 ps
     - +264.1 ps
   * - ``vpmc_eco``, release 1.1
     - Worst setup, SS / worst hold, FF
     - +62.6 / +13.2 ps
     - +62.6 / +13.2 ps
   * - 
     - ``func`` setup, TT / FF
     - +216.3 / +274.4 ps
     - +204.7 / +265.0 ps
   * - ``vpmc_1100mhz``
     - Worst setup, SS / worst hold, FF
     - +74.0 / +5.2 ps
     - +74.0 / +5.2 ps
   * - 
     - ``func`` setup, TT / FF
     - +200.0 / +253.0 ps
     - +188.9 / +243.4 ps

The paths across the partition pins, at the top alone against flat timing
(``make model-check``; release 1.2's model as ``make model-damage`` times it,
``func`` only):

.. list-table::
   :header-rows: 1

   * - Most optimistic, top alone against flat
     - Release 1.2's model, 1.0 GHz
     - Release 1.3, 1.0 GHz
     - Release 1.3, 1.1 GHz
   * - ``func`` setup, SS
     - +18.87 ps (``rst_n`` inputs), FAIL
     - -0.37 ps
     - -0.33 ps
   * - ``func`` hold, FF
     - +1.14 ps
     - +1.14 ps
     - +1.79 ps
   * - ``shift`` setup, SS, between registers and from ports
     - not run
     - -0.37 ps
     - -0.38 ps
   * - ``shift`` setup, SS, to the top's ``scan_out`` ports
     - not run
     - +34.06 ps, open (``output_budget_reference``)
     - +36.27 ps, open (``output_budget_reference``)
   * - ``shift`` hold, FF
     - not run
     - +1.14 ps
     - +1.79 ps
   * - ``poff``
     - not run
     - no path crosses a partition pin
     - no path crosses a partition pin

No released top misses with the sign-off model.

Crosstalk bound
---------------

``runs/crosstalk.txt`` and ``runs/1100mhz/crosstalk.txt``. Coupling is
50.5% (1.0 GHz) and 50.7% (1.1 GHz) of the partition's net capacitance and
53.9% of each top's.

.. list-table::
   :header-rows: 1

   * - Worst slack under the bound (counted once)
     - 1.0 GHz
     - 1.1 GHz
   * - Setup, SS, partition
     - -0.30 ps (+48.65), ``func``
     - -8.22 ps (+35.23), ``func``
   * - Setup, SS, top
     - -9.29 ps (+62.50), ``func`` and ``poff``
     - +12.05 ps (+73.99)
   * - Hold, FF, partition
     - +7.51 ps (+10.22)
     - +3.00 ps (+8.66)
   * - Hold, FF, top
     - -9.09 ps (+11.29), ``func`` and ``shift``
     - -16.12 ps (+3.99), ``func`` and ``shift``; -8.86 ps in ``poff``

The ten nets of each level that move most are long nets on INVx1 drivers:
up to +49.7 ps in the 1.0 GHz partition and +77.6 ps at its top, +41.3 ps
and +65.9 ps in the 1.1 GHz grade, each with 3 to 12 fF of coupling.

The miss stands in ``signoff/pending`` as ``crosstalk_bound``, with its
paths and the repair that a later release would make, and the tables print
it as open. The bound ran on the four shipped layouts, flat, in every mode.

Power
-----

``runs/power_breakdown.txt`` (mW at TT):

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

The macro group rests on the SRAM and register-file estimates. The 584 SLVT
hold buffers of release 1.1's ECO draw 4.99 uW, 1.7% of that top's leakage
(17.5% of its standard cells'); the 1.1 GHz top has none.

Project checks
--------------

Every project check and four-state bench passed on the final layouts of both
grades, with the damage tests of the 1.0 GHz grade: the scan shift through
every chain, flat clock insertion and skew and the top's window, flat timing
in every mode and corner, the SLVT share, the floorplan table, the ECO's two
paths, the model check, the crosstalk bound (open, as above), the reset and
power-down benches on the final netlists, the view read-back and the
power-intent check. Every table that the run writes to ``runs/`` and
``runs/1100mhz/``, ``runs/signoff.csv`` among them, came out byte-identical
to the committed one, so the figures of runs 019 and 020 stand: flat setup
+48.6 ps and hold +10.2 ps at 1.0 GHz, +35.2 ps and +4.0 ps at 1.1 GHz, and
clock insertion 352.7 and 361.5 ps with 24.5 and 21.2 ps of skew.

``signoff/pending`` holds two open items, both project keys, which no
sign-off verdict reads: ``crosstalk_bound`` and ``output_budget_reference``
(a ``tool:`` row).
