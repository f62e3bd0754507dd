First placement
===============

The first placement of the full design (floorplan, grid, global placement, scan stitching,
timing-driven placement and repair at SS) ran from the flow's make rules.

Cause and fix
-------------

Before repair the worst slack was -71.7 ps (TNS -2.05 ns). Repair closed it to +43 ps, but
the second global placement had been run with ``-skip_io``, which turned its timing-driven
mode off. Every pin is fixed by the floorplan already, so the option was dropped (commit
c5a12c1) and the second placement became timing driven.

.. list-table::
   :header-rows: 1

   * - figure
     - timing off (5ea59cf)
     - timing on (c5a12c1)
   * - worst setup slack
     - +43 ps
     - +76 ps
   * - TNS
     - 0
     - 0
   * - instances, taps and fill excluded
     - 45,910
     - 46,485
   * - utilization
     - 47.26%
     - 47.46%
   * - SLVT share
     - 0.81%
     - 0.67%

The core is 155.0 x 129.1 um (1.201:1). A trial global route of this placement left 22 cell
edges over capacity, each with free tracks beside it. Hold was not timed at this stage, and no
clock tree existed.
