Eumeces-PRS specification
=========================

Eumeces-PRS is the L2 to L4 header parser of one 800 Gb/s switch pipe. Every cycle of
``clk_core`` it can take a 128-byte header window, find the protocol stack in it, select one
of 64 profiles, extract up to eight user-defined 16-bit fields and pack a 384-bit lookup key.
The pipe never stalls: one header per cycle is 1.2 Gpps at 833 ps, against the 1.19 Gpps of
800 Gb/s carried in 64-byte frames with 20 bytes of preamble and gap. Every key leaves
exactly 12 cycles after its header, within the bound of 13.

The block is one flat partition in the ASAP7 kit, hardened at two sizes from the same RTL:
``eumeces_prs_x6`` with six extractors and twelve SRAMs, the size that the requirements plan
and the main hand-off, and ``eumeces_prs`` with four extractors and ten SRAMs, the first
hand-off. Ports, registers and the outcome of every access are given in the interface
specification. This document gives the function, the pipeline, the floorplan, the clocking,
the power grid and scan of ``eumeces_prs``, and the section "Derivative with six extractors"
what differs at six. Its section "ECO 2: TPID 0x9100" gives the one function change, made
by a metal-only ECO on the derivative as the level ``eumeces_prs_x6_eco2``.

Parsing
-------

Window and length
~~~~~~~~~~~~~~~~~

Byte *k* of the window is ``hdr_data[1023-8k -: 8]``; byte 0 is the first byte on the wire.
``hdr_len`` is the index of the last valid byte, so the window holds ``hdr_len`` + 1 valid
bytes (1 to 128). Bytes above ``hdr_len`` can hold anything and never change the result.

A header of *n* bytes at offset *a* is *within length* when ``a + n - 1 <= hdr_len``. Every
layer has a header length, given below. A layer is present only when its whole header is
within length. A layer whose header is cut by ``hdr_len`` is absent, every later layer is
absent too, and the header is flagged *truncated*. A layer whose header breaks one of the
rules below is absent, every later layer is absent, and the header is flagged *parse error*.
Absent layers have type code none, and their anchors and fixed fields read zero.

A layer's rules are checked on the bytes that hold them. When those bytes are within length
and break a rule, the result is a parse error, even if the rest of the header is cut. A layer
of type other is present when its first byte is within length, and truncated otherwise. A
TCP or UDP header that ends exactly at ``hdr_len`` leaves the payload absent without being
truncated. The IPv4 options and fragment flags come only from an IPv4 header that is present.

16-bit fields are big-endian: the field at byte *b* is ``{byte[b], byte[b+1]}``.

Layers
~~~~~~

The parse below is written as a sequential walk. The hardware evaluates every step at every
position where its layer can start, so the walk is only the definition of the result.

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - Ethernet
     - Header of 14 bytes at offset 0 (destination, source, type field at 12). When
       ``hdr_len`` < 13 the header is truncated and nothing else is present.
   * - VLAN tags
     - Let *p* = 12. While fewer than two tags have been taken and the type field at *p* is
       0x8100 or 0x88A8, a tag is taken at *p*: its header is 6 bytes (TPID, TCI and the
       next type field), its TCI is the field at *p* + 2, and *p* advances by 4. A tag whose 6
       bytes are not within length is truncated. A third TPID is not a tag: it is the
       EtherType.

       At the level ``eumeces_prs_x6_eco2`` (section "ECO 2: TPID 0x9100") a type field of
       0x9100 is a TPID as well, at *p* = 12 and at *p* = 16, and a tag is taken at it by
       the same rule. A third type field of 0x9100, at 20, is the EtherType like any other
       third TPID, and the L3 area at 22 is L3 other. At every other level a type field of
       0x9100 is the EtherType.
   * - EtherType
     - The field at the final *p* (12, 16 or 20) is the innermost EtherType, and the L3 area
       begins at *q* = *p* + 2.
   * - MPLS
     - When the EtherType is 0x8847 or 0x8848, labels of 4 bytes follow at *q*, *q* + 4 and
       *q* + 8. Each label must be within length (else truncated). A label cut by
       ``hdr_len`` is truncated, whatever its bottom-of-stack bit. The bottom-of-stack bit is
       bit 0 of the label's third byte. The first label with that bit set ends the stack, and
       L3 starts after it. Three labels without it are a parse error. The L3 type after MPLS
       follows the version nibble (bits 7:4 of the first L3 byte): 4 is IPv4, 6 is IPv6, and
       anything else is other. Reading the nibble needs one byte within length.
   * - L3 without MPLS
     - L3 starts at *q*. EtherType 0x0800 is IPv4 and 0x86DD is IPv6; any other value is L3
       other. IPv4 whose version nibble is not 4, and IPv6 whose nibble is not 6, is a parse
       error.
   * - IPv4
     - Needs IHL of at least 5 (else parse error). Header of 4 x IHL bytes. IPv4 options are
       flagged when IHL > 5. The fragment flag is set when MF is 1 or the fragment offset is
       nonzero. A fragment with a nonzero offset has no L4 (type none, not an error).
   * - IPv6
     - Header of 40 bytes. Extension headers are not parsed: any next header other than
       TCP or UDP is L4 other.
   * - L3 other
     - Present when its first byte is within length; it has no fields and no L4.
   * - L4
     - Starts at L3 + 4 x IHL (IPv4) or L3 + 40 (IPv6). Protocol or next header 6 is TCP,
       17 is UDP, and anything else is L4 other.
   * - TCP
     - Needs a data offset of at least 5 (else parse error). Header of 4 x data offset bytes.
   * - UDP
     - Header of 8 bytes.
   * - L4 other
     - Present when its first byte is within length.
   * - Payload
     - Starts after the TCP or UDP header. Present when its first byte is within length,
       which also keeps its offset below 128. L4 other has no payload anchor.

All L3 and L4 offsets are 2 mod 4. L3 can start at 14, 18, 22, 26, 30 or 34, and L4 at one of
the 16 positions 34 to 94. The ranks below exploit this to evaluate each layer at every
candidate at once.

Packet type and anchors
~~~~~~~~~~~~~~~~~~~~~~~

The packet type is 8 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - VLAN tags present (0 to 2)
   * - 3:2
     - MPLS labels present (0 to 3)
   * - 5:4
     - L3 type: 0 none (absent), 1 IPv4, 2 IPv6, 3 other
   * - 7:6
     - L4 type: 0 none (absent), 1 TCP, 2 UDP, 3 other

