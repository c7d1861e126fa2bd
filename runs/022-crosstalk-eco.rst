022: crosstalk ECO on release 1.3's layouts
===========================================

Release 1.3's four shipped layouts (run 021) miss the crosstalk bound: flat,
with every coupling capacitance counted twice for setup at SS and not at all
for hold at FF, in every mode. This run sorts what moves under the bound,
builds the ECO that repairs each layout on its routed database, and signs
the repaired layouts off. It ran on a copy of run 021's build folder, so the
released layouts, their sign-off runs and their DEFs (c6dcc45d, 0f427399,
06cd9c55 and 9b529da8) are run 021's.

Diagnosis
---------

``make crosstalk-classes`` lists every end within 5 ps of missing the bound,
flat on the shipped layouts, with the delay of each net on its worst path
with the coupling counted once and under the bound
(``scripts/crosstalk_paths.tcl``), and sorts the nets by routed length,
driver and aggressors, and the hold ends by where they start
(``scripts/crosstalk_classes.py``). The tables are
``runs/crosstalk_classes.txt`` and ``runs/1100mhz/crosstalk_classes.txt``.
Ends under the limit, and under 0 ps::

  1.0 GHz  hold   top        func    64 ends   31 under 0   worst -9.09
           setup  partition  func    42 ends    4 under 0   worst -0.30
           setup  top        func     4 ends    2 under 0   worst -9.29
  1.1 GHz  hold   top        func    76 ends   19 under 0   worst -16.12
           hold   top        poff    27 ends   10 under 0   worst -8.86
           setup  partition  func    32 ends    8 under 0   worst -8.22

Setup moves by class, over the nets on the late paths whose delay moves by
2 ps or more:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz partition
     - 1.0 GHz top
     - 1.1 GHz partition
   * - Weak driver (x1 and below, buffers and inverters to x2) on a net of
       20 um or more
     - 3 nets, up to +22.1 ps
     - 4 nets, up to +40.8 ps
     - 1 net, +7.9 ps
   * - Long net beside a bus (30% of its coupling or more on port and
       partition-pin nets)
     - none
     - 2 nets, up to +29.0 ps
     - none
   * - Other long net
     - 12 nets, up to +14.4 ps
     - none
     - 7 nets, up to +13.9 ps
   * - Short net, on long paths of logic
     - 43 nets, up to +13.1 ps
     - 28 nets, up to +14.8 ps
     - 56 nets, up to +24.0 ps

Some lines of the 1.0 GHz table::

  level      net          driver              um  coupl  bus  aggressor bus  moved
  partition  net1503      INVx1_ASAP7_75t_L  21.0   69%   0%  -               22.1
  top        net10545     BUFx2_ASAP7_75t_L  90.0   77%   0%  scan_in         40.8
  top        net11074     BUFx3_ASAP7_75t_L 103.5   65%  71%  scan_in         29.0
  top        eco_net_356  FAx1_ASAP7_75t_R    6.9   47%   0%  -               14.8

Hold misses start at input ports, and none starts at a register:

.. list-table::
   :header-rows: 1

   * - Hold class
     - 1.0 GHz top
     - 1.1 GHz top
   * - From a scan input port
     - 1 end, -2.35 ps
     - 3 ends, -16.12 ps (``scan_in[18]`` to ``u_regs.u_meshlet_count``)
   * - From another input port
     - 30 ends, -9.09 ps (``rast_ready[3]`` to ``u_xbar.left[3]``)
     - 16 ends, -8.00 ps (``rast_ready[2]``)
   * - From a register
     - none under 0; +4.85 ps into an SRAM's write data
     - none under 0; +0.37 ps into an SRAM's write data

The causes lie in the flow:

- The flow's last repair runs at global routing, on estimated wires without
  coupling, with a setup margin of 0 ps. Nothing repairs timing after
  detailed routing, and the router's own cures of nets that neighbours
  disturb are off because they buffered about 5,300 nets of the top's spine.
  Wherever a path met timing with the coupling counted once, its weak
  drivers stayed, on long nets too (the first two classes). The ECO upsizes
  these first.
- Half of each level's net capacitance is coupling, so under the bound every
  stage slows. The deep paths of the 1.1 GHz partition and of release 1.1's
  cones at the top lose 10 to 50 ps over many short nets (the last class).
  Sizing on the path repairs these.
- The top's input budgets count from the register nearest the mean clock
  arrival. Flat, the mean takes in the partitions' registers and comes
  earlier, so a hold path from a port reads up to 12 ps worse than at the
  top alone, and the bound takes another 9 to 20 ps off it. Padding at the
  port paths, to 18 ps at the top alone, repairs these.

