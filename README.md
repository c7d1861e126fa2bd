# mascoutah-vpmc

mascoutah-vpmc is the viewport-array multicast unit of a GPU geometry cluster.
It takes meshlet triangles on one 64-bit valid/ready input, sends each triangle
to every viewport that it selects, and returns per-viewport batches of at most
32 triangles and 64 vertices, deduplicated and renumbered, on four 64-bit raster
ports. The top `vpmc` sits on the always-on rail and holds the input, a
512-entry triangle store, distribution, the raster crossbar, the clamps, the
power sequencer and the APB registers. Four hardened partitions `vpmc_part`
(`u_part0` to `u_part3`) on an externally switched rail each serve four
viewports. The target is ASAP7 at 1.0 GHz, and a second speed grade runs the
same unit at 1.1 GHz with the same pins.

![Routed partition and top](doc/images/final.png)

The picture shows the routed partition (left), with its three remap copies at
the north edge, its four batch macros at the south edge and its signal wires
on M2 to M6, and the routed top (right), whose four partitions, drawn as
their abstracts, stand 2x2 around the spine with the two triangle-store SRAMs
at its north end. These are the 1.0 GHz layouts that release 1.8 ships: the
partition and the top, each after the crosstalk ECO. `make images` draws it
from their routed DEFs (run 028).

**Status.** This is release 1.8, built from commit 8f63838 (run 028). Each
viewport announces its closed batches by pulses and the top credits the words
that it knows of, sending the credit of a slot that waited for a header's
length in the next cycle, so one viewport alone keeps its raster port busy at
every batch length, also after its rasterizer stalls, and any port takes any
waiting batch. The spine starts at 53.2% (1.0 GHz) and 53.3% (1.1 GHz). Both
levels of both grades are laid out again from the patched RTL. Sign-off gave
SIGNOFF PASS for the four shipped configurations (`vpmc_part_si`, `vpmc_si`,
`vpmc_part_1100mhz_si`, `vpmc_1100mhz_si`) and for `vpmc_part`,
`vpmc_part_1100mhz` and `vpmc_1100mhz`, and SIGNOFF FAIL for `vpmc`, the
1.0 GHz top before its crosstalk ECO, on one hold path from `scan_in[18]`
(-3.95 ps at FF) and release 1.1's hold goal, which the ECO then meets. Every
check of the project's own passed on the shipped layouts of both grades. The
unit is not signed off: `signoff/pending` lists the hold path and goal of
`vpmc` and the `tool:` row on the sign-off timer's reading of the `scan_out`
budgets. The RTL in `rtl/` and the bench in `tb/` are frozen; their changes
are patches in `eco/`, see the specification's freeze note.

## Targets and results

Figures come from run 028 in [runs/](runs/) (commit 8f63838), on the layouts
that release 1.8 ships, each after the crosstalk ECO. Timing is at SS,
0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs (which have
only a typical view), 30 ps of setup and 8 ps of hold uncertainty. The
project's own tables are in [runs/](runs/) for the 1.0 GHz grade and in
[runs/1100mhz/](runs/1100mhz/) for the other.

