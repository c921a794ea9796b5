=========================
Weidena-RRE release notes
=========================

Release 1.4
===========

Release 1.4 is release 1.3's engine with one change request made in the metal layers alone,
as a block owner makes a change after the base layers of a tape-out are fixed. It is
candidate commit 3897b9e, not yet signed off on a release checkout (README, Release 1.4). The lane is release 1.3's. No cell of the engine is added,
removed, resized or moved: the change's twelve cells are spare cells of release 1.3, and
only the wires and vias of M2 to M7 change. Release 1.3 stays buildable from its own
commit, and from this one, since ``rtl/`` still holds its function and ``make`` builds
release 1.3's engine as the change's start.

What changed since 1.3
----------------------

* STATUS[12] ``query_held`` is set while a candidate waits at the intake because both
  query contexts are live. It is sticky and write-one-to-clear, a set wins over a clear in
  the same cycle, and a core reset clears it. The interface says when it is certain from
  the ports. ID reads ``0x52524503``.
* The change is a patch in ``eco/`` on release 1.3's RTL and bench, applied by make to a
  copy. The testbench gains four phases, each after a core reset at the end of a run,
  since sign-off allows twelve runs: ``query_held`` and ``query_spacing`` in
  ``query_changes``, ``read_path_held`` and ``query_held_reads`` in ``backpressure``. It
  checks bit 12 wherever the interface makes it certain and expects the new ID; the
  register file's unit test gains two bad copies.
* ``tools/map_spares.tcl`` maps each cell of a change onto the nearest free spare of its
  function within 25 um, and fails naming the kind when none is free (``make
  eco-map-bad``). The scan map and target steps carry the spare cells, and synthesis can be
  held to the spare kinds (``SYNTH_ONLY_CELLS``).
* The floorplan and spare check takes the change's list of taken spares (``make
  check-floorplan-eco``, with its bad input), and the hand-off gains release 1.4's spare
  map, ``handoff/engine_spares_1_4.txt``, with a use column.
* ``signoff/engine_eco.toml`` signs the change off with the engine's limits, ``[frozen]``
  on release 1.3's final engine with base layers kept, and goals of no cell added,
  removed, resized or moved and at most 50 rerouted nets.

======================================  ======================  ======================
Figure                                  Release 1.3 (E36, L24)  Release 1.4 (M5, L24)
======================================  ======================  ======================
Engine setup and hold slack, sign-off   +71.4, +3.1 ps          +71.4, +3.1 ps
Lane setup and hold slack, sign-off     +24.5, +2.9 ps          +24.5, +2.9 ps
Flat timing, setup and hold             +21.4, +3.1 ps          +21.4, +3.1 ps
Change paths, setup (slow), hold        none                    +136.7 ps, +34.1 ps
Cells added, removed, resized, moved    none                    0, 0, 0, 0
Nets rerouted                           none                    31 (bound 50)
Masks that change                       none                    M2 to M7, V1 to V6
Spares in use, engine                   0 of 532                12 of 532
Free spares near the intake             38, 26, 208             38, 22, 201
(buffers, inverters, logic)
Placed cells, assembled engine          133,159 (1,876 spare)   133,159 (1,876 spare)
Hold cells, assembled engine            4,541                   4,541
Engine mean clock arrival, slow         424.7 ps                424.8 ps (budget table)
SLVT share, lane and engine             11.2%, 5.2%             11.2%, 5.2%
IR drop VDD, lane + engine              0.66% + 1.76%           0.66% + 1.76%
IR drop VSS, lane + engine              0.74% + 1.24%           0.74% + 1.24%
Engine power with lanes (estimate)      236.2 mW                236.2 mW
Scan chains, longest                    681 flops               681 flops
======================================  ======================  ======================

Release 1.3 figures are those of E36 and L24 with S-L20 and S-E15; release 1.4 figures those
of M5 and L24 with S-L22 and S-X5, and of the project's own checks on them
(``runs/eco_1_4.rst``, ``runs/release.rst``).

Known weaknesses of 1.4
-----------------------

