Census of release 1.0: power, thresholds, clock tree and repair cells
=====================================================================

This census reads the layouts of release 1.0 (lane L14, engine E23, rebuilt from commit
618ad3b) and their release runs S-L10 and S-E9, before any change of this release. It
finds where the power and the cells go, and names the cause of each cost. The fixes that
followed are in ``recovery_1_1.rst``.

Figures come from these commands on that build:

* ``scripts/power_census.py``: power by kind, unit and threshold voltage, register
  activity and the merge's wires, read from the sign-off run's power report, its
  activity and the final DEF.
* ``scripts/vt_census.tcl``: threshold voltages of every stage's database, and the class
  of the worst setup path through each cell.
* ``scripts/clock_census.tcl``: the clock tree stage by stage, for the earliest, a mean
  and the latest register.
* ``scripts/repair_census.tcl``: repair cells by kind, net, unit pair and the slack of the
  paths they serve.

Power figures are the sign-off command's, at the typical corner on the workload's
activity. The SRAM figures rest on abstract models plus the specification's estimates
(4 mW per 64x256, 2 mW per 64x64), so every memory figure and every level total is an
estimate. Glitch power is not counted, because the activity comes from a simulation
without cell delays.

Power
-----

The lane draws 54.283 mW and the spine 24.201 mW. The engine's figure of 241.334 mW is
the spine plus four lanes at the lane run's figure. The script's sums match the eight
power figures of both reports exactly.

=============  ==========  =======  ==========  ===========  ========  ===========
Kind           Lane cells  Lane mW  Lane share  Spine cells  Spine mW  Spine share
=============  ==========  =======  ==========  ===========  ========  ===========
Clock network  194         1.382    2.5%        1,270        5.258     21.7%
Registers      3,855       4.469    8.2%        13,595       12.942    53.5%
Combinational  17,336      5.079    9.4%        35,103       6.000     24.8%
Memories       6           43.352   79.9%       0            0         0
=============  ==========  =======  ==========  ===========  ========  ===========

Leakage is 0.831 mW of the lane, 0.773 mW of it in the SRAM models, and 0.032 mW of the
spine. The lane's memory figure holds 21.352 mW from the macros' Liberty and 22 mW of estimates.
The 24 SRAMs make 173.4 mW (72%) of the engine. The logic outside them draws 67.9 mW.

No report gives a register's clock-pin power on its own, so it was fitted to the
registers' instance powers (1.24 uW for ``SDFHx1`` at 1.06 GHz, within 4% of the cell's
Liberty table). The clock network with the registers' clock pins then draws:

============  =============  ===================  =========  ==============
Level         Clock network  Register clock pins  Together   Share of logic
============  =============  ===================  =========  ==============
Lane          1.382 mW       2.648 mW             4.030 mW   36.9%
Spine         5.258 mW       9.991 mW             15.250 mW  63.0%
Whole engine  10.787 mW      20.582 mW            31.370 mW  46.2%
============  =============  ===================  =========  ==============

By unit, the spine's largest consumers are the lane stages (5.834 mW), the clock buffers
(5.204), the foot (3.538), the sorted queue (3.433) and the repair buffers (2.743 mW on
6,703 cells). The merge draws 0.354 mW. In the lane, the return FIFO and input registers
draw 2.732 mW, decode 1.958, accumulate and finish 1.454, the clock buffers 1.378, the
five slices 2.095 together, and the repair buffers 0.774.

Threshold voltages, fill, tap and decap cells left out, leakage at the typical corner:

======  ==============  =============  ==============  ===============
Level   SLVT            LVT            RVT             Leakage in all
======  ==============  =============  ==============  ===============
Lane    5,851 (27.4%)   3,499 (16.4%)  12,035 (56.3%)  57.6 uW
        52.7 uW         3.2 uW         1.7 uW
Spine   1,747 (3.5%)    4,666 (9.3%)   43,555 (87.2%)  32.0 uW
        20.8 uW         4.7 uW         6.5 uW
======  ==============  =============  ==============  ===============

SLVT cells make 91.5% of the lane's standard-cell leakage, but that leakage is 0.1% of
the lane's power at the typical corner.

Registers clocked every cycle whose data rarely change
------------------------------------------------------