Type code none always means absent, and code other always means present but not recognized.
On a parse error in the MPLS stack the label count is 3 and L3 is none.

An anchor is a byte offset that an extractor can count from. Each has a presence bit.

.. list-table::
   :header-rows: 1

   * - anchor
     - offset
     - present when
   * - 0
     - 0, the window start
     - always
   * - 1
     - outer VLAN tag (its TPID, 12)
     - at least one tag is present
   * - 2
     - inner VLAN tag (16)
     - two tags are present
   * - 3
     - innermost EtherType (12, 16 or 20)
     - Ethernet is present and no tag was truncated
   * - 4
     - first MPLS label
     - at least one label is present
   * - 5
     - L3
     - L3 type is not none
   * - 6
     - L4
     - L4 type is not none
   * - 7
     - L4 payload
     - L4 is TCP or UDP and the payload's first byte is within length

The presence table gives every case. For ICMP over IPv4 at 14 with IHL 5, L4 is other, anchor
6 is present at 34, and an extractor anchored there reads the ICMP type and code. An ARP frame
has L3 other, anchor 5 at 14, and no L4.

At ``eumeces_prs_x6_eco2`` a 0x9100 tag gives the same presence as a 0x8100 tag in its place.
A frame with 0x9100 at 12, 0x0800 at 16 and IPv4 with IHL 5 at 18 has one tag, anchor 1 at
12, anchor 3 at 16, anchor 5 at 18 and anchor 6 at 38. At the other levels the same frame has
no tag, anchor 3 at 12 and L3 other at 14. 0x9100 as the outer tag over an inner 0x8100 or
0x88A8, or as the inner tag under either of them, gives two tags, anchors 1 and 2 at 12 and
16 and anchor 3 at 20. Behind two tags, 0x9100 at 20 is the innermost EtherType, with anchor
3 at 20, L3 other at 22 and no L4. Behind one 0x9100 tag, 0x8847 at 16 puts the first label
(anchor 4) at 18, and 0x86DD an IPv6 header at 18 with L4 at 58. A 0x9100 tag at 12 cut by
``hdr_len`` (13 to 16) is truncated, so no tag is present, only anchor 0 is, and the packet
type is 0. One at 16 cut by ``hdr_len`` (17 to 20) leaves one tag and anchor 1, and the
header is truncated with anchor 3 absent.

Fixed fields
~~~~~~~~~~~~

Fixed fields are 16-bit sources for the key, read from the window at the parsed offsets. A
field of an absent layer is zero.

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0
     - zero
   * - 1 to 8
     - extractor 0 to 7 (zero for an extractor at or above ``N_EXT``)
   * - 9
     - ``{hdr_port, packet type}``
   * - 10
     - innermost EtherType (zero when anchor 3 is absent)
   * - 11
     - outer VLAN TCI (zero without a tag)
   * - 12
     - inner VLAN TCI (zero without a second tag)
   * - 13
     - IPv4 ``{protocol, TOS}`` (bytes L3 + 9 and L3 + 1), or IPv6 ``{next header, traffic
       class}``; zero for L3 other or none
   * - 14
     - L4 source port (field at L4), TCP or UDP only, else zero
   * - 15
     - L4 destination port (field at L4 + 2), TCP or UDP only, else zero
   * - 16 to 23
     - L3 source address, 16-bit words 0 to 7. IPv6: the field at L3 + 8 + 2w. IPv4: words 6
       and 7 are the fields at L3 + 12 and L3 + 14, words 0 to 5 are zero
   * - 24 to 31
     - L3 destination address words 0 to 7. IPv6: L3 + 24 + 2w. IPv4: words 6 and 7 at
       L3 + 16 and L3 + 18

IPv6 traffic class is bits 3:0 of byte L3 and bits 7:4 of byte L3 + 1, in that order. Fields
of L3 other are zero.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 7:0
     - field taken, one bit per extractor (bits at and above ``N_EXT`` are zero)
   * - 8
     - truncated
   * - 9
     - parity error in any SRAM word read for this header
   * - 10
     - IPv4 options (IHL > 5)
   * - 11
     - IPv4 fragment (MF set or nonzero offset)
   * - 12
     - parse error
   * - 15:13
     - zero

Profiles
--------

Rules
~~~~~

Sixteen ternary rules select the profile. Each rule compares a 20-bit match key under a
20-bit care mask. The match key is ``{packet type, hdr_port, truncated, IPv4 options,
fragment, parse error}``, packet type in bits 19:12 and parse error in bit 0. Rule *r*
matches when it is enabled and ``((key ^ value) & care) == 0``. The lowest matching index
wins. With no match the profile is 0.

A rule gives a base profile and a 6-bit insert mask. Each set mask bit takes that bit of the
profile from the type digest instead of the base:

.. code-block:: text

   digest  = {L4 type[1:0], L3 type[1:0], VLAN tags > 0, MPLS labels > 0}
   profile = (base & ~insert) | (digest & insert)

One rule per source port with insert mask 0x3F spreads that port's traffic over up to 64
profiles, so 16 rules can reach all 64.

A rule spans two register words. The first word is staged, and the whole rule changes in one
``clk_core`` cycle when the second word is written. A header takes the rule set as it stood in
the cycle that the header spent in rank 5, so no header ever sees half of a rule. The staged
word is tagged with its rule number. A second word written to a rule whose number does not
match the tag, or with nothing staged, keeps that rule's present first word. Every write of a
second word commits its rule and clears the tag, and a core reset clears it too. No other
access changes the staged word or its tag.

Extractors
~~~~~~~~~~

The block has ``N_EXT`` extractors, a parameter of 4 to 8, and ``N_EXT`` is 4. The count was
set at trial synthesis to bring the placed instance count nearest 50,000: each extractor
costs about 2,100 placed instances with its share of the clock tree and hold buffers, and six
gave about 56,800 after the clock tree. With four, the block has 10 SRAMs. Key slots that name
extractor 4 to 7 read zero.

Extractor *e* holds one 28-bit template word per profile in its own 64 x 28 SRAM.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 27
     - parity (even over bits 27:0)
   * - 26
     - enable
   * - 25:23
     - anchor (0 to 7)
   * - 22:16
     - byte offset from the anchor (0 to 127)
   * - 15:0
     - mask