| Target | Limit | 1.0 GHz | 1.1 GHz grade | Source |
|---|---|---|---|---|
| Core period | 1.0 ns or 0.909 ns | 1.0 ns | 0.909 ns | configurations |
| Raster ports, 16-way, 21-word batches | 2.625 cycles a triangle + 64 (5,104 cycles) | 5,090 cycles | 5,090 cycles | bench, `+test=workload` phase 3 |
| Raster ports, 16-way, 3- and 4-word batches | one word a cycle on each port (2,864 cycles) | 2,844 cycles | 2,844 cycles | bench, `+test=short_batches` |
| Fourfold multicast, five masks | 33 input cycles a meshlet + 64 (2,044 cycles) | 2,018 to 2,019 cycles | 2,018 to 2,019 cycles | bench, `+test=fourfold` |
| One viewport, 3-word batches | one word a cycle (964 cycles) | 917 cycles | 917 cycles | bench, `+test=single_viewport` |
| One to four viewports, strips of 1 to 8 | input or one word a cycle (2,764 and 764 cycles) | 2,723; 719 to 723 cycles | 2,723; 719 to 723 cycles | bench, `+test=single_viewport` |
| One viewport, batches of 4 and 3 words in turn | one word a cycle (2,170 cycles) | 2,121 cycles | 2,121 cycles | bench, `+test=mixed_strips` |
| One viewport, ready low one cycle in 8 | one word a ready cycle (1,092 and 2,764 cycles) | 1,045; 2,724 cycles | 1,045; 2,724 cycles | bench, `+test=stalled_port` |
| Setup slack, partition | 0 ps or more | +24.4 ps | +26.0 ps | sign-off, `vpmc_part_si`, `vpmc_part_1100mhz_si` |
| Hold slack, partition, at FF | 0 ps or more | +10.4 ps | +10.2 ps | sign-off |
| Setup slack, top, func, poff and shift | 0 ps (release 1.1's goal +30 ps) | +52.3 ps | +33.5 ps | sign-off, `vpmc_si`, `vpmc_1100mhz_si` |
| Hold slack, top, at FF | 0 ps (release 1.1's goal +10 ps) | +11.4 ps | +7.4 ps | sign-off |
| Partition pins, top alone against flat, 50 worst paths a mode and check | at most 2 ps better | +0.32 ps; +36.81 ps to the `scan_out` ports in shift, open | +0.29 ps; +37.54 ps to the `scan_out` ports in shift, open | `runs/model_compare.txt` |
| Crosstalk bound, flat: setup with couplings twice, hold without | 0 ps or more | setup +5.03 ps (partition), +15.26 ps (top); hold +6.70 ps | setup +3.27 ps (top); hold +4.44 ps | `runs/crosstalk.txt` |
| Flat setup, every mode, SS | 0 ps | +44.4 ps (func) | +33.4 ps (func and poff) | `runs/flat_timing.txt` |
| Flat hold, every mode, FF | 0 ps | +10.3 ps (func and shift) | +7.9 ps (every mode) | `runs/flat_timing.txt` |
| Port budgets (tri_ 450/400 ps, rast_ 400/500 ps, apb_ 2.0 ns) | met | met in every mode and corner | met in every mode and corner | sign-off `sdc` and `slack` |
| Crossings and asynchronous inputs | one core period | 1.0 ns | 0.909 ns | sign-off `exceptions` |
| Clock insertion, flat, late derate | 595 ps or less | 376.1 ps on clk | 364.7 ps on clk | `runs/clock_tree.txt` |
| Clock skew, flat | 100 ps or less | 21.1 ps on clk | 26.3 ps on clk | `runs/clock_tree.txt` |
| Partition clk pins | 240 ps or less, within 10 ps | 162.0 ps, within 1.5 ps | 151.3 ps, within 0.7 ps | `runs/clock_tree.txt` |
| Insertion inside a partition | 300 ps or less, skew 60 ps | 196.2 ps, skew 18.3 ps | 196.0 ps, skew 24.1 ps | `runs/clock_tree.txt` |
| Remap copies and loop registers | 20 ps of skew or less | 6.2 ps | 11.8 ps | `runs/clock_tree.txt` |
| Top registers inside the partitions' clock window | none outside | none outside 338.1 to 358.2 ps | none outside 322.3 to 347.3 ps | `runs/clock_tree.txt` |
| Starting utilization, partition and spine | 54%, 52% within 1.5 | 54.2%, 53.2% | 54.3%, 53.3% | `make plan-part plan-top` |
| Channels between partitions | 12 um or less | 8.09 um | 8.09 um | plan check |
| Bumps, one array, each rail its own | no two closer than 50 um | 24 bumps, nearest 50.0 um | the same map | `make bump-check` |
| SLVT share of cells | 35% or less | 7.7% (top alone 11.2%) | 15.6% (top alone 29.6%) | `runs/slvt.txt` |
| Static IR drop, partition | 0.5% (its share) | 0.38% | 0.42% | sign-off |
| Static IR drop, top | 1.9% (its share) | VDD 1.06%, VDDP 1.61%, VSS 1.61% | VDD 1.78%, VDDP 1.76%, VSS 1.77% | sign-off |
| Static IR drop, both levels at 1.25 times the power | 3% | 2.49% (VDDP) | 2.73% (VDDP) | sign-off, scaled |
| Power, 16-way phase, whole unit | none | 248.8 mW | 273.0 mW | sign-off `power` |
| Die area | 57,423 um2 top, 11,957 um2 partition | 57,423 um2, 11,956 um2 | 57,423 um2, 11,956 um2 | sign-off `goals` |
| Pins, pin order, outline against release 1.1's top | unchanged | 0 changes | 0 changes | sign-off `frozen`, `vpmc`, `vpmc_1100mhz` |
| Sustained rate, `bench_rate_pct` | 100 or more | 105.40 | 105.40 | bench, `+test=workload` |
| Four-state reset and power-down of the final netlists | no unknown | RESET PASS, POWER PASS | RESET PASS, POWER PASS | `make tb-reset-netlist tb-power-netlist` |
| Hand-off views read back against sign-off | within 2 ps | within 0.01 ps | within 0.01 ps | `make views-check` |
| DRC and LVS | no error beyond a stock block's | 0 at both levels | 0 at both levels | sign-off `drc` and `lvs` |
| Cells, partition | 26,000 estimated | 22,750 synthesized, 26,292 placed | 22,825 synthesized, 26,327 placed | sign-off |
| Cells, top | 12,000 estimated | 15,770 synthesized, 17,620 placed | 15,742 synthesized, 19,607 placed | sign-off, `runs/slvt.txt` |

The power of the 16-way multicast phase counts each SRAM at its Liberty power
plus the requirement's estimate, which the 1.1 GHz grade scales by 1.1 with
the clock, so power and IR drop are estimates in both grades. The drop of both
levels together adds the partition's own drop to the top's on the same rail
and scales the sum by 1.25, since a static drop is linear in the currents.

## Release 1.8

Release 1.8 removes the last idle slot of a single viewport's port and the
misses that release 1.7's layouts left in the project's own checks. Both
levels of both grades are laid out again.

- `eco/xbar_batch_overlap.patch` sends the credit of a slot that waited for a
  header's length in the next cycle, past the credit register, so its word
  arrives where it was due, and keeps a second FIFO entry only in the cycle of
  such a late credit (*Interface of the viewport-array multicast unit*,
  section Batch transfer, rule 8). The top is synthesized for area, which
  keeps the spine at 53.2% and 53.3%.
- `eco/port_gap_strips_check.patch` adds the bench's `mixed_strips` run
  (batches of 4 and 3 words in turn to one viewport: 2,270 cycles on release
  1.7, 2,121 now, against 2,170), and `eco/port_stall_check.patch` the
  `stalled_port` run (ready low one cycle in eight), both in sign-off's bench
  in both grades.
- The partition's timing views are timed on OpenROAD's extraction, as
  sign-off's, and the top's crosstalk ECO reads a pair written under the
  crosstalk bound, so the paths from the partition outputs into the raster
  FIFOs meet the bound and the model check.
- Every scan chain ends on a flop that reset defines, which the plan check
  holds, so `scan_out` is known from reset in functional mode.
- The four partition `clk` pins hang on a clock branch of their own, whose
  root places the partitions' window around the top's registers: the pins
  are within 1.5 ps and 0.7 ps, and no top register lies outside the window.

Run 028 in [runs/](runs/) records the steps and figures.

## Release 1.7

Release 1.7 changes the transfer of batches between the partitions and the
top, so that no raster port stays idle while a batch that it may carry
waits, and lays out both levels of both grades again.

- `eco/part_batch_stream.patch` makes each viewport announce every closed
  batch with one `bat_req` pulse and run from one batch into the next on its
  credits, without the grant falling between them.
- `eco/xbar_batch_overlap.patch` replaces the raster allocator. The top
  counts each viewport's announced batches and the credits that it may send,
  so a port runs from one of a viewport's batches into the next before the
  first one's length is known. Two picks a cycle assign waiting batches to
  any port that wants one, vacant ports first, and a port wants one only when
  its current batch's length is known and near its end. Words go from the
  partition outputs straight into the FIFOs, which hold 4 words and their
  output registers, and the top keeps only each fetched header's fields
  (*Interface of the viewport-array multicast unit*, section Batch transfer).
- `eco/port_gap_check.patch` adds the bench's `fourfold` run (workload phase
  3's meshlets at five fourfold masks) and `single_viewport` run (one, two
  and four viewports with batches of 3 to 7 words); both fail on release
  1.6's allocator and run in sign-off's bench in both grades.
- The allocator needs fewer cells than release 1.6's (3,223 flops against
  4,602), and the spine starts at 53.1% (1.0 GHz) and 53.3% (1.1 GHz) on
  release 1.1's die, within the target of 52% within 1.5.
