014: the logic ECO of release 1.1
=================================

Release 1.0 (run 013) left two thin margins on the top's ports, the ones that
integration times against the raster and triangle budgets:

- setup +15.5 ps (``poff``) and +15.9 ps (``func``) at SS from ``rast_ready[1]``
  to ``u_xbar.g_port[1].u_fifo.stored[2]``, +11.2 ps in flat timing. The late
  ready ran through ``take`` into the fill count
  ``stored <= stored + write_valid - take``, three FAx1 in series;
- hold +5.3 ps at FF from ``tri_data[44]`` to ``u_tri_in.word[44]``, +2.9 ps in
  flat timing, with 127 hold buffers on ``tri_data`` already.

Release 1.1 mends both by an ECO on release 1.0's routed top. ``rtl/``, the
testbench, the constraints and release 1.0's flow are unchanged, and ``make``
still rebuilds release 1.0's databases: the top's final DEF of run 015 has
the checksum that run 013's sign-off names (``65799b59...``). The figures
below come from run 015 (commit 466f736), the clean rebuild of release 1.1,
unless a line says otherwise.

The patch
---------

``eco/raster_ready.patch`` changes two modules of the top:

- ``vpmc_rast_fifo``: the fill count's next value is computed for ready high
  (a word is taken whenever one is stored) and for ready low (a word is taken
  only while the output register is empty), and ``out_ready`` chooses between
  them;
- ``vpmc_xbar``: each port's credit count is computed with and without a
  word leaving the port, and ``pop`` (``rast_valid & rast_ready``) chooses.

The precomputed values are ``(* keep *)`` wires, which end synthesis's sums
before the choice. No port, register or cycle-by-cycle behaviour changes:
the locked bench passes on the patched RTL without a change (sign-off
``bench``, 11 of 11 runs, and ``make bench-eco`` in CI), and the sign-off's
``equiv`` and ``rtl`` checks prove the ECO's final netlist equal to the new
synthesis and to the patched RTL.

The stage
---------

``make eco`` (part of ``make signoff``) runs on ``build/vpmc/final/vpmc.odb``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - Synthesis of the patched copy of the RTL, with release 1.0's script
       and constraints
     - ``tools/synth.tcl``
     - 12,593 cells
   * - Cones of the registers that the patch rewrites (``eco_registers``:
       the 12 fill-count and 16 credit-count bits), back to register outputs
       and ports, from the new netlist
     - ``flow/eco_cones.tcl``
     - 28 cones, 379 gates
   * - Copy into the released database: leaves joined by register and port
       name, a port behind its input and hold buffers; the registers' data
       pins moved to the new cones
     - ``flow/eco.tcl``
     - 379 gates
   * - Sweep of the gates that then drive nothing, back from the old data
       nets
     - ``flow/eco.tcl``
     - 131 gates, 163 nets
   * - Setup repair of the new gates, every released cell held
     - ``flow/eco.tcl``
     - 12 threshold swaps, no buffer
   * - Hold padding below 14 ps on release 1.0's sign-off parasitics, the
       new nets estimated
     - ``flow/eco.tcl``
     - 580 cells
   * - Placement around the locked released cells, fill, global and detailed
       routing of the touched nets
     - ``flow/eco.tcl``, ``flow/eco_route.tcl``
     - 1,762 nets, no router violation
   * - Second hold padding on the routed ECO's own extraction, and routing
     - ``flow/eco_hold.tcl``, ``flow/eco_route.tcl``
     - 4 cells, 10 nets
   * - Final database, netlist, parasitics, and the GDS with the
       partitions' layouts
     - ``flow/final.tcl``, ``flow/stream.py``
     - as in release 1.0

``signoff/vpmc_eco.toml`` holds the result to release 1.0's final DEF
(``[frozen]``: ports, pin shapes, pin order, outline, clock tree, and the
place of every cell). Its ``frozen`` check counted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - What
   * - ``cells_added``
     - 963
     - 379 cone gates and 584 hold cells
   * - ``cells_removed``
     - 131
     - the swept gates, each excepted by name; ``make eco`` checks the list
       against the ECO's reports and fails on a list that lacks one
   * - ``cells_resized``
     - 0
     - no released cell changed its master
   * - ``cells_moved``
     - 0
     - no released cell moved
   * - ``nets_rerouted``
     - 2,063
     - the nets of the new cells, the cones' leaves, and the nets whose pins
       were removed

Hold cells
----------

