Runs
====

Each row is one run of the flow on the committed scripts of its commit, at 8 threads.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, with ideal clocks and estimated wires, as the flow reports it after
detailed placement. Hold is at the fast corner. Overflow and DRC are empty until a run
reaches global and detailed routing. Area is the flow's design area (cells, taps and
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
=====  =======  =========  ========  ===========  =========  ========  =====  =====================  ==================================

Records
-------

* ``engine_placement.rst``: runs E1 to E5, the spine width and the sorted queue.
* ``lane_placement.rst``: run L1.

Pictures: ``lane_placed.png`` (run L1) and ``engine_placed.png`` (run E5), drawn by
``make pictures``.