- The crosstalk ECO locks the cells that it holds from the start of each
  round, so that a resize beside a clock buffer cannot push it aside.

Run 027 in [runs/](runs/) records the steps and figures, and the misses of
its layouts that release 1.8 mends.

## Release 1.6

Release 1.6 mends the raster ports' idle cycles between short batches, which
release 1.5 left open, by a new raster allocator in the top; both grades'
tops are laid out again, and the partitions are release 1.4's.

- `eco/xbar_batch_overlap.patch` now fetches each closed batch's header into
  the top as soon as its viewport requests, so the batch's length is known
  before a port takes it. Each port gives one slot a cycle to its batch and
  takes the next one in the cycle after the last slot, and two picks a cycle
  assign batches, so four ports with batches of 3 words get the four batches
  every 3 cycles that they need. A batch that finds a port vacant goes to it
  with the fetch and gets two credits before its header is in, which keeps
  the latency of release 1.5's grants
  (*Interface of the viewport-array multicast unit*, section Batch transfer).
- The bench's `short_batches` run (3- and 4-word batches at 16-way
  multicast) takes 2,824 cycles against its bound of 2,864, where release
  1.5 took 3,286, and it now runs in sign-off's bench in both grades.
  Workload phase 3 takes 5,096 cycles against 5,104, and the rate figure is
  105.05.
