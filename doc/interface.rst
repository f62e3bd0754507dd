Eumeces-PRS interface
=====================

This is what is seen at the ports and registers of ``eumeces_prs``. The function behind them
is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - south
     -
     - core clock, 833 ps
   * - ``clk_reg``
     - in
     - 1
     - south
     -
     - register clock, 5 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - south
     - async
     - register port reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - west
     - ``clk_core``
     - a header is present this cycle
   * - ``hdr_data``
     - in
     - 1024
     - west
     - ``clk_core``
     - header window; byte *k* is ``hdr_data[1023-8k -: 8]``
   * - ``hdr_port``
     - in
     - 8
     - west
     - ``clk_core``
     - source port
   * - ``hdr_len``
     - in
     - 7
     - west
     - ``clk_core``
     - index of the last valid byte
   * - ``key_valid``
     - out
     - 1
     - east
     - ``clk_core``
     - a key is present this cycle
   * - ``key_data``
     - out
     - 384
     - east
     - ``clk_core``
     - 24 slots of 16 bits, slot 0 in bits 383:368
   * - ``key_profile``
     - out
     - 6
     - east
     - ``clk_core``
     - selected profile
   * - ``key_type``
     - out
     - 8
     - east
     - ``clk_core``
     - packet type
   * - ``key_status``
     - out
     - 16
     - east
     - ``clk_core``
     - field-taken bits and flags
   * - ``key_offsets``
     - out
     - 56
     - east
     - ``clk_core``
     - anchors 1 to 7, one byte each, anchor *a* in bits ``8a-1 -: 8``
   * - ``reg_req``
     - in
     - 1
     - south
     - ``clk_reg``
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - south
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - south
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - south
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 41
     - north
     -
     - scan chain inputs (40 chains on ``clk_core``, chain 40 on ``clk_reg``)
   * - ``scan_out``
     - out
     - 41
     - north
     -
     - scan chain outputs, low until the chains are stitched

Each byte of ``key_offsets`` is ``{present, offset[6:0]}`` and is zero for an absent anchor.
Anchor 1 is in bits 7:0 and anchor 7 in bits 55:48. ``scan_en`` is low in functional
operation.

Header input
------------

A header is taken in every ``clk_core`` cycle in which ``hdr_valid`` is high. There is no
back-pressure. Its key leaves 12 cycles later with ``key_valid`` high. While ``key_valid`` is
low the other key outputs hold their last value.

Register port
-------------

Handshake
~~~~~~~~~

The port is a four-phase handshake on ``clk_reg``. The requester drives ``reg_addr``,
``reg_write`` and ``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack``
rises. It then lowers ``reg_req``, and may raise it again for the next access once
``reg_ack`` has fallen. For a read, ``reg_rdata`` holds the word while ``reg_ack`` is high.
For a write it is zero, and it is zero while ``reg_ack`` is low.

The request crosses into ``clk_core`` through a two-flop synchronizer, and address, write
flag and data are held in ``clk_reg`` registers while it is high. The core performs the
access, holds the read word in a ``clk_core`` register and raises a done level, which crosses
back through a synchronizer and becomes ``reg_ack``. Done falls once the synchronized request
is low. ``reg_ack`` holds through the first rising edge of ``clk_reg`` after ``reg_req`` falls and falls at the second. A request raised
while the core's done is still seen high is held in the port and taken once done has been
seen low, so a completion never acknowledges a later request.

Rules, status, control, configuration and unmapped addresses are served as soon as the
request is seen in ``clk_core``, and such an access is acknowledged within 20 ``clk_reg``
cycles of ``reg_req`` rising. An SRAM access is performed in one cycle, the first one after
its synchronized request in which rank 5 holds no valid header. That is cycle t + 6 for a
cycle t in which ``hdr_valid`` is low. The access is performed no later than the first such
cycle that begins two ``clk_reg`` cycles and four ``clk_core`` cycles after ``reg_req``
rises, and is acknowledged within 20 ``clk_reg`` cycles of the cycle in which it is
performed. For a request that meets a reset, these bounds count from the end of the internal
reset, core or register.

Under line rate about one cycle in 120 is idle, but a header may arrive in every cycle, and
an SRAM access then waits as long as that lasts. The port carries one access at a time, so
an access requested after a waiting SRAM access waits with it. A register reset ends the
wait, and the SRAM access is then performed once or not at all.

