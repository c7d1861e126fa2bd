Specification of the viewport-array multicast unit
==================================================

The viewport-array multicast unit (``vpmc``) sits in the geometry cluster of the
GPU, which has eight of them. It takes meshlet triangles on one 64-bit
valid/ready input, sends each triangle to every viewport that it selects, and
builds per-viewport batches of at most 32 triangles and ``VERTS`` vertices,
deduplicated and renumbered, which leave on four 64-bit raster ports. Data
flows from north to south through a central spine. The spine holds the top on
the always-on rail (the input, the triangle store, mask expansion and
distribution, the raster allocator and crossbar, the clamps, the power
sequencer and the APB registers). Four identical partitions on a switched rail
are placed 2x2 around the spine, and each serves four viewports.

What you see at the ports and registers, with the bit layout of every word, is
given in *Interface of the viewport-array multicast unit*. The partition
pipeline, its forwarding and correction windows and its slot and ring rules are
given in *Partition microarchitecture*.

RTL freeze
  The RTL and this specification are frozen at commit fe5be33; the RTL itself
  had last changed at dbdc960, where the four-state simulation of the final
  netlist called for the test-mode clamp on the partitions' scan outputs. A
  later RTL change needs a reason from a report, a review or a failing test.
  The top's scan ports changed once after freeze, for case C3 of *Design
  review*, which found the chains unbalanced. The top's ``clk`` chain held 4,269 flops against at most
  1,826 in a partition chain, so shift took 2.3 times the cycles that the
  flops need. The top's ``clk`` flops were split into three chains, and
  ``scan_in`` and ``scan_out`` grew from 18 to 20 bits. No other port and no
  function changed.
  Release 1.1 changes the top's logic once more, by an ECO on release 1.0's
  routed top rather than in ``rtl/``, which stays as frozen. In release 1.0
  the late ``rast_ready`` ran through the raster FIFO's fill count and the
  crossbar's credit count, three full adders in series, and left the top's
  thinnest setup margin (+15.5 ps). The patch in ``eco/`` computes each
  count's next value for both levels of the ready and lets the ready choose
  between them. Every port and register keeps its function cycle by cycle,
  and the RTL bench passes on the patched RTL unchanged. *Integration notes*,
  section ECO of release 1.1, says how it is built.
  Release 1.2 adds the 1.1 GHz speed grade with no change to ``rtl/`` or to
  the patch: the same RTL is laid out again at 909 ps on the same outline,
  with release 1.1's pins.
  Releases 1.3 and 1.4 change no function either: release 1.3 corrects the
  partition's timing model, and release 1.4 sizes and buffers cells of each
  grade's routed partition and top by an ECO against the crosstalk bound
  (*Integration notes*, section Crosstalk ECO of release 1.4), with the RTL,
  the patch, the constraints, the outline, the pins and the clock tree as
  they were.
  Releases 1.5 and 1.6 change the top's function in one place, the raster
  allocator, so that each raster port takes the next batch without a gap at
  every batch length (section `Batch transfer`_). The change is a second
  patch on the top's RTL in ``eco/``, and a third adds the workload's 16-way
  rate check and the short-batch run to the bench, with ``rtl/`` and ``tb/``
  as frozen. Both grades' tops are laid out again from the patched RTL
  against the shipped partitions, with release 1.1's pins and outline, and
  every bump stands on one array of 50 um pitch.
  Release 1.7 changes the transfer of batches between the partitions and
  the top (section `Batch transfer`_): a patch in ``eco/`` makes each
  viewport announce its closed batches by pulses and run from one batch into
  the next, the top's patch replaces the raster allocator, and another adds
  the bench's fourfold and single-viewport runs. Both levels of both grades
  are laid out again from the patched RTL, with release 1.1's pins, outline
  and partition ports.
  Release 1.8 changes the top's allocator so that a slot that waited for a
  header's length sends its credit in the next cycle, with a FIFO entry kept
  for it (section `Batch transfer`_), and further bench patches add the
  mixed-strip and stalled-port runs.
  Both levels of both grades are laid out again, the partitions because
  every scan chain now ends on a flop that reset defines.
  The outline at freeze is a die of 306.45 x 187.38 um (57,423 um\ :sup:`2`),
  partitions of 133.38 x 89.64 um, a spine of 39.69 um and channels of
  8.09 um, derived as `Outline`_ shows from 54% in the partitions and 52% in
  the spine.