The known weaknesses of release 1.3 stand, but for the mapping step, which now exists.
These are new:

* The mapping step chooses spares by wire length and does not time its choices. The new
  paths keep +136.7 ps of setup and +34.1 ps of hold, but a change on a path with little
  slack may need a choice by timing.
* The bench checks bit 12 as certain 1 in one phase (``query_held`` in
  ``query_changes``), because the interface makes it certain only where query n + 3's
  first candidate follows the read request of query n + 2's last. In the other
  multi-query runs it is free: at the end of ``query_changes`` and ``backpressure`` the
  RTL has set it, unchecked. An RTL copy that never sets the bit fails only that phase.

Release 1.3
===========

Release 1.3 is the next base, built from the RTL as a new tape-out is. It is commit d0c407d,
signed off by S-L21 (lane) and S-E16 (engine). Its function is
release 1.2's: release 1.2's patch is now part of the RTL, which the lock holds, and its
testbench, unit benches and stimulus are part of ``tb/``, ``model/`` and ``tests/``. Both
levels are synthesized, placed, routed and signed off again, with spare cells, so that the
next change can be made in the metal layers alone. Release 1.2 stays buildable from its
own commit, which keeps its ECO's patches, start checksum and sign-off configuration.

What changed since 1.2
----------------------

* The NaN test is synthesized with the rest of the intake. Its path from the candidate
  head registers keeps +91.9 ps of setup slack at the slow corner (router, E36), against
  +35.6 ps as an ECO in release 1.2 and +90.5 ps in release 1.1 (``make intake-path``).
* Spare groups at both levels, inserted after global placement by
  ``flow/common/spares.tcl`` (specification, "Spare cells"): 24 groups and 336 cells in
  the lane, 37 groups and 532 cells in the engine, with 2 spare flops on ``hclk`` beside
  the AHB slave. Every logic cell lies within 25 um of a group in each axis, and the
  groups near the intake, threshold table and register file hold what release 1.2's
  change took as an ECO, by kind (``runs/spares_1_3.rst``).
* The floorplan and scan check covers the spares on the placed and the final layouts, and
  fails on a copy with an open spare input and a group moved into a halo.
* The hand-off gains a spare map of each level (``handoff/lane_spares.txt``,
  ``handoff/engine_spares.txt``), which sign-off's rebuilt check compares.
* The lane's returns output minimum is -15 ps (was 15 ps), derived again from the share
  that release 1.3's layout measures. The lane holds ``ret_ready`` against it.
* Better tests for the mutants that survived the sign-off and review draws of release 1.2
  (``runs/mutants.rst``).
* The four-state check's bad input is a return FIFO without the reset of its grant
  history, now that there is no patched identifier to tell apart.
* The floorplan and route stages follow the constraint files that they read, so a
  budget change rebuilds them.

======================================  ======================  ======================
Figure                                  Release 1.2 (X4, L21)   Release 1.3 (E36, L24)
======================================  ======================  ======================
Intake path setup slack, slow (router)  +35.6 ps                +91.9 ps
Engine setup and hold slack, sign-off   +39.9, +3.1 ps          +71.4, +3.1 ps
Lane setup and hold slack, sign-off     +26.5, +0.7 ps          +24.5, +2.9 ps
Flat timing, setup and hold             +17.6, +3.1 ps          +21.4, +3.1 ps
Spare groups (cells), engine            none                    37 (532)
Spare groups (cells), lane              none                    24 (336)
Placed cells, assembled engine          130,959                 133,159 (1,876 spare)
Engine placed cells                     45,887                  46,407
Lane placed cells                       21,268                  21,688
Hold cells, assembled engine            4,343                   4,541
Hold cells on south-edge inputs         1,497 on 1,185          1,696 on 1,213
Engine mean clock arrival, slow         420.1 ps                424.7 ps
Lane mean clock arrival, slow           218.6 ps                226.7 ps
SLVT share, lane and engine             10.0%, 6.8%             11.2%, 5.2%
IR drop VDD, lane + engine              0.66% + 1.76%           0.66% + 1.76%
IR drop VSS, lane + engine              0.74% + 1.24%           0.74% + 1.24%
Lane power (estimate)                   53.3 mW                 53.5 mW
Engine power with lanes (estimate)      235.9 mW                236.2 mW
Scan chains, longest                    675 flops               681 flops
======================================  ======================  ======================

