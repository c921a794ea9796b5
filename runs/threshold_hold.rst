Threshold hold across a cut write, run E39
==========================================

This run lays the engine out again from RTL after a change to the threshold table in
``eco/repairs_rtl.patch``, with a new testbench case in ``eco/repairs_bench.patch``. The
lane is not patched and stays L24. Flat timing is ``make flat-timing`` with four lanes of
L24.

The fault
---------

The repair of E38 held a candidate that would open a query on slot s while the sums
settled from a THRESHOLD[s] write, but it kept only the last write's slot: every THRESHOLD
or MARGIN write overwrote it. Normally no write is performed while another settles,
because the write's response waits for the 18 settling cycles. A fabric reset that cuts
the response breaks that: the ``hclk`` side raises the next request after it has seen the
acknowledge low for 4 ``hclk`` cycles, and at an ``hclk`` period equal to ``clk``'s the core
performs that write inside the first one's settling time. A MARGIN write then cleared the
hold of slot 4 and a THRESHOLD[5] write moved it away, while slot 4's sum still held the
old value.

The new phase ``threshold_write_cut`` of the ``thresholds`` run writes THRESHOLD[4] from
50.0 to 61.0, cuts the write with a one-cycle fabric reset 2 to 8 ``hclk`` cycles after its
address phase, starts a write of MARGIN (its old value) or of THRESHOLD[5] in the first
cycle after the release, and offers a query of 20, 45 (refined 55), 52, 55, 58 and 60 on
slot 4, 0 to 24 ``clk`` cycles after the release, with ``hclk`` at 943 ps: 350 trials. Every
trial must send the words of one value, all six for 61.0 or {20} for 50.0. On the engine
of E38 the run stops at its error limit in the first trials::

   ERROR [cycle 11255] trial 0 (MARGIN second, fabric reset 2 hclk cycles after the
   address phase, candidates 0 clk cycles after the release): the intake took 42480000
   with 2 of 6 candidates read, but the words 20.0 55.0 are not those of one value for
   the intake and the lanes, first candidate taken 1 and second response 30 clk cycles
   after the release

With the error limit lifted in a copy of the bench that was not kept, 89 of the 350 trials
sent {20, 55}, with some at every reset point of both second writes. At an ``hclk`` of
2.5 ns the same copy failed 4 trials, all with the reset 2 cycles after the address phase.

The threshold table now keeps one flag for each slot, set by a THRESHOLD write to that
slot and cleared only in a cycle in which no sum settles. A candidate that would open a
query on a flagged slot waits at the intake. The wait therefore ends 18 cycles after the
last THRESHOLD or MARGIN write, and the specification, the interface and the integration
notes give that bound. On the changed RTL all 350 trials took 61.0 and sent all six words,
and all 12 runs passed (``tests/run_bench.sh``, the ``thresholds`` run in 1.7 s against 0.3 s
before). On the RTL of E38 the grown bench gave the other eleven runs, and the phases of
``thresholds`` before the new one, logs equal to those of the bench before the change.

Layout and sign-off
-------------------

E39 ran the engine's flow from synthesis on the same scripts as E38. Its global route ends
1,021 tracks over the router's adjusted capacity, with every such edge still holding free
tracks (0 edges short), and its detailed route with 0 violations.

