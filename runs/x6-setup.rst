Derivative setup slack and hold padding
=======================================

The derivative's first full pass (commit 6371e02 with the released level's repair settings)
routed clean, but sign-off's slack check (``signoff run --only slack,electrical``) gave
+38.0 ps of setup slack at SS, under the +42 ps that the released level keeps. The flow's own
final timing read +36 ps. The worst path runs from the read of template 2's SRAM through the
byte-index adder of extractor 2 into ``rank7_index[7]``, and it carried two hold buffers at
its end:

.. code-block:: text

   348.80  634.25 v u_back.u_tables.g_template[2].u_sram.u_macro/rd_out[24] (fakeram7_64x28)
   ...
   37.31 1044.01 ^ _51491_/Y (MAJx2_ASAP7_75t_R)
   34.98 1078.99 ^ hold8740/Y (BUFx4_ASAP7_75t_R)
   25.81 1104.81 ^ hold9290/Y (BUFx2_ASAP7_75t_R)
          36.19   slack (MET)

Cause
-----

Both buffers went in with the hold repair on global routes (the database after that repair
holds them, the one after the clock tree does not). With them taken out of that database,
the endpoint's hold slack is +24.3 ps at SS and +65.7 ps at FF against the repair's margin of
10 ps, and its setup slack rises from +37.8 to +98.3 ps. The end met hold, and the repair
padded it anyway, since the router's hold repair by default keeps slack in hand at ends that
meet the margin narrowly. The released level has the same padding, but none of its padded
ends lies on a path that binds.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow's final setup slack
     - hold buffers (tree, global routes, extracted wires)
     - instances
     - result
   * - 1, commit 6371e02
     - released level's settings, SRAM clocks led by 90 ps
     - +36 ps (sign-off +38.0 ps, hold +8.7 ps)
     - 1,809, 1,203, 867
     - 44,006
     - under +42 ps
   * - 2
     - SRAM clocks led by 130 ps
     - +5 ps
     - 2,820 in all (only the totals were kept)
     - not kept
     - dropped: the longer lead left the SRAM feeds uneven and hold repair behind the SRAMs
       grew
   * - 3
     - hold repair asked to keep 45 ps of setup slack
     - +36 ps
     - as run 1
     - 44,006
     - no effect: the same layout, since padding ignores that margin
   * - 4
     - no padding at the tree or on global routes
     - +31 ps
     - 1,202, 1,074, 892
     - 43,309
     - dropped: the adder's cells came out slower, and the path missed by the same amount
       without any hold buffer
   * - 5, commit b103f47
     - no padding on global routes alone
     - +62 ps
     - 1,809, 639, 872
     - 43,447
     - kept

Padding after the clock tree stays, because wires are still estimates there. On global
routes the wires are close to their final form, and the repair on extracted wires after
detailed routing mends any end that then misses. Run 5 needed five more of those buffers
than run 1 (872 against 867). The released level keeps its padding, so its final DEF and
netlist stay those of release 1.2.