The cell counts and sizes below come from the first synthesis and floorplan
(runs 001 and 002), which replaced the plan's estimates.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Rail
     - Cells (synthesized)
     - Macros
   * - Top
     - ``vpmc``
     - 1
     - VDD, always on
     - 12,477 (planned 12,000)
     - 2 fakeram_256x64
   * - Partition
     - ``vpmc_part``
     - ``u_part0`` to ``u_part3``
     - VDDP, switched
     - 22,626 each (planned 26,000)
     - 3 fakeregfile_128x64, 4 fakeregfile_64x64

The unit has 102,981 synthesized cells and 30 macros, against the plan's
estimate of 116,000. ``VERTS`` moves the size most, but it already stands at
the largest value that the batch limit allows (below), so the planned size is
corrected to the synthesized one rather than the design padded. Placement adds
about 1,700 buffers to a partition and 3,300 to the top. The partition is hardened once
and placed four times. It is instantiated without parameter overrides, so its
sizing parameter ``VERTS`` is set by its default in the RTL. ``u_partN`` serves
viewports 4N to 4N+3 and learns N from its ``part_id`` input, which is tied in
the top.

``VERTS`` is 64. The requirements accept 32 to 96 vertices per batch as a
sizing range, but their function limits a batch to 64 vertices. The batch
limit binds, so ``VERTS`` lies between 32 and 64. It must be a multiple of 8,
so that the vertex ring holds whole groups of eight. At 56 the partition
synthesizes to 21,068 cells, and at 64 to 22,626 (run 001), so no allowed value
reaches the planned 26,000.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input
     - ``vpmc_tri_in``
     - Registers the input, writes the store, counts triangles per meshlet and
       ends a meshlet at its 256th triangle
   * - Triangle store
     - ``vpmc_tri_store``
     - Two 256x64 single-port banks used as one 512-entry queue, interleaved by
       bit 0 of the triangle address. In every cycle one bank can read while the
       other writes, and a small buffer on each side absorbs the phase
   * - Distribution
     - ``vpmc_dist``
     - Reads the store, forms the effective mask, splits it into four partition
       masks and sends each entry on credits with the meshlet sequence number.
       Every meshlet end reaches all four partitions
   * - Allocator and crossbar
     - ``vpmc_xbar``
     - Assigns each viewport's closed batches to the raster ports, steers
       their words and holds a FIFO of 5 words per raster port
   * - Clamps
     - ``vpmc_clamp`` (``u_clamp``)
     - One ``vpmc_clamp_cell`` (a kit AND2 cell) on every partition output
   * - Power sequencer
     - ``vpmc_pwr_seq``
     - Clamp flop, partition reset, partition clock gate and ``pwr_off_ack``.
       It resets to partitions off
   * - APB
     - ``vpmc_apb_bridge``, ``vpmc_regs``
     - Slave on ``pclk``, four-phase request and acknowledge to ``clk``, and the
       registers and counters on ``clk``

The requirements ask for a double-buffered store. The two 256x64 banks are
kept, but they form one queue instead of one buffer per meshlet, because a
buffer per meshlet stalls the input whenever a meshlet is shorter than the one
before it (*Design review*, B1).

Memories, clock gates, synchronizers and clamp cells sit behind wrappers
(``vpmc_ram_256x64``, ``vpmc_ram_128x64``, ``vpmc_ram_64x64``,
``vpmc_clock_gate``, ``vpmc_sync`` and ``vpmc_clamp_cell``).

Partitions
----------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Input FIFO of 8 entries in flops, bypassed when empty. A pop returns one
       credit to the top
   * - P1
     - Read addresses of the three remap copies (word v[7:1] of each corner),
       and the valid bits of the three corners in the four viewports
   * - P2
     - The remap loop. It selects the byte of each corner and viewport, corrects
       it and the valid bits by every write, set and close not yet stored,
       compares the corners, allocates local indices per viewport (closing a
       full batch and opening the next in the same cycle) and forms the remap
       write words and byte masks
   * - P3
     - Writes the first remap word into all three copies, sets the valid bits,
       writes the vertex ring and writes the triangle record into the
       viewport's batch macro

A triangle always leaves P2 after one cycle with its record and its first remap
word. When its new vertices lie in k distinct remap words, the other k-1 words
wait in a write buffer and are written in the next k-1 cycles, while the next
triangle waits in P2 and is forwarded from the buffer. The rate is therefore one
triangle per cycle plus one cycle for each further remap word, and the latency
does not depend on k.

