Recovery runs L15 to L21 and E24 to E33
=======================================

These runs fix the costs that the census of release 1.0 (``census_1_0.rst``) traced to
their causes. Each run is a whole build of its level from synthesis to the routed,
extracted layout on the committed scripts of the run's change, at 4 threads. Its timing
is read on the final layout's parasitics, extracted as sign-off extracts them, one corner
a session: setup at the slow corner and hold as the worse of the slow and fast corners.
The mean insertion delay is the registers' mean clock arrival at the slow corner, from
which the port budgets count. Cell counts leave out fill and tap cells and, in the engine,
the lanes. L21 and E33 are the layouts of release 1.1.

Setup repair on failing paths only (L15)
----------------------------------------

Cause: at L14's global route the repair sized every cell together before detailed routing
(RSZ-9969) for 65 failing ends, and its last step priced near misses higher: 9,429 cells
resized, 7,350 of them to another threshold voltage, most on paths that met.

Fix: setup repair takes ``-few_cells`` on the tree and on global routes, so that it
changes only the cells of failing paths, each change timed, and the flow skips the last
step (``SKIP_LAST_GASP``). The report lines of L15's global route::

   0 |  -83.220 |  -1315.5 | 33 | g_table\[3\].u_slice.sum\[23\]$_DFF_P_/D
   final |  +2.014 |  0.0 |  0 | u_decode.minus_count\[5\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 179 instances: 24 up, 0 up match, 32 down, 123 VT

====================  ===========  ===========
Lane                  L14          L15
====================  ===========  ===========
Cells resized on      9,429        179
global routes
SLVT share            27.4%        14.5%
Setup, final          +29.7 ps     +28.0 ps
Hold, final           +1.9 ps      +2.1 ps
Placed cells          21,385       21,478
====================  ===========  ===========

Setup repair with ``-recover_power 100`` at a 15 ps margin after it changed nothing, since
the lane stood at +2.0 ps on global routes then (a trial beside L15, not kept).

No noise cures (E24)
--------------------

Cause: the router cures nets into and over hardened blocks against coupling noise
(RSZ-9972), which no limit asks for. At E23's global route that took 3,216 buffers on
3,145 nets that broke no slew or capacitance limit.

Fix: ``set_signoff_parts -noise_cures 0`` after placement. E24, the engine on L14's lane
with L15's repair settings, built to global routes: the repair there added 153 buffers in
place of 3,218, and resized 18 cells in place of 6,820. Its hold repair on global routes
then added 3,989 hold cells against 2,680, since the cured nets had padded hold on the
south-edge inputs.

Clock gates on the table-load registers (L16, E25)
--------------------------------------------------

Cause: the lane stages' 1,024 table-data bits and each lane's 256 took the clock every
cycle, 1.267 mW and 4 x 0.315 mW of clock-pin power, although a table write reads them
only in a load cycle (3.3% of the workload's cycles).

Fix: a clock gate enabled by the load strobe in each lane stage and each lane (RTL). The
locked testbench, coverage and mutants pass on the new RTL at both levels. L16 and E25
add the noise cures' removal. Flat timing of E25 on L16 met every corner and mode (setup
+22.6 ps, hold +1.3 ps).

====================  ===========  ===========  ===========  ===========
Figure                L15          L16          E24 / E23    E25
====================  ===========  ===========  ===========  ===========
Placed cells          21,478       21,277       49,968       47,834
SLVT share            14.5%        10.1%        3.5%         4.4%
Mean insertion        282.5 ps     254.5 ps     494.2 ps     451.4 ps
Hold cells            n/a          408          2,991        3,602
Repair cells          n/a          1,443        7,121        4,608
====================  ===========  ===========  ===========  ===========

The lane's SLVT share fell further because the gated registers and their fanout left the
global-route repair with fewer failing ends.

Clock tree (L17 to L20, E26 to E28)
-----------------------------------

Cause: at ``-max_skew 30`` the tree builder gave the lane a trunk of single BUFx8 stages
and one more level over the gated registers (``census_1_0.rst``). The engine balances to
the lane view's latest register and follows it in whole buffer levels.

==========  ==========================================  =========  ==========  =====  =====
Run         Lane tree                                   Insertion  Setup/hold  Hold   Placed
                                                                               cells  cells
==========  ==========================================  =========  ==========  =====  =====
L16         ``-max_skew 30``, every buffer              254.5 ps   n/a         408    21,277
L17         ``-max_skew 35``, BUFx16f and BUFx24        220.5 ps   +29.0/-0.7  878    21,657
L18         as L17, last hold repair one corner a       220.5 ps   +29.0/+1.7  n/a    21,697
            session
L19         ``-max_skew 35``, BUFx12f, BUFx16f, BUFx24  218.6 ps   +17.6/+0.5  464    21,233
L20         ``-max_skew 35``, every buffer              240.1 ps   +25.7/+1.8  n/a    21,178
==========  ==========================================  =========  ==========  =====  =====

L20 missed the 234 ps target. L17 and L18 met it at 460 more hold cells than L19 for 2 ps.
L19 was kept.

L17 also failed hold at the slow corner by 0.7 ps on four ``ret_data`` inputs. Its last
hold repair timed both corners in one session and read those ends at +1.7 ps, while
sign-off's way, one corner a session with the port budgets' reference register picked at
that corner, read -0.7 ps::

   ret_data_reg[184]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  259.06  258.40   -0.67 (VIOLATED)

The last hold repair now runs three rounds, slow, fast and slow again, each with one
corner loaded and each timing the previous round's routed result (L18: +2.3 ps at the
slow corner, +1.7 ps at the fast one). A round that adds no cell routes nothing.

