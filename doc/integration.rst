===========================
Weidena-RRE integration
===========================

The engine is delivered as one hardened block for the controller die. Its function, ports
and registers are given in the specification (doc/specification.rst) and the interface
(doc/interface.rst). This guide gives what you need to place it, connect it, and close
timing and power around it. Figures name the run that made them (``runs/``).

This guide describes the engine of this build (layout E39) with release 1.3's lane (L24).
The engine is release 1.3's RTL with two patches, synthesized and laid out again. The
outline, the pins and their order are release 1.3's, so a floorplan built for 1.3 takes
this engine as it is, but the placement, the clock tree, the scan chains and every layer
are new. For software, the engine behaves as release 1.3 with one more status flag and
three repairs:

* STATUS[12] (``query_held``, RW1C) is set while a candidate waits at the intake because
  both query contexts are live, that is, while queries are sent faster than they finish.
  The interface says when the bit is certain from the ports.
* ID reads ``0x52524503`` (releases 1.2 and 1.3: ``0x52524502``, release 1.1:
  ``0x52524501``).
* A query takes its working threshold and its sum from one programmed value: a candidate
  that would open a query on a slot whose THRESHOLD write is still settling waits at the
  intake until 18 cycles after the last THRESHOLD or MARGIN write. Only a fabric reset that
  cuts a write's response lets a second write fall inside that time and extend it.
* A query on a slot is refined with exactly the rows taken for that slot before its first
  candidate, and a load for the slot of a query left open ends that query once no
  candidate of it waits, so a sender that ends queries by a change of tag and loads the
  next tables first is not stopped. The interface, "Cases where requests meet", gives the
  order of loads and candidates.
* As from release 1.2, a candidate with tag 0 to 11 and a NaN coarse distance, of either
  sign, is rejected at intake without a read, counted in COUNT_REJECTED and flagged in
  STATUS[3] (``cand_nan``).

The engine's LEF and pin-order file are release 1.3's. The Liberty views, the budget
table, the spare map and the netlist, parasitics and GDS are new files of this build.

Outline and placement
=====================

The engine is a rectangle of 357.7 x 298.1 um (1.20:1), long side south, 106,630 um2.
Its south edge abuts the memory controller. Inside, four instances of one hardened lane
(158.5 x 129.6 um) sit as two mirrored pairs: lanes 0 and 2 (R0) west of a 40 um spine,
lanes 1 and 3 (MY) east of it, lanes 0 and 1 in the lower pair, with a 4.32 um channel
between the lower and the upper lane of each side. A foot band about 20 um tall runs
under the lanes along the south edge. Signal routing inside the engine uses M2 to M7,
and the supply mesh M8 and M9. You may route over the engine on M8 and M9 only as part of
the supply mesh.

Pins and the pin-order file
===========================

Every pin of the read returns, read requests, candidate intake, query load and survivor
output, and ``clk`` and ``rst_n``, is on the south edge on M5, in the memory
controller's order from west to east: the four return buses interleaved bit by bit
(lanes 0, 1, 2, 3), read requests, candidate intake, query load, survivor output. The
AHB-Lite slave, ``hclk`` and the test ports are on the west edge.
``handoff/engine_pins.txt`` lists every pin in that order (the south edge west to east,
then the west edge south to north) with its edge, layer and the x and y of its centre in
um. It is written from the final layout, and ``make handoff`` checks it against the
engine's LEF pin by pin.

Budget table and clock arrival
==============================

``handoff/budgets.txt`` gives, for each engine port group and each lane pin group, its
clock, its reference register, the minimum and maximum input and output delays, and the
mean clock arrival at the level's registers at the slow, typical and fast corners. Every
budget counts from that mean arrival, and the engine's tree balances its registers to
the lanes' clock pins plus the lanes' own insertion delay. Your registers that drive or
take the engine's ports must therefore be clocked at the engine's clock pin plus the
engine's mean arrival, at each corner, as the engine's own tree balances to its lanes.
The budget table of this build (E39) gives these mean arrivals, counted from the engine's
clock pins:

==========  ==========  ============  ==========
Clock       Slow        Typical       Fast
==========  ==========  ============  ==========
``clk``     411.2 ps    291.5 ps      224.4 ps
``hclk``    240.2 ps    174.2 ps      136.1 ps
==========  ==========  ============  ==========

Your side of each path must fit in the rest of the period:

======================================  ===============  =============================================
Ports                                   Engine's share   Your side (input and output delay, minimum 0)
======================================  ===============  =============================================
``rd_*`` (returns and requests)         535 ps           380 ps on ``clk``
``cand_*``, ``query_*``, ``surv_*``     445 ps           470 ps on ``clk``
``ahb_*``                               1,372 ps         1,100 ps on ``hclk``
Test ports in shift mode                6.97 ns          3.0 ns on the 10 ns shift clock
======================================  ===============  =============================================