With an empty FIFO and a free slot, a triangle at the partition pins reaches
its batch macro within 5 cycles. The top's flush ordering relies on this bound.
The testbench asserts it on every triangle, and the worst case is a triangle
with three new vertices in three remap words, such as (0, 2, 4), as the first
triangle of a batch.

Batch storage
~~~~~~~~~~~~~

Each viewport uses its 64x64 batch macro as four triangle slots of 16 words
(32 records, two per word). Its vertex list is one ring of 2 x ``VERTS``
entries of 8 bits in flops, allocated and freed in groups of eight. A batch
takes the next free slot and the ring entries from the next group boundary.
The groups are freed as its vertex words leave the partition, and the slot is
freed with its last word. A batch opens only when a slot is free and the ring
has ``VERTS`` free entries. A triangle that would open a batch without them
waits in P2.

Four slots are needed because a meshlet that ends with a short batch leaves
two closed batches waiting, and two slots would then stall the next meshlet
until the full batch had drained (*Design review*, S1). The requirements call
the macro's batches ping-pong. The four slots keep that scheme, in which one
slot fills while the others drain, and they keep one 64x64 macro per viewport.
The ring has the same 2 x ``VERTS`` x 8 flops as two separate lists.

A readout engine per viewport streams the header, the vertex words and the
triangle words of the oldest closed batch, and then those of the next one.

Batch transfer
~~~~~~~~~~~~~~

Batch words leave a partition on credits, one word for each credit. The viewport
announces each batch that closes with a one-cycle ``bat_req[k]`` pulse and
answers each credit in the cycle in which it sees it, so a word is on the
partition's outputs 2 cycles after its credit. After a batch's last word the
next credit takes the next closed batch's header, so a viewport's words run on
from one batch into the next. The top holds ``bat_grant[k]`` high while the
clamps are open, and the viewport clears its credit count whenever it sees the
grant low. The rules are given in *Interface of the viewport-array multicast
unit*, section Batch transfer.

The top counts each viewport's announced batches and the credits that it may
still send. A started batch counts as 3 words, its least length, until its
header has passed and given ``1 + ceil(nv/8) + ceil(nt/2)``. Credits never
exceed the counted words, so the viewport always has the word that a credit asks
for, and a port can run from a batch into the viewport's next one before the
first one's length is known (*Design review*, S3). The top recognizes each
header as the word after a last word and keeps its counts and sequence number.

Each port gives one slot a cycle to the viewport that it carries, and every
word goes from the clamped partition outputs straight into the FIFO 3 cycles
after its slot. A port takes its viewport's next announced batch in the slot
after the last known word, unless another viewport is assigned to it or a
waiting header may go to it. Such a batch's header passes in the slot after its
third word, one cycle before the top has its length. When the header shows
further words and a FIFO entry is free, the port sends that slot's credit in the
next cycle, past the credit register, so the word still arrives 3 cycles after
the slot. A slot of the port's own in the same cycle needs a second free entry.
One viewport alone therefore keeps its port busy at every batch length. A viewport that no port carries has its next header fetched at
once. The batch then waits for a port with its length known, and a port that
takes it writes the header from the kept fields, so the next viewport's header
follows the last word of the current batch without a gap.

Two picks a cycle assign waiting batches to any port that wants one, in the
next cycle. A port wants a batch when nothing is assigned behind its current
batch, that batch's length is known and it is within 3 slots of its end, and
its rasterizer is not stalling, so no batch waits long behind another port's.
Vacant ports come first, then the port whose batch has the fewest slots left.
Each pick takes the viewports in round-robin order, the second from the other
end of the order and preferring a viewport bound to its port, so the two meet
only on a viewport that may go to either port, and the first then takes one
bound to its own port if it can. A viewport may only go to the port that
carries its previous batch until that batch's last word has moved on the port,
so that its batches leave in order. The top tags each batch with a count of the
batches started on its port, and releases the viewport when that many have
left. A port whose rasterizer stalls gives back an assigned batch that has not
taken a slot, so that another port can take it. Four ports that carry batches
of 3 words need four batches every 3 cycles, which the two picks give.

