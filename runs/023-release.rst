023: clean rebuild and release 1.4
==================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a fresh clone of
the release commit 7e58448, with an empty build folder, from 09:59 to 12:22,
in 143 minutes, both grades side by side. It exited 2: every step passed
except the 1.0 GHz grade's view read-back (below), a listed miss.

Verdicts of the nine configurations::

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

The five released DEFs kept their checksums (c6dcc45d..., 65799b59...,
0f427399..., 06cd9c55..., 9b529da8...). The four shipped DEFs, by SHA-256::

  build/vpmc_part_si/final/vpmc_part.def          eb1d99967e57a46fe2bc2f49de57eca84d76cbdc0d7fbec0c110244ee4f018a1
  build/vpmc_si/final/vpmc.def                    2e5cfe5557b568840f967743819b411a490db4cf4053175f5b40abec6515324d
  build/1100mhz/vpmc_part_si/final/vpmc_part.def  ce587a2bee44f0deb0b60e2772866628190fadf6b37ff1d6b3ca015025d0adda
  build/1100mhz/vpmc_si/final/vpmc.def            971b8e1df7db5e01e081c3847c6911707fb5a1422eac1c2ca802c00ef95f6547

Every sign-off figure, the bound, the tables of ``runs/`` and
``runs/1100mhz/`` and ``runs/si_signoff.txt`` (``make si-table`` after the
run) came out equal to run 022's; only ``runs/power_breakdown.txt`` changed,
since it now reads the shipped ``_si`` runs (leakage of the 1.0 GHz top
286.4 to 286.5 uW, total 246.20 to 246.21 mW). Run 022's record holds the
before-and-after tables. The crosstalk bound passed at every level and mode
of both grades (worst: setup +4.15 ps, hold +4.83 ps at 1.0 GHz; setup
+4.46 ps, hold +4.51 ps at 1.1 GHz). Scan shift, clock tree, flat timing,
SLVT share (whole unit 3.6% and 4.3%), the four-state benches (RESET PASS,
POWER PASS), the model check, the power-intent check and every damage test
passed.

Listed miss: ``make views-check`` of the 1.0 GHz grade failed. The
partition's views read back setup at SS in ``func`` as +31.02 ps against
sign-off's +29.01 ps, 2.01 ps apart where 2 ps is the limit; every other
slack of both levels agreed within 0.8 ps. The 1.1 GHz grade's read-back
passed. The cause was not looked into in this session; the views are those
that ``make views`` handed off (36 files a grade, with their checksums).

``.ci/run`` passed on a fresh clone of 7e58448 with no home folder set,
beside this run. Not done: the layout picture of the shipped layouts
(``make images``) was not drawn again; ``doc/images/final.png`` still shows
release 1.3's layouts, which differ by the ECO's 243 cells.
