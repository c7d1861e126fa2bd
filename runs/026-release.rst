026: headers fetched ahead of the ports, and release 1.6
========================================================

Release 1.5 left the raster ports idle between batches of 3 and 4 words:
the bench's ``short_batches`` run took 3,286 cycles where one word per cycle
on each port needs 2,864. This run records the new raster allocator that
mends it, and the rebuild of release 1.6 from an empty build folder on
commit 9bedcae.

The cause
---------

Release 1.5's allocator granted one batch a cycle, and each port held one
batch queued behind the one it carried. Four ports that carry 3-word
batches need four batches every 3 cycles, and the queued slot opened only
once the carried batch's last word was in, after which the next header
needed 4 cycles. The credits before a header could not be sent by length,
because the top learnt a batch's length only from its header.

The new allocator
-----------------

``eco/xbar_batch_overlap.patch`` now fetches every closed batch's header as
soon as its viewport requests, with the grant and one credit, whatever the
ports do. The header waits in the viewport's capture register, and its
length is known before a port takes the batch. Each port gives one slot a
cycle to the batch it carries, the header's slot first and a credit for
each further word. A word reaches the top 4 cycles after its slot, in the
cycle in which the slot reaches the FIFO, so the words of two batches
follow one another without a gap. Two picks a cycle assign the batches,
one for ports 0 and 1 and one for ports 2 and 3.

Each step was judged on the bench's Verilator runs of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Allocator
     - ``short_batches`` (bound 2,864)
     - Phase 3 (bound 5,104)
     - ``rate_pct``
     - Synthesized top
   * - Release 1.5's queued batch
     - 3,286
     - 5,094
     - 105.35
     - 3,646.6 um2
   * - Fetch ahead, each pair's lower port first
     - 3,074
     - 
     - 
     - 
   * - The pair's port with fewer batches first
     - 3,000
     - 
     - 
     - 
   * - A header assigned in the cycle in which it arrives
     - 2,824
     - 5,096
     - 101.59
     - 3,711.5 um2
   * - A vacant port taken with the fetch (shipped)
     - 2,824
     - 5,095
     - 105.15
     - 3,810.6 um2

The first two rows left ports 1 and 3 idle for 275 to 421 cycles. Each
viewport has one batch in flight, and its turn from one assignment to the
next took 13 cycles with a batch of 3 words and 14 with 4, so 16 viewports
with batches of 3.5 words on average gave the ports at most 4 words a
cycle, with no margin. Assigning a header in the cycle in which it arrives, rather than
from a register a cycle later, took a cycle off that loop and met the
bound.

The rate figure of the workload's first phase then fell from 105.35 to
101.59. Its ports are not busy, and each batch's words now started 9
cycles after its fetch, where release 1.5's speculative credits started
them 5 cycles after the grant, so the ping-pong slots in the partitions
stayed full longer and held up the input. A batch that finds a port vacant
now goes to it with the fetch: the fetch's credit is the port's header
slot, and two more credits follow at once, since every batch has at least
one vertex word and one triangle word. That brought the rate back to
105.15 and kept the short batches at 2,824 cycles, for 99 um2 of logic.

The bench's other runs (``random`` with seeds 1 to 12, ``resets``,
``power``, ``apb``, ``review``) passed on each row that was kept, and
sign-off's bench, coverage and mutants passed at the top
(``make bench-top``, 623 s for the mutants). The ``short_batches`` run now
joins sign-off's bench in both grades.

A review of the changed plan (*Design review*, R1 to R4) found one limit
that the allocator cannot mend: a viewport has one batch in flight, so a
viewport alone on a port with batches of 3 words sends one every 7 cycles
at best. The other three cases corrected the plan's text: the port lock
lasts until the last word has moved on the port, which the RTL already
counted, the second pick assigns nothing when both picks meet, and the
interface lists the cases in which a port falls idle.

The layouts and the rebuild
---------------------------

``make signoff`` ran on a fresh clone of commit 9bedcae with an empty build
folder and 8 threads. Its first pass ran without ``--record``, so the
partitions failed only ``record`` on the bench's new figures, and the tops
failed ``record`` and ``levels``, which reads the partition's verdict. The
sign-off runs were then made again on the same build with ``--record``, the
shipped configurations first, and the project's checks ran on the shipped
layouts. The partitions' layouts are release 1.4's. Sign-off's verdicts::

  SIGNOFF PASS vpmc_part: 28 passed
  SIGNOFF PASS vpmc_part_si: 29 passed
  SIGNOFF PASS vpmc_si: 31 passed
  SIGNOFF PASS vpmc_part_1100mhz: 28 passed
  SIGNOFF PASS vpmc_part_1100mhz_si: 29 passed
  SIGNOFF PASS vpmc_1100mhz_si: 31 passed
  SIGNOFF PASS vpmc_1100mhz: 31 passed
  SIGNOFF OPEN vpmc (not signed off): 30 passed; open: goals
          hold_slack_ns: 0.008505 (at least 0.01), listed in signoff/pending

The tops before their crosstalk ECO were signed off last, beside the
project's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 025
     - 1.0 GHz, run 026
     - 1.1 GHz, run 025
     - 1.1 GHz, run 026
   * - Top setup at SS, shipped
     - +93.7 ps
     - +47.7 ps
     - +44.8 ps
     - +44.2 ps
   * - Top hold at FF, shipped
     - +11.4 ps
     - +11.6 ps
     - +8.3 ps
     - +8.8 ps
   * - Top before the ECO, setup and hold
     - 
     - +47.5 ps, +8.5 ps
     - 
     - +33.3 ps, +8.8 ps
   * - Synthesized top cells
     - 13,457
     - 14,882
     - 13,611
     - 14,949
   * - Starting utilization of the spine
     - 53.8%
     - 56.0%
     - 54.0%
     - 56.0%
   * - Static drop of the top, VDD, VDDP, VSS
     - 1.45%, 1.60%, 1.61%
     - 1.15%, 1.60%, 1.61%
     - 1.83%, 1.75%, 1.76%
     - 1.61%, 1.75%, 1.76%
   * - Power, 16-way phase
     - 248.5 mW
     - 248.8 mW
     - 272.1 mW
     - 272.4 mW
   * - Crosstalk bound, setup and hold
     - +4.15 ps, +7.51 ps
     - +4.15 ps, +7.51 ps
     - +4.46 ps, +4.08 ps
     - +4.46 ps, +4.51 ps

The project's checks passed on both grades but two listed misses: the
plan check reads 56.0% at the spine, and in the 1.0 GHz grade the clock
check finds ten top registers up to 0.6 ps outside the partitions' window
of 320.4 to 343.3 ps. The trim to within 1 ps did not mend that, since the
top's registers spread over about as much as the window. Scan shift, flat timing, the model check,
the crosstalk bound, the SLVT share, the four-state netlist runs (RESET PASS,
POWER PASS), the read-back of the views and the power intent passed.

Not run
-------

``signoff run --release`` was not run. The damage tests of the checks were
not run again in this pass, and neither were the power table of both
grades and the table of sign-off figures before and after the repair
(``make power-table``, ``make si-table``).