Each raster FIFO holds 4 words and its output register. A word that finds
nothing stored goes straight into the output register, so the 5 entries cover
the 3 cycles from a slot to the write and the cycle until the word moves.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Triangle store
     - fakeram_256x64 (1RW)
     - 2 in the top
     - One triangle a word, the banks interleaved by bit 0 of the triangle
       address
   * - Remap table
     - fakeregfile_128x64 (1R1W)
     - 3 per partition, 12 in all
     - One copy per corner. Word v[7:1], byte 4 x v[0] + k holds local
       viewport k's index of vertex v. Every copy gets every write, with a byte
       mask
   * - Batch triangles
     - fakeregfile_64x64 (1R1W)
     - 4 per partition, 16 in all
     - One per viewport, four slots of 16 words, two records a word

The kit ships no usable behavioural model of the register files, so the project
has its own model of each macro. The read-during-write rules that the design
relies on are these:

- A register file reads before it writes. A read of the word written on the
  same edge returns the old word. The remap forwarding window therefore
  includes a write captured on the same edge as the reading triangle's address.
- The single-port SRAM does either a read or a write in a cycle. In a write
  cycle its read data keeps the value of the last read, so the store can hold a
  read word across a write to the same bank.

Contents are undefined after power-up. The valid bits and the slot state guard
every read, and a record past the triangle count is sent as zeros, never as
unwritten memory.

Throughput and latency
----------------------

The unit takes one triangle per cycle at up to fourfold multicast, plus one
cycle for each further remap word that the busiest partition writes for it.
Each raster port moves one word per cycle.

The workload run of the testbench measures this in its first phase, which keeps
the input valid and the raster ports ready for at least 10,000 triangles in
meshlets of 32 to 256 triangles, with masks of one to four viewports and
realistic vertex reuse. It prints

.. math::

   \mathrm{rate\_pct} = 100 \, \frac{C_\mathrm{rate} + 64}{C_\mathrm{run}}

where C_run counts the cycles, both included, from the one in which the first
triangle is accepted to the one in which the phase's last raster word moves, and
C_rate sums over the phase's triangles one cycle plus the further remap words of
the busiest partition. The 64 cycles cover the last triangle's own way through
the unit. The goal is at least 100. Such a run has about 70 meshlets, so a lost
cycle per meshlet fails it.

The raster ports have margin at fourfold multicast. A batch of 32 triangles
with 32 vertices takes 1 + 4 + 16 = 21 words, about 0.66 word per record, so
four records per triangle load the four ports to about 66%. At 16-way multicast
the same count gives about 10.5 words per triangle, so the ports carry one
triangle every 2.6 cycles. That second phase of the workload gives the activity
for power and is not part of the rate.

A third phase holds the ports to one word per cycle at 16-way multicast. It
sends 60 meshlets of 32 triangles, each the strip (i, i+1, i+2) for i = 0 to
29 followed by (0, 2, 4) and (1, 3, 5), all with mask 0xFFFF, so that every
viewport closes one batch of 21 words per meshlet. The phase fails when C_run,
counted as above, exceeds 2.625 cycles per triangle plus the same 64 cycles
(5,104 cycles for its 1,920 triangles), or when a port stays idle for more than
64 cycles with its ready high while a closed batch of a viewport that no port
carries waits.

Three further runs hold the ports to one word per cycle where few viewports
load them. The short-batch run sends 200 strips of 1 to 4 triangles at 16-way
multicast, so that every batch has 3 or 4 words, and is held to its words over
the four ports plus 64 cycles. The fourfold run sends the third phase's
meshlets at the masks 0x000F, 0x2222, 0x41A0, 0x80C4 and 0x0846 in turn, each
pass held to its 33 input cycles a meshlet plus 64 (2,044 cycles). The
single-viewport run sends 300 one-triangle meshlets to one viewport, whose
3-word batches make its port the limit (900 words, held to 964 cycles), 300
strips of 8 triangles to the same viewport (2,764 cycles, set by the input),
and 200 strips of 1 to 4 triangles at the masks 0x0003, 0x000F and 0x1111,
each held to the largest of its input cycles, its busiest viewport's words and
its words over the ports it can use, plus 64 (764 cycles). The mixed-strip
run sends 600 strips of 4, 4, 1 and 1 triangles in turn to one viewport,
whose batches of 4 and 3 words keep its port exactly as busy as the input. It
is held to the schedule of its batches at the stated rates, with a batch that
leaves only after it closes and four batches held a viewport, plus 64 cycles
(2,170 cycles). The stalled-port run drives every ``rast_ready`` low in one
cycle of eight and sends one viewport 300 one-triangle meshlets and then 300
strips of 8 triangles. Each part is held to the larger of its input cycles and
the cycles in which the ready pattern gives one ready-high cycle a word, plus
64 (1,092 and 2,764 cycles).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``, ``poff``
     - Period in ``shift``
     - Use
   * - ``clk``
     - ``clk``
     - 1.0 ns, or 0.909 ns in the 1.1 GHz grade
     - 10 ns
     - Top and, through the partition clock gate, the partitions
   * - ``pclk``
     - ``pclk``
     - 5.0 ns
     - 10 ns
     - APB slave

