Runs
====

Each row is one run of the flow on the committed scripts of its commit: the placement
runs at 8 threads, the routing runs at 4 (the flow now pins 4).
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, with ideal clocks and estimated wires, as the flow reports it after
detailed placement. Hold is at the fast corner. Overflow is global routing's, DRC the router's
violations; both are n/a before routing. A sign-off row gives the sign-off command's
worst slack over every corner and mode. Area is the flow's design area (cells, taps and
macros) and its share of the core.

=====  =======  =========  ========  ===========  =========  ========  =====  =====================  ==================================
Run    Level    Stage      WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2, util.)      Change
=====  =======  =========  ========  ===========  =========  ========  =====  =====================  ==================================
L1     lane     placement  +18.6     0            -5.4       n/a       n/a    10,968 (53%)           first full lane
E1     engine   placement  -159.2    -120,467     -2.7       n/a       n/a    n/a                    QUEUE_DEPTH 32, 25 um spine
E2     engine   placement  -57.1     -228         +1.3       n/a       n/a    90,509 (93%)           tree compare in queue entries
E3     engine   placement  -143.5    -10,594      +1.3       n/a       n/a    90,536 (93%)           skid select copies
E4     engine   placement  -42.3     -83          +1.3       n/a       n/a    90,486 (85%)           40 um spine, 357.7 x 298.1 um
E5     engine   placement  +20.7     0            +1.5       n/a       n/a    89,334 (84%)           QUEUE_DEPTH 27
L9     lane     route      +30.9     0            +9.9       0         0      23,349 cells (56%)     routed lane, 3,795 hold buffers
E17    engine   route      +40.7     0            +15.0      0         0      n/a                    routed engine, 10,560 hold buffers
S-L6   lane     sign-off   +27.5     0            +11.0      0         0      24,937 cells (56.3%)   SIGNOFF PASS
S-E5   engine   sign-off   +55.8     0            +10.4      0         4,329  8,872 um2 of cells     FAIL: slew, gate sim, M4.W.3
S-L7   lane     sign-off   +27.7     0            +11.2      0         0      3,408 um2 of cells     PASS: memory vias, port buffer
E18    engine   route      n/a       n/a          n/a        0         0      n/a                    two buffers at lane clock pins
E19    engine   flat       +25.7     0            +8.9       0         0      n/a                    one buffer at lane clock pins
S-E6   engine   sign-off   +51.1     0            +8.5       0         0      8,756 um2 of cells     SIGNOFF PASS
S-L8   lane     sign-off   +27.7     0            +11.2      0         0      3,408 um2 of cells     PASS on the final commit
S-E7   engine   sign-off   +51.1     0            +8.5       0         0      8,756 um2 of cells     PASS on the final commit
=====  =======  =========  ========  ===========  =========  ========  =====  =====================  ==================================

Records
-------

* ``engine_placement.rst``: runs E1 to E5, the spine width and the sorted queue.
* ``lane_placement.rst``: run L1.
* ``lane_routing.rst``: the lane's routing runs and its sign-off runs up to S-L8.
* ``engine_routing.rst``: the engine's routing runs, its sign-off runs up to S-E7, the
  flat timing of the assembled engine and the lane boundary runs E18 and E19.
* ``mutants.rst``: the mutants that survived S-L7 and S-E6, and the hand-off check.

Pictures: ``engine_units.png`` shows the engine of the sign-off run S-E7 with the lanes of
S-L8, and ``lane_units.png`` the lane of S-L8 (``runs/engine_routing.rst``,
``runs/lane_routing.rst``). ``make pictures`` draws both from the final DEFs, without
wires and fill cells, and with the tap cells faint. Each cell is coloured by the unit in
its instance name. Logic that synthesis left without a hierarchical name takes the unit
it drives through its signal nets, or else the unit that drives it. Clock-tree, repair
and port buffers are grey. The legend gives the cell count of each unit.

In the engine picture the lanes' cells and memories are placed from the lane's DEF into
each instance, mirrored for lanes 1 and 3 (MY), and a light strip marks the pin edge of
every memory. The picture gives no colour of their own to the reset synchronizer, which
is counted with the foot, or to the threshold table and the query-load port, which are
counted with the intake. The sorted queue and the output buffer sit in the foot band
under the lanes, with the merge in the middle of the spine and the intake below it. In
the lane picture the port registers at the lane's top level are counted with the return
FIFO, and each of the five slices sits at the pin edge of its table.
