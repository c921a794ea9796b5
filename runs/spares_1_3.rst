Spare cells of release 1.3, runs L22 to L24 and E34 to E36
==========================================================

These runs rebuild both levels from release 1.3's RTL (release 1.1's with release 1.2's
NaN rejection) with the spare groups of ``flow/common/spares.tcl``, inserted after global
placement and ahead of the scan stitch. The flow is otherwise release 1.2's. L24 and E36
are the layouts of release 1.3. Timing is the router's on wires extracted as sign-off
extracts them, setup at the slow corner and hold the worse of the two corners, after the
last hold round.

.. image:: engine_spares.png
   :width: 600
   :alt: The engine of E36 with the lanes of L24, every spare group of the engine and of
         each lane instance drawn over the dimmed cells

``lane_spares.png`` draws the lane's groups, numbered, over L24.

First insertion (L22, E34)
--------------------------

The first script placed one group at the centre of the logic of each grid cell with at
least 200 logic cells, and one more where a cell lay over 22 um from every group. It gave
23 groups in the lane and 33 in the engine. The floorplan check, extended to the spares,
failed three items on it::

   FAIL the lane's control unit (745 cells) has no spare group
   FAIL the engine's intake (990 cells) has no spare group
   FAIL 2 logic cells farther than 25 um: rebuffer2505 at (58.9, 112.2), rebuffer2507 at (58.9, 113.8)

A group took the name of the unit with most cells in its grid cell, so a unit that leads
no grid cell had none. The two buffers were added by repair after the insertion, in the
north channel between tables 0 and 1, where the only groups sat at the channel's foot, and
two clock buffers of the SRAMs landed there later too. The hold cells of both levels also
rose (lane 848 against 499 in L21, engine 3,111 against 2,347 in X4), which the next runs
did not repeat.

Fix: a unit with 200 or more cells outside the foot band that has no group gets one in
the grid cell where it has most cells, and the placeable rows themselves, on a 2.7 um
lattice, must lie within 22 um of a group, as the logic must.

Units and rows covered (L23, E35)
---------------------------------

L23 and E35 gave 27 and 38 groups. The lane check still failed on the same two buffers,
because a group meant for the rows at the channel's top was placed 26 um lower: its
anchor search took rows whose sites lie in the SRAM's soft pin band, found no room there,
and moved on to rows further off. Flat timing failed the lane pin-group budget of the
returns at the fast corner::

   u_lane0  returns   264   66.0   117.0   4.8   13.8   30-660 / 15-480
   FAIL u_lane0 returns out_min share 4.8 ps against budget 15 ps
   FAIL u_lane1 returns out_min share 13.7 ps against budget 15 ps

The returns group's only output is ``ret_ready``. Its spine register,
``gen_stage[0].u_stage.return_ready``, is clocked 23 ps after the lane's mean arrival at
the fast corner, and its hold slack in flat timing is +46.5 ps, so the path meets hold
with room while the share, which counts from the lane's mean, falls under the budget.
Release 1.1's layouts had read 33 ps there.

Fix: the returns' output minimum is derived again by the specification's rule, the
smallest measured share widened by 15 ps and rounded out to 5 ps: 4.8 - 15 = -10.2, so
-15 ps. The lane must then hold ``ret_ready`` 15 ps past its mean arrival, which its own
timing checks against the new output minimum. Anchors are now taken from the free stretches of rows, and a point
that no free site within reach can serve (cells that global placement left over an SRAM)
is left to the groups of the rows it is legalized to. The floorplan and route stages now
also follow the constraint files, which they read, so a budget change rebuilds them.

Release 1.3 layouts (L24, E36)
------------------------------

L24 has 24 groups (336 cells) and E36 37 groups (532 cells). Every check of the spares
passes on the placed and the final layouts of both levels (``make check-floorplan``,
``make check-floorplan-final``), and the bad copy fails them::

   PASS 21352 logic cells within 25 um of a spare group in each axis (0 farther: )
   PASS spares of the 26 groups near the intake, thresholds and registers: 38 buffers, 26 inverters, 208 logic (target 34, 21, 18)
   PASS 2 hclk spare flops in groups {05}, one group within 25 um of u_ahb_slave (target 2 to 4)
   PASS spare tie cells drive their group's nets, at most 21 loads, 22.63 fF (limit 46.08 fF) (0 faults: )

==================================  ============  ============  ============  ============
Figure                              L21 / X4      L22 / E34     L23 / E35     L24 / E36
==================================  ============  ============  ============  ============
Spare groups, lane / engine         none          23 / 33       27 / 38       24 / 37
Spare cells, lane / engine          none          322 / 476     378 / 543     336 / 532
Lane setup / hold (router)          n/a           +24.1 / +3.1  +26.7 / +3.2  +21.4 / +2.8
Engine setup / hold (router)        +35.6 / n/a   +57.9 / +7.3  +34.1 / +6.3  +66.5 / +5.5
Flat setup / hold                   +17.6 / +3.1  +24.1 / +2.9  +19.7 / +3.1  +21.4 / +3.1
Intake path (router, slow)          +35.6         +80.4         +90.8         +91.9
Lane placed cells / hold cells      21,268 / 499  21,968 / 848  21,581 / 416  21,688 / 553
Engine placed cells / hold cells    45,887 /      46,963 /      47,672 /      46,407 /
                                    2,347         3,111         3,675         2,329
Lane pin-group budgets              pass          pass          fail (fast)   pass
Spare check                         n/a           3 fail        1 fail        pass
==================================  ============  ============  ============  ============

The placed and hold cell counts are ``make hold-census``'s, with the spares counted in the
placed cells. The hold cells move by several hundred between runs whose inputs differ only
in the spares' places, because the repair's choice of delay cells and buffers and the
tree's clustering change with them; no run here was chosen for its hold count. L23's
row is that of the layouts re-timed with the new returns budget, which left them
unchanged. What was not run on L22 to L23 and E34 to E35: sign-off, which only judged L24
and E36 (``runs/release.rst``).