The field's byte index is the anchor's offset plus the byte offset. The field is taken when
the word passes parity, the extractor is enabled, the anchor is present and both bytes lie
within length (``index + 1 <= hdr_len``). The index is the full sum (up to 253) and never
wraps. A field with a zero mask is still taken. A taken field is the 16-bit field at the index ANDed
with the mask, and sets its status bit. Otherwise the field is zero and its status bit is
clear. Note that a disabled extractor gives zero, not an older packet's field.

Key layout
~~~~~~~~~~

The key has 24 slots of 16 bits, slot 0 in bits 383:368 and slot *s* in
``key_data[383-16s -: 16]``. Layout table *t* (0 to 5) is a 64 x 21 SRAM that holds the
source codes of slots 4t to 4t + 3 for each profile.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 20
     - parity (even over bits 20:0)
   * - 19:0
     - source code of slot 4t + j in bits 5j + 4 to 5j

A layout word that fails parity gives zero in its four slots and sets the parity status bit.

Parity
~~~~~~

Parity is even. It is generated on every register write, inverted while the parity-inject
control bit is set, and checked on every SRAM read for a valid header: all ``N_EXT`` template words and all six
layout words, whether or not the extractor is enabled or a slot selects it. A failed check sets
status bit 9 of that key and the sticky parity error bit of the status register. An
extractor word that fails parity gives no field.

Pipeline
--------

The pipeline has 12 register ranks. A header on the west pins in cycle *t* is sampled by rank
0 at the end of *t*, and its key is on the east pins in cycle *t* + 12, with ``key_valid``
high. Exactly one key leaves for every accepted header, in order.

.. list-table::
   :header-rows: 1

   * - rank
     - work
   * - 0
     - port registers for ``hdr_*`` at the west edge
   * - 1
     - compares at every candidate: TPIDs, MPLS types and bottom-of-stack bits, version
       nibbles, IHL, protocol and next header, fragment fields, TCP data offsets; VLAN tags
       and the EtherType resolved; IPv4 length checks
   * - 2
     - MPLS depth, L3 offset and type, IHL and protocol of the chosen L3
   * - 3
     - L4 offset and type, L4 length checks against ``hdr_len``
   * - 4
     - L4 fields, payload offset, packet type, anchors, status flags
   * - 5
     - profile rules; the profile is registered once per SRAM cluster
   * - 6
     - address cycle of all SRAMs, with one profile
   * - 7
     - SRAM data, parity check, byte index of each field, fixed fields from the window
   * - 8
     - extractor byte select, first level (128 bytes to 8 candidates), length check of each
       field, parity result
   * - 9
     - extractor byte select, second level, and mask
   * - 10
     - merge, first level (each slot selects among 32 sources)
   * - 11
     - merge, second level, into the key output registers at the east edge

The window travels through ranks 0 to 7 and is the largest register cost, about 8,200 flops.
One further rank would still meet the bound of 13 cycles, and is the only reserve.

The kit's scan flop has an inverted output alone. A register whose readers would need an
inverter only to restore its value holds the complement instead, and the readers take the
complement. These are the window, length and port of ranks 1, 3, 5 and 7, the held fixed
fields, the type, flags, anchors and profile carried through ranks 5, 7 and 9, the merge
codes, the extractor fields, the key and read-data output registers, and the core's copy of
an access. Along the window the ranks thus alternate, and no inverter stands between them.
Nothing changes at the ports: the RTL is proved equal to that of release 1.0 (commit
34ca2eb), with each register paired by name to its earlier self or to its complement
(``make rtl-equivalence RTL_BASE=34ca2eb``). Release 1.2 has the RTL of release 1.1, which
``make rtl-equivalence`` proves against commit 37ec125.

Clock gating follows the data. A header on the west pins in cycle t is held by rank k in
cycle t+1+k. The clock gate of rank k's data registers, in every unit that has registers in
that rank, is enabled in a cycle exactly when the header bound for rank k is in the rank
before it (for rank 0, when ``hdr_valid`` is high on the pins), or while the internal core
reset is active. So for a header on the pins in cycle t, the rank-k gates are enabled in
cycle t+k and in no cycle without such a header or a reset. Extractor registers are gated by
valid alone, and the enable travels as data. The valid bits themselves run on the free clock,
so a reset always reaches them.

The rank gates take their clock from a single pipeline gate, not from ``clk_core`` directly.
The pipeline gate is enabled in a cycle exactly when at least one rank gate is, which is when
``hdr_valid`` is high on the pins, a valid header is held in any of ranks 0 to 10, or the
internal core reset is active, so the clock tree below it stops in every other cycle.

The configuration registers are gated by their writes. The staged rule word's gate opens only
in the cycle in which a first rule word is written, and a rule's gate only in the cycle in
which its second word is written, or during a core reset. The held access registers on
``clk_reg`` take their clock in every cycle in which the port has no request taken, which
includes a request that still waits for done to be seen low, and during a register reset.
The core's copy of an access takes its clock only in the cycle after its synchronized request
rises.

The SRAM clocks are never gated. The enable of each SRAM (``ce_in``) is high in a cycle
exactly when rank 5 holds a valid header, which is cycle t+6 for a header on the pins in
cycle t, or when a register access to that SRAM is performed. An access is performed in one
cycle, the first one after its synchronized request in which rank 5 holds no valid header, so
each access raises the enable of its own SRAM in one cycle and of no other. Under the peak
load, every SRAM is therefore enabled, and read, in every cycle.

When no key leaves, ``key_valid`` is low and the other key outputs hold the previous key. Their
value after a core reset, before the first key, is not specified.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and independent. Each is
synchronized by two flops in its own domain and used synchronously, so the internal reset
starts and ends two rising edges of its clock after the pin changes.

A core reset clears every valid bit, the rules (every header then gets profile 0), the staged
rule word, the status register and the control register. SRAMs keep their contents. Headers
are ignored while the internal core reset is active. The first header accepted after release
is the one sampled at the third rising edge of ``clk_core`` at which ``rst_core_n`` is high.
``key_valid`` is low from the third rising edge of ``clk_core`` after ``rst_core_n`` falls,
and the keys registered at the first two edges still leave.

A register reset clears the register port's request, held data and acknowledge. A request
raised after it is taken only once the core's done has been seen low. The core pipeline is
not affected by it.

The outcome of an access across either reset is given in the interface specification.

Before the first access after power-up, both resets must be held for at least four cycles of
both clocks together, so that the crossing state settles.

Floorplan
---------

Data flows west to east, and configuration enters from the south. The header pins sit on the
west edge in byte order, the key pins on the east edge, the register port and clocks on the
south edge and scan on the north edge. The 1,040 west pins do not fit one layer: 520 stand on
M4 at a 0.096 um pitch and 520 on M6 at 0.128 um (two tracks each), with the M6 pins between
the M6 straps.

