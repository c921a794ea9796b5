Release runs
============

Release 1.3: S-L18, S-L19, S-L20, S-E15, S-L21 and S-E16
--------------------------------------------------------

Release 1.3 is rebuilt from the RTL with spare cells (lane L24, engine E36,
``runs/spares_1_3.rst``). The record runs were made in the working folder:
S-L18 (``make signoff-lane SIGNOFF_FLAGS=--record``) passed. S-L19 is the lane's run that
``make signoff-engine`` started again, since the engine's target names the lane's run as a
prerequisite; it was stopped after 2 seconds, which left the lane's report folder empty,
so the engine's ``levels`` check would have found no lane verdict. S-L20 and S-E15 then
ran in one ``make signoff-engine SIGNOFF_FLAGS=--record THREADS=14`` call (50 minutes for
both), and both passed; S-L20 also compares the new spare map (``rebuilt``, 5 items).
They renewed ``runs/signoff.csv`` (commit e3108e5).

The release runs were made on a clean checkout of commit d0c407d in ``/var/cache``, with an
empty build folder and an empty home folder, by these steps in order:

#. ``make gds THREADS=14`` built both levels to GDS in 6.4 minutes. The final DEFs equal
   those of L24 and E36 byte for byte (SHA-256 ``1d4a01ba...`` and ``f879c010...``).
#. ``make handoff THREADS=14`` passed its 35 checks, and every file that ``handoff/``
   holds equals the one just built.
#. ``make signoff SIGNOFF_FLAGS=--release THREADS=14``: S-L21 (lane) and S-E16 (engine),
   then the project's own checks on the same layouts.
#. The bad inputs of the own checks, the unit tests with their bad copies, the testbench,
   the generated test inputs, the lane's equivalence proof and the early runs.

Both release runs give SIGNOFF PASS: S-L21 passes 29 checks and S-E16 30, with ``lock``
not applicable on a checkout outside the project's folder (``signoff lock`` passes in the
working folder), ``frozen`` (nothing frozen), ``antenna`` (the kit has no rules) and
``faults`` (none listed) not applicable, and ``levels`` not applicable at the lane. Their
``record`` checks pass (17 and 18 items), so every main figure lies within 2% of S-L20 and
S-E15, and ``rebuilt`` compares 5 and 7 committed files, the spare maps among them::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: lock, frozen, antenna, faults

=====================================  ===============  ===============
Figure                                 Lane (S-L21)     Engine (S-E16)
=====================================  ===============  ===============
Setup slack, worst corner and mode     +24.5 ps         +71.4 ps
Hold slack, worst corner and mode      +2.9 ps          +3.1 ps
Placed cells, spares included          21,688           46,407
Spare cells                            336              532
Power (estimate)                       53.5 mW          236.2 mW with lanes
IR drop, worst rail                    0.74%            1.76%
Mutants caught (all, control)          29 of 30,        29 of 30,
                                       18 of 20         18 of 20
=====================================  ===============  ===============

The own checks that ``make signoff`` runs after the two runs passed on the same layouts:
flat timing (+21.4 ps setup, +3.1 ps hold, every lane pin-group share within its budget),
the lane boundary at three corners, the floorplan, scan and spare checks of the placed and
final layouts (46 and 40 items), the SLVT and IR totals, the intake path (+91.9 ps), the
scan shift through all 54 chains, the hold census and the four-state check with its bad
input. The mutants that the two runs leave alive are those of S-L20 and S-E15 (lane 13,
93, 102; engine 12, 90, 108), each with its fate in ``runs/mutants.rst``.

=========================================================  ==================
Step                                                       Minutes
=========================================================  ==================
Both levels to GDS, lane views                             6.4
Hand-off                                                   1.0
S-L21, S-E16 and the own checks (``--release``, 14 cores)  40.4
Bad inputs of the own checks                               1.0
Unit tests, testbench, cases, equivalence, early runs      6.8
Whole build and runs                                       55.5
=========================================================  ==================

A local CI run (``.ci/run`` on another clean checkout of commit 7dae53b, empty home folder)
passed its 23 steps in 19 minutes, beside the last ten minutes of the release build.

What was not run on the release build: the review draws of the mutants check
(``--seed`` 1 to 4), which ran in the working folder on the same RTL and testbench
(``runs/mutants.rst``), and ``make census``.

