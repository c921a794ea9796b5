Hold cells by class, runs LX1, L10 to L14 and E20 to E23
========================================================

The layouts of S-L8 and S-E7 held 3,637 hold cells in the lane (14.8% of its 24,613
placed cells) and 10,901 in the engine (18.9% of 57,663), 25,449 in the assembled
engine with its four lanes. ``make hold-census`` (``scripts/hold_census.tcl``) counts
them by the endpoint class of each chain of hold cells, reports the worst hold path of
each class with the clock arrivals on both sides, and times the same endpoints again
with every hold cell taken out, on estimated wires. Placed cells leave out fill cells,
tap cells and the lanes inside the engine.

Census of the starting layouts
------------------------------

Hold cells, the endpoints they serve, the worst hold slack with the cells in place
(extracted wires) and the slack with them taken out (estimated wires), at the fast and
the slow corner.

==========================  ======  =========  ===========  ===========  ==================
Class                       Cells   Endpoints  With cells   Without      Failing without
                                               fast / slow  fast / slow  fast / slow
==========================  ======  =========  ===========  ===========  ==================
Lane: lane inputs           1,753   670        11.4 / 40.2  -31.2/-43.2  639 / 625
Lane: scan paths            1,589   1,568      14.7 / 29.3  -42.6/-70.0  7 / 8
Lane: memory inputs         214     177        15.5 / 100   -5.3 / 58.2  17 / 0
Lane: register to register  78      66         12.9 / 47.7  -6.3 / 10.1  7 / 0
Engine: scan paths          5,363   4,636      12.4 / 38.3  -42.9/-53.0  443 / 8
Engine: south-edge inputs   4,729   1,462      15.2 / 53.1  -47.0/-53.1  1,267 / 1,160
Engine: register to reg.    474     391        17.5 / 54.4  -30.2/-25.0  75 / 4
Engine: lane outputs        332     240        27.9 / 96.4  11.7 / 58.5  0 / 0
Engine: AHB inputs          3       3          17.4 / 54.1  -3.1 / 13.8  1 / 0
==========================  ======  =========  ===========  ===========  ==================

Worst paths and their clock arrivals (launch early, capture late, ps):

* Engine, south-edge inputs, slow: ``rd_ret3_data[2]`` to ``u_foot.return_data[770]``.
  The input delay counts from the reference register at 388.1 ps, and the port register
  is clocked at 436.7 ps. The 48.6 ps between them is almost all on-chip variation: 5%
  early and 5% late over about 410 ps of tree, with no common path credited, since the
  launch is a port. Three hold cells (76 ps) pad it.
* Engine, scan paths, fast: 218.3 ps to 261.5 ps between neighbouring flops of a chain
  on different branches of the tree.
* Lane, lane inputs, slow: the input delay of 0 counts from the reference at 212.2 ps,
  and ``meta_qid_reg`` is clocked at 249.6 ps. Two hold cells pad it.
* Lane, memory inputs, fast: 122.2 ps to 142.6 ps, register to SRAM pin.

Causes, read from the table:

* Lane inputs: the lane's constraints promised no minimum delay from the spine, although
  flat timing showed the spine's register and wire give at least 54 ps. Only 3 of 1,753
  cells were needed once the lane pin groups had budgets (section below).
* Scan paths at both levels and most register-to-register ends: without hold cells only
  about 450 of 6,200 ends miss at the fast corner. The rest were padded by the 15 ps
  hold margin, which the flow kept because its reference register for the port budgets
  was picked on estimated wires.
* South-edge inputs: on-chip variation over the full tree, as the second review's sixth
  case (R2-6) predicted. About 1,300 of 1,462 ends miss by up to 47 ps at the fast
  corner.
* Memory inputs: a fixed cost, 214 cells, almost all needed.

The margin: the flow's reference
---------------------------------

The census also times the flow's reference register on extracted wires against the mean
arrival that sign-off takes. In S-E7 it was 5 ps (fast) and 6 ps (slow) early at its
nominal arrival, in S-L8 1.3 and 2.7 ps. Sign-off read hold 6.5 ps (engine) and 3.8 ps
(lane) worse than the flow, which is why the margin stood at 15 ps. The budgets are now
read again on global routes (``budgets_from_routes`` in ``flow/common/hold_repair.tcl``).
In run LX1 the flow's reference then matched the extracted mean to 0 ps (fast) and
1.5 ps (slow).

Run E20 (5 ps margin) still read 6.8 ps worse at sign-off's wires than in the flow, on a
scan input. Run E21, at 10 ps, passed flat timing at +0.6 ps but padded 3,700 scan ends
that met hold, and sign-off's slack check still found -2.3 ps on one scan path. Timed by
the router on sign-off's parasitics the same layout read -2.31 ps, on its own
extraction +0.63 ps: the router's extraction, not the timer, is 2.9 ps optimistic. The
fix at the cause is a last hold repair on the routed layout, timed on wires extracted by
OpenROAD with the platform's via resistances, as sign-off extracts them
(``flow/common/hold_eco.tcl``, between detailed route and fill), with every earlier hold
repair aiming at -0.01 ps so that it pads no end that meets hold.

Changes and runs
----------------

Setup and hold are sign-off's slack check (``signoff run --only
slack,electrical,sdc,clocks``) at its worst corner, where it was run, else flat timing
(marked f); the engine's own setup leaves out paths inside the lanes. Cell area is the
placed standard cells' (the census; S-L8 and S-E7 from their sign-off runs). Power was
measured by the whole sign-off runs only: S-L8 and S-E7 before, S-L9 and S-E8 after.

