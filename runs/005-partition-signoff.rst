005: partition sign-off
=======================

The routed partition of run 004 went through three whole sign-off runs. The
first failed four checks::

  FAIL  equiv   4 of 274 outputs differ from the synthesised netlist: scan_out[0], ...
  FAIL  rtl     7302 of 7302 registers' next states differ from the RTL: ...
  FAIL  ir      drop/VDD: 1.4009 % (at most 0.5), 9.81 mV at g_viewport[1].u_batch.u_triangles.u_macro
  ERROR record  runs/signoff.csv has no row for vpmc_part

The equivalence and RTL checks compared the scan that the layout adds. The
configuration now lists it under ``[[inserted]]``, holding ``scan_en`` and
``test_mode`` at 0 and leaving the scan ports out of the comparison.

The drop sat at the batch macros. Each register file took its supply only
where the core's M5 straps, one pair every 5.4 um, crossed its M4 supply
pins, a few vias for 7 to 8 mW (the Liberty's own macro power and the
estimate are added). A macro grid of M5 straps every 1.08 um over each macro,
joined to the M4 pins and to the M6 straps, cut the macros' drop to 2.6 mV.
The second run then failed on standard cells alone::

  FAIL  ir      drop/VDD: 0.78414 % (at most 0.5), 5.49 mV at clkbuf_leaf_43_clk (97.308, 75.87)
  FAIL  ir      drop/VSS: 0.779 % (at most 0.5), 5.45 mV at clkbuf_leaf_30_clk (55.89, 16.74)

Both places lie at a row end beside a macro's keep-out. The core strap that
falls into the keep-out has no rails under it, so those rows were fed over up
to 5 um of 18 nm rail from the next strap. The core's M5 straps now stand
every 2.7 um, twice as dense as the M6 straps, which takes about 14% of the
M5 tracks in place of 7%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2: macro grid
     - Run 3: M5 every 2.7 um
   * - IR drop VDD
     - 1.40%
     - 0.78%
     - 0.39%
   * - IR drop VSS
     - 1.43%
     - 0.78%
     - 0.37%
   * - Setup slack, SS, ps
     - +28.4
     - +32.0
     - +29.1
   * - Hold slack, FF, ps
     - +9.8
     - +9.9
     - +10.2
   * - Routing violations
     - 0
     - 0
     - 0
   * - Cell area, um2
     - 4,778
     - 4,768
     - 4,778
   * - Verdict
     - FAIL
     - FAIL (ir)
     - PASS

The third run gave ``SIGNOFF PASS vpmc_part`` with 27 checks passed,
utilization 57.7%, power 57.9 mW on the workload's 16-way phase (53.3 mW of it
in the register files), the worst port register 5.3 ps from the mean clock
arrival and the worst clock-pin slew 31 ps at TT. Its figures are recorded in
``runs/signoff.csv``.

The drop and power rest on the register files' typical-only models and on
the estimates, so they are estimates too. The partition is timed by typical
views of its register files with a 10% derate. Not judged here: the flat
insertion, skew and timing through the top, which the project's own scripts
measure once the top is routed.
