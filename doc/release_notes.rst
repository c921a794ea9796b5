========================
Weidena-RRE release 1.0
========================

Release 1.0 is the engine signed off at both levels with the outlines of the RTL freeze,
built from one clean checkout and handed over with the views that ``make handoff``
collects. The README gives the release commit and the table of targets against measured
results, each figure with its run.

What 1.0 holds
==============

* The RTL of both levels, frozen at commit 2e287b1 (no RTL change since), with its
  testbench (twelve runs), the reference model and the generated test inputs.
* The flow from RTL to routed, merged GDS at both levels, with the project's own
  outline, pin, macro, power-grid, scan, clock-tree and hold-repair scripts.
* Sign-off configurations of both levels with the specification's limits and the
  outline goals, and the lane's pin-group budgets.
* The hand-off: final databases, the assembled GDS, LEF, Liberty at three corners,
  netlists, parasitics and constraints of both levels, the budget table and the
  pin-order file (doc/integration.rst).
* The project's own checks: flat timing with the lane pin-group budgets, skew and
  insertion delay at the lane boundary, the floorplan and scan check, the scan shift
  simulation of every chain, the four-state simulation, the SLVT share and IR-drop sum,
  the hold census and the hand-off check, each with a bad input that it fails on.

What changed since the first full pass
======================================

The first full pass ended with the sign-off runs S-L8 and S-E7. Since then:

* Each lane pin group has its own budget, derived from the spine's share measured in
  flat timing over two placements and three corners. Flat timing checks the shares on
  every build (``make flat-timing``, ``make flat-timing-bad``).
* Hold repair uses the kit's delay cells, takes the port budgets' reference again on
  global routes, pads no end that meets hold, and ends with a repair on the routed
  layout's wires as sign-off extracts them. Hold cells fell from 3,637 to 481 in the lane
  and from 10,901 to 2,991 in the engine, 25,449 to 4,915 in the assembled engine
  (runs/hold_closure.rst).
* Every scan input has a buffer of its own.
* Each level's final parasitics are extracted as sign-off extracts them, for flat
  timing, the census and the hand-off. Flat timing counts the engine's port budgets from
  the engine's own registers.
* The engine has LEF and Liberty views, ``make handoff`` collects and checks the hand-off,
  and the small hand-off files are committed and compared by each sign-off run.
* Layout pictures colour the cells by unit.
* The design review answers the second review's sixth case (R2-6).

Known weaknesses
================

Open items, as ``tb/pending`` lists them:

* Placed cells: 135,508 in the assembled engine against the specification's about
  112,000. Synthesis and scan stitching give 110,703; repair cells (13,441, of which
  7,121 in the engine for slew and setup), hold cells (4,915), port buffers (4,541) and
  clock buffers (1,908) add the rest.
* Hold cells on the south-edge inputs: 2,133 for 1,239 inputs, 4.3% of the engine's
  cells. They pay for 5% on-chip variation over the engine's mean clock arrival of 494 ps
  at the slow corner (review row R2-6, ``runs/hold_closure.rst``).

Known weaknesses:

* The lane's SLVT share rose from 10.9% (S-L8) to 27.4%, 0.6 points under the limit of
  28%. Synthesis gives 2,212 SLVT cells, as before, and layout repair swapped about 3,600
  more; the cause was not traced.
* Hold is met with little to spare: +1.9 ps in the lane, +1.4 ps in the engine and
  +1.5 ps in flat timing, at the fast corner. The last hold repair aims the ends that
  miss 2 ps past 0 and leaves ends that meet hold as they are. The router's timer read
  the lane 0.6 ps more pessimistic than sign-off's on the same parasitics, in the one
  comparison made.
* The lane pin-group budgets come from two placements of the spine, widened by 15 ps and
  75 ps. A spine placed differently can leave one, which flat timing then reports.
* The lane's insertion delay rose to a mean of 282 ps at the slow corner (234 ps before
  the pin-group budgets), and the engine, balanced to it, to 494 ps.
* The SRAMs' timing and power come from abstract, typical-only models. Their timing is
  derated by 10% and their power (4 mW and 2 mW) is the specification's estimate, so the
  power and IR-drop figures are estimates.
* The three corners' parasitics are the same values, because the kit has one extraction
  rule set.
* Six surviving mutants are argued unobservable in ``runs/mutants.rst``, from the RTL and
  simulation, without a proof.
* The lane's DRC run checks sample windows of the lane, and the engine's run samples the
  lane instances again.
