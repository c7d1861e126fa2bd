015: clean rebuild and release 1.1
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 466f736
with an empty build folder and 8 threads, in 121 minutes: synthesis,
layout to GDS and views of the partition and its whole sign-off, the same for
release 1.0's top, then the ECO of run 014 on that top and its whole
sign-off, then the project's checks on the ECO's layout, the four-state
benches on its final netlist, the read-back of the hand-off views and the
power-intent check. Every step passed and ``make signoff`` exited 0.

Verdicts::

  SIGNOFF PASS vpmc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS vpmc_eco: 31 passed; not applicable: antenna, rebuilt, record

The ECO's run judged its goals, setup +30 ps and hold +10 ps at the top, and
its ``frozen`` table against release 1.0's final DEF, and passed both.
``signoff run signoff/NAME.toml --release`` then ran for the partition and for
the ECO's top on the same build, with the recorded figures compared::

  SIGNOFF PASS vpmc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc_eco: 32 passed; not applicable: antenna, rebuilt

Each ran with its own output folder (``--out build/signoff-release/NAME``),
the partition's while the top was laid out and signed off, the ECO's once
``make signoff`` had ended.

``signoff/pending`` is empty. ``.ci/run`` passed on another fresh clone of
466f736, with no home folder set, in 20 minutes beside the ECO's release
run.

The rebuilt databases
---------------------

The final DEFs of this run, by SHA-256, as each level's sign-off report names
them::

  build/vpmc_part/final/vpmc_part.def  c6dcc45df81e0e077b3022920ed84525c47c60ca583e771caf3ecf44258fb5bb
  build/vpmc/final/vpmc.def            65799b590ccf37d20ea162fcc5f0f0db71bd4d96518e8a0b41dcc0686de11830
  build/vpmc_eco/final/vpmc.def        0f4273990a7f13431e19ae31d451a5ba7efcf5ed18e156bc77b6a7ec8c0760d8

Release 1.0's top has the checksum that run 013's sign-off names, and the
ECO's top the one of the build in which run 014's record was taken; a first
rebuild of ba9d0c4 (below) gave the same three. After the
partition's sign-off, the sub-make of the top began with the top's synthesis
and the partition's timing views, and the sub-make of the ECO with the patched
RTL: no stage of a level that was already built ran again. On the same build,
once ``make signoff`` had ended:

- ``make gds-top views-part`` printed "Nothing to be done for 'views-part'"
  and ran no command, in 8 seconds;
- ``make views`` ran no command;
- ``make views-check`` ran only the comparison of the read-back with the
  sign-off reports, whose timing results were up to date, and passed::

    views: vpmc_part sign-off PASS on build/vpmc_part/final/vpmc_part.def (c6dcc45d...)
    views: vpmc sign-off PASS on build/vpmc_eco/final/vpmc.def (0f427399...)
    views: every slack within 2 ps of sign-off

No synthesis, layout, view-writing or timing run started in any of the
three.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top, release 1.0
     - Top, release 1.1
   * - Setup slack, SS
     - +29.1 ps
     - +15.5 ps
     - +62.6 ps
   * - Hold slack, FF
     - +10.2 ps
     - +5.3 ps
     - +13.2 ps
   * - Static IR drop, worst rail
     - 0.39% (limit 0.5%)
     - VSS 1.60% (limit 1.9%)
     - VDD 0.57%, VDDP 1.42%, VSS 1.60% (limit 1.9%)
   * - Power, 16-way phase
     - 57.9 mW
     - 246.1 mW with the partitions
     - 246.2 mW with the partitions
   * - Cells synthesized, placed
     - 22,626, 25,795
     - 12,533, 15,363
     - 12,593, 16,195
   * - Cell area
     - 4,777.7 um\ :sup:`2`
     - 2,726.9 um\ :sup:`2`
     - 2,793.6 um\ :sup:`2`
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

The ECO's ``frozen`` check: 963 cells added, 131 removed (each excepted by
name), 0 resized, 0 moved, 2,063 nets rerouted; ports, pins, pin order,
outline and clock tree unchanged. Run 014 lists the cells and nets.

Project checks on the ECO's layout
----------------------------------

