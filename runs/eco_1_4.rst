Metal-only change of release 1.4, runs M1 to M5
===============================================

These runs make release 1.4's change (STATUS[12] ``query_held``, ID ``0x52524503``) on
release 1.3's routed engine, layout E36, with spare cells alone. Each starts from E36 as
``make`` rebuilds it from the frozen sources, checked against the SHA-256 of release
1.3's final DEF (``eco/start.sha256``). The patched RTL is synthesized from the spare kinds
(44,679 cells, against 37,066 with every kind; the netlist serves only as the source of the
cone), the start's flop kinds, chains and spare cells are put into it, and the router's
netlist update takes it into E36 with every kind but the spares' barred. The update proves
6,324 nets equal and brings in 12 cells in every run::

   [INFO ECO-0020] Of 59171 inputs of registers, blocks and output ports 4 get another
   signal. 3 gates of the new netlist come, 2 signals are mended by a few gates, 0 inputs
   of gates move. The solver proved 6324 nets equal and gave up on 0.
   [INFO ECO-0023] Of 495425 cells 0 go and 12 come; 2 pins of cells that stay change
   nets; 23 nets have other pins.

The runs differ only in how ``tools/map_spares.tcl`` chose the spares. Timing is flat
timing of the engine with four lanes of L24 (``make flat-timing``), which names the worst
setup and hold through the taken spares at each corner. M5 is the layout of release 1.4.

.. image:: engine_eco_1_4.png
   :width: 600
   :alt: The engine of M5, dimmed, with the 12 taken spare cells, the two rewired start
         cells and the wires of the 31 rerouted nets drawn over it

``engine_eco_1_4_zoom.png`` shows the change's area at 8 pixels a micron. Both pictures
draw the 31 nets whose wires differ from E36's (``scripts/rerouted_nets.py``), the count
of sign-off's ``nets_rerouted``, and the legend gives sign-off's cell figures.

The cone
--------

===========  =====  ===========================  ===============================================
Kind         Cells  Spare taken (M5)             Function
===========  =====  ===========================  ===============================================
Flop         1      ``spare_18_stages_flop1``    ``u_registers.status[12]``
NAND2        1      ``spare_18_stages_nand20``   the clear: STATUS write with data bit 12
AOI22        1      ``spare_18_stages_aoi220``   the bit and not the clear, or the set term
NOR2         4      ``spare_18_stages_nor20``,   reset into D; ID read decode; the ORs of the
                    ``spare_12_foot_nor20``,     bit 0 and bit 12 read paths
                    ``spare_11_foot_nor20``,
                    ``spare_13_foot_nor20``
INV          4      ``spare_18_stages_inv0``,    the bit for the hold term; the continue term;
                    ``spare_19_registers_inv0``, the outputs of the two ORs
                    ``spare_11_foot_inv0``,
                    ``spare_13_foot_inv0``
NOR3         1      ``spare_18_stages_nor30``    the bit 12 term of the STATUS read
===========  =====  ===========================  ===============================================

Three gates come from the patched netlist, one is the new flop and eight are the update's
own gates, which mend the two read data bits whose values change. Every kind has a free
spare of the same function within reach, so no larger function stands in. Two start
cells (``_53636_`` and ``_53800_``, OAI22) keep their inputs and now drive the ORs.

The tries
---------

**M1** chose, for each cell, the spare nearest the centre of the box of every pin on its
nets, and connected the spare's inputs alone, because the step's table of pins left the
outputs out. Reading the taken spares' connections after routing showed it::

   spare_24_intake_nor20 NOR2x2_ASAP7_75t_SL
      A=net8085(11: load_slew8085/Y ...)
      B=_035910_(0: )

The state bit's D net had no driver. Fix: the table maps every pin, outputs too, and the
floorplan check now holds each taken spare to the change's connections and finds an
unread output (``make check-floorplan-eco``).

**M2** counted the logic that a cell joins over every net of its pins, supply nets
included, so each cell "joined" 990,866 pins and the spares gathered in groups 07, 13,
15 and 16 in the middle of the die. Fix: supply and clock nets are left out.

**M3** still counted every pin of each signal net: the NOR3 of the STATUS read joined 16
pins, most of them other readers of the address decode, and the cells went to groups 11,
15, 18, 19, 20 and 24. Fix: a cell joins the driver of each of its inputs and the readers
of its output.

**M4** mapped one cell at a time, the cell with the most placed neighbours first, each to
the free spare within reach with the least wire to its neighbours. Sign-off's frozen
check passed its 7 items (``--only frozen``: 0 cells added, removed, resized and moved,
32 nets rerouted), and its equivalence and RTL checks proved the spare flop as
``u_registers.status[12]`` (13,658 register next states, 6 of 6 items each). Flat timing
through the taken spares gave +114.5 ps of setup at the slow corner and +48.2 ps of hold at
the fast corner. The picture showed the clear term's NAND2 and the AOI22 in the foot band
(group 10, x 89 um), chosen when only their register-file drivers were placed, 135 um of
wire from the NOR2 and the flop in the spine. Fix: once every cell has a spare, each is
moved to the free spare of its function with the least wire, until none moves.

