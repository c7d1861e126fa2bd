025: queued batches on the raster ports, the bump array, and release 1.5
=========================================================================

Two faults of release 1.4 needed the top changed in both grades: a raster
port stayed idle for 4 cycles between two batches, and the bump map put
bumps 25 um apart where the requirements give a 50 um pitch. This run
records the mend of each, the layouts of the new tops, and the rebuild of
release 1.5 from an empty build folder on commit fa3f97d.

The idle port
-------------

With every ``rast_ready`` high, a port took 25 cycles for a batch of 21
words. The crossbar gave a port to a new viewport only once the previous
batch's last word had been captured in the top; the grant was then
registered, crossed into the partition, and the first word came back
through the partition's output flop, the clamps and the capture flop, so
the next header reached the FIFO 5 cycles after the last word. Credits
were sent only for free FIFO entries, one a cycle, so with the port ready
the FIFO held almost nothing to cover that round trip.

``eco/xbar_batch_overlap.patch`` lets each port hold a second granted batch
of another viewport behind the one that it carries. The queued viewport gets
one credit with its grant, and its header waits in its capture register.
The carried batch's header tells its length, so the top sends it no more
credits than its words, and the queued batch's further credits start one or
two cycles after the carried batch's last credit. The queued header enters
the FIFO in the cycle after the carried batch's last word.

``eco/multicast_rate_check.patch`` adds the check to the bench, as phase 3
of the workload run: 60 meshlets of 32 triangles over 32 vertices at mask
0xFFFF, held to 2.625 cycles a triangle plus the rate's 64 cycles, and no
port idle for more than 64 cycles with a batch waiting. Verilator runs of
``+test=workload``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4's RTL
     - With the queued batch
   * - Phase 3, cycles for 1,920 triangles (bound 5,104)
     - 6,050, fails
     - 5,094
   * - Phase 3, cycles a triangle
     - 3.151
     - 2.653
   * - Phase 3, idle cycles of ports 0 to 3 (limit 64)
     - 976 to 979
     - 20 to 23
   * - Phase 2, ``multicast_rate_pct``
     - 32.68
     - 39.39
   * - Phase 2, power window
     - 10,597.5 to 14,681.5 ns
     - 10,597.5 to 13,985.5 ns
   * - Phase 1, ``rate_pct``
     - 105.35
     - 105.35

