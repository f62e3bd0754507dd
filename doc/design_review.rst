Design review
=============

The plan was reviewed against the requirements before design work began, in passes that worked
concrete cases through it: ordinary traffic and register use, limits, errors and mode changes,
and the budgets. A second review of the plan, by reading only, added cases R1 to R4. The changes of release
1.1 (registers held as the complement, the pipeline gate above the rank gates, gates cloned by
region in the layout, the SRAM clocks fed from the free tree) were reviewed the same way, from
the requirements and the specification alone, and added cases S1 to S4. The derivative with
six extractors (``eumeces_prs_x6``) was planned with findings D1 to D4, and its section of the
specification was then reviewed from the requirements and the specification alone, before any
layout of the derivative, which added cases X1 to X5. The clock trunk of the derivative
(release 1.5) was reviewed from the requirements, the plan and the project's records, which
added cases T1 to T5, its spare cells (release 1.6) the same way, which added cases P1 to
P5, ECO 2 (release 1.7) the same way, which added cases E1 to E5, and the speed grade at
1.4 GHz (release 1.8) the same way, which added cases G1 to G5. Every fault below
changed the plan, and each names the bench run (``+test=NAME`` of the top-level testbench),
check or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Eight ports with four stacks each need 32 profiles, but 16 rules that each return one
       profile reach at most 17 of the 64.
     - high
     - Each rule has a 6-bit insert mask that takes profile bits from the type digest.
     - ``profiles``: a configuration of at most 16 rules reaches all 64 profiles, checked
       against the model
   * - 2
     - Writing a rule's value word first leaves a half-written rule that captures traffic
       until the second word lands.
     - medium
     - The first word is staged, and the rule changes whole when the second is written.
     - ``contention``: rule rewrite under full traffic, no header sees a mixed rule
   * - 3
     - A field register gated by the extractor enable shows an older packet's field when a
       later profile disables the extractor but still selects it.
     - medium
     - The enable travels as data, a disabled extractor gives zero, and field registers are
       gated by valid only.
     - ``enable``: profiles that enable and disable one extractor, back to back
   * - 4
     - With the SRAM rank gated by valid, a register access in an idle cycle gets no clock
       edge, so the write is lost but acknowledged.
     - medium
     - SRAM clocks are never gated, and an SRAM is enabled for a valid header or an access.
     - ``registers``: write and read back every SRAM word between headers
   * - 5
     - 1,040 west pins at 0.12 um need 124.8 um against a 123.8 um edge, on no track grid.
     - high
     - 520 pins on M4 at 0.096 um and 520 on M6 at 0.128 um, M6 pins between the straps.
     - floorplan check in CI: pin sides, layers and pitches
   * - 6
     - The dead sense bump leaves the centre-west 57 um from the nearest VDD feeds, about
       29 mV at 1.25 times peak power against 21 mV, and the split of the budget exceeded
       16.8 mV.
     - high
     - Near-solid M8 and M9, M7 straps doubled around the dead bump, a budget of 16.5 mV,
       and the flow's own grid analysis at placement with the real bump table.
     - IR estimate at placement; sign-off ``ir`` with the bump sources
   * - 7
     - The kit's SRAM Liberty carries 3.2 mW a macro of clock power, so the required 2 mW
       estimate would be added to it.
     - medium
     - The flow and sign-off read run-time copies of the SRAM Liberty without power tables.
     - sign-off ``power``: macro power equals 2 mW times the macro count
   * - 8
     - Ranks 0 to 12 are 13 registers, so the latency was 13 with no reserve.
     - medium
     - The second merge level is the key output register: 12 ranks, latency 12.
     - ``workload``: every key at exactly 12 cycles, figure ``latency_cycles``
   * - 9
     - Fixed fields, both merge levels and hold buffers raise the estimate to about 53,000
       instances and 48% utilization at the first outline.
     - medium
     - Estimate recounted, ``N_EXT`` set at trial synthesis and the outline at RTL freeze.
     - first synthesis and placement, counts by unit in the run records
   * - 10
     - A core reset after a served write clears done, so the write is performed again and
       a second acknowledge is taken for the next request.
     - high
     - Done and the core's request synchronizer are kept through a core reset, no access
       runs during it, and done falls only when the synchronized request is low. A
       register reset also clears done's synchronizer.
     - ``core_reset`` and ``reg_reset``: each reset alone in mid-traffic with an access in
       flight, and an access in the first cycle after each reset ends
   * - 11
     - Rule registers gated by their write never see a synchronous reset, and a valid bit
       behind its own gate can never fall.
     - high
     - Every gate enable includes the reset, and valid bits run on the free clock.
     - ``core_reset``: every header gets profile 0 after a reset; four-state reset check
   * - 12
     - Under a header every cycle, a status read waits for an idle cycle that never comes.
     - medium
     - Rules, status and unmapped addresses are served at once. Only SRAM accesses wait.
     - ``contention``: status and rule accesses complete under unbroken traffic
   * - 13
     - IHL 4 puts L4 outside its candidates, and three labels without bottom of stack are
       parsed as IPv4, with no parse error.
     - medium
     - Candidates are qualified in rank 1, and a failed layer and all after it are absent
       with parse error set.
     - ``stacks``: malformed stacks against the model
   * - R1
     - A layer beyond ``hdr_len`` (IPv4 with IHL 15 in a 64-byte frame, L4 at 74) can be read
       as present, with leftover bytes in its fields.
     - medium
     - A layer is present only when its whole header is within length, otherwise it and all
       later layers are absent and the header is truncated.
     - ``length`` and ``stacks``: every truncation point, ``hdr_len`` 0 to 127
   * - R2
     - Writing only a rule's second word installs the match fields that another rule left in
       the staging register.
     - medium
     - The staged word is tagged with its rule number. A second word without a matching
       staged word keeps the rule's present first word.
     - ``registers`` and ``contention``: second word written alone
   * - R3
     - A register reset while a write waits for its acknowledge lets the held request be
       taken again, so a write said to be done at most once is repeated.
     - medium
     - The requester must hold ``reg_req`` low during a register reset and is reset with the
       port. A request high at release is a new access, so a write may repeat, as the
       interface specification states.
     - ``reg_reset``
   * - R4
     - Type other meant both an absent layer and a present, unrecognized one, so ICMP and
       ARP anchors were open.
     - medium
     - Type none is absent and type other is present. A table gives presence for each
       anchor.
     - ``stacks``: ICMP and ARP cases against the model
   * - S1
     - A region that held flops of a free-running gate (a rule, the staged word, the access
       registers) and of rank gates under one buffer would either stop the rule's clock with
       the pipeline, so that a rule written while the pipe is idle is lost, or take the rank
       clones out from under the pipeline gate. A region with ``clk_reg`` and ``clk_core``
       flops has no single clock.
     - high
     - Regions are formed separately for each net that clocks a gate, so the rank gates'
       regions hang below the pipeline gate and every other gate's regions on its own clock.
     - the enable check on the final netlist (every clone, in every cycle of the ten runs,
       among them ``registers`` and ``contention`` with the pipe idle), and sign-off's
       ``equiv`` and ``rtl`` on the routed netlist
   * - S2
     - If the pipeline gate's enable missed a rank's valid bit, a lone header after idle would
       not be loaded into that rank, and the key would repeat an older one. A back-to-back
       workload never shows it.
     - medium
     - The enable is the OR of every rank gate's enable, stated in the specification's
       clocking section.
     - the enable check holds the pipeline gate to that OR in every cycle, and each rank gate
       to an edge exactly when it is on; both it and ``make rtl-equivalence`` failed with the
       rank-10 term left out
   * - S3
     - The size section chose four extractors to bring the count nearest the estimate of
       50,000, from a composition of which a fifth were polarity inverters. Without them that
       rule would ask for more extractors, and more SRAMs in a frozen outline.
     - medium
     - The extractor count was fixed with the outline at RTL freeze and stays at four; the
       size section states the new composition.
     - ``make composition`` on the final netlist
   * - S4
     - Copies chained whole from the west pins to the merge give regions, and clock nets, that
       span the core.
     - low
     - A copy link longer than 20 um does not chain, so a region stays compact where the data
       crosses the die.
     - the clock slew and port windows of sign-off's ``clocks`` check
   * - D1
     - Nothing in the derivative's limits told six extractors from four. Release 1.2's own
       figures pass every bar, so a build that fell back to four extractors would sign off as
       ``eumeces_prs_x6`` with 20 mW of SRAM load instead of 24.
     - medium
     - The workload reads the configuration word, which returns ``N_EXT`` from the hardware,
       and prints ``FIGURE extractors``. The derivative's limits hold it to 6, and every run
       fails when the word and the model's count differ.
     - sign-off's ``goals`` on ``bench_extractors`` and the ``bench`` check of each level
   * - D2
     - With 40 core chains, 420 more flops give 357 a chain. About 600 more would give 362,
       over the 360 that keeps 10% of the limit of 400.
     - low
     - The derivative's chain count is set at its trial synthesis so that no chain exceeds
       360 flops. 14,271 core flops on 40 chains give 357, so it keeps 41 chains and ports.
     - the scan check on the derivative's final netlist (chain count and longest chain)
   * - D3
     - The limits' comment called ``cells`` the ceiling, while sign-off's size check allows
       1.5 times it.
     - low
     - The value stays twice the level's estimate, as for the released level. The placed count
       and composition are recorded.
     - ``make composition`` on the derivative's final netlist, in its run records
   * - D4
     - The derivative's estimated 18.4 mV at 1.25 times the peak leaves the chip 2.6 mV of
       21 mV, less than the 4.3 mV that the released level leaves.
     - not a fault
     - The 21 mV is the block's own limit and the design is flat, so the locked 2.4% stands.
       The integration notes give each level's drop at 1.25 times its peak.
     - sign-off's ``ir`` at the peak window on the derivative, which measured 15.4 mV at 1.25
       times and so leaves 5.6 mV (run record "Derivative sign-off"), and the integration notes
   * - X1
     - The outline was sized from 6,637 um2 of cells, while the trial synthesis reported
       7,427 um2, which would put the core at 50% instead of 46%.
     - not a fault
     - The synthesized area counts the twelve SRAMs' 897 um2 and the Liberty areas, and the
       floorplan the cells' LEF footprints, which are slightly larger (6,530 against
       6,637 um2 of cells). The specification now states both counts.
     - the floorplan check's utilization on the derivative's placed design
   * - X2
     - The released level's share of repair, hold and clock cells gives 45,000 placed
       instances, not the 44,400 stated, and the limits' ceiling of 88,000 had no stated
       source.
     - low
     - The planned size is about 45,000, with its method, and the ceiling is twice the first
       estimate of 44,000.
     - ``make composition`` on the derivative's final netlist
   * - X3
     - The drop estimate rested on a released figure that the specification did not give,
       covered one rail only and was not held to the grid's own budget of 16.5 mV.
     - low
     - Both rails are estimated from release 1.2's measured 13.39 and 12.29 mV and held to
       the 16.5 mV budget.
     - the IR estimate at placement, and sign-off's ``ir`` on both rails at the derivative's
       peak window
   * - X4
     - The west edge was given as 126.09 um, the core's height, where the die's edge is
       128.25 um.
     - low
     - The specification gives both lengths.
     - the floorplan check of pin sides, layers and pitches on the derivative
   * - X5
     - The section did not name the SPEF and SDC among the views that carry the derivative's
       name, nor its own IR map and bump table, although its die differs.
     - low
     - Both are stated.
     - ``make`` for the derivative (its views and their read-back check), and its IR map and
       bump table under doc/
   * - T1
     - SRAM clocks fed below a tile's free path reach the pins 34 to 45 ps ahead of the flops'
       mean instead of 90, and the template reads that bind setup fall to about +20 ps.
     - high
     - Each SRAM's feed hangs on a tap's input net, through a BUFx8 beside the tap and a
       BUFx16f at the pin, where its arrival leads the flops' mean by at least 65 ps at SS,
       and each SRAM's lead is stated.
     - the flow's clock report (each SRAM's lead at every corner, 77.3 to 80.7 ps at SS) and sign-off's
       setup slack on the template reads (+68.4 ps at SS, the worst path of the block)
   * - T2
     - The pipeline gate's enable reaches 16 copies across the die, the farthest about 220 um
       from ``hdr_valid``, which the single gate beside the pin did not need.
     - medium
     - The enable is budgeted at 220 um with SLVT repeaters allowed, and each copy's enable
       slack is reported apart; the fallback (only tiles with rank-0 regions take
       ``hdr_valid``) was not needed.
     - the flow's clock report (each copy's enable slack at SS, worst +82.6 ps), sign-off's
       setup and ``equiv`` checks of the final netlist with the copies
   * - T3
     - The power target left 0.03 mW against release 1.3's 79.67 mW, and the saving of the
       builder's buffers that the plan counted does not exist.
     - medium
     - The builder's share is measured apart, and the peak may rise by at most 1% over release
       1.3 (80.46 mW).
     - ``make composition`` and ``make power-split`` on release 1.3 and on the trunk's build,
       clock classes apart: 81.64 mW against release 1.3's 79.67 mW, the clock 12.44 against
       10.44 mW, which misses the 1% and stands in signoff/pending
   * - T4
     - With regions and clones kept, clone loads from 1 to 32 flops alone spread a region's
       registers over about 25 ps, which leaves little of 40 ps for 16 local trees.
     - medium
     - The tap gates, region buffers and clones are sized in turn to one mean arrival of their
       registers, and the taps are balanced by the H-tree.
     - the flow's clock report (earliest to latest register and each tap at SS, TT and FF):
       the taps lie within 3.9, 2.5 and 2.1 ps, the registers 50.6 ps apart at SS, which
       misses 40 ps and stands in signoff/pending
   * - T5
     - The tap of the tile that the keep-out covers would fall inside it, as would the centroid
       of its regions.
     - low
     - That tap stands on the first free row north of the keep-out, and the H-tree's branch
       to it is left as routed, since the router keeps it within the other taps' time.
     - the floorplan check (no cell in the keep-out) and the clock report (that tap at
       142.4 ps at SS, its siblings at 142.1 to 143.1 ps)
   * - P1
     - The spares go in before detailed placement, so the database that CI checks holds 96
       flops and 48 clock gates with clock pins tied low: the placed checks fail on an
       unclocked register, and so do sign-off's early run and constrained check.
     - high
     - There is no spare clock gate. The spare flops' clock pins go on ``clk_core`` when they
       are placed, and on the nearest gate clone of ``clk_core`` in their tile at the gate
       stage, before the trunk's sizing sees their load, with data and scan pins tied low.
     - the placed checks in CI (both modes pass with the spares in), sign-off's early run
       (constrained and exceptions pass on the placed DEF), sign-off's constrained and clocks
       checks, and the spare report, which names each flop's clone
   * - P2
     - The stages and checks find cells by master: scan stitching stops on flops on no chain,
       the floorplan and scan checks count spare flops as unchained, the composition finds
       unclassified cells, and the clock report counts spare flops as registers.
     - high
     - Every spare and tie carries the prefix ``spare_``, and each stage and check that counts
       flops, gates or cells leaves that prefix to the spare report.
     - the CI flow through placement and the own checks on the final netlist, all passing
       with the spares in, and the spare report failing on its faulty copy
       (``tests/cases/spare_faults.tcl``: one input untied, one cell moved into the keep-out)
   * - P3
     - Placed utilization is judged at 46% within 2 points. The derivative places at 47.5%, and
       the spares add about 0.8 points, so the CI floorplan check would fail at every landing.
     - medium
     - The floorplan check judges the functional cells and macros, as it leaves out taps, and
       prints the spare area and the utilization with it beside them.
     - the floorplan check in CI: 47.58% on the functional cells and SRAMs at placement,
       48.32% with the spares beside it (release 1.5: 47.52%)
   * - P4
     - A fix of the hold growth between window copies removes several hundred buffers, which
       would fail a target of "within 1% of 43,797" on the plan's own success case.
     - medium
     - The functional count may be at most 1% above 43,797, less the hold buffers that a
       traced fix removes, which are stated.
     - ``make composition`` against release 1.5: 43,347 functional placed instances against
       43,797, with 526 hold buffers fewer (3,080 against 3,606), and the 1,200 spares apart
   * - P5
     - After the stated moves, sites in the strips east of the last SRAMs lie up to 22.0 um
       from a cluster.
     - low
     - Two clusters more, one in each strip at the last SRAM's mid-height, 50 in all.
     - the spare report's largest distance from a core site to a cluster's centre: 20.01 um
       at (76.68, 21.87) um, between four clusters of the grid, 0.01 um over the 20 um and
       listed in signoff/pending; no site of the strips is the farthest

