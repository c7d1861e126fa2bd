Design review
=============

The design was reviewed before any design work, from the requirements and the
architecture plan alone. Three readings each hunted one kind of failure:
ordinary operation (O), limits, errors and mode changes (L), and budgets (B).
Each case was worked step by step through the plan, and a finding was kept only
with a failing case that shows it. A second reading of the revised design found
four more cases (S). Every fix below is in *Specification of the viewport-array
multicast unit* and *Interface of the viewport-array multicast unit*.

The testbench runs are named by their plusargs (``+test=workload``,
``+test=random`` with seeds, ``+test=resets``, ``+test=power``, ``+test=apb``
and ``+test=review``). Each entry says whether it passes, on commit 49f4e60
for the bench runs and in the named run for the layout. An entry marked planned
has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, L1
     - The last triangle of meshlet A selects only partition 0, or is dropped
       for an empty mask. Partition 1 keeps viewport 4's batch open, and meshlet
       B's vertices 0 to 2 hit A's valid bits and reuse A's local indices.
       ``part_idle`` stays low, so a power-down never completes
     - high
     - Every meshlet end reaches all four partitions, as an end-only entry where
       needed, and a dropped last triangle keeps its flag. The top sends the
       meshlet sequence number with each entry
     - ``+test=review``, with a last triangle for one partition only, one
       dropped by a zero mask and one by a disabled viewport, each followed by
       a meshlet that reuses the same indices (passes)
   * - O2
     - A meshlet-end close clears viewport 0 at the end of cycle c, while the
       next meshlet's second triangle reads ``valid[10]`` = 1 in P1 in cycle c.
       Corrected only for the triangle ahead, it uses the old index 27
     - high
     - P2 corrects the valid bits read in P1 by every set and close not yet in
       the flops, in age order, over the window that *Partition
       microarchitecture* states
     - ``+test=review``, with back-to-back meshlets that reuse indices and reuse
       right after a 32-triangle close, checked against the reference model
       (passes)
   * - O3, L5
     - A triangle with three new vertices in three remap words, (0, 2, 4), held
       P2 for two more cycles and reached its batch macro in cycle 6 or 7, past
       the 5-cycle bound
     - medium
     - The triangle leaves P2 after one cycle with its record and first remap
       word. Further words drain from a write buffer while the next triangle
       waits in P2 and is forwarded from it
     - Latency assertion of 5 cycles in every run, and ``+test=review`` with
       (0, 2, 4) as the first triangle of a batch (passes)
   * - O4
     - Credits were kept per viewport against a FIFO per port. Viewport 0's
       next batch on port 1 ends before its previous batch's last word leaves a
       stalled port 0, and port 0 regranted to viewport 5 overflows its FIFO
     - medium
     - Credits are kept per port. A viewport's next batch goes to another port
       only after its previous last word has left, unless it follows on the
       same port. The raster FIFOs hold 8 words (5 from release 1.7, with a
       pass-through into the output register)
     - ``+test=review``, with ``rast_ready`` low on one port during a last word
       while the same viewport's next batch is closed, an order check per
       viewport and a FIFO overflow assertion (passes)
   * - L2
     - After power-up, a batch of 3 triangles sends word 1 with one half never
       written, which puts X on ``rast_data`` and fails the four-state exit
       criterion
     - high
     - A record past the triangle count is sent as zeros
     - Zero-record check in every run, and ``+test=power`` on the final netlist
       in four states (passes)
   * - L3
     - A core reset while the rail is off opened the clamps onto the unpowered
       partitions, put X into the credit counters and the allocator, and
       dropped ``pwr_off_ack`` while ``pwr_off_req`` stayed high
     - medium
     - The sequencer resets to clamps closed, partition reset asserted and clock
       stopped, and powers up only if the synchronized ``pwr_off_req`` is low
     - ``+test=resets``, with ``rst_n`` pulsed while the partitions are off and
       their outputs forced unknown, then power-up (passes)
   * - L4
     - After 100 triangles without the last flag, ``pwr_off_req`` waits for a
       meshlet boundary that never comes and the rail stays on
     - medium
     - Software closes the meshlet with ``CONTROL.CLOSE_MESHLET``, which sets
       ``ERROR.CLOSED``. The first fix, a 16-cycle time-out, was withdrawn for
       S2
     - ``+test=power``, with an unterminated meshlet closed by register during a
       request, checking the acknowledge, the error bit and the batches
       (passes)
   * - B1
     - A store with one buffer per meshlet stalled the input whenever a meshlet
       was shorter than the one before. Meshlets of 126 and 64 alternating gave
       190 triangles in 252 cycles, a rate of 75%
     - high
     - The two banks are interleaved by bit 0 of the triangle address into one
       512-entry queue, one bank reading while the other writes
     - ``rate_pct`` of ``+test=workload`` over meshlets of 32 to 256 triangles
       (passes)
   * - B2
     - Each level met its own clock budget, yet the flat tree reached 620 ps of
       insertion with the late derate and 140 ps of skew
     - high
     - A single flat window, with the partition pins at 240 ps or less matched
       within 10 ps, 300 ps and 60 ps of skew inside a partition, the top flops
       inside the partitions' window, and 595 ps or less flat with the derate
     - ``make clock-check`` (flat insertion, skew, partition pins and the
       top's window) in every ``make signoff``: passes in runs 013 and 015
   * - B3
     - Seven upright macros need 212.8 um along a 79 um partition edge, and a
       spine of 24 um left 7.28 um beside the SRAMs for about 550 clamps.
       Counting the channels put the spine at 77%
     - medium
     - Partition macros stand upright along both long edges with pin channels.
       The spine is sized on its own at 52%, and the channels carry only wires
       and buffers
     - The floorplan check in CI and the first placed layout picture (passes, run 002)
   * - B4
     - A rate goal of 98% passed a one-cycle bubble per 64-triangle meshlet
       (98.5%). Cell ceilings at twice the estimate let synthesis reach three
       times the estimate unnoticed
     - medium
     - The goal is 100 on a figure with a fixed 64-cycle allowance over 10,000
       triangles or more. The ceilings stay at twice the estimate, and the cell
       count is reported against the estimate
     - ``bench_rate_pct`` in every sign-off run, and the cell count in the run
       table from the first synthesis (105.35 in ``+test=workload``, and run 001)
   * - B5
     - The loop budget overran. 1000 - 239.8 - 50 - 30 leaves 680 ps, and
       650 ps of logic with the 5% derate is 682.5 ps before any skew
     - medium
     - The loop gets about 620 ps before derate, with the remap copies and the
       loop flops on one clock branch within 20 ps of skew
     - The partition's sign-off timing at SS with OCV, which holds the loop,
       and the loop's skew over its registers and remap copies in
       ``make clock-check``: passes in runs 013 and 015 (11.7 ps of 20)
   * - S1
     - A viewport closes a full batch and, a few triangles later, a short batch
       at the meshlet end. Both slots then wait to drain, and the next
       meshlet's triangles for that viewport stall the partition until the full
       batch has sent its 25 words
     - high
     - Four slots of 16 words in the batch macro, and one vertex ring of
       2 x ``VERTS`` entries freed in groups of eight as vertex words leave. A
       batch opens only with a free slot and ``VERTS`` free entries
     - ``+test=workload`` with meshlets that end in short batches, and
       ``+test=review`` (passes)
   * - S2
     - A mesh shader pauses for more than 16 cycles inside a legal meshlet
       while ``pwr_off_req`` is high. The time-out closes the meshlet, the rest
       of it arrives as a new meshlet, and every later sequence number is one
       too high
     - high
     - No time-out. An open meshlet ends with its last triangle, at 256
       triangles, or by ``CONTROL.CLOSE_MESHLET``
     - ``+test=power``, with a pause of more than 16 cycles inside a meshlet
       during a request and the sequence numbers checked (passes)
   * - S3
     - A batch's last word leaves while credits for its port are still in
       flight. Kept by the viewport, they let its next batch overrun another
       port's FIFO. Dropped by both sides, they shrink the port's FIFO for good
     - high
     - The grant is a level held for the whole batch. The viewport counts
       credits only while it sees the grant and clears them while the grant is
       low, and the top returns every unspent credit to the port when it drops
       the grant. From release 1.7 the top never sends more credits than the
       words of the batches that the viewport has announced, so every credit
       meets a word and none is left in flight
     - ``+test=review``, with port stalls and regrants across viewports and a FIFO
       overflow assertion, and ``+test=random`` (passes)
   * - S4
     - A core reset arrives while a read's acknowledge crosses to ``pclk``. The
       reset clears the read data on the ``clk`` side, and the access completes
       with zeros
     - medium
     - The bridge holds its acknowledge and read data through a core reset, and
       an access waits with ``apb_pready`` low until the reset has ended
     - ``+test=apb`` and ``+test=resets``, with a core reset at each step of an
       access (passes)

A closure review of the signed-off layout added three cases (C). Each was
fixed at its cause and judged by the run that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's VSS drop is 1.86% against its share of 1.9%. A rise of 2% in
       the partitions' power, or a register file above its estimate, fails the
       drop at the top
     - medium
     - Every V6 array between a partition's M6 pins and the top's M7 straps
       is filled at the deck's cut spacing (21 cuts in place of 6). The top
       then drops 0.49% on VDD, 1.42% on VDDP and 1.60% on VSS
     - Whole ``ir`` runs of run 011 (passes)
   * - C2
     - The routed top holds 22,067 cells against 12,513 synthesized (+76%),
       where the partition grows 14%. 5,117 of the added cells are buffers
       against crosstalk, which no limit asks for, and 1,882 are buffers kept
       from timing-driven placement, so the top draws power and area for
       nothing and its repair can fold a clamp into other logic
     - medium
     - Noise repair is off, the top keeps none of the placer's buffering,
       hold repair stops at its margin, and the clamp cells and the nets from
       the partition outputs to them are kept from repair. The top holds about
       15,400 cells (+23%)
     - Class count of run 010, and the power-intent check on the final
       netlists (passes)
   * - C3
     - A full scan load takes 4,269 shift cycles, set by the top's one
       ``clk`` chain, where the partition chains need 1,826
     - low
     - The top's ``clk`` flops form three chains of 1,423, and ``scan_in``
       and ``scan_out`` have 20 bits
     - Plan check and shift simulation through every chain, run 012 (passes)

Release 1.6 replaces the raster allocator: each closed batch's header is
fetched into the top before a port takes it, each port gives one slot a cycle
to its batch, and a batch that finds a port vacant goes to it with the fetch
(*Specification of the viewport-array multicast unit*, section Batch transfer).
A reading of the requirements and of the changed plan, which had no part in the
change, worked short batches, one viewport alone, conflicting picks, stalled
ports, credit accounting, resets and power-down through the rules cycle by
cycle and found four cases (R).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single viewport with meshlets of one triangle closes a 3-word batch
       every 3 cycles, but it can have one batch in flight, and its next
       header's credit can leave only after the last word has arrived and the
       grant has been low for a cycle, so it sends one batch every 7 cycles at
       best
     - medium
     - None in release 1.6. Release 1.7 changes the partition: each closed
       batch is announced by a pulse, and the viewport runs from one batch
       into the next on its credits
     - ``+test=single_viewport`` (917 cycles against 964, passes)
   * - R2
     - The plan held a viewport to its port while a batch was in that port's
       FIFO, which leaves out the output register, so a next batch on another
       port could leave before the last word held there by a low
       ``rast_ready``
     - medium
     - The plan states the lock until the last word has moved on the port,
       which is what the allocator counts
     - The bench's order check of every viewport's batches, in the random
       runs with port stalls (passes)
   * - R3
     - The two picks can meet on a viewport while the second has another
       candidate, so a vacant port can wait a cycle, and a random mix of 3-
       and 4-word batches kept the ports about 98% busy in a model of the
       rules
     - low
     - The plan states that the second pick assigns nothing in that cycle. A
       second choice would need a second search in the same cycle
     - ``+test=short_batches`` (2,824 cycles against 2,864, passes)
   * - R4
     - The interface stated one word per cycle at every batch length, which a
       batch taken by a vacant port, a viewport's next batch on the same port
       and a late assignment each break, so a checker written from it flags
       correct behaviour
     - medium
     - The interface lists those cases and their idle cycles
     - Interface text

Release 1.7 changes the transfer itself: each viewport announces its closed
batches by pulses, the top counts the words that it may credit and lets a port
run from one of a viewport's batches into the next, two picks a cycle assign
waiting batches to any port, and words go from the partition outputs straight
into the FIFOs (*Specification of the viewport-array multicast unit*, section
Batch transfer). A reading of the requirements and the changed plan, which had
no part in the change, worked one viewport alone, running into a batch of
unknown length, two closes in one cycle, 16-way and fourfold loads, a stalling
rasterizer, the order across ports, FIFO and credit accounting, power-down and
a core reset through the rules and found six cases (R5 to R10). Their runs
pass on commit 3019f6c and in run 027.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5
     - The sequencer counted the partitions as drained only with no grant
       held, and the grant now stays high while the clamps are open, so a
       power-down request would never be acknowledged
     - high
     - The plan counts the allocator drained when no batch is announced,
       waiting or carried in the top and no word is on its way to a FIFO,
       which is what the allocator reports
     - ``+test=power`` and the four-state power-down runs on RTL and netlists
       (passes)
   * - R6
     - A port whose current batch is of unknown length, counted at 3 words,
       wants a batch and takes one behind a 25-word batch while another port
       stands vacant for 20 cycles
     - medium
     - A port wants a batch only when its current batch's length is known,
       and a port that runs into its viewport's next batch wants none until
       that length is known
     - ``+test=fourfold`` and ``+test=single_viewport`` (passes)
   * - R7
     - With "vacant" undefined, a port whose counted words are spent could
       take another viewport's header between a batch's third and fourth
       words, or have its viewport fetched while a credit of its batch is
       still to come
     - medium
     - The plan defines that a port carries its viewport until it has given a
       slot to every word of the batch, which needs the batch's length, and
       that a carried viewport is never fetched
     - The bench's batch check against the model in every run (passes)
   * - R8
     - When both picks would take the one viewport that may go to either
       port, the first took it although it had a viewport bound to its own
       port, and the second port waited about 5 cycles
     - low
     - When the picks meet, the first takes a viewport bound to its port if
       it has one. The two documents state the same exception to running into
       the next batch
     - ``+test=short_batches`` (2,844 cycles against 2,864, passes)
   * - R9
     - The interface's idle cases counted cycles from events that cannot be
       seen at the pins, and one count did not add up
     - low
     - Each case counts from ``bat_req[k]`` on the partition's outputs to the
       header on ``rast_data``
     - Interface text
   * - R10
     - The integration notes and this table still described the grant that
       falls between batches and the idle cycles of release 1.6
     - low
     - Updated with this release
     - Document text

Release 1.8 adds the late credit to the transfer (*Interface of the
viewport-array multicast unit*, section Batch transfer, rule 8). A reading of
the requirements and the changed plan, which had no part in the change, worked
run-into batches of 3 to 8 words with and without a further batch announced,
credits and FIFO entries per cycle, held headers, the picks, a stalling
rasterizer, a core reset and a power-down in the cycle of a late credit, scan,
and the timing of a credit that comes from logic, on cycle models of one port
built from the rules alone. It found four cases (R11 to R14). Their runs pass
on commit 8f63838 and in run 028.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The port kept a second free FIFO entry after every cycle without a
       slot, also where a full FIFO had caused it, so each stall of the
       rasterizer cost one more idle cycle once its ready was high again
       (about 75% of the words moved with ready low one cycle in eight,
       against 87%)
     - medium
     - A slot of the port's own needs the second entry only in the cycle in
       which the port sends a late credit
     - ``+test=stalled_port`` (1,045 cycles against 1,092; 1,215 before the
       fix)
   * - R12
     - A port that ran into a batch with nothing further announced wants
       another viewport's batch only once the length is known, and the idle
       cycles that follow were not among the listed cases
     - low
     - The interface lists the case with its cycles, as measured on the RTL
       for batches of 3, 4, 5 and 8 words
     - Interface text. The cycles were measured once, in a directed trace of
       the patched RTL; no bench run holds them
   * - R13
     - On a cycle model whose phase differed from the RTL's, the late credit
       never fired in the mixed-strip run, so the run might not tell the
       change from release 1.7
     - low
     - None needed: on the RTL the run takes 2,270 cycles without the late
       credit and 2,121 with it
     - ``+test=mixed_strips`` (fails on release 1.7's allocator)
   * - R14
     - The documents did not say that the late credit is sent only where the
       port gave no slot, that it needs a free FIFO entry, or that
       ``bat_credit`` now comes from a few gates after the top's flops, and
       still stated that no combinational path crosses the boundary
     - low
     - Rule 8, the partition interface and the specification now state each
     - Document text, and sign-off's timing of the ``bat_credit`` pins

Later work that changes the architecture gets the same review, and its cases
are added to these tables.
