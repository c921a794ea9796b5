Engine repairs, runs E37 and E38
================================

These runs lay the engine out again from RTL with three repairs of its function, on top of
release 1.4's query-held change, which is synthesized with the rest instead of made in
metal. The RTL in ``rtl/`` is release 1.3's, and ``make eco-sources`` applies the patches in
``eco/`` to a copy (``query_held_*.patch``, then ``repairs_*.patch``). The lane is not
patched, and its rebuild from this commit is L24 byte for byte (SHA-256 of its final DEF
``1d4a01ba...``). Flat timing is ``make flat-timing``, which since this change fails on a
negative worst setup or hold slack at any corner and mode, with four lanes of L24.

.. image:: engine_units.png
   :width: 600
   :alt: The engine of E38 with the spine's cells coloured by unit

The faults
----------

Each fault has a case in the testbench that fails on the engine without the repairs and
passes with them (runs ``thresholds``, ``loads`` and ``slot_reuse``).

A query opened while its slot's THRESHOLD was written took the new programmed value as its
working threshold, while its working sum, and the intake's compare of its first
candidate, came from the slot's sum, which the one adder refreshes up to 17 cycles
later. With THRESHOLD[4] written from 50.0 to 61.0 and a query of 20, 45 (refined 55),
52, 55, 58 and 60 opened in that window, the engine sent {20, 55}: the last four were
rejected against 50 and the record of 45 survived against 61. The bench's first error on
the unrepaired engine::

   query 2 took THRESHOLD[4] 42480000 at the intake, but COUNT_REJECTED reads 12 and
   COUNT_DROPPED 2, expected 12 and 3

The threshold table now keeps the slot of a settling THRESHOLD write, and a candidate that
would open a query on that slot waits at the intake until the write's 18 settling cycles
have passed. The bench opens 25 queries across the write, 1 to 25 cycles after its address
phase: those opened 2 and 3 cycles after it took 50.0 throughout, every later one 61.0.

Loads left the port buffer in order, and a load to the slot of a live query held every
later load until that query's hand-off. A query left open for a change of tag then waited
for its end on a candidate that the sender sends only after the later loads::

   watchdog: 48 of 50 table rows still wait 3000 cycles after they were offered,
   query_ready 0: the load for slot 7 did not end query 0, open on it

Rows held for a live slot were written in the cycle after its hand-off, a cycle before a
query already waiting at the intake opened on the same slot, which was then refined with
one row of the new table and 24 of the old::

   3 rows for slot 8 taken before query 6 on it could be handed off

The query-load unit now orders each load against the waiting candidates by the edge at
which each was taken at its port: both port buffers show their second entry, and each
load entry counts the candidates taken before it that still wait. A load is held while a
query on its slot is live or an earlier candidate with its tag waits, a candidate that
would open a query waits while an earlier load for its slot is held, and a load for the
open query's slot ends that query in the first cycle in which no candidate with its tag
waits at the intake.

Runs
----

E37 took a first form of the last rule: the load ended the open query as soon as every
candidate taken before the load had been taken by the intake. Its layout closed (flat
+21.4 ps setup, +3.1 ps hold), and S-E19 on it passed every check but ``record``, which
compares a run's figures with the recorded ones and which only a ``--record`` run rewrites
(``excepted_endpoints: 2336, recorded as 2312``). The bench's case of a held third query
then failed on it: query 3's first two candidates waited in the port buffer when the new
rows for its slot were taken, so the load ended query 3 after them, and the rows and the
next candidates then took turns at the two ports. The engine sent the eight candidates as
four queries, refined with T, T with two rows of T', with four and with six, and
COUNT_QUERIES read 11 against 8. The rule was narrowed to the idle head: candidates of the
open query that keep coming continue it with the old rows. E38 is the layout of that RTL. Its global route ends 945 tracks over the router's adjusted
capacity, with every such edge still holding free tracks (0 edges short), and its detailed
route with 0 violations.

=====================================  ===============  ===============  ===============
Figure                                 E36 (release     E37              E38
                                       1.3, and M5)
