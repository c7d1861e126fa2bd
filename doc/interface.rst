Interface of the viewport-array multicast unit
==============================================

The unit takes meshlet triangles on one valid/ready input, sends each triangle to
every viewport that it selects, and returns per-viewport batches of at most 32
triangles and ``VERTS`` vertices on four raster ports. Vertices are deduplicated
and renumbered inside each batch. This document gives what you see at the ports
and registers of ``vpmc``, and the interface between the top and its partitions.
It is written so that you can verify the unit from it.

All signals are active high unless the name ends in ``_n``. Every port except the
APB ports and the asynchronous inputs is timed to ``clk``.

Triangle input
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tri_valid``
     - in
     - 1
     - A triangle word is offered
   * - ``tri_data``
     - in
     - 64
     - The triangle word
   * - ``tri_ready``
     - out
     - 1
     - The unit accepts the word in this cycle

A word is accepted in every cycle in which ``tri_valid`` and ``tri_ready`` are
both high. ``tri_ready`` does not depend on ``tri_valid`` in the same cycle, and
you may hold or change ``tri_data`` freely while ``tri_ready`` is low, and
``tri_valid`` may fall before the word is accepted.

Triangle word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``v0``
     - Meshlet vertex index of corner 0
   * - 15:8
     - ``v1``
     - Meshlet vertex index of corner 1
   * - 23:16
     - ``v2``
     - Meshlet vertex index of corner 2
   * - 27:24
     - ``viewport``
     - Viewport index, used when ``mask`` is zero
   * - 38:28
     - ``layer``
     - Render target layer, passed through to the triangle record
   * - 54:39
     - ``mask``
     - Viewport mask, bit n selects viewport n
   * - 55
     - ``last``
     - Last triangle of the meshlet
   * - 63:56
     - reserved
     - Ignored

The effective mask of a triangle is ``mask``, or the one-hot mask of
``viewport`` when ``mask`` is zero, ANDed with the ``VP_ENABLE`` register. The
register value that applies is the one held when the triangle is accepted.

A triangle whose effective mask is zero is dropped and counted in
``DROP_COUNT``. Its ``last`` flag still ends the meshlet.

A meshlet is the run of triangles up to and including one with ``last`` set. A
meshlet also ends at its 256th triangle when that triangle does not carry
``last``. The unit then sets ``ERROR.OVERLONG``, and the next triangle starts a
new meshlet. A meshlet can also be closed by ``CONTROL.CLOSE_MESHLET`` (see
`Power control`_).

Each meshlet gets a 16-bit sequence number. The first meshlet after a core reset
has number 0, and every meshlet end, forced or not, advances the number by one,
wrapping at 65535. The number is kept on the always-on rail, so a power cycle of
the partitions does not restart it.

Corners may repeat a vertex (degenerate triangles). Such a triangle is passed on
like any other, and its repeated corners get the same local index.

Raster ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rast_valid``
     - out
     - 4
     - Bit k: port k holds a word
   * - ``rast_last``
     - out
     - 4
     - Bit k: the word is the last of its batch
   * - ``rast_data``
     - out
     - 256
     - Port k uses bits 64k+63 to 64k
   * - ``rast_ready``
     - in
     - 4
     - Bit k: the rasterizer takes port k's word in this cycle

A word moves in every cycle in which ``rast_valid[k]`` and ``rast_ready[k]`` are
both high. Once ``rast_valid[k]`` is high, it, ``rast_last[k]`` and the port's
data stay unchanged until the word moves. Each port can move one word in every
cycle. While ``rast_valid[k]`` is low the port's data carries no word, but it is
never unknown: it is zero after a core reset and otherwise holds the last word
that the port sent.

Batch format
~~~~~~~~~~~~

A batch is one header word, then its vertex words, then its triangle words, all
on one port and without words of another batch in between. ``rast_last`` is high
on the final word. With ``nv`` vertices and ``nt`` triangles a batch has
``1 + ceil(nv/8) + ceil(nt/2)`` words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Viewport, 0 to 15
   * - 7:4
     - Zero
   * - 23:8
     - Meshlet sequence number
   * - 31:24
     - Vertex count ``nv``, 1 to ``VERTS``
   * - 39:32
     - Triangle count ``nt``, 1 to 32
   * - 63:40
     - Zero