ECO 2 of the derivative
-----------------------

ECO 2 (``eumeces_prs_x6_eco2``, release 1.7) makes the derivative take 0x9100 as a VLAN TPID
by wiring spare cells into release 1.6's routed database. It was reviewed from the
requirements, the plan and the project's records, with tagged traffic, the router's behaviour
on a routed database, the frozen check, the testbench's stimulus and the spare report worked
through it. Each fault below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Bytes 12 to 17 enter the west edge at about y 86 to 89 um. A cluster has 9 cells that
       serve as two-input gates, so a patch of 17 inputs at each place (16 field bits and the
       old compare) takes at least 15 of them, four clusters for both places, and two of those
       (1_3 and 1_4) lie 33 to 37 um away. The wire, up to twice 37 um and the hops between
       clusters, falls in the cone of release 1.0's worst setup path (``length[3]`` to
       ``label_bottom_1``), and no repair is possible afterwards.
     - high
     - Each place's patch is designed on release 1.6's netlist before the script, assigned
       to named clusters, counted against their real mix and timed with the real wire. Terms
       that already hold the 15 bits shared with 0x8100 are reused first. A second attempt
       would move the 0x9100 compare into the input cycle on spare flops.
     - the timing of the changed cone at global route with the patch in, and sign-off's
       setup at SS
   * - E2
     - The ECO's nets cross the west column, where the header nets and the trunk's west
       branches run. The router moves neighbouring wires and the clock trunk even when they
       are fixed and dont_touch, so held masks change, and a moved trunk wire breaks hold,
       with +5.4 ps at FF and no repair possible.
     - high
     - The ECO's nets are routed in a scratch session from release 1.6's DEF, in which every
       unchanged net is special with its shapes, and only their wiring is spliced into the
       patched DEF. The trunk's wires and the held layers are then compared with release 1.6.
     - sign-off's frozen check (``layers`` and ``clock_tree``), a comparison of the trunk's
       wires with release 1.6, and sign-off's hold at FF
   * - E3
     - The plan named under ``layers`` the layers that the ECO changes, but the frozen check
       holds the layers it names unchanged. The first spare input cut from its tie changes
       M1, M2 and vias, so the check would fail at the first edit and guard none of the masks
       that must stay.
     - medium
     - ``layers`` names the held layers, M6 to M9 and the vias above M5. The changed masks
       are given in the table's reason and in the release notes.
     - the frozen check of ``eumeces_prs_x6_eco2``
   * - E4
     - The plan asked for the locked testbench to be seen failing on the ECO's netlist, which
       cannot be met. It writes only 0x8100 and 0x88A8 as tags, and a random EtherType is
       0x9100 about once in 65,530 draws, so a whole run hits it with under 1% chance.
     - medium
     - The locked testbench must pass on the ECO's netlist, which shows no regression, and
       the patched testbench built against the locked model must be seen to fail on it.
     - three bench runs: the patched testbench passing on the patched RTL and on the ECO's
       netlist and seen to fail on release 1.6's netlist, the locked testbench passing on the
       ECO's netlist, and the patched testbench built against the locked model seen to fail
       on the ECO's netlist
   * - E5
     - Release 1.6's spare report requires the full mix in every cluster. The smallest patch
       at the type field at 12 uses up the NAND2, NOR2 and OAI22 of cluster 0_4, so the
       report fails by construction on the ECO's database.
     - low
     - On the ECO's database each unused spare is held to the rules of a single cell, each
       used spare is named with its function and net, and each cluster's used-up functions
       and the reach of each function from the spares left are listed.
     - the spare report on the ECO's final database, seen to fail once on a bad input

