# mascoutah-vpmc

mascoutah-vpmc is the viewport-array multicast unit of a GPU geometry cluster.
It takes meshlet triangles on one 64-bit valid/ready input, sends each triangle
to every viewport that it selects, and returns per-viewport batches of at most
32 triangles and 64 vertices, deduplicated and renumbered, on four 64-bit raster
ports. The top `vpmc` sits on the always-on rail and holds the input, a
512-entry triangle store, distribution, the raster crossbar, the clamps, the
power sequencer and the APB registers. Four hardened partitions `vpmc_part`
(`u_part0` to `u_part3`) on an externally switched rail each serve four
viewports. The target is ASAP7 at 1.0 GHz.

![Routed partition and top](doc/images/final.png)

The picture shows the routed partition (left), with its three remap copies at
the north edge, its four batch macros at the south edge and its signal wires
on M2 to M6, and the routed top of release 1.1 (right), whose four
partitions, drawn as their abstracts, stand 2x2 around the spine with the two
triangle-store SRAMs at its north end. `make images` draws it from the routed
DEFs of the partition and of the ECO's top.

**Status.** This is release 1.1, built from commit 466f736: release 1.0's
partition and top, with one logic ECO on the routed top. A clean rebuild of
that commit from an empty build folder (run 015) gave SIGNOFF PASS for the
partition, for release 1.0's top and for the ECO's top, goals included, and
every project check and four-state bench passed on the ECO's layout.
`signoff/pending` is empty. The RTL in `rtl/` is frozen; the ECO's change is a
patch in `eco/`, see the specification's freeze note.

## Targets and results

Figures come from run 015 in [runs/](runs/) (commit 466f736), for the top of
release 1.1 unless a row says otherwise. Timing is at SS, 0.63 V, 100 C (hold
also at FF) with 5% OCV, 10% on the SRAMs (which have only a typical view),
30 ps of setup and 8 ps of hold uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 ps or more | +29.1 ps | sign-off, `vpmc_part` |
| Hold slack, partition, at FF | 0 ps or more | +10.2 ps | sign-off, `vpmc_part` |
| Setup slack, top, func, poff and shift | 0 ps, goal of 1.1 +30 ps | +62.6 ps in func and poff, +301.4 ps in shift | sign-off, `vpmc_eco` |
| Hold slack, top, at FF | 0 ps, goal of 1.1 +10 ps | +13.2 ps (poff), +13.9 ps (func, shift) | sign-off, `vpmc_eco` |
| Flat setup and hold, every mode, SS and FF | 0 ps, aim +25 ps and +8 ps | setup +26.2 ps (poff, SS), hold +10.2 ps (func and shift, FF, inside a partition) | [runs/flat_timing.txt](runs/flat_timing.txt) |
| The ECO's two paths, top and flat | | see below | [runs/eco_paths.txt](runs/eco_paths.txt) |
| Port budgets (tri_ 450/400 ps, rast_ 400/500 ps, apb_ 2.0 ns) | met | met in every mode and corner | sign-off `sdc` and `slack` |
| Clock insertion, flat, late derate | 595 ps or less | 352.7 ps on clk, 142.2 ps on pclk | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Clock skew, flat | 100 ps or less | 24.5 ps on clk | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Partition clk pins | 240 ps or less, within 10 ps | 137.0 ps, within 2.5 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Insertion inside a partition | 300 ps or less, skew 60 ps | 198.9 ps, skew 20.6 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Remap copies and loop registers | 20 ps of skew or less | 11.7 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Top registers inside the partitions' clock window | none outside | none outside 312.5 to 335.9 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Starting utilization, partition | 54% | 54.1% after the scan swap | [runs/floorplan.txt](runs/floorplan.txt) |
| Starting utilization, top spine | 52% | 52.0% after the scan swap | [runs/floorplan.txt](runs/floorplan.txt) |
| Channels between partitions | 12 um or less | 8.09 um | [runs/floorplan.txt](runs/floorplan.txt) |
| SLVT share of cells | 35% or less | 3.5% (top alone 8.5%, partition 2.8%) | [runs/slvt.txt](runs/slvt.txt) |
| Static IR drop, partition | 0.5% (its share) | 0.39% | sign-off, `vpmc_part` |
| Static IR drop, top | 1.9% (its share) | VDD 0.57%, VDDP 1.42%, VSS 1.60% | sign-off, `vpmc_eco` |
| Die area, at the outline of RTL freeze | 57,423 um2 top, 11,957 um2 partition | 57,423 um2, 11,956 um2 | sign-off `goals` |
| Sustained rate, `bench_rate_pct` | 100 or more | 105.35 | bench, `+test=workload`, on the patched RTL |
| Four-state power-down of the final netlist | no unknown top output or flop | POWER PASS | `make tb-power-netlist` |
| DRC and LVS | no error beyond a stock block's | 0 at both levels | sign-off `drc` and `lvs` |
| Cells, partition | 26,000 estimated | 22,626 synthesized, 25,795 placed | sign-off, `vpmc_part` |
| Cells, top | 12,000 estimated | 12,593 synthesized, 16,195 placed (119,375 in the unit) | sign-off, `vpmc_eco` |