Release 1.2: S-L14, S-X1, S-L15, S-L16, S-E13, S-X2, S-L17, S-E14, S-X3 and S-X4
---------------------------------------------------------------------------------

Release 1.2 keeps release 1.1's lane (L21) and base engine (E33) and adds the ECO's engine
(X4, ``runs/eco_1_2.rst``). The record runs were made in the working folder on X4 with the
lanes of L21: S-L14 (``signoff run signoff/lane.toml --record``) passed with every figure
of S-L12 again, and S-X1 (``signoff run signoff/engine_eco.toml --record``) passed and
added the ``engine_eco`` rows to ``runs/signoff.csv`` (commit 19f9b6e). The base engine's
record rows are S-E11's, renewed in power after S-L12, as release 1.1 left them.

The release runs were made on a clean checkout of commit 19f9b6e on a new machine, in
``/var/cache`` with an empty build folder and an empty home folder, by these steps in
order:

#. ``make gds THREADS=14`` built the lane and the base engine to GDS. The base engine's
   final DEF has release 1.1's SHA-256 (``eco/start.sha256``), so the ECO's start check
   passed.
#. ``make eco THREADS=14`` built the ECO; its final DEF equals X4's byte for byte
   (SHA-256 ``95fc0b70...``).
#. ``make signoff-lane SIGNOFF_FLAGS=--release THREADS=10``: S-L15.
#. ``make -j2 signoff-engine signoff-eco SIGNOFF_FLAGS=--release THREADS=7``: since both
   targets name the lane's run as a prerequisite, this call ran the lane's run again
   first (S-L16, at 7 cores), and then S-E13 (base engine) and S-X2 (ECO's engine) side by
   side. ``make signoff`` makes the same runs in one call and runs the lane once.
#. The project's own checks (``make flat-timing lane-boundary check-floorplan
   check-floorplan-eco check-totals scan-shift hold-census four-state``), then ``make
   handoff``, ``make eco-start-bad eco-report`` and ``make eco-bench``.

The commits after 19f9b6e change documents, the run table and a picture, which no build or
sign-off run reads; they add unit benches of the register file and of the intake to the
bench patch (``runs/eco_1_2.rst``, Mutants of the changed modules), which the patched copy
then holds but no sign-off run reads, and the project's own row ``mutants_review_draws``
to ``tb/pending``, which judges nothing; and they change the four-state check: the patched engine's run had printed
``ERROR [cycle 73] ID reads 52524502`` against the locked bench package's identifier and
still passed, since that bench's verdict counts only unknown control outputs. The check
now takes the patched bench package and fails on any error line (``make four-state``,
``make four-state-bad``, commits cdf5535 and 301768a). Run again on the release build, it
passed, and its bad input, the locked bench package, failed on that line. The unit
benches and their bad copies were run on the release build too, and passed (``make
status-unit status-unit-bad intake-unit intake-unit-bad``), and ``make eco`` there rebuilt
nothing after the patch changed.

A local CI run (``.ci/run`` on another clean checkout of 19f9b6e, empty home folder,
``THREADS=4``) shared the machine during the first half hour and passed in 22 minutes;
one on commit 301768a passed in 20 minutes, with two ``--only mutants`` runs beside it
for its first ten minutes, and one on commit 9d20e87, which adds the unit benches, passed
in 17 minutes.

Durations on this machine (15 cores), from the log of those steps:

=========================================================  ==================
Step                                                       Minutes
=========================================================  ==================
Lane and base engine to GDS, lane views                    10
ECO, from the start check to the views                     3.7
S-L15 (``--release``, 10 cores)                            17
S-L16 (``--release``, 7 cores)                             23
S-E13 and S-X2 side by side (``--release``, 7 cores each)  66
Own checks                                                 5
``make handoff`` after them                                0.4 (25 s)
Whole build and runs                                       130
=========================================================  ==================

Figures of 1.2
~~~~~~~~~~~~~~

All four release runs give SIGNOFF PASS. S-L15 and S-L16 pass 29 checks each (lock,
frozen, antenna, levels and faults not applicable) with the figures of S-L13; S-E13
passes 29 (lock, frozen, antenna, rebuilt and faults not applicable; its hand-off views
moved to the ECO's configuration) with the figures of S-E12; S-X2 passes 31 (lock,
antenna and faults not applicable). Each ``record`` check found the figures of
``runs/signoff.csv``, and S-X2's are S-X1's.

