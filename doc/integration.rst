Integration notes
=================

The chip places eight copies of the parser, an ingress and an egress parser in each of its
four pipes. The block at the size that the requirements plan, with six extractors and twelve
SRAMs, is ``eumeces_prs_x6`` (release 1.6), and it is the main hand-off. The block with four
extractors and ten SRAMs, ``eumeces_prs``, stays available (release 1.4, the layout of release
1.2 with the ECO that the section "ECO 1" describes). Both have the same ports, registers,
pins and budgets. Each copy takes the header window from the header FIFO, which abuts its
west edge, and sends its key to the match stage, one block to the east. Function, ports and
registers are given in the specification and the interface specification. Where a figure
differs between the two, the sections below give the four-extractor level's and the section
"Derivative with six extractors" the other's.

Views
-----

``make views`` builds the hand-off set of each final layout into ``build/LEVEL/views``, and
``make views-check`` reads it back as the chip would. Every file carries the level's name
(``eumeces_prs_x6`` or ``eumeces_prs``). The four-extractor level's release 1.4 set is built by
its ECO into ``build/eumeces_prs_eco1/views``, under the name ``eumeces_prs``. Nothing of it is
committed, since each file is rebuilt from the repository. The table names the files of
``eumeces_prs``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eumeces_prs.gds``
     - the merged layout, the kit's cells included, the SRAMs as their LEF abstracts
   * - ``eumeces_prs.lef``
     - the abstract: pins, obstructions on M1 to M7, VDD and VSS straps on M8 and M9
   * - ``eumeces_prs_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode, each written in a session of its own
   * - ``eumeces_prs_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the shift mode, with the same cell name, each written in a session of
       its own
   * - ``eumeces_prs.v``
     - the final netlist with scan, without taps and fill
   * - ``eumeces_prs_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics (the kit has one set of extraction rules, so the three are equal)
   * - ``eumeces_prs_func_SS.sdc`` and the other five
     - the constraints of each mode at each corner, standing alone
   * - ``eumeces_prs_chains.txt``
     - the scan chains in order from ``scan_in`` to ``scan_out``, with each flop's inversion

The timing models were written without a driving cell and without the block's 5% variation
on their arcs, so the chip applies its own variation to them. The shift mode holds ``scan_en``
at 1, which would leave it without arcs, so the shift models were written with that case
analysis released. They carry the setup and hold of ``scan_en`` against both clocks, besides
the setup and hold of every ``scan_in`` and the clock to output of every ``scan_out`` against
its chain's clock.

``make views-check`` compares the functional SS model with the block's own timing of 19 ports,
and each shift model with the block's own shift timing of every chain's ``scan_in`` and
``scan_out`` and of ``scan_en`` (168 arcs a corner), at up to 2 ps apart. On the final layout
it found at most 0.80 ps for the functional model, and 0.95, 0.80 and 0.73 ps for the shift
models at SS, TT and FF (release 1.2).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pitch
     - span (um from the lower-left corner)
   * - west
     - ``hdr_data``, 520 pins in byte order from the north
     - M4
     - 0.096 um
     - 38.2 to 88.0
   * - west
     - ``hdr_data``, the other 504 pins, then ``hdr_valid``, ``hdr_port``, ``hdr_len``
     - M6
     - 0.128 um, between the M6 straps
     - 22.0 to 104.1
   * - east
     - ``key_valid``, ``key_type``, ``key_status``, ``key_profile``, ``key_offsets``,
       ``key_data``
     - M4
     - 0.192 um
     - 18.0 to 108.3
   * - south
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``reg_*``
     - M5
     - 0.192 um
     - 66.3 to 84.5
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 2.304 um between chains
     - 20.3 to 131.4

The block is 150.93 x 126.09 um. Its core is 148.77 x 123.93 um, inset by 1.08 um on every
side.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's registers, which
the block's tree sets. The chip must deliver each clock at the pin so that this mean arrival
lines up with its own registers, which means an insertion delay equal to the figures below.

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode
     - shift mode
     - driver or load
   * - ``hdr_*``
     - input, 330 ps of the 833 ps ``clk_core`` period
     - 4 ns of 10 ns
     - BUFx2 driver
   * - ``key_*``
     - output, 375 ps
     - 4 ns
     - 10 fF
   * - ``reg_*``
     - input and output, 2.5 ns of the 5 ns ``clk_reg`` period
     - 4 ns of 10 ns
     - BUFx2 driver, 5 fF
   * - ``scan_*``
     - 40% of the clock's period
     - 4 ns of 10 ns
     - BUFx2 driver, 5 fF
   * - ``rst_*``
     - asynchronous, bounded by one ``clk_core`` period into the synchronizer
     - the same
     - BUFx2 driver