The engine's share is the period less your side and 28 ps of setup uncertainty. Every
port is driven or loaded through a buffer at the boundary. The lane pin groups' budgets,
which the spine and the lane share inside the engine, are derived in the specification
(Port budgets of the lane pin groups) and checked by flat timing on every build.

Credit loop
===========

The memory controller's credit loop allows four cycles from its south-edge port register
to a lane's input register. The engine uses two: the port register in the foot band, a
spine stage beside the lane's pin group, and the lane's input register. The lane's return
FIFO (8 entries) holds the whole round trip of ``rd_retN_ready``, which is the lane's
ready register, the spine stage and the foot register that drives the port. The
specification (Credit loop and return FIFO) gives the ready rule.

Clocks and resets
=================

``clk`` (943 ps) enters at the spine foot. ``hclk`` (2.5 ns) is asynchronous to ``clk``.
The period of ``hclk`` must lie between one and eight ``clk`` periods (the functional
clocks give 2.7). In scan shift both clocks run at 10 ns.

``rst_n`` may fall and rise at any time relative to ``clk`` and must stay low for at least
4 ``clk`` cycles with the clock running. The memory controller must drop the returns of
every read request that it accepted before ``rst_n`` rose. ``ahb_hresetn`` must be released
on an ``hclk`` edge, as AHB requires, and is timed as an AHB input. Either reset may come
alone. Registers of the core domain answer ERROR during a core reset and for 32 ``clk``
cycles after it.

Scan and test mode
==================

Full scan over 44 chains, each in one clock domain. Chains 0 to 31 run through 190
spine flops and then through the lanes (eight a lane, lane n on ``scan_in[8n+7:8n]``),
chains 32 to 42 through the spine on ``clk``, and chain 43 through the spine's ``hclk``
domain. The longest chain holds 683 flops (run E39). The spare flops are on the chains of
their domain, two on ``hclk`` and the rest on ``clk``, so a change that takes one keeps the
chain order. Hold ``test_mode`` high and ``scan_en`` high
to shift. ``test_mode`` bypasses the core reset synchronizer and opens every clock gate.
The chains invert, because the kit's scan flop has only an inverted output.
``make scan-shift`` shifts a pattern through every chain of both final netlists.

Spare cells
===========

Both levels carry groups of spare cells for a later change in the metal layers alone
(specification, "Spare cells"). ``handoff/lane_spares.txt`` lists the lane's spares in
the lane's own frame, and ``handoff/engine_spares.txt`` lists the engine's own spares and
then every lane instance's spares in engine coordinates, named with the instance
(``u_lane1/spare_03_decode_nand20``), since lanes 1 and 3 are placed MY. Each line gives
the instance, its cell, the x and y of its lower-left corner in um and its orientation.
``make handoff`` writes both from the final layouts, and each whole sign-off run compares
them with the committed copies.

A metal-only change takes spares as follows, with the cells' places left as they are:

#. Pick the nearest free spare of each kind that the change needs from the map, within
   the group's 25 um reach of the logic that it joins. A spare gate can stand for a
   gate of another kind with its inputs tied (a NAND3 with one input high is a NAND2).
#. Clear the spare's do-not-touch mark and that of its group's tie net in the database,
   since the router refuses to move a pin of a marked net.
#. Move each input that the change uses from the tie net to its new net, and connect the
   output. Inputs that the change does not use stay on the tie net.
#. For a spare flop, move D from the low tie net to the new logic and take QN, which is
   the flop's only output, as the new state's inverted value. Leave CLK, SE, SI and the
   QN connection to the next scan input as they are, so that the clock tree and the
   chain order do not change. The flop's QN then also loads the new logic, and the chain
   still shifts through it. A change in the AHB slave's state takes one of the two
   ``hclk`` spare flops (``hflop0``, ``hflop1``) of the group beside the slave.
#. Route the changed nets incrementally and run the hold rounds and the sign-off of the
   ECO, with ``[frozen]`` keeping the placement and the clock tree.

Release 1.4's change was made this way on release 1.3's engine, at commit 3897b9e
(``runs/eco_1_4.rst``). This build makes the same change in the RTL and lays the engine
out again, so every spare of its engine is free. The spares near each unit of the spine,
from the floorplan check of the final layout (``make check-floorplan-final``):

======================================  ==========================================
Where                                   Free spares
======================================  ==========================================
Groups within 25 um of the intake,      35 buffers, 24 inverters, 192 logic cells
threshold table and register file (24)
Engine, every group (38)                545 cells, 1.12% of its placed cells
Lanes                                   all 336 of each lane
======================================  ==========================================

Power
=====

The engine's supply pins are its M8 and M9 mesh (straps of 1.6 um at a 17.28 um pitch).
Feed it from the parent die's bumps at the points that the engine's sign-off run uses as
sources: every second M9 strap of each rail, every 34.56 um along it. The static IR-drop
limit of 3% a rail is shared as 2.0% in the engine's grid and 1.0% inside the lane, since
the drops add. The lane's own run is fed only where the engine's M6 straps cross its M5
straps. The power figures rest on the specification's estimates of 4 mW for each 64x256
SRAM and 2 mW for each 64x64 register file, from abstract models. An SRAM draws about
2.6 W/mm2 over its area, so keep the feed points over the SRAM rows no farther apart than
these. Measured drops and power are in the README's table of targets.