- The clock trim of the 1.0 GHz top now centres the partitions' window on
  the top's registers to within 1 ps, as the 1.1 GHz grade's did.

## Release 1.5

Release 1.5 mends two faults of release 1.4 in one change to the top, which
is laid out again in both grades; the partitions are release 1.4's.

- A raster port stayed idle for 4 cycles between two batches, because its
  next grant waited for the last word's arrival: at 16-way multicast with
  21-word batches a port took 25 cycles for 21 words. `eco/xbar_batch_overlap.patch`
  lets each port hold a second granted batch of another viewport behind the
  one it carries; the queued header is sent ahead and waits in the top, and
  the carried batch's header tells when its credits end
  (*Interface of the viewport-array multicast unit*, section Batch transfer).
  The bench's new phase 3 of the workload, in `eco/multicast_rate_check.patch`,
  holds that case to 2.625 cycles a triangle plus 64: 6,050 cycles before,
  5,094 after, against 5,104. Batches of 3 and 4 words still lose time,
  because the allocator grants one batch a cycle and a port holds one queued
  batch; the bench's `short_batches` run takes 3,286 cycles against 2,864 and
  stays a listed miss.
- The bump map put bumps 25 um apart (51 bumps, 56 pairs under the pitch).
  The 24 bumps now stand on one 6 x 4 array at 50 um, 4 for VDD, 8 for VDDP
  and 12 for VSS, and M8 and M9 are drawn for it; M7 and below are as before.
  `make bump-check` holds the map to the pitch in CI.
- Both grades' tops are laid out from a copy of `rtl/` and `tb/` with the
  patches of `eco/` (`make eco-rtl`), on release 1.1's spine, die and pins
  (`flow/pins_release_1_1.def`), against the shipped partitions, and are then
  repaired by release 1.4's crosstalk ECO. Release 1.1's ECO on release 1.0's
  top leaves the build; `flow/eco.mk` runs at commit 11d3753.
- The partitions' sign-off runs read the new bench, so their power and drop
  come from the new activity.

On the rebuild of commit f672816 (run 025), the four shipped configurations
gave SIGNOFF PASS, the partitions' four DEFs kept release 1.4's checksums,
and the project's checks passed but for the listed misses above. The 1.1 GHz
top first missed the crosstalk bound by 3.1 ps on a path to `rast_data`,
which the ECO read 21.7 ps better on the top alone than flat; with paths to
the top's output ports given the ECO's 30 ps target (commit 3a358f7), its
ECO, sign-off and checks were run again on the same build. Run 025 in
[runs/](runs/) records the figures.

## Release 1.4

Release 1.4 repairs each grade's shipped partition and top against the
crosstalk bound by an ECO on their routed databases, and ships the repaired
layouts. Function, RTL, the patch, constraints, outline, pins, bumps, power
intent and the clock tree stayed as they were, and make rebuilt the five
released DEFs of release 1.3 exactly; the ECO started from them.

- `make crosstalk-classes` sorts what moves under the bound on the shipped
  layouts. Weak drivers on long nets, a few long nets beside the scan and
  port nets at the top, and many short nets on deep paths lose setup; hold
  misses start at input ports. The causes and the fixes are in run 022.
