Port registers ahead of the mean
===============================

Every input's minimum delay of 0 counts from the mean clock arrival at the registers, and
the rank-0 registers at the west edge, far from the clock port, are clocked after that
mean. In release 1.0 they came a median 10 ps after it, and the header paths took 934 hold
buffers. With the regions and the pipeline gate of 1.1 the clock latency grew from 267 to
388 ps at SS, so the 5% variation on the unshared paths between the rank-0 registers and
the register at the mean grew too:

.. code-block:: text

   class        buffers endpoints   skew hold skew   slack   bare
   port paths      1410       972   19.2      37.2     8.3   -9.7      (1.1, FF, routed)

Three ways to clock the rank-0 registers ahead of the mean were tried, each judged on the
routed layout. Sign-off holds every port register within 5% of the period (41.7 ps) of the
mean at every corner.

.. list-table::
   :header-rows: 1

   * - attempt
     - port registers off the mean, SS
     - hold buffers on header ports
     - on copies between ranks
     - placed instances
   * - none (regions, free clock)
     - 18.8 ps
     - 949
     - 899
     - 39,597
   * - 1: clones of input registers moved above their region buffer
     - 72.5 ps
     - 397
     - 2,555
     - 40,479
   * - none (regions under the pipeline gate, as released)
     - 20.0 ps
     - 1,410
     - 1,194
     - 40,709
   * - 2: input registers in regions of their own, fed from the sink within 30 um that
       brings them 10 ps ahead
     - 41.7 ps
     - 1,532
     - 1,835
     - 41,088
   * - 3: as 2, output registers too, 5 ps ahead
     - 39.2 ps
     - 1,154
     - 1,809
     - 40,898
   * - pipeline gate fed from the clock port itself
     - 89.6 ps
     - 1,726
     - 1,332
     - 41,516

Attempt 1 moved the rank-0 registers a whole region buffer ahead (about 40 ps), out of
sign-off's window, and every copy from rank 0 into rank 1 then needed a buffer. Attempts 2
and 3 hit their aim within 2 to 5 ps on the estimates of placement, but after routing the
regions at the west edge came out up to 20 ps off it. Attempt 3 saved 256 port buffers and
cost 615 copy buffers, with the port registers 2.5 ps inside the window. The last row fed the
pipeline gate from the port to cut 80 ps of latency, and left the free-running registers
(``hdr_valid``'s and ``key_valid``'s among them) 90 ps off the gated ones.

None was kept. The header paths keep their hold buffers, and the flow's hold repair still
meets the 10 ps target on them. What would be tried next is a tree with less latency below
the pipeline gate: the gated flops sit 270 to 310 ps behind it at SS, of which about 200 ps
is the tree that the builder made to the 137 region buffers.
