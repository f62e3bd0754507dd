Clock skew
==========

Sign-off's clock skew on ``clk_core`` at SS grew from 20.9 to 35.0 ps when the layout was
rebuilt at commit 8489fc4, whose only change was the SRAM derate. The layouts of 0029e2e,
8489fc4 and 66a17f4 were rebuilt, and the clock-tree stage was read step by step with
placement estimates:

.. list-table::
   :header-rows: 1

   * - step of the tree stage
     - 0029e2e
     - 8489fc4 and 1.0
   * - tree built
     - 11.4 ps
     - 12.0 ps
   * - SRAMs hung on the tree
     - 11.4 ps
     - 12.0 ps
   * - SRAMs climbed the tree
     - 18.6 ps
     - 26.2 ps
   * - setup repair
     - 19.1 ps
     - 29.7 ps
   * - routed and extracted (final)
     - 22.6 ps
     - 35.4 ps

Cause
-----

Each SRAM clock pin gets a buffer fed from a free clock net, chosen by an estimate of the
buffer's and its wire's delay. The estimate assumed 20 ps and 0.3 ps/um; the BUFx4 drives
the SRAM's 25 fF clock pin, and a fit over the ten feeds of three trees gave 55 ps and
0.75 ps/um. Every macro therefore came about 50 ps late and climbed two levels. A climb
moved the buffer's input to the parent net and left the buffer where it was, so the parent
net took a new long wire. In 8489fc4 one BUFx12, ``clknet_3_1__f_clk_core``, took five SRAM
buffers: its fanout went from 2 to 7 and its wire from 24 to 39 um, its output came 12 ps
later, and the 909 flops below it went from a mean of 270.9 to 286.0 ps. All other flops
stayed where they were. In 0029e2e half the buffers landed on the top trunk, which delayed
every flop alike, so the skew grew only by 7 ps there.

Fix
---

A macro that misses its aim by the tolerance now adds the miss to its own estimate and
chooses another sink, and its buffer moves beside that sink (``flow/cts.tcl``), with the
calibrated 55 ps and 0.75 ps/um (``flow/settings_route.tcl``). On the 1.0 layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - with the fix
   * - clock skew, SS / TT / FF (flow)
     - 35.4 / 25.5 / 19.3 ps
     - 24.0 / 17.9 / 13.8 ps
   * - port registers off the mean, SS
     - 14.8 ps
     - 5.8 ps
   * - hold buffers (on header ports)
     - 6,569 (934)
     - 6,462 (850)
   * - clock power, the flow's estimate at TT
     - 9.0135 mW
     - 9.0136 mW
   * - worst setup, flow
     - +67.6 ps
     - +77.3 ps

Skew in 1.1
-----------

The layout of 1.1 clocks its flops through a region buffer and a gate clone below the
pipeline gate, and its skew is 52.1 ps at SS in the flow's report. The builder balances the
region buffers by its own estimate of what lies below them, and the region means spread
from 269 to 298 ps: regions with many small clones came early and regions with a few large
ones late. A step that measured each region's delay and moved late and early regions to
another feed within 25 um was tried. After three rounds the regions still lay 18 ps early
to 12 ps late, the stage took 11 minutes instead of one, and the step was removed. The
skew of 1.1 costs hold buffers on the header ports (record "Port registers ahead of the
mean"); the copies between ranks, which share their region buffer, do not see it.

The step-by-step rebuild of the three commits and the fit of the feed delays were run in
builds of their own; sign-off was not run on them, so all figures above are the flow's.
