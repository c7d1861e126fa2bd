012: balanced scan chains at the top
====================================

Shift time is set by the longest chain. The top's ``clk`` flops formed one
chain of 4,269 flops, against at most 1,826 in a partition chain, so a full
load took 2.3 times the shift cycles that the flops need. The top's ``clk``
flops are now split into three chains by height in the spine, and
``scan_in`` and ``scan_out`` grew from 18 to 20 bits (commits 60f018a to
764b86e). Each partition keeps its four chains, stitched inside it.

The stitch cuts the spine's ``clk`` flops into three bands of equal count. A
band runs north through its west half and back south through its east half,
in strips of rows, and ends where it comes nearest the west pins. For each
band the stitch tries strip counts in steps of four and keeps the one with
the least wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Chains
     - 18
     - 20
   * - Longest top chain
     - 4,269 flops (chain 16)
     - 1,423 flops (chains 16 to 18)
   * - Shift cycles for a full load
     - 4,269
     - 1,826, set by the partition chains
   * - Top scan wire, estimated at global placement
     - 35.7 mm
     - 6.9 mm

The figures after the change come from the top's layout through the clock
tree on commit 764b86e: the plan check after detailed placement::

  plan: 4 chains of 1423, 1423, 1423, 69 flops hold every scan flop
  plan: 20 chains, of which 4 in the top hold at most 1423 flops against 1826 in a partition

and the shift simulation through all 20 chains on the netlist after the
clock tree with estimated parasitics (``make scan-sim-top
CHECK_DATA=estimate ESTIMATE_STAGE=post_cts``), which passed in stitched
order. The plan check was seen to fail on the old 18-port database (18 port
bits, and ``scan_in[16] starts a chain of 4269 flops, longer than the longest
partition chain of 1826``) and with the chain settings cut to three top
chains. The check on the final netlists comes with the clean rebuild of the
release.