Every minimum input and output delay is 0 at the mean arrival. The tree's arrivals are from
``make clock-report`` on the final layout:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion delay
     - earliest to latest register
     - port registers' largest distance from the mean
   * - ``clk_core``
     - SS
     - 360.2 ps
     - 335.1 to 397.1 ps
     - 27.6 ps
   * - ``clk_core``
     - TT
     - 274.9 ps
     - 254.5 to 298.0 ps
     - 18.2 ps
   * - ``clk_core``
     - FF
     - 227.9 ps
     - 210.0 to 241.7 ps
     - 15.1 ps
   * - ``clk_reg``
     - SS
     - 117.3 ps
     - 113.7 to 120.8 ps
     - 3.6 ps
   * - ``clk_reg``
     - TT
     - 83.1 ps
     - 80.2 to 86.6 ps
     - 3.5 ps
   * - ``clk_reg``
     - FF
     - 64.4 ps
     - 61.9 to 67.6 ps
     - 3.2 ps

In the view constraints every port delay counts from the clock edge at the block's clock pin.
An input delay there is its budget plus the clock arrival at the register nearest the mean,
and an output delay its budget less that arrival. The late arrival serves the maximum input
and minimum output delays, and the early one the others. Each view constraints file names
that register and its two arrivals in a comment, so there is one file for each mode and
corner. Output paths lose the credit for the clock path that their register shares with the
reference register, so in the views they read up to 9 ps worse than the block's own timing.

Resets and power-up
-------------------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low and independent. Each is
synchronized inside by two flops of its own clock, so the internal reset starts and ends two
rising edges after the pin changes. At power-up both are held together for at least four
cycles of both clocks. The register port's requester is reset with the port and holds
``reg_req`` low while ``rst_reg_n`` is low.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports
   * - core reset
     - ``key_valid`` is low from the third rising edge of ``clk_core`` after ``rst_core_n``
       falls, and the keys registered at the first two edges still leave. Headers are ignored
       until the third rising edge of ``clk_core`` at which ``rst_core_n`` is high. Rules,
       status and control are cleared and the SRAMs keep their contents, so every header then
       gets profile 0. An access already performed is acknowledged once, and one not yet
       performed is performed after release. The register port keeps working.
   * - register reset
     - ``reg_ack`` is low from the third rising edge of ``clk_reg`` after ``rst_reg_n``
       falls. A write in flight is performed once or not at all, and a read returns nothing.
       Headers and keys are not affected.

Power
-----

Supply enters only at the package bumps, a 40 um checkerboard of VDD and VSS with a VDD bump
20 um in from the block's lower-left corner in both directions. The VDD bump nearest the
keep-out's centre, at (60, 60) um, is the voltage and thermal monitor's sense line and feeds
nothing. Every other bump is assumed to land on the block's M9 straps of its net under a
16 um pad (40% of the bump pitch), so each feeding bump feeds its net at the 12 points of the
M9 straps under its pad. The bump assignment used is ``doc/bumps.csv`` (position, net and
use of every bump), and the feed points are listed in the sign-off configuration's power
section.

.. list-table::
   :header-rows: 1

   * - figure
     - at the peak
     - at 1.25 times the peak
     - limit at 1.25 times
   * - power
     - 72.1 mW (20.0 mW of it the SRAM estimate)
     - 90.1 mW (25.0 mW)
     -
   * - worst drop, VDD
     - 13.01 mV (1.86%)
     - 16.3 mV
     - 21 mV
   * - worst drop, VSS
     - 12.33 mV (1.76%)
     - 15.4 mV
     - 21 mV