Ranks 0 to 5 sit in the west third, beside the bytes they read. The window pipeline and the
extractor selects fill the middle third, and the merge and key registers the east third. The
register interface and access control sit at the south centre. The SRAMs stand in clusters
along the north and south edges of the middle and east thirds, flush with the core edge, pins
facing the logic that feeds them, near feeding VDD bumps and away from the sense bump.

The core is a rectangle 1.2 times as wide as it is high, at 46% utilization, fixed at RTL
freeze from the measured area. At the freeze (commit b63e8aa) the synthesized netlist held
7,574 um2 of cells, with every flop counted at its scan twin's area, and 721 um2 of SRAMs. At
46% these need 18,033 um2, and the keep-out adds 400 um2. At 1.2:1 the width of 148.73 um is
rounded up to whole sites (0.054 um) and the height to whole rows (0.27 um), which gives a core
of 148.77 x 123.93 um. The die adds 20 sites and 4 rows (1.08 um) on each side, so it is
150.93 x 126.09 um (19,030.8 um2, 1.197:1). From the freeze on, the outline is a setting of the
flow and no longer follows the synthesized area. A 20 x 20 um keep-out for the chip's voltage and thermal
monitor is centred at 35% of the width and 60% of the height. It holds no cells and no
shapes below M5.

Signals route on M1 to M7. M8 and M9 carry only power.

Size
----

The planned size is about 40,200 placed instances, with taps, decap and fill left out and
the SRAMs counted apart, as measured below. The first plan's estimate of 50,000 counted
logic, flops, clock tree and hold buffers. Release 1.0 held 52,096, of which 10,464 were
inverters that restored the polarity of the kit's scan flop, whose only output is inverted.
The registers now hold the complement wherever such an inverter stood (pipeline section),
and the clock gates are cloned by region so that the copies between ranks need few hold
buffers (clocking section). The table gives the measured composition of the final netlist, by
class (``make composition``).

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - area (um2)
   * - logic from synthesis
     - 15,059
     - 1,985
   * - inverters at flop outputs
     - 905
     - 41
   * - flops
     - 13,934
     - 5,084
   * - clock gates and their clones
     - 812
     - 262
   * - clock tree and region buffers
     - 125
     - 23
   * - port buffers
     - 1,667
     - 154
   * - hold buffers
     - 4,133
     - 329
   * - setup and slew repair buffers and rebuilt logic
     - 3,528
     - 278
   * - ties
     - 55
     - 2
   * - total
     - 40,218
     - 8,158

Scan links take 880 of the hold buffers, the copies between pipeline ranks 1,613 and the
header inputs 1,573. The inverters left at flop outputs serve registers read in both
polarities, 512 of them by the rule compares. The extractor count, which moves the size most,
was fixed with the outline at RTL freeze and stays at four.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 833 ps
     - the pipeline, the SRAMs, the core side of the register port
   * - ``clk_reg``
     - 5 ns
     - the register port, asynchronous to ``clk_core``

Timing is closed at SS, 0.63 V, 100 C for setup and at FF for hold, with 25 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation.

The SRAMs have a typical view only, so their delays are scaled as the kit's own flops scale
between corners. Over its whole delay table, the clock-to-output delay of the kit's LVT
DFFHQNx1 grows by 1.38 to 1.52 times from TT to SS and shrinks to 0.70 to 0.76 times at FF.
The largest and smallest ratios, with the 5% variation, give a late derate of 1.60 and an
early derate of 0.66 on every SRAM delay (218 ps becomes 349 ps late and 144 ps early). The
setup check of an SRAM input grows by the late factor (50 ps becomes 80 ps). The hold check
keeps the view's 50 ps, because the fast corner's ratio would shrink it. Both factors apply
at every corner, so each corner's setup and hold checks meet the bound that can bind them.
Paths through the SRAMs remain estimates. Flops and clock buffers are LVT. SLVT cells are at
most 25% of all cells.

Every crossing goes through a two-flop synchronizer (``prs_sync``) or is held data qualified
by one. Each is bounded by a maximum delay of one ``clk_core`` period.

The layout clones every clock gate by region. The gated flops of each gate clock are split
into regions of at most 256 flops, and flops that are copies of one another across ranks stay
in one region where they lie within 20 um of each other. Each region has a clock buffer, and
each gate with flops in the region has a clone there (at most 32 flops, with the gate's
enable and test enable), which drives its flops without a tree. The flops of adjacent ranks
in a region thus share their clock down to the region's buffer, which keeps the hold skew of
the copies between ranks near 9 ps at FF. A clone is an ICGx4, or an ICGx5 or ICGx6p67DC
where the tree stage finds its flops' clock slew over 66 ps at SS by placement, which keeps
every flop's clock slew at TT at least 10% under sign-off's limit of 60 ps. Regions of 256
flops rather than 128 need a third fewer clones, each of which draws about 3.4 uW at the peak
load. The regions of the rank gates hang on a
tree below the pipeline gate, and those of the other gates on the free tree. Each SRAM's
clock pin is fed after the tree is built, through a buffer of its own, from the free-running
net whose arrival brings it 90 ps ahead of the flops' mean arrival at SS. The lead covers
the SRAM inputs' 50 ps hold check and gives the read paths time. That buffer stands beside
its tree sink and drives the wire to the macro, so release 1.2 left the SRAM clock pins with
126 ps of slew at TT. ECO 1 (release 1.4) adds a BUFx16f beside each SRAM's clock pin, just
outside the macro's halo, which the feed's buffer drives. The strongest buffer keeps every
SRAM's clock within 3 ps of its arrival in release 1.2 at SS, so the lead stands without a
change to the feeds, and the pins see under 20 ps of slew at TT.

Power grid
----------

Supply enters only at the package bumps: a 40 um checkerboard of VDD and VSS, with VDD at
(20 + 40i, 20 + 40j) um where i + j is even and VSS where it is odd. The VDD bump nearest the
keep-out's centre is the monitor's sense line and feeds nothing. Each other bump feeds the M9
straps of its net under a 16 um landing pad.

M1 and M2 follow the rows. M5, M6 and M7 straps spread the current, and M8 and M9 carry wide
interleaved VDD and VSS straps, near-solid. The dead sense bump leaves the centre-west further
from its nearest VDD feeds than a plain lattice does, so M7 straps are doubled around it.

