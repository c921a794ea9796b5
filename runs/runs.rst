Runs
====

Each row is one run of the flow on the committed scripts of its commit: the placement
runs at 8 threads, the routing runs at 4 (the flow now pins 4).
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, with ideal clocks and estimated wires, as the flow reports it after
detailed placement. Hold is at the fast corner. Overflow is global routing's, DRC the router's
violations; both are n/a before routing. A sign-off row gives the sign-off command's
worst slack over every corner and mode. Area is the flow's design area (cells, taps and
macros) and its share of the core, or the placed standard cells' area. Hold cells and
placed cells are ``make hold-census``'s (placed cells leave out fill and tap cells and
the lanes inside the engine). The sign-off rows from L10 to E23 are the slack check
alone (``--only slack,electrical,sdc,clocks``); E20 is flat timing.

=====  ======  =========  ========  ========  =========  ========  =====  ==========  ============  ====================  =============================================
Run    Level   Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Hold cells  Placed cells  Area (um2, util.)     Change
=====  ======  =========  ========  ========  =========  ========  =====  ==========  ============  ====================  =============================================
L1     lane    placement  +18.6     0         -5.4       n/a       n/a    n/a         n/a           10,968 (53%)          first full lane
E1     engine  placement  -159.2    -120,467  -2.7       n/a       n/a    n/a         n/a           n/a                   QUEUE_DEPTH 32, 25 um spine
E2     engine  placement  -57.1     -228      +1.3       n/a       n/a    n/a         n/a           90,509 (93%)          tree compare in queue entries
E3     engine  placement  -143.5    -10,594   +1.3       n/a       n/a    n/a         n/a           90,536 (93%)          skid select copies
E4     engine  placement  -42.3     -83       +1.3       n/a       n/a    n/a         n/a           90,486 (85%)          40 um spine, 357.7 x 298.1 um
E5     engine  placement  +20.7     0         +1.5       n/a       n/a    n/a         n/a           89,334 (84%)          QUEUE_DEPTH 27
L9     lane    route      +30.9     0         +9.9       0         0      3,795       n/a           23,349 cells (56%)    routed lane, 3,795 hold buffers
E17    engine  route      +40.7     0         +15.0      0         0      10,560      n/a           n/a                   routed engine, 10,560 hold buffers
S-L6   lane    sign-off   +27.5     0         +11.0      0         0      n/a         n/a           24,937 cells (56.3%)  SIGNOFF PASS
S-E5   engine  sign-off   +55.8     0         +10.4      0         4,329  n/a         n/a           8,872 um2 of cells    FAIL: slew, gate sim, M4.W.3
S-L7   lane    sign-off   +27.7     0         +11.2      0         0      n/a         n/a           3,408 um2 of cells    PASS: memory vias, port buffer
E18    engine  route      n/a       n/a       n/a        0         0      n/a         n/a           n/a                   two buffers at lane clock pins
E19    engine  flat       +25.7     0         +8.9       0         0      n/a         n/a           n/a                   one buffer at lane clock pins
S-E6   engine  sign-off   +51.1     0         +8.5       0         0      n/a         n/a           8,756 um2 of cells    SIGNOFF PASS
S-L8   lane    sign-off   +27.7     0         +11.2      0         0      3,637       24,613        3,408 um2 of cells    PASS on the final commit
S-E7   engine  sign-off   +51.1     0         +8.5       0         0      10,901      57,663        8,756 um2 of cells    PASS on the final commit
L10    lane    sign-off   +24.1     0         +2.5       0         0      483         21,623        3,157 um2 of cells    lane pin-group budgets, delay cells
L11    lane    sign-off   +30.3     0         +3.5       0         0      1,218       22,105        3,193 um2 of cells    budgets widened, scan inputs buffered
L13    lane    sign-off   +40.5     0         +1.8       0         0      774         21,610        3,156 um2 of cells    last hold repair on extracted wires
L14    lane    sign-off   +29.7     0         +1.9       0         0      481         21,385        3,164 um2 of cells    no hold repair on the tree
E20    engine  flat       +16.8     0         -3.7       0         0      5,601       53,579        8,353 um2 of cells    delay cells, margin 5 ps
E21    engine  sign-off   +137.8    0         -2.3       0         0      7,849       54,650        8,426 um2 of cells    margin 10 ps
E22    engine  sign-off   +157.0    0         +2.6       0         0      4,927       51,979        8,271 um2 of cells    last hold repair on extracted wires
E23    engine  sign-off   +132.8    0         +1.4       0         0      2,991       49,968        8,149 um2 of cells    no hold repair on the tree; flat +17.9 / +1.5
S-L9   lane    sign-off   +29.7     0         +1.9       0         0      481         21,385        3,164 um2 of cells    PASS, --record, release build
S-E8   engine  sign-off   +51.9     0         +1.4       0         0      2,991       49,968        8,149 um2 of cells    PASS, --record, release build
S-L10  lane    sign-off   +29.7     0         +1.9       0         0      481         21,385        3,164 um2 of cells    PASS, --release on 618ad3b
S-E9   engine  sign-off   +51.9     0         +1.4       0         0      2,991       49,968        8,149 um2 of cells    PASS, --release on 618ad3b
=====  ======  =========  ========  ========  =========  ========  =====  ==========  ============  ====================  =============================================

Records
-------

* ``engine_placement.rst``: runs E1 to E5, the spine width and the sorted queue.
* ``lane_placement.rst``: run L1.
* ``lane_routing.rst``: the lane's routing runs and its sign-off runs up to S-L8.
* ``engine_routing.rst``: the engine's routing runs, its sign-off runs up to S-E7, the
  flat timing of the assembled engine and the lane boundary runs E18 and E19.
* ``mutants.rst``: the mutants that survived S-L7 and S-E6, and the hand-off check.
* ``hold_closure.rst``: the hold cells by class, their causes and runs LX1, L10 to L14 and
  E20 to E23.
* ``release.rst``: the release build and its runs S-L9, S-E8, S-L10 and S-E9.

Pictures: ``engine_units.png`` shows the engine of the release run S-E9 with the lanes
of S-L10, and ``lane_units.png`` the lane of S-L10 (``runs/release.rst``). ``make
pictures`` draws both from the final DEFs, without wires and fill cells, and with the
tap cells faint. Each cell is coloured by the unit in its instance name. Logic that
synthesis left without a hierarchical name takes the unit it drives through its signal
nets, or else the unit that drives it. Clock-tree, repair and port buffers are grey. The
legend gives the cell count of each unit.

In the engine picture the lanes' cells and memories are placed from the lane's DEF into
each instance, mirrored for lanes 1 and 3 (MY), and a light strip marks the pin edge of
every memory. The picture gives no colour of their own to the reset synchronizer, which
is counted with the foot, or to the threshold table and the query-load port, which are
counted with the intake. The sorted queue and the output buffer sit in the foot band
under the lanes, with the merge in the middle of the spine and the intake below it. In
the lane picture the port registers at the lane's top level are counted with the return
FIFO, and each of the five slices sits at the pin edge of its table.