The engine on L19's lane, with three tree settings:

==========  ==========================================  =========  =====  ======  ===============
Run         Engine tree                                 Mean       Hold   Placed  Lane pin-group
                                                        arrival    cells  cells   budgets
==========  ==========================================  =========  =====  ======  ===============
E26         as L17, on L17's lane                       403.5 ps   5,719  50,371  not run
E27         as L19                                      417.3 ps   4,135  48,357  table_load of
                                                                                  lane 1 270.2 ps
                                                                                  against 270
E28         ``-max_skew 30``, every buffer              431.2 ps   3,471  47,994  all met
==========  ==========================================  =========  =====  ======  ===============

E27 failed flat timing's pin-group check: with the lane's settings, the engine's
clock-gated table-load registers launched late enough to take 270.2 ps of lane 1's 270 ps
budget at the slow corner. E28, with the builder's own buffers, kept every share within
its budget (the largest table-load share 226.6 ps). Its mean arrival fell by 63.0 ps
against the lane's 63.4 ps, and E29 below by 63.7 ps.

Recovery of idle repair cells (E29)
-----------------------------------

Cause: no engine repair cell sat on a path under +50 ps, and 2,280 of its 2,750 setup
buffers, from timing-driven global placement, had more routed slack than they gained.

Fix: ``flow/common/recover.tcl`` on the engine's global routes, after setup repair and
before hold repair. The report lines of E29::

   Recovery, before: slew buffers 465, setup buffers 4073, hold cells 293, setup WNS 20.0 ps
   Recovery: 3143 repair buffers with 50 ps of setup and 60 ps of hold slack
   Recovery, final: slew buffers 1917, setup buffers 1471, hold cells 322, setup WNS 49.5 ps

Slew and capacitance repair on the new routes put back 1,452 buffers on the nets whose
setup buffers had gone, so the step saves 1,150 of 4,538 repair cells, not 3,143.

Margin of the last hold repair (S-L11, L21, E30)
------------------------------------------------

The whole sign-off run of L19 with ``--record`` (S-L11) failed hold at the slow corner
and was stopped after its slack check::

   fail hold/func/SS: -0.002087 ns (at least 0), table_data[111] to table_data_reg[111]$_DFF_P_/D;
        22 of 9091 endpoints miss, by 0.02516 ns in all

The router's timing of the same layout and parasitics read that end at +0.49 ps. Both
timers count the input delay from the register nearest the mean clock arrival, and they
picked different ones: ``u_control.current_coarse[6]`` at 199.2 ps of early arrival in
the router, ``table_data_reg[169]``, behind the new table-load clock gate, at 196.8 ps in
sign-off. The extracted parasitics of the two were the same file.

Fix: the last hold repair aims at 3 ps with ``-hold_missed_only``, which raises the ends
under 3 ps and pads none above. L19 had 26 such ends at the slow corner and 9 at the fast
one, and E29 had 47 at the fast corner. The flow's checksums of global route and routing
now count the levels' settings, which hold this margin.