=====================================  ===============  ===============  ===============
Figure                                 Lane (S-L15)     Engine 1.1       ECO engine
                                                        (S-E13)          (S-X2)
=====================================  ===============  ===============  ===============
Setup slack, worst corner and mode     +26.5 ps         +60.5 ps         +39.9 ps
Hold slack, worst corner and mode      +0.7 ps          +3.1 ps          +3.1 ps
Outline (die area)                     20,547 um2       106,622 um2      106,622 um2
Placed cells                           21,268           45,817           45,887
Placed cell area                       3,129 um2        7,832 um2        7,838 um2
Synthesized cells                      18,498           37,100           37,235
Clock latency and skew (own regs.)     218.6 ps, 31 ps  420.1 ps, 26 ps  420.1 ps, 26 ps
Power (workload, SRAM estimates)       53.3 mW          235.9 mW         235.9 mW
                                                        (lanes incl.)    (lanes incl.)
Static IR drop, worst rail             0.74%            1.76%            1.76%
Bench throughput (``workload``)        848 M/s          848 M/s          848 M/s
Mutants caught, all and control        29/30, 18/20     29/30, 18/20     29/30, 18/20
DRC violations (deck on sampled        0 (42 of 208)    0 (216 of        0 (216 of
windows)                                                1,080)           1,080)
=====================================  ===============  ===============  ===============

S-X2's ``[frozen]`` check passed all seven items against release 1.1's final DEF (ports,
pins, pin order, outline, placement with the one listed removal ``_56310_``, clock tree,
and no unused ``except`` entry), and its goals: cells added 71 (at most 90), cells
removed 1 (at most 11), nets rerouted 184 (at most 330), throughput 848 M/s (at least
840), die area 106,622 um2 (at most 108,000). Its bench, gate simulation (synthesized and
final netlist, three random starts and all ones) and coverage (785 of 785 lines, 338 of
338 branches) ran the patched bench. Of its 50 mutants, the 7 drawn in the modules that
the patch changes (``engine_intake``, ``engine_registers``, ``engine``) were all caught. The three survivors lie in the unchanged lane: mutants 12 and 90
(``lane_beat_control.sv`` lines 81 and 141) and 108 (``lane_finish.sv`` line 114), the
same changes as S-E13's 12, 90 and 107 and as the mutants of those numbers that
``runs/mutants.rst`` argues unobservable from the RTL.

The project's own checks on the same layouts: flat timing met every corner and mode
(setup +17.6 ps at the slow corner, hold +3.1 ps at the fast one), with every lane
pin-group share within its budget; the lane-boundary check passed at the three corners;
the floorplan checks passed (31 items in the lane, 24 in the ECO's engine); the SLVT share
is 10.0% in the lane and 6.8% in the ECO's engine; the IR-drop sums are VDD 0.66% + 1.76%
= 2.42% and VSS 0.74% + 1.24% = 1.97%, against 3%; the scan shift simulation passed every
chain (54 items, the longest chain 675 flops); the hold census counts 499 hold cells in the
lane and 2,347 in the ECO's engine; and the four-state check passed (715 cycles, none with
an unknown control output). ``make handoff`` passed its checks, its manifest names commit
19f9b6e and both PASS verdicts (``engine_eco`` for the engine), and each of the ten files
in ``handoff/`` equals the one it built, byte for byte. ``make eco-start-bad`` failed the
start check on a DEF with one cell moved, as it should, and ``make eco-bench`` passed 12
of 12 runs.