**M5** moved seven cells in two passes. The state logic now sits in group 18 of the spine
and the read path's gates in groups 11, 12 and 13 of the foot band. 31 nets are rerouted:
the 30 nets whose pins changed (22 signal nets and the 8 tie nets whose pins changed, in
groups 11, 12, 13, 18 and 19) and one neighbour (``_27340_``), none of them a clock net.
The router's detailed route of the changed nets took 2 s, and the whole change, from the
start check to the final database, under two minutes.

Frozen figures against the goals (S-X5, ``signoff/engine_eco.toml``):

=====================  ======  ======  ==========================================
Figure                 M4      M5      Goal
=====================  ======  ======  ==========================================
cells_added            0       0       0
cells_removed          0       0       0
cells_resized          0       0       0
cells_moved            0       0       0
nets_rerouted          32      31      at most 50 (specification, "Bound on the
                                       rerouted nets")
=====================  ======  ======  ==========================================

The new paths
-------------

Flat timing on M5 with four lanes of L24, functional mode, worst slack through each taken
spare's output (the sign-off setup figure of the engine stays +71.4 ps, in the threshold
table's adder):

==========================  ==================  ==================  ==================
Spare                       Setup, slow         Hold, slow          Hold, fast
==========================  ==================  ==================  ==================
``spare_18_stages_flop1``   +634.0 ps           +80.5 ps            +34.1 ps
``spare_18_stages_nor20``   +359.1 ps           +111.8 ps           +49.9 ps
``spare_18_stages_aoi220``  +359.1 ps           +111.8 ps           +49.9 ps
``spare_18_stages_nand20``  +359.1 ps           +324.9 ps           +163.9 ps
``spare_18_stages_inv0``    +706.2 ps           +111.8 ps           +49.9 ps
``spare_19_registers_inv0`` +433.6 ps           +197.5 ps           +85.8 ps
``spare_18_stages_nor30``   +458.0 ps           +136.3 ps           +67.9 ps
``spare_12_foot_nor20``     +360.8 ps           +196.4 ps           +106.3 ps
``spare_11_foot_nor20``     +184.4 ps           +127.6 ps           +60.7 ps
``spare_11_foot_inv0``      +184.4 ps           +127.6 ps           +60.7 ps
``spare_13_foot_nor20``     +136.7 ps           +136.3 ps           +67.9 ps
``spare_13_foot_inv0``      +136.7 ps           +136.3 ps           +67.9 ps
==========================  ==================  ==================  ==================

The set path, from the candidate head registers through the continue term's inverter,
the AOI22 and the NOR2 to the flop, keeps +359.1 ps, well inside the intake path's +91.9
ps. The worst setup through the read path's gates (+136.7 ps) is the ``hclk`` to ``clk``
crossing that ``set_max_delay`` bounds, from ``u_ahb_slave.request_address``. The worst hold
(+34.1 ps, fast) is the spare flop's scan path to ``u_foot.return_data[640]``, which the
change leaves as it was. No hold buffer was needed, so no spare buffer or inverter was
taken for hold. Flat timing of the assembled engine keeps +21.4 ps of setup and +3.1 ps
of hold, as on E36, and the lane pin-group budgets pass at every corner and mode.

The masks that change
---------------------

``make eco-masks`` compares every layer of the merged GDS with E36's, flat, and the top
cell's instances. M4 and M5 change the same twelve masks:

========  ==================  ==================  ==================
Layer     Shapes differ, M4   Shapes differ, M5   Area differing, M5
========  ==================  ==================  ==================
M2        138                 117                 0.818 um2
V1        122                 84                  0.027 um2
V2        182                 156                 0.051 um2
M3        113                 112                 1.305 um2
V3        69                  84                  0.036 um2
M4        65                  72                  2.456 um2
V4        66                  70                  0.040 um2
M5        56                  55                  4.688 um2
V5        48                  45                  0.035 um2
M6        67                  46                  10.358 um2
V6        87                  48                  0.049 um2
M7        43                  24                  8.694 um2
========  ==================  ==================  ==================

Every other layer, the base layers (well, fin, gate, active, implants, LIG, LISD, V0),
M1, V7, M8, M9 and the pin and label layers, has no shape that differs, and the 495,425
cell instances of the top, vias aside, are the same cells in the same places. A change
that reaches a spare's pins needs V1 and M2 at least; this one needs M7 too, for the
wire between the state bit in the spine and the read path in the foot band. The whole
comparison takes about four minutes (``build/eco/masks.txt``).

What was not run on M1 to M4: sign-off beyond the checks named above. M1 to M3 were judged
from the mapping log and the taken spares' connections only.