=====  =============================================  ======  ======  =====  ========  =======  =======
Run    Change                                         Hold    Placed  Hold   Cell      Setup    Hold
                                                      cells   cells   (%)    area um2  (ps)     (ps)
=====  =============================================  ======  ======  =====  ========  =======  =======
S-L8   starting lane layout                           3,637   24,613  14.8   3,408     +27.7    +11.2
LX1    delay cells for hold, reference on global      1,295   22,294  5.8    3,210     n/a      n/a
       routes, margin 5 ps
L10    and the lane pin-group budgets, first          483     21,623  2.2    3,157     +24.1    +2.5
       derivation
L11    budgets widened over two spine placements      1,218   22,105  5.5    3,193     +30.3    +3.5
L13    last hold repair on sign-off's extraction,     774     21,610  3.6    3,156     +40.5    +1.8
       every repair aiming at -0.01 ps
L14    no hold repair on the tree                     481     21,385  2.2    3,164     +29.7    +1.9
S-E7   starting engine layout                         10,901  57,663  18.9   8,756     +51.1    +8.5
E20    delay cells, reference on global routes,       5,601   53,579  10.5   8,353     +16.8 f  -3.7 f
       margin 5 ps
E21    scan inputs buffered, margin 10 ps             7,849   54,650  14.4   8,426     +137.8   -2.3
E22    last hold repair on sign-off's extraction,     4,927   51,979  9.5    8,271     +157.0   +2.6
       every repair aiming at -0.01 ps
E23    no hold repair on the tree                     2,991   49,968  6.0    8,149     +132.8   +1.4
=====  =============================================  ======  ======  =====  ========  =======  =======

Run L12 (last hold repair at a margin of 0) was stopped after the lane's last repair had
added 1,161 cells for 5 ends that missed, since at a margin of 0 or more the router also
pads ends that meet hold narrowly. Each lane run is the lane of the engine run below it:
E20 on L10, E21 on L11, E22 on L13 and E23 on L14. Flat timing of E21, E22 and E23 met
every corner and mode (setup +22.2, +40.9 and +17.9 ps, hold +0.6, +1.8 and +1.5 ps),
E23's with the engine's own reference registers for its port budgets.

The delay cells (HB1xp67 to HB4xp67, barred from synthesis and setup repair) give 1.6
to 2.3 times the delay of a BUFx2 at the fast corner for 0.8 to 1.4 times its area. In
E23 the engine's 2,991 hold cells take 250 um2, against 890 um2 for 10,901 in S-E7.

Hold repair on the tree, on placement estimates, padded ends that met hold once routed:
in E22 it put 4,495 cells on 1,413 ends that missed on those estimates, and 2,307 scan
ends carried hold cells where 209 missed without them. L14 and E23 repair hold first on
global routes and last on the routed layout (which added 111 cells in L14 and 197 in E23
for 17 and 68 ends).

Census of the final layouts (L14, E23)
--------------------------------------

==========================  ======  =========  ===========  ===========  ==================
Class                       Cells   Endpoints  With cells   Without      Failing without
                                               fast / slow  fast / slow  fast / slow
==========================  ======  =========  ===========  ===========  ==================
Lane: lane inputs           267     266        11.2 / 15.7  -9.4 /-30.0  82 / 182
Lane: memory inputs         156     127        19.7 / 106   -18.9/ 26.5  123 / 0
Lane: scan paths            56      51         8.4 / 22.8   -6.7 /-15.3  21 / 10
Lane: register to register  2       1          18.2 / 110   -1.6 / 72.8  1 / 0
Engine: south-edge inputs   2,133   1,239      4.8 / 22.3   -40.7/-63.6  1,137 / 1,139
Engine: scan paths          525     511        5.3 / 41.4   -14.5/-20.6  188 / 11
Engine: lane outputs        275     238        13.7 / 36.8  -9.7 / -5.0  89 / 11
Engine: register to reg.    58      50         11.8 / 42.1  -27.1/-36.9  13 / 4
==========================  ======  =========  ===========  ===========  ==================

The lane holds 481 hold cells, 2.2% of its 21,385 placed cells, and the engine 2,991,
6.0% of its 49,968. The assembled engine holds 4,915 (3.6% of 135,508), against 25,449
at the start. What limits each class:

* South-edge inputs, 2,133 cells (4.3% of the engine): on-chip variation over the tree
  (R2-6). The engine's registers are balanced to the lanes' insertion delay, which rose
  to a mean of 282 ps at the slow corner (234 ps in S-L8) once the lane's inputs had
  their budgets, so the engine's mean arrival is now 494 ps at the slow corner. 1,137 of
  1,239 ends miss by up to 41 ps at the fast corner without hold cells. The options of
  the review's row R2-6 were weighed there.
* Lane inputs, 267 cells: the budgets keep 15 ps below the lowest measured spine share,
  so the inputs whose lane side is shortest still take one or two delay cells.
* Memory inputs, 156 cells: the SRAMs' 50 ps hold requirement, a fixed cost.
* Scan paths and register to register: the tree's skew between neighbouring flops of a
  chain; about 200 ends miss at the fast corner without cells.

The flow's reference against the mean arrival on sign-off's extraction, at its nominal
arrival: the engine's 0.5 ps early (fast) and 0.4 ps late (slow), the lane's 0.9 and
1.6 ps late.
