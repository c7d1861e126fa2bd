013: clean rebuild and release 1.0
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 687bb78
with an empty build folder and 8 threads, in 58 minutes: synthesis, layout to
GDS and views of the partition and its whole sign-off, the same for the top,
then the project's checks, the four-state benches on the final netlists, the
read-back of the hand-off views and the power-intent check. Every step passed
and ``make signoff`` exited 0. ``.ci/run`` passed on another fresh clone of the
same commit in 13 minutes.

Verdicts::

  SIGNOFF PASS vpmc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpmc: 30 passed; not applicable: frozen, antenna, rebuilt, record

``signoff run signoff/NAME.toml --release`` then ran at both levels on the same
build, with the recorded figures compared::

  SIGNOFF PASS vpmc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpmc: 31 passed; not applicable: frozen, antenna, rebuilt

Both runs judged the die-area goals of the limits (57,423 um\ :sup:`2` at the
top, 11,957 um\ :sup:`2` for the partition) and passed them. ``signoff/pending``
is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS
     - +29.1 ps
     - +15.5 ps
   * - Hold slack, FF
     - +10.2 ps
     - +5.3 ps
   * - Static IR drop, worst rail
     - 0.39% (limit 0.5%)
     - VDD 0.56%, VDDP 1.42%, VSS 1.60% (limit 1.9%)
   * - Power, 16-way phase
     - 57.9 mW
     - 246.1 mW with the partitions
   * - Cells synthesized, placed
     - 22,626, 25,795
     - 12,533, 15,363
   * - Cell area
     - 4,777.7 um\ :sup:`2`
     - 2,726.9 um\ :sup:`2`
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Project checks on the same layouts::

  clock: pass clk insertion, flat, late derate: 352.3 against 595.0
  clock: pass clk skew, flat, late derate: 24.5 against 100.0
  clock: pass top clk sinks outside 312.2 to 335.5: 0 against 0
  flat: func slow setup 11.2 ps, func fast hold 2.9 ps (every mode and corner passes)
  slvt: pass whole unit: 3615 SLVT of 118543 cells, 3.0%
  SCAN PASS (20 chains at the top, 4 in the partition)
  RESET PASS, POWER PASS (four-state, final netlists); the damaged clamp fails as it should

Hand-off views
--------------

``make views`` built 36 files. The read-back (``make views-check``) timed the
netlists with the views' SPEF and written SDC in OpenSTA and compared each
mode and corner with the sign-off report of the same DEF::

  views: vpmc sign-off PASS on build/vpmc/final/vpmc.def (65799b59...)
  views: vpmc func slow setup 15.46 ps against setup_slack_func_SS_ns 15.93 ps (-0.47, match)
  views: vpmc func fast setup 272.91 ps against setup_slack_func_FF_ns 273.49 ps (-0.58, match) hold 4.85 ps against hold_slack_func_FF_ns 5.43 ps (-0.58, match)
  views: vpmc_part func fast setup 184.65 ps against setup_slack_func_FF_ns 184.88 ps (-0.23, match) hold 10.18 ps against hold_slack_func_FF_ns 10.18 ps (+0.00, match)
  views: every slack within 2 ps of sign-off
  views: vpmc netlist, abstract and timing views agree
  views: vpmc_part netlist, abstract and timing views agree

The damage test failed the read-back on a renamed port and on a constraint
that matches nothing, as it should.

The power-intent check read ``upf/vpmc.upf`` with the final netlists::

  upf: domains PD_TOP (.), PD_PART (u_part0 u_part1 u_part2 u_part3)
  upf: supply nets VDD VDDP VSS; top instances by domain and supply: PD_TOP VDD/VSS 15365, PD_PART VDDP/VSS 4
  upf: partition instances by supply: VDD/VSS 25802
  upf: iso_part_out: 1080 partition outputs through AND2x2_ASAP7_75t_R clamps (clamp 0, u_clamp/pass active low), enabled from flop u_pwr_seq.clamp_flop$_SDFF_PP0_, port test_mode
  upf: iso_part_scan: 16 partition outputs through AND2x2_ASAP7_75t_R clamps (clamp 0, u_clamp/scan_pass active low), enabled from port test_mode
  upf: PASS the power intent matches the final netlists

and failed, as it should, on a netlist whose clamp enable was tied high.

Worst paths
-----------

Each path comes from the sign-off reports of this run
(``build/signoff/LEVEL/timing/MODE/CORNER/``) or the flat run
(``build/checks/flat/``), condensed by ``scripts/worst_path.py``. The stages
listed are those above the stated delay.

Partition, ``func`` and ``shift`` at SS (setup +29.1 ps in ``func``)::

  start  rst_n (input port clocked by clk)
  end    g_viewport[2].u_batch.bat_data[40]$_SDFF_PP0_
      54.3 ps ^ _27801_/Y (AND2x2_ASAP7_75t_R)
      58.5 ps ^ _27969_/Y (AO21x2_ASAP7_75t_R)
  slack  +29.1 ps

