Scan chain count
================

The plan sets the chain count at trial synthesis so that no chain exceeds 400 flops with 10%
to spare, that is at most 360. The first stitching used 39 chains on ``clk_core`` and one on
``clk_reg``, and gave 365 and 366 flops a chain on ``clk_core``. The count went to 41 (40 on
``clk_core``, chain 40 on ``clk_reg``), which widened ``scan_in`` and ``scan_out`` to 41 bits
(commit 1f2498e).

.. list-table::
   :header-rows: 1

   * - figure
     - 39 core chains
     - 40 core chains
   * - longest chain
     - 366
     - 357
   * - clk_reg chain
     - 83
     - 83
   * - worst setup slack after placement repair
     - +76 ps
     - +76 ps
   * - instances
     - 46,485
     - 46,943

The chain trace found no finding, the shift simulation passed on all 41 chains (6,146 bits),
and the floorplan check passed 14 of 14 items on the new placement.
