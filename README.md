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
on M2 to M6, and the routed top (right), whose four partitions, drawn as their
abstracts, stand 2x2 around the spine with the two triangle-store SRAMs at its
north end. `make images` draws it from the routed DEFs of both levels.

**Status.** This is release 1.0, built from commit 687bb78. A clean rebuild
of that commit from an empty build folder (run 013) gave SIGNOFF PASS at both
levels, and every project check and four-state bench passed on the same
layouts, so both exit criteria hold on one clean rebuild. `signoff/pending` is
empty. The RTL is frozen; see the specification.

## Targets and results

Figures come from run 013 in [runs/](runs/) (commit 687bb78). Timing is at
SS, 0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs (which have
only a typical view), 30 ps of setup and 8 ps of hold uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 ps or more | +29.1 ps | sign-off, `vpmc_part` |
| Hold slack, partition, at FF | 0 ps or more | +10.2 ps | sign-off, `vpmc_part` |
| Setup slack, top, func, poff and shift | 0 ps or more | +15.5 ps (worst mode) | sign-off, `vpmc` |
| Hold slack, top, at FF | 0 ps or more | +5.3 ps | sign-off, `vpmc` |
| Flat setup and hold, every mode, SS and FF | 0 ps or more | setup +11.2 ps, hold +2.9 ps | [runs/flat_timing.txt](runs/flat_timing.txt) |
| Port budgets (tri_ 450/400 ps, rast_ 400/500 ps, apb_ 2.0 ns) | met | met in every mode and corner | sign-off `sdc` and `slack` |
| Clock insertion, flat, late derate | 595 ps or less | 352.3 ps on clk, 142.1 ps on pclk | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Clock skew, flat | 100 ps or less | 24.5 ps on clk | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Partition clk pins | 240 ps or less, within 10 ps | 136.6 ps, within 2.5 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Insertion inside a partition | 300 ps or less, skew 60 ps | 198.9 ps, skew 20.6 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Remap copies and loop registers | 20 ps of skew or less | 11.7 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Top registers inside the partitions' clock window | none outside | none outside 312.2 to 335.5 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Starting utilization, partition | 54% | 54.1% after the scan swap | [runs/floorplan.txt](runs/floorplan.txt) |
| Starting utilization, top spine | 52% | 52.0% after the scan swap | [runs/floorplan.txt](runs/floorplan.txt) |
| Channels between partitions | 12 um or less | 8.09 um | [runs/floorplan.txt](runs/floorplan.txt) |
| SLVT share of cells | 35% or less | 2.8% partition, 5.0% top, 3.0% whole unit | [runs/slvt.txt](runs/slvt.txt) |
| Static IR drop, partition | 0.5% (its share) | 0.39% | sign-off, `vpmc_part` |
| Static IR drop, top | 1.9% (its share) | VDD 0.56%, VDDP 1.42%, VSS 1.60% | sign-off, `vpmc` |
| Die area, at the outline of RTL freeze | 57,423 um2 top, 11,957 um2 partition | 57,423 um2, 11,956 um2 | sign-off `goals` |
| Sustained rate, `bench_rate_pct` | 100 or more | 105.35 | bench, `+test=workload` |
| Four-state power-down of the final netlist | no unknown top output or flop | POWER PASS | `make tb-power-netlist` |
| DRC and LVS | no error beyond a stock block's | 0 at both levels | sign-off `drc` and `lvs` |
| Cells, partition | 26,000 estimated | 22,626 synthesized, 25,795 placed | sign-off, `vpmc_part` |
| Cells, top | 12,000 estimated | 12,533 synthesized, 15,363 placed (118,543 in the unit) | sign-off, `vpmc` |

The power of the 16-way multicast phase is 246.1 mW for the whole
unit, with each SRAM at its Liberty power plus the requirement's estimate, so
it and the IR drop are estimates. Hold margins are thin (+5.3 ps at
the top, +10.2 ps in the partition, on 8 ps of uncertainty).

## Release 1.0

Release 1.0 holds the RTL and testbench, the constraints of every mode, the
flow and its settings, the sign-off configurations and the documents of commit
687bb78. `make views` builds the hand-off views from it: the top's GDS with
its partitions, the LEF abstracts, Liberty at three corners, netlists, SPEF and
SDC of both levels, listed in [doc/integration.rst](doc/integration.rst) with
the UPF and the note on the SRAM power estimates. `signoff run --release`
passed at both levels on the same build. Known weaknesses:

- Power and IR drop rest on the SRAM estimates and typical-only macro models.
- Thin margins: hold +5.3 ps at the top in sign-off and +2.9 ps on a
  `tri_data` input in flat timing, and setup +15.5 ps at the top on a
  `rast_ready` port path.
- Two mutants survive at the top: bit 6 of a local index, which cannot be
  reached with 64 vertices in a batch, and a write-queue reset that the reset
  sequence drains first.
- No crosstalk analysis.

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
and mutants at the top, the model's self-test and the four-state reset and power
benches on the RTL, synthesis and the partition's layout through scan stitching
and detailed placement with its constraint, macro and supply checks, the
floorplan and scan plan check with its damaged-layout test, equivalence of the
placed partition netlist with the RTL, and sign-off's early checks on both
levels. It takes about 13 minutes.

`make signoff` rebuilds both levels from the RTL to GDS, runs each level's
whole sign-off, then the project's own checks (scan shift through every chain,
flat clock insertion and skew, flat timing in every mode and corner, the SLVT
share), the four-state benches on the final netlists, the read-back of the
hand-off views and the check of the power intent against the final netlists.
It takes about 60 minutes. `make views` builds the hand-off views.
Other targets: `make place-part`, `make route-top`, `make gds-top`,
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
