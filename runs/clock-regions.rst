Clock gates by region and the pipeline gate
===========================================

In release 1.0 each pipeline rank had one clock gate near the clock root, so the trees of
two adjacent ranks parted there, with about 115 ps of tree on each side at FF. The 5% early
and late variation on those unshared paths gave a copy between ranks a median hold skew of
17 ps, and the copies took 4,012 hold buffers. Once the registers held the complement (record
"Registers held as the complement"), the inverter between ranks was gone with its delay, and
the same clocking took 7,233 buffers on the copies.

Regions
-------

A stage between placement repair and the tree, ``flow/clock_gates.tcl``, splits the gated
flops of each gate clock into regions of at most 128 flops. Flops that are copies of one
another (a flop whose data pin is reached from another's output through buffers and
inverters alone) stay in one region where their link is within 20 um, so one bit of the
window keeps its ranks together. Each region gets a clock buffer, and each gate with flops
in the region gets a clone, an ICGx4 beside its flops that drives at most 32 of them with
no tree. Every clone keeps its gate's enable and test enable, and its name extends the
gate's. The tree is then built from the clock ports down to the region buffers, so the
flops of adjacent ranks in one region share their clock down to the region's buffer, and
only the clone and its short net stay apart.

.. code-block:: text

   clock_gates: 8072 copy links, 54 gates, 137 regions of at most 128 flops, 1183 clones of at most 32 flops

A first version cloned each gate by itself, in groups of 32 by place, and let the tree
builder hang the clones. Adjacent ranks' clones 3 um apart still landed on different leaves,
and a clone of two of every five sampled copies parted two levels up. The copies kept a
median hold skew of 18.5 ps and 2,043 buffers. Regions formed jointly by place, without the
copy chains, kept only 1,586 of the 5,120 window copies of the front in one region. With the
copy chains, the window's copies took 30 buffers. A copy chain that ran from the west pins
to the middle third made its region's clock net 130 um long, hence the limit of 20 um on a
link.

Power
-----

The sign-off's power comes from the bench's workload run, and its activity shows
``hdr_valid`` high 10.4% of the time and ``hdr_data`` switching in every cycle: the run
writes the SRAMs and rules through the register port for most of its 32 us before the
traffic. Sign-off thus weighs every free-running clock net nine times as much as the gated
ranks. The regions put 1,183 gate clock pins (2.3 fF each) and their nets on the free tree,
and the part outside the SRAM estimate rose from 7.65 to 11.52 mW. The RTL therefore gained
a pipeline gate above all rank gates, enabled exactly when any rank gate is (commit 3fd28e2),
and the rank gates' regions hang below it. The tree below the pipeline gate is built first
and the tree from the ports second, so the second one balances the time behind the pipeline
gate against its other sinks.

Results
-------

All figures are from the flow at the final stage (``make composition``, ``make
clock-report``), with setup at SS and hold skew at FF, and power from sign-off's power check
on the workload, the part outside the 20.0 mW SRAM estimate. The last column is the layout of
release 1.1; its sign-off figures stand in the record "Release 1.1".

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (34ca2eb)
     - complement registers, 1.0 clocking
     - regions, free clock
     - pipeline gate, gates whole
     - pipeline gate and regions (1.1)
   * - placed instances
     - 52,096
     - 45,559
     - 40,105
     - 46,837
     - 40,709
   * - inverters at flop outputs
     - 10,464
     - 941
     - 944
     - 899
     - 902
   * - clock gates
     - 54
     - 54
     - 1,297
     - 55
     - 1,238
   * - clock tree buffers
     - 866
     - 919
     - 204
     - 910
     - 208
   * - hold buffers
     - 6,569
     - 9,906
     - 3,817
     - 10,905
     - 4,148
   * - on copies between ranks
     - 4,012
     - 7,233
     - 780
     - 7,810
     - 1,194
   * - on scan links
     - 1,587
     - 1,536
     - 1,701
     - 1,555
     - 1,449
   * - on header ports
     - 934
     - 1,095
     - 1,220
     - 1,503
     - 1,410
   * - hold skew of buffered copies, median
     - 17.0 ps
     - 14.2 ps
     - 6.6 ps
     - 14.7 ps
     - 7.4 ps
   * - clock skew, SS
     - 35.4 ps
     - 28.6 ps
     - 52.4 ps
     - 28.0 ps
     - 52.1 ps
   * - worst setup, flow
     - +68 ps
     - +65 ps
     - +43 ps
     - +49 ps
     - +53 ps
   * - clock gates and clock buffers, workload
     - 1.44 mW
     - not run
     - 5.20 mW
     - 1.31 mW
     - 1.98 mW
   * - power outside the SRAM estimate, workload
     - 7.65 mW
     - not run
     - 11.52 mW
     - 8.01 mW
     - 8.22 mW

The "regions, free clock" column is an earlier layout whose SRAM feeds still climbed the tree
(record "Clock skew"). Larger regions of 256 flops gave 812 clones and 7.96 mW, but their
SRAM feeds came out late and the worst read path kept +6 ps in the flow, so they were not
kept. A build that hung a tree below each clone (regions of 384, clones of 96 with a BUFx4
each) took 2,266 tree buffers and 6,861 hold buffers, and was not kept either.

Of the 1.98 mW of clock cells in 1.1, the clones take 1.00 mW and the region buffers 0.48 mW
at the workload's activity, where the 1.0 trees under their gates took 1.01 mW. The gain on
inverters (0.37 to 0.14 mW) does not cover the region buffers, and the hold buffers left on
the header ports switch in every cycle of the workload. The power target of release 1.1 is
therefore missed; the record "Release 1.1" gives the figure and the attempts.

Not measured: the power of the layout with the complement registers and the 1.0 clocking.