- `make si-part` and `make si-top` (`flow/si_eco.mk`) repair the partition
  and then the top of a grade in rounds, each timed on the sign-off's
  extraction with the coupling counted as the bound counts it. The weak
  drivers of long late nets are upsized first, then repair sizes and buffers
  the rest, and hold is padded with RVT buffers at pins with setup room. The
  touched nets are routed again, and the next round extracts the result.
- `signoff/vpmc_part_si.toml`, `vpmc_si.toml`, `vpmc_part_1100mhz_si.toml`
  and `vpmc_1100mhz_si.toml` sign the repaired layouts off with the same
  limits, and hold ports, pins, pin order, outline, clock tree and logic to
  the shipped layouts. `make si-grid-check` holds the power grid to them,
  wire for wire.
- Views, pictures and every project check take the repaired layouts.
  `make signoff` runs both grades side by side and takes one sign-off run
  at a time.
- `flow/README.rst` says what a layout built after this release would do so
  that it does not need the ECO.

On a copy of release 1.3's build (run 022), each ECO converged in two
rounds of changes, and the four configurations gave SIGNOFF PASS:

| Layout | Rounds | Cells added, resized | Setup, SS | Hold, FF | Bound, setup / hold |
|---|---|---|---|---|---|
| 1.0 GHz partition, `vpmc_part_si` | 2 | 0, 9 | +29.01 ps | +10.18 ps | +4.15 / +7.51 ps |
| 1.0 GHz top, `vpmc_si` | 2 | 90, 35 | +64.62 ps | +13.87 ps | +29.96 / +4.83 ps |
| 1.1 GHz partition, `vpmc_part_1100mhz_si` | 2 | 1, 22 | +36.15 ps | +8.63 ps | +4.46 / +4.51 ps |
| 1.1 GHz top, `vpmc_1100mhz_si` | 2 | 152, 1 | +45.78 ps | +8.99 ps | +9.87 / +4.81 ps |

The bound's figures are each level's worst end over every mode, flat.
Run 023, the clean rebuild of commit 7e58448, gave the same figures and
SIGNOFF PASS for all nine configurations, but its read-back of the 1.0 GHz
partition's views found setup at SS 2.01 ps better than sign-off, against a
limit of 2 ps. The views' constraints had been written in the layout tool,
where the constraints' helper measures the mean clock arrival by a method of
its own and so picked another register to count the port budgets from, one
whose late arrival is 2.05 ps earlier. They are now written in OpenROAD as
sign-off's timer reads the layout (`flow/view_sdc.tcl`), and name sign-off's
registers. Run 024, the clean rebuild of commit aad9b21, gave the same
layouts, figures and verdicts, and every slack of the views of both levels
and grades read back within 0.005 ps of sign-off.

## Release 1.3

Release 1.3 is release 1.2 with a corrected partition timing model, the tops
signed off again with it, a crosstalk bound and each level's power
breakdown. Function, RTL, patch, constraints, outline, pins and every
released final DEF stay as they are.

- The partitions' timing views for sign-off and the hand-off are written from
  constraints that keep the partition's derates, so their setup and hold
  checks carry them once (the specification, section Timing models of the
  partition). Release 1.2's views had none in their checks, and the top alone
  read a partition input up to 18.9 ps better than flat timing. The released
  layouts keep reading release 1.2's model, from `layout_views/`, so that
  make rebuilds their DEFs; a grade not yet released reads the new one.
- `make model-check` times every partition pin at the top alone and flat in
  every mode (setup at SS, hold at FF). On release 1.2's layouts (run 020),
  the top alone reads no path across a partition pin more than 1.8 ps better
  than flat in either grade, except the paths to the top's `scan_out` ports
  in shift, which the sign-off timer reads 34 to 36 ps better through its
  reading of output budgets (open item `output_budget_reference`).
- `make crosstalk-bound` times both grades flat with every coupling
  capacitance counted twice for setup and none for hold. Coupling is half of
  the net capacitance, and release 1.3's layouts miss the bound by up to
  9.3 ps of setup and 16.1 ps of hold; release 1.4's ECO repairs them.
- `make power-table` lists internal, switching, leakage, clock, sequential,
  combinational and macro power from each level's sign-off run.