Hand-off files
==============

``make handoff`` builds both levels from a clean checkout (``make gds``), writes the views
and the spare maps, and collects into ``build/handoff/``:

==============================================  ==================================================
File                                            Contents
==============================================  ==================================================
``engine.odb``, ``lane.odb``                    final databases of both levels
``engine.gds``                                  the assembled engine, with the lane's GDS merged in
                                                (one lane cell, placed four times)
``engine.lef``, ``lane.lef``                    layout abstracts
``engine_{slow,typical,fast}.lib``,             timing views, one corner a session, from the
``lane_{slow,typical,fast}.lib``                functional constraints without driving cells
``engine.v``, ``lane.v``                        final netlists
``engine_{slow,typical,fast}.spef``,            parasitics of each level (the kit has one
``lane_{slow,typical,fast}.spef``               extraction rule set, so the corners carry the same
                                                values)
``engine_{func,shift}.sdc``,                    constraints of both modes as the timer reads them
``lane_{func,shift}.sdc``                       after the clock tree
``budgets.txt``                                 the budget table
``engine_pins.txt``                             the pin-order file
``lane_spares.txt``, ``engine_spares.txt``      the spare maps (see "Spare cells")
``MANIFEST``                                    every file with its size and SHA-256, the commit and
                                                the verdicts of the sign-off runs that judged it
==============================================  ==================================================

The small files (both LEFs, the six Liberty views, the budget table, the pin-order file
and the spare maps) are also committed in ``handoff/``, as generated files, and each whole sign-off run
compares them with the fresh build. ``make handoff`` ends with its own check
(``scripts/check_handoff.py``): every item present and non-empty, the pin-order file
against the engine LEF, the budget table against the delays the timer reads from the
constraints, and the lane cell placed four times in the GDS.

Known weaknesses and open items
===============================

Open items, as ``tb/pending`` lists them:

* Placed cells: 134,432 in the assembled engine (E39 and four lanes of L24) against the
  specification's about 112,000, of which 1,887 are spare cells. Synthesis and scan
  stitching give 111,142; repair cells (9,638, of which 3,786 in the engine), hold cells
  (5,551), port buffers (4,569) and clock cells (1,645) add the rest.
* Hold cells on the south-edge inputs: 2,104 for 1,280 inputs, 4.4% of the engine's
  cells. They pay for 5% on-chip variation over the engine's mean clock arrival of
  411.2 ps at the slow corner (review row R2-6, ``runs/recovery_1_1.rst``). With 871
  more on scan paths, the engine's hold cells are 7.0% of its cells.
* Mutants: in the draws of release 1.3, 11 mutants survive the engine bench. Eight are
  caught by unit benches with bad copies of the same change, and three have no test,
  because the interface leaves the values that they change undefined or the gate is
  redundant. In the draw of S-E22 and S-E24, mutant 102 in the query-load unit's order
  count also survives, with no case yet (``runs/mutants.rst``).

Known weaknesses:

* A query whose candidates pause while a load for its slot waits is ended at the pause,
  and its later candidates form a new query with the new rows. Send a query's candidates
  without a gap, or end it with ``cand_last``, before you load its slot again.
* The spare flops' scan outputs may drive a hold buffer of the chain before the next scan
  input, and a change that takes a flop's QN adds its load to that net.
* STATUS[3] is set from the candidate buffer's outputs directly, where the other
  events are registered first, so it is set one cycle before COUNT_REJECTED counts the
  candidate. No access at the ports can see the difference.
* Hold is met with little to spare at the fast and slow corners. The last hold repair
  aims the ends that miss 2 ps past 0 and leaves ends that meet hold as they are.
* The lane pin-group budgets come from two placements of the spine, widened by 15 ps and
  75 ps, and hold the shares of a third. The table-load group has the least room, because
  the stages' table-load registers sit behind clock gates.
* The router's cures against coupling noise are off. No limit asks for them and sign-off
  judges no crosstalk, so coupling noise on the nets into and over the lanes is not
  judged.
* The SRAMs' timing and power come from abstract, typical-only models. Their timing is
  derated by 10% and their power (4 mW and 2 mW) is the specification's estimate, so the
  power and IR-drop figures are estimates.
* The three corners' parasitics are the same values, because the kit has one extraction
  rule set.
* Surviving mutants are argued unobservable in ``runs/mutants.rst``, from the RTL and
  simulation, without a proof.
* The sign-off command's proof of the lane against its RTL leaves 157 of 13,136 compare
  points, sums of the lane slices, to 20,000 random cycles (``doc/release_notes.rst``).
* The lane's DRC run checks sample windows of the lane, and the engine's run samples the
  lane instances again.
