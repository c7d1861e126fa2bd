001: first synthesis at full size
=================================

Both levels were synthesized from commit 49f4e60 at the slow corner with the
three threshold flavours, flops kept by name and DFFHQx4 kept out so that
every flop has a scan twin. The partition stays a black box in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic
     - Flops
     - Clock gates
     - Cell area um\ :sup:`2`
     - Plan
   * - ``vpmc_part`` (VERTS 64)
     - 22,626
     - 14,677
     - 7,302
     - 647
     - 3,896
     - 26,000
   * - ``vpmc_part`` (VERTS 56)
     - 21,068
     - 13,699
     - 6,786
     - 583
     - 3,633
     -
   * - ``vpmc``
     - 12,477
     - 7,961
     - 4,338
     - 178
     - 2,145
     - 12,000

The partition comes out 13% under its estimate. The plan sizes it with
``VERTS``, but the requirements limit a batch to 64 vertices, so 64 is the
largest value the function allows and it stays. The specification's planned
sizes were corrected to these counts, and the design was neither padded nor
cut. 512 of the partition's clock gates serve the vertex rings, one for each
entry.

The top comes out 4% over its estimate. The plan's flop count left out the
capture flops behind the clamps (1,072 for the batch buses alone), which the
rule that every partition output enters a top flop requires.

The figures come from ``build/vpmc_part/synth/counts.txt`` and
``build/vpmc/synth/counts.txt``; the VERTS 56 row from
``make synth-part PART_PARAMETERS="VERTS=56"`` on the same commit.
