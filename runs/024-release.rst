024: the views' constraints, and the clean rebuild of release 1.4
==================================================================

Run 023 left one project check missed: the 1.0 GHz grade's view read-back
found the partition's setup in ``func`` at SS +31.02 ps against sign-off's
+29.01 ps, 2.01 ps apart where 2 ps is the limit. This run found the cause,
changed how the views' constraints are written (commit d0b1f84, with the
tools note aad9b21), and rebuilt release 1.4 from an empty build folder on
commit aad9b21.

The cause
---------

The worst setup path of the read-back and of sign-off is the same, from the
input ``rst_n`` to ``g_viewport[2].u_batch.bat_data[40]``. Its input delay of
600 ps counts from a reference register's clock pin, which the constraints'
helper picks as the register nearest the mean clock arrival. The written SDC
and sign-off's own constraints named different registers:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register (``/CLK``)
     - Late arrival, SS
     - Setup, ``func`` SS
   * - sign-off
     - ``g_viewport[0].u_ring.g_entry[61].entry[6]``
     - 216.85 ps
     - +29.01 ps
   * - views' SDC, written in the layout tool
     - ``g_viewport[1].u_batch.bat_data[38]``
     - 214.85 ps
     - +31.02 ps
   * - OpenSTA alone, on the views' netlist
     - ``g_viewport[0].u_ring.g_entry[112].entry[4]``
     -
     - +29.36 ps
   * - OpenROAD, from the final DEF (the fix)
     - ``g_viewport[0].u_ring.g_entry[61].entry[6]``
     - 216.85 ps
     - +29.01 ps

Both parasitics files, the views' and sign-off's, give every register the
same arrival to the femtosecond, so extraction is not the cause. The mean of
each register's early and late arrival is 198.55 ps for sign-off's register
and 198.53 ps for the layout tool's, both within 0.03 ps of the mean over
the partition's registers, but their late arrivals lie 2.0 ps apart (early
180.25 and 182.20 ps). Which of them is nearest depends on which registers
make up the mean: the layout tool lacks the timer's inner commands, so the
helper measures the mean there by a method of its own, and OpenSTA without
the layout database counts the SRAMs' clock pins, which the helper leaves
out only when it can see the macros. In ``shift``, written in OpenROAD with
the kit's flop libraries, whose clock gates stop the clock with
``test_mode`` held, setup at SS read back 2.09 ps from sign-off's; with the
copies whose gates pass the clock, as sign-off's timer reads them, it
matched.

The fix: ``flow/view_sdc.tcl`` writes each mode and corner's SDC in
OpenROAD from the final DEF and the views' parasitics, with those copies
(``build/views/liberty``). On run 023's layouts, before this run, every
file of the 1.0 GHz partition named sign-off's register, and every file of
release 1.1's top in ``func``, ``poff`` and ``shift`` at SS and FF named the
registers of its sign-off run. The layouts, their sign-off and the written
netlists do not depend on the change.

The clean rebuild
-----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a fresh clone of
aad9b21 with an empty build folder, from 18:42 to 21:19, in 157 minutes,
both grades side by side; ``.ci/run`` ran beside it for its first 11
minutes. It exited 0: every step passed. Verdicts::

  SIGNOFF PASS vpmc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS vpmc_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS vpmc_part_si: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc_si: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS vpmc_part_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc_part_1100mhz_si: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc_1100mhz: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS vpmc_1100mhz_si: 31 passed; not applicable: antenna, rebuilt, record

``signoff run signoff/NAME.toml --release -j 4`` on the same build, each in
``build/signoff-release/NAME``::

  SIGNOFF PASS vpmc_part_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc_si: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS vpmc_part_1100mhz_si: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc_1100mhz_si: 32 passed; not applicable: antenna, rebuilt

