Release runs
============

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
