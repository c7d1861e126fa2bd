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

**Status.** The design is not signed off. The RTL, testbench, constraints and the
flow through placement are complete at full size; clock trees, routing, GDS and
the first whole sign-off run are the next milestone. Open items stand in
[signoff/pending](signoff/pending).

## Targets and results

Figures come from the runs named in the last column (see [runs/](runs/)). Timing
is at SS, 0.63 V, 100 C with 5% OCV (10% on the SRAMs, which have only a typical
view) and 30 ps of setup uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, partition | 0 ps or more | +45 ps placed, ideal clock | 002 |
| Setup slack, func and poff, top | 0 ps or more | +56 ps and +74 ps placed, ideal clock | 002 |
| Hold slack at SS and FF, 8 ps uncertainty | 0 ps or more | not yet measured (no clock tree) | |
| Clock insertion, flat | 595 ps or less, skew 100 ps or less | not yet measured (no clock tree) | |
| Port budgets (tri_ 450/400 ps, rast_ 400/500 ps, apb_ 2.0 ns) | met | constrained and met at placement | 002 |
| Starting utilization, partition | 54% | 54.1% after the scan swap | 002 |
| Starting utilization, top spine | 52% | 52.0% after the scan swap | 002 |
| Channels between partitions | 12 um or less | 8.1 um | 002 |
| SLVT share of cells | 35% or less | 3.1% partition, 2.1% top, placed | 002 |
| Static IR drop per rail | 3% at 1.25 times the 16-way power | not yet run | |
| Sustained rate, `bench_rate_pct` | 100 or more | 105.35 | bench, `+test=workload` |
| Cells, partition | 26,000 estimated | 22,626 synthesized at VERTS = 64 | 001 |
| Cells, top | 12,000 estimated | 12,477 synthesized | 001 |
| Four-state power-down, final netlist | no unknown top output or flop | RTL only: POWER PASS | `make tb-power` |

## Using the repository

You need the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), Verilator, OpenROAD (for pictures), GNU make,
Tcl and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Synthesis, place and route, four-state simulation and equivalence
run on the tools that [tools/README.rst](tools/README.rst) lists; every command
line that names them is in `tools/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks at both levels with coverage
and mutants at the top, the model's self-test and the four-state reset and power
benches, synthesis and the partition's layout through scan stitching and
detailed placement with its constraint, macro and supply checks, the floorplan
and scan plan check on both stages with its damaged-layout test, equivalence of
the placed partition netlist with the RTL, and sign-off's early checks on both
levels. It takes about 20 minutes.

Other targets: `make place-part`, `make place-top`, `make plan-top`,
`make tb-bench`, `make images`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking, sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and the
  partition interface.
- [doc/partition.rst](doc/partition.rst): the partition's microarchitecture.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [tb/README.rst](tb/README.rst): the testbench and its runs.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