The ECO
-------

``make si-part`` and ``make si-top`` (``flow/si_eco.mk``) repair each grade's
partition and then its top, in ``build/[GRADE/]LEVEL_si``. Each round
(``flow/si_eco.tcl``) times the level alone on its extraction with the
coupling counted as the bound counts it, upsizes weak drivers of long nets
on late paths, repairs setup by sizes and buffers, pads hold with RVT
buffers at a pin with setup room, legalizes the changes around locked cells
and routes the touched nets again. The next round extracts the result in
OpenROAD (``flow/si_extract.tcl``). The targets are in
``flow/si_settings.tcl``.

Three findings shaped it:

- The layout tool's extraction of the partition after a first round held
  24.2% of the net capacitance as coupling, where OpenROAD's, like
  sign-off's, holds 50.5%. Timed on it, a round read setup 21 ps better
  than the next sign-off extraction did. Every round therefore extracts
  in OpenROAD, from the round's DEF.
- The top's constraints choose the register that port budgets count from
  when they are read. Read before any parasitics, they chose another
  register than sign-off does, and the top alone read hold on
  ``rast_ready[3]`` at +3.2 ps against -9.09 ps flat. Each round reads the
  constraints again on the extraction with the coupling counted once.
- A first ECO of the 1.0 GHz top, with a 6 ps target on every path, passed
  the bound flat with +0.79 ps on a path from ``scan_in[1]`` into a
  partition, which the top alone read at 7.83 ps or more. The partition's
  sign-off model times the partition's side with the coupling counted once,
  and its scan inputs drive long nets. Paths into a partition's pins are
  repaired to 30 ps at the top alone.

Results
-------

Every level's ECO stopped converged after two rounds of changes, with the
router's DRC reports empty. The four configurations gave SIGNOFF PASS with
``--record`` (29, 31, 29 and 31 checks passed; the ``[frozen]`` table and,
at ``vpmc_si``, release 1.1's goals among them). ``make si-table`` wrote the
figures before and after each ECO from the sign-off runs' reports to
``runs/si_signoff.txt``; in short:

.. list-table::
   :header-rows: 1

   * - Layout
     - Added, resized, moved
     - Nets rerouted
     - Setup SS, before / after
     - Hold FF, before / after
   * - 1.0 GHz partition
     - 0, 9, 1
     - 204
     - +29.11 / +29.01 ps
     - +10.18 / +10.18 ps
   * - 1.0 GHz top
     - 90, 35, 2
     - 328
     - +62.56 / +64.62 ps
     - +13.22 / +13.87 ps
   * - 1.1 GHz partition
     - 1, 22, 5
     - 61
     - +35.29 / +36.15 ps
     - +8.64 / +8.63 ps
   * - 1.1 GHz top
     - 152, 1, 0
     - 279
     - +74.02 / +45.78 ps
     - +5.17 / +8.99 ps

Leakage, total power, static drop, clock latency and skew moved by 0.15 uW,
0.01 mW, 0.00 points, 0.02 ps and 0.01 ps at most. The 1.1 GHz top's worst
setup at SS fell by 28.24 ps: its hold buffers at port paths sit on paths
that had room, and the bound's setup target of 6 ps at the top alone is
all that the ECO holds setup to there. It stays well above 0 ps.

The crosstalk bound (``make crosstalk-bound``, flat on the sign-off runs'
parasitics), worst end of each level over every mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, run 021 / run 022
     - Hold, run 021 / run 022
   * - 1.0 GHz partition
     - -0.30 / +4.15 ps
     - +7.51 / +7.51 ps
   * - 1.0 GHz top
     - -9.29 / +29.96 ps
     - -9.09 / +4.83 ps
   * - 1.1 GHz partition
     - -8.22 / +4.46 ps
     - +3.00 / +4.51 ps
   * - 1.1 GHz top
     - +12.05 / +9.87 ps
     - -16.12 / +4.81 ps

``make si-grid-check`` found the power wiring of all four unchanged, and
fails on a layout with one strap moved (``make si-grid-damage``);
``make si-configs-check`` found the four configurations current, and fails
on a stale one (``make si-configs-damage``). The 1.1 GHz grade's checks,
model check (largest difference across a partition pin 1.80 ps, apart from
the ``scan_out`` ports of the tool row in ``signoff/pending``), bound,
four-state benches, view read-back and power-intent check passed on the
repaired layouts; the 1.0 GHz grade's passed up to and including the bound.
Not run here: the rest of the 1.0 GHz grade's checks and damage tests, the
power table on the repaired layouts, ``signoff run --release`` on the four
new configurations, and a clean rebuild; release 1.4's clean rebuild does
all of them.
