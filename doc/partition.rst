Partition microarchitecture
===========================

A partition (``vpmc_part``) serves four viewports, which it calls local
viewports 0 to 3. It takes distribution entries from the top, looks up the three
corners of each triangle in its remap table, gives every vertex a local index in
the open batch of each selected viewport, and stores the triangle record and the
batch's vertex list. Closed batches leave on the viewport's batch port. The
ports and the entry and word formats are given in *Interface of the
viewport-array multicast unit*, sections Partition interface, Distribution entry,
Batch transfer and Batch format. This chapter describes how the partition is
built, so that you can follow its timing and verify its corner cases.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``vpmc_part``
     - 1
     - Input registers, P1 address selection, P2 and P3 registers, the three
       remap copies, stall, ``part_idle``
   * - ``vpmc_part_fifo``
     - 1
     - Input FIFO of 8 entries with its bypass (P0)
   * - ``vpmc_part_valid``
     - 1
     - Valid bits of 256 vertices in 4 viewports, their read in P1 and update
       in P3
   * - ``vpmc_part_lookup``
     - 1
     - Corner lookup in P2 with forwarding and valid-bit correction
   * - ``vpmc_part_alloc``
     - 4
     - Open batch of one viewport, local indices, batch close and open, slot
       and ring accounting
   * - ``vpmc_part_writes``
     - 1
     - Remap write words, byte masks and the write queue
   * - ``vpmc_part_ring``
     - 4
     - Vertex ring of one viewport
   * - ``vpmc_part_batch``
     - 4
     - Slot records, the batch macro and the readout of one viewport

Pipeline
--------

Every input is registered before use, and every output is driven from a flop.
Count the cycles from cycle t, in which an entry is on the pins with
``dist_valid`` high. The entry sits in the input register in cycle t+1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle without contention
     - Work
   * - P0
     - t+1
     - The input register goes straight on when the FIFO is empty and P2 can
       take it. Otherwise it is queued. Every entry that leaves toward P2 sends
       one ``dist_credit`` pulse in the next cycle
   * - P1
     - t+1
     - The FIFO head, or the bypassed input register, drives the read addresses
       of the three remap copies (word v[7:1] of each corner) and the valid-bit
       multiplexers of the three corners in the four viewports. The remap
       copies capture the addresses and the valid bits are registered at the end
       of the cycle
   * - P2
     - t+2
     - The remap loop, described below
   * - P3
     - t+3
     - Writes the first remap word into all three copies, sets and clears the
       valid bits, writes the new vertices into the rings and writes the
       triangle record into the batch macro of each selected viewport. All of
       these are captured at the end of the cycle

A triangle leaves P2 after one cycle unless P2 stalls. P2 stalls in two cases:
the write queue holds a remap word of the previous triangle that will still be
unwritten after this cycle, or a selected viewport may need a new batch and has
no slot or ring space for it (see `Batch open and close`_). While P2 stalls, P1
stalls too, and the corners in P2 are read again from the remap copies and the
valid bits in every cycle, so their data is never more than one cycle old.

Remap loop
~~~~~~~~~~

In P2 the partition, for each corner and viewport:

1. selects byte 4 x v[0] + k of the word read from the corner's remap copy;
2. replaces that byte by a write that the read missed, and corrects the
   registered valid bit by the valid-bit updates that the read missed;
3. takes the vertex as old when its corrected valid bit is set and the batch
   continues, and as new otherwise. A corner that repeats an earlier corner of
   the same triangle takes that corner's result;
4. opens, continues or closes the viewport's batch and numbers the new vertices
   from the batch's vertex count, in corner order;
5. forms the remap write words and byte masks.

Only the local index of an old vertex comes from the remap copy. Whether a
vertex is new, the vertex counts, the closes and the write words all follow from
registers, so the path from the remap copies ends after the byte select, the
forwarding multiplexer and the index multiplexer, at the P3 record flops. The
vertex compares against the P3 triangles are made one cycle early, from the P1
corners, and registered. The next indices nv, nv+1, nv+2 and nv+3 and the ring
pointers that a close can lead to are precomputed from the batch state, so no
adder stands between the registers and the loop's decisions. Only the slot and
group counters add after them.