The peak load is back-to-back minimum frames with random headers and all extractors on, so
every SRAM reads each cycle. The SRAMs have no characterized power and count 2 mW each at
that rate. Static drop is linear in current, so the limit of 21 mV (3% of 0.7 V) at 1.25 times
peak power is 16.8 mV (2.4%) at the peak power. It is budgeted as 6 mV on M8 and M9,
5 mV on M5 to M7 and 5.5 mV in vias and rails.

Sign-off takes the power from the peak window of the bench's workload run. The run first
loads every template and layout word and the rules through the register port, with every
extractor enabled in every profile, and then sends 4,000 headers back to back from 32
source ports, each a minimum frame (``hdr_len`` 63) with a random stack and random bytes in
the whole window. It prints ``FIGURE peak_start_ns`` for the clock edge that loads the first
of their keys, when every rank holds a header, and ``FIGURE peak_end_ns`` for the time the
last header is put on the pins, 3,988 core cycles later. The sign-off configuration takes its
power between the two. In the window ``hdr_valid`` is high in every cycle, every SRAM reads
in every cycle and the register port is idle, and the enable check fails unless it measures
exactly that.

At the peak window the block draws 72.0 mW, of which 20.0 mW is the SRAM estimate. The flops
take 33.6 mW, nearly all of it the internal energy of their clock pins, the clock gates and
their clones 7.4 mW, the region and tree buffers 2.5 mW, the hold buffers 1.6 mW and the
other logic 5.2 mW (``make power-split``).

Scan
----

Every flop is a scan flop without an asynchronous reset. The chains stay inside one clock, are
stitched by placement and ordered again after the clock tree so that each chain visits its
clock regions whole, and no chain ends on the first stage of a synchronizer. No chain
may hold more than 400 flops, and the count was set at trial synthesis to leave 10% of that
spare. The first full synthesis has 14,354 flops, of which about 14,270 are on ``clk_core``.
At 39 core chains that is 366 flops a chain, above the 360 that keeps the margin, so there
are 41 chains: 40 on ``clk_core`` (about 357 flops each) and chain 40 on ``clk_reg``. ``scan_en`` drives the test enable of every clock gate, so shift
clocks every flop. The scan ports stand in the RTL with ``scan_out`` tied low, and the chains
are stitched after placement. In the ``shift`` mode both clocks run at 10 ns with ``scan_en``
held high.

Every scan flop passes the complement of its scan input to the next one, so a flop holds the
bit that entered at ``scan_in`` or its complement after the shift by the parity of its place
in the chain. The chain file of the hand-off views gives each flop's inversion and each
chain's inversion at ``scan_out``. It says nothing of which registers hold the complement of
their function's value; patterns are generated from the netlist.

Derivative with six extractors
------------------------------

``eumeces_prs_x6`` is the block with six extractors and twelve SRAMs that the size estimate
of the requirements plans. It is the same RTL as ``eumeces_prs``, hardened as a second level
beside it. Its sign-off configuration and every hand-off view (GDS top cell, LEF macro,
Liberty cell, netlist, SPEF and SDC) carry its own name, so that one chip library can hold
both blocks, and it has its own peak-load IR map and bump table, since its die differs. Clocks, modes, resets,
functional ports, register map and latency are those of ``eumeces_prs``. The field-taken
status bits of extractors 6 and 7 read zero.

The extractor count is set once for each level, in the level's package (``prs_level_pkg``,
one file a level), which also sets the scan chain count. The top module, the reference model
and the testbench read both from it, and the testbench overrides no parameter. The
configuration word (0x802) returns the count from the hardware. The workload run prints it
as ``FIGURE extractors``, and every run fails when it differs from the model's count. The
derivative's sign-off limits hold that figure to 6, so a build that fell back to four
extractors cannot sign off as the derivative.

Trial synthesis
~~~~~~~~~~~~~~~

The derivative's trial synthesis gives 33,744 cells, of which 14,354 are flops, and
7,427 um2 of area by the Liberty figures, the twelve SRAMs' 897 um2 included (the released
level: 30,144 cells, 13,934 flops, 6,745 um2 with ten SRAMs). By unit, in a run that keeps the modules
apart (``make synth-units``), each extractor holds about 1,300 cells, its byte selects and
mask included, and the merge grows by about 390 cells an extractor, from 7,997 to 8,770.

Outline
~~~~~~~

The floorplan counts each cell at its footprint in the library's LEF, which is slightly
larger than its Liberty area. By that count the netlist holds 6,637 um2 of cells, 1,046 um2
more once every flop is counted at its scan twin's area (0.073 um2 a flop, as on the released
level), and 897 um2 of SRAMs, 8,581 um2 in all. At 46% these need
18,654 um2, and the keep-out adds 400 um2. At 1.2:1 the width of 151.21 um is rounded up to
whole sites and the height to whole rows, which gives a core of 151.254 x 126.090 um. With the
released level's margin of 1.08 um on each side the die is 153.414 x 128.250 um
(19,675.4 um2, 1.196:1).

The keep-out is 20 x 20 um centred at 35% of the core's width and 60% of its height, at
(54.02, 76.73) um in die coordinates, and spans 44.02 to 64.02 um across and 66.73 to
86.73 um up.

Bumps
~~~~~

The checkerboard is anchored at the die's lower-left corner, so the bumps inside the
153.4 x 128.3 um die are VDD at (20, 20), (100, 20), (60, 60), (140, 60), (20, 100) and
(100, 100) um, and VSS at (60, 20), (140, 20), (20, 60), (100, 60), (60, 100) and
(140, 100) um. The VDD bump at (60, 60) is 17.8 um from the keep-out's centre and the next
VDD bump (20, 100) is 41.2 um away, so (60, 60) is the sense line and feeds nothing. Five VDD
and six VSS bumps feed the grid, and every 16 um pad lies inside the die.

SRAMs
~~~~~

The six templates feed the extractors' byte selects, which read the window in the middle
third, and the six layout tables feed the merge in the east third. A middle-third cluster
holds two templates on each edge: a third, 3.24 um of channel and 14.6 um of macro more,
would need a third of the core wider than the 50.4 um that a 151.3 um core gives. Templates
4 and 5 therefore open the east clusters, at the middle third's edge and nearest the byte
selects, followed by the three layout tables on each edge.

