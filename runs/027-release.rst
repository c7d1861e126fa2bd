027: counted credits, a viewport's batches run on, and release 1.7
==================================================================

Release 1.6 left three faults in the raster allocator. At fourfold
multicast one port could get no batch while another carried two viewports'
batches back to back, so workload phase 3's meshlets at mask 0x2222 took
2,341 cycles where their input needs 2,044. A viewport's next batch on its
own port waited 4 cycles, so one viewport with one-triangle meshlets took
2,114 cycles where its port needs 964. And the allocator had raised the
spine's starting utilization to 56.0% against 52% within 1.5. This run
records the change that mends all three, in the partition and in the top,
and the rebuild of release 1.7 on one build folder.

The causes
----------

Each of release 1.6's two picks assigned only to its own pair of ports, and
a viewport whose header had arrived went at once to the pair's port with
fewer batches, even when that port carried a batch and a port of the other
pair carried none. When both picks chose the same viewport, the second
assigned nothing. With a repeating mask the picks fell the same way in every
meshlet.

A viewport's next header could be fetched only once its grant had fallen,
and the grant fell only once the last word had arrived. The partition then
had to see the grant low before it started its next batch, and the header
needed 4 cycles to come back. A top that keeps the grant up cannot tell from
release 1.6's ``bat_req`` level whether a further batch has closed, because
the level still counts the batch in flight for 3 to 4 cycles after its last
credit, and a batch can be as short as 3 words.

Release 1.6's allocator held each viewport's header in a 64-bit capture
register and added queues, counts and two pick trees to release 1.4's
logic, on release 1.1's spine: 3,810.6 um2 synthesized with 4,602 flops.

The change
----------

``eco/part_batch_stream.patch`` makes each viewport announce every batch
that closes with one ``bat_req`` pulse, and move to its next closed batch's
header in the cycle of a batch's last word. ``eco/xbar_batch_overlap.patch``
replaces the allocator. The top counts each viewport's announced batches and
the credits that it may still send, a started batch at its least length of 3
words until its header has passed, so every credit meets a word and a port
can run from one batch into the next before the first one's length is known.
Two picks a cycle assign waiting batches to any port that wants one, vacant
ports first and then by the slots left, and a port wants one only when its
current batch's length is known and near its end. The words go from the
clamped partition outputs straight into the FIFOs, so the top keeps only 29
bits of each fetched header, and the FIFO holds 4 words and its output
register, which the shorter loop from slot to write allows.

``eco/port_gap_check.patch`` adds the bench's ``fourfold`` and
``single_viewport`` runs, which fail on release 1.6's allocator (fourfold
passes of 2,023 to 2,341 cycles against 2,044; one viewport 2,114 against
964 and 3,923 against 2,764; short strips at two or four viewports 1,715 to
1,720 against 764).

Each step was judged on the bench's Verilator runs of the patched RTL and,
for its size, on synthesis and the plan check at the floorplan:

.. list-table::
   :header-rows: 1

   * - Allocator
     - ``short_batches`` (bound 2,864)
     - ``fourfold``, worst (2,044)
     - One viewport, one triangle (964)
     - Synthesized top, 1.0 GHz
     - Spine at the floorplan
   * - Release 1.6
     - 2,824
     - 2,341
     - 2,114
     - 3,810.6 um2
     - 56.0%
   * - Counted credits, vacant ports first, then the lower port
     - 2,884 (port 3 idle 149 cycles)
     - 2,018
     - 916
     - 3,766.5 um2
     - 
   * - Ports ranked by the slots left, ties going round
     - 2,850
     - 2,019
     - 916
     - 3,888.0 um2 (61 ps short)
     - 56.6%
   * - Picks registered, a vacant port taking its assignment at once
     - 2,841
     - 2,019
     - 918
     - 3,845.3 um2
     - 
   * - Words straight from the partition outputs, FIFO of 4 and the output register
     - 2,843
     - 2,019
     - 917
     - 3,696.9 um2
     - 53.3%
   * - The pointer from the first pick, shorter picks (shipped)
     - 2,844
     - 2,019
     - 917
     - 3,686.6 um2
     - 53.1%

The first allocator ranked tied ports by number, so ports 2 and 3 lost the
picks, and a port whose batch had started before its header came back
counted it as nearly done. Ranking by the slots left, taking held headers
before fetches and not running into a viewport's next batch while a waiting
header may go to the port brought the short batches under the bound. Its
picks ran from the pick pointer through the ranking, the lock masks and the
pick trees into the port state, 61 ps over the clock, and synthesis paid
for that in area. Registering the picks took them off the slot logic. A
header assigned from the register then reached a vacant port a cycle later,
and the first registered version left ports idle at 2,968 cycles, because
the first pick preferred the viewport bound to its port, which had just left
it and whose header was still on its way; it now does so only when the two
picks meet. The 1,024 capture flops and one FIFO entry a port went with the
shorter path from slot to FIFO, which brought the spine to 53.3%.

The other runs of the bench (``random`` with seeds 1 to 3, ``resets``,
``power``, ``apb``, ``review``, ``workload``) passed at every step. On the
shipped version, sign-off's bench, coverage and mutants passed at the top
(685 s for the mutants), and the four-state reset and power benches passed on
the patched RTL (RESET PASS, POWER PASS), which ``make tb-reset tb-power``
read from commit f51207f on, where they had read ``rtl/`` as frozen. Three
mutants survive: bit 6 of a local index and the write queue's reset, as
before, and the grant term of the top's fetch, which no input reaches,
because no batch is announced while the clamps are closed.