Forwarding window
~~~~~~~~~~~~~~~~~

A triangle in P2 in cycle c had its remap words read at the edge that starts
cycle c. That read contains every write captured at an earlier edge. It lacks
exactly two writes:

- the word written in cycle c-1, which is captured on the same edge as the
  triangle's read address;
- the word written in cycle c, which is captured at the end of cycle c.

The lookup takes the second from the head of the write queue and the first from
a register that keeps the word written in the previous cycle. A byte is taken
from the newer of the two when both write it, then from the older, then from the
remap copy. Because a stalled triangle is read again in every cycle, the window
stays two writes long however long the triangle waits. While the previous
triangle's further words drain, the waiting triangle is read again each cycle,
and in the cycle in which it leaves P2 the queue writes its last word, which is
the newer window entry.

Valid-bit correction window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid bits of a triangle in P2 in cycle c were read combinationally in cycle
c-1 and registered. P3 updates the valid flops at its end. The read therefore
lacks exactly the updates of two P3 triangles:

- the triangle in P3 in cycle c-1, whose update reached the flops at the edge
  that starts cycle c;
- the triangle in P3 in cycle c, whose update reaches the flops at the end of
  cycle c.

Each update clears a viewport when a batch closes before or after the triangle,
and sets the bits of the triangle's new vertices in each viewport whose batch
does not close after it. The correction applies the older update first:
``valid = (((read and not clear_old) or set_old) and not clear_new) or set_new``.
A close clears every valid bit of its viewport. The remap table itself is never
cleared, because a byte is used only while its valid bit is set.

Read during write
~~~~~~~~~~~~~~~~~

The design relies on one property of the 1R1W macros: a write captured at one
edge is returned by every read whose address is captured at a later edge. The
behavioural models read before write, so a read whose address is captured on the
same edge as a write to the same word returns the old word. The remap lookup
forwards that write, so it works with either outcome. The batch macros are
never read and written at one word in the same cycle, because the readout reads
only slots whose batch has closed and whose last record has been written.

Remap write queue
~~~~~~~~~~~~~~~~~

The new vertices of a triangle lie in up to three remap words (word v[7:1] of
each corner). Corners in one word share one write, with a byte mask that sets
byte 4 x v[0] + k for each viewport k in which the vertex is new. The words that
carry a byte are packed in corner order into a queue of three. The head is
written into all three remap copies in every cycle in which the queue is not
empty, so the first word is written in P3 and the others in the following
cycles. The next triangle leaves P2 only in a cycle in which at most the head
word is left, so after a triangle whose new vertices lie in k words the next one
leaves P2 k cycles later. With no other stall, the partition takes one triangle per cycle
plus one cycle for each further remap word, as the specification states.

Batch open and close
--------------------

Each viewport keeps the state of its open batch: whether a batch is open, its
vertex count nv, its triangle count nt, the number of ring groups that it fills,
its slot and its ring base group. For a triangle that selects the viewport:

- With no batch open, the triangle opens one, and all its distinct vertices are
  new.
- With a batch open, the vertices whose corrected valid bit is clear are new.
  If nv plus the new vertices would exceed ``VERTS``, the open batch closes
  before the triangle, which then opens the next batch with all its distinct
  vertices new. Both happen in the same cycle.
- New vertices take the indices nv, nv+1 and nv+2 in the order v0, v1, v2,
  where nv is 0 in a new batch.
- The batch closes after the triangle when this is its 32nd triangle.

An entry with bit 39 set closes every open batch of the partition after its
triangle, including batches that the triangle does not select. An end-only entry
(partition mask zero) closes them without a triangle. A close clears the
viewport's valid bits. Note that one entry can close two batches of a viewport:
the batch that overflows and the batch that the same triangle opens, when it
also ends the meshlet.

