017: flat timing against sign-off's timer
=========================================

In run 015 the flat timing check read the worst ``poff`` path at SS at
+26.2 ps, where the top's sign-off reads +62.6 ps and OpenSTA on the top
alone +89.2 ps for the same path. The path starts at
``u_xbar.word_valid[15]`` and runs through the ECO's credit-count cone. The
flat run timed its first three gates at 152.1, 91.8 and 88.8 ps, sign-off at
113.6, 78.2 and 78.4 ps. At 909 ps the flat run decides the paths across the
partition boundaries, so the difference had to be explained.

Cause
-----

Both runs were taken apart on run 015's layout (``vpmc_eco``, ``poff``, SS,
rising edge), net by net:

.. list-table::
   :header-rows: 1

   * - Stage
     - Table delay, flat / sign-off
     - Added by the flat run
     - With wire and derate, flat / sign-off
   * - ``eco_cell_124`` OA332x1, C2 to Y
     - 103.867 / 103.861 ps
     - 36.683 ps
     - 152.1 / 113.6 ps
   * - ``eco_cell_123`` AND5x1, A to Y
     - 74.812 / 73.994 ps
     - 12.205 ps
     - 91.8 / 78.2 ps
   * - ``eco_cell_122`` AND4x1, A to Y
     - 74.236 / 73.808 ps
     - 9.442 ps
     - 88.8 / 78.4 ps

The parasitics agree: every net of the path comes from the sign-off's SPEF in
both runs, with the same pin and wire capacitance and the same reduced pi
model. The flat run reads the partitions' SPEF once for each instance with
``-path`` and reports no driven net without parasitics. Each run loads the SS
libraries alone, and both apply the late derate of 1.05 from the ``poff``
constraints. The register's own output stage agrees within 0.1 ps (181.5 ps
with its wire).

The difference is a term of the layout tool's timer, which adds a delay where
it takes several inputs of a gate to switch together. The delay calculator's
report for the first gate reads::

  Table value = 103.867
  Delay = 103.867
  ...
  Inputs that switch together: delay 36.683, slew 2.430

Neither the Liberty tables nor the sign-off timer have such a term. OpenSTA
on the same flat netlists, parasitics and constraints reads 109.05, 77.69 and
77.50 ps and +89.16 ps on the path, as sign-off does. In ``func`` the flat run
had already read +89.04 ps on this path, since the tool did not count these
three gates there.

Fix
---

The flat checks now turn the term off (the tool's settings are in ``tools/``,
and ``scripts/flat_design.tcl`` and the flat view of ``scripts/eco_paths.tcl``
read them). On run 015's layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup before
     - Flat setup after
     - Sign-off
   * - ``func``, SS
     - +45.5 ps
     - +48.6 ps
     - +48.7 ps on the same endpoints (partition)
   * - ``poff``, SS
     - +26.2 ps
     - +62.5 ps
     - +62.6 ps (top)
   * - ``shift``, SS
     - +292.9 ps
     - +301.3 ps
     - +301.4 ps (top)

Flat hold did not change (+10.2 ps at FF). The path from
``u_xbar.word_valid[15]`` now reads +89.04 ps flat against +89.16 ps at
sign-off. The layout flow's own repair still runs with the term, which can
only make it repair more than needed.

Agreement on the worst paths
----------------------------

The worst ten setup and hold paths of ``func`` at SS and FF of the flat run
were timed again at the top alone, as sign-off times them (its database, the
partition's timing view, the SPEF read after the constraints). The difference
is flat minus sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Inside the top
     - -0.01 to -0.11
     - -1.08 to +0.07
     - -0.97 to -23.18
     - -2.59 to -2.60
   * - Across the partition pins
     - -17.3 to -20.6
     - -3.72 to +0.15
     - -8.1 to -9.5
     - -0.92 to +0.81

Register-to-register paths inside the top agree within 0.1 ps. Two other
causes remain, neither of them the timer term:

- Port delays count from the register nearest the clock's mean arrival. Flat,
  the partitions' flops join that mean, so another register is taken: for
  ``pwr_off_ack`` at FF a partition flop at 188.3 ps in place of a top flop at
  217.5 ps. The data arrival is the same, and the output ports read up to
  23 ps less flat.
- The partition's timing view is written without derates, so that the top
  applies its own. The top's derate scales the view's delay arcs but not its
  setup checks, so the top alone reads setup into a partition input about
  17 ps better than flat timing does. For ``scan_in[15]`` into ``u_part3``
  the view's setup is -7.3 ps, where the flat path inside the partition takes
  +9.5 ps, and the 5% derates on that path (166.4 ps of data, 168.2 ps of
  clock) account for the difference.

On the paths across the partition boundary the flat figure is therefore the
one that counts, and ``make signoff`` runs the flat check on every grade.
The comparison for the 1.1 GHz grade is in run 018.
