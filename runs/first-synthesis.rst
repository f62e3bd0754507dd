First full synthesis
====================

The first synthesis of the whole RTL (commit 460940b, ``make synth`` and ``make
synth-units``, with six extractors) sets the extractor count and the Vt choice for logic. It
ran at 833 ps against the SS libraries, flops LVT and mapped only to cells with a scan twin, registers kept.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_front`` (window ranks 0 to 5, parser 1,512, rules 2,630)
     - 15,731
   * - ``u_back`` (merge 8,421, fixed fields 3,379, six extractors of 1,485 to 1,561 each, tables 138)
     - 26,492
   * - ``u_control`` (access 791, register port 167)
     - 965
   * - top
     - 635
   * - total, hierarchy kept
     - 43,823

The flat netlist has 43,497 cells, 14,354 of them registers, and 7,873 um2 of area including
790 um2 of SRAM Liberty area. About 8,200 of the cells are inverters behind the window
registers: the kit's flops have an inverted output only, and synthesis keeps every register's
polarity so that equivalence holds register by register. The plan's estimate did not count
them.

Extractor count
---------------

Each extractor adds about 1,860 synthesized cells (22,477 cells for the back half at four,
29,919 at eight) and, with its SRAM's hold buffers and clock-tree share, about 2,100 placed
instances. At six, placement repair left 46,943 instances and the clock tree with setup and
hold repair took them to 56,778 (clock tree run of the routing stages). That puts four at
about 52,600, five at about 54,700 and six at about 56,800, so four is nearest 50,000 and
``N_EXT`` was set to 4 (10 SRAMs, within the 10 to 14 that the requirements accept). At four,
placement repair leaves 43,236 instances with +75 ps of worst setup slack. The plan's estimate
counted neither the 8,200 polarity inverters nor a tree of this size, which is why the count
runs over it.

Vt of the logic
---------------

.. list-table::
   :header-rows: 1

   * - logic flavours
     - cells
     - area (um2)
     - estimated slack (ps)
     - share
   * - LVT (chosen)
     - 43,497
     - 7,873
     - +3
     -
   * - LVT and SLVT
     - 44,143
     - 7,914
     - +2
     - 0.7% SLVT
   * - RVT and LVT
     - 44,083
     - 7,907
     - -13
     - 64.8% RVT

SLVT gave nothing within the estimate's spread, so it is left to placement repair. The
estimate's slack says little on its own, because synthesis builds just to meet the target.
Without buffering, one path read -1,093 ps (access write data through the parity tree, an
inverter with a fanout of 15); placement repair buffers it.