Release 1.2 figures are those of X4 and L21 with their release runs S-X2 and S-L15;
release 1.3 figures those of E36 and L24, of the record runs S-L20 and S-E15, which the
release runs S-L21 and S-E16 on commit d0c407d repeat, and of the project's own checks on
them (``runs/spares_1_3.rst``, ``runs/release.rst``). The engine's
worst setup path in sign-off is now in the threshold table's adder, so the intake path
keeps at least +71.4 ps there, against +39.9 ps in release 1.2.

Known weaknesses of 1.3
-----------------------

The known weaknesses of release 1.1 stand, and the open items are counted again on the
layouts of release 1.3 (``tb/pending``). Those of release 1.2's ECO (its intake path, its
tie cell) are gone with the ECO. These are new:

* The step that maps a change onto free spares is not written, and no metal-only change
  has been made on release 1.3 yet.
* The spares share of the lane is 1.55%, above the plan's 1%, because the channels
  between its SRAMs need groups of their own to keep the 25 um reach.
* Hold cells move by several hundred between layouts whose inputs differ only in the
  spares' places (``runs/spares_1_3.rst``).

Release 1.2
===========

Release 1.2 makes one functional change after release 1.1's sign-off, as an ECO on release
1.1's routed engine (layout E33, start of the ECO) with the lane unchanged. The frozen
sources of release 1.1 still rebuild E33 byte for byte; the change is a pair of patches in
``eco/`` that ``make`` applies to a copy of them. The README gives the release commit and
the table of targets against measured results, each figure with its run.

What changed since 1.1
----------------------

* A candidate with tag 0 to 11 and a NaN coarse distance, of either sign, is rejected at
  intake without a read, and counted as every rejected candidate is. Release 1.1 read it
  when its sign bit was set, as in the host's default NaN ``0xFFC00000``.
* STATUS[3] ``cand_nan`` (RW1C) flags such a candidate. ID reads ``0x52524502``.
* The specification, the interface, the reference model, the testbench and its stimulus
  follow the change. The patched testbench carries the new cases in its twelve runs, and a
  unit test of the status register places a NaN event on the edge of a clearing write,
  which an assertion on the status register checks.
* ``make eco`` builds the ECO from release 1.1's final engine: it checks the start against
  its recorded SHA-256, synthesizes the patched RTL, lets the router take the patched logic
  into the routed layout with the start's scan chains, places only the new cells, repairs
  only the ECO's nets, and runs hold rounds of the ECO's own paths (``runs/eco_1_2.rst``).
  ``signoff/engine_eco.toml`` signs it off with a ``[frozen]`` table against release 1.1's
  layout and goals on the cells and nets that it changes.
* The hand-off takes the engine from the ECO's layout.
* The patch adds unit benches of the register file (STATUS set and clear in one cycle, a
  request held over a core reset, the event counters) and of the intake (the lane of every
  read), run by ``make status-unit`` and ``make intake-unit`` and in CI with their bad
  copies.
