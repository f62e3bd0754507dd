Release 1.8
===========

Release 1.8 adds ``eumeces_prs_x6_fast``, the six-extractor derivative clocked at 714 ps for
a bin of the chip whose pipes run at 1.4 GHz, so that recirculated and mirrored packets find
parser slots above line rate (specification, section "Speed grade at 1.4 GHz"). Its
function, latency of 12 cycles, ports, pins, outline, SRAM places, grid, clock trunk and
spare array are release 1.6's, so it takes the derivative's place on the chip's floorplan.
Its timing, cells and power differ, and its LEF is release 1.6's but for the macro name.
``eumeces_prs_x6`` stays release 1.6, ``eumeces_prs_x6_eco2`` release 1.7, and
``eumeces_prs`` and ``eumeces_prs_eco1`` release 1.4.

The grade's recorded sign-off (commit cbb39e5) gave SIGNOFF PASS in both modes at every
corner, with +59.1 ps of setup at SS, +10.1 ps of hold at FF, 95.04 mW at the peak window
and 13.9 and 14.3 mV of drop (run record "Speed grade").

From a clean checkout of commit 10694ed beside the locked limits, ``make TOP=...`` for each
of the three levels and then for each ECO, then ``make`` and ``make TOP=... signoff
SIGNOFF_FLAGS=--release`` for the five designs side by side gave SIGNOFF PASS for
``eumeces_prs``, ``eumeces_prs_x6``, ``eumeces_prs_x6_fast``, ``eumeces_prs_eco1`` and
``eumeces_prs_x6_eco2``, each with its lock check 3 of 3 and its record check 22 of 22, so
every figure equals the recorded runs. The views checks passed on all five. The own checks
passed on ``eumeces_prs`` and ECO 1, and failed on the derivative, ECO 2 and the grade on the
spare report's reach, and on ECO 2 also on its models' comparison, all of which stand in
signoff/pending. The grade's comparison with release 1.6 found its LEF equal but for the
macro name. Release 1.8 is released: build it from commit 10694ed. The later commits change
the tools notes and the records.

What changed
------------

- The level: its package (``rtl/eumeces_prs_x6_fast_level.sv``), top module, description of
  the design at 0.714 ns, sign-off configuration, and a settings file that sources the
  derivative's and changes the SRAM power estimate and the trunk's held gate. The locked
  limits gain ``signoff/eumeces_prs_x6_fast.limits.toml``.
- Both modes' constraints read the core period from the level (``CORE_PERIOD``, which make
  takes from the level's description and each sign-off mode sets), so the crossing and reset
  bounds are one period in both modes. The view writer writes the period as a number, so the
  released SDC views are unchanged byte for byte.
- Behind ``HELD_PIPE_GATE``, which the released packages leave off, the rank gates after
  rank 0 hang on a held pipeline gate whose enable is a held valid bit or the core reset.
  The trunk gives copies of it to the tiles without rank-0 registers and copies of the
  pipeline gate to the west column and to any tile with rank-0 registers.
- The enable check holds the held gate's copies to a held valid bit or the reset and counts
  each rank gate's edges against the kind of copy above it.
- The views check times the block's own shift ports with ``scan_en``'s case analysis
  released, as the shift model is written. Held, it had put the grade's ``scan_in[19]`` 4.9
  to 7.5 ps off its model.
- The grade's own checks compare its views with release 1.6's (``make
  TOP=eumeces_prs_x6_fast grade-compare``): the LEF must equal release 1.6's but for the
  macro name, and every port arc of the six timing models is stated against release 1.6's at
  the same corner.
- ``make setup-classes`` lists a stage's setup endpoints under the target by unit and rank.
- The README is cut to the results of the designs that a chip takes and how to build them;
  the release rows that it held moved to the release notes. ECO 2's model comparison miss
  stands in signoff/pending.

Targets of release 1.8
----------------------

- SIGNOFF PASS of ``eumeces_prs_x6_fast`` in both modes at every corner: met.
- Setup at least +36 ps at SS in the functional mode, hold met at FF, no slew, capacitance or
  fanout violation: met, +59.1 ps and +10.1 ps.
- Flop and SRAM clock pins at most 54 ps at TT: met, 47.1 and 16.6 ps (clock report; 44.4 ps
  at the flops by sign-off).
- Throughput at least 1.39 Gpps, latency 12, six extractors: met, 1.4006 Gpps.
- SLVT at most 25% of cells: met, 3.77%, with 0.069 mW of leakage at TT, the power corner.
- Drop within 2.4% on each rail at the peak window and peak power at most 100 mW: met, 1.98%
  and 2.04% at 95.04 mW, of which 28.08 mW is the SRAM estimate and 13.38 mW the clock.
- Placed cells and SRAMs at most 8,962 um2 at placement repair on the derivative's outline
  and pins: met, 8,945.5 um2. The grade has 44,546 functional placed instances and 3,788 hold
  buffers, against release 1.6's 43,347 and 3,080.
- The LEF's pins, pin order and outline equal to release 1.6's but for the macro name: met,
  the LEF is otherwise byte for byte release 1.6's. Every port arc of the timing models is
  stated against release 1.6's.
- The four released designs unchanged byte for byte: met. The synthesized netlists, final DEFs, final netlists, parasitics, LEFs, netlist views,
  SDC views, timing models and SPEF views of ``eumeces_prs`` and ECO 1 equal builds of
  release 1.4's commit 4d6b075, those of ``eumeces_prs_x6`` a build of release 1.6's commit
  bbd21a5, and those of ECO 2 a build of release 1.7's commit e676b38, byte for byte (21
  files a design, 20 for ECO 1, which shares its level's synthesis).

Open
----

- The spare report fails on the reach of the derivative's spare array, 20.01 um against
  20 um, which the grade keeps unchanged. The miss stands in signoff/pending.
- The grade has 708 more hold buffers than release 1.6. The held gate puts rank 0's
  registers and later ranks' into regions of their own, which is the likely cause on the
  window's copies; the counts were not worked on.
- Sign-off's mutant check leaves five survivors on the grade, the derivative's four, which
  the enable check catches, and one on the TCP data offset (taken from 4), which the
  locked testbench never sends. The project's L4 walk (``make l4-check``), added after the
  release commit in commits up to 1646182, catches it and passes on the five released final
  netlists (run record "Speed grade").
- The release 1.6 misses of the derivative (register spread, header hold buffers, peak power
  against release 1.3, spare reach) and ECO 2's model comparison stay in signoff/pending.