Vertex word j carries local vertices 8j to 8j+7. Byte b (bits 8b+7 to 8b) holds
the meshlet vertex index of local vertex 8j+b. Bytes past ``nv`` are zero.

Triangle word j carries triangle records 2j (bits 31:0) and 2j+1 (bits 63:32). A
record past ``nt`` is all zeros.

.. list-table:: Triangle record
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - Local index of corner 0
   * - 13:7
     - Local index of corner 1
   * - 20:14
     - Local index of corner 2
   * - 31:21
     - Layer

Batch building
~~~~~~~~~~~~~~

Each viewport builds its batches from the triangles that select it, in the order
in which they were accepted. A batch opens with its first triangle, so an empty
batch is never sent. Local vertex indices are given in order of first use: the
corners of each triangle are taken in the order ``v0``, ``v1``, ``v2``, and a
vertex that the open batch already holds keeps its index.

An open batch closes:

- right after its 32nd triangle;
- when the next triangle for the viewport would take its vertex count past
  ``VERTS``. That triangle then opens the next batch, and all of its vertices
  are new in it;
- at the end of a meshlet, after the meshlet's last triangle, whether or not
  that triangle selected the viewport or was dropped.

Batches of one viewport leave in the order in which they closed, and a batch
never interleaves with another on its port. Which port carries a batch is free,
and so is the order between batches of different viewports.

Registers
---------

APB ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``

The registers live in the ``clk`` domain, so every access crosses and takes
several cycles of both clocks. ``apb_pready`` stays low until the access has
been done on the ``clk`` side. An access to an unmapped address, or a write to a
read-only register, ends with ``apb_pslverr`` high, does nothing and reads zero.
``apb_pstrb`` and ``apb_pprot`` are not supported.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5650_4D43
     - Identifies the unit
   * - 0x004
     - ``VP_ENABLE``
     - RW
     - 0x0000_FFFF
     - Bits 15:0 enable viewports 15 to 0. Bits 31:16 read zero
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``CLOSE_MESHLET``: writing 1 closes an open meshlet. Reads zero
   * - 0x00C
     - ``STATUS``
     - RO
     - none
     - Bit 0 store empty, bit 1 clamps open, bit 2 ``pwr_off_ack``, bit 3
       meshlet open, bit 4 every partition idle. Bit 4 reads 0 while the
       clamps are closed
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - Bit 0 ``OVERLONG``: a meshlet reached 256 triangles without ``last``.
       Bit 1 ``CLOSED``: a meshlet was closed by ``CONTROL.CLOSE_MESHLET``
   * - 0x014
     - ``TRI_COUNT``
     - RO
     - 0
     - Triangles accepted, dropped ones included
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - 0
     - Triangles dropped for an empty effective mask
   * - 0x01C
     - ``MESHLET_COUNT``
     - RO
     - 0
     - Meshlet ends taken at the input. Bits 15:0 are the sequence number of
       the next meshlet to be accepted
   * - 0x020
     - ``BATCH_COUNT``
     - RO
     - 0
     - Batches that have left on the raster ports (words with ``rast_last``)

The counters are 32 bits wide and wrap. A read returns the value held in some
cycle between the start of the access and ``apb_pready``, so an event in that
window may or may not be counted. In ``ERROR``, an event in the same cycle as a
write of 1 to its bit leaves the bit set.

A write to ``VP_ENABLE`` applies to every triangle accepted after the write's
``apb_pready``, and to none accepted before its ``apb_psel``. A triangle accepted
in between may see either value.

``CONTROL.CLOSE_MESHLET`` with no meshlet open does nothing. With a meshlet open,
the meshlet ends as if its last accepted triangle had carried ``last``, and
``ERROR.CLOSED`` is set. While the store is full, the command waits for a free
entry, so it can take effect after the write's ``apb_pready``, but always before
the next triangle is accepted. STATUS bit 3, ``ERROR.CLOSED`` and
``MESHLET_COUNT`` change when it takes effect, and a second write of 1 while it
waits adds nothing. A triangle accepted in the same cycle as the command takes
effect belongs to the closed meshlet. When that triangle ends the meshlet
itself, by ``last`` or as its 256th, the command finds no meshlet open and
``ERROR.CLOSED`` stays clear.