Final DEFs by SHA-256, the five released ones unchanged since release 1.3
and the four shipped ones unchanged since run 022::

  build/vpmc_part/final/vpmc_part.def             c6dcc45df81e0e077b3022920ed84525c47c60ca583e771caf3ecf44258fb5bb
  build/vpmc/final/vpmc.def                       65799b590ccf37d20ea162fcc5f0f0db71bd4d96518e8a0b41dcc0686de11830
  build/vpmc_eco/final/vpmc.def                   0f4273990a7f13431e19ae31d451a5ba7efcf5ed18e156bc77b6a7ec8c0760d8
  build/1100mhz/vpmc_part/final/vpmc_part.def     06cd9c5509c031bc3f9d3f7233177458bde32b34239abefb8819ca8215a7536e
  build/1100mhz/vpmc/final/vpmc.def               9b529da8ebe0ba7289beef94086724a1092c8bfd4f993cf234fdeba75ab369d1
  build/vpmc_part_si/final/vpmc_part.def          eb1d99967e57a46fe2bc2f49de57eca84d76cbdc0d7fbec0c110244ee4f018a1
  build/vpmc_si/final/vpmc.def                    2e5cfe5557b568840f967743819b411a490db4cf4053175f5b40abec6515324d
  build/1100mhz/vpmc_part_si/final/vpmc_part.def  ce587a2bee44f0deb0b60e2772866628190fadf6b37ff1d6b3ca015025d0adda
  build/1100mhz/vpmc_si/final/vpmc.def            971b8e1df7db5e01e081c3847c6911707fb5a1422eac1c2ca802c00ef95f6547

Every table that the run and ``make si-table`` write to ``runs/`` and
``runs/1100mhz/`` came out byte-identical to the committed ones, so the
figures and the before-and-after tables of run 022 stand
(``runs/si_signoff.txt``, ``runs/crosstalk.txt``, ``runs/signoff.csv``). In
short, on the shipped layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - Sign-off setup at SS, partition / top
     - +29.01 / +64.62 ps
     - +36.15 / +45.78 ps
   * - Sign-off hold at FF, partition / top
     - +10.18 / +13.87 ps
     - +8.63 / +8.99 ps
   * - Crosstalk bound, setup / hold, worst of every level and mode
     - +4.15 / +4.83 ps
     - +4.46 / +4.51 ps
   * - Flat timing, setup at SS / hold at FF
     - +48.7 / +10.2 ps
     - +36.1 / +8.7 ps
   * - Clock insertion and skew, flat
     - 352.6 ps, 24.4 ps
     - 361.5 ps, 21.2 ps
   * - SLVT share, whole unit
     - 3.6%
     - 4.3%

The scan shift through every chain, the four-state reset and power-down
benches on the final netlists (RESET PASS, POWER PASS), the model check, the
power-intent check, the grid and configuration checks and every damage test
passed. The model check again read the top's ``scan_out`` paths in ``shift``
34.07 ps (1.0 GHz) and 39.21 ps (1.1 GHz) better at the top alone than
flat, with sign-off 1.6d, so ``output_budget_reference`` stays open in
``signoff/pending`` as a ``tool:`` row.

The view read-back passed in both grades. Every worst setup and hold slack
of both levels, in every mode and corner, read back within 0.005 ps of the
sign-off run of the same layout (run 023: up to 2.01 ps)::

  views: vpmc_part func slow setup 29.01 ps against setup_slack_func_SS_ns 29.01 ps (-0.00, match) hold 38.00 ps against hold_slack_func_SS_ns 38.00 ps (+0.00, match)
  views: vpmc_part shift slow setup 5629.01 ps against setup_slack_shift_SS_ns 5629.01 ps (-0.00, match) hold 38.00 ps against hold_slack_shift_SS_ns 38.00 ps (+0.00, match)
  views: vpmc func slow setup 64.62 ps against setup_slack_func_SS_ns 64.62 ps (+0.00, match) hold 31.18 ps against hold_slack_func_SS_ns 31.18 ps (+0.00, match)
  views: every slack within 2 ps of sign-off
  views: vpmc_part func slow setup 36.15 ps against setup_slack_func_SS_ns 36.15 ps (+0.00, match) hold 32.66 ps against hold_slack_func_SS_ns 32.66 ps (+0.00, match)
  views: vpmc func slow setup 45.78 ps against setup_slack_func_SS_ns 45.78 ps (+0.00, match) hold 28.99 ps against hold_slack_func_SS_ns 28.99 ps (+0.00, match)
  views: every slack within 2 ps of sign-off

After the run, on the same build: ``make views`` wrote 36 files a grade
with their checksums to ``build/handoff/1000mhz`` and
``build/handoff/1100mhz``; ``make views-check`` passed for both grades again;
``make images`` and ``make GRADE=1100mhz images`` drew ``doc/images/`` from
the shipped layouts; ``make si-table`` wrote ``runs/si_signoff.txt``
unchanged. ``.ci/run`` passed on a fresh clone of aad9b21 with no home
folder set, in 659 s, beside the first minutes of this run.
