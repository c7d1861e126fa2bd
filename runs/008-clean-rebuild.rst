008: clean rebuild and whole sign-off of both levels
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit fe5be33
with an empty build folder: synthesis, layout to GDS and views of the
partition, its whole sign-off, the same for the top, then the project's own
checks and the four-state benches on the final netlists. A first clean rebuild
of 8e88fdd gave the same sign-off verdicts and figures, but its top registers
left the partitions' clock window (313 sinks, up to a few ps), which fe5be33
mends by centring the window by measurement.

Verdicts::

  SIGNOFF PASS vpmc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL vpmc (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record
  FAIL  ir   drop/VDDP: 3.5981 % (at most 1.9), 25.2 mV at u_part2 (66.69, 45.177)
  FAIL  ir   drop/VSS: 5.5877 % (at most 1.9), 39.1 mV at u_part1 (239.76, 142.521)

With the two ir items in ``signoff/pending`` the top's verdict is open, not
signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS
     - +29.1 ps
     - +68.0 ps
   * - Hold slack, FF
     - +10.2 ps
     - +10.2 ps
   * - Clock latency, own registers
     - 198.5 ps
     - 341.4 ps
   * - Clock skew, own registers
     - 19.3 ps
     - 13.9 ps
   * - Static IR drop, worst rail
     - 0.39% (limit 0.5%)
     - 5.59% on VSS (limit 1.9%)
   * - Cells synthesized, placed
     - 22,621, 25,795
     - 12,513, 22,636
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Power, 16-way phase
     - 57.9 mW
     - 246.7 mW with the partitions

The project's checks on the same layout passed: flat clock insertion 378.8 ps
and skew 23.5 ps on clk, every partition budget and the remap loop's 11.7 ps
(``runs/clock_tree.txt``), flat setup +45.5 ps and hold +10.2 ps in every mode
and corner (``runs/flat_timing.txt``), utilization and channels
(``runs/floorplan.txt``), the SLVT share (``runs/slvt.txt``), and the
four-state reset and power benches on the final netlists with their damage
test. The scan trace of the top first stopped at 12 of the 16 partition chains,
where repair had strung more slew buffers between the clamps and ``scan_out``
than the trace crossed in one step; with the trace's limit raised (3ed391e) all
18 chains trace in stitched order, and the shift simulation passed in both
runs. The floorplan table also stopped, because a clean ``make signoff`` had
not run the plan check that it reads; with that prerequisite added (2b80ded)
the table and the scan trace were run again on the same layout and passed.

The IR drop is the one miss. The partitions' own grids drop 0.39%, so the rest
lies in the top's grid between the bumps and the partitions' M6 pins. M8
carries VSS, VDD and VDDP in turn across the die, so each rail meets the M7
straps over the partitions only every 54 um. That is the likely cause, and a
change of the top grid has not yet been run.
