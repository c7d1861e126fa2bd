019: clean rebuild and release 1.2
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone with an empty
build folder and 8 threads, in 208 minutes: first release 1.1 as in
run 015 (the partition, release 1.0's top and the ECO's top, each to GDS and
signed off, then the project's checks, the four-state benches, the view
read-back and the power-intent check with their damage tests), then the same
for both levels of the 1.1 GHz grade in ``build/1100mhz``. Every step passed
and ``make signoff`` exited 0.

The clone was made of commit a8587ba. Commit acaad17, which changes only the
1.1 GHz grade's top settings (``flow/vpmc_1100mhz.tcl``, run 018), was
fast-forwarded into the clone while release 1.0's top was being signed off,
before any step of the grade began. No file that release 1.1's steps read
differs between the two commits, so the run is a clean rebuild of acaad17.

Verdicts::

  SIGNOFF PASS vpmc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS vpmc_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS vpmc_part_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc_1100mhz: 31 passed; not applicable: antenna, rebuilt, record

``signoff run signoff/NAME.toml --release`` then ran for both levels of the
grade on the same build, each in its own folder
(``--out build/signoff-release/NAME``) as soon as its recorded run had
ended::

  SIGNOFF PASS vpmc_part_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc_1100mhz: 32 passed; not applicable: antenna, rebuilt

On the same build, once ``make signoff`` had ended, ``make views`` ran no tool
and copied each grade's 36 views with their checksums to
``build/handoff/1000mhz`` and ``build/handoff/1100mhz``. ``make views-check``
read both grades back::

  views: vpmc_part sign-off PASS on build/vpmc_part/final/vpmc_part.def (c6dcc45d...)
  views: vpmc sign-off PASS on build/vpmc_eco/final/vpmc.def (0f427399...)
  views: every slack within 2 ps of sign-off
  views: vpmc_part sign-off PASS on build/1100mhz/vpmc_part/final/vpmc_part.def (06cd9c55...)
  views: vpmc sign-off PASS on build/1100mhz/vpmc/final/vpmc.def (9b529da8...)
  views: every slack within 2 ps of sign-off

``signoff/pending`` is empty. ``.ci/run`` passed on fresh clones of 2f0bfc2
and 003561d, with no home folder set, in 19 and 16 minutes beside this run.

Release 1.1 rebuilt
-------------------

The final DEFs of release 1.1, by SHA-256, are those of run 015::

  build/vpmc_part/final/vpmc_part.def  c6dcc45df81e0e077b3022920ed84525c47c60ca583e771caf3ecf44258fb5bb
  build/vpmc/final/vpmc.def            65799b590ccf37d20ea162fcc5f0f0db71bd4d96518e8a0b41dcc0686de11830
  build/vpmc_eco/final/vpmc.def        0f4273990a7f13431e19ae31d451a5ba7efcf5ed18e156bc77b6a7ec8c0760d8

The sign-off figures of the three are run 015's. Only the flat timing table
changed, since the flat checks no longer add the layout tool's delay for
inputs that switch together (run 017):

.. list-table::
   :header-rows: 1

   * - Flat, release 1.1
     - Run 015
     - Run 019
   * - Setup, SS, ``func`` / ``poff`` / ``shift``
     - +45.5 / +26.2 / +292.9 ps
     - +48.6 / +62.5 / +301.3 ps
   * - Hold, FF, ``func`` / ``poff`` / ``shift``
     - +10.2 / +13.2 / +10.2 ps
     - +10.2 / +13.2 / +10.2 ps

The ECO's two paths read as in run 015 (``runs/eco_paths.txt``).

The 1.1 GHz grade
-----------------

The grade's final DEFs, by SHA-256, are the same as those of run 018's last
layout in the working build, so the figures of the two runs agree::

  build/1100mhz/vpmc_part/final/vpmc_part.def  06cd9c5509c031bc3f9d3f7233177458bde32b34239abefb8819ca8215a7536e
  build/1100mhz/vpmc/final/vpmc.def            9b529da8ebe0ba7289beef94086724a1092c8bfd4f993cf234fdeba75ab369d1

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS, ``func`` / ``poff`` / ``shift``
     - +35.3 / - / +5,636.8 ps
     - +74.0 / +74.0 / +240.8 ps
   * - Hold slack, FF
     - +8.6 ps
     - +5.8 ps (``func``, ``shift``), +5.2 ps (``poff``)
   * - Static IR drop
     - 0.42% (limit 0.5%)
     - VDD 0.55%, VDDP 1.56%, VSS 1.75% (limit 1.9%)
   * - Power, 16-way phase at 909 ps
     - 63.4 mW
     - 269.4 mW with the partitions
   * - Cells synthesized, placed
     - 22,572, 25,804
     - 12,729, 15,383
   * - Cell area
     - 4,774.6 um\ :sup:`2`
     - 2,740.2 um\ :sup:`2`

The top's ``frozen`` check found 0 changes of ports, pins, pin order and
outline against release 1.1's top. Hold is padded with RVT buffers alone
(BUFx2 and BUFx4): 447 at the top and 1,078 in the partition.

Project checks on the grade's layout, from ``runs/1100mhz/``::

  SCAN PASS (20 chains at the top, 4 in the partition)
  clock: pass clk insertion, flat, late derate: 361.5 against 595.0
  clock: pass clk skew, flat, late derate: 21.2 against 100.0
  clock: pass partition clk pins, latest: 144.0 against 240.0; spread: 1.7 against 10.0
  clock: pass top clk sinks outside 324.1 to 344.3: 0 against 0
  flat: setup 35.2 ps (func, SS), hold 4.0 ps (func and shift, FF); every mode and corner passes
  slvt: pass whole unit: 5111 SLVT of 118599 cells, 4.3% (top alone 5.3%)
  plan: utilization 54.1% (partition), 52.2% (spine); channels 8.09 um
  RESET PASS, POWER PASS (four-state, the grade's final netlists)
  views: every slack within 2 ps of sign-off
  upf: 1080 partition outputs through their clamps, 16 scan outputs through the test-mode clamps

Flat timing against sign-off
----------------------------

With the flat checks as run 017 left them, the two timers agree on the
grade's worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Flat
     - Sign-off
     - Path
   * - Setup, ``func``, SS
     - +35.2 ps
     - +35.3 ps (partition)
     - inside a partition
   * - Setup, ``poff``, SS
     - +74.0 ps
     - +74.0 ps (top)
     - at the top
   * - Setup, ``shift``, SS
     - +240.8 ps
     - +240.8 ps (top)
     - at the top
   * - Hold, ``func``, FF
     - +4.0 ps
     - +5.8 ps (top)
     - ``tri_data[42]`` to ``u_tri_in.word[42]``
   * - Hold, ``poff``, FF
     - +5.3 ps
     - +5.2 ps (top)
     - the ``tri_data`` inputs

The 1.8 ps on the ``tri_data`` hold is the port reference of run 017: flat,
the mean clock arrival takes in the partitions' flops, and the input delay
counts from another register.

Not run
-------

``tb-power-netlist TB_PART_STATE=kept`` did not run. No crosstalk analysis was
run. The power and drop figures rest on the SRAM estimates, scaled by 1.1 for
the grade.