=====================================  ===============  ===============
Figure                                 E38              E39
=====================================  ===============  ===============
Placed cells, engine                   48,524           47,680
Cells from synthesis and stitching     37,298           37,278
Spare cells, engine                    545 (38 groups)  543
Hold cells, engine                     3,854 (7.9%)     3,339 (7.0%)
Hold cells on south-edge inputs        2,263 on 1,234   2,104 on 1,280
Hold cells on scan paths               1,251            871
Mean ``clk`` arrival, slow             448.5 ps         411.2 ps
Intake path, slow (router's timer)     +96.2 ps         +78.2 ps
Flat setup, slow, functional           +21.4 ps         +21.4 ps
Flat hold, worst corner                +3.1 ps          +3.1 ps
Engine sign-off setup / hold           +64.6 / +3.1 ps  +50.0 / +3.0 ps
Power with lanes (estimate)            236.3 mW         236.8 mW
=====================================  ===============  ===============

The flat setup figure is again the lane's own worst path. The hold cells and placed cells
stay open items (``tb/pending``).

S-L25 (``make signoff-lane``) on L24 gave SIGNOFF PASS with 30 checks, the ``record`` check
comparing its figures with S-L24's. A lane run started after it, as a step of
``make signoff-engine``, was stopped at once, and since a run empties its folder it left
no lane run for the engine to read. S-E23 (``make -o signoff-lane signoff-engine
SIGNOFF_FLAGS=--record``) on E39 then failed two checks and passed the other 28::

   FAIL  rebuilt      2 of 7 items passed, 2 s
           fail handoff/engine_fast.lib: 1 entries differ from build/handoff/engine_fast.lib: (its groups)
           fail handoff/budgets.txt: differs from build/handoff/budgets.txt
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane: no run of its own has judged this GDS; see 'signoff help levels'

The committed hand-off files were still E38's (``make handoff-update`` copies them from
the build), and the lane had no run of its own. Its power figure (22.9 mW) leaves out the
lanes for the same reason, and its recorded figures were written again by S-E24. Its
timing figures stand for E39: setup +50.0 ps, hold +3.0 ps. Its mutants check caught 29 of
30 and 18 of 20 mutants, with survivors 12, 90 and 102, those of S-E22's draw. After
``make handoff-update``, S-L26 (``make signoff-lane``) gave SIGNOFF PASS with 30 checks, and
S-E24 (``make -o signoff-lane signoff-engine SIGNOFF_FLAGS=--record``) on E39 gave SIGNOFF
PASS with 30 checks (``frozen``, ``antenna``, ``faults`` not applicable, ``record``
rewritten): setup +50.0 ps, hold +3.0 ps, power 236.8 mW with the lanes (estimate), SLVT
6.1% of the engine's cells. Its mutants check caught 29 of 30 and 18 of 20 mutants and left
12, 90 and 102 alive, the draw of S-E22, whose fates stand in ``mutants.rst``. The engine
run took 75 minutes, against 43 for S-E22, because the gate-level simulation and the mutant
runs repeat the longer ``thresholds`` run.

The project's own checks on E39 with four lanes of L24 passed: flat timing at three
corners and two modes (setup +21.4 ps, hold +3.1 ps), the lane boundary at three corners
(skew -30.2 to +26.1 ps, insertion within 16.7 ps of the view), the floorplan, scan and
spare checks of both placed and final levels, the scan shift through every chain (longest
683 flops), the intake path, the hold census, the equivalence of the routed lane, and the
early sign-off at both levels. Each bad input failed its check: ``flat-timing-bad``
(both the slack and the budget branch), ``check-floorplan-bad``, ``scan-shift-bad`` and
``lane-boundary-bad``. After S-E24, ``make check-totals`` passed (SLVT 11.2% in the lane and
6.1% in the engine, IR drop 2.42% on VDD and 1.98% on VSS for both levels together) and
``check-totals-bad`` failed as it should. The four-state check and its bad input passed in
the local CI run on commit 895b977. ``make census`` stopped in its repair census of the lane,
because the hold census's line of placed cells has carried the spare count since release
1.3 and the census script does not read that form::

   Error: repair_census.tcl, 152 no placed cell line in build/lane/hold_census_slow.log

so the power, threshold, clock and repair census of E39 was not made. ``make handoff``
rebuilt the hand-off from this build, and its check passed 35 items. The local CI run on
commit 895b977 passed its 24 steps in 29 minutes 15 seconds beside S-E24.

Not checked
-----------

On the changed RTL every trial took the new value, so the case's branch in which the
query opens before the cut write is performed and takes 50.0 is never reached there. The
case runs one phase of ``hclk`` against ``clk`` at 943 ps, and it leaves out the AHB monitor's
limit of 20 wait states, which holds at the functional ``hclk`` of 2.5 ns only, because a
THRESHOLD write at 943 ps takes about 30 ``hclk`` cycles. That the cut write reads back as
61.0 rests on the slave's present timing, since the interface leaves free whether a cut
write reached the core. A MARGIN write of its old value is shown performed only by its
OKAY response. The length of the hold is still not measured by any case.