* The four-state check runs on the patched engine with the patched bench package, and
  fails on any error line that its bench prints (``make four-state-bad`` shows it failing
  with release 1.1's identifier). Before the release runs it ran with the locked package,
  printed an identifier error and passed; it was run again on the release build.

======================================  ===============  ===============
Figure                                  Release 1.1      Release 1.2
======================================  ===============  ===============
ID                                      0x52524501       0x52524502
NaN candidate (tag 0 to 11)             read if sign 1   rejected, STATUS[3]
Engine placed cells                     45,817           45,887
Cells added, removed by the ECO         n/a              71, 1
Nets rerouted by the ECO                n/a              184
Intake path setup slack, slow           +90.5 ps         +35.6 ps
Engine worst setup, slow (router)       +59.5 ps         +35.6 ps
Engine setup and hold slack, sign-off   +60.5, +3.1 ps   +39.9, +3.1 ps
Engine placed cell area                 7,832 um2        7,838 um2
Engine power with lanes (estimate)      235.9 mW         235.9 mW
Flat timing, setup and hold             +17.6, +3.1 ps   +17.6, +3.1 ps
Hold cells, assembled engine            4,343            4,343
Scan chains, longest                    675 flops        675 flops
======================================  ===============  ===============

Release 1.1 figures are those of E33, of its release run S-E12 and of the project's own
checks on it; release 1.2 figures those of X4 (``runs/eco_1_2.rst``), of its release run
S-X2 (``runs/release.rst``) and of the same checks on it.

Known weaknesses of 1.2
-----------------------

The open items and the known weaknesses of release 1.1 stand, with the open items counted
again on X4 (``tb/pending``). The ECO adds these:

* The intake path loses 54.9 ps and is now the engine's worst setup path, +35.6 ps at the
  slow corner. The ECO may size only its own cells, so its repair split the compare's
  load with a buffer where a resize of a start cell would have served.
* STATUS[3] is set from the candidate buffer's outputs, one cycle before COUNT_REJECTED
  counts the candidate; no access at the ports can tell.
* The same-cycle set and clear of STATUS[3] is checked by the unit test and the assertion,
  not by the testbench, since no test at the ports can place it. The testbench checks
  that a NaN is counted in the batch strongly at one batch boundary only.
* The ECO's tie cell ``eco14010`` (TIEHIx1_ASAP7_75t_L) draws 4 markers of LIG.LISD.S.7
  in S-X2's DRC windows, inside the cell, as the lane's tie cells do (238 markers). The
  rule is one that stock blocks break too, which sign-off does not judge.
* In S-E13 and S-X2 the mutants check's equivalence attempt on the survivors was stopped
  for memory; in S-X4, run alone, it ran and found none of the three survivors, all in
  the unchanged lane, equivalent. They are argued in ``runs/mutants.rst`` and not
  proved.
* Four review draws of the mutants check (``--seed`` 1 to 4 on the ECO's engine) left 3
  survivors in the modules that the ECO changes, none in its own logic, and 14 in modules
  that it does not change. The 3 have unit tests in the patch (the register file's
  counters and a request held over a core reset, the intake's lane round robin), each
  seen to fail on a bad copy that makes the mutant's change in the RTL; the 14 are an open
  item (``tb/pending``: ``mutants_review_draws``).

Release 1.1
===========

Release 1.1 recovers power and area from the layouts of release 1.0, each cost fixed at
the cause that the census found (``runs/census_1_0.rst``, ``runs/recovery_1_1.rst``). The
testbench and its stimulus are unchanged, and the specification's limits too. The README
gives the release commit and the table of targets against measured results, each figure
with its run.

What changed since 1.0
----------------------

* The query-table load registers of the lane stages (1,024 bits) and of each lane (256
  bits) take their clock through a clock gate enabled by the load strobe, since a table
  write alone reads them. They drew 2.5 mW of clock-pin power in 1.0.
* Setup repair changes only the cells of failing paths, and skips its last step. In 1.0
  it sized every cell of the lane together on global routes and swapped 7,350 cells to
  another threshold voltage for 65 failing ends.
* The router's own cures against coupling noise on nets into and over the lanes are off.
  They took 3,216 buffers in the engine and answer no limit.
* The engine recovers idle repair cells on global routes: buffers whose nets keep 50 ps of
  setup and 60 ps of hold slack come out, and slew, setup and power are repaired again
  with a 10 ps margin. Buffers at ports stay, and the engine keeps its port buffers
  through timing-driven placement.
* The lane's clock tree is built from its three strongest clock buffers with up to 35 ps
  of skew, and its mean insertion delay fell from 282.0 ps to 218.6 ps at the slow
  corner. The engine's mean arrival, which your registers must match, fell from
  494.2 ps to 420.1 ps (``doc/integration.rst``).
* The last hold repair on the routed layout runs three rounds, each with one corner
  loaded as sign-off times it. Each round first repairs slew on the extracted wires, test
  ports under case analysis included, and then raises every hold end under 3 ps to 3 ps,
  which covers the router's and sign-off's different choice of the port budgets'
  reference register.
* ``tb/pending`` is the one list of open items, beside the locked testbench.

======================================  ===============  ===============
Figure                                  Release 1.0      Release 1.1
======================================  ===============  ===============
Lane SLVT share                         27.4%            10.0%
Lane mean insertion delay, slow         282.0 ps         218.6 ps
Engine mean clock arrival, slow         494.2 ps         420.1 ps
Engine repair cells                     7,121            3,808
Lane repair cells                       1,580            1,440
Hold cells, assembled engine            4,915            4,343
Placed cells, assembled engine          135,508          130,889
Lane power (workload, estimate)         54.3 mW          53.3 mW
Engine power with lanes (estimate)      241.3 mW         235.9 mW
Clock network, engine with lanes        10.8 mW (4.5%)        9.7 mW (4.1%)
Setup slack, lane and engine            +29.7, +51.9 ps  +26.5, +60.5 ps
Hold slack, lane and engine             +1.9, +1.4 ps    +0.7, +3.1 ps
Flat timing, setup and hold             +17.9, +1.5 ps   +17.6, +3.1 ps
======================================  ===============  ===============

Release 1.0 figures are those of S-L10, S-E9 and the census; release 1.1 figures those of
the release runs S-L13 and S-E12, the census of L21 and E33 and of the project's own checks on the same layouts.

Known weaknesses of 1.1
-----------------------

Open items, as ``tb/pending`` lists them:

* Placed cells: 130,889 in the assembled engine against the specification's about
  112,000. Synthesis and scan stitching give 110,765; repair cells (9,568), hold cells
  (4,343), port buffers (4,566) and clock cells (1,647) add the rest.
* Hold cells on the south-edge inputs: 1,497 for 1,185 inputs, 3.3% of the engine's
  cells, for 5% on-chip variation over the engine's mean clock arrival of 420.1 ps (review
  row R2-6).

Known weaknesses:

* The sign-off command's proof of the lane against its RTL is not complete: 157 of its 13,101 compare points,
  the sums of the lane slices (for example ``g_table[0].u_slice.sum[10]``), rest on
  20,000 random cycles in 64 runs (S-L13), as in release 1.0.
  The equivalence checker's own proof of the routed lane (``make equiv-lane``) passes,
  with the registers free and not paired one to one: it compares the lane's 67 outputs,
  1,469 memory pins and 27 register inputs of the reference, so it covers the slice sums
  through everything they drive, but it does not prove those sum registers' next states
  one by one.
* Hold is met with little to spare: +0.7 ps in the lane at the slow corner, +3.1 ps in the engine and in flat timing. The router's timer and sign-off's pick
  different reference registers for the port budgets, and on the lane they read hold
  2.6 ps apart.
* The router's cures against coupling noise are off, and no check judges crosstalk.
* The lane pin-group budgets come from two placements of the spine and hold the shares of
  a third. The table-load group has the least room, 32 ps at the slow corner, since the
  stages' table-load registers sit behind clock gates.
* The engine's recovery of idle repair cells puts back 1,400 slew buffers on nets whose
  setup buffers it took out. The long spine nets carry repeaters placed by repair, not
  planned by length and layer; the census found that they were not the cause of the
  repair cells.
* The SRAMs' timing and power come from abstract, typical-only models, so the power and
  IR-drop figures are estimates. The three corners' parasitics are the same values.
* Surviving mutants are argued unobservable in ``runs/mutants.rst`` without a proof, and
  the DRC decks run on sampled windows.

Release 1.0
===========

Release 1.0 is the engine signed off at both levels with the outlines of the RTL freeze,
built from one clean checkout and handed over with the views that ``make handoff``
collects. The README gives the release commit and the table of targets against measured
results, each figure with its run.

What 1.0 holds
--------------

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
--------------------------------------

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

Known weaknesses of 1.0
-----------------------

Open items, as ``signoff/pending`` listed them:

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