Power control
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pwr_off_req``
     - in
     - 1
     - Asynchronous. High asks the unit to make the partition rail safe to switch off
   * - ``pwr_off_ack``
     - out
     - 1
     - High from the cycle after the partitions are clamped, in reset and without
       clock, until the clamps open again

The partition rail may be switched off only while ``pwr_off_ack`` is high, and
must be on again before ``pwr_off_req`` falls.

Power-down
  After ``pwr_off_req`` rises, the unit accepts triangles until no meshlet is
  open, then drops ``tri_ready``. A triangle that starts a new meshlet can still
  be accepted up to 3 clk cycles after ``pwr_off_req`` rises. A meshlet that is
  open at that point keeps the input open until its end arrives, or until
  software closes it with ``CONTROL.CLOSE_MESHLET``. There is no time-out,
  because a meshlet may pause for any number of cycles. The unit then drains the
  store and the partitions, closes the clamps, asserts the partition reset,
  stops the partition clock, and raises ``pwr_off_ack``. Every batch of the
  accepted triangles has left the partitions by then. Words still in the raster
  FIFOs leave as usual.

Power-up
  When ``pwr_off_req`` falls, the partition clock runs with the partition reset
  held for 8 cycles, the reset is released, the clamps open, ``pwr_off_ack``
  falls and ``tri_ready`` may rise again.

Withdrawn request
  A request that falls before the clamps have closed returns the unit to normal
  operation with no other effect. A request that falls after the clamps have
  closed but before ``pwr_off_ack`` has risen completes as a power-up.
  ``pwr_off_ack`` does not rise, unless the request fell less than 2 clk cycles
  before it would have; it then falls again with the power-up. After you lower
  ``pwr_off_req``, keep it low for at least 3 clk cycles and until
  ``pwr_off_ack`` is low before you raise it again.

While the partitions are off, ``tri_ready`` is low, the registers work, and the
raster ports show only what the raster FIFOs still hold.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous inputs. Each is
synchronized to its own clock, so it acts synchronously at the third edge of
that clock after it changes, and only while that clock runs.

Core reset alone
  While the synchronized ``rst_n`` is low, ``tri_ready`` and ``rast_valid`` are
  low, and the store, the raster FIFOs, the distribution, the allocator and every
  register in the ``clk`` domain return to their reset values. The sequencer
  returns to partitions off (clamps closed, partition reset asserted, partition
  clock stopped, ``pwr_off_ack`` high). After the reset it powers the partitions
  up as above only if the synchronized ``pwr_off_req`` is low, so a core reset
  while the rail is off never opens a clamp. Triangles and words in flight are
  lost. An APB access waits with ``apb_pready`` low until the core reset has
  ended and then completes normally. A read whose data had already been taken on
  the ``clk`` side before the reset returns that data. The first triangle can be
  accepted once ``tri_ready`` rises, 10 to 20 clk cycles after ``rst_n`` rises.

APB reset alone
  While the synchronized ``presetn`` is low, ``apb_pready`` and ``apb_pslverr``
  are low and the bridge returns to idle. An access in progress is either done
  once or not done at all, and no other register changes. The ``clk`` domain
  keeps running. An access whose setup phase is sampled at the first rising
  ``pclk`` edge after ``presetn`` rises completes normally.

Power-on
  The request synchronizer of the register crossing is not reset, so that a core
  reset cannot cut an access in half. At power-on, hold ``rst_n`` low until
  ``presetn`` has been low for at least 2 ``pclk`` cycles with both clocks
  running, so that the synchronizer holds a defined idle request when the core
  reset ends.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every chain
   * - ``test_mode``
     - in
     - 1
     - Opens the clamps, runs the partition clock, releases the partition reset
       and enables every clock gate
   * - ``scan_in``
     - in
     - 20
     - Chain inputs, bit n for chain n
   * - ``scan_out``
     - out
     - 20
     - Chain outputs, bit n for chain n

Hold ``scan_en`` and ``test_mode`` low in functional operation. While
``test_mode`` is low, ``scan_out`` bits 0 to 15 are held at zero by the
partition clamps, so that a chain's last flop, which has no reset, cannot make
them unknown after a power-up.