Register map
~~~~~~~~~~~~

Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - access
   * - 0x000 + 0x40 e + p
     - template word of extractor *e* (0 to ``N_EXT`` - 1) for profile *p*
     - read, write
   * - 0x200 + 0x40 t + p
     - layout word of table *t* (0 to 5) for profile *p*
     - read, write
   * - 0x400 + 2 r
     - rule *r* (0 to 15), first word
     - read, write (staged)
   * - 0x401 + 2 r
     - rule *r*, second word
     - read, write (commits the rule)
   * - 0x800
     - status
     - read, write 1 to clear
   * - 0x801
     - control
     - read, write
   * - 0x802
     - configuration
     - read only

Unmapped addresses, including extractors at and above ``N_EXT``, read as zero, and writes to
them are dropped. Both are acknowledged. A write to the configuration word is dropped.

Word formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - template
     - 27
     - parity (read only, generated on write)
   * -
     - 26
     - enable
   * -
     - 25:23
     - anchor
   * -
     - 22:16
     - byte offset
   * -
     - 15:0
     - mask
   * - layout
     - 20
     - parity (read only, generated on write)
   * -
     - 19:0
     - source codes of four slots, slot 4t + j in bits 5j + 4 to 5j
   * - rule, first
     - 19:0
     - match value
   * -
     - 25:20
     - base profile
   * -
     - 31:26
     - insert mask
   * - rule, second
     - 19:0
     - care mask
   * -
     - 31
     - enable
   * - status
     - 0
     - sticky parity error; write 1 to clear
   * - control
     - 0
     - parity inject: SRAM writes store inverted parity
   * - configuration
     - 3:0
     - ``N_EXT``

All bits not listed write as don't care and read as zero. A write to an SRAM word ignores the
written parity bit (27 or 20) and stores the generated one. A read returns the stored word,
parity included. Reads of the rule words return the committed rule, never the staged word.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write to an SRAM while headers read the same profile
     - The write is performed in a cycle in which rank 5 holds no valid header. Headers that
       read the SRAM before that cycle use the old word and those after it the new one. No
       header sees a mixture, since a word is written whole.
   * - register read of an SRAM under traffic
     - Performed in a cycle in which rank 5 holds no valid header, returning the stored word.
       It does not disturb any header.
   * - SRAM access when no idle cycle comes
     - Waits, with ``reg_ack`` low, until the first cycle in which rank 5 holds no valid
       header, and an access requested after it waits with it. Rule, status and control
       accesses themselves are not delayed.
   * - rule rewrite under traffic
     - The rule changes whole in one cycle, at the write of its second word. Every header
       uses either the complete old rule or the complete new rule, and once a header has used
       the new rule every later header does.
   * - second rule word without a matching staged first word
     - The rule's present first word is kept, and the second word commits with it.
   * - first rule word written twice before the second
     - The later first word is staged, with its own rule number.
   * - sticky parity error set in the cycle of a write of 1 to clear it
     - The error is kept set.
   * - one profile updated in several SRAMs
     - Each access touches one SRAM, so an update across macros is not atomic. Software moves
       traffic off a profile before rewriting it.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset, no access in flight
     - Valid bits, rules, the staged rule word, status and control are cleared. SRAMs keep
       their contents. ``key_valid`` is low from the third rising edge of ``clk_core`` after
       ``rst_core_n`` falls, and the keys registered at the first two edges still leave.
       Headers are ignored until two ``clk_core`` edges after ``rst_core_n`` rises.
   * - core reset with an access already performed
     - The access is acknowledged once, during or after the reset.
   * - core reset with an access not yet performed
     - No access is performed during the reset. The access is performed after release and
       then acknowledged. A rule write performed after the reset is kept.
   * - register reset
     - ``reg_ack`` is low from the third rising edge of ``clk_reg`` after ``rst_reg_n``
       falls, and the port's request and held data are cleared. The core sees
       the request fall and drops done. A request raised after the reset is taken only once
       done has been seen low, so a completion from before the reset never acknowledges
       it. A write in flight is performed
       once or not at all, and a read returns nothing.
   * - ``reg_req`` during a register reset
     - ``reg_req`` must be low while ``rst_reg_n`` is low, and the requester is reset with
       the port. A request that is high when the reset ends is taken as a new access, so a
       write may then be performed again.
   * - access in the first cycle after a reset ends
     - A request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises is taken
       once the internal reset has ended (two ``clk_reg`` edges), and completes normally. A
       request raised right after ``rst_core_n`` rises is served once the internal core
       reset has ended.
   * - header in the first cycle after a core reset ends
     - Headers sampled at the first two rising edges of ``clk_core`` at which
       ``rst_core_n`` is high are ignored. The header sampled at the third is taken.

Power-up
~~~~~~~~

Both resets are held together for at least four cycles of both clocks before the first
access. Afterwards a reset of one domain holds its pin low for at least one cycle of its
clock.