The peak is the requirements' peak load: back-to-back minimum frames with random headers and
every extractor on, which reads every SRAM in every cycle. Sign-off takes it over the peak
window of the bench's workload run, 3,988 cycles in which ``hdr_valid`` is high and every SRAM
reads in every cycle (the specification's power section). The SRAMs have no characterized
power and count 2 mW each at that rate, so 20.0 mW of the figure is an estimate. A chip with
eight instances thus budgets 577 mW at the peak, 160 mW of it SRAM estimates. Outside the
peak the block draws less, because the pipeline gate and the rank gates stop the pipeline's
clock in every cycle with no header in flight.

Releases 1.0 and 1.1 stated their power and drop over the whole workload run, most of which
writes the tables through the register port with ``hdr_valid`` high in 10.4% of the run:
27.65 and 28.22 mW, with worst drops of 10.51 mV. Those figures are not the peak. At the
peak window release 1.0 draws 73.51 mW and release 1.1 73.47 mW, and both stay within the
drop limit (run record "Power and drop at the peak window").

The drops are sign-off's static drops on the routed grid of ECO 1 (recorded run of the run
record "ECO 1"). Static drop is linear in current, so the figures at 1.25 times are the
measured ones scaled by 1.25. The worst VDD point lies at a clock gate of the parser beside
the keep-out, and the worst VSS point at the SRAM of template 3, whose 2 mW estimate
dominates the drop there. In release 1.2, before the ECO, the block drew 72.0 mW with worst
drops of 13.39 mV on VDD and 12.29 mV on VSS, and the worst VDD point lay west of the dead
sense bump, where four SRAM clock feeds stand together and drove their long wires and the
SRAMs' clock pins in every cycle.

``doc/ir_map.png`` is the peak-load map of both rails, drawn from sign-off's own voltage at
every cell's supply pin of the routed design over the peak window, which its title names. It
marks every bump by net and use, the keep-out and the SRAMs.

The requirement of 21 mV per rail at 1.25 times the peak workload's power covers the whole
path from the bump to the cells, so the block and the chip share it. The block is held to
2.4% of 0.7 V at the peak, which is the whole 21 mV at 1.25 times. The block's own drop at
1.25 times is 16.3 mV on the worse rail, which leaves 4.7 mV for the package, the bumps and
whatever the chip adds above the block's M9. If the chip team assigns a larger share to its
own levels, the block's figure above shows how much of the limit it uses.

Scan
----

There are 41 chains, each of at most 400 flops: chains 0 to 39 on ``clk_core`` (346 or 347
flops each) and chain 40 on ``clk_reg`` (83 flops). ``scan_en`` is held low in functional
operation. The ``shift`` mode runs both clocks at 10 ns with ``scan_en`` high, and every clock
gate's test enable takes ``scan_en``, so shift reaches every flop. Every flop is a scan flop
whose only output is inverted, so the data is inverted at every stage. No chain ends on a
synchronizer's first stage.

The chain file of the views is traced from the final netlist, and it is not written where the
netlist departs from the flow's chain order. Each chain starts with a line such as
``chain 0 clock clk_core length 346 in scan_in[0] out scan_out[0]``, which is followed by one
line for each flop from ``scan_in`` to ``scan_out`` and a closing line for the output. Lines
that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - column
     - flop line
     - closing line
   * - 1
     - position, 1 next to ``scan_in``
     - ``out``
   * - 2
     - instance name in the netlist, with brackets escaped by a backslash
     - the ``scan_out`` bit
   * - 3
     - inversion
     - inversion at ``scan_out``

The inversion is 1 where the flop holds the complement of the bit that entered at ``scan_in``
once it has been shifted there. It is the parity of the inverting stages between ``scan_in``
and the flop's scan input, each earlier flop and any inverter on a link included. In the final
netlist of release 1.2 no link passes through an odd number of inverters, so the inversion
alternates along every chain, and the 12 chains of 347 and 83 flops invert at ``scan_out``. The shift check of the final netlist reads every flop's stored value during the
shift and compares it with the pattern and this inversion.

Layout around and over the block
--------------------------------

- M8 and M9 over the block carry the chip's supply straps only. The block's own M8 and M9
  straps are VDD and VSS pins in the LEF, at a 5 um pitch and 1.5 um wide, and the bumps land
  on them.
- M1 to M7 belong to the block, and the chip routes no signal over it. The keep-out is the
  one exception.
