010: the top's cell growth from synthesis to routing
====================================================

The top's synthesized netlist has 12,517 standard cells (12,513 logic cells in
the sign-off's count), and the routed top of run 009 had 22,067, a growth of
9,550 cells or 76%. The partition grows 14% over the same flow. Every
checkpoint of the top was read in the layout tool, and each cell that is not in
the synthesized netlist was classed by its name, its master, the stage at which
it first appears, and the real driver and loads that it stands between. Cells
on scan paths are counted by position first, every other cell by the step that
made it.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Cells, run 009
     - Share of the growth
     - Cells, 7c8ce14
   * - Noise repair of nets into and over the blocks
     - global route
     - 5,117
     - 53.6%
     - 0
   * - Buffers kept from timing-driven placement
     - global place
     - 1,882
     - 19.7%
     - 0
   * - Hold repair
     - post_cts, global route
     - 1,099
     - 11.5%
     - 405
   * - Clock tree
     - cts
     - 446
     - 4.7%
     - 444
   * - Port buffers
     - resize
     - 379
     - 4.0%
     - 429
   * - Scan: trees of ``scan_en`` and ``test_mode``
     - global place, resize
     - 243
     - 2.5%
     - 253
   * - Setup repair (buffers and rebuilt logic)
     - resize, post_cts
     - 199
     - 2.1%
     - 457
   * - Scan: ``scan_in`` to the partitions
     - global place, global route
     - 120
     - 1.3%
     - 22
   * - Scan: clamps to ``scan_out``
     - global route
     - 101
     - 1.1%
     - 21
   * - Tie cells
     - resize
     - 31
     - 0.3%
     - 31
   * - repair_design (slew, load, long wires)
     - resize
     - 25
     - 0.3%
     - 625
   * - Synthesized cells taken out by repair
     - all
     - −92
     - −1.0%
     - −66
   * - Placed cells
     -
     - 22,067
     -
     - 15,138
   * - Taps and end caps, outside the placed count
     - tapcell
     - 2,359
     -
     - 2,359

No clamp cell is added by the flow. Repair took one clamp cell out in run 009
and 26 once the noise repair was gone, which the fixes below stop.

Causes and fixes
----------------

More than half of the growth was repair against noise that no limit asks for.
Without the timing aim, the layout tool's repair_design still cures nets that
run into or over hardened blocks. At global routing it named 5,168 of the top's
17,365 nets for sharper edges, and then reported::

  [INFO RSZ-0038] Inserted 5292 buffers in 5065 nets.

Sign-off times without crosstalk and checks slew, load and fanout alone. The
tool's settings now turn these cures off (d28d8b8). This also removed the
strings of 90 buffers between the clamps and ``scan_out`` and 72 on the chain
inputs of the partitions, and changed the placer's own buffering, so the tree
and the other classes moved in that run too.

Timing-driven global placement buffers and sizes the netlist at overflows of
0.3 and 0.18, and by default keeps that work::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 268.287 um^2 (+10.89%)

It made 2,985 buffers on the rough placement, of which 1,882 were still there
at the end. The top now keeps none of it (e13b70e). Resize's repair_design then
adds 852 buffers and setup repair about 600 on the spread placement, and the top
needs 75 fewer hold buffers. The partition keeps the placer's default.

The hold repair at global routing did more than the 10 ps margin asks. It found
61 ends under the margin and put in 784 buffers (79 and 805 once the noise
repair was gone), most of them on ends that already met it. A batch data path
from a partition through its clamp into the crossbar's capture register, at
the fast corner, shows the padding::

  u_part0/clk -> u_part0/bat_data[159] -> u_clamp ... -> hold3193 -> hold3425
      -> u_xbar.g_capture[2].captured[31]/D      slack 56.4 ps with both buffers, 28.5 without

The top's hold repairs now stop at the margin (80898f1 for the tool's option,
a425c50 for the setting), which took the hold buffers from 1,161 to 422. The
margin itself is unchanged.

Repair rebuilt cones of logic through the clamp cells, so a partition output
could lose the isolation cell that the power intent names. The floorplan now
marks all 1,096 clamp cells as not to be touched (9141bf4). Because the chain
outputs behind the clamps are constant in the functional mode, buffer_ports
left them bare, and with the noise buffers gone sign-off's electrical check
failed::

  fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