=========================  ===========  ===========  ===========  ===========
Figure                     L19          L21          E29          E30
=========================  ===========  ===========  ===========  ===========
Last repair's cells        40           75           n/a          272
Hold cells in all          464          499          3,419        3,120
Sign-off slack check,      -2.1 ps      +0.7 ps      n/a          n/a
hold
Flat timing, hold          n/a          n/a          +1.8 ps      +2.8 ps
=========================  ===========  ===========  ===========  ===========

E30 was built again on L21's views, which changed the engine's synthesis (36,852 cells
against 37,250) and its recovery (3,106 buffers taken out, 3,477 slew and setup buffers
left). The sign-off read of L21's hold, +0.7 ps, is still 2.6 ps under the router's.

Slew of the test-mode tree and port buffers (E30 to E33)
--------------------------------------------------------

A second whole sign-off run with ``--record``, on L21, was stopped when a timing session of
E30 outside the flow (design review row R3-2) found the engine's routed slew over its limit
at the slow corner on the ``test_mode`` tree, where one BUFx2 drives 16 clock-gate
test-enable pins, the new stage gates among them::

   rebuffer2661/A   320.0 limit   333.1 slew   (E30; 335.0 ps at rebuffer2606/A in E29)

In release 1.0 the noise cures had put five buffers on that tree on global routes. Without
them, the case-port repair on global routes found the net within its limit on estimated
wires, and routing took it over.

First fix (E31): each round of the last hold repair repairs slew and capacitance on the
extracted wires, with a 10% margin and the nets of ports under case analysis included.
The lane's sign-off run on L21 (S-L12) then passed, and the engine's on E31 (S-E10) failed::

   fail slew/func/SS: 3 pins over; worst rebuffer2661/A 0.3329 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hwdata[22], ahb_hwdata[8]

The router computes no slew on a net under case analysis, so the repair had not seen the
tree. And timing-driven placement had taken out the buffers of two AHB inputs, which
sign-off requires at every port that switches; 1.0's placement had kept them.

Second fix: the last repair frees the test ports from case analysis for its slew repair,
and the engine keeps its port buffers through placement and global routes. E32 showed
that the setting does not carry over between stages, and that the recovery of idle
repair cells took out eight rebuffers that stood alone at inputs; the recovery now leaves
every buffer at a port. E33 has a buffer at every port, and its worst slew at the slow
corner is 288.0 ps (``gen_stage[2].u_stage.table_data[99]``). The lane's rounds found
nothing to repair, so L21 stands. With the input buffers at their pins, the south-edge
hold cells fell from 2,117 (E31) to 1,497.

Release 1.1 layouts
-------------------

=========================  ===========  ===========  ===========  ===========
Figure                     L14          L21          E23          E33
=========================  ===========  ===========  ===========  ===========
Placed cells               21,385       21,268       49,968       45,817
Synthesis and scan         18,398       18,466       37,111       36,901
Repair cells               1,580        1,440        7,121        3,808
Hold cells                 481          499          2,991        2,347
Port buffers               740          740          1,581        1,606
Clock cells                186          123          1,164        1,155
SLVT share                 27.4%        10.0%        3.5%         6.8%
Mean insertion, slow       282.0 ps     218.6 ps     494.2 ps     420.1 ps
Setup, flat                n/a          n/a          +17.9 ps     +17.6 ps
Hold, flat                 n/a          n/a          +1.5 ps      +3.1 ps
=========================  ===========  ===========  ===========  ===========

The assembled engine holds 130,889 placed cells against 135,508. Flat timing of E33 with
four L21 lanes met every corner and mode with every lane pin-group share within its
budget, the lane-boundary check passed at the three corners, and the floorplan check and
the hand-off check passed. Global routing ended without overflow and detailed routing
without violations at both levels. The sign-off figures of L21 and E33 are in
``release.rst``.

What was not checked
--------------------

* Runs L15 to L20 and E24 to E32 were judged by the flow's and the project's own timing,
  not by sign-off, apart from S-L11 on L19 and the failed run on E31. The sign-off runs of
  L21 and E33 are in ``release.rst``.
* The hold cells of L15, L18 and L20 were not counted by the census.
* The engine's south-edge hold cells rose from 2,133 to 2,556 in E29, because the
  noise-cure buffers had padded those inputs, and stand at 1,497 in E33. They stay an
  open item.
* Removing the noise cures leaves coupling noise unguarded. Sign-off judges no crosstalk,
  and no limit of the specification asks for it.
