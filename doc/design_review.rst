=============
Design review
=============

The review read the plan against the requirements and worked concrete cases through it by
hand, in ordinary operation (OP), at limits, errors and resets (LIM), and against the area,
timing and power budgets (BUD). A second reading of the fixed plan worked the query
lifecycle, the core reset and the clocking of the port registers again (R2). A third
reading worked the changes of release 1.1 through the layouts that carried them (R3): the
table-load clock gates, the lane's shorter tree and the engine's earlier arrival, the
repair settings and the last hold repair. A fourth reading (ECO1) worked the change request
of release 1.2, with the released specification, interface and the intake and register
RTL, across operation, limits and budgets. A fifth reading (SP) worked the plan of release
1.3, the base rebuilt from the RTL with spare cells, with the released repository, and
recomputed its figures. A sixth reading (MO) worked the plan of release 1.4, one change
request made in the metal layers alone on release 1.3's engine, with the released
repository. The plan was fixed as the table shows, and each row names the
testbench run (``+test=`` name) or the flow run that covers it. For the ECO1 rows a run
named with ``+test=`` is a run of the patched testbench, and the make targets that they
name (``eco-report``, ``eco-start-bad``, ``check-floorplan-eco``) are those of release
1.2, which its commit keeps. For the MO rows a run named with ``+test=`` is a run of
release 1.4's patched testbench, and the make targets are those of this repository.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - OP-1
     - Query B opens while many reads of query A are still out. A batch boundary copies A's
       last queue distance into B's threshold and B's good candidates are rejected. A
       reused slot also starts from the previous query's final threshold.
     - high
     - The queue is tagged with its query, and a threshold is updated only from a queue
       holding that query. A query starts from its slot's programmed threshold. The queue
       is handed off when the query's in-flight count is zero.
     - +test=query_changes, +test=slot_reuse
   * - OP-2
     - At 256 candidates a query, the table loads, the queue output and the backlog bring
       the rate down to about 745 M/s against 848 M/s.
     - medium
     - An output buffer takes the queue's survivors, so insertion goes on during output.
       Tables are loaded ahead, and the specification states the cost of a row loaded
       during refinement.
     - +test=workload (rate figure), +test=loads (loss from loads)
   * - OP-3
     - Two records with equal refined distances compete for the last place, and memory
       timing decides which survives. A compare of raw bits puts negative distances last.
     - medium
     - Survivors are ordered by (ord(distance), index), where ord() puts negative values
       first. An empty entry sorts after every survivor.
     - +test=ties
   * - OP-4
     - The number of survivors per query is known only after synthesis, but the model and
       testbench need it before.
     - medium
     - Not adopted as proposed, because the requirements accept a depth of 16 to 40. The
       depth is read from the QUEUE_DEPTH register, and the model and testbench work at any
       depth in that range.
     - +test=workload (survivor count of every query)
   * - LIM-1
     - A query could end only with a tag change or an AHB command that is not ordered with
       the candidates, so the last query never ends and an end command can pass the last
       candidates.
     - high
     - ``cand_last`` ends a query in order. A tag change without it also ends the query
       and sets a sticky flag. There is no AHB end command.
     - +test=query_changes
   * - LIM-2
     - A release synchronizer on the fabric reset holds the slave in reset for the first
       transfers after the reset ends, which then complete OKAY without being performed.
     - high
     - ``ahb_hresetn`` is the fabric domain's synchronous reset directly, because AHB
       releases it on an ``hclk`` edge. It is timed as an AHB input.
     - +test=resets, +test=ahb
   * - LIM-3
     - ``rst_n`` falls between two edges while the port registers keep ready and valid
       high, so a candidate and a read request complete as the logic behind them resets. The
       stale return then shifts the lane's metadata for every later record.
     - medium
     - The port ready and valid registers clear one register ahead of the rest of the core.
       The memory controller drops the returns of reads accepted before ``rst_n`` rises
       (see R2-1).
     - +test=resets
   * - LIM-4
     - A core reset comes during an AHB write. The core performs the write after its reset while
       the slave answers ERROR, and the master's retry performs it a second time.
     - medium
     - After its reset the core ignores a request that is already high until it has seen it
       low. ERROR means that the access was not performed.
     - +test=resets, +test=ahb, +test=ahb_core_resets
   * - LIM-5
     - A query load into slot 3 while records of slot 3 are being refined changes rows 15 to
       19 in the middle of a record. A load with beat 5 writes a row of the next slot.
     - medium
     - A load to the slot of a live query is held. A load with an invalid slot, beat or
       table is dropped and flagged.
     - +test=loads
   * - BUD-1
     - An SRAM draws 2.6 W/mm2. Feed points sized on the 2 W/mm2 average give the engine
       about 2.5% of drop, and 3.5% with the lane's 1.0%.
     - medium
     - The engine's grid is sized for 2.6 W/mm2 over the SRAM rows (feed pitch about
       35 um, or wider M8 and M9 there).
     - engine sign-off ir run
   * - BUD-2
     - The lane's own IR-drop run is fed at all its M5 straps, so it shows almost no drop.
       The drop along the straps between M6 crossings appears at neither level.
     - medium
     - The lane's run is fed only where the engine's M6 straps cross its M5 straps.
     - lane sign-off ir run
   * - BUD-3
     - Only the lane stages were balanced to the lane's insertion delay. Foot registers
       clocked about 250 ps earlier need about 4,000 hold buffers at FF on the lower pair's
       buses.
     - medium
     - Every engine register is balanced to the lane clock pin plus the lane's insertion
       delay. Once the tree is built, one buffer in front of each lane's clock pin takes
       up the difference between the view's insertion delay (its latest register) and
       that of the lane's registers at its pins.
     - flat timing at FF with hold buffers counted in the run record; ``make
       lane-boundary`` at every corner (run E19)
   * - BUD-4
     - A 155 x 130 um lane outline gives 54% utilization, not 52%.
     - low
     - The lane is about 160 x 130 um (engine about 365 x 295 um). Both are derived again
       from the first synthesis before the pin-order file is written.
     - floorplan check script on the placed lane and engine
   * - R2-1
     - ``rst_n`` is asynchronous and every core register has a synchronous reset. A fall
       close to an edge reaches some registers one edge before others, so "the first edge
       after the fall" names no single edge.
     - high
     - ``rst_n`` passes a two-flop synchronizer on both edges, and the port controls clear
       at its output. ``rst_n`` stays low for at least 4 cycles. The controller drops the
       returns of every read accepted before ``rst_n`` rises.
     - +test=resets
   * - R2-2
     - Query A ends with ``cand_last`` and query B opens on the same slot while A's reads
       are out. The lanes and the queue cannot tell A's records from B's.
     - high
     - Each live query has a one-bit query identifier, stored with every read in the
       lane's metadata RAM. The lanes select the threshold by it.
     - +test=slot_reuse
   * - R2-3
     - Candidates of a third query arrive while the first still has reads out and the
       second is open. There is no context for a third query.
     - high
     - A candidate that would open a third query is held, with ``cand_ready`` low, until
       the oldest query has been handed off.
     - +test=query_changes, +test=backpressure
   * - R2-4
     - Which candidates are rejected depends on when returns arrive, so no model can
       predict the rejected set, and "batch" was not defined.
     - medium
     - A batch is BATCH_LENGTH candidates counted at the port. The rejected set is allowed
       to depend on timing. The testbench takes it from the read requests that it sees and
       checks that each rejection was justified by the query's final threshold.
     - +test=workload, +test=backpressure
   * - R2-5
     - The queue is copied to the output buffer in one step while survivors are still
       moving down the systolic chain, so a value between two entries is lost or copied
       twice.
     - high
     - An end marker moves down the chain behind the last survivor and copies each entry
       into the output buffer as it passes. The next query's survivors follow the marker.
     - +test=query_changes, +test=backpressure
   * - R2-6
     - The port registers are balanced to the lanes' insertion delay, about 410 ps at the
       slow corner. A south-edge input's budget counts from the reference register, so 5%
       of on-chip variation early on the reference and 5% late on the port register, with
       no common path credited, lands on every south input: 49 ps at the slow corner in
       S-E7, where 1,267 of 1,462 south-edge ends missed hold by up to 47 ps without hold
       cells, and 4,729 hold cells padded them.
     - medium
     - The hold cells are the kit's delay cells (HB1xp67 to HB4xp67), freed for hold repair
       only, which give up to 2.3 times a BUFx2's delay. The south-edge class fell to
       2,133 cells (184 um2) for 1,239 ends in run E23, and to 1,497 cells for 1,185 ends in
       run E33, whose tree is 74.1 ps shorter and whose inputs keep their buffers at the
       pins. Clocking the port registers from an
       early branch with an opposite-edge stage behind them was not adopted: it adds about
       1,400 flops (510 um2 of SDFLx1, three times the hold cells' area), one cycle on every
       south input and on the ready round trip (so the lane's return FIFO and its ready
       rule change), and mixes clock edges in the scan chains. A shorter tree is bounded by the
       lane's own insertion delay (about 300 ps at the slow corner, set by its gated
       branches), to which the engine is balanced. The remaining cost is recorded.
     - ``make hold-census`` at both corners, run records ``runs/hold_closure.rst`` (E23)
       and ``runs/recovery_1_1.rst`` (E33)
   * - AHB-1
     - Found by the bench run ``ahb_core_resets``, not by a review: the ``hclk`` side raises a
       register request from a stale copy of the core's ready flag just as a core reset
       begins. The core leaves its reset before it sees the request, performs it as a new
       one, and the slave answers ERROR once it sees the reset.
     - high
     - The core raises its ready flag, and takes requests, only 32 ``clk`` cycles after its
       reset ends, so the ``hclk`` side withdraws such a request with ERROR first.
     - +test=ahb_core_resets
   * - R3-1
     - The lane's table-load inputs met hold at +0.5 ps in the last hold repair's timing of
       L19 and missed by 2.1 ps at 22 ends in sign-off (S-L11). Both timers count input
       delays from the register nearest the mean clock arrival; their means differ by
       0.05 ps, and the registers within 0.02 ps of the mean spread over 2.5 ps of early
       arrival in the lane and 4.1 ps in the engine.
     - high
     - The last hold repair aims at 3 ps and raises only the ends under it. The lane of
       L21 meets hold at +0.7 ps in sign-off's timing. Passing sign-off's own reference
       register to the repair session would remove the cause; it was not done, and the
       margin does not bound the engine's 4.1 ps spread, whose port inputs keep +29 ps at
       the slow corner and +3.2 ps at the fast one.
     - Sign-off slack of both levels (hold, both modes, three corners), run record
       ``runs/recovery_1_1.rst``
   * - R3-2
     - Without the router's noise cures, one BUFx2 drives 16 clock-gate test-enable pins of
       the engine's ``test_mode`` tree, the new stage gates among them. Its routed slew
       reaches 335 ps against the 320 ps limit at the slow corner (E29), and 333 ps with a
       foot-to-stage load-data net at 320.5 ps in the first build of E30. In release 1.0 the cures had put five buffers on that
       tree.
     - high
     - The last hold repair session repairs slew and capacitance on the extracted wires
       first, with a 10% margin and the test ports freed from case analysis, since the
       router computes no slew on a constant net (the sign-off run of E31 still failed
       slew there). E33's worst slew is 288.0 ps at the slow corner.
     - Sign-off electrical check of the engine (slew, both modes, three corners)
   * - R3-3
     - The integration notes gave the parent the release 1.0 arrivals (494.2 ps at the slow
       corner). A parent built to them launches into the 380 ps input budgets about 70 ps
       late, and its AHB inputs early by more than the engine's hold slack there.
     - medium
     - The notes give release 1.1's arrivals, taken from the budget table of the same
       build. The hand-off check does not compare the two.
     - ``doc/integration.rst``, ``handoff/budgets.txt``
   * - R3-4
     - The table-load input share rose from 193 ps to 227 ps (E29) against its 270 ps
       budget, leaving 43 ps where the derivation allows 75 ps for the spine's placement.
       The gated stage registers are clocked within 5 ps of the mean; the rise is in the
       data path, a weak scan flop driving a long wire.
     - low
     - None: the budget holds every measured share, and the lane keeps over 400 ps of
       setup on these inputs, so widening the budget to 310 ps by the derivation's rule
       would cost the lane nothing if a later placement needs it.
     - ``make flat-timing`` shares at three corners
   * - R3-5
     - Hand-off views and records were committed from layouts (L19, E29) that then failed
       sign-off, and the scan shift simulation had not run on the 1.1 netlists.
     - low
     - The hand-off views are taken again from the layouts of the release runs, the run
       records hold the failed runs, and ``make signoff`` runs the scan shift simulation.
     - Sign-off's comparison of the committed hand-off files, ``make scan-shift``
   * - ECO1-1
     - A candidate ``0xFFC00000`` with tag 0 against THRESHOLD +infinity is rejected by the
       change, but release 1.1's rule (ord(c) > ord(T + MARGIN) alone) and the bench's
       check of every rejection require a read. The ID and STATUS tables still give 1.1's
       values.
     - high
     - The specification's order and threshold sections, the interface's ID and STATUS
       tables, the model and the bench's check of every rejection change in the patch. A
       NaN candidate is a justified rejection and must never get a read.
     - Patched bench on the patched RTL and on the ECO's netlist (sign-off bench and gate
       simulation of ``engine_eco``); locked bench on the frozen design (sign-off of
       ``engine``); the locked bench on the patched RTL fails only on ID, STATUS[3] and
       NaN lines (``runs/eco_1_2.rst``)
   * - ECO1-2
     - Synthesis keeps every register, so release 1.1's layout may already hold
       ``status[3]`` (held at 0) as a scan flop. A new flop would duplicate the name, or
       the old one would have to be removed and the chain stitched again.
     - high
     - The ECO reuses the start's ``u_registers.status[3]`` and changes only its D cone.
       The patched synthesis tags the register differently, and the ECO's target netlist
       gives it the start's name. No flop is added.
     - Sign-off ``equiv`` and ``frozen`` (clock_tree) of ``engine_eco``, ``make scan-shift``
       on X4
   * - ECO1-3
     - Frozen placement forbids removed start cells and the clock-tree item counts added
       sinks, so the ECO's own sweep of dead gates and any new flop fail it. Logic and
       netlist cannot be kept by a functional ECO.
     - high
     - keep = ports, pins, pin_order, outline, placement, clock_tree; ``except`` names the
       one removed cell, ``_56310_``, with its reason; start is release 1.1's final DEF,
       checked against its recorded SHA-256 before the ECO runs.
     - Sign-off ``frozen`` and ``goals`` of ``engine_eco``; ``make eco-start-bad``
   * - ECO1-4
     - A spine chain includes the AHB slave's ``hclk`` chain (``scan_in[43]``); a new flop
       stitched there by location puts two clock domains on one chain.
     - medium
     - No flop is added, so no chain changes. The integration notes give the chain lengths,
       which are release 1.1's.
     - ``make scan-shift`` and ``make check-floorplan-eco`` on X4
   * - ECO1-5
     - A STATUS set and clear in one cycle cannot be arranged from the ports, since the
       core's write edge follows the synchronizer's phase. The value list missed
       ``0xFFC00000``, ``0x7FC00000`` and ``0x7FFFFFFF``, and no case had a NaN candidate
       that would open a third query or that meets a stalled issue stage.
     - medium
     - An assertion on every STATUS bit in ``engine_registers`` (a set wins), a unit bench
       of the register file that places a NaN event on the edge of a clearing write, and a
       bad copy on which both fail; the values and cases are in the bench's runs.
     - ``make status-unit``, ``make status-unit-bad``; +test=thresholds (values, NaN
       sums), +test=query_changes (third query, batch boundaries), +test=backpressure
       (stalled issue stage), +test=resets, +test=ahb, +test=ahb_core_resets
   * - ECO1-6
     - ``rejected`` feeds the candidate pop and a clock-gate enable in the foot band; flat
       timing keeps +17.6 ps and the intake path's slack is not recorded.
     - low
     - The NaN test is formed beside the sums' select and compare and meets ``rejected``
       through one OR level. The intake path falls from +90.5 ps to +35.6 ps at the slow
       corner, and flat timing keeps +17.6 ps.
     - ``make eco-report``, ``make flat-timing``, ``runs/eco_1_2.rst``
   * - SP-1
     - The fold changes three locked RTL files, two locked bench files and 22 locked
       stimulus files. With the old lock the landing that folds them fails the lock check,
       and with a new lock and no fold the unfolded repository fails it.
     - high
     - The lock holds release 1.2's RTL from release 1.3 on, and the bench and stimulus
       leave it. The first landing takes the RTL from the lock and folds the bench patch
       into ``tb/``, ``model/`` and ``tests/``. Release 1.2's ECO configuration, patches and
       start checksum leave the repository with the fold and stay in release 1.2's commit.
     - ``signoff lock`` and the lock check of every sign-off run, CI's lock runs
   * - SP-2
     - Made with regular-threshold spares about 12.5 um off in each axis, release 1.2's
       intake change would miss setup by about 10 ps; SLVT spares keep about +20 ps. SLVT
       spares cost about one point of SLVT share and some leakage.
     - medium
     - Logic and tie spares are SLVT, at x2 or more where the kit has it, and count in the
       SLVT share.
     - ``make check-floorplan`` (SLVT spares), ``make check-totals``; release 1.4's
       metal-only change (run M5, ``runs/eco_1_4.rst``)
   * - SP-3
     - About 48 spare cells lie within reach of the intake, against the 71 that release
       1.2's change took. Groups of two-input gates take more cells for the same cone, and
       no step of the flow maps a change onto spares.
     - medium
     - The groups within 25 um of the intake, threshold table and register file hold at
       least the change's 34 buffers, 21 inverters and 18 logic cells, checked by kind;
       groups have NAND3, NOR3, AOI22, OAI22, the level's most used AND-OR and OR-AND kinds,
       and buffers and inverters of x2 to x4. The specification derives the capacity
       ("Spare cells"). The mapping step came with release 1.4's metal-only change.
     - ``make check-floorplan`` (capacity near the intake) on the placed and final
       layouts; ``tools/map_spares.tcl`` in release 1.4 (run M5) and ``make eco-map-bad``
   * - SP-4
     - A fix that needs one more ``hclk`` state bit in the AHB slave cannot be made in metal:
       a ``clk`` spare moved to ``hclk`` changes the frozen tree and puts two domains on one
       chain.
     - low
     - Two spare flops on ``hclk`` in the group beside the AHB slave, on the ``hclk`` chain.
     - ``make check-floorplan`` (flops on a chain of their domain), ``make scan-shift``
   * - SP-5
     - "No spare output drives a net" and "every spare input is tied" are false for
       stitched spare flops, so a check written from them fails on every flop.
     - low
     - Spare logic (inputs tied, outputs open) and spare flops (clocked, stitched, D tied,
       scan output to the next scan input only) are checked apart.
     - ``make check-floorplan``, and ``make check-floorplan-spares-bad`` with an open input
       and a group moved into a halo
   * - SP-6
     - One tie cell for each input, as the flow's tie repair makes them, about doubles the
       spare count.
     - low
     - One high and one low tie cell for each group, shared by its inputs, within the
       kit's capacitance limit.
     - ``make check-floorplan`` (tie loads), sign-off ``electrical``
   * - SP-7
     - Counting spares apart from the placed cells understates the figure against about
       112,000 by about 18%.
     - low
     - Placed cells are given with the spares included and the spare count beside them.
     - ``make hold-census``
   * - SP-8
     - A spare map of the lane in its own frame is wrong for lanes 1 and 3, which are
       placed MY.
     - low
     - The engine's map gives every lane instance's spares in engine coordinates.
     - ``make handoff`` (``handoff/engine_spares.txt``), sign-off ``rebuilt``
   * - SP-9
     - The ID's version byte is a constant folded into the read multiplexer, so a version
       change in metal needs spare logic on the read path.
     - low
     - No change: the RTL holds release 1.2's function, and a revision field of tie cells
       would change it with no functional need. The metal-only ECO after 1.3 changes the
       version with spares, which also tests the read path's reach.
     - Release 1.4's metal-only change: the ID's version bit is made with two spare gates
       on the read path (run M5)
   * - MO-1
     - A cone taken as the difference between a fresh synthesis and the final netlist
       lists every flop, repair, clock and spare cell (release 1.2's first try: 13,595
       flops changed kind, 15,030 cells removed). Synthesis may use AND4, AND5, XNOR2 or
       AO221, which no spare can stand for, so mapping stops at the first such cell.
     - high
     - The cone is found by release 1.2's scan map and target step, which now also carry
       the spare cells with their tie nets and clocks, and the patched RTL is synthesized
       from the spare kinds alone; the netlist update's own gates are held to the spare
       kinds too.
     - Run M5: the update brings in 12 cells, all of spare kinds; sign-off ``equiv``,
       ``rtl`` and ``frozen`` of ``engine_eco``; ``make eco-map-bad``
   * - MO-2
     - With queries A and B both ended by ``cand_last`` and A waiting on ``surv_ready``,
       the first candidate of C is held with no open query, so a set term that needs an
       open query never fires. The intake has no batch-update hold.
     - medium
     - The set term comes from the intake's own conditions: tag 0 to 11, not continuing
       the open query, both contexts live, whatever the read path. The batch update is
       not part of the request.
     - +test=query_changes, its ``query_held`` phase
   * - MO-3
     - The bench checks STATUS exactly at the end of every run. A third query's first
       candidate can wait one cycle at a hand-off, depending on return latency, so
       multi-query runs would pass or fail by chance.
     - medium
     - The interface states when bit 12 is certain from the ports and that it is free
       otherwise. The bench checks it exactly where certain and accepts either value only
       where free.
     - +test=query_changes, its ``query_held`` phase (certain set) and ``query_spacing``
       phase (certain clear); +test=backpressure, its ``read_path_held`` phase (certain
       clear) and ``query_held_reads`` phase (free while the read path holds the last
       candidate back); every other run (free or clear)
   * - MO-4
     - The spare check requires every spare input on a tie net, every output open, flop D
       on the low tie and QN to one scan input; one taken NAND3 and one taken flop fail
       it. A spare map renamed with a use column would break release 1.3's rebuilt
       comparison.
     - medium
     - The check takes the list of taken spares, holds them to the change's connections
       and free ones to release 1.3's rules, and counts capacity from free spares. Release
       1.4's map has its own name (``engine_spares_1_4.txt``).
     - ``make check-floorplan-eco`` and ``make check-floorplan-eco-bad``; sign-off
       ``rebuilt`` of both maps
   * - MO-5
     - In X4, 63 of 184 rerouted nets were neighbours, two of them clock nets. With no
       cell added, a bound from the cone alone leaves no room for them, nor for the tie
       nets of the touched groups or the nets split by spare hold buffers.
     - medium
     - The bound comes from the mapped change (nets whose pins change, both tie nets of
       each touched group, two nets a hold buffer, 0.55 a net for neighbours: 50 nets),
       and flat timing names every rerouted clock net.
     - Sign-off ``goals`` of ``engine_eco`` (31 nets in run M5); ``make flat-timing``
       (no clock net among them)