``clk`` is the memory fabric clock divided by two, so that crossings into the L2
stay ratio-synchronous. It is delivered at the ``clk`` pin, and the fabric
clock never enters the block. ``pclk`` is asynchronous to ``clk``. Every port
other than the APB ports and the asynchronous inputs is timed to ``clk``.

The unit comes in two speed grades with the same RTL, pins, bumps and power
intent. The 1.0 GHz grade runs with a 2.0 GHz fabric. The 1.1 GHz grade runs
with the 2.2 GHz fabric of the GPU's faster bin, at a core period of 909 ps.
Every other figure of this specification holds for both grades: the
uncertainty, the port budgets in absolute terms, the shift clock, the clock
tree, SLVT and IR drop limits, and the throughput in triangles per cycle. The
figures that follow from the period are derived in section Sizes and budgets.

Every crossing and every asynchronous input (``rst_n``, ``presetn``,
``pwr_off_req``) is bounded by a ``set_max_delay`` of one core period (1.0 ns,
or 0.909 ns in the 1.1 GHz grade) with its hold check removed. The inputs and the APB request and acknowledge pass
through ``vpmc_sync``. The APB address, write data and read data are held
stable from before the request until after the acknowledge, so a bound of one
``clk`` period keeps them settled before the synchronized request or
acknowledge samples them.

Resets
~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so every flop is reset
synchronously. ``rst_n`` and ``presetn`` each pass through a ``vpmc_sync`` and
become the synchronous reset of their own domain. The partitions take their
reset from a sequencer flop.

What a reset of one domain alone does, and the first access after it, is given
in *Interface of the viewport-array multicast unit*, section Resets. A core
reset returns the sequencer to partitions off, and it powers them up again only
if the synchronized ``pwr_off_req`` is low, so a core reset while the rail is
off never opens a clamp. The ``clk`` side of the APB bridge holds its
acknowledge and its read data through a core reset and starts no access while
the reset lasts, so an access in flight never completes with cleared data
(*Design review*, S4). No port accepts a transfer while the logic behind it is
in reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - What is timed
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0, clamps open
     - Everything
   * - ``poff``
     - ``scan_en`` 0, ``test_mode`` 0, clamps closed, partition clock gate off
     - The top with its partitions clamped
   * - ``shift``
     - ``scan_en`` 1, ``test_mode`` 1
     - Shift paths at 100 MHz

The partition level has ``func`` and ``shift`` only. ``test_mode`` opens the
clamps, runs the partition clock, releases the partition reset and enables
every clock gate, so that a shifted clamp or reset flop cannot cut a
partition's chains.

Power
-----

.. list-table::
   :header-rows: 1

   * - Domain
     - Contents
     - Supply
     - States
   * - PD_TOP
     - The top, with the clamps and the sequencer
     - VDD, always on
     - ON
   * - PD_PART
     - ``u_part0`` to ``u_part3``
     - VDDP, switched at the board regulator
     - ON, OFF

Both domains share VSS. The kit has no power switch cell, and none is needed,
because the chip's power controller switches VDDP at the board. The partitions
hold no always-on logic. Every partition output passes through a clamp cell in
the top that drives 0 while the clamp flop holds the clamps closed. The top
drives the partition inputs from the always-on rail, so they need no clamp.

Sequence
~~~~~~~~

The sequence and its withdrawal rules are given in *Interface of the
viewport-array multicast unit*, section Power control. On the way down the
sequencer closes the clamps, asserts the partition reset and stops the
partition clock, in that order, before it raises ``pwr_off_ack``. It counts the
partitions as drained when the store is empty, every distribution credit has
returned, no batch is announced, waiting or carried in the top, no word is on
its way to a FIFO and every partition reports ``part_idle``. On the way
up it runs the partition clock with the reset held for 8 cycles, then releases
the reset and opens the clamps. Distribution and the grants wait until the clamps
are open.