Every hold cell is a BUFx2 of the SLVT flavour, put in front of the pin
nearest the path's end that had 30 ps of setup room beyond the 35 ps floor.
Every path had that room at its endpoint, so each cell stands in front of
its endpoint's pin and was placed next to the endpoint's cell, then
legalized with the released cells locked.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Cells
   * - Scan links (``SI``) in ``u_xbar``
     - 459
   * - Scan links in ``u_tri_store``, ``u_dist``, ``u_regs``, the reset
       synchronizer and the power sequencer
     - 76
   * - ``u_tri_in.word`` (the ``tri_data`` inputs)
     - 28
   * - Address and enable pins of the triangle store's SRAMs
     - 11
   * - The raster FIFOs' fill counts (the new cones)
     - 6, of them 3 from the second pass
   * - ``u_apb_bridge.write_data``
     - 4

The scan links count because the top's hold goal holds in every mode, and
the functional constraints time the links as well.

Before and after
----------------

From ``runs/eco_paths.txt`` (``make eco-paths``), which times both paths on
the sign-off netlists and parasitics of release 1.0's top and of the ECO, in
the same build: at the top alone in OpenROAD on the sign-off's database,
flat in the layout tool as the flat check does.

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

The top's worst paths after the ECO are in run 015.

``make`` and the rebuilds
-------------------------

In run 013 the sub-makes of the top's sign-off and of the view read-back
synthesized and laid out both levels again with no input changed. The cause
is in the Makefile: it declared every target secondary (``.SECONDARY:`` with
no prerequisites). GNU make then takes files that only pattern rules name as
intermediate, and checks the prerequisites of such a file against the target
that needs it; the content stamps behind them hang on the phony ``FORCE``,
so the target is remade although every prerequisite is older
(``make --debug=why`` says 'due to: unknown reasons'). Which files count as
intermediate depends on the goals of the run, which is why ``make synth-part``
found nothing to do while the sub-make for ``gds-top views-part`` began at the
partition's synthesis. It was reproduced on a copy of run 013's build folder,
where a goal that needs the partition's typical and fast timing views started
at the partition's synthesis; with ``.NOTINTERMEDIATE:`` in its place, the
same goal and ``make gds-top views-part views`` started nothing. Sign-off runs
of the groups lock, design, placement, macros, grid, parasitics, structure,
crossings, size and timing were checked to change no file of the build folder
or the checkout. The fix (74accb9) changes no database.

After run 015, ``make gds-top views-part`` and ``make views-check`` on the
same build started no synthesis or layout stage; run 015 shows their logs.

What failed on the way
----------------------

- A digest of each crossbar register's cone, compared between release 1.0's
  synthesis and the patched one, marked 2,283 of 3,575 registers as changed
  even with drive strengths and buffers left out: synthesis restructures and
  resizes logic across the whole top. The ECO now names the registers that
  the patch rewrites, and the sign-off's equivalence check covers the rest.
- Without the kept wires, synthesis folded the choice back into the adders,
  with ``pop`` as a carry in: the ECO session read -109 ps on
  ``u_xbar.port_credits[14]``.
- The ports' leaves were first joined after the first buffer behind the
  port, one of the hold buffers of release 1.0: that net took the new gates'
  58 fF and a 444 ps slew, and twelve clock-gate enables behind it fell to
  -179 ps. Leaves now follow the input and hold buffers to the net that the
  released logic reads.
- The copied gates at synthesis's sizes missed by 23 ps from
  ``u_xbar.word_valid`` through the credit cone; the setup repair of the new
  gates alone mended that.
- A hold target of 12.5 ps gave +11.0 ps at sign-off, and one of 14 ps gave
  +10.4 ps, both on ``rast_ready[3]`` to the fill count: the session timed the
  new nets by estimate and read 14 ps there. The second pass on the routed
  ECO's own extraction gave +13.2 ps.
- The first whole sign-off of the ECO failed ``faults``: the design's faults
  damage ``rtl/``, and the ECO's bench reads the patched copy, which the
  fault's copy of the build did not remake. Each bench fault now builds it
  with ``make eco-rtl``.
- Timers differ on the hold of ``tri_data[44]``. With the same parasitics,
  the layout tool reads 6.3 ps at the top where the sign-off's OpenSTA reads
  5.4 ps; flat, OpenSTA reads -1.7 ps on release 1.0 where the layout tool's
  flat check reads +2.9 ps, since OpenSTA takes another register as the
  reference of the port budgets once the partitions' flops are in. The flat
  figures of this project are the layout tool's.
