Derivative floorplan and placement
==================================

The derivative's floorplan, grid and placement (commit 6371e02; the same stages at b103f47,
which changes only the routing stage) follow its section of the specification. The
floorplan stage prints the frozen outline and where each SRAM went:

.. code-block:: text

   floorplan: cells 6637.3 um2 (14354 flops, 1046.4 um2 more as scan flops), macros 897.0 um2
   floorplan: core 151.254 x 126.090 um (aspect 1.200), die 153.414 x 128.250 um, utilization 45.96%
   floorplan: keep-out 44.019 66.734 64.019 86.734
   floorplan: fakeram7_64x28 u_back.u_tables.g_template\[4\].u_sram.u_macro at x 105.192, south edge, by the VDD bump at x 100
   floorplan: fakeram7_64x21 u_back.u_tables.g_layout\[0\].u_sram.u_macro at x 123.066, south edge, by the VDD bump at x 100

Templates 0 to 3 stand in the middle third at 69.4 and 87.3 um, templates 4 and 5 open the
east clusters at 105.2 um, and the six layout tables follow at 123.1, 131.9 and 140.7 um, on
the south and north edges.

Global routing
--------------

The macro and region plan was judged on global routes, with scan, clock gates, 5% OCV and
the uncertainty in, before any detailed routing. Routing closed with no overflow after four
extra passes, and the worst slack at SS was +28 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eumeces_prs`` (release 1.2)
     - ``eumeces_prs_x6``
   * - wire length
     - 516,417 um
     - 589,904 um
   * - usage, M2 to M7
     - 26.4%
     - 29.4%
   * - usage of M4, the fullest layer
     - 37.9%
     - 41.6%
   * - tightest area
     - 112% at (43.3, 78.7) um
     - 117% at (60.4, 69.5) um
   * - share of the die above 100%
     - 0.6%
     - 0.9%
   * - overflow after the passes
     - 0
     - 0
   * - setup slack at SS, after repair
     - +45 ps
     - +28 ps

Both tightest areas lie against the keep-out, the released level's at its west edge and the
derivative's at its east edge, where the window's fan-out to the byte selects passes it.
Wire length grew by 14%, about as much as the cells.

Placement and the grid
----------------------

Placement repair left 37,276 instances with +41 ps of worst slack and 47.5% utilization. The
flow's IR estimate at placement (``make ir``, commit b103f47) counts 49.1 mW of logic and
the twelve SRAMs at 2 mW each on the derivative's bump table:

.. code-block:: text

   ir: VDD worst drop 12.11 mV, 1.73% of 0.70 V (limit 2.4%)
   ir: VSS worst drop 9.21 mV, 1.32% of 0.70 V (limit 2.4%)

Both lie within the 16.5 mV that the grid's budget allows, so the released level's grid was
kept. Sign-off measures the drop again on the routed grid at the peak window.