- The keep-out, 20 x 20 um from (43.15, 65.44) to (63.15, 85.44) um, holds no cells and no
  shapes on M1 to M4. The chip places its voltage and thermal monitor there, wired on M1 to
  M4 inside the keep-out. The block's M5 to M7 wires and straps cross over it.
- The header pins must face the header FIFO and the key pins the match stage, so each copy
  stands unrotated (R0). The mirror about the horizontal axis (MX) would keep those edges,
  but it moves the register port to the north edge, the keep-out to 40% of the height and the
  bumps against the grid, so the block's grid analysis and its sense-bump choice would not
  hold. Only R0 is signed off.

Derivative with six extractors
------------------------------

``eumeces_prs_x6`` is the same block with six extractors and twelve SRAMs, and release 1.3
made it the main hand-off. Release 1.6 replaces release 1.5 for new integrations. Its
ports, registers, clocks, resets, scan ports and port budgets are those of ``eumeces_prs``,
and so is everything above unless this section says otherwise.
Its views carry its own name and are built into ``build/eumeces_prs_x6/views`` by ``make
TOP=eumeces_prs_x6 views``, so one chip library can hold both blocks:
``eumeces_prs_x6.gds``, ``eumeces_prs_x6.lef``, the timing models ``eumeces_prs_x6_SS.lib``,
``_TT.lib`` and ``_FF.lib`` of the functional mode and ``eumeces_prs_x6_shift_SS.lib``,
``_TT.lib`` and ``_FF.lib`` of the shift mode, the netlist with scan ``eumeces_prs_x6.v`` and
its chain file ``eumeces_prs_x6_chains.txt``, the parasitics ``eumeces_prs_x6_SS.spef``,
``_TT.spef`` and ``_FF.spef``, and the constraints ``eumeces_prs_x6_func_SS.sdc`` to
``eumeces_prs_x6_shift_FF.sdc``. Its peak-load IR map is ``doc/ir_map_x6.png`` and its bump
assignment ``doc/bumps_x6.csv``, and its views also hold the spare map
``eumeces_prs_x6_spares.csv``. Figures here come from its recorded sign-off run of release 1.6
(run record "Spare cells"), which the release run of 1.6 repeated, and from the flow's reports
of the same build.

The block is 153.414 x 128.250 um, with a core of 151.254 x 126.090 um inset by 1.08 um. The
keep-out spans 44.02 to 64.02 um across and 66.73 to 86.73 um up. Pins keep the released
level's edges, layers and pitches:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um from the lower-left corner)
   * - west
     - ``hdr_data``, 520 pins
     - M4
     - 39.2 to 89.1
   * - west
     - ``hdr_data``, the other 504 pins, then ``hdr_valid``, ``hdr_port``, ``hdr_len``
     - M6
     - 23.1 to 105.2
   * - east
     - ``key_*``
     - M4
     - 19.0 to 109.2
   * - south
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``reg_*``
     - M5
     - 67.9 to 85.5
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 21.9 to 132.2

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion delay
     - earliest to latest register
     - port registers' largest distance from the mean
   * - ``clk_core``
     - SS
     - 262.5 ps
     - 237.3 to 289.3 ps
     - 26.0 ps
   * - ``clk_core``
     - TT
     - 194.9 ps
     - 176.1 to 214.0 ps
     - 18.6 ps
   * - ``clk_core``
     - FF
     - 157.5 ps
     - 141.6 to 172.4 ps
     - 14.9 ps
   * - ``clk_reg``
     - SS
     - 125.4 ps
     - 119.7 to 130.4 ps
     - 5.7 ps
   * - ``clk_reg``
     - TT
     - 88.9 ps
     - 86.0 to 93.1 ps
     - 4.2 ps
   * - ``clk_reg``
     - FF
     - 68.7 ps
     - 66.2 to 72.5 ps
     - 3.8 ps