There is no time-out. A meshlet that has not ended keeps the input open until
its end arrives or software closes it with ``CONTROL.CLOSE_MESHLET``, because a
time-out would split a legal meshlet that pauses and shift every later sequence
number (*Design review*, S2).

Grid and IR drop
~~~~~~~~~~~~~~~~

Each partition has its own grid on M1 to M6, with its supply pins on M6. The
top's M7 straps join the partitions' M6 pins and the spine's grid. M8 and M9
carry each rail from its own bumps at 50 um pitch, VDD over the spine and VDDP
over the partitions, and the static drop is measured from those bumps. The top
routes signals up to M7 only.

Static drop is linear in current, so the limit of 3% at 1.25 times the workload
power is 2.4% at the workload power itself. The drop of a partition adds to the
drop of the top's straps that feed it, so the 2.4% is shared out as 0.5% in the
partition and 1.9% in the top. The power for drop is the 16-way phase of the
workload run, with each macro at its estimate (2.5 mW per 128x64, 1.8 mW per
64x64, 2.0 mW per 256x64). These macro figures are estimates from typical-only
models.

Scan
----

The design is full scan with SDFH flops. Their only output is QN, so each flop
inverts, and a chain with an odd number of flops returns its input inverted.
Clock gates are ICG cells whose SE pin is driven by ``scan_en`` or
``test_mode``.

There are 20 chains. Each partition has four of 1,826 to 1,828 flops (chains
4p to 4p+3 of ``u_partp``), which go straight to top ports. The top has chains
16 to 18 on ``clk`` and chain 19 on ``pclk``, so no chain crosses a clock
domain. The longest chain sets the shift time, so no top chain may hold more
flops than the longest partition chain. The top's 3,154 ``clk`` flops are
split by height into bands of 1,050 to 1,052 flops, chain 16 to the south and
chain 18 to the north of the spine. Three chains were the fewest within the
partition chains for release 1.1's 4,269 ``clk`` flops, and the scan ports
keep them. The 69 ``pclk`` flops form chain 19. A full load then takes 1,828
shift cycles.

Chains are stitched by location after a first global placement, and
``scan_en`` gets a buffer tree. Every scan pin is on the west edge, in the
channel between ``u_part0`` and ``u_part2``. A top chain runs north through
the west half of its band and back south through the east half, in strips of
rows, and is cut where the band comes nearest the pins, so it starts and ends
at that edge of its band. Every chain ends on a flop whose value reset defines,
and never on a synchronizer's first stage, so that each ``scan_out`` port is
known from reset in functional mode.

Floorplan
---------

::

                      north: clk, tri_*
          +----------------+--------+----------------+
   west   |  u_part0 (R0)  |  SRAM  |  u_part1 (MY)  |
   rst_n  |                |  SRAM  |                |
   pclk   +----------------+  dist  +----------------+  <- channel, 12 um or less
   apb_*  |  u_part2 (R0)  |  xbar  |  u_part3 (MY)  |
   pwr_*  |                |  FIFOs |                |
   scan_* +----------------+--------+----------------+
                      south: rast_*

The partitions are 1.5:1 rectangles, wider than tall, so that the spine is
short. The requirements give the ratio 1:1.5 without an orientation. The left
column is placed R0 and the right column MY, so that the pin edge of every
partition faces the spine. The channels between the north and south partitions
are 12 um or less and carry only wires and buffers. The west pins reach the
spine through the channel between ``u_part0`` and ``u_part2``, because the top
has no horizontal signal layer above the partitions (M6 is the partitions' own
and M8 carries power).

The spine holds the two 256x64 SRAMs upright and stacked at its north end under
the triangle input pins, with their pins toward the wider strip beside them.
The strip on the other side holds the clamps of the partition
that faces the SRAMs' back. Distribution sits below the SRAMs, the clamp cells
line both sides of the spine at the partition pins, the crossbar sits at
mid-height where the four batch buses meet, and the raster FIFOs sit at the
south end under the raster pins.

In a partition, the macros stand upright along its two long edges, the remap
copies along one edge beside the loop logic and the batch macros along the
other beside the readout. Each macro's pin edge (a long edge, on M4) opens
onto a channel that leads to the logic, never onto the back of another macro.
The channel also leaves room for the hold buffers that the macro inputs need.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Room
   * - North
     - ``clk``, ``tri_*``
     - 67
     - The spine's width, on M5 and M7
   * - South
     - ``rast_*``
     - 268
     - The spine's width, on M5 and M7 (4 to 5 tracks per pin, half on each)
   * - West
     - ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``pwr_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 124
     - The west channel, on M4 and M6 (2.3 tracks per pin over both layers at
       8 um)
   * - Partition, toward the spine
     - Every partition port
     - 349
     - 84 um on M4 and M6