The tables are in [runs/](runs/) and [runs/1100mhz/](runs/1100mhz/), and
run 020 records the measurements. The released tops, signed off again with
the new model on release 1.2's build, kept their worst setup and hold slack.
Release 1.3's clean rebuild is run 021. It rebuilt the five released DEFs
with their checksums and every table in `runs/` unchanged; with the new model
each top kept its worst setup and hold slack, and only some `func` setup
figures at TT and FF moved, by 9 to 12 ps.

## Speed grades

The GPU's faster bin runs its memory fabric at 2.2 GHz, and `clk` is half the
fabric clock so that the L2 crossings stay ratio-synchronous. The 1.1 GHz
grade is the unit for that bin, at a core period of 909 ps. Both grades have
the same function and RTL (with the patches of `eco/`, which change the
partition and the top), the same
outline, ports, pin shapes, pin order and bump map, and the same power
intent, so the chip takes either grade in the same place. What differs:

- The core period, the bound on crossings and asynchronous inputs (one core
  period), and the half-period budgets of the top's scan ends and
  `pwr_off_ack`. The port budgets of the unit are absolute and the same.
- The partitions' own port budget: 509 ps outside each port where the
  1.0 GHz grade has 600 ps, so that each keeps 400 ps inside.
  `constraints/grades.py` derives these figures and writes the grade's
  constraints from the 1.0 GHz ones; the specification gives the derivation.
- Both levels are synthesized and laid out at 909 ps on release 1.1's
  floorplan, with the top's pins copied from release 1.1's top and the
  settings of `flow/vpmc_part_1100mhz.tcl` and `flow/vpmc_1100mhz.tcl`.
- The grade is signed off with `signoff/vpmc_part_1100mhz.toml` and
  `signoff/vpmc_1100mhz.toml`, whose `[frozen]` table holds the top's ports,
  pins, pin order and outline to release 1.1's top, as the 1.0 GHz grade's
  does.

`make views` writes each grade's hand-off views to `build/handoff/1000mhz/`
and `build/handoff/1100mhz/`. Known weaknesses of the grade:

- Hold at FF is thinner than at 1.0 GHz: +7.4 ps at the top and +7.9 ps
  flat in the shipped layouts (run 028), against +11.4 ps and +10.3 ps. The
  grade's top had +6.4 ps before the crosstalk ECO, which pads hold only to
  its own target of 4 ps in this grade.
- The crosstalk ECO added 1,264 cells to the top, 1,136 of them setup
  buffers, and the top's VDD drop rose to 1.78% against its share of 1.9%;
  its setup at SS is +33.5 ps, and the grade carries no setup goal.

![Routed partition and top of the 1.1 GHz grade](doc/images/final_1100mhz.png)

## Release 1.1

Release 1.1 is release 1.0 with one logic ECO on the routed top, for the two
thin port margins that release 1.0 left: setup +15.5 ps from `rast_ready`
into the raster FIFO's fill count, and hold +5.3 ps on the `tri_data`
inputs. These are the paths that integration times against the raster and
triangle budgets, so they would move first when the chip's timing shifts.

- The patch in `eco/` lets the late ready choose between precomputed next
  values of the FIFOs' fill counts and the crossbar's credit counts, where it
  fed an adder chain. No port, register or cycle changes, and the bench passes
  on the patched RTL unchanged.
- `make eco` copies the new cones of the 28 rewritten registers into the
  released top's routed database, sweeps 131 gates, repairs the new gates for
  setup, pads every top path under 14 ps of hold with 584 delay cells (on the
  release's sign-off parasitics, then on the routed ECO's own extraction),
  and routes the touched nets. No released cell moved or changed.
- `signoff/vpmc_eco.toml` signs the result off against the same limits, holds
  it to release 1.0's layout, and adds the goals setup +30 ps and hold +10 ps.
- The Makefile no longer remakes synthesis and layout in the sign-off's
  sub-makes (it declared every target secondary); release 1.0's databases
  rebuild exactly.

The partition, `rtl/`, the testbench, the constraints and release 1.0's flow
are unchanged. `make views` builds the hand-off views of release 1.1: the top's
GDS with its partitions, the LEF abstracts, Liberty at three corners,
netlists, SPEF and SDC of both levels, listed in
[doc/integration.rst](doc/integration.rst) with the UPF, the ECO and the note
on the SRAM power estimates. `signoff run --release` passed for the partition
and for the ECO's top on the same build. Known weaknesses:

- Power and IR drop rest on the SRAM estimates and typical-only macro models.
- The hold padding put 584 SLVT buffers into the top, 535 of them on scan
  links that the functional constraints time too; the top's SLVT share rose
  from 5.0% to 8.5%.