Speed grade of the derivative
-----------------------------

The speed grade (``eumeces_prs_x6_fast``, release 1.8) runs the derivative at 714 ps on the
same outline, pins, SRAM places, grid, trunk and spares. It was reviewed from the
requirements, the plan, the derivative's locked limits and the project's records, with the
clock-gating enables at reset and at the first header, both modes' constraints, the
floorplan check, the views' rules and the budgets worked through it. Each fault below changed
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The pipeline gate's enable is ``hdr_valid`` or a held valid bit or the core reset,
       and every rank gate opens during the core reset. With the copies away from the header
       inputs on the held valid bits alone, release 1.6 clocks
       ``u_back.rank7_window[661]`` in the first cycle after the reset clears the valid bits
       and the grade does not, so equivalence fails at every rank register outside the west
       column.
     - high
     - The copies away from the header inputs take the held valid bits or the synchronized
       core reset, both from flops. For rank k of at least 1 their product with the rank
       gate's enable is the rank gate's own enable, so every register's gated clock is
       unchanged. In the RTL the rank gates after rank 0 hang on a held pipeline gate
       (``HELD_PIPE_GATE`` of the level's package).
     - sign-off's equivalence and RTL checks on the grade, and the testbench's core-reset run
   * - G2
     - The enable check holds every copy of the pipeline gate to the full enable and every
       rank gate to that many edges. When a header enters an empty pipe, the held copies
       are off by design and their rank gates see no edge, so the check fails on a correct
       netlist.
     - medium
     - The check holds the copies of the pipeline gate to the full enable and those of the
       held gate to a held valid bit or the reset, and counts each rank gate's edges against
       the kind of copy above it. The registers' gated clocks are left to equivalence.
     - the enable check on the grade's RTL and final netlist, seen to fail on copies whose
       held gate takes ``hdr_valid`` alone
   * - G3
     - The shift constraints bound both reset inputs and four register-port crossings by
       833 ps, and the grade's limits bound them by 714 ps, so sign-off's constraint check
       fails in the shift mode if only the functional file takes the level's period.
     - medium
     - Both modes' crossing and reset bounds take the level's core period.
     - sign-off's constraint check in both modes
   * - G4
     - The floorplan check caps the placed cells and SRAMs at 48% of the 18,671.6 um2 outside
       the keep-out (8,962 um2). Release 1.6 places 8,884 um2, so the grade may grow by
       78 um2, while the plan allowed 5% more instances, about 430 um2.
     - medium
     - The placed area budget of 8,962 um2 replaces the instance target. SLVT swaps come
       before upsizing, and the first synthesis and placement are judged against the budget
       before anything else.
     - the floorplan check at placement repair, in CI
   * - G5
     - The SDC views were the constraint files copied line for line, so a period variable
       would reach the released views, and an own file of the grade would leave its views at
       833 ps.
     - low
     - The view writer takes the level's constraints and writes the level's period as a
       number, and the released designs' SDC views are compared byte for byte with their
       releases'.
     - the views check of the grade at 714 ps, and the byte comparison of the released SDC
       views in the release run