.. list-table::
   :header-rows: 1

   * - edge
     - middle third (x, um)
     - east third (x, um)
   * - south
     - templates 0 and 2 at 69.4 and 87.3
     - template 4 at 105.2, layouts 0, 2 and 4 at 123.1, 131.9 and 140.7
   * - north
     - templates 1 and 3 at 69.4 and 87.3
     - template 5 at 105.2, layouts 1, 3 and 5 at 123.1, 131.9 and 140.7

Each cluster stands flush with its core edge, pins (west edge) facing west to their drivers,
and the clusters sit about the VDD bumps at x = 100 um, away from the sense bump. Every SRAM's
clock buffer stands beside the macro's clock pin and is fed from a free clock net by a buffer
beside that net's sink, so the macro's clock pin sees a short net and its slew stays as far
under sign-off's clock slew limit as the flops' does.

Pins
~~~~

The die's west edge is 128.25 um long, of which the core spans 126.09 um. The 1,040 header
pins take 49.9 um on M4 at 0.096 um and 66.6 um on M6 at 0.128 um. The 471 key pins on the east edge, the 83 register, clock and reset
pins on the south edge and the 83 scan pins on the north edge are placed as on the released
level, on M4 and M5 at a multiple of 0.192 um.

Grid, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

The grid is the released level's: M5 to M7 straps, M8 and M9 at a 5 um pitch that divides the
bump pitch, and M7 straps doubled within 30 um on either side of the sense bump. The clock
gates are cloned by regions of at most 256 flops, as on the released level.

From release 1.5 the derivative's ``clk_core`` is distributed by a trunk of its own
(``flow/clock_trunk.tcl``) in place of the tree builder's tree above the gates. The core is
divided into 4 x 4 tiles of 37.81 x 31.52 um, with tap columns at x 20.0, 57.8, 95.6 and
133.4 um and rows at y 16.8, 48.4, 79.9 and 111.4 um in die coordinates. A BUFx16f on the
first row beside the ``clk_core`` pin drives the wire to a BUFx16f at the centre of the taps,
which drives a BUFx16f at the centre of each quarter, which drives the four BUFx12f taps of
its quarter. This H-tree with four branches at each node reaches every tap through the same
cells and branch lengths, in 4 buffer stages where a tree of two branches a node takes 6.
Its nets are routed on M6 and M7 with double spacing; the router keeps no wider wire than the
layer's least on this kit. The tap of the tile that the keep-out covers stands on the first
row north of it, at (57.3, 86.9) um. The 16 taps arrive within 3.9, 2.5 and 2.1 ps of each
other at SS, TT and FF.

Each tap drives a copy of the pipeline gate, with the same enable and test enable, for the
rank regions of its tile, and where the tile holds free sinks (registers on ``clk_core``
outside every gate, and the regions of the rule, access and read gates) an ICG of the same
cell whose enable and test enable are tied high, so that both paths cross the same cell at
every corner. A region belongs to the tile that holds its buffer. A tap's pipeline gate drives
its regions' buffers without a tree. The tree builder builds only the trees below the free
gates, which delay the few registers that they clock directly to the regions' time. Where a
tile's free sinks are registers alone, with no region to meet, buffers after its free gate
delay them to the aim. The tap gates and then the region buffers are sized so that the mean
arrival of each one's registers at SS comes nearest 285 ps, within slews of 66 ps at their
clock pins by placement. The tiles of the west column, which hold the header inputs' port
registers, aim 35 ps earlier (250 ps), so that those registers are clocked near the flops'
mean and the inputs' hold needs fewer buffers. From release 1.6 each clone then aims at the
mean arrival that its region's registers have after the region buffer's sizing, so that the
clones of adjacent rank gates in one region, between which the window's copies pass, arrive
together. The region buffers and clones are sized twice. Each SRAM keeps its buffer pair, a
BUFx8 beside a tap on that tap's input net and a BUFx16f at the SRAM's clock pin, which
leads the flops' mean by 77 to 81 ps at SS.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at
     - SS
     - TT
     - FF
   * - mean insertion delay
     - 262.5 ps
     - 194.9 ps
     - 157.5 ps
   * - earliest to latest register
     - 237.3 to 289.3 ps
     - 176.1 to 214.0 ps
     - 141.6 to 172.4 ps
   * - port registers' largest distance from the mean
     - 26.0 ps
     - 18.6 ps
     - 14.9 ps
   * - taps
     - 141.8 to 146.0 ps
     - 107.5 to 110.4 ps
     - 88.4 to 90.6 ps

The figures are the flow's clock report of the build of commit 47e8063, release 1.6
(release 1.5: 264.9 ps mean and 240.4 to 291.0 ps at SS; release 1.3: 371.1 ps and 342.5 to
404.4 ps). The earliest register is a window register of rank 0 in the west column, the
latest a merge register below a pipeline gate's copy.

The 14,354 flops hold 83 on ``clk_reg`` and 14,271 on ``clk_core``. With 40 core chains that is
at most 357 flops a chain, under the 360 that keeps 10% of the limit of 400 spare, so the
derivative keeps the released level's 41 chains and scan ports.

Spare cells
~~~~~~~~~~~

Eight copies of the block go on every chip, so a logic fix found after tapeout must cost
metal masks only. From release 1.6 the derivative carries 50 clusters of spare cells for
such a fix (``flow/spares.tcl``). A cluster stands at the centre of each cell of an 8 x 6
grid over the core, cells of 18.91 x 21.02 um, and one more in each strip between the last
SRAM of the south and the north row and the core's east edge, at the SRAM's mid-height. Every
core site outside the keep-out and the SRAMs then lies within 20 um (Manhattan) of a
cluster, so a fix adds a few picoseconds of wire and no repeater. A cluster whose cells would
fall on the keep-out, an SRAM or its halo moves to the nearest centre where all of them are
clear.

.. list-table::
   :header-rows: 1

   * - cluster
     - grid centre (um)
     - placed at (um)
     - reason
   * - 2_3
     - (48.3, 74.6)
     - (42.4, 74.6)
     - the keep-out
   * - 6_0, 7_0
     - (124.0, 11.6), (142.9, 11.6)
     - 2.7 um north
     - the halo of the south SRAMs
   * - 6_5, 7_5
     - (124.0, 116.7), (142.9, 116.7)
     - 2.5 um south
     - the halo of the north SRAMs
   * - 8_0, 8_5
     - east strips
     - (149.8, 6.7), (149.8, 121.5)
     - no grid cell reaches the strips