Registers that take every clock edge while their output changes in fewer than 2% of
cycles draw 3.761 mW of clock-pin power in the spine and 0.492 mW in each lane. The
largest group is the query-table load path, which copies the load data every cycle
although a table write reads it only in a cycle that carries a load (3.3% of the
workload's cycles):

==========================================  =====  ==========  ========================
Registers                                   Bits   Clock pins  Load condition
==========================================  =====  ==========  ========================
``gen_stage[*].u_stage.table_data``         1,024  1.267 mW    none; ``load_write`` beside it
                                                               (``engine_lane_stage.sv``)
``table_data_reg`` in each lane             256    0.315 mW    none; ``table_write`` beside
                                                               it (``lane.sv``)
``u_foot.u_load`` skid registers            532    0.661 mW    clock gates whose enables
                                                               stay high under traffic
``u_threshold_table.slot_sum``              384    0.475 mW    yes, kept as an enable flop
``gen_stage[*].u_stage.live_threshold0/1``  256    0.317 mW    none
==========================================  =====  ==========  ========================

A further 0.909 mW sits on registers whose load condition is in the RTL, which synthesis
kept as enable flops because its script infers no clock gates.

Lane SLVT share
---------------

The lane left synthesis with 11.9% SLVT cells and the clock tree stage with 10.1%. Global
route's repair raised it to 27.5%, and nothing after changed it:

==================  ======  ======  ======  ======
Stage               Cells   SLVT    LVT     RVT
==================  ======  ======  ======  ======
Synthesis           18,525  11.9%   4,934   11,379
Global placement    20,436  13.8%   6,229   11,397
Placement repair    20,541  13.7%   6,320   11,406
Clock tree          20,765  10.1%   5,975   12,685
Global route        21,274  27.5%   3,499   11,924
Final               21,385  27.4%   3,499   12,035
==================  ======  ======  ======  ======

On global routes the repair found 65 failing endpoints, all sums of the slices
(``g_table[3].u_slice.sum[23]`` the worst at -97.4 ps), where the tree stage on
placement estimates had seen +22.7 ps. Global routing overflowed by 69,888 tracks at
first and by 128 after 21 rounds, and the detours it took lengthened the slices' nets
between the table macros and the adder trees. The repair then sized every cell together
before detailed routing, as its message RSZ-9969 says ("most of these are on paths that
met"): 5,273 cells in one pass (4,098 threshold swaps), and 4,156 more (3,252 swaps) in
the last step that prices near misses. That took the worst slack from -97.4 ps to
+8.4 ps.

The class of each cell comes from the worst setup path through it at the global route
stage. The worst slack of each class is from the clock tree stage, before the swaps, on
placement estimates:

=======================  =========  ===========  =====================
Class                    Endpoints  Worst slack  Cells swapped to SLVT
=======================  =========  ===========  =====================
Inside the lane          6,893      +22.8 ps     796
Memory pins              1,518      +22.7 ps     209
Results outputs          65         +79.6 ps     22
Reset and scan           17         +48.5 ps     3
Returns inputs           263        +77.3 ps     0
Metadata inputs          68         +204.3 ps    0
Table load inputs        266        +436.8 ps    0
Live query inputs        73         +388.0 ps    0
On no endpoint's worst   n/a        n/a          2,765
=======================  =========  ===========  =====================

Of the 3,947 cells that became SLVT on global routes, 2,765 (70%) lie on no endpoint's
worst path: the global sizing changed cells on paths that met. The lane's pin-group
budgets did not drive the swaps. The returns and load inputs had 77 ps or more in hand,
and the results outputs, whose budget leaves the lane the least time, took 22 swaps.

Clock insertion delay
---------------------

The lane's registers reach their clock at 282.0 ps on average at the slow corner (272.5
to 319.3 ps), and its memory clock pins at 303.1 ps. Buffers give 247.2 ps of it, the
eight clock gates 16.0 ps and wires 18.9 ps. S-L8's lane, rebuilt from its commit
(run SL8R), reproduces its 233.7 ps.

Mean contribution of each tree level over all registers, in ps:

==============  ==================  ==================  ==========
Level           L14                 SL8R                Difference
==============  ==================  ==================  ==========
1, root buffer  35.5 (BUFx8)        25.5 (BUFx12f)      +10.0
2               46.1 (one BUFx8)    29.3 (BUFx12f)      +16.8
3               43.2                33.2                +10.0
4               33.8                31.5                +2.3
5 and 6         87.0                90.0                -3.0
7               17.6                5.5                 +12.1
Wires           18.9                18.8                +0.1
Clock gates     16.0                15.8                +0.2
==============  ==================  ==================  ==========

The earliest register, ``u_decode.plus[11]`` at 272.5 ps, passes the port wire (2.5 ps),
two single BUFx8 stages (the first branch comes 88.3 ps after the port), a BUFx16f, two
BUFx4 and a leaf BUFx8. The register nearest the mean, ``u_control.next_row[3]`` at
282.0 ps, passes six BUFx8 stages. The latest, ``u_finish.u_multiply.raw_product[1]`` at
319.3 ps, hangs on a BUFx8 that drives 168.5 um to nine loads.

The whole difference is in the tree as built (296.1 against 240.7 ps at the tree stage).
No clock cell changes size later and no hold cell sits on either tree. Tried and ruled
out as causes: the constraints of either commit, the clock wire estimate, threshold
voltages, the registers' spread, the root wire, port and scan-input buffers, and the
memory clock buffers. On L14's own placement, the tree builder gave 296.1 ps at
``-max_skew 30`` and 246.3 ps at any limit from 35 to 65 ps, so the 30 ps limit, which
binds on one placement and not on the other, made it build a weaker, deeper trunk.

The engine's mean register arrival of 494.2 ps splits into 154.5 ps of engine tree to
the lane clock pins, the 39 to 43 ps delay buffer in front of each pin, and the lane
view's insertion delay, which is that of its latest register, late-derated (327.2 ps),
with 12.5 ps left by the balance. The engine follows the view's maximum in whole buffer
levels: at the tree stage, a view 24 ps earlier moved it 10 ps, one 48 ps earlier 72 ps.

Repair cells
------------

The engine holds 7,121 repair cells: 3,153 slew and capacitance buffers (one of them a
long-wire buffer), 3,550 setup buffers and 418 rebuilt gates. The lane holds 1,580: 163,
1,333 (734 of them inverters) and 84. The counts agree with the hold census. Each cell is
dated by the first stage database that holds its name:

======================  ========================================  ==============================
Kind                    Engine                                    Lane
======================  ========================================  ==============================
Slew and capacitance    2,996 on global routes, 157 after         147 on global routes, 16 after
                        placement                                 placement
Setup                   3,463 in timing-driven global placement,  1,209 in global placement,
                        62 after the tree, 25 on global routes    124 on global routes
Rebuilt gates           237 after the tree, 181 on global routes  39 and 45
======================  ========================================  ==============================

The engine's slew buffers on global routes are not slew or capacitance repairs. The
repair's log finds no violation of either there, and names 3,331 nets "into or over
blocks that need sharper edges": the router's own cures against coupling noise, which no
limit of the specification asks for. They sit on the nets from the foot to the four lane
stages (655 cells, 228 um of reach, mostly on M7), from the upper stages to the upper
lanes (623) and across the intake (265).

No engine repair cell sits on a path with less than +50 ps of routed setup slack, and
only 15 of the lane's sit between +10 and +50 ps. For each cell, the slack that it gained
was measured by taking it out in a session on the final database (buffers removed, or the
synthesized cell put back on a resized gate), timing on global-route estimates and
projecting the change onto the routed slack:

======================================  ===============  ===============
Repair cells                            Engine           Lane
======================================  ===============  ===============
Slew buffers with routed slack over     2,812 of 2,896   154 of 157
their gain
Setup buffers with routed slack over    2,280 of 2,750   402 of 510
their gain
Removable with +10 ps setup, hold met   2,567 slew,      107 slew,
at both corners, no slew or             1,560 setup      114 setup
capacitance violation (each kind
alone)
Gates sized or swapped toward speed     2,531 of 3,391   3,468 of 4,760
that go back to their synthesized cell
======================================  ===============  ===============

In the lane, 2,618 of those gates are SLVT cells, 12.2 points of the 27.4% share. Part of
the engine's slew buffers on the south-edge inputs also pad hold, by up to 58 ps at the
slow corner.

The engine's 2,370 nets over 50 um carry 6,316 repair buffers. A repeater on each net's
longest layer, spaced for the least delay per um at the slow corner (BUFx4 every 200 um on
M4 to 290 um on M7), would need at least 177 repeaters on 163 nets, since that count
prices one sink a net. The long spine nets are therefore not the cause of the repair
cells: the noise cures and the repair's habit of sizing every cell are. The lane's nets
all reach under 200 um and need no repeater.

The merge
---------

The merge's cells sit between the lanes (centroid at y 198.5 um), while the sorted queue
takes its inserts at y 29.5 um in the foot band. The stage record registers sit at
their lanes' result pins, so the long leg runs from the stages to the merge:

=====================  ====  =========  =========  ==========  ============
Leg                    Bits  Routed um  Repeaters  Switching   Worst setup
=====================  ====  =========  =========  ==========  ============
Stages to merge        252   22,110     296        0.089 mW    +267.2 ps
Merge to sorted queue  62    14,172     150        0.110 mW    +88.6 ps
=====================  ====  =========  =========  ==========  ============

The two legs are 5.3% of the engine's routed wire and draw 0.377 mW with their
repeaters. Moved into the foot band beside the queue, the merge would carry the 252
record bits of both lane pairs down to the foot instead of 62 insert bits: about 22 mm
more wire, 400 more repeaters and 0.09 mW more. The place of least wire lies about 38 um
lower, level with the lower lanes' result pins, and would save about 2.7 mm, 30
repeaters and 0.04 mW. These figures come from moving the unit's centroid in a model,
not from a new placement. The merge's place costs little, and it was left to the placer.

Not measured
------------

* The clock-pin power of registers is a fit, checked against one state of one cell.
* The switching of nets driven by ports, the clock root and the lanes' outputs in the
  engine, is in no instance's power, so neither this census nor the report counts it.
* The alternative places of the merge were not laid out or timed.
* Why the tree builder reacts to L14's netlist with a deeper trunk was not traced inside
  the builder.
* The repair cells' gains are projections from global-route estimates onto the routed
  slack. No layout with the cells taken out was routed, extracted or signed off in the
  census, and the lane's inverter pairs (734), the unconstrained scan-enable and test-mode
  trees and the rebuilt gates were not tried.