The partition's synchronous reset arrives 600 ps into the cycle, the budget
of every partition input, and fans out to the batch data registers. A reset
register inside the partition, one cycle later, would free that budget first.

Partition, ``func`` and ``shift`` at FF (hold +10.2 ps)::

  start  g_viewport[2].u_ring.g_entry[124].entry[7]$_DFF_P_
  end    g_viewport[2].u_ring.g_entry[100].entry[6]$_DFF_P_
      36.8 ps v .../entry[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  slack  +10.2 ps

A scan link between two ring entries, with no logic between flops whose clock
arrives 22 ps later at the capture end. The hold repair's margin of 10 ps sets
it, and a larger margin would be the first change.

Top, ``func`` and ``poff`` at SS (setup +15.9 ps and +15.5 ps)::

  start  rast_ready[1] (input port clocked by clk)
  end    u_xbar.g_port[1].u_fifo.stored[2]$_SDFF_PP0_
     107.3 ps v _18746_/SN (FAx1_ASAP7_75t_R)
      68.3 ps ^ _18749_/CON (FAx1_ASAP7_75t_R)
      71.2 ps ^ _18751_/SN (FAx1_ASAP7_75t_R)
  slack  +15.5 ps

The raster port's ready comes 400 ps into the cycle and updates the FIFO's
fill count through a chain of three full adders of the smallest size. Taking
the count from a registered ready, or mapping the increment and decrement
without the FAx1 chain, would be the first change.

Top, ``shift`` at SS (setup +301.5 ps)::

  start  u_apb_bridge.address[6]$_DFFE_PP_ (clocked by pclk)
  end    u_regs.read_data[30]$_DFFE_PP_ (clocked by clk)
      87.7 ps ^ .../address[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      74.1 ps v _19300_/Y (OA332x1_ASAP7_75t_R)
      72.2 ps v _19301_/Y (OA211x2_ASAP7_75t_R)
  slack  +301.5 ps

The register read decode under its bounded delay of the crossing, which
shift times at 10 ns. Nothing needs to change.

Top, every mode at FF (hold +5.3 ps in ``poff``, +5.4 ps in ``func`` and
``shift``)::

  start  tri_data[44] (input port clocked by clk)
  end    u_tri_in.word[44]$_DFFE_PP_
      14.9 ps v input10592/Y (BUFx2_ASAP7_75t_R)
      22.1 ps v hold12843/Y (BUFx4_ASAP7_75t_R)
  slack  +5.3 ps

The input budget counts from a reference register that shares no clock path
with the capture register, so the derates open about 26 ps between them, and
one hold buffer leaves 5 ps. A hold margin above 10 ps on the input ports
alone would be the first change, since it cost 668 cells when applied to the
whole top.

Flat timing of the top with its partitions:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst path
     - Slack
   * - ``func``, SS
     - ``rast_ready[1]`` to ``u_xbar.g_port[1].u_fifo.stored[2]``, as above
     - +11.2 ps
   * - ``poff``, SS
     - the same path
     - +15.9 ps
   * - ``shift``, SS
     - ``u_apb_bridge.address[6]`` to ``u_regs.read_data[30]``, as above
     - +293.0 ps
   * - ``func`` and ``shift``, FF
     - ``tri_data[44]`` to ``u_tri_in.word[44]``, as above
     - +2.9 ps
   * - ``poff``, FF
     - the same path
     - +5.6 ps

The flat run reads the port budgets against the flat clock arrivals, which
costs the two port paths 3 to 4 ps against the top's own sign-off.

What failed on the way
----------------------

A first clean rebuild on d03575c was stopped when a partial sign-off of the
same layout (``--only electrical,slack,...``) failed the slew of 14 clock-gate
``SE`` pins (0.348 ns against 0.32 ns): the functional mode holds
``test_mode`` constant, so repair left its tree alone. 2cce5ea repairs the
scan-enable and test-mode trees at global routing with their case analysis
lifted. The flat clock check then found 102 top sinks up to 4.5 ps early in the
partitions' window, because even the fastest buffer behind the partition clock
gate left the window 4 to 5 ps late; 687bb78 lets the builder's own first
buffer behind the gate take the trim instead, and the window's middle came
within 0.7 ps of the top's registers.

In this run, the sub-make of the top's sign-off and that of the view read-back
each synthesized and laid out both levels again before doing their own work,
although no input had changed. The DEFs that they wrote have the checksums that
the sign-off reports name (``views: ... sign-off PASS on ... (65799b59...)``),
so the verdicts and figures above belong to the files in the build folder. The
cause in the Makefile was not found, and it costs about ten minutes a run.
