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
alone (``--only slack,electrical,sdc,clocks``); E20 is flat timing. Power is the sign-off
run's, on the workload, with the specification's SRAM estimates. SLVT is the share of
SLVT cells among the level's cells, fill and taps left out. Insertion is the registers'
mean clock arrival at the slow corner.

From L15 on, a route row gives the final layout's slack on wires extracted as sign-off
extracts them, one corner a session (setup at the slow corner, hold the worse of slow and
fast), and a flat row gives the engine's flat timing with its four lanes
(``recovery_1_1.rst``).

The setup slack of E21, E22 and E23 is not the sign-off check's figure. It is the first
path of the slack check's setup report, which lists the ``path delay`` group first: the
clock-domain crossings from ``hclk`` to ``clk`` that ``set_max_delay`` bounds, such as
``u_ahb_slave.request_address[8]`` to ``u_registers.read_data[28]`` at +132.8 ps on E23.
The check's own figure, ``setup_slack_ns``, is the worst over every group, corner and mode,
which S-E8 and S-E9 give: +51.9 ps on E23's layout, in the ``clk`` group
(``u_threshold_table.u_add.b_reg[28]`` to ``raw_sum_reg[18]``). The slack check alone, run
again on E23's layout for this note, gave +51.9 ps and listed the +132.8 ps path first.
E21 and E22 no longer exist to be timed again.