Release 1.5 gives the derivative a clock trunk of its own (specification, section "Grid,
clocks and scan"), which brings the mean insertion delay of ``clk_core`` from release 1.3's
371.1 ps to 264.9 ps at SS, from 276.4 to 196.9 ps at TT and from 224.1 to 159.3 ps at FF.
A chip that balanced its tree to release 1.3 must re-balance ``clk_core`` at each copy of
the derivative to these figures, which its timing models carry, and every port arc moves
with the insertion delay. Each port budget still counts from the mean arrival. The west
column's registers, the header inputs' port registers among them, are clocked up to 35 ps
ahead of the other registers by design, inside sign-off's window of 41.7 ps around the mean.
``clk_reg`` keeps the tree builder's tree.

Release 1.6 adds 50 clusters of spare cells (specification, section "Spare cells") and aims
the trunk's clones at their region's mean arrival. The mean insertion delay of ``clk_core``
moves from 264.9 to 262.5 ps at SS and from 159.3 to 157.5 ps at FF, and the port arcs of the
timing models move by about as much, which leaves a chip balanced to release 1.5 within its
margins, but the new models should be taken. The LEF, pins and blockages are those of release
1.5. The spares are tied off inside the block, the spare map is for the block's own later
metal-only ECOs, and nothing in the chip connects to them.

Release 1.7 adds ``eumeces_prs_x6_eco2``, the derivative with 0x9100 taken as a VLAN TPID
at the type fields at 12 and 16 (specification, section "ECO 2: TPID 0x9100"). It is a
metal-only ECO on release 1.6: four spare cells of cluster 0_4 are wired in, and only M1 to
M5 and the vias V1 to V4 change. Ports, pins, LEF, placement, clock tree, scan chains and the
power grid are release 1.6's, so a chip built with release 1.6 takes it as a mask change of
those layers. Its views are built into ``build/eumeces_prs_x6_eco2/views`` under the name
``eumeces_prs_x6``. The port arcs of its timing models differ from release 1.6's by at most
1.43 ps at SS (the setup and hold constraints of ``hdr_data[976]``, and 1.22 ps at
``hdr_data[861]``, whose nets from the input buffer to the register pass beside the new
wires) and 0.90 and 0.63 ps at TT and FF, so the chip must re-time the header inputs with
the new models. The four-extractor level has
no spare cells and does not get the change: a frame with 0x9100 at 12 keeps it as the
EtherType there.

Its 41 chains hold 356 or 357 flops each on ``clk_core`` (chains 0 to 39) and 83 on
``clk_reg`` (chain 40); the 100 spare flops are on none. In the release run of 1.6 the views
check found the functional SS model within 0.93 ps of the block's own timing, and the shift
models within 0.75, 1.12 and 1.20 ps at SS, TT and FF.

Power and drop
~~~~~~~~~~~~~~

The derivative's bumps are computed from its own die with the same anchor, so the bump
positions are those of the released level and the sense bump is again the VDD bump at
(60, 60) um. Its bump assignment is ``doc/bumps_x6.csv`` and its peak-load map
``doc/ir_map_x6.png``, drawn at its own peak window.

The power is sign-off's at the peak window of each level's workload run, and the figures at
1.25 times the peak are the measured ones scaled by 1.25, since static drop is linear in
current. What a rail leaves the chip is 21 mV less the block's drop at 1.25 times.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eumeces_prs_x6``, at the peak
     - at 1.25 times
     - ``eumeces_prs``, at the peak
     - at 1.25 times
   * - power of one block
     - 81.0 mW
     - 101.3 mW
     - 72.1 mW
     - 90.1 mW
   * - of it the SRAM estimate
     - 24.0 mW
     - 30.0 mW
     - 20.0 mW
     - 25.0 mW
   * - worst drop, VDD
     - 12.51 mV (1.79%)
     - 15.6 mV, leaving 5.4 mV
     - 13.01 mV (1.86%)
     - 16.3 mV, leaving 4.7 mV
   * - worst drop, VSS
     - 12.40 mV (1.77%)
     - 15.5 mV, leaving 5.5 mV
     - 12.33 mV (1.76%)
     - 15.4 mV, leaving 5.6 mV
   * - eight copies
     - 648 mW (192 mW SRAM estimate)
     - 810 mW (240 mW)
     - 577 mW (160 mW)
     - 721 mW (200 mW)

The derivative leaves the chip more of the 21 mV on VDD than the four-extractor level, although
it draws more, and about as much on VSS. The plan had scaled release 1.2's drop by power and
expected 18.4 mV at 1.25 times, which would have left 2.6 mV. The measured worst VDD point lies
at a region clock buffer at (74.4, 57.5) um, east of the sense bump (release 1.5: at layout
table 5, north-east; release 1.2: at the SRAM clock feeds west of the sense bump), and the
worst VSS point at template 3's SRAM, as on the four-extractor level.

Sign-off reports an SRAM power (``macro_power_mw``) of 20.4 mW for release 1.2 and 24.5 mW for
the derivative, and release 1.2's IR map gave the first in its title. The SRAM estimate is
20.0 and 24.0 mW, 2 mW a macro as the requirements give it, and that is the figure the
README, these notes and the maps now state. The rest, 0.38 and 0.49 mW, is the switching of
the nets at the SRAMs' input pins, which the logic that drives them draws and which sign-off
books to the macros (``make power-split``). The totals count it once either way.

ECO 1 on the four-extractor level
---------------------------------

Release 1.4 of ``eumeces_prs`` is release 1.2's layout with ECO 1, which adds a BUFx16f
beside each of the ten SRAMs' clock pins, just outside the macro's halo, and routes only the
20 nets between each feed's buffer, the new buffer and the pin again. No cell of release 1.2
moved, changed size or left, and the netlist, clock tree, ports, pins, pin order and outline
are unchanged apart from the ten buffers and the SRAMs' clock nets (sign-off's frozen check).
The SRAM clock pins' slew fell from 126.3 to 18.8 ps at TT, and each SRAM's clock arrives
within 3 ps of its release 1.2 arrival at SS.

