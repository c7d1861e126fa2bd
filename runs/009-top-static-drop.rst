009: the top's static drop
==========================

The clean rebuild of run 008 left the top failing on its static drop alone::

  fail drop/VDDP: 3.5981 % (at most 1.9), 25.2 mV at u_part2 (66.69, 45.177)
  fail drop/VSS: 5.5877 % (at most 1.9), 39.1 mV at u_part1 (239.76, 142.521)

The workload's power is 246.7 mW, of which each partition counts the 57.9 mW
of its own run. The currents of that run's drop analysis lay mostly in M8 and
M9, whose straps were 1.6 um wide, M8 carrying the three rails in turn every
18 um. Three changes followed, each judged by a whole run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Grid and bumps
     - VDD
     - VDDP
     - VSS
     - Verdict
   * - fe5be33
     - M8 and M9 straps 1.6 um wide; VSS bumps offset half a pitch in both
       directions, 18 of them
     - 0.58%
     - 3.60%
     - 5.59%
     - FAIL
   * - a16ddde
     - M8 and M9 straps 1.8 um wide at 1.0 um spacing; VSS bumps in the VDDP
       rows, half a pitch nearer the spine, 24 of them
     - pass
     - 1.96%
     - 2.67%
     - OPEN
   * - 8ff3e00 without the bump move
     - over the partitions, M7 straps every 2.7 um and M8 with VDDP and VSS
       alone
     - 0.54%
     - 1.35%
     - 1.98%
     - FAIL (a pending row left under a passing item)
   * - 8ff3e00
     - bump columns from the die edge
     - 0.54%
     - 1.63%
     - 1.86%
     - see below

With centred bump columns, the third VSS column of each half stood in the
spine, and the partitions' ground dropped half as much again as their rail.
The columns now start just inside the die edge, so all three columns of both
rails stand over each partition. That costs VDDP 0.28 points, whose first
column now stands at the die edge, and gains VSS 0.12 points::

  PASS  ir           3 of 3 items passed, 660 s
  VDD.log:Percentage drop  : 0.54 %
  VDDP.log:Percentage drop  : 1.63 %
  VSS.log:Percentage drop  : 1.86 %

VSS passes with 0.04 points to spare. The next step, if a change of the
partitions' power takes that margin, is a ground-heavy M8 over the partitions
(VSS on two straps in three). A drop analysis in the layout tool, with the
sign-off command's layer resistances, put that at a fifth less drop on VSS and
half as much again on VDDP, so it needs a denser VDDP elsewhere too.

The run on 8ff3e00 then gave ``SIGNOFF PASS vpmc`` with 30 checks passed,
setup +63.4 ps at SS, hold +11.3 ps at FF, 246.6 mW and no routing or DRC
marker, and the partition's last whole run, a pass on the same GDS and RTL,
stood for its level.
The project's checks on the same layout passed too: flat clk insertion
372.1 ps and skew 23.9 ps, the top's registers inside the partitions' window
(331.6 to 354.3 ps), flat setup +45.5 ps and hold +10.2 ps in every mode and
corner, every scan chain, and 3.5% SLVT over the whole unit.

The limit is 1.9% on each rail at the top, at the workload's power. That power
counts each register file at its Liberty power of 5.4 mW plus the estimate of
the integration notes, so the drop figures are estimates, and they rest on
more macro power than the notes' estimates alone would give.