The partition pins carry 274 outputs, each through a clamp, so the spine holds
1,096 clamp cells, half on each side.

Sizes and budgets
-----------------

Outline
~~~~~~~

The outline follows from the first synthesis and the scan flop swap (run 002),
with the die as the layout at freeze has it.
Cell areas are those of the netlist after the swap, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Partition cells
     - 22,626 cells, 7,302 of them SDFH flops
     - 4,428 um\ :sup:`2`
   * - Partition macros
     - 3 x 8.36 x 33.6 + 4 x 8.36 x 28.0
     - 1,779 um\ :sup:`2`
   * - Partition core
     - (cells + macros) / 0.54 at 1.5:1, on the row and site grid
     - 131.2 x 87.5 um, 54.1% used
   * - Partition die
     - core with a margin of 1.08 um
     - 133.4 x 89.6 um
   * - Top cells
     - 12,477 cells, 4,338 of them SDFH flops
     - 2,461 um\ :sup:`2`
   * - Top macros
     - 2 x 16.72 x 42.0
     - 1,404 um\ :sup:`2`
   * - Spine
     - (cells + macros) / 0.52 over the die height, on the site grid
     - 39.69 um wide, 52.0% used
   * - Channel between north and south partitions
     - room for the west pins and the buffers that cross it, with the north
       partitions on the 0.192 um pitch of their pins' tracks
     - 8.09 um
   * - Die
     - 2 x 133.38 + 39.69 wide, 2 x 89.64 + 8.09 tall
     - 306.45 x 187.38 um, 57,423 um\ :sup:`2`

The spine also holds a 16.72 um SRAM with its pin access, which leaves a strip
of about 17 um beside it for the input and distribution logic. The macro sizes
are those of the kit's LEF views (fakeregfile_128x64 8.36 x 33.6 um,
fakeregfile_64x64 8.36 x 28.0 um, fakeram_256x64 16.72 x 42.0 um).

Utilization is measured on the floorplan database after the scan flop swap, as
standard cells and macros over the partition core, and over the spine for the
top. It starts at 54% in the partitions and 52% in the top.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Insertion inside a partition, from its ``clk`` pin
     - 300 ps or less, with 60 ps of skew or less
   * - Top tree to the four partition ``clk`` pins, through the partition clock
       gate
     - 240 ps or less, matched within 10 ps
   * - Top flops and SRAMs
     - Inside the partitions' earliest to latest flop arrival
   * - Every flop and macro, flat, with the late derate
     - 595 ps or less, with 100 ps of skew or less
   * - Remap copies and loop flops
     - 20 ps of skew or less, on one clock branch

The four partition ``clk`` pins hang on a branch of their own behind the
partition clock gate: one buffer at the centre of the pins drives one buffer
at the centre of each pair, so the pins are matched by their layout, and the
branch's root is sized to place the partitions' window around the top's flops.

The levels add to (240 + 300) x 1.05 = 567 ps with the late derate, which leaves
28 ps under the 595 ps limit. Their skews add to 60 + 10 = 70 ps, and placing
the top's flops and SRAMs inside the partitions' window leaves 30 ps of the
100 ps for the derate's spread.

Remap loop
~~~~~~~~~~

The remap loop runs from the register file's read data to its write inputs in
one cycle. Its budget for logic and wire is about 620 ps before the 5% derate.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Period
     - 1000
   * - Clock to output of the register file, 218 ps with a 10% derate for its
       typical-only view
     - -239.8
   * - Write setup of the register file
     - -50
   * - Uncertainty
     - -30
   * - Skew between the remap copies and the loop flops
     - -20
   * - 5% derate on the clock paths below their common branch (about 90 ps
       each)
     - -9
   * - Left for logic and wire with the derate
     - 651.2
   * - Left before the derate, 651.2 / 1.05
     - 620

The valid bits are read in P1 and corrected in P2, rather than read through a
256-to-1 multiplexer inside the loop.

Remap loop in the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 909 ps the same terms leave 909 - 239.8 - 50 - 30 - 20 - 9 = 560.2 ps with
the derate, or 533.5 ps before it, for the loop's logic and wire. The loop
stays in one cycle.

Other limits
~~~~~~~~~~~~