The chip's view of the block does not change. Every port arc of the six timing models
(setup and hold of each input and clock to output of each output, functional and shift, at
SS, TT and FF) lies within 0.28 ps of release 1.2's, and the LEF is the same file byte for
byte (``make TOP=eumeces_prs_eco1 view-compare``). Pins, port budgets, the clock insertion
delays and port registers' distances in the tables above, the scan chains and the chain file
are those of release 1.2. Two figures of the clock pins themselves move, as the ECO moves the
SRAM clocks: the insertion delay to the earliest sink, which is an SRAM, by up to 8.5 ps
(``min_clock_tree_path`` at SS, falling edge), and the minimum period of ``clk_core`` by 3.6 ps
shorter at FF. The insertion delay to the latest sink, by which a chip balances its tree,
moves by at most 0.01 ps. The views are built by ``make TOP=eumeces_prs_eco1 views`` into
``build/eumeces_prs_eco1/views`` under the names of the table above.

Speed grade at 1.4 GHz
----------------------

``eumeces_prs_x6_fast`` (release 1.8) is the derivative clocked at 714 ps for a bin of the
chip whose pipes run at 1.4 GHz (specification, section "Speed grade at 1.4 GHz"). It takes
the derivative's place on the chip's floorplan. Its LEF is release 1.6's but for the macro
name, so the pins, pin order, outline, blockages and straps are those of the section
"Derivative with six extractors", and so are the bumps and the sense line at (60, 60) um. Its
function is release 1.6's, so it does not take 0x9100 as a TPID. Figures here come from its
recorded sign-off (commit cbb39e5) and from the flow's reports of the same build.

Its views are built into ``build/eumeces_prs_x6_fast/views`` by ``make
TOP=eumeces_prs_x6_fast views``, under the level's name: ``eumeces_prs_x6_fast.gds``,
``eumeces_prs_x6_fast.lef``, the timing models ``eumeces_prs_x6_fast_SS.lib``, ``_TT.lib``
and ``_FF.lib`` of the functional mode and ``eumeces_prs_x6_fast_shift_SS.lib``, ``_TT.lib``
and ``_FF.lib`` of the shift mode, the netlist with scan ``eumeces_prs_x6_fast.v`` and its
chain file ``eumeces_prs_x6_fast_chains.txt``, the parasitics ``eumeces_prs_x6_fast_SS.spef``,
``_TT.spef`` and ``_FF.spef``, the constraints ``eumeces_prs_x6_fast_func_SS.sdc`` to
``eumeces_prs_x6_fast_shift_FF.sdc`` and the spare map ``eumeces_prs_x6_fast_spares.csv``.
Its bump assignment is ``doc/bumps_x6_fast.csv`` and its peak-load map
``doc/ir_map_x6_fast.png``. The scan ports and chain count are the derivative's, and the
chain file gives the grade's own order, since the chains are stitched on its placement. The
views check passes at SS, TT and FF in both modes.