=====  ======  =========  ========  ========  =========  ========  =====  ==========  ============  ==========  =====  ==============  ====================  =============================================
Run    Level   Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Hold cells  Placed cells  Power (mW)  SLVT   Insertion (ps)  Area (um2, util.)     Change
=====  ======  =========  ========  ========  =========  ========  =====  ==========  ============  ==========  =====  ==============  ====================  =============================================
L1     lane    placement  +18.6     0         -5.4       n/a       n/a    n/a         n/a           n/a         n/a    n/a             10,968 (53%)          first full lane
E1     engine  placement  -159.2    -120,467  -2.7       n/a       n/a    n/a         n/a           n/a         n/a    n/a             n/a                   QUEUE_DEPTH 32, 25 um spine
E2     engine  placement  -57.1     -228      +1.3       n/a       n/a    n/a         n/a           n/a         n/a    n/a             90,509 (93%)          tree compare in queue entries
E3     engine  placement  -143.5    -10,594   +1.3       n/a       n/a    n/a         n/a           n/a         n/a    n/a             90,536 (93%)          skid select copies
E4     engine  placement  -42.3     -83       +1.3       n/a       n/a    n/a         n/a           n/a         n/a    n/a             90,486 (85%)          40 um spine, 357.7 x 298.1 um
E5     engine  placement  +20.7     0         +1.5       n/a       n/a    n/a         n/a           n/a         n/a    n/a             89,334 (84%)          QUEUE_DEPTH 27
L9     lane    route      +30.9     0         +9.9       0         0      3,795       n/a           n/a         n/a    n/a             23,349 cells (56%)    routed lane, 3,795 hold buffers
E17    engine  route      +40.7     0         +15.0      0         0      10,560      n/a           n/a         n/a    n/a             n/a                   routed engine, 10,560 hold buffers
S-L6   lane    sign-off   +27.5     0         +11.0      0         0      n/a         n/a           n/a         n/a    n/a             24,937 cells (56.3%)  SIGNOFF PASS
S-E5   engine  sign-off   +55.8     0         +10.4      0         4,329  n/a         n/a           n/a         n/a    n/a             8,872 um2 of cells    FAIL: slew, gate sim, M4.W.3
S-L7   lane    sign-off   +27.7     0         +11.2      0         0      n/a         n/a           n/a         n/a    n/a             3,408 um2 of cells    PASS: memory vias, port buffer
E18    engine  route      n/a       n/a       n/a        0         0      n/a         n/a           n/a         n/a    n/a             n/a                   two buffers at lane clock pins
E19    engine  flat       +25.7     0         +8.9       0         0      n/a         n/a           n/a         n/a    n/a             n/a                   one buffer at lane clock pins
S-E6   engine  sign-off   +51.1     0         +8.5       0         0      n/a         n/a           n/a         n/a    n/a             8,756 um2 of cells    SIGNOFF PASS
S-L8   lane    sign-off   +27.7     0         +11.2      0         0      3,637       24,613        n/a         10.9%  234             3,408 um2 of cells    PASS on the final commit
S-E7   engine  sign-off   +51.1     0         +8.5       0         0      10,901      57,663        n/a         n/a    n/a             8,756 um2 of cells    PASS on the final commit
L10    lane    sign-off   +24.1     0         +2.5       0         0      483         21,623        n/a         n/a    n/a             3,157 um2 of cells    lane pin-group budgets, delay cells
L11    lane    sign-off   +30.3     0         +3.5       0         0      1,218       22,105        n/a         n/a    n/a             3,193 um2 of cells    budgets widened, scan inputs buffered
L13    lane    sign-off   +40.5     0         +1.8       0         0      774         21,610        n/a         n/a    n/a             3,156 um2 of cells    last hold repair on extracted wires
L14    lane    sign-off   +29.7     0         +1.9       0         0      481         21,385        n/a         27.4%  282.0           3,164 um2 of cells    no hold repair on the tree
E20    engine  flat       +16.8     0         -3.7       0         0      5,601       53,579        n/a         n/a    n/a             8,353 um2 of cells    delay cells, margin 5 ps
E21    engine  sign-off   +137.8    0         -2.3       0         0      7,849       54,650        n/a         n/a    n/a             8,426 um2 of cells    margin 10 ps
E22    engine  sign-off   +157.0    0         +2.6       0         0      4,927       51,979        n/a         n/a    n/a             8,271 um2 of cells    last hold repair on extracted wires
E23    engine  sign-off   +132.8    0         +1.4       0         0      2,991       49,968        n/a         3.5%   494.2           8,149 um2 of cells    no hold repair on the tree; flat +17.9 / +1.5
S-L9   lane    sign-off   +29.7     0         +1.9       0         0      481         21,385        54.3        27.4%  282.0           3,164 um2 of cells    PASS, --record, release build
S-E8   engine  sign-off   +51.9     0         +1.4       0         0      2,991       49,968        241.3       3.5%   494.2           8,149 um2 of cells    PASS, --record, release build
S-L10  lane    sign-off   +29.7     0         +1.9       0         0      481         21,385        54.3        27.4%  282.0           3,164 um2 of cells    PASS, --release on 618ad3b
S-E9   engine  sign-off   +51.9     0         +1.4       0         0      2,991       49,968        241.3       3.5%   494.2           8,149 um2 of cells    PASS, --release on 618ad3b
L15    lane    route      +28.0     0         +2.1       n/a       n/a    n/a         21,478        n/a         14.5%  282.5           n/a                   setup repair on failing paths alone
E24    engine  grt        +17.0     0         n/a        n/a       n/a    n/a         n/a           n/a         n/a    n/a             n/a                   no noise cures, on L14
L16    lane    route      n/a       0         n/a        n/a       n/a    408         21,277        n/a         10.1%  254.5           n/a                   table-load clock gates
E25    engine  flat       +22.6     0         +1.3       n/a       n/a    3,602       47,834        n/a         4.4%   451.4           n/a                   table-load clock gates, no noise cures
L17    lane    route      +29.0     0         -0.7       n/a       n/a    878         21,657        n/a         9.7%   220.5           n/a                   tree: skew 35, BUFx16f and BUFx24
E26    engine  route      n/a       n/a       n/a        n/a       n/a    5,719       50,371        n/a         6.6%   403.5           n/a                   tree as L17
L18    lane    route      +29.0     0         +1.7       n/a       n/a    n/a         21,697        n/a         9.7%   220.5           n/a                   last hold repair one corner a session
L19    lane    route      +17.6     0         +0.5       0         0      464         21,233        n/a         10.0%  218.6           n/a                   tree: skew 35, BUFx12f to BUFx24
L20    lane    route      +25.7     0         +1.8       n/a       n/a    n/a         21,178        n/a         10.0%  240.1           n/a                   tree: skew 35, every buffer
E27    engine  flat       +17.6     0         n/a        n/a       n/a    4,135       48,357        n/a         4.2%   417.3           n/a                   tree as L19; table-load budget missed
E28    engine  flat       +17.6     0         +1.2       n/a       n/a    3,471       47,994        n/a         n/a    431.2           n/a                   tree: skew 30, every buffer
E29    engine  flat       +17.6     0         +1.8       0         0      3,419       46,790        n/a         5.6%   430.5           n/a                   recovery of idle repair cells
S-L11  lane    sign-off   +26.5     0         -2.1       0         0      464         21,233        n/a         10.0%  218.6           n/a                   FAIL hold at table-load inputs; stopped, L19
L21    lane    route      +26.5     0         +0.7       0         0      499         21,268        n/a         10.0%  218.6           n/a                   last hold repair at 3 ps
E30    engine  flat       +17.6     0         +2.8       0         0      3,120       46,370        n/a         6.4%   423.4           n/a                   on L21; test_mode slew 333 ps (R3-2)
S-L12  lane    sign-off   +26.5     0         +0.7       0         0      499         21,268        53.3        10.0%  218.6           3,129 um2 of cells    PASS, --record, L21
E31    engine  flat       +17.6     0         +3.1       0         0      3,123       46,377        n/a         6.4%   423.4           n/a                   slew repair in the last hold repair
S-E10  engine  sign-off   n/a       n/a       n/a        0         n/a    3,123       46,377        n/a         6.4%   423.4           n/a                   FAIL slew and port buffers on E31; stopped
E32    engine  route      n/a       n/a       n/a        0         0      n/a         n/a           n/a         n/a    n/a             n/a                   port buffers kept; recovery took 8 out
E33    engine  flat       +17.6     0         +3.1       0         0      2,347       45,817        n/a         6.8%   420.1           n/a                   recovery keeps port buffers
S-E11  engine  sign-off   +60.5     0         +3.1       0         0      2,347       45,817        22.7        6.8%   420.1           7,832 um2 of cells    FAIL levels alone; spine power alone; E33
S-L13  lane    sign-off   +26.5     0         +0.7       0         0      499         21,268        53.3        10.0%  218.6           3,129 um2 of cells    PASS, --release on 41e25e7
S-E12  engine  sign-off   +60.5     0         +3.1       0         0      2,347       45,817        235.9       6.8%   420.1           7,832 um2 of cells    PASS, --release on 41e25e7
X1     engine  eco net    n/a       n/a       n/a        n/a       n/a    n/a         n/a           n/a         n/a    n/a             n/a                   netlist update alone: every flop loses scan
X2     engine  eco route  -23.8     -23.8     n/a        0         0      n/a         n/a           n/a         n/a    n/a             n/a                   engine's hold rounds on the ECO; moved a cell
X3     engine  eco route  +44.0     0         +3.1       0         0      2,347       45,871        n/a         n/a    n/a             n/a                   own hold rounds; 11 start cells shifted
X4     engine  eco route  +35.6     0         +3.1       0         0      2,347       45,887        n/a         n/a    420.1           n/a                   start cells locked in repair (release 1.2)
X4     engine  flat       +17.6     0         +3.1       0         0      2,347       45,887        n/a         n/a    420.1           n/a                   four lanes of L21
S-L14  lane    sign-off   +26.5     0         +0.7       0         0      499         21,268        53.3        10.0%  218.6           3,129 um2 of cells    PASS, --record, L21 again
S-X1   engine  sign-off   +39.9     0         +3.1       0         0      2,347       45,887        235.9       6.8%   420.1           7,838 um2 of cells    PASS, --record, X4 with lanes of L21
S-L15  lane    sign-off   +26.5     0         +0.7       0         0      499         21,268        53.3        10.0%  218.6           3,129 um2 of cells    PASS, --release on 19f9b6e
S-L16  lane    sign-off   +26.5     0         +0.7       0         0      499         21,268        53.3        10.0%  218.6           3,129 um2 of cells    PASS, --release on 19f9b6e, again
S-E13  engine  sign-off   +60.5     0         +3.1       0         0      2,347       45,817        235.9       6.8%   420.1           7,832 um2 of cells    PASS, --release on 19f9b6e, E33
S-X2   engine  sign-off   +39.9     0         +3.1       0         0      2,347       45,887        235.9       6.8%   420.1           7,838 um2 of cells    PASS, --release on 19f9b6e, X4
S-L17  lane    sign-off   +26.5     0         +0.7       0         0      499         21,268        53.3        10.0%  218.6           3,129 um2 of cells    PASS, --release on afdc77f
S-E14  engine  sign-off   +60.5     0         +3.1       0         0      2,347       45,817        235.9       6.8%   420.1           7,832 um2 of cells    PASS, --release on afdc77f, E33
S-X3   engine  sign-off   +39.9     0         +3.1       0         0      2,347       45,887        235.9       6.8%   420.1           7,838 um2 of cells    FAIL rebuilt alone: views not built; X4
S-X4   engine  sign-off   +39.9     0         +3.1       0         0      2,347       45,887        235.9       6.8%   420.1           7,838 um2 of cells    PASS, --release on afdc77f, X4
L22    lane    route      +24.1     0         +3.1       n/a       n/a    848         21,968        n/a         n/a    219.4           n/a                   first spare groups, 23; control has none
E34    engine  route      +57.9     0         +7.3       n/a       n/a    3,111       46,963        n/a         n/a    408.1           n/a                   first spare groups, 33; intake has none
E34    engine  flat       +24.1     0         +2.9       n/a       n/a    3,111       46,963        n/a         n/a    408.1           n/a                   four lanes of L22
L23    lane    route      +26.7     0         +3.2       n/a       n/a    416         21,581        n/a         n/a    n/a             n/a                   groups for units and rows, 27; 2 cells far
E35    engine  route      +34.1     0         +6.3       n/a       n/a    3,675       47,672        n/a         n/a    433.2           n/a                   groups for units and rows, 38
E35    engine  flat       +19.7     0         +3.1       n/a       n/a    3,675       47,672        n/a         n/a    433.2           n/a                   returns budget: FAIL 4.8 ps against 15
L24    lane    route      +21.4     0         +2.8       0         0      553         21,688        n/a         11.2%  226.7           n/a                   anchors on free rows, returns -15 ps, 24
E36    engine  route      +66.5     0         +5.5       0         0      2,329       46,407        n/a         5.2%   424.7           n/a                   anchors on free rows, 37 (release 1.3)
E36    engine  flat       +21.4     0         +3.1       0         0      2,329       46,407        n/a         5.2%   424.7           n/a                   four lanes of L24
S-L18  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, --record, L24
S-L19  lane    sign-off   n/a       n/a       n/a        n/a       n/a    n/a         n/a           n/a         n/a    n/a             n/a                   stopped after 2 s: make ran the lane again
S-L20  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, --record, L24 with its spare map
S-E15  engine  sign-off   +71.4     0         +3.1       0         0      2,329       46,407        236.2       5.2%   424.7           7,922 um2 of cells    PASS, --record, E36 with lanes of L24
S-L21  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, --release on d0c407d
S-E16  engine  sign-off   +71.4     0         +3.1       0         0      2,329       46,407        236.2       5.2%   424.7           7,922 um2 of cells    PASS, --release on d0c407d
M1     engine  eco route  n/a       n/a       n/a        0         0      2,329       46,407        n/a         n/a    n/a             n/a                   12 spares taken, their outputs left open
M2     engine  eco route  n/a       n/a       n/a        0         0      2,329       46,407        n/a         n/a    n/a             n/a                   supply nets counted: spares mid-die
M3     engine  eco route  n/a       n/a       n/a        0         0      2,329       46,407        n/a         n/a    n/a             n/a                   every pin of a net counted
M4     engine  flat       +21.4     0         +3.1       0         0      2,329       46,407        n/a         5.2%   424.7           n/a                   one cell at a time; 32 nets rerouted
M5     engine  flat       +21.4     0         +3.1       0         0      2,329       46,407        n/a         5.2%   424.8           n/a                   moves to nearer spares; 31 nets (release 1.4)
S-L22  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, --record, L24
S-E17  engine  sign-off   +71.4     0         +3.1       0         0      2,329       46,407        236.2       5.2%   424.7           7,922 um2 of cells    PASS, --record, E36, start of release 1.4
S-X5   engine  sign-off   +71.4     0         +3.1       0         0      2,329       46,407        236.2       5.2%   424.8           n/a                   FAIL design only (16 runs), --record, M5
S-X6   engine  sign-off   n/a       n/a       n/a        n/a       n/a    2,329       46,407        n/a         n/a    n/a             n/a                   --only the bench-fed checks: 7 passed, M5, folded bench
S-L23  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, --release on 3897b9e
S-E18  engine  sign-off   +71.4     0         +3.1       0         0      2,329       46,407        236.2       5.2%   424.7           7,922 um2 of cells    PASS, --release on 3897b9e
S-X7   engine  sign-off   +71.4     0         +3.1       0         0      2,329       46,407        236.2       5.2%   424.8           n/a                   PASS, --release on 3897b9e, M5
E37    engine  route      +71.1     0         +3.6       0         0      3,007       47,558        n/a         n/a    452.7           n/a                   from RTL with the repairs, first end rule
E37    engine  flat       +21.4     0         +3.1       0         0      3,007       47,558        n/a         n/a    452.7           n/a                   four lanes of L24; bench case of section 3 fails
S-L24  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, --record, L24
S-E19  engine  sign-off   +71.5     0         +3.1       0         0      3,007       47,558        236.5       n/a    452.7           8,022 um2 of cells    FAIL record only (figures not recorded), E37
E38    engine  route      +61.9     0         +4.8       0         0      3,854       48,524        n/a         n/a    448.5           n/a                   load ends the open query at an idle head
E38    engine  flat       +21.4     0         +3.1       0         0      3,854       48,524        n/a         n/a    448.5           n/a                   four lanes of L24
S-E20  engine  sign-off   +64.6     0         +3.1       0         0      3,854       48,524        236.3       n/a    448.5           8,083 um2 of cells    FAIL bench, gatesim, coverage, mutants: records read from the checkout
S-E21  engine  sign-off   +64.6     0         +3.1       0         0      3,854       48,524        236.3       5.5%   448.5           8,083 um2 of cells    PASS, --record, E38; two survivors in the query-load unit
S-E22  engine  sign-off   +64.6     0         +3.1       0         0      3,854       48,524        236.3       5.5%   448.5           8,083 um2 of cells    PASS, --record, E38, the grown bench
E39    engine  route      +49.4     0         +3.1       0         0      3,339       47,680        n/a         n/a    411.2           n/a                   threshold hold kept for every written slot
E39    engine  flat       +21.4     0         +3.1       0         0      3,339       47,680        n/a         n/a    411.2           n/a                   four lanes of L24
S-L25  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, L24, figures compared with S-L24
S-E23  engine  sign-off   +50.0     0         +3.0       0         0      3,339       47,680        n/a         n/a    411.2           8,061 um2 of cells    FAIL rebuilt, levels: E38's hand-off files, no lane run
S-L26  lane    sign-off   +24.5     0         +2.9       0         0      553         21,688        53.5        11.2%  226.7           3,194 um2 of cells    PASS, L24, figures compared with S-L24
S-E24  engine  sign-off   +50.0     0         +3.0       0         0      3,339       47,680        236.8       6.1%   411.2           8,061 um2 of cells    PASS, --record, E39
=====  ======  =========  ========  ========  =========  ========  =====  ==========  ============  ==========  =====  ==============  ====================  =============================================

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
* ``release.rst``: the release builds and their runs, S-L9, S-E8, S-L10 and S-E9 of
  release 1.0, S-L12, S-E11, S-L13 and S-E12 of release 1.1, and S-L14, S-X1, S-L15,
  S-L16, S-E13, S-X2, S-L17, S-E14, S-X3 and S-X4 of release 1.2, S-L18 to S-L21,
  S-E15 and S-E16 of release 1.3, and S-L23, S-E18 and S-X7 on release 1.4's commit 3897b9e.