Each flop inverts, so a chain with an odd number of flops returns its input
inverted. The chains are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Runs through
     - Flops
   * - 4p+c (p, c = 0 to 3)
     - ``clk``
     - Chain c of ``u_partp``
     - 1,828 for c = 0 to 2, 1,826 for c = 3
   * - 16
     - ``clk``
     - The southern third of the top's ``clk`` flops, by height in the spine
     - 1,052
   * - 17
     - ``clk``
     - The middle third
     - 1,052
   * - 18
     - ``clk``
     - The northern third
     - 1,050
   * - 19
     - ``pclk``
     - Every ``pclk`` flop of the top
     - 69

Partition interface
-------------------

Each partition ``u_partp`` serves viewports 4p to 4p+3, which it calls local
viewports 0 to 3. Every partition output is a flop inside the partition, and the
top takes every partition output through a clamp cell into its flops. The top
drives ``bat_grant`` from a flop, and ``bat_credit`` from its credit flop or
from a late credit (rule 8 of section `Batch transfer`_), which a few gates
decide from the top's flops alone. No path runs from a partition output to a
partition input without a flop, and both directions of data run on credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Partition clock, gated in the top
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the sequencer
   * - ``part_id``
     - in
     - 2
     - Partition number p, tied in the top
   * - ``dist_valid``
     - in
     - 1
     - A distribution entry is sent in this cycle
   * - ``dist_data``
     - in
     - 56
     - The entry
   * - ``dist_credit``
     - out
     - 1
     - One entry has left the input FIFO
   * - ``bat_req``
     - out
     - 4
     - Bit k: a pulse for each batch of local viewport k that closes
   * - ``bat_grant``
     - in
     - 4
     - Bit k: local viewport k may count credits
   * - ``bat_valid``
     - out
     - 4
     - Bit k: a batch word of local viewport k
   * - ``bat_last``
     - out
     - 4
     - Bit k: the word is the last of its batch
   * - ``bat_data``
     - out
     - 256
     - Local viewport k uses bits 64k+63 to 64k
   * - ``bat_credit``
     - in
     - 4
     - Bit k: local viewport k may send one more word
   * - ``part_idle``
     - out
     - 1
     - No entry held, no triangle in flight, no open or closed batch
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Chains 4p to 4p+3

Distribution entry
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Corners ``v0``, ``v1``, ``v2``, 8 bits each, as in the triangle word
   * - 34:24
     - Layer
   * - 38:35
     - Partition mask, bit k selects local viewport k
   * - 39
     - Meshlet end
   * - 55:40
     - Meshlet sequence number

The top sends an entry to every partition whose mask is not zero. At every
meshlet end it sends an entry to all four partitions, with a zero mask
(end-only) to those that the last triangle does not select. The input FIFO holds
8 entries, so the top starts with 8 credits for a partition when the partition's
reset is released, spends one for each entry and regains one for each
``dist_credit`` pulse.

Batch transfer
~~~~~~~~~~~~~~

A viewport's batches leave the partition on credits, one word for each credit,
in the order in which they closed. The transfer follows these rules:

1. The viewport pulses ``bat_req[k]`` high for one cycle for each batch that
   closes, at most one pulse a cycle and in the order of closing. When two
   batches close in one cycle, the second pulse follows in the next cycle.
2. The top holds ``bat_grant[k]`` high while the clamps are open and low while
   they are closed.
3. The top sends at most one ``bat_credit[k]`` pulse a cycle, and never more
   credits than the words of the batches that the viewport has announced. Each
   batch counts as 3 words, its least length (a header, one vertex word and one
   triangle word), until its header has passed the partition's outputs, and as
   ``1 + ceil(nv/8) + ceil(nt/2)`` words from the cycle after.
4. The viewport counts credits only while it sees ``bat_grant[k]`` high, and
   clears its count in every cycle in which it sees the grant low. For each
   credit it sends the next word of its oldest closed batch. After a batch's
   last word the next credit takes the next closed batch's header.
5. A viewport that sees a credit with its grant high and no earlier credit
   counted sends the word in that cycle, so the word is on ``bat_data[k]`` 2
   cycles after the credit pulse is on ``bat_credit[k]``. By rule 3 the word
   always exists, so no credit is ever counted.
