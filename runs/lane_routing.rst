Lane: clock tree, routing and sign-off
======================================

These runs took the lane from placement to routed GDS and through the sign-off command.
The figures are from the flow's reports and from the sign-off runs named in the table.

L2 routed with 7 router markers, where two memories stood 14 nm apart. The macro script
now leaves a 0.3 um gap between them.

The first sign-off run (S-L1) failed four checks. The equivalence and structure checks
failed because a tie net kept the name ``scan_out[0]``, which the scan script now
renames. The clock check failed on a leaf loaded by the memory clock pins to 108 ps of
slew; each memory clock pin now gets a buffer of its own on the nearest register leaf.
The drop was 1.19% against the lane's 1.0%.

L3 to L8 moved hold repair at global route to the missed ends only, which took the lane
from 883 to 145 hold buffers, and wrote the lane's views from extracted wires. Views
written without them came out 130 ps fast on the lane's outputs.

S-L3 measured 0.37% on VDD but 2.57% on VSS. The VSS drop came from the rails at the die
edge, which got no vias to the M5 straps; the rows now start one row in, and the M5
straps are 0.216 um wide at a 2.7 um pitch. S-L5 missed hold by 9.5 ps on
``meta_index[0]``; the lane's hold margin went from 8 to 15 ps.

=======  =========  ========  ========  =========  ==========  =====  ==================
Run      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Drop VDD / VSS
=======  =========  ========  ========  =========  ==========  =====  ==================
S-L1     sign-off   n/a       n/a       n/a        0           0      1.19% (failed)
S-L3     sign-off   n/a       n/a       n/a        0           0      0.37% / 2.57%
L9       route      +30.9     0         +9.9       0           0      0.45% / 0.38%
S-L6     sign-off   +27.5     0         +11.0      0           0      0.45% / 0.38%
=======  =========  ========  ========  =========  ==========  =====  ==================

L9 holds 23,349 cells at 56% utilization, with 3,795 hold buffers. Its sign-off run
passed every check but ``record``, which needs the run's figures in ``runs/signoff.csv``.

S-L6 is the whole sign-off run on the layout that ``make gds`` rebuilds from the final
commit, with ``--record``. It gives SIGNOFF PASS, 27 checks passed::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed     (VDD 0.454 %, VSS 0.384 %, at most 1)
   PASS  clocks       10 of 10 items passed   (clock slew 38.4 ps at TT, port skew 20.4 ps)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed     (lines 288 of 288, branches 121 of 121)
   PASS  mutants      2 of 2 items passed     (29 of 30, 18 of 20)
   PASS  power        3 of 3 items passed     (54.29 mW, 43.38 mW of it in the macros)
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Memory vias and test-port buffer (S-L7)
---------------------------------------

The engine's sign-off run S-E5 found 4,329 M4.W.3 markers, all inside the lane instances.
Each lay on the M4 of a ``via4_5_216_96`` via, 0.216 um by 0.096 um, where a lane M5
strap crosses a memory's M4 supply pin. The via generator fills the whole crossing, and
the pin is 96 nm tall, four times the 24 nm minimum width, which the rule forbids. The
memories' GDS views are empty, so nothing else covers that M4. The lane's own run had
not sampled a window there. Limiting the via to one row of cuts left the 96 nm of M4, and
so did an array of VIA45 cuts. One VIA45 of the technology a crossing (M4 46 nm by
24 nm) leaves no such edge: a scan of the lane GDS's merged M4 for vertical edges of an
even multiple of 24 nm, up to 480 nm, found 15,350 before and none after.

The single cut raised the lane's drop from 0.45% to 0.66% on VDD and from 0.38% to
0.74% on VSS, at the metadata RAM, inside the lane's 1.0%.

``test_mode`` had no port buffer, since port buffering passes over inputs under case
analysis, so the lane's ``test_mode`` pin carried 23.9 fF of wire and clock-gate pins. A
hook after global placement now buffers ``test_mode`` and ``scan_en`` beside their pins.
The pin's capacitance in the lane's view fell to 0.79 fF, and its slew limit rose from
0.232 ns to 0.320 ns.

=======  =========  ========  ========  =========  ==========  =====  ==================
Run      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Drop VDD / VSS
=======  =========  ========  ========  =========  ==========  =====  ==================
S-L6     sign-off   +27.5     0         +11.0      0           0      0.45% / 0.38%
S-L7     sign-off   +27.7     0         +11.2      0           0      0.66% / 0.74%
=======  =========  ========  ========  =========  ==========  =====  ==================

S-L7 is the whole sign-off run on the layout that ``make gds`` rebuilds from the commit
that followed it, with ``--record``. It gives SIGNOFF PASS, 27 checks passed::

   PASS  slack        36 of 36 items passed   (setup +27.7 ps, hold +11.2 ps)
   PASS  electrical   13 of 13 items passed   (worst slew 0.2375 ns of 0.32)
   PASS  ir           2 of 2 items passed     (VDD 0.659 %, VSS 0.736 %, at most 1)
   PASS  clocks       10 of 10 items passed   (clock slew 40.5 ps at TT, port skew 12.1 ps)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed     (lines 288 of 288, branches 121 of 121)
   PASS  mutants      2 of 2 items passed     (29 of 30, 18 of 20)
   PASS  power        3 of 3 items passed     (54.18 mW)
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked by the run: the lane's DRC windows are a sample, so the M4 scan above is the
only look at the whole lane for M4.W.3; the engine's run samples the lanes again.

S-L8 repeated S-L7 on the final commit, whose testbench holds one more check; its figures
are those of S-L7 (``runs/engine_routing.rst``, final runs).
