Viewport-array multicast unit
=============================

The viewport-array multicast unit of the geometry cluster sends meshlet
triangles to the viewports that they select and returns deduplicated,
renumbered batches on four raster ports. It is built in ASAP7 at 1.0 GHz, as a
top on an always-on rail with four partitions on a switched rail.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partition
   design_review
   integration