Resize now puts one buffer on each output port that buffer_ports skipped
(7c8ce14). The floorplan scripts were no inputs of the floorplan stage, so an
edit to them rebuilt nothing; they are now (3f3f381).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Placed cells
     - Hold buffers
     - Setup, SS
     - Hold, FF
     - Edges over adjusted capacity
   * - ed1dddc
     - run 009
     - 22,067
     - 1,099
     - +52.0 ps
     - +11.2 ps
     - 5
   * - d28d8b8
     - no noise repair
     - 15,999
     - 980
     - +111.7 ps
     - +7.8 ps
     - 6
   * - 9141bf4
     - clamp cells kept
     - 16,236
     - 1,161
     - +17.2 ps
     - +11.9 ps
     - 5
   * - a425c50
     - hold repair stops at the margin
     - 15,497
     - 422
     - +50.5 ps
     - +9.5 ps
     - 1
   * - e13b70e
     - no buffering kept from placement
     - 15,037
     - 347
     - +111.7 ps
     - +8.0 ps
     - 35
   * - 7c8ce14
     - buffers on constant outputs
     - 15,138
     - 405
     - +103.6 ps
     - +8.1 ps
     - 28

Slacks are the flow's final report on extracted wires, and edges over capacity
are those of global routing after repair, against the capacity left by the 25%
adjustment. Every one of them had free tracks, and the router ended without a
violation in each run. The runs between d28d8b8 and e13b70e still had the bare
chain outputs.

On 7c8ce14 the sign-off checks of slack, clocks, electrical, placement, routing,
parasitics, equivalence, structure and crossings pass, with setup +110.6 ps at
SS and hold +5.6 ps at FF (poff mode; +11.3 ps in run 009). The worst hold ends
are the triangle input registers, where repair stopped at 10 ps on estimates.
The project's flat clock check passes (top sinks inside the partitions' window
of 326.4 to 348.9 ps, flat skew 23.6 ps), as do flat timing in every mode and
corner (setup +45.5 ps, hold +6.2 ps), the SLVT share (top 5.5%, against 7.1%),
the scan shift through all 18 chains, and the four-state reset and power
benches on the final netlist. The partition's checkpoints and views are the
same as before.

What is left
------------

The taps and end caps follow the kit's rule, a tap every 25 um and an end cap
at each end of the 1,021 row pieces that the SRAMs and the partitions cut. They
are outside the placed count.

The clock tree is needed. The top's registers must sit inside the partitions'
window, about 330 ps after the clk pin at SS, so the tree is 13 levels deep,
and its leaves behind 178 clock gates aim at a 37.5 ps slew and mostly drive 4
to 13 pins each.

Of the 405 hold buffers, 127 sit on ``tri_data`` and 26 on ``apb_pwdata``.
These ports are timed from a reference register near the mean arrival, which
shares no clock path with the capture register, so the 5% early and late
derates on about 240 ps of tree open 26 ps between them at FF on the estimates
of global routing::

  u_regs.u_drop_count.count[0]/CLK          230.5  (reference, early)
  u_tri_in.word[47]/CLK                     257.1  (capture, late)

Another 87 sit at the write data of the SRAMs, whose hold time is 50 ps and
whose clock comes after that of the write buffer registers, and 149 on scan
links, 141 of them in the crossbar, where a register behind one clock gate feeds
the next register of the chain behind another gate and its extra leaf. These
follow the chain order, which belongs to scan stitching.

repair_design and setup repair now carry 1,082 cells, which follow from the
floorplan. The spine is 39.7 um wide and 187 um tall. Most of these buffers sit
on nets from the capture registers of the north partitions' batch outputs,
which lie under their pins at mid-height and behind the SRAMs, to the raster
FIFOs at the south end (511 buffers on 440 nets, whose boxes measure 87 um in
half perimeter on average), on the distribution buses and on the SRAMs' write
data. Setup repair on ideal clocks starts from −885 ps at the meshlet counter
and ends at +107.2 ps. The port buffers are needed because sign-off wants a
buffer at every port, and the scan enable reaches 4,338 registers.

Hold slack at sign-off is now 5.6 ps, where the padding had left 11.3 ps. The
margin of 10 ps on estimates loses about 4 ps to extraction on the port paths.

A whole sign-off of the top on the new GDS passed every check but the record,
which compares with ``runs/signoff.csv`` and fails on the changed figures::

  fail cell_area_um2: 2741.6, recorded as 3294.6 (within 65.9)
  fail setup_slack_ns: 0.11063, recorded as 0.06343 (within 0.02)
  fail wire_length_um: 2.1007e+05, recorded as 2.1609e+05 (within 4.32e+03)

DRC and LVS are clean, the static drop is 1.86% (as in run 009) and the power
246.3 mW. A run with ``--record`` renews the file. The partition was not run
again, since its layout and views did not change.

Not tried: a coarser clock tree (larger leaves or another slew aim), an earlier
clock at the SRAMs against their hold, a placement density that leaves room for
the repair now that the placer keeps none (global routing has 28 edges over the
adjusted capacity, against 5), and any change of the partitions' pins or
orientation.