Each cluster holds 22 cells and two tie cells in four rows, about 2.9 um long. The mix
follows the functions of the final netlist that a logic fix takes most, in the small and
middle drives that repair uses, all LVT, since a metal-only fix can't change the threshold
later:

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - count
   * - inverter
     - INVx1, INVx2
     - 3, 2
   * - buffer
     - BUFx2, BUFx4
     - 3, 1
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 3, 2
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 2, 2
   * - XNOR2, XOR2 (field compares)
     - XNOR2x1, XOR2x1
     - 1, 1
   * - scan flop
     - SDFHx1
     - 2
   * - tie low
     - TIELOx1
     - 2

Every spare input is tied low by one of its cluster's two tie cells (at most 23 pins a tie,
well within its capacitance limit), and every output is open, so no spare drives or loads a
functional net. The flops' data, scan data and scan enable are tied low as well, but their
clock pins hang on the nearest gate clone of ``clk_core`` in their tile of the trunk, since
an unclocked register fails the placed checks and sign-off's constrained check. They are on
no scan chain, and a fix can stitch one in by metal because its scan pins are tied, not
removed. There is no spare clock gate: a new register takes an existing clone's clock by
metal.

The spares are placed after the first global placement, in the placement repair stage,
ahead of the timing-driven placement, which takes them as fixed. From then on nothing moves,
resizes or removes them: every spare is FIRM, and the logic cells and ties are dont_touch,
while the flops stay free for the tree builder. Every spare and tie carries the prefix
``spare_``, named by its cluster (``spare_3_3_7``, ``spare_3_3_tie_0``, nets
``spare_3_3_low_0``), and scan stitching, the gate, tree and trunk stages, the floorplan,
scan and enable checks, the composition and the clock report leave them to the spare report
(``make TOP=eumeces_prs_x6 spare-report``). The placed-instance figure, the utilization and
the composition count them apart from the functional cells.

The spare map, ``eumeces_prs_x6_spares.csv`` beside the views, gives each spare's name, cell,
cluster, place, tie net and clock net for the block's own later ECOs.

Planned size and power
~~~~~~~~~~~~~~~~~~~~~~

The derivative's cells grow by 3,600 over the released level's at synthesis. With the same
share of repair, hold and clock cells (40,218 placed for 30,144 synthesized) the planned size
is about 45,000 placed instances, with taps, decap and fill left out. The limits' ceiling of
88,000 is twice the first estimate of 44,000, since synthesis settings alone move the count
by half.

At the peak window the flops' share scales with the flop count and the other logic with the
cells, which gives about 55 mW of logic and 24 mW of SRAM estimate, about 79 mW in all.
Release 1.2's sign-off (commit 4298034) measured 13.39 mV on VDD and 12.29 mV on VSS at
72.0 mW. Scaled by 79.2 / 72.0 these give about 14.7 mV on VDD and 13.5 mV on VSS at the
peak, within the grid's budget of 16.5 mV and the 16.8 mV allowed, and 18.4 and 16.9 mV at
1.25 times the peak. The grid is judged at placement with the flow's own estimate and the
real bump table, and at sign-off from the derivative's own peak run.

The recorded sign-off of the derivative (design commit b103f47) measured 43,435 placed
instances, 79.7 mW at its peak window with 24.0 mW of SRAM estimate, and worst drops of
11.79 mV on VDD and 12.29 mV on VSS, 14.7 and 15.4 mV at 1.25 times, below the scaled
estimate. The worst VDD point lies at the north-east layout table, where the released level's
lies at its SRAM clock buffers west of the sense bump. With its clock trunk, release 1.5
(design commit 8169b6b) measured 43,797 placed instances, 81.6 mW at the peak window and
11.85 and 12.37 mV of drop, 14.8 and 15.5 mV at 1.25 times. With its spare cells, release
1.6 (design commit 47e8063) measured 43,347 functional placed instances and 1,200 spares,
81.0 mW at the peak window and 12.51 and 12.40 mV of drop, 15.6 and 15.5 mV at 1.25 times.

ECO 2: TPID 0x9100
~~~~~~~~~~~~~~~~~~

Older provider bridges put 0x9100 on the outer VLAN tag. Release 1.7 adds the level
``eumeces_prs_x6_eco2``, which takes 0x9100 as a TPID at the type fields at 12 and 16, as the
sections "Layers" and "Packet type and anchors" state. Every copy on the chip is the
derivative of release 1.6, so the change is a functional metal-only ECO on release 1.6's
routed database as make rebuilds it. A script wires spare cells into the netlist, and only
the nets that it changes are routed again. No cell of release 1.6 is added, removed, moved or
resized, and the fill stays. ``eumeces_prs_x6`` stays release 1.6, and ``eumeces_prs`` and
``eumeces_prs_eco1`` stay release 1.4. The four-extractor level has no spare cells, so it does
not get the change.

Ports, register map, latency and status bits are unchanged. The change lies in rank 1 alone.
The compare ``is_tpid`` at the two type fields feeds ``outer_tag`` and ``inner_tag``, and
through them the rank-1 registers ``vlan_count_1``, ``ethertype_place_1``,
``ethertype_found_1`` and ``truncated_1`` and the type and label registers of rank 1
(``type_mpls_1``, ``type_ipv4_1``, ``type_ipv6_1``, ``label_fits_1`` and
``label_bottom_1``). The tag count, anchors 1 to 3, the EtherType's place and every later
offset, fixed fields 10 to 12, the rule key, the profile and the key follow from these through
the existing logic.

The RTL, reference model and testbench of the frozen level stay as they are. A patch
(``eco/tpid_9100.patch``), which make applies to copies in the ECO's build folder, adds
0x9100 to the rank-1 compare and to the model's tag loop. The patched testbench draws each
tag's TPID from 0x8100, 0x88A8 and 0x9100 with equal chance and keeps all three out of its
random EtherTypes, and draws some EtherTypes one bit away from a TPID. 0x9100 differs from
0x8100 in bit 12 alone, so in the netlist the term of the old compare that holds bit 12 is
replaced, on spare cells, by one without it, and every other term is reused. Sign-off proves the ECO's netlist equal to the synthesized patched RTL.

The ECO routes on M1 to M5 and the vias between them (V1 to V4), so it changes those masks at
most. M6 to M9 and the vias above M5 (V5 to V8) are held, as are the base layers,
placement, pins, outline and clock tree, and the frozen table of the ECO's sign-off
configuration names them. Antennas are fixed by layer hops, never by a diode, since a diode
is a new cell. The LEF is that of release 1.6, byte for byte, and the ECO is held to the
derivative's limits unchanged.