A batch opens only when a slot is free and the ring has a full reservation free
(see `Slots and ring`_). The decision to stall is taken from registers alone, so
that it stays out of the remap loop. A triangle waits in P2 when a selected
viewport has no batch open and cannot open one, or when its open batch holds more
than ``VERTS`` - 3 vertices and could not be replaced, that is no slot is free or
a closed batch still holds ring groups. Such a triangle may wait although it
turns out not to overflow. The wait ends without any further entry, because the
readout frees slots and groups on its own.

Slots and ring
--------------

Each viewport's 64x64 batch macro holds four slots of 16 words. Slot s uses
words 16s to 16s+15, and record r of a batch is written into word 16s + r/2, in
bits 31:0 for an even r and bits 63:32 for an odd r, with a bit mask. A record is
``{layer, index of v2, index of v1, index of v0}`` as in the Batch format.
Slots are used in turn, so the oldest closed batch is always in the slot after
the last one sent. A slot record in flops keeps the batch's meshlet sequence
number and ring base group, written when the batch opens, and its vertex and
triangle counts, written when it closes. The slot is marked closed at the end of
P3 of the entry that closes the batch, on the edge that writes that entry's
records and ring entries, so every record of the batch is in the macro by then.

The vertex ring of a viewport has 2 x G groups of eight 8-bit entries, where
G = ceil(``VERTS``/8). It is ``2 x VERTS`` entries when ``VERTS`` is a multiple
of 8. Local vertex j of a batch with base group b sits in entry 8b + j, modulo
the ring size. Each entry has its own clock gate, and the entries are written
from four lanes (entry e from lane e mod 4), so the up to three new vertices of a
triangle, which go to consecutive entries, need no write multiplexer.

.. list-table:: Slot and ring rules
   :header-rows: 1

   * - Event
     - Slots
     - Ring
   * - A batch opens
     - Takes the next slot in turn. Needs fewer than four slots in use
     - Starts at the base group that follows the previous batch. Needs at most
       G groups held by closed batches, so that G groups are free
   * - A batch closes
     - Keeps its slot
     - Keeps ceil(nv/8) groups and returns the rest of its reservation
   * - A vertex word leaves
     -
     - Frees one group, because vertex word j carries group b + j
   * - The last word leaves
     - Frees the slot
     -

Readout
-------

Each viewport has a readout engine that sends its oldest closed batch. It moves
through the phases header, vertex words and triangle words. After the last word
it starts the next closed batch at once, or waits idle until a batch closes.

.. list-table:: Batch words
   :header-rows: 1

   * - Phase
     - Word
     - Source
   * - Header
     - 1
     - Slot record, with viewport 4 x ``part_id`` + k
   * - Vertex
     - ceil(nv/8)
     - Ring group b + j. Bytes past nv are sent as zero
   * - Triangle
     - ceil(nt/2)
     - Batch macro word 16s + j. When nt is odd, bits 63:32 of the last word
       are sent as zero, so a record that was never written never leaves

The batch macro is read one word ahead. Its read address is the word that will
be next after the current cycle's send, so the triangle words can leave in
consecutive cycles. The macro is read only while the engine is sending a closed
batch.

``bat_req[k]`` pulses for one cycle, from a flop, for each batch that closes.
When two slots close in one cycle, a count holds the pulse still owed and sends
it in the next cycle. The engine follows the Batch transfer rules:

- ``bat_grant`` and ``bat_credit`` are registered at the input, and the engine
  acts on these registered copies;
- it adds each credit that it sees while it sees the grant high, and clears its
  count in every cycle in which it sees the grant low;
- it sends a word in a cycle in which it sees the grant high and has a counted
  or newly seen credit, and spends one credit per word;
- in the cycle of a batch's last word it moves to the header of the next slot
  when that slot is closed, with the slot's ring base, so that the next credit
  can take that header.

``bat_data`` holds zero when no word is sent.

Latency
-------

