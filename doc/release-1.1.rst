Release 1.1
===========

Release 1.1 of ``eumeces_prs`` recovers area at the frozen outline of release 1.0, with the
same function at the ports, the same locked limits and margins, and the same testbench. It is
commit af3a071, whose design is that of commit 37ec125: the release commit changes no file
that the layout or sign-off reads, and adds records and documents, the hand-off picture's
colour for clock gates and a file that the two equivalence jobs share. From a clean checkout
of af3a071, ``make`` builds the layout and the hand-off views, and ``make signoff
SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS in both modes at every corner (run record
"Release 1.1"). Release 1.0 stays buildable from its commit, 34ca2eb.

What changed
------------

- The registers hold the complement wherever an inverter only restored the polarity of the
  kit's scan flop, whose only output is inverted, and their readers take the complement.
  The RTL is proved equal to that of release 1.0 with every register paired by name up to
  polarity (``make rtl-equivalence``). Synthesis fell from 40,242 to 30,167 cells.
- A pipeline clock gate above every rank gate stops the pipeline's clock tree in every cycle
  with no header in flight.
- The layout clones every clock gate by region, so that the copies between ranks share
  their clock down to a region's buffer and need few hold buffers.
- The SRAM clocks are fed from a free-running net chosen by a calibrated estimate, instead of
  climbing the tree, which had made part of the tree 15 ps late.
- The scan chains visit their clock regions whole. The chain file of the views gives every
  flop's inversion from ``scan_in``, and the shift check reads every flop against it.
- The views add timing models of the scan shift mode at SS, TT and FF, which the views check
  reads back against the block's own shift timing.
- ``make composition`` gives the reason of every inverter left at a flop output.

Signed-off figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (34ca2eb)
     - release 1.1
   * - setup slack, SS, functional and shift modes
     - +80.4 ps and +477.7 ps
     - +66.9 ps and +351.2 ps
   * - hold slack, FF, both modes
     - +7.9 ps
     - +6.4 ps
   * - placed instances
     - 52,096
     - 40,709
   * - cell area
     - 8,637 um2
     - 8,277 um2
   * - power at the workload, and outside the 20.0 mW SRAM estimate
     - 27.65 mW and 7.65 mW
     - 28.22 mW and 8.22 mW
   * - static drop, VSS and VDD, at the workload's power
     - 10.51 mV and 8.97 mV
     - 10.51 mV and 8.97 mV
   * - clock latency, skew and port registers' distance from the mean, SS
     - 267.4 ps, 35.0 ps, 14.6 ps
     - 387.4 ps, 51.7 ps, 19.7 ps
   * - clock slew at TT, clock power at the workload
     - 26.5 ps, 1.65 mW
     - 57.6 ps (limit 60), 1.98 mW
   * - wire length
     - 398.9 mm
     - 412.3 mm
   * - die
     - 150.93 x 126.09 um
     - 150.93 x 126.09 um

Throughput (1.2005 Gpps), latency (12 cycles), the outline, the keep-out, the layers, the IR
limits and DRC and LVS are as in release 1.0.

Targets of release 1.1
----------------------

- Placed instances at least 8,000 below 52,096: met, 11,387 below.
- Setup slack at SS in the functional mode at least +42 ps: met, +66.9 ps.
- Hold at FF met with the repair target of 10 ps unchanged: met, +6.4 ps.
- Power at the workload below 27.654 mW, and the part outside the SRAM estimate at least 10%
  below 7.65 mW: missed. The figure is 28.22 mW, and 8.22 mW outside the estimate. Three
  attempts are recorded in the run records "Clock gates by region and the pipeline gate" and
  "Port registers ahead of the mean": the pipeline gate above whole gates (8.01 mW), the
  regions on the free clock (11.52 mW) and the regions below the pipeline gate (8.22 mW, kept),
  with larger regions (7.96 mW, read paths too short) and the port registers brought ahead
  (not within sign-off's port window). The cause is the workload: it keeps the pipeline idle
  90% of its time while ``hdr_data`` switches in every cycle, so the flops (4.1 mW), the
  header inputs and their hold buffers, and every clock cell that cannot stop dominate the
  figure, and the region buffers and gate clones that remove the copies' hold buffers add
  more clock capacitance than the inverters they replace.

Open items
----------

- The power target, as above.
- Sign-off's mutant check lists five survivors (29 of 30 and 16 of 20 caught, above its
  bars). The project's enable check catches all five on mutated copies of the RTL, and
  sign-off refuses a bench that reaches inside the design, so that check stands beside it.
- The header ports keep 1,410 hold buffers: the clock reaches the rank-0 registers 20 ps
  after the mean arrival at SS, and none of three ways to clock them earlier stayed within
  sign-off's port window with fewer buffers.
- Paths and power through the SRAMs are estimates (typical-only view, 2 mW each).
- M8 and M9 cover 30% per net, not the planned 45%, under the kit's rules.
- Only R0 placement is signed off.