From ``runs/clock_tree.txt``, ``runs/flat_timing.txt``, ``runs/slvt.txt`` and
``runs/eco_paths.txt``, which this run wrote::

  SCAN PASS (20 chains at the top, 4 in the partition)
  clock: pass clk insertion, flat, late derate: 352.7 against 595.0
  clock: pass clk skew, flat, late derate: 24.5 against 100.0
  clock: pass partition clk pins 137.0, spread 2.5 against 240.0 and 10.0
  clock: pass top clk sinks outside 312.5 to 335.9: 0 against 0
  flat: setup 26.2 ps (poff, SS), hold 10.2 ps (func and shift, FF); every mode and corner passes
  slvt: pass whole unit: 4227 SLVT of 119375 cells, 3.5% (top alone 8.5%)
  RESET PASS, POWER PASS (four-state, the ECO's final netlist); the damaged clamp fails as it should
  eco-except-damage: the check fails on a list that lacks a removed cell

The flat figures meet the aims of release 1.1, setup +25 ps and hold +8 ps.

The ECO's two paths, before and after, in this run's ``runs/eco_paths.txt``:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Release 1.0
     - Release 1.1
   * - ``rast_ready[1]`` to ``u_fifo.stored[2]``, top
     - setup, SS, ``func`` / ``poff``
     - +15.9 / +15.5 ps
     - +256.5 / +255.8 ps
   * - the same, flat
     - setup, SS, ``func``
     - +11.2 ps
     - +251.5 ps
   * - ``tri_data[44]`` to ``u_tri_in.word[44]``, top
     - hold, FF, ``func`` / ``poff``
     - +5.4 / +5.3 ps
     - +15.1 / +14.5 ps
   * - the same, flat
     - hold, FF, ``func``
     - +2.9 ps
     - +12.5 ps

Hand-off views
--------------

``make views`` built 36 files, the top's from ``build/vpmc_eco/``. The
read-back (``make views-check``) timed the netlists with the views' SPEF and
written SDC in OpenSTA and compared each mode and corner with the sign-off
report of the same DEF::

  views: vpmc_part sign-off PASS on build/vpmc_part/final/vpmc_part.def (c6dcc45d...)
  views: vpmc sign-off PASS on build/vpmc_eco/final/vpmc.def (0f427399...)
  views: vpmc func slow setup 62.57 ps against setup_slack_func_SS_ns 62.56 ps (+0.01, match) hold 31.16 ps against hold_slack_func_SS_ns 31.16 ps (+0.00, match)
  views: vpmc func fast setup 273.15 ps against setup_slack_func_FF_ns 274.45 ps (-1.30, match) hold 12.60 ps against hold_slack_func_FF_ns 13.88 ps (-1.29, match)
  views: vpmc poff fast setup 306.49 ps against setup_slack_poff_FF_ns 306.49 ps (-0.00, match) hold 13.22 ps against hold_slack_poff_FF_ns 13.22 ps (+0.00, match)
  views: vpmc_part func fast setup 184.65 ps against setup_slack_func_FF_ns 184.88 ps (-0.23, match) hold 10.18 ps against hold_slack_func_FF_ns 10.18 ps (+0.00, match)
  views: every slack within 2 ps of sign-off
  views: vpmc netlist, abstract and timing views agree
  views: vpmc_part netlist, abstract and timing views agree

The largest difference, 1.3 ps at FF in ``func`` and ``shift``, stays inside
the 2 ps of the check. The damage test failed the read-back on a renamed port
and on a constraint that matches nothing, as it should.

The power-intent check read ``upf/vpmc.upf`` with the ECO's final netlists::

  upf: domains PD_TOP (.), PD_PART (u_part0 u_part1 u_part2 u_part3); partitions in the netlist u_part0 u_part1 u_part2 u_part3
  upf: supply nets VDD VDDP VSS; top instances by domain and supply: PD_TOP VDD/VSS 16197, PD_PART VDDP/VSS 4
  upf: partition instances by supply: VDD/VSS 25802
  upf: iso_part_out: 1080 partition outputs through AND2x2_ASAP7_75t_R clamps (clamp 0, u_clamp/pass active low), enabled from flop u_pwr_seq.clamp_flop$_SDFF_PP0_, port test_mode
  upf: iso_part_scan: 16 partition outputs through AND2x2_ASAP7_75t_R clamps (clamp 0, u_clamp/scan_pass active low), enabled from port test_mode
  upf: 0 partition outputs unconnected
  upf: PASS the power intent matches the final netlists

and failed, as it should, on a netlist whose clamp enable was tied high.

Worst paths of release 1.1
--------------------------

From the ECO's sign-off reports (``build/signoff/vpmc_eco/timing/MODE/CORNER/``)
and the flat run (``build/checks/flat/``), condensed by
``scripts/worst_path.py``; the stages listed are those above 20 ps.

Top, ``func`` and ``poff`` at SS (setup +62.6 ps)::

  start  u_xbar.word_valid[7]$_SDFF_PP0_
  end    u_xbar.port_credits[10]$_SDFF_PP0_
     165.7 ps ^ u_xbar.word_valid[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      84.3 ps ^ eco_cell_189/Y (OR2x2_ASAP7_75t_R)
      57.3 ps ^ eco_cell_187/Y (OA331x1_ASAP7_75t_R)
      50.6 ps ^ eco_cell_186/Y (AND5x1_ASAP7_75t_SL)
     122.5 ps v eco_cell_211/SN (FAx1_ASAP7_75t_R)
      67.6 ps v eco_cell_220/Y (AND2x2_ASAP7_75t_R)
  slack  +62.6 ps

The crossbar's credit count for a port, now computed from the words that
arrive with and without a word leaving, through the ECO's new gates. The port
paths left the top's worst list: ``rast_ready[1]`` to the fill count has
+255.8 ps.

Top, ``poff`` at FF (hold +13.2 ps; +13.9 ps in ``func`` and ``shift``)::

  start  tri_data[31] (input port clocked by clk)
  end    u_tri_in.word[31]$_DFFE_PP_
  slack  +13.2 ps

A triangle input behind its input buffer and hold cells of release 1.0, with
no stage over 20 ps; in ``func`` and ``shift`` the worst is a scan link
between two FIFO words of the raster port 1, +13.9 ps. Both lie within 1 ps
of the ECO's hold target of 14 ps, which set them.

Top, ``shift`` at SS (setup +301.4 ps): ``u_apb_bridge.address[6]`` to
``u_regs.read_data[30]``, as in release 1.0.

Flat timing of the top with its partitions:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst path
     - Slack
   * - ``func``, SS
     - ``u_part2/p2_entry[14]`` to ``u_part2/u_writes.queue[8]``, inside a
       partition
     - +45.5 ps
   * - ``poff``, SS
     - ``u_xbar.word_valid[15]`` to ``u_xbar.g_port[3].u_fifo.stored[2]``,
       through the ECO's fill-count cone
     - +26.2 ps
   * - ``shift``, SS
     - ``u_apb_bridge.address[6]`` to ``u_regs.read_data[30]``
     - +292.9 ps
   * - ``func`` and ``shift``, FF
     - ``u_part1/g_viewport[2].u_ring.g_entry[124].entry[7]`` to
       ``g_entry[100].entry[6]``, a scan link inside a partition
     - +10.2 ps
   * - ``poff``, FF
     - ``tri_data[31]`` to ``u_tri_in.word[31]``
     - +13.2 ps

Two of these figures are set inside a partition, and both stand above the
aims of release 1.1:

- ``func`` at SS, +45.5 ps: from a remap entry through the lookup's
  comparison to the write queue, through 21 gates of the partition's logic.
  The partition's own sign-off has its worst path elsewhere, on the reset
  input's budget (+29.1 ps, run 013), which flat timing replaces by the real
  path from the top. More room would take a new partition layout with more
  setup margin in its repair.
- ``func`` and ``shift`` at FF, +10.2 ps: a scan link of the ring with no
  logic between two flops, where the capture clock arrives 22 ps later; the
  partition's own sign-off reads the same +10.2 ps. Its hold repair ran with
  a margin of 10 ps, and a larger margin in the partition's flow would raise
  it, again at the cost of a new partition layout and sign-off.

Release 1.1 touches neither, since the partition is release 1.0's.

The flat ``poff`` setup figure, +26.2 ps, is the fill count of raster port 3
from the crossbar's word-valid register, through eleven of the ECO's gates
and one of its hold cells. OpenSTA at the top alone, on the sign-off's
database and parasitics of the same layout, times the same path at +89.2 ps
in ``poff`` at SS, with the same clock arrivals at both registers (339.7 ps
and 296.9 ps) and the same 216 ps slew at the register's output. The
difference lies in the first three gates after the register: 152.1, 91.8 and
88.8 ps in the flat run against 113.6, 78.2 and 78.4 ps at the top alone. The
flat figures of this project are the layout tool's, and this one is the
lower of the two timers' figures.

What failed on the way
----------------------

- A first clean rebuild of commit ba9d0c4, with the same command, was cut off
  by a machine stop during the ECO's sign-off. Its partition and release 1.0
  top had passed with the DEF checksums above.
- A second clean rebuild of ba9d0c4 passed all three sign-offs, every project
  check, the benches, the read-back and the power-intent check, with the same
  three DEF checksums, but ``make eco-paths`` failed: the rule named the
  read-back's flop library copies through a function that ``flow/views.mk``
  defines, and the Makefile reads ``scripts/checks.mk`` first, so the copies
  were no prerequisite and did not exist yet. In the developer's build they
  had been left by an earlier read-back. 466f736 makes them a prerequisite
  through a target defined after them, and ``make
  --warn-undefined-variables`` no longer names the function. The figures of
  ``make eco-paths`` above are from this run.