- Flat hold, +10.2 ps, is set by a scan link inside a partition, which
  release 1.1 does not touch.
- Release 1.1's record gave flat setup as +26.2 ps in poff (run 015), where
  sign-off read +62.6 ps. The layout tool's timer added a delay of its own
  for inputs that switch together; the flat checks turn it off since run 017,
  and flat timing now agrees with sign-off on that path.
- Two mutants survive: bit 6 of a local index, which cannot be reached with
  64 vertices in a batch, and a write-queue reset that the reset sequence
  drains first.
- Release 1.1's top misses the crosstalk bound (release 1.3, above);
  release 1.4 ships it after an ECO that repairs it.

Release 1.0's top (commit 687bb78, run 013) and release 1.1's ECO of it
build at commit 11d3753 (`make gds-top`, `make eco`); since release 1.5 each
grade's top is laid out from the patched RTL instead.

## Using the repository

You need the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), Verilator, Yosys, KLayout, OpenROAD (for
pictures), ImageMagick, GNU make, Tcl and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Synthesis, place and route,
four-state simulation and equivalence run on the tools that
[tools/README.rst](tools/README.rst) lists; every command line that names them
is in `tools/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks at both levels on the RTL
and bench with the patches of `eco/`, with coverage and mutants at the top,
the bump map's check with its damage test, the model's self-test and the
four-state reset and power benches on the patched RTL, synthesis and the
partition's layout through scan stitching and detailed placement with its
constraint, macro and supply checks, the floorplan and scan plan check with
its damaged-layout and chain-end damage tests, equivalence of the
placed partition netlist with the RTL, sign-off's early checks on both
levels, and for the 1.1 GHz grade a check that its generated constraints are
current and sign-off's lock and design checks at both levels. It took 12
minutes with 8 threads on a fresh clone of commit 9dc74c9, after run 028.

`make signoff` runs both grades side by side, the 1.1 GHz grade in
`build/1100mhz/` with its output in `build/signoff-1100mhz.log`; sign-off
each grade's sign-off runs take turns on the grade's own lock. Each grade
rebuilds its partition from the RTL to GDS, signs it off, repairs it against
the crosstalk bound (`make si-part`) and signs that off, then lays out the
top from the patched RTL against the repaired partition, signs it off,
repairs it the same way (`make si-top`) and signs that off; the repaired
layouts, in `build/[GRADE/]LEVEL_si`, are the ones shipped. It holds their
power wiring to their starts (`make si-grid-check`) and sorts what moved
under the bound before the repair (`make crosstalk-classes`). It then runs
the project's own checks on the shipped layouts (scan shift through every
chain, flat clock insertion and skew, flat timing in every mode and corner,
the SLVT share, the floorplan and scan plan), the four-state benches
on the final netlists, the partition model against flat timing, the
crosstalk bound, the read-back of the hand-off views and the check of the
power intent against the final netlists. The 1.0 GHz grade also runs the
damage tests of the grid and configuration checks, the
model check, the crosstalk bound, the power bench, the read-back and the
power-intent check, each of which must fail on its bad input
(`make checks-damage` runs those of the other checks). The 1.1 GHz grade's
tables go to `runs/1100mhz/`, and the run ends with the power table of both
grades. `make si-table`, run after it, writes the sign-off figures before and
after the repair to `runs/si_signoff.txt`. It took 112 minutes in run 028,
with 8 threads.
`make views` builds the hand-off views of both grades, and `make views-check`
reads each back. `make signoff-1100mhz` and `make layout-1100mhz` build the
1.1 GHz grade alone, and `GRADE=1100mhz` takes any other target to it, such as
`make GRADE=1100mhz route-top`. Other targets: `make place-part`,
`make route-top`, `make gds-top`, `make eco-rtl`, `make bump-check`,
`make upf-check`, `make tb-bench`, `make images`, `make path-classes`,
`make model-check`, `make crosstalk-bound`, `make power-table`, `make si-part`,
`make si-top`, `make signoff-part-si`, `make signoff-top-si`, `make si-grid-check`,
`make crosstalk-classes`, `make si-table`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking, sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and the
  partition interface.
- [doc/partition.rst](doc/partition.rst): the partition's microarchitecture.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [upf/vpmc.upf](upf/vpmc.upf): the power intent.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
