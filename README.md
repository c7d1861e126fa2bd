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

![Placed partition and top](doc/images/detail_place.png)

The picture shows the placed partition (left), with its three remap copies at
the north edge and its four batch macros at the south edge, and the placed top
(right), with the four partitions in a 2x2 around the spine and the two
triangle-store SRAMs at the spine's north end. `make images` draws it from the
placed DEFs.

**Status.** Both levels give SIGNOFF PASS: the partition in the clean rebuild
of run 008, and the top in run 009 (commit 8ff3e00), an incremental rebuild
after the top's power grid was changed to meet its IR-drop share. The
project's own checks pass on that layout. A clean rebuild of 8ff3e00 from an
empty build folder has not been run yet, so the release criterion of one
clean rebuild is still open. The RTL is frozen; see the specification.

## Targets and results

Figures come from run 009 in [runs/](runs/) (commit 8ff3e00), whose
partition is the same GDS as the clean rebuild of run 008, unless the last
column says otherwise. Timing is at
SS, 0.63 V, 100 C (hold also at FF) with 5% OCV, 10% on the SRAMs (which have
only a typical view), 30 ps of setup and 8 ps of hold uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, partition | 0 ps or more | +29.1 ps | sign-off, `vpmc_part` |
| Hold slack, partition, at FF | 0 ps or more | +10.2 ps | sign-off, `vpmc_part` |
| Setup slack, top, func, poff and shift | 0 ps or more | +63.4 ps (worst mode) | sign-off, `vpmc` |
| Hold slack, top, at FF | 0 ps or more | +11.3 ps | sign-off, `vpmc` |
| Flat setup and hold, every mode, SS and FF | 0 ps or more | setup +45.5 ps, hold +10.2 ps | [runs/flat_timing.txt](runs/flat_timing.txt) |
| Port budgets (tri_ 450/400 ps, rast_ 400/500 ps, apb_ 2.0 ns) | met | met in every mode and corner | sign-off `sdc` and `slack` |
| Clock insertion, flat, late derate | 595 ps or less | 372.1 ps on clk, 155.0 ps on pclk | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Clock skew, flat | 100 ps or less | 23.9 ps on clk | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Partition clk pins | 240 ps or less, within 10 ps | 154.2 ps, within 0.9 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Insertion inside a partition | 300 ps or less, skew 60 ps | 200.2 ps, skew 20.6 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Remap copies and loop registers | 20 ps of skew or less | 11.7 ps | [runs/clock_tree.txt](runs/clock_tree.txt) |
| Starting utilization, partition | 54% | 54.1% after the scan swap | [runs/floorplan.txt](runs/floorplan.txt) |
| Starting utilization, top spine | 52% | 52.0% after the scan swap | [runs/floorplan.txt](runs/floorplan.txt) |
| Channels between partitions | 12 um or less | 8.09 um | [runs/floorplan.txt](runs/floorplan.txt) |
| SLVT share of cells | 35% or less | 2.8% partition, 7.1% top, 3.5% whole unit | [runs/slvt.txt](runs/slvt.txt) |
| Static IR drop, partition | 0.5% (its share) | 0.39% | sign-off, `vpmc_part` |
| Static IR drop, top | 1.9% (its share) | VDD 0.54%, VDDP 1.63%, VSS 1.86% | sign-off, `vpmc` |
| Sustained rate, `bench_rate_pct` | 100 or more | 105.35 | bench, `+test=workload` |
| Four-state power-down of the final netlist | no unknown top output or flop | POWER PASS | `make tb-power-netlist` |
| DRC and LVS | no error beyond a stock block's | 0 at both levels | sign-off `drc` and `lvs` |
| Cells, partition | 26,000 estimated | 22,621 synthesized, 25,795 placed | sign-off, `vpmc_part` |
| Cells, top | 12,000 estimated | 12,513 synthesized, 22,067 placed | sign-off, `vpmc` |

The die is 306.45 x 187.38 um (57,423 um2), with partitions of 133.38 x 89.64 um.
The power of the 16-way multicast phase is 246.6 mW for the whole unit, with the
SRAMs at the requirement's estimates, so it and the IR drop are estimates. The
VSS drop passes with 0.04 points to spare, and the top's registers sit 1 to 7 ps
inside the partitions' clock window, so both margins are thin.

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
levels. It takes about 15 minutes.

`make signoff` rebuilds both levels from the RTL to GDS, runs each level's
whole sign-off, then the project's own checks (scan shift through every chain,
flat clock insertion and skew, flat timing in every mode and corner, the SLVT
share) and the four-state benches on the final netlists. It takes about an
hour and a half. Other targets: `make place-part`, `make route-top`,
`make gds-top`, `make views-part`, `make tb-bench`, `make images`.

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