What was not judged in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``lock`` check had nothing to compare in the clean checkout, which has no copy of the
specification's lock beside it; ``signoff lock`` in the working folder gives the verdict
recorded in the README. The DRC decks ran on sampled windows, and markers of rules that
stock blocks break too are not judged: 231,300 in 13 rules in S-E13 and 230,602 in 14 in
S-X2. The fourteenth rule, LIG.LISD.S.7, has 4 markers in S-X2, all inside the ECO's tie
cell ``eco14010`` (TIEHIx1_ASAP7_75t_L at 181.224, 82.62 um), which ties input C of the
rewired start cell ``_53183_`` (AND4x1) high. The lane's 238 markers of that rule all lie
inside its tie cells too (read from its run's marker list and DEF), and release 1.1's
engine has no tie cell. In both engine runs the mutants
check's equivalence attempt on the survivors did not run: the prover was stopped by the
machine for memory (``yosys exited with -9``), with the two runs side by side on 47 GB, so
the three survivors stand as survivors, none proved equivalent, and the argument of
``runs/mutants.rst`` stands without a proof. Four further draws of the mutants check on
the same build (``--seed`` 1 to 4, for a review) and the tests that they led to are in
``runs/eco_1_2.rst``.

Second release build, commit afdc77f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commits after 19f9b6e changed the four-state check, the bench patch's unit benches
and ``tb/pending``, so the release runs were made again on a second clean checkout, of
commit afdc77f, with empty build and home folders, on the same machine. After it, the
commits change documents and rename the four-state check's cache variable
(``FOUR_STATE_CACHE``, commits 3fdc7c5 and 9117952), which no sign-off run reads; ``make
four-state four-state-bad`` passed again with the rename on this build. The steps:

#. ``make gds eco THREADS=14``, 10 minutes: both final engine DEFs have the SHA-256 of
   E33 (the start check passed) and of X4 again.
#. S-L17, ``make signoff-lane SIGNOFF_FLAGS=--release THREADS=14``, 10 minutes: SIGNOFF
   PASS, 29 checks passed, the figures of S-L15.
#. S-E14 and S-X3 side by side, started with the commands of ``make signoff-engine`` and
   ``make signoff-eco`` (``signoff run ... --release -j 7``) but outside make, 59
   minutes. S-E14 gives SIGNOFF PASS, 29 checks passed, with the figures of S-E13.
   S-X3 gives SIGNOFF FAIL: its ``rebuilt`` check found no ``build/handoff/engine.lef``,
   since the hand-off views that ``make signoff-eco`` builds before its run had not been
   built. Its other 30 checks passed, ``frozen``, ``goals`` and ``record`` among them,
   with the figures of S-X2 (setup +39.9 ps, hold +3.1 ps, 235.9 mW, 71 cells added, 1
   removed, 184 nets rerouted). The step's failure also stopped the script before the own
   checks.
#. The hand-off views were then built in the same folder (each equals the one in
   ``handoff/``, byte for byte), and the ECO's run was started again alone, ``signoff run
   signoff/engine_eco.toml -j 14 --release``, as S-X4. S-X4 gives SIGNOFF PASS, 31 checks passed, with the
   figures of S-X2 and S-X3, in 24 minutes. Run alone, its mutants check's equivalence
   attempt on the survivors ran, and found none of the three (the same lane mutants as in
   S-X2) equivalent. The own checks were not run on this build;
   they ran on the first one, whose final DEFs are the same byte for byte.

Release 1.1: S-L12, S-E11, S-L13 and S-E12
------------------------------------------

Both levels were built in the working folder and judged there by the whole runs with
``--record``: S-L12 on the lane of L21 passed, and S-E11 on the engine of E33 passed every
check but ``levels``. The lane's GDS had been streamed again since S-L12 judged it (its
layout, DEF and views are byte for byte the same), so no lane run had judged that file,
and without it the engine's power counted the spine alone (22.7 mW) and its drop that
spine alone. ``signoff run signoff/engine.toml --record --only power``, run after the
lane's run, renewed the engine's power in ``runs/signoff.csv`` with its lanes (235.9 mW).

A first clean checkout of the release commit, built from nothing with ``make gds
lane-views handoff THREADS=4``, gave both final DEFs and the hand-off files byte for byte
as the working folder's, and a first S-L13 on it passed. The machine was replaced before
S-E12 had ended, and that build and its reports were lost; no figure here comes from
them.

The release runs were then made again on a second clean checkout of commit 41e25e7, in
``/var/cache`` with an empty build folder: ``make signoff THREADS=14
SIGNOFF_FLAGS=--release`` built both levels to GDS, ran S-L13 and S-E12, and then the
project's own checks on the same layouts; ``make handoff`` followed. Its lane views equal
the committed ones in ``handoff/`` byte for byte (sign-off's ``rebuilt`` check passed at
both levels), its lane DEF equals that of a CI run built beside it from the same commit,
and both runs' ``record`` check found every figure of ``runs/signoff.csv`` again, to the
last digit printed.

Durations of that build on this machine (15 cores), from the file times and logs; a
local CI run (33 minutes) shared the machine during the first half hour:

