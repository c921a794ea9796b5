ECO runs X1 to X4 of release 1.2
================================

These runs take the change of release 1.2 (NaN coarse distances rejected at intake,
STATUS[3] ``cand_nan``, ID version 2) into release 1.1's routed engine, layout E33. Each
starts from E33 as ``make`` rebuilds it from the frozen sources, checked against the
SHA-256 of release 1.1's final DEF (``eco/start.sha256``). The patched RTL is synthesized
with the engine's own script, which gives 37,239 cells against release 1.1's 37,104. Timing
is read by the router on wires extracted as sign-off extracts them, at the slow corner in
the functional mode (``make eco-report``). The intake path is the worst path from the
candidate head registers (``u_foot.u_candidate.out_*``), which feed the NaN test, the tag
check, the compare with the threshold sums, the candidate pop and the issue stage. X4 is
the layout of release 1.2.

.. image:: engine_eco.png
   :width: 600
   :alt: The engine of X4, dimmed, with the ECO's added cells, rewired start cells, the
         removed cell's place and the wires of the ECO's nets drawn over it

``engine_eco_zoom.png`` shows the ECO's area of the spine at 16 pixels a micron.

The netlist update alone (X1)
-----------------------------

The router's netlist update, given the patched netlist as synthesis writes it, paired every
register by name but took each back to the plain flop of synthesis, since the layout's are
scan flops, and would have removed every chain::

   [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 0 go, 13595 change
   their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 490560 cells 15030 go and 13625 come; 39 pins of cells that stay
   change nets; 25317 nets have other pins.

Fix: the ECO writes the start's flop kinds and chain connections (``flow/eco/scan_map.tcl``)
and puts them into the patched netlist (``flow/eco/target.tcl``) before the update. The
update then changed only the logic: it proved 3,120 nets equal, brought in 18 cells and
removed one start cell, ``_56310_`` (OA211x2), whose only reader the patched logic now
drives. ``u_registers.status[3]``, whose cell tag changed in synthesis, keeps the start's
name, so the layout keeps its flop. X1 was not routed.

The engine's own hold rounds (X2)
---------------------------------

X2 placed the 18 cells, repaired setup on the ECO's nets, routed, and then ran the engine's
own last hold repair (``do-hold-eco``). Its fast-corner round put a delay cell on the
query-load input ``query_data[44]``, whose hold read 2.9 ps against the 3 ps margin in
release 1.1 already, and the next round's slew repair a buffer behind it. Setup then failed
at the slow corner on a path that the change does not touch::

   u_foot.u_load.out_data[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1256.0 1279.8  -23.8 (VIOLATED)
     input321/Y (BUFx2) -> _49603_/Y (AO32x1) -> hold14063/Y (HB1xp67) -> load_slew14066/Y (BUFx2)

The session had also not barred the level's ``DONT_USE_CELLS``, so setup repair used delay
cells as buffers, and it resized the rewired start cell ``_40665_``, which moved it by two
sites. Sign-off's frozen check failed on that move.

Fix: the ECO's hold rounds (``flow/eco/hold.tcl``) judge only the ends that the ECO's cells
reach, one corner a session on wires extracted from the DEF, and change only the ECO's nets
and cells. The session bars ``DONT_USE_CELLS``, and every start cell is held from repair.

Start cells held but free to move (X3)
--------------------------------------

In X3 the repair changed no start cell, but its legalizer shifted eleven of them aside for
the new buffers, by one to four sites::

   fail placement: 11 changes: _40643_ (was 185.22 145.26 MY, is 185.112 145.26 MY),
   _40665_ (was 185.814 144.18 R0, is 185.598 144.18 R0), ... and 6 more

Fix: the start cells and the fill stay locked through the ECO's repair, and only new cells
are placed.

The ECO of release 1.2 (X4)
---------------------------

X4 places 71 cells and removes one. Of the 18 cells that the update brought in, 14 stand;
setup repair rebuilt the other four as four cells of its own and added 53 buffers and
inverters on the ECO's nets. Neither hold round added a cell: the worst hold through the
ECO's cells is 56.4 ps at the slow corner and 17.7 ps at the fast corner, against the 3 ps
margin. Sign-off's frozen check (``--only frozen`` on X4) passes with
``except = ["_56310_"]``:

=====================  =========  ====================
Figure                 X4         Bound (specification)
=====================  =========  ====================
cells_added            71         90
cells_removed          1          11
cells_resized          0          none
cells_moved            0          none
nets_rerouted          184        330
=====================  =========  ====================

The picture of X4 (``engine_eco.png``) draws the wires of the 166 nets of the ECO's record,
which names every net on a pin of an added or rewired cell, while the frozen check counts
the 184 nets whose wires or vias differ from those of E33. The two sets were compared net
by net from the two final DEFs. Of the record's 166 nets, 116 were rerouted and 50 were
not, because they stay on pins of rewired start cells that kept their nets (two of them
clock leaves, three on the scan path). The other 68 rerouted nets are not in the record:
5 lost a pin of the removed cell ``_56310_`` or of a rewired cell, and 63 are neighbours,
two of them clock nets, that the ECO's detailed route moved aside within half a micron of
the ECO's wires. The comparison of ``5_2_route_eco.def`` with the final DEF shows that
neither hold round nor the fill changed a net.

Timing at the slow corner, functional mode, router's timer on extracted wires:

================================  =======================  =======================
Path                              E33 (1.1)                X4 (1.2)
================================  =======================  =======================
Worst setup of the engine         +59.5 ps                 +35.6 ps
Intake path                       +90.5 ps                 +35.6 ps
                                  (to ``in_flight[9]``)    (to ``in_flight[9]``)
Worst hold, slow and fast         +3.8, +3.1 ps            +3.8, +3.1 ps
Flat setup and hold, every        +17.6, +3.1 ps           +17.6, +3.1 ps
corner and mode
================================  =======================  =======================

The intake path is now the engine's worst path. It loses 54.9 ps: the NaN test meets the
compare's result two levels before ``rejected`` (``remap14079``, NOR2x2), and setup repair,
which may change only the ECO's cells, split the load of the compare's output with a
buffer (``rebuffer14078``, BUFx3), since it could not size the start cells that drive it.
The lines of X4's path at the change::

   26.4  963.9 v _40998_/Y (AO21x2_ASAP7_75t_SL)
   39.9 1003.8 v _56309_/Y (OR2x2_ASAP7_75t_R)
   18.0 1021.7 ^ remap11906/Y (INVx1_ASAP7_75t_R)
   22.0 1043.7 ^ rebuffer14078/Y (BUFx3_ASAP7_75t_SL)
   15.4 1059.2 v remap14079/Y (NOR2x2_ASAP7_75t_SL)
   20.7 1079.9 ^ _56322_/Y (NAND2x1_ASAP7_75t_SL)

The flat worst paths of the assembled engine lie elsewhere and did not move
(``make flat-timing`` on X4 with four lanes of L21).

The ECO took 6.0 minutes from the start check to the engine's views (X4, 4 threads, with
the patched synthesis, scan map and target, which take under half a minute, already
built), against 9 minutes for the whole engine to GDS in release 1.1's clean build
(``release.rst``).

The benches across the change
-----------------------------

The locked bench of release 1.1 on the patched RTL (simulator runs in a scratch copy): all
twelve runs fail, each on lines that the change moves and on no other. Every run fails on
the identifier::

   ERROR [cycle 73] ID (000) reads 52524502, expected 52524501

``ahb`` also fails on the identifier read after a write, ``ahb_core_resets`` on the
identifier read after each core reset (it stops at 10 errors), and ``resets`` five times
on ``STATUS (018) reads 00000008, expected 00000000``, since the NaN that it sends as the
first candidate after a reset now sets ``cand_nan``. Apart from those lines, 11 of the logs
equal those of release 1.1 line for line. With only the identifier changed in a scratch
copy of the RTL, 11 runs pass and ``resets`` fails on those five lines alone.

The patched bench on release 1.1's RTL: all twelve runs fail on the identifier. Five runs
fail on it alone (``slot_reuse``, ``loads``, ``ties``, ``full_lanes``, ``queue_order``);
the others also fail where a NaN of sign 1 got a read, where COUNT_REJECTED lacks the NaN
candidates, where STATUS lacks bit 3, and in ``backpressure`` where ten NaN candidates are
not all taken in 400 cycles with the read requests held.

The patched bench passes on the patched RTL in the simulator (``make eco-bench``, 12 of
12) and in sign-off's bench, gate simulation and coverage checks of ``engine_eco``. The
status register's unit test passes on the patched RTL and fails on a copy in which a clear
wins over a set, where the RTL's assertion on the status register fires::

   %Error: engine_registers.sv:141: Assertion failed in
   status_register_tb.dut.gen_status_check[3]: 'assert' failed.
   status register unit, bad copy: PASS (the unit bench failed it)

What was not run on X4 before its sign-off run: DRC and LVS, which only the sign-off run
makes.

Mutants of the changed modules
------------------------------

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic. Its
draw in S-X2 put 7 in the three modules that the patch changes (``engine``,
``engine_intake``, ``engine_registers``), and the patched bench caught all 7. For more of
them, the check was run again on the release build with other draws, ``signoff run
signoff/engine_eco.toml --only mutants --seed N`` for N = 1 to 4 (``--seed`` is the
command's draw for a review; these runs are not sign-off runs and judge nothing else):

==========  ===========  ========  ==========  =================================  ===========================
Draw        In changed   Caught    Proved      Survived                           Better test
            modules                equivalent
==========  ===========  ========  ==========  =================================  ===========================
S-X2        7            7         0           none
seed 1      5            4         1 (27)      none
seed 2      7            5         0           103: ``engine_registers.sv:182``,  register file unit test,
                                               bit 9 of COUNT_QUERIES's sum       bad copy ``bad-count``
                                               stuck at 0
                                               109: ``engine_registers.sv:98``,   register file unit test,
                                               ``performed`` inverted in          bad copy ``bad-arm``
                                               ``performed | armed``
seed 3      6            4         1 (28)      2: ``engine_intake.sv:230``, one   intake unit test, bad
                                               place of the lane round robin      copies 0 to 3
                                               stuck at 0
seed 4      7            7         0           none
==========  ===========  ========  ==========  =================================  ===========================

The two mutants that sign-off gave as equivalent (seed 1's 27 and seed 3's 28) hold one
bit of ``query_live`` at 1 where ``engine.sv`` line 287 reads it for the threshold table's
queue; the check's own proof that no output uses the difference passed for each (its
log: property proved).

None of the three survivors touches the logic that the ECO changed, and none can be seen
by the patched bench, whose runs hand off fewer than 512 queries, hold no AHB request over
a core reset and never fill the lanes' metadata slots in a known way. Each now has a
better test in the patch, in a unit bench that drives the module alone:

* ``make status-unit``: the register file's unit bench now also counts each of the six
  event counters through 0x3FF, 0x400, 0x7FF, 0x800, 0xFFF and 0x1000, and holds a
  request high over a core reset, which the specification (AHB transfers across a reset)
  says the core ignores until it has seen it low. ``make status-unit-bad`` builds the
  bad copies ``bad-count`` (the query count's sum loses bit 9, as mutant 103) and
  ``bad-arm`` (``performed`` inverted, as mutant 109); the unit bench fails each, on six
  COUNT_QUERIES reads and on the held request's acknowledge.
* ``make intake-unit``: a unit bench of the intake feeds it candidates that are never
  rejected, frees metadata slots itself, and checks the lane and slot of each of 900
  reads against the specification's rule (Reads and refinement: round robin over the
  lanes with a free slot, a lane's slots in order). All four counts of full lanes passed
  over occur (462, 174, 147 and 117 reads with 0, 1, 2 and 3). ``make intake-unit-bad``
  builds four copies that each never take one place of the round robin, and the unit
  bench fails all four.

The mutants themselves are netlist mutants of the whole engine, so they were not run in
the unit benches; the bad copies make the same changes in the RTL. Sign-off's mutants
check runs only the patched engine bench, so the three would still be listed as
survivors in those draws.

The same draws left survivors in modules that release 1.2 does not change, which the
locked bench of release 1.1 covers: seed 1's 5, 21 and 22 (lane, ``rre_fp32_add``,
``rre_pkg``, ``lane_scale_multiply``) and 108 (``engine_queue_entry``); seed 2's 9
(``lane_accumulate``), 92 (``engine_key_compare``) and 107 (``engine_query_load``); seed
3's 1 and 5 (lane) and 24 (``engine_skid_buffer``); seed 4's 9 (lane), 90
(``engine_queue_entry``), 91 (``lane_return_fifo``) and 108 (``engine_threshold_table``).
They have no better test yet and are an open item (``tb/pending``). In seeds 1 and 3, as
in S-X2, the check's equivalence attempt on the survivors was stopped for memory.

Sign-off of X4
--------------

``signoff run signoff/engine_eco.toml`` judged X4 with the lanes of L21 twice: S-X1
(``--record``, working folder) and S-X2 (``--release``, on a clean checkout of commit
19f9b6e, where ``make eco`` rebuilt X4 byte for byte). Both give SIGNOFF PASS with 31
checks passed, ``drc`` and ``lvs`` among them; ``frozen`` and ``goals`` pass with the
figures of the table above, and sign-off's worst setup slack is +39.9 ps (the router's
+35.6 ps above). ``runs/release.rst`` gives S-X2's figures, what it did not judge, and the
durations.