=====================================  ===============  ===============  ===============
Placed cells, engine                   46,407           47,558           48,524
Cells from synthesis and stitching     37,066           37,432           37,298
Spare cells, engine                    532 (37 groups)  530              545 (38 groups)
Hold cells, engine                     2,329 (5.0%)     3,007 (6.3%)     3,854 (7.9%)
Hold cells on south-edge inputs        1,696 on 1,213   2,035 on 1,309   2,263 on 1,234
Hold cells on scan paths               n/a              794              1,251
Mean ``clk`` arrival, slow             424.7 ps         452.7 ps         448.5 ps
Intake path, slow (router's timer)     +91.9 ps         +81.9 ps         +96.2 ps
Flat setup, slow, functional           +21.4 ps         +21.4 ps         +21.4 ps
Flat hold, worst corner                +3.1 ps          +3.1 ps          +3.1 ps
Engine sign-off setup / hold           +71.4 / +3.1 ps  +71.5 / +3.1 ps  +64.6 / +3.1 ps
Power with lanes (estimate)            236.2 mW         236.5 mW         236.3 mW
=====================================  ===============  ===============  ===============

The flat setup figure is the lane's own worst path in every row. The engine's hold cells
rose by 1,525 from E36 to E38, 567 of them on south-edge inputs and most of the rest on
scan paths, whose chains are stitched by place after placement and so change with every
placement. Both counts stay open items (``tb/pending``). No hold or setup slack is
negative anywhere.

Sign-off and checks on E38
--------------------------

S-L24 (``make signoff-lane SIGNOFF_FLAGS=--record``) on L24 passed, 29 checks, and wrote no
new figure. S-E20 (``signoff run signoff/engine.toml --record``) on E38 failed ``bench``,
``gatesim``, ``coverage`` and ``mutants``, all on the ``thresholds`` run::

   ERROR [cycle 4327] query 0 word 0: got distance 41a00000 tag 4 index 35602425 last 0,
   expected 41a00000 4 35602425 1

The bench's memory model read ``tests/cases/records.hex`` by a fixed path, so under the
sign-off command, which runs from the checkout's root with ``+cases`` pointing at the patched
copy, it took the checkout's records while the rest of the stimulus came from the patched
copy. The new record of the threshold case (offset 10.0) was then missing, the record of
45.0 refined to 45.0 and survived, and the bench judged the query as split.
``tests/run_bench.sh`` runs from the patched copy's root and had not shown it. The memory
model now reads the records from the ``+cases`` folder too. Every layout figure of S-E20
(setup +64.6 ps, hold +3.1 ps, power 236.3 mW) stands for E38. S-E21, the same command
after the fix, gave SIGNOFF PASS with 30 checks. Its mutants check left two mutants alive
in the new count of the query-load unit (19: a pop at a count of 0 wraps the count to 3;
102: the count does not fall on a pop), and two cases were added to the bench for them
(phases ``load_before_candidates`` and ``load_behind_candidates``), each shown failing on a
copy with its mutant. S-E22, the same command on the grown bench, gave SIGNOFF PASS with
30 checks (``frozen``, ``antenna``, ``faults`` not applicable, ``record`` rewritten) and the
figures of S-E21. Its mutants check caught mutant 19 but not 102: the copy on which the
new case failed made the change at every place where the count falls, while the draw's
mutant sits at one of the three, on an entry that the case does not exercise. Mutant 102
is an open item (``tb/pending``). The other survivors, 12 and 90 in the lane's beat
control, are those of release 1.3's engine draw (``runs/mutants.rst``).

The project's own checks on E38 with four lanes of L24 passed: flat timing at three
corners and two modes, the lane boundary at three corners (skew -32.8 to +29.0 ps,
insertion within 16.7 ps of the view), the floorplan, scan and spare checks of both
placed and final levels (46 and 40 items), the scan shift through every chain (longest
683 flops), the intake path, the hold census, the equivalence of the routed lane, the
early sign-off at both levels, and the four-state check. Each bad input failed its
check: ``flat-timing-bad`` (setup -850.6 ps and hold -287.6 ps with uncertainties of 900
and 300 ps, and a returns share against an impossible budget), ``check-floorplan-bad``,
``scan-shift-bad``, ``lane-boundary-bad``, ``check-totals-bad``, ``status-unit-bad``,
``intake-unit-bad`` and ``four-state-bad``.

Not checked
-----------

The bench does not measure the length of the threshold hold, does not show that a
candidate continuing a live query passes it, and does not show that a MARGIN write holds
nothing. The moment at which a load ends an open query is not seen apart from the
query's words, because the case's five candidates were all taken 50 cycles before the
load. Where a query that pauses while its slot is loaded is split is left free by the
interface and is not tested.