=========================================================  ==================
Step                                                       Minutes
=========================================================  ==================
Lane to GDS                                                5
Lane views and S-L13 (``--release``, 14 cores)             25
Engine to GDS                                              9
S-E12 (``--release``, 14 cores)                            67
Own checks (flat, boundary, floorplan, totals, scan         8
shift, hold census)
Whole ``make signoff`` with ``--release``                  115
``make handoff`` after it                                  0.9 (52 s)
=========================================================  ==================

Figures of 1.1
~~~~~~~~~~~~~~

Both release runs give SIGNOFF PASS: S-L13 with 29 checks passed (lock, frozen, antenna,
levels and faults not applicable), S-E12 with 30 (lock, frozen, antenna and faults not
applicable; ``levels`` found S-L13's report a PASS). S-L12 gave the same lane figures, and
S-E11 the same engine figures, power apart as said above. The ``lock`` check had nothing
to compare in the clean checkout, which has no copy of the specification's lock beside
it; ``signoff lock`` in the working folder, on the final 1.1 documents, gives LOCK PASS
(none of the 43 locked files missing or changed, every ``tb/pending`` row allowed).

Excerpt of the two runs' output (selected lines, in the order printed)::

   signoff run signoff/lane.toml -j 14 -D build=build --release
   PASS  slack        36 of 36 items passed, 190 s
   PASS  power        3 of 3 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   signoff run signoff/engine.toml -j 14 -D build=build --release
   PASS  rtl          6 of 6 items passed, 888 s
   PASS  slack        36 of 36 items passed, 889 s
   PASS  power        4 of 4 items passed, 1181 s
   PASS  ir           2 of 2 items passed, 1571 s
   PASS  drc          3 of 3 items passed, 3316 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: lock, frozen, antenna, faults

=====================================  ===============  ===============
Figure                                 Lane (S-L13)     Engine (S-E12)
=====================================  ===============  ===============
Setup slack, worst corner and mode     +26.5 ps         +60.5 ps
Hold slack, worst corner and mode      +0.7 ps          +3.1 ps
Outline (die area)                     20,547 um2       106,622 um2
Placed cells                           21,268           45,817
Placed cell area                       3,129 um2        7,832 um2
Clock latency and skew (own regs.)     218.6 ps, 31 ps  420.1 ps, 26 ps
Power (workload, SRAM estimates)       53.3 mW          235.9 mW, lanes included
Static IR drop, worst rail             0.74%            1.76%
DRC violations (deck on sampled        0 (42 of 208)    0 (216 of 1,080)
windows)
=====================================  ===============  ===============

The project's own checks in the same ``make signoff``: flat timing met every corner and
mode (setup +17.6 ps at the slow corner, hold +3.1 ps at the fast one) and every lane
pin-group share stayed within its budget; the lane-boundary check passed at the three
corners (skew -21.9 to +24.7 ps, insertion within 15.5 ps of the view); the floorplan
check passed (31 items in the lane, 24 in the engine); the SLVT share is 10.0% in the
lane and 6.8% in the engine, against 28%; the IR-drop sums are VDD 0.66% + 1.76% = 2.42%
and VSS 0.74% + 1.24% = 1.97%, against 3%; the scan shift simulation passed every chain
(54 items); and the hold census counts 499 hold cells in the lane and 2,347 in the
engine. ``make handoff`` passed its 35 checks, and its manifest names commit 41e25e7 and
both PASS verdicts.

``make census`` then ran on the same build in two minutes. Its first try stopped, since
the threshold census looked for an SDC of the clock-tree sub-stage (``4_1_cts.sdc``),
which the working folder held and a clean build does not write; it now takes the step's own
(``4_cts.sdc``). Its power sums equal both runs' figures, and its threshold counts those
of the census in ``recovery_1_1.rst`` (lane 10.0%, engine 6.8% SLVT on the final layouts).

Release 1.0: S-L9, S-E8, S-L10 and S-E9
---------------------------------------

All four runs judged one build, made from a clean checkout of commit 1004944 in a
folder of its own with an empty home folder: ``make signoff`` built the lane, ``make
handoff`` the engine, both views and the hand-off. Commit 618ad3b, the release commit,
differs from 1004944 only in the recorded figures (``runs/signoff.csv``), documents, the
open items' wording and one comment in a hand-off script, so the build stood as it was.
The final DEF of both levels is byte for byte that of runs L14 and E23, which were built
separately.

S-L9 and S-E8 are the whole runs with ``--record``, made before the release because a
release run compares its figures with the record. S-L10 and S-E9 are ``make signoff
THREADS=14 SIGNOFF_FLAGS=--release`` on the release commit, followed by ``make handoff``.

Durations on this machine (15 cores), from the logs:

=========================================================  ==================
Step                                                       Minutes
=========================================================  ==================
Both levels to GDS, views and hand-off                     12
S-L9 and S-E8 (``--record``, 14 cores)                     54
``make signoff`` with ``--release``: S-L10, S-E9, own      59
checks
``make handoff`` after it                                  0.4 (24 s)
=========================================================  ==================

Figures of 1.0
~~~~~~~~~~~~~~

Both release runs give SIGNOFF PASS: S-L10 with 29 checks passed (lock, frozen, antenna,
levels and faults not applicable), S-E9 with 30 (lock, frozen, antenna and faults not
applicable). S-L9 and S-E8 gave the same figures.

=====================================  ===============  ===============
Figure                                 Lane (S-L10)     Engine (S-E9)
=====================================  ===============  ===============
Setup slack, worst corner and mode     +29.7 ps         +51.9 ps
Hold slack, worst corner and mode      +1.9 ps          +1.4 ps
Outline (die area)                     20,547 um2       106,622 um2
Placed cells                           21,385           49,968
Placed cell area                       3,164 um2        8,149 um2
Clock latency and skew (own regs.)     282 ps, 47 ps    494 ps, 20 ps
Power (workload, SRAM estimates)       54.3 mW          241.3 mW, lanes included
Static IR drop, worst rail             0.74%            1.80%
DRC violations                         0                0
=====================================  ===============  ===============

The project's own checks in the same ``make signoff``: flat timing met every corner and
mode (setup +17.9 ps at the slow corner, hold +1.5 ps at the fast one) and every lane
pin-group share stayed within its budget; the lane-boundary check passed at the three
corners (skew -34.3 to +23.7 ps, insertion within 14.9 ps of the view); the floorplan
check passed; the SLVT share is 27.4% in the lane and 3.5% in the engine, against 28%;
the IR-drop sums are VDD 0.66% + 1.80% = 2.46% and VSS 0.74% + 1.26% = 2.00%, against 3%;
the scan shift simulation passed every chain; and the hold census counts 481 hold cells
in the lane and 2,991 in the engine. ``make handoff`` passed its 35 checks, and its
manifest names commit 618ad3b and both PASS verdicts.

The lane's SLVT share rose from 10.9% in S-L8 to 27.4%: synthesis gave 2,212 SLVT cells
of 18,525, as before, and layout repair swapped about 3,600 more. The cause was not traced
in this work, and the share stands 0.6 points under the limit.

What was not judged in 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock check had nothing to compare in the release folder, which holds only the
project; CI runs it in the project's own folder. The DRC decks ran on sampled windows:
42 of the lane's 208 and 216 of the engine's 1,080 (``--seed`` draws others), and the
markers of rules that stock blocks break too are not judged (25,023 in 9 rules in the
lane, 229,832 in 12 rules in the engine). The engine's run lists the six surviving
mutants of ``runs/mutants.rst`` as notes.

Release 1.4: release runs in progress
-------------------------------------

A release run on a clean checkout of commit 3897b9e (in the folder where the sign-off
command finds the lock, with empty build and home folders) built both levels and release
1.4's change to GDS in 8.9 minutes, with final DEFs equal byte for byte to L24, E36 and M5
(SHA-256 ``1d4a01ba...``, ``f879c010...`` and ``273de393...``), and ``make handoff``
passed. ``signoff lock`` gave LOCK PASS (0 of 33 locked files missing or changed). In
``make signoff SIGNOFF_FLAGS=--release THREADS=14``, S-L23 (lane) gave SIGNOFF PASS with 30
checks passed, ``lock`` among them, and S-E18 (the base engine) SIGNOFF PASS with 31.
S-X7, the run of release 1.4's engine, gave SIGNOFF PASS with 32 checks passed (``frozen``
and ``goals`` among them; ``antenna`` and ``faults`` not applicable). The own checks that
``make signoff`` runs after the three runs, the bad inputs, the unit tests and the mask
comparison of that build had not ended when the session's time ran out, so their results
on this build are not recorded, and release 1.4 was not cut. The next build lays the
engine out again from RTL with the same change and the repairs of ``runs/repairs.rst``.