The power of the 16-way multicast phase is 246.2 mW for the whole unit,
with each SRAM at its Liberty power plus the requirement's estimate, so it and
the IR drop are estimates.

The ECO's two paths, in [runs/eco_paths.txt](runs/eco_paths.txt) from the same
build:

| Path | Check | Release 1.0 | Release 1.1 |
|---|---|---|---|
| `rast_ready[1]` to the FIFO's fill count, top | setup, SS, func / poff | +15.9 / +15.5 ps | +256.5 / +255.8 ps |
| the same, flat | setup, SS, func | +11.2 ps | +251.5 ps |
| `tri_data[44]` to the triangle input, top | hold, FF, func / poff | +5.4 / +5.3 ps | +15.1 / +14.5 ps |
| the same, flat | hold, FF, func | +2.9 ps | +12.5 ps |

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
- The flat figures here are the layout tool's, and OpenSTA on the same
  netlists and parasitics differs: it reads +89.2 ps at the top alone on the
  path that sets flat setup at +26.2 ps (run 015), and up to 4.6 ps less on
  the hold of a `tri_data` input (run 014).
- Flat hold, +10.2 ps, is set by a scan link inside a partition, which
  release 1.1 does not touch.
- Two mutants survive: bit 6 of a local index, which cannot be reached with
  64 vertices in a batch, and a write-queue reset that the reset sequence
  drains first.
- No crosstalk analysis.

Release 1.0 (commit 687bb78, run 013) stays buildable: `make gds-top` and
`make signoff-top` still build and sign off its top, whose final DEF run 015
rebuilt with the checksum that run 013's sign-off names.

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

It runs sign-off's lock, design and bench checks at both levels with coverage
and mutants at the top, the bench on the RTL with the ECO's patch, the model's
self-test and the four-state reset and power benches on the RTL, synthesis and the partition's layout through scan stitching
and detailed placement with its constraint, macro and supply checks, the
floorplan and scan plan check with its damaged-layout test, equivalence of the
placed partition netlist with the RTL, and sign-off's early checks on both
levels. It takes about 14 minutes.

`make signoff` rebuilds both levels from the RTL to GDS and runs each level's
whole sign-off, then applies the ECO to the top and signs it off, then runs
the project's own checks on release 1.1 (scan shift through every chain, flat
clock insertion and skew, flat timing in every mode and corner, the SLVT
share, the ECO's two paths before and after), the four-state benches on the
final netlists, the read-back of the hand-off views and the check of the
power intent against the final netlists. It took 121 minutes in run 015,
with 8 threads.
`make views` builds the hand-off views. Other targets: `make place-part`,
`make route-top`, `make gds-top`, `make eco`, `make signoff-eco`,
`make views-check`, `make upf-check`, `make tb-bench`, `make images`.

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