On the ECO's database the spare report holds each unused spare to the rules of a single
spare (input tied, output open, in place, flop clocked), because a cluster whose spares were
used no longer holds the full mix. It names each used spare with its new function and net and
lists, for each cluster, the functions used up and the reach of each function from the
spares left. The spare map beside the views names each used spare.

The patch uses four spares of cluster 0_4, two NAND2 and two NOR2, which use up its NOR2.
At each place the term of the old compare that holds the upper nibble 8 is replaced by
NOR2(NAND2(QN13, QN14), QN15), which drops bit 12, so the compare takes 0x8100, 0x88A8 and
0x9100. The changed cone has 167.9 ps of setup slack at SS at the type field at 12 and
259.5 ps at 16. The ECO's recorded sign-off (commit b882563) gives +84.1 ps of setup at SS,
+5.4 ps of hold at FF, 81.03 mW at the peak window and 12.51 and 12.40 mV of drop, the
figures of release 1.6.

Speed grade at 1.4 GHz
~~~~~~~~~~~~~~~~~~~~~~

A faster bin of the chip runs its pipes at 1.4 GHz, so that recirculated and mirrored packets
find parser slots above line rate. Release 1.8 adds the level ``eumeces_prs_x6_fast`` for it,
the derivative clocked at 714 ps. One header a cycle is then 1.40 Gpps, 18% above the 1.19
Gpps of 800 Gb/s. Function (release 1.6's, without ECO 2's TPID), the six extractors, the
latency of 12 cycles, ports, pins, outline, SRAM places, grid, clock trunk and spare array
are the derivative's, so the grade takes the derivative's place on the chip's floorplan. Only
its timing, cells and power differ. ``eumeces_prs_x6`` stays release 1.6,
``eumeces_prs_x6_eco2`` release 1.7, and ``eumeces_prs`` and ``eumeces_prs_eco1`` release
1.4. The released levels' synthesized netlists, final DEFs, netlists, parasitics, LEFs and
SDC views build byte for byte as before the grade (commit 448667e).

``clk_core`` runs at 714 ps and ``clk_reg`` at 5 ns, with 25 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation, setup at SS and hold at FF. The shift mode keeps 10 ns
on both clocks. The port delays stay absolute (``hdr_*`` 330 ps in, ``key_*`` 375 ps out,
``reg_*`` 2.5 ns), because the header FIFO's launch and the wire to the match stage do not
shrink with the period, so an input keeps 384 ps to its port register and an output 339 ps
after its register, both from the mean arrival. The shift constraints bound the same
synchronizers as the functional ones, so in both modes every crossing and both reset inputs
are bounded by 714 ps. Both modes' constraints take the period from the level
(``CORE_PERIOD``), and the views write it as a number, so that every SDC view stands alone
and the released levels' are unchanged.

The enable of release 1.6's pipeline gate has +98.8 ps of slack at 833 ps, which leaves about
-20 ps at 714 ps on the path from ``hdr_valid``, 330 ps into the cycle on the west edge, to
the gate's copies across the die. Only rank 0's registers need the clock in the cycle in
which a header arrives. The level's package sets ``HELD_PIPE_GATE``, which the released
levels leave off, and the rank gates of ranks 1 to 11 then hang on a held pipeline gate
(``g_held_gate.u_pipe_held_gate``) beside ``u_pipe_gate``. Its enable is any held valid bit
of ranks 0 to 10 or the synchronized core reset, so it starts at flops. The reset term must
stay, because every rank gate opens during the core reset. For rank k of at least 1 the held
enable ANDed with the rank gate's own enable (valid of rank k-1, or reset) is that own
enable, so every register's gated clock is the derivative's in every cycle, and sign-off's
equivalence proves it. The trunk gives a copy of ``u_pipe_gate`` to each tile of the west
column and to any other tile that holds rank-0 registers, and a copy of the held gate to
every other tile. The enable check holds the copies of ``u_pipe_gate`` to the full enable and
the held copies to a held valid bit or the reset. A rank gate shows which kind of copy it
hangs below by its edges when a header enters an empty pipe and must keep to that kind for
the rest of the run, and a rank-0 gate must follow the full enable.

Flops and clock cells stay LVT. Repair may use SLVT up to the chip's leakage budget of 25% of
cells, and the floorplan check fails above it. Outline, SRAMs and keep-out stay, so the
check's band of 46% within 2 points caps the placed cells and SRAMs at 8,962 um2 at placement
repair (48% of the 18,671.6 um2 outside the keep-out), and a threshold swap, which keeps the
footprint, comes before upsizing. The SRAM estimate counts one read every 714 ps at the
energy of a read at 833 ps, 2.34 mW a macro and 28.08 mW for the twelve.

The first full run met every target. The template read's parallel anchor sums were not built,
and the derivative's SLVT and sizing settings are kept. The recorded sign-off of commit
cbb39e5 gave SIGNOFF PASS, and the release run of commit 10694ed repeated every recorded
figure. The placed and final figures below are the flow's reports of the same build. Release 1.6's come from its recorded sign-off (design commit 47e8063) and,
for the placed area and the SLVT share, from builds that repeat it byte for byte.

.. list-table::
   :header-rows: 1

   * - figure (limit of the grade)
     - ``eumeces_prs_x6_fast``
     - release 1.6
   * - setup at SS, functional (35.7 ps, 5% of the period)
     - +59.1 ps
     - +84.1 ps
   * - hold at FF (met)
     - +10.1 ps
     - +5.4 ps
   * - throughput at latency 12 (1.39 Gpps)
     - 1.4006 Gpps
     - 1.2005 Gpps
   * - placed cells and SRAMs at placement repair (8,962 um2)
     - 8,945.5 um2
     - 8,883.6 um2
   * - SLVT share of cells, final (25%)
     - 3.77%
     - 0.45%
   * - power at the peak window, SRAM estimate
     - 95.04 mW, 28.08 mW
     - 81.03 mW, 24.0 mW
   * - worst drop at the peak, VDD and VSS (2.4%)
     - 13.9 mV (1.98%), 14.3 mV (2.04%)
     - 12.51 mV (1.79%), 12.40 mV (1.77%)

The worst setup path runs from ``hdr_valid`` to the enable of ``u_pipe_gate``'s west copy,
whose enable has 56.0 ps at SS by the clock report, while the held copies have 140.0 to 235.9
ps. Paths through the SRAMs and the SRAM power rest on the SRAMs' typical view and the
required estimate, so they are estimates.