6. A viewport's batch goes to a raster port only after its previous batch's
   last word has moved on its raster port, unless both go to the same port.
7. Each port gives one slot a cycle to the viewport that it carries, while its
   FIFO has an entry that no slot has taken. A slot either writes a header
   that the top holds or sends a credit. A word is written into the FIFO 3
   cycles after its slot, the cycle in which it is on the partition's outputs
   by rule 5.
8. A port that has given a slot to every counted word of the viewport that it
   carries gives no slot while the length of a batch that it ran into is not
   known, unless it runs into the viewport's next announced batch. When the
   port gave no slot in the cycle in which that batch's header was on the
   partition's outputs, and the header shows more than 3 words, the top sends
   a late credit for the viewport in the next cycle, if a FIFO entry is free.
   The late credit comes straight from the top's decision, not from the credit
   register, and its word is written into the FIFO 3 cycles after the empty
   slot. In the cycle of a late credit the port takes a slot of its own only
   while 2 FIFO entries are free.

A port carries a viewport from the first slot of one of its batches until it
has given a slot to every word of the batch. That needs the batch's length, so
a port that has started a batch before its header passed carries the viewport
at least until the header has passed. A port that carries no viewport is
vacant, and a viewport that a port carries is never fetched.

The top starts a batch in one of two ways, each with the credit for its
header. A viewport that no port carries and that has announced a batch has
that batch's header fetched at once. The top keeps the header's fields, and the
batch waits for a port. A port whose viewport has announced another batch takes
it in the slot after its last known word, unless another viewport is assigned
to the port or a waiting header may go to it. The credits that follow count by
rule 3, so a port can run from one of its viewport's batches into the next
before the first one's length is known.

Two picks a cycle assign waiting batches to the ports that want one, and an
assignment takes effect in the next cycle. A port wants a batch when no batch is
assigned behind its current one, the current batch's length is known and it is
at most 3 slots from its end, and its rasterizer is not stalling (``rast_valid``
high with ``rast_ready`` low in the cycle before). A vacant port wants one
unless its rasterizer stalls. Vacant ports come first, then the port whose
current batch has the fewest slots left. Ties go round the ports in turn. Each
pick takes a waiting viewport in round-robin order, the second from the other
end of the order and preferring a viewport that rule 6 binds to its port. When
both would take the same viewport, the first takes one bound to its own port if
it has one. A port whose rasterizer stalls gives back an assigned batch that
has not taken a slot.

Each raster FIFO holds 4 words and its output register, and a word that finds
nothing stored goes straight into the output register. The 5 entries cover the
slots of the 3 cycles from a slot to its write and the cycle until the word
moves. A port with its ready high therefore moves one word in every cycle from
one batch to the next, at every batch length, while batches are assigned to it
or its viewport has announced more. A port falls idle in these cases, counted
from the partition's outputs, where the ``bat_req[k]`` pulse or the header on
``bat_data[k]`` can be seen:

- A batch of a viewport that a port carries, announced when the port has no
  known words left, has its header on ``rast_data`` 5 cycles after the pulse.
- A batch of a viewport that no port carries, with a vacant port, has its
  header on ``rast_data`` 7 cycles after the pulse: the fetch, the pick, the
  first slot, and the 3 cycles to the FIFO.
- A port that ran into a batch of its viewport, which has announced no
  further batch, wants another viewport's batch only once that batch's length
  is known: from the second cycle after its header was on the partition's
  outputs, or the third for a batch of 5 words or more. A batch that waits for
  the port then has its header on ``rast_data`` 7 cycles after that header for
  a run-into batch of 3 or 4 words, 8 cycles for 5 words and 9 for 8 words, so
  the port is idle for 3, 2, 2 and 0 cycles after the run-into batch's last
  word. A waiting batch fetched in the cycle of the run-into batch's first
  credit is assigned earlier, and the port is then idle for 2, 1, 1 and 0
  cycles.
- At most two batches are assigned a cycle, so when three or four ports fall
  vacant at once, the last ones wait a cycle.

While ``rst_n`` of the partition is low, every partition output is low, the
input FIFO is empty and the partition accepts no entry.