The first layout of the new top at global routing (1.0 GHz, partitions'
model of the base layout) read setup +20.6 ps on the ports' free flags,
whose next value came from the 16-bit owner vectors after the allocator's
pick. Written from the pick's port vector instead, and with every credit
taken off the count a cycle after it is sent, the top read +33.6 ps, then
on the owners' credit counts through the header's length. Decoding only
the lengths of 3 and 4 words in the header's own cycle, which are the only
ones that the credits sent before it can reach, gave +39.9 ps. Decoding the
header once per port from the word that enters the FIFO, rather than per
viewport, cut the synthesized top from 3,775.9 to 3,646.6 um2 (release
1.4's: 3,524.1 um2).

What the queued batch does not mend
-----------------------------------

A review of the changed Batch transfer rules (*Design review*, Q1 to Q4)
found that batches shorter than 4 words still leave ports idle. The bench's
``short_batches`` run sends 200 meshlets of 1 to 4 triangles at mask
0xFFFF, so every viewport closes a batch of 3 or 4 words per meshlet, and
holds them to one word per cycle on each port:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cycles (bound 2,864)
     - Cycles a word on each port
   * - Release 1.4's
     - 6,017
     - 2.149
   * - With the queued batch
     - 3,286
     - 1.174
   * - Queued slot offered only when the owner lacks at most 4 credits
     - 5,617
     - 2.006

The allocator grants one batch a cycle, and four ports that carry batches
of 3 words need four grants every 3 cycles; and a port holds one queued
batch, whose slot opens only when the carried batch's last word is in, so
after a batch of 3 words the next can start a cycle late. Both need a deeper
queue and a second grant a cycle, which this release does not have. The
run stays a listed miss (``short_batch_rate``). The third row was a trial
against the review's case Q4, a batch queued behind a stalled port: it
halved the short batches' rate, so it was not kept.

The outline
-----------

Laid out at the starting utilization of 52% from the new netlist, the 1.0
GHz top's die grew from 306.45 to 309.15 um, which would move every east pin
and break the outline that the chip keeps for the unit. Every grade now
keeps release 1.1's spine of 39.69 um, and so its die and pins. The spine
starts at 53.8% (1.0 GHz) and 54.0% (1.1 GHz) in the plan check, against
52% within 1.5 points, a listed miss (``top_utilization``).

The bumps
---------

The old map placed each VDDP bump 25 um from a VSS bump and the VDD bumps
25 um off their rows: 51 bumps, with 56 pairs under the pitch. A 50 um array
holds 24 bumps on this die. The new map puts them on one array of 6 x 4,
centred on the die, with 4 VDD, 8 VDDP and 12 VSS bumps, and
``make bump-check`` holds it to the pitch in CI. Sign-off's drop analysis
feeds each partition's whole current into its M6 pins on its vertical
centre line, so each partition's VDDP and VSS take one bump in the column
11.5 um from that line and one 38.5 um away, in opposite rows. Each grid was
judged by sign-off's ``power`` and ``ir`` checks on a routed 1.0 GHz top
with release 1.4's activity:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VDDP
     - VSS
     - Where the loss lay
   * - Release 1.4, 51 bumps
     - 0.57%
     - 1.42%
     - 1.60%
     -
   * - M8 in stretches towards each pad, cut at the centre lines
     - 1.31%
     - 2.10%
     - 2.89%
     - The cut lay over the nearest M7 strap, so the current ran 2.5 um
       along the partitions' M6 pins, which lost 3,859 of 6,680 uW on VSS
   * - Both rails alternate within 2.7 um of each centre line
     - 1.31%
     - 1.59%
     - 1.33%
     - M6 at the line (1,467 uW on VDDP); M7 had changed where pdngen
       trimmed straps
   * - As above with M7 as before, and the partition's other rail on every
       fourth track under a pad (kept)
     - 1.23%
     - 1.59%
     - 1.60%
     - The pads' minority tracks took pick-up from the VSS pads

Only M8, M9 and their vias differ from release 1.4's grid; placement and
routing are the same. Grid, routing and DRC passed on the kept grid.

Hold at the 1.0 GHz top
-----------------------

The 1.0 GHz top carries release 1.1's goal of +10 ps of hold at FF, which
release 1.1 had met by its ECO's hold padding. The new top leaves its own
flow at +6.6 ps, so the crosstalk ECO pads the top's hold to 12 ps in that
grade (commit f672816). Its first round added 463 hold buffers; sign-off then
read +11.4 ps. The configuration of the layout before the ECO carries the
goal too, so that the shipped layout's inherits it, and fails it
(``vpmc:goals:hold_slack_ns`` in ``signoff/pending``).

The rebuild
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
f672816 with an empty build folder and 8 threads, in 80 minutes, and exited
2. The partitions' four final DEFs have release 1.4's checksums (c6dcc45d,
eb1d9996, 06cd9c55, ce587a2b). Sign-off's verdicts::

  SIGNOFF PASS vpmc_part: 28 passed
  SIGNOFF PASS vpmc_part_si: 29 passed
  SIGNOFF FAIL vpmc (not signed off): 30 passed; failed: goals
          fail hold_slack_ns: 0.006634 (at least 0.01)
  SIGNOFF PASS vpmc_si: 31 passed
  SIGNOFF PASS vpmc_part_1100mhz: 28 passed
  SIGNOFF PASS vpmc_part_1100mhz_si: 29 passed
  SIGNOFF PASS vpmc_1100mhz: 31 passed
  SIGNOFF PASS vpmc_1100mhz_si: 31 passed

The power and drop of the new activity, the bumps of the array and the
grid above:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VDDP
     - VSS
   * - Partition, 1.0 GHz
     - 58.31 mW (57.93 in run 024)
     -
     - 0.39%
     - 0.37%
   * - Top, 1.0 GHz
     - 248.54 mW (246.21)
     - 1.45%
     - 1.60%
     - 1.61%
   * - Partition, 1.1 GHz
     - 63.83 mW (63.41)
     -
     - 0.42%
     - 0.40%
   * - Top, 1.1 GHz
     - 272.06 mW (269.42)
     - 1.83%
     - 1.75%
     - 1.76%

The project's checks that failed, each a listed miss or mended below:

- ``make clock-check`` at 1.0 GHz: eight top registers up to 0.4 ps outside
  the partitions' clock window of 312.7 to 335.8 ps (``clock_window``). The
  trim keeps the window's middle within 2 ps of the top's registers; the
  1.1 GHz grade keeps it within 1 ps and has none outside.
- The plan check of the top in both grades: starting utilization 53.8% and
  54.0% (``top_utilization``).
- ``make tb-short-batches``: 3,286 cycles against 2,864
  (``short_batch_rate``).
- ``make crosstalk-bound`` at 1.1 GHz: setup at the top -3.14 ps in
  ``func``, from ``u_xbar.g_port[2].u_fifo.out_data[24]`` to
  ``rast_data[152]``.

Every other check passed: the scan shift, flat timing, the SLVT share, the
model check (but for the ``tool:`` row, now 34.57 and 38.05 ps), the
crosstalk bound at 1.0 GHz (setup +4.15 and +21.83 ps, hold +7.51 and
+12.00 ps at the partition and the top), the four-state reset and power-down
benches on the final netlists, the read-back of the hand-off views and the
power-intent check, with every damage test.

The crosstalk bound at the 1.1 GHz top
--------------------------------------

The ECO had read the failing path at +18.6 ps under the bound on the top
alone, and so left it alone. Alone, an output port's budget counts from its
reference register's late clock arrival, with no common-path credit, the
reading of the ``output_budget_reference`` row, which flat timing does not
share. Commit 3a358f7 gives paths to the top's output ports the 30 ps setup
target that paths into a partition already had. On the same build, the
1.1 GHz grade's top ECO, its sign-off and its checks ran again:

::

  SIGNOFF PASS vpmc_1100mhz_si: 31 passed
  crosstalk: func slow top worst setup 18.80 ps, 44.79 ps with coupling counted once
  crosstalk: pass

The ECO's first round upsized one driver and resized one cell more than in
the first pass. Setup at SS stays +44.8 ps and hold at FF +8.3 ps; under the
bound the top's worst setup is now +18.80 ps and the worst of both levels
+4.46 ps, the partition's. Every other check of the grade gave the first
pass's result, the plan check's miss included.

The 1.0 GHz top's ECO ran again too and gave the same DEF (sha256 a5ce4c79), so its
sign-off and checks stand.

Not run
-------

``signoff run --release`` was not run on this build. The 1.0 GHz grade's
clock window was not trimmed again, and the short batches need a deeper queue
and a second grant a cycle, which this release does not have.
