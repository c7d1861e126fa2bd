028: the late credit, the checks of release 1.7, and release 1.8
=================================================================

Release 1.7 left one idle slot in the raster allocator and five misses of
the project's own checks on its layouts. A port that ran into a viewport's
next batch counted it at 3 words until its header came in, one cycle after
the header was on the partition's outputs, so with no further batch
announced the slot of a fourth word stayed empty: 600 strips of 4, 4, 1 and
1 triangles to one viewport took 2,270 cycles where the stated rates give
2,170. On the layouts, the paths from the partitions' ``bat_data`` outputs
into the raster FIFOs missed the crosstalk bound (-39.60 ps at 1.0 GHz,
-59.16 ps at 1.1 GHz) and the model check (+5.02 and +7.83 ps against 2 ps),
the 1.0 GHz top's scan chain 16 ended on a FIFO entry without a reset, so
``scan_out[16]`` was unknown in the four-state power-down run, the 1.1 GHz
top clocked its partition pins 27.8 ps apart, and 26 registers of the
1.0 GHz top lay up to 0.4 ps outside the partitions' clock window. This run
records the change that mends them and the rebuild of both grades by
``make signoff SIGNOFF_FLAGS=--record`` on one build folder, at 8 threads.

The causes and the changes
--------------------------

``eco/xbar_batch_overlap.patch`` now sends the credit of a slot that waited
for a header's length in the next cycle, around the credit register, from
the top's flops through a few gates, so that its word arrives in the slot
where it was due (*Interface of the viewport-array multicast unit*, section
Batch transfer, rule 8). The first version kept a second free FIFO entry
after every empty slot. A review of the changed rules on a cycle model
found that this cost one more idle cycle after every stall of a rasterizer
(*Design review*, R11), and ``+test=stalled_port`` confirmed it on the RTL:
1,215 cycles against 1,092. The entry is now kept only in the cycle of a
late credit. The default build of the top came out 1.0 to 1.3% larger, over
the spine's target, and the top is now synthesized for area at high effort.

The partition's timing views were timed on the layout tool's own
extraction, whose vias have no resistance and which holds about half the
coupling. Flat timing and sign-off read OpenROAD's extraction, so the top
alone read the partitions' output arcs several picoseconds early, and the
crosstalk ECO, which timed the top against the same views, met its targets
on paths that flat timing under the bound missed by 40 to 60 ps. Every view
now reads OpenROAD's extraction of the partition's final DEF, and the ECO
reads a second pair with the partition's coupling counted as the bound
counts it.

The scan stitch kept only a synchronizer's first stage off a chain's end.
It now ends each chain on a flop that reset defines, found by constant
propagation with the reset ports asserted, and the plan check holds the
rule. Of release 1.7's chains, all four partition chains and the top's
chains 16, 18 and 19 ended on flops without a reset.

The tree builder had split the partitions' four ``clk`` pins between two of
its leaf clusters in the 1.1 GHz top. The pins now hang on a branch of their
own, one buffer at their centre driving one at the centre of each pair,
held while the tree is built. The branch's root is sized after the tree and
trimmed after routing to centre the top's registers in the partitions'
window. This is the third attempt at the window, after the trims to within
2 ps and 1 ps of runs 025 and 026.

The crosstalk bound's table stopped on a partition net without coupling
capacitance (``dist_credit``), which the coupling scan had left out; the
scan now lists every net.

Bench
-----

Verilator runs of the patched RTL, in sign-off's bench at both levels of
both grades:

.. list-table::
   :header-rows: 1

   * - Run
     - Bound
     - Release 1.7
     - Release 1.8
   * - ``mixed_strips``
     - 2,170
     - 2,270
     - 2,121
   * - ``stalled_port``, one triangle; strips of 8
     - 1,092; 2,764
     - not run
     - 1,045; 2,724
   * - ``fourfold``, five masks
     - 2,044
     - 2,018 to 2,019
     - 2,018 to 2,019
   * - ``single_viewport``
     - 964; 2,764; 764
     - 917; 2,723; 719 to 723
     - 917; 2,723; 719 to 723
   * - ``short_batches``
     - 2,864
     - 2,844
     - 2,844
   * - workload phase 3; ``rate_pct``
     - 5,104; 100
     - 5,091; 105.40
     - 5,090; 105.40