A review of the changed plan (*Design review*, R5 to R10) found that the
plan's drain condition still asked for no grant held, which the RTL no
longer used but the text did, that a batch of unknown length must not make
its port want another, that "vacant" needed a definition, that the two picks
could meet although the first had a bound viewport, and that the idle cases
and the integration notes were stale. The RTL took the pick change; the
rest was text.

The layouts and the sign-off
----------------------------

Both levels of both grades were laid out again in one build folder, which
this run started empty, at 8 threads: the partitions from the patched RTL,
their crosstalk ECO, the tops against the repaired partitions and the tops'
ECO. The sign-off runs were made with ``--record``.

The 1.0 GHz partition's ECO failed sign-off's ``frozen`` check at first: an
inverter upsized in its third round pushed a clock buffer beside it one site
along (``clkbuf_4_9__f_clk``, 96.120 to 96.174 um). The ECO now locks the
cells that it holds from the start of each round (commit 201bd46), and the
inverter moved instead. Both grades' partition ECOs and everything after
them were run again on that script; the partitions' own sign-off runs stood.
Sign-off's verdicts::

  SIGNOFF PASS vpmc_part: 28 passed
  SIGNOFF PASS vpmc_part_si: 29 passed
  SIGNOFF OPEN vpmc (not signed off): 30 passed; open: goals
          hold_slack_ns: 0.004311 (at least 0.01), listed in signoff/pending
  SIGNOFF PASS vpmc_si: 31 passed
  SIGNOFF PASS vpmc_part_1100mhz: 28 passed
  SIGNOFF PASS vpmc_part_1100mhz_si: 29 passed
  SIGNOFF PASS vpmc_1100mhz: 31 passed
  SIGNOFF PASS vpmc_1100mhz_si: 31 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 026
     - 1.0 GHz, run 027
     - 1.1 GHz, run 026
     - 1.1 GHz, run 027
   * - Partition setup and hold, shipped
     - +29.0 ps, +10.2 ps
     - +25.5 ps, +10.8 ps
     - +36.1 ps, +8.6 ps
     - +22.5 ps, +9.4 ps
   * - Top setup and hold, shipped
     - +47.7 ps, +11.6 ps
     - +49.1 ps, +12.0 ps
     - +44.2 ps, +8.8 ps
     - +33.2 ps, +9.4 ps
   * - Top before the ECO, setup and hold
     - +47.5 ps, +8.5 ps
     - +39.5 ps, +4.3 ps
     - +33.3 ps, +8.8 ps
     - +27.7 ps, +9.2 ps
   * - Synthesized top cells and flops
     - 14,882
     - 16,026, 3,223
     - 14,949
     - 16,099, 3,223
   * - Starting utilization of the spine
     - 56.0%
     - 53.1%
     - 56.0%
     - 53.3%
   * - Static drop of the top, VDD, VDDP, VSS
     - 1.15%, 1.60%, 1.61%
     - 1.14%, 1.61%, 1.61%
     - 1.61%, 1.75%, 1.76%
     - 1.11%, 1.76%, 1.77%
   * - Power, 16-way phase
     - 248.8 mW
     - 248.7 mW
     - 272.4 mW
     - 272.9 mW
   * - Crosstalk bound, setup and hold
     - +4.15 ps, +7.51 ps
     - -39.60 ps, +6.79 ps
     - +4.46 ps, +4.51 ps
     - -59.16 ps, +4.83 ps

New misses
----------

The project's checks on the shipped layouts found four misses that release
1.6 did not have, each listed in ``signoff/pending``:

- The crosstalk bound fails on the paths from the partitions' ``bat_data``
  output flops into the top's raster FIFOs: -39.60 ps at 1.0 GHz (``u_part0``
  ``bat_data[31]`` to ``u_xbar.g_port[3].u_fifo.out_data[31]``) and -59.16 ps
  at 1.1 GHz. These paths now run from the partition edges to the FIFOs at
  the spine's south end within one cycle, where release 1.6 captured each
  word at the partition edge, and the doubled coupling of that route moves
  them by 88 to 92 ps. The top's ECO timed them on the partition's model and
  did not see it.
- The model check reads the same paths up to 5.02 ps (1.0 GHz) and 7.83 ps
  (1.1 GHz) better on the top alone than flat, against 2 ps.
- In the 1.0 GHz netlists' four-state power-down run, ``scan_out[16]`` is
  unknown in functional mode: the scan stitch, which orders a chain by
  location, ended the top's chain 16 on a raster FIFO entry
  (``u_xbar.g_port[3].u_fifo.g_slot[3].word[33]``), which has no reset.
  The reset run passes; the 1.1 GHz netlists pass both.
- In the 1.1 GHz top, the clock tree reaches the partitions' clk pins from
  two leaf buffers, 27.8 ps apart against 10 ps.

The 1.0 GHz top's registers stay up to 0.4 ps outside the partitions'
window (26 registers), as listed since run 025. Scan shift through every
chain, flat timing in every mode and corner, the SLVT share, the plan check,
the read-back of the views, the four-state reset runs and the power intent
passed in both grades.

Not run
-------

``signoff run --release`` was not run, and neither were the power table of
both grades and the table of sign-off figures before and after the repair
(``make power-table``, ``make si-table``). ``make signoff`` was not run as
one whole pass: the partitions' first sign-off runs were kept, and the rest
ran as its steps after the ECO's fix. The bench's random runs were not run
beyond seeds 1 to 3.