``clk_core`` runs at 714 ps and ``clk_reg`` at 5 ns, both at 10 ns in the shift mode. The
trunk and the west column's early aim are the derivative's, and the insertion delays of
``clk_core`` lie within 3 ps of release 1.6's (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at
     - SS
     - TT
     - FF
   * - mean insertion delay
     - 265.4 ps
     - 196.5 ps
     - 158.3 ps
   * - spread, earliest to latest register
     - 58.4 ps
     - 40.2 ps
     - 31.1 ps
   * - release 1.6, mean and spread
     - 262.5 and 52.0 ps
     - 194.9 and 37.9 ps
     - 157.5 and 30.9 ps

The port registers lie within 24.7 ps of the mean at SS, inside sign-off's window of 35.7 ps
(5% of the period). The port delays are the absolute ones of the section "Port timing", so at
714 ps an input keeps 384 ps of the cycle to its port register and an output 339 ps after
its register. The block's worst setup path runs from ``hdr_valid`` to the enable of the
pipeline gate's west copy (``u_pipe_gate.u_icg``), at +59.1 ps at SS.

The timing models are written at 714 ps, and their arcs differ from release 1.6's. ``make
TOP=eumeces_prs_x6_fast grade-compare`` states every port arc of the six models against
release 1.6's at the same corner (``build/eumeces_prs_x6_fast/grade_compare/*.tsv``) and
checks that the LEF equals release 1.6's but for the macro name. A chip timed with the
derivative must re-time every copy of the grade with the grade's models. The minimum period
of ``clk_core`` in the SS model is 650.0 ps (release 1.6: 752.6 ps).

Hold repair at FF places 3,788 hold buffers (release 1.6: 3,080), of which 1,073 stand on
port paths (708) and 1,030 of those behind the header inputs (669). The models' input arcs
carry their delay. Flops and clock cells are LVT, and 3.77% of the cells are SLVT (release 1.6: 0.45%)
against the chip's leakage budget of 25%. The block leaks 0.069 mW at TT, the power corner.

Power and drop follow the rules of the section "Power and drop". The SRAM estimate is
2.34 mW a macro, one read every 714 ps at the energy of a read at 833 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eumeces_prs_x6_fast``, at the peak
     - at 1.25 times
   * - power of one block
     - 95.04 mW
     - 118.8 mW
   * - of it the SRAM estimate
     - 28.08 mW
     - 35.1 mW
   * - worst drop, VDD
     - 13.9 mV (1.98%)
     - 17.3 mV, leaving 3.7 mV
   * - worst drop, VSS
     - 14.3 mV (2.04%)
     - 17.9 mV, leaving 3.1 mV
   * - eight copies
     - 760 mW (225 mW SRAM estimate)
     - 950 mW (281 mW)

The clock classes of ``make power-split`` take 13.38 mW of the peak (release 1.6:
11.75 mW). The worst VDD point lies at
layout table 5's SRAM, and the worst VSS point at template 3's. The
grade leaves the chip 3.1 mV of the 21 mV above M9 on its worse rail, against 5.4 mV with
release 1.6, so a chip that shared the limit out by release 1.6's figures must do so again
for the grade.

Estimates and what was not checked
----------------------------------

- The SRAMs have a typical view only. Their delays are derated by the kit's own corner ratios
  (1.60 late, 0.66 early), so every path through them is an estimate.
- SRAM power is the required estimate of 2 mW a macro at the peak rate, and the IR drop rests
  on it.
- The speed grade's SRAM estimate is that figure scaled to one read every 714 ps (2.34 mW a
  macro). Its timing models, SRAM paths, power and drop rest on the same typical-only views
  and estimate, so they are estimates too.
- ``make TOP=eumeces_prs_x6_fast grade-compare`` states the grade's port arcs against release
  1.6's and judges only that both models have the same pins and arcs.
- The grade's figures are those of its recorded sign-off of commit cbb39e5, which the release
  run of commit 10694ed repeated in every recorded figure.
- The SRAMs are black boxes in DRC and LVS, taken at their LEF pins.
- The DRC deck samples 42 of the die's 208 windows.
- The shift models are compared at the scan ports only. Their other arcs are those of the
  same paths at the 10 ns shift clocks. The models leave out the reset pins' bounded delays,
  so those pins are modelled tighter than the block's own constraints.
- No chip-level route was tried against the LEF, and the LEF carries no antenna values.