The partition's own constraints put 600 ps outside each partition port, in and
out, which leaves 400 ps inside the partition for the path between the pin and
its flop. At most 35% of the cells may be SLVT. Port budgets, uncertainty, OCV and
periods are those of the requirements and stand in the locked limits. The
project's own scripts measure insertion, skew, utilization, channels and the
SLVT share, and time the hierarchy flat.

Budgets of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the 1.0 GHz grade's outline, floorplan and clock tree budgets.
The figures that follow from the period are derived once, in the constraints
generator, and the grade's constraints are generated from the 1.0 GHz ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
     - Derivation
   * - Core period
     - 1000 ps
     - 909 ps
     - Half the 2.2 GHz fabric clock
   * - Crossings and asynchronous inputs
     - 1000 ps
     - 909 ps
     - One core period
   * - Top scan chain ends and ``pwr_off_ack`` outside the unit
     - 500 ps
     - 454.5 ps
     - Half a core period
   * - Outside each partition port, in and out
     - 600 ps
     - 509 ps
     - The period less the 400 ps inside
   * - Inside each partition port
     - 400 ps
     - 400 ps
     - Kept

The top's flops and SRAMs are clocked inside the partitions' window, so a path
across a partition boundary starts and ends on clock arrivals that agree to
within that window, and the two sides share one period. In the routed
partition of release 1.1 (run 015), the worst pin-to-flop path used 371 ps of
its 400 ps and the worst flop-to-pin path 320 ps, so the inside share stays at
400 ps. The outside share
shrinks by the whole 91 ps. The top's own side of those paths had at least
104 ps of slack at 1.0 GHz (run 015), which covers it. The late credits of
release 1.8 come from a few gates after the top's flops, and the paths into
the ``bat_credit`` pins keep 195.6 ps of setup slack at 1.1 GHz (run 028). The port budgets of the unit
(``tri_``, ``rast_``, ``apb_``) are absolute and unchanged, so the logic behind
each of those ports loses 91 ps.

Timing models of the partition
------------------------------

The top is laid out and signed off with the partitions as hardened blocks,
each timed by its Liberty view of the corner at hand. The views are written
from the routed partition, each corner in a session of its own (with several
corners loaded, the fast view would take the slow corner's clock-to-output),
and from a copy of the partition's functional constraints without driving
cells, since a driving cell on the clock port would add its delay to every
arc. Two models are written:

.. list-table::
   :header-rows: 1

   * - Model
     - Derates in the view's constraints
     - What the view carries
     - Read by
   * - Sign-off model (``vpmc_part/views/``)
     - The partition's own: 5% on cells and wires, 10% on the register files
     - Setup and hold checks at each input with the derates applied once:
       late data against early clock for setup, early data against late
       clock for hold. The clock-to-output arcs carry none, as the timer writes
       them without derates, and the top's own 5% cell derate scales them once
     - Sign-off of every top, the hand-off views, the read-back, the project's
       top-alone timing, and the layout of any grade not yet released
   * - Release 1.2's model (``vpmc_part/layout_views/``)
     - None
     - Checks and arcs without derates, with the abstract and the clock
       insertion window of the partition
     - The layouts of the released tops: release 1.0's top and release 1.1's
       ECO in the 1.0 GHz grade, and the 1.1 GHz grade's top

The released tops were laid out with release 1.2's model, and a rebuild of
them must give the released DEFs, so their layout steps keep reading it. Its
checks carry no derate, and the top's derate does not scale a check, so the
top alone read setup and hold at a partition input about 15 ps (slow corner)
and 9 ps (fast corner) better than flat timing does. Sign-off and the hand-off
therefore read the sign-off model, and each released top is signed off with
it. The abstract and the insertion window are the same in both models; the
sign-off model's folder holds copies of them.

The top's constraints are unchanged. Their 5% cell derate scales the views'
clock-to-output arcs, which carries the partition's cell and wire derate on
those paths, and leaves the views' checks alone, so that each derate is
applied once. The register files' 10% stands in the checks; it does not reach
the clock-to-output arcs, which start at flops, since every partition output
is registered. The project's model check times every partition pin at the top
alone and flat on the same layout, and holds the top alone to at most 2 ps
better than flat on the 50 worst paths of each mode and check; see the
integration notes, section Sign-off.

The top's own views for the chip are written the same way as the sign-off
model: the top's constraints without driving cells, with the top's derates and
the partitions' sign-off model.
