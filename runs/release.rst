Release runs S-L9, S-E8, S-L10 and S-E9
=======================================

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

Figures
-------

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

What was not judged
-------------------

The lock check had nothing to compare in the release folder, which holds only the
project; CI runs it in the project's own folder. The DRC decks ran on sampled windows:
42 of the lane's 208 and 216 of the engine's 1,080 (``--seed`` draws others), and the
markers of rules that stock blocks break too are not judged (25,023 in 9 rules in the
lane, 229,832 in 12 rules in the engine). The engine's run lists the six surviving
mutants of ``runs/mutants.rst`` as notes.