With no contention, an entry on the pins in cycle t has its record written into
the batch macros of its viewports at the end of cycle t+3, four cycles after it
was on the pins and within the 5 cycles that the top relies on. The number of
remap words does not change this, so a triangle with three new vertices in three
words, such as (0, 2, 4) as the first triangle of a batch, has the same latency.

The RTL holds a concurrent assertion of this bound. It defines no contention as:

- the entry has a nonzero partition mask and the partition is out of reset from
  cycle t on;
- the FIFO is empty in cycle t+1, so the entry is the P1 head, and P2 does not
  stall in cycle t+1;
- P2 does not stall in cycle t+2.

It then requires that the batch macro write enables in cycle t+3 equal the
entry's partition mask and that the P3 layer equals the entry's layer. The
stall term covers both the previous triangle's queued remap words and a
missing slot or ring reservation.

Reset and idle
--------------

``rst_n`` is synchronous and active low. From the first edge at which it is seen
low, every output is low, the FIFO is empty and no entry is taken. ``rst_n``
itself reaches only the input registers, the FIFO pointers and the output flops.
The rest of the control state resets from a registered copy of ``rst_n``, one
cycle later, which keeps the large reset tree off the port's timing budget. The
outputs stay low until that copy has risen too, so a reset of a single cycle
leaves no output from the state before it. An entry on the pins in the first
cycle after the reset is taken.

Only control state is reset: pointers, counts, phases, the valid flags of the
pipeline stages and the outputs. The valid bits are cleared through the close
path, which P3 drives for every viewport while reset is low, so the reset does
not fan out to the 1,024 valid flops. The rings, slot records, FIFO entries,
remap copies and batch macros are not reset. None of them is read before it has
been written.

``part_idle`` is registered. It is high when the input register and the FIFO are
empty, nothing is in P2 or P3, the write queue is empty, no batch is open and no
closed batch is held.

Clock gating
------------

Every clock gate is a ``vpmc_clock_gate`` whose test enable is ``scan_en`` or
``test_mode``. The gates give the registers behind them their enables, so the
registers need no hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - FIFO entries
     - 8
     - The entry is written
   * - P2 and P3 triangle registers
     - 2
     - An entry moves into the stage
   * - Per-viewport P3 record registers
     - 4
     - The triangle selects the viewport
   * - Valid bits, blocks of 32 vertices of one viewport
     - 32
     - A clear of the viewport or a set in the block
   * - Remap write queue and previous word
     - 2
     - The queue loads or shifts, or a word is written
   * - Ring entries
     - 2 x G x 8 in each viewport, 512 in all at ``VERTS`` = 64
     - The entry is written
   * - Slot records
     - 2 per slot, 32
     - The batch opens, or closes, in that slot
   * - ``bat_data``
     - 4
     - A word is sent, the previous cycle sent one, or reset

Size
----

The sizing parameter is ``VERTS`` (default 64, accepted 32 to 96). It sets the
ring size and the vertex count at which a batch closes.

.. list-table:: Synthesis at the SS corner, 1.0 ns, ``VERTS`` = 64
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 22,626
   * - Flops
     - 7,302
   * - Clock gates, with those that synthesis adds
     - 647
   * - Other logic cells
     - 14,677
   * - Macros
     - 7 (3 fakeregfile_128x64, 4 fakeregfile_64x64)

The figures come from the project's synthesis script, the one that ``make
synth-part`` runs, on this RTL. They are estimates, because the macros have only
typical timing views. A trial synthesis of the same RTL against a 700 ps clock
met every path between registers by the synthesis layout estimate, so the remap
loop has room at 1.0 GHz before placement. Layout has not been run on this RTL.

Checks
------

The RTL holds two concurrent assertions: the uncontended latency above, and an
input FIFO that never receives an entry while it holds 8. The top-level
testbench passes all seven of its runs in the simulator with this RTL, and its
workload run reports ``FIGURE rate_pct 105.35``. No partition-level testbench is
part of the repository.