Thirty-two seeds of the random run passed on the patched RTL, as did the
resets, power, apb and review runs. A directed trace measured the idle
cycles of a port that ran into a batch with nothing further announced while
another viewport's batch waited (R12): 3, 2, 2 and 0 cycles for batches of
3, 4, 5 and 8 words, which the interface now lists. No bench run holds
those figures.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
   * - ``vpmc_part``
     - SIGNOFF PASS
     - +24.6 ps
     - +10.4 ps
   * - ``vpmc_part_si``, shipped
     - SIGNOFF PASS
     - +24.4 ps
     - +10.4 ps
   * - ``vpmc``, before the crosstalk ECO
     - SIGNOFF FAIL: slack, hold; goals open
     - +32.4 ps
     - -3.95 ps
   * - ``vpmc_si``, shipped
     - SIGNOFF PASS
     - +52.3 ps
     - +11.4 ps
   * - ``vpmc_part_1100mhz``
     - SIGNOFF PASS
     - +25.9 ps
     - +10.2 ps
   * - ``vpmc_part_1100mhz_si``, shipped
     - SIGNOFF PASS
     - +26.0 ps
     - +10.2 ps
   * - ``vpmc_1100mhz``, before the crosstalk ECO
     - SIGNOFF PASS
     - +28.0 ps
     - +6.4 ps
   * - ``vpmc_1100mhz_si``, shipped
     - SIGNOFF PASS
     - +33.5 ps
     - +7.4 ps

``vpmc`` misses hold on one path in each mode, ``scan_in[18]`` to the first
flop of chain 18 (``u_xbar.lock_tag[20]``), by 3.95 ps at FF:

::

    fail hold/func/FF: -0.003953 ns (at least 0), scan_in[18] to u_xbar.lock_tag[20]$_SDFFE_PP0P_/SI; 1 of 6941 endpoints miss

The flow repairs hold to 10 ps on its own reading of the port budgets,
which counts from another reference register, and the clock branch moved
the top's registers about 7 ps later against sign-off's. The crosstalk ECO
repairs paths from input ports to 18 ps for that reason, and the shipped
``vpmc_si`` holds +11.4 ps, release 1.1's goal included. The 1.1 GHz top's
ECO added 1,264 cells, 1,136 of them setup buffers, and ended with 6 ends
under its own setup target, which sign-off and the bound pass.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.7, 1.0 / 1.1 GHz
     - Release 1.8, 1.0 / 1.1 GHz
   * - Crosstalk bound, top setup
     - -39.60 / -59.16 ps
     - +15.26 / +3.27 ps
   * - Model check, top alone better than flat (limit 2 ps)
     - +5.02 / +7.83 ps
     - +0.32 / +0.29 ps
   * - Partition clk pins, spread (10 ps)
     - 2.4 / 27.8 ps
     - 1.5 / 0.7 ps
   * - Top registers outside the partitions' window
     - 26 / 0
     - 0 / 0
   * - Four-state power-down of the final netlists
     - FAIL (``scan_out[16]``) / PASS
     - PASS / PASS
   * - Spine at the floorplan (52% within 1.5)
     - 53.1% / 53.3%
     - 53.2% / 53.3%

The scan shift through every chain, flat clock insertion and skew, flat
timing (setup +44.4 / +33.4 ps, hold +10.3 / +7.9 ps), the SLVT share, the
plan check, the reset bench, the view read-back and the power-intent check
passed, with their damage tests. The model check's rows to the top's
``scan_out`` ports read +36.8 / +37.5 ps, the sign-off timer's reading of
output budgets (``output_budget_reference``). The top's static drop rose at
1.1 GHz on VDD, from 1.11% to 1.78%, against its share of 1.9%.
``signoff run --release`` was not run.
