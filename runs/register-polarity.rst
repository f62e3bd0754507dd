Registers held as the complement
================================

The composition of release 1.0 (commit 34ca2eb, record "Instance count and hold buffers")
held 10,464 inverters at flop outputs in 52,096 placed instances. The kit's scan flop has an
inverted output alone, and synthesis keeps every register's polarity, because sign-off
compares the netlist with the RTL register by register. So each register whose reader needs
the true value gets an inverter on its output. A count over the 1.0 synthesized netlist
sorted them by what they drive:

.. code-block:: text

   8414  flop -> inverter -> flop data pins only (copies between ranks)
   1227  flop -> inverter -> logic
    495  flop -> inverter -> output ports (key_*, reg_rdata)
    421  flop -> inverter -> flop data pins and logic
    651  logic -> inverter -> flop data pin
   by register: u_front.window 5,907, u_back.rank6_window 994, u_back.u_fixed_fields 736,
   u_front.u_rules 547, u_back.u_merge 384 to ports

Synthesis without its polarity rule gave the same netlist, cell for cell, so it does not
move inversions through registers by itself.

Fix
---

The RTL now keeps the complement wherever the inverter only restored polarity (commit
8cf750f): the window, length and port of the odd ranks, the held fixed fields, the type,
flags, anchors and profile carried through ranks 5, 7 and 9, the merge codes, the
extractor fields, the key and read-data output registers and the core's copy of an access.
The readers take the complement. That is 5,881 of 13,934 register bits. Register names,
clocks, gates, enables and resets are unchanged. Each flip was kept only if it lowered the
total cell count at synthesis; flips of the rule words, the rule enables, the lane selects
and the upper-half selects of the merge were tried and raised it, and were dropped.

``make rtl-equivalence`` proves the new RTL equal to the RTL of 34ca2eb with every register
paired by name, where a register may hold the complement of its partner:

.. code-block:: text

   own: Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   base: Verdict: EQUIVALENT (exit 0) ... polarity: either (a register may hold the complement
   of its partner, from power-up on)

It found a difference (``key_data[152]`` and 896 other points) when one register was flipped
without its reader, and it refuses to run without the base commit. The sign-off bench, the
enable check and the reset check passed on the new RTL unchanged.

.. list-table:: Synthesis
   :header-rows: 1

   * - figure
     - 1.0 RTL
     - complement registers
   * - cells
     - 40,242
     - 30,167
   * - inverters
     - 11,537
     - 1,667
   * - flop -> inverter -> flop data pins only
     - 8,414
     - 30
   * - flop -> inverter -> output ports
     - 495
     - 0
   * - cell area
     - 7,206 um2
     - 6,742 um2

Layout with the 1.0 clocking
----------------------------

The flow of release 1.0, run on the new RTL with one clock gate per rank, placed 45,559
instances: the inverters fell to 941, but the hold buffers rose from 6,569 to 9,906. The
copies between ranks, 4,012 buffers before, took 7,233, because the inverter's own delay had
covered most of the hold skew between two ranks' clock trees (17 ps at FF). The copies
therefore needed the clock change of the record "Clock gates by region". The comparison
stands in that record's table.

The inverters left at flop outputs are counted by ``make composition`` with their reason.
On the final layout of 1.1, 901 of the 902 are read in both polarities, because the flop's
inverted output also feeds other logic. 512 of them serve the rule compares, which take
every bit of a rule word in both polarities. The last one restores the done level for its
synchronizer, which keeps its value as the wrapper states.

Not measured: the power of this step alone.