* ``census_1_0.rst``: where the power and the cells of release 1.0 go, and why.
* ``recovery_1_1.rst``: runs L15 to L21, E24 to E33, S-L11 and S-E10, which fixed those
  costs at their causes.
* ``spares_1_3.rst``: runs L22 to L24 and E34 to E36, the spare cells of release 1.3, with
  ``engine_spares.png`` and ``lane_spares.png``, which draw every group over the layouts.
* ``eco_1_2.rst``: the ECO runs X1 to X4 of release 1.2 on release 1.1's engine (E33),
  with ``engine_eco.png`` and ``engine_eco_zoom.png``, which draw X4's added, rewired and
  removed cells and the wires of its nets.
* ``eco_1_4.rst``: the metal-only runs M1 to M5 of release 1.4 on release 1.3's engine
  (E36), with ``engine_eco_1_4.png`` and ``engine_eco_1_4_zoom.png``, which draw M5's taken
  spares and rerouted nets.
* ``repairs.rst``: runs E37 and E38, the engine laid out again from RTL with the
  query-held change and the repairs of thresholds and query loads, and S-L24 and S-E19 to
  S-E22.
* ``threshold_hold.rst``: run E39, the engine laid out again after the threshold hold was
  kept for every written slot, and S-L25, S-L26, S-E23 and S-E24.

Pictures: ``engine_units.png`` shows the engine of this build (layout E39, sign-off run
S-E24) with the lanes of L24, and ``lane_units.png`` the lane of L24 (S-L20,
``runs/release.rst``). ``make pictures`` draws both from the final DEFs, without wires and fill cells, and with the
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
