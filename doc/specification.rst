=========================
Weidena-RRE specification
=========================

Weidena-RRE refines product-quantization candidates inside a CXL vector-search memory
expander. The GPU sends you candidates with a coarse distance. For each one the engine reads
a 160-byte residual record from device memory, corrects the coarse distance with the
record's ternary residual and the query's INT8 table, and returns the best candidates of
each query in ascending order of refined distance. The residual format, five ternary digits
packed in one byte, follows the FaTRQ reference (FaTRQ: Tiered Residual Quantization for LLM
Vector Search in Far-Memory-Aware ANNS Systems), section III-C (multiplication-free
encoding) and section III-D (compact FaTRQ code). Pruning against the k-th best distance of
a top-K queue follows the SpANNS reference (SpANNS: Optimizing Approximate Nearest Neighbor
Search for Sparse Vectors Using Near Memory Processing), section V-B (data flow, step 4) and
section V-C (design details).

The engine is built in ASAP7 for a 943 ps clock (1.06 GHz). The top level is ``engine``,
which holds the spine and four instances of the hardened partition ``lane``
(``u_lane0`` to ``u_lane3``). The ports and registers are given in the interface
specification (doc/interface.rst).

This specification describes release 1.3, the base for the next tape-out. Its function is
release 1.2's: release 1.1 with the rejection of NaN coarse distances at intake, which
release 1.2 made as an ECO on release 1.1's routed engine and which release 1.3 takes into
the RTL and synthesizes with the rest (see "NaN rejection" below). Release 1.3 adds spare
cells at both levels, so that the next change can be made in the metal layers alone (see
"Spare cells" below). The RTL of release 1.3 is frozen, and a later functional change is a
patch in ``eco/`` with a reason from a report, a review or a change request, which its run
record gives.

Data flow
=========

#. A candidate word enters at the south edge and is registered there. The intake checks its
   tag, opens or ends queries, and compares its coarse distance with the sum of its query's
   working threshold and the programmed margin. A candidate above that sum is rejected
   before any read.
#. Every other candidate gets a lane, chosen round robin over the lanes that have a free
   metadata slot. Its index, query identifier and coarse distance are written into that
   lane's metadata RAM, and one read request for five 32-byte beats is issued.
#. The memory controller returns the five beats, in request order, on the return bus of
   that lane. Each beat is registered at the south edge, passes one spine stage beside the
   lane's pin group and enters the lane's return FIFO.
#. For each beat the lane decodes 32 bytes into 160 ternary digits, reads one row of each
   of its five query tables (1,280 bits) and adds the selected INT8 values. After the fifth
   beat it applies the record's scale and offset and the coarse distance, and drops the
   record if the result is above its query's working threshold.
#. Survivors of the four lanes are merged into the sorted queue, one insertion a cycle.
   At each batch boundary the queue's last entry can become its query's working threshold.
#. When a query has ended and its last record is finished, its survivors move into the
   output buffer and leave on the survivor port in ascending order, while the next query's
   survivors enter the queue.

Formats
=======

Words at the ports
------------------

=====================  =========================================================================
Item                   Layout
=====================  =========================================================================
Candidate word         ``cand_data[27:0]`` record index, ``[31:28]`` query tag, ``[63:32]`` coarse distance (FP32). ``cand_last`` marks the last candidate of its query.
Survivor word          ``surv_data[27:0]`` record index, ``[31:28]`` query tag, ``[63:32]`` refined distance (FP32). ``surv_last`` marks the last word of its query.
Empty-query word       Distance ``0x7F800000`` (+infinity), the query's tag, index ``0xFFFFFFF``, with ``surv_last``.
Read request address   ``rd_req_addr`` = RECORD_BASE + 5 x index, modulo 2^35, in 32-byte units.
Read request tag       ``rd_req_tag`` = {lane[1:0], metadata slot[5:0]}. Every beat of the return carries it.
Query load address     ``query_addr[9:6]`` slot (0 to 11), ``[5:3]`` beat (0 to 4), ``[2:0]`` table (0 to 4).
=====================  =========================================================================

A query tag is a slot number from 0 to 11. Tags 12 to 15 are invalid.

Residual record
---------------

A record is five beats of 32 bytes. Byte j of beat b (bits ``[8j+7:8j]``) holds the
ternary digits of dimensions 160b + 5j + i for i = 0 to 4, packed as the FaTRQ reference
gives it in section III-D:

   y = sum over i of 3^i x (t_i + 1), with t_i in {-1, 0, +1}

so digit i is (y / 3^i) mod 3, less one. A vector has 768 dimensions, so 768 / 5 rounds up
to 154 digit bytes, the same count that section V-C of the FaTRQ reference gives for a
768-dimension vector.

==========  ==============  ============================================================
Beat        Bytes           Contents
==========  ==============  ============================================================
0 to 3      0 to 31         Digit bytes of dimensions 0 to 639.
4           0 to 25         Digit bytes of dimensions 640 to 769. Dimensions 768 and 769 (digits 3 and 4 of byte 25) are padding and are not summed.
4           26 to 27        Scale (FP16, byte 26 holds bits [7:0]).
4           28 to 29        Offset (FP16, byte 28 holds bits [7:0]).
4           30 to 31        Reserved, not read.
==========  ==============  ============================================================

The scale and offset take the place of the record's scalar metadata and the linear
calibration of section III-E of the FaTRQ reference.

Query tables
------------

Each lane holds five query tables, one per digit position. Row 5 x slot + b of table t
holds, in byte j, the INT8 value (two's complement) of dimension 160b + 5j + t. A beat
therefore reads the same row from all five tables, and table t meets digit t of every byte.
Rows 60 to 63 are not used. A query occupies 25 rows (five tables by five beats), and 12
queries fill a table.

Arithmetic
==========

The lane computes the refined distance r from the coarse distance c, the record's digits
and scalars, and the query's table. The model and the RTL agree bit for bit.

Integer sum
-----------

S is the exact signed sum, over the 768 dimensions, of the table value times the digit
(-1, 0 or +1). Its magnitude is at most 768 x 128 = 98,304, which is below 2^17, so S fits
in 18 bits signed and converts to FP32 exactly. A digit byte above 242 in the summed range
(beats 0 to 3, and bytes 0 to 25 of beat 4) adds nothing for all five of its digits and
pulses the lane's digit error, which sets its lane's bit in STATUS. Bytes 26 to 31 of beat 4
are not checked.

Floating-point operations
-------------------------

Three FP32 operations are performed in this order:

#. P = fp32(scale) x fp32(S)
#. Q = P + fp32(offset)
#. r = c + Q

These rules hold for every operation, including the threshold-plus-margin sum at intake:

* The FP16 scale and offset convert to FP32 exactly. An FP16 subnormal reads as a zero of
  the same sign, and FP16 infinity and NaN become FP32 infinity and NaN.
* An FP32 subnormal input (the coarse distance, a threshold, the margin) reads as a zero of
  its sign.
* Each result is rounded once, to nearest even, as if the exponent range were unbounded.
  A rounded magnitude below 2^-126 is then replaced by a zero of the same sign (flush to
  zero). A result that rounds up to exactly 2^-126 is kept. Overflow gives an infinity of
  the result's sign.
* An exact zero sum is +0, except (-0) + (-0), which is -0. The product of a zero and a
  finite value is a zero whose sign is the exclusive OR of the operands' signs. fp32(S) of
  S = 0 is +0.
* inf - inf and 0 x inf give NaN. A NaN operand gives NaN. Every NaN result is the
  canonical ``0x7FC00000``.

A refined distance can be negative.

Order of FP32 values
--------------------

Every compare of FP32 values in the engine (lane drop, intake rejection, sorted queue,
output order, threshold update) uses the unsigned order of

   ord(x) = x[31] ? ~x : (x | 0x80000000)

so -0 sorts below +0, negative values below positive ones, and a NaN with sign 0 above
+infinity. A NaN with sign 1 sorts below -infinity. An FP32 subnormal operand of a compare
reads as a zero of its sign.

* A record is dropped in its lane when ord(r) > ord(working threshold of its query).
* A candidate is rejected at intake when its coarse distance c is a NaN (exponent all ones,
  fraction not zero, either sign), or when ord(c) > ord(threshold + margin), where the sum
  is formed by the FP32 rules above from the query's working threshold and MARGIN. The sum
  may itself be a NaN, and the order then applies to it as to any value. Release 1.1 used
  the order alone, so a NaN with sign 1 (such as the host's default NaN ``0xFFC00000``)
  passed intake and cost a read.

Survivor order
--------------

Survivors are ordered by the pair (ord(distance), index), so equal distances go out lowest
index first. An empty entry of the queue holds (+infinity, ``0xFFFFFFF``) and is marked
empty. An empty entry sorts after every occupied entry, even one holding the same pair or a
NaN. A query sends min(QUEUE_DEPTH, number of its survivors) words. A query with no
survivor sends the empty-query word alone.

Query lifecycle
===============

Opening and ending queries
--------------------------

A query is opened by its first candidate and ends in order with the candidate stream. You
end a query by setting ``cand_last`` on its last candidate. A candidate whose tag differs
from the open query's also ends the open query (before that candidate), sets
STATUS.query_switch and opens a new query with its own tag. A load for the open query's
slot ends it too, once no candidate of that query waits at the intake (see Query loads). A candidate with tag 12 to 15
is dropped, whatever its distance. It gets no read and is not counted in COUNT_CANDIDATES
or in the batch, its ``cand_last`` is ignored, and it sets STATUS.cand_tag only.

A candidate with a valid tag and a NaN distance is a rejected candidate like any other. It
opens a query, ends the open query when its tag differs, ends its own query with
``cand_last``, is held when it would open a third query, and counts in COUNT_CANDIDATES,
COUNT_REJECTED and the batch. It also sets STATUS.cand_nan in the cycle in which it is
taken.

At most two queries are live, the open one and the finishing one (ended, with reads still
out or survivors not yet handed off). Each live query has a context, which holds a one-bit
query identifier (qid), its slot, a working threshold, an in-flight count and an ended
flag. A new
query takes the qid that is not in use. The qid travels with every read in the lane's
metadata RAM, so that two successive queries on one slot are kept apart.

A candidate that would open a third query is held at the intake, and ``cand_ready`` falls,
until the oldest query has been handed to the output buffer.

Thresholds
----------

A query opened on slot s starts with working threshold THRESHOLD[s], the programmed value
(+infinity after reset), whatever an earlier query on s left. The threshold table keeps the
sum THRESHOLD[s] + MARGIN of every slot and the sum of each live query's working threshold
and MARGIN, refreshing them in turn with one FP32 adder (14 sums, one a cycle). The
candidate that opens a query is compared with its slot's sum, and the query's working sum
copies that sum on the same edge, so the programmed threshold applies from the first
candidate. From the edge where the core performs a write of THRESHOLD[s] until every sum
has been refreshed with the last values written, a candidate that would open a query on s
waits at the intake, so the query's working threshold and its sum come from one programmed
value. The wait ends 18 core cycles after the last THRESHOLD or MARGIN write that the core
performs meanwhile. A write of THRESHOLD or MARGIN is acknowledged on the AHB only after
those 18 cycles, so every query opened after the write's response starts from the new value,
and the next write is normally performed only after the response. Only a fabric reset that
cuts a write's response lets a further write fall inside the wait, which it then extends. Which candidates of a live query see a new
MARGIN is free (interface, "Cases where requests meet").
A working sum that follows a batch update lags it
by at most 17 cycles, and until then the larger, older sum applies, which can only reject
fewer candidates.

The batch is counted as the intake takes candidates.
After every BATCH_LENGTH candidates with a valid tag
(counted over all queries), the engine looks at the sorted queue. If the queue holds
survivors of query q and its last entry is occupied, q's working threshold becomes that
entry's distance. BATCH_LENGTH = 0 turns the update off. Because the queue fills as
returns arrive, which candidates are rejected depends on the memory's timing. A working
threshold never falls below the distance of the query's final last survivor, so every
rejection can be checked once the query is out. It requires c to be a NaN or
ord(c) > ord(T + MARGIN), where T is the distance of the query's last word if it sent
QUEUE_DEPTH survivors, and THRESHOLD[s] otherwise. A NaN candidate never gets a read. A
testbench takes the rejected candidates from the read requests that it sees.

Reads and refinement
--------------------

Every accepted candidate that is not rejected gets a read. Its lane is chosen round robin
over the lanes with a free metadata slot, and the slots of a lane are used in order. The
query's in-flight count goes up by one. A lane finds the working threshold of each record
through the record's qid (``live_threshold0`` or ``live_threshold1``), and reads table row
5 x slot + beat of that qid's slot.

Merge, queue and hand-off
-------------------------

The sorted queue holds survivors of one query at a time, the oldest live one. A lane's
survivors wait in a small FIFO in the spine. The merge takes one survivor a cycle, round
robin over the lanes whose FIFO head belongs to the queue's query. A survivor of the other
query waits at the head of its FIFO. The in-flight count of a query goes down when a
dropped record is reported and when a survivor is inserted.

The queue is a systolic chain. An entry compares the value passing down with its own, keeps
the smaller and passes the larger on, so one insertion a cycle holds at any depth.

The queue's query is handed off when it has ended, its in-flight count is zero, and the
output buffer is free. An end marker then enters the chain behind the last survivor. As the
marker passes entry k it copies the entry into output slot k and clears it, so the next
query's survivors can follow the marker directly. The queue then belongs to the next query
and the old query's context is free. The output buffer sends its occupied entries in
ascending order, one word a cycle, with ``surv_last`` on the last word, and becomes free
after that word is taken.

Query loads
===========

A query load writes row 5 x ``query_addr[9:6]`` + ``query_addr[5:3]`` of table
``query_addr[2:0]`` in all four lanes in the same cycle. Load a query's 25 rows before you
send its first candidate. Loads and candidates are ordered by the ``clk`` edge at which each
is taken at its port, and a load taken at the same edge as a candidate counts as the
earlier. A query on slot s is refined with exactly the rows for s taken before its first
candidate.

* A load for slot s is held, and ``query_ready`` falls once the port buffer is full, while
  a query on s is live or a candidate taken before the load waits to open a query on s.
  Loads behind it wait too.
* A candidate that would open a query on slot s waits at the intake while a load for s
  taken before it is held, so rows loaded while an earlier query on s is live are in force
  for the next query on s sent after them.
* A load for the slot of the open query ends that query in the first cycle in which no
  candidate with its tag waits at the intake, without setting STATUS.query_switch.
  Candidates of the query that follow without a gap continue it with the old rows, and a
  candidate with its tag taken after the end opens a new query with the new rows. This
  keeps the engine going when you end queries by a change of tag and load the next tables
  first. Send a query's candidates without a pause, or end it with ``cand_last``, before
  you load its slot again.

Both port buffers show their second entry to the query-load unit, which keeps, for each
load in its buffer, the number of waiting candidates that were taken at the port before
it (0 to 2). A load whose number is 0 came before every waiting candidate, so it holds back
a query that would open on its slot and ends the open query on its slot; a load with a
waiting candidate of its slot ahead of it is held for that candidate's query.
* A load with slot 12 or above, beat 5 or above, or table 5 or above is taken at the port
  at once, even when its slot is live, writes nothing and sets STATUS.load_invalid.
* A table write takes the table's only port for one cycle. The lane pops no return beat in
  that cycle, so the refinement of every lane waits one cycle for each row loaded while it
  runs.

Resets
======

The two clock domains have their own resets and can be reset alone.

Core reset
----------

``rst_n`` is asynchronous to ``clk``. Both its edges pass through a two-flop synchronizer,
and no register of the core has an asynchronous reset. The synchronizer output clears every
south-edge ready and outgoing valid register (``cand_ready``, ``query_ready``,
``rd_ret0_ready`` to ``rd_ret3_ready``, ``rd_req_valid``, ``surv_valid``). One register
later the rest of the spine is reset, and each lane registers that reset again at its
boundary. Let F be the first edge at which the synchronizer's first flop samples ``rst_n``
low, the first or the second edge after the fall. The port controls clear at edge F + 2, the
spine is in reset from edge F + 3 and each lane from edge F + 4. The ports therefore stop
transfers one edge before the logic behind them is in reset, and no port takes a transfer
while that logic is in reset. Hold ``rst_n`` low for at least 4 ``clk`` cycles.

A core reset clears every register of the core domain, configuration and counters
included, and every query, read and survivor in flight is lost. The query tables keep their
rows, and a load taken up to edge F + 2 is either written or lost.
The memory controller must drop the returns of
every read request that it accepted before ``rst_n`` rises. After ``rst_n`` rises, ready
and valid stay low until the synchronizer releases (two or three edges later), and the core
takes a transfer from the first cycle in which a port shows ready again. The interface
specification gives the transfers at each edge.

Fabric reset
------------

``ahb_hresetn`` is released by the AHB fabric on an ``hclk`` edge, so the ``hclk`` domain
uses it directly as its synchronous reset. A fabric reset alone ends the AHB transfer in
progress and changes nothing in the core domain. The first transfer after it is performed
normally.

AHB transfers across a reset
----------------------------

Core registers are reached from ``hclk`` through a four-phase handshake. An ERROR response
means that the access was not performed. A transfer during a core reset, or one whose
acknowledge has not arrived when the core reset is seen on the ``hclk`` side, ends with
ERROR. The core takes requests again only 32 ``clk`` cycles after its reset ends, and keeps
its ready flag low until then. A request raised on the ``hclk`` side from a stale view of that
flag, as the core reset began, is then seen to fail and withdrawn with ERROR before the core
takes any request, so an access that ends with ERROR is never performed. After its
reset the core also ignores a request that is already high until it has seen it low, so an
access is never performed twice. After a fabric reset the ``hclk`` side raises a
new request only after it has seen the acknowledge low for 4 ``hclk`` cycles in a row, so a
stale acknowledge is never taken for a new one. Both guards need the period of ``hclk`` to
lie between one and eight ``clk`` periods (2.5 ns against 943 ps is 2.7).

Clocks, modes and test
======================

======  ======  ==================  ===============  ==============================================
Clock   Port    Functional period   Shift period     Domain
======  ======  ==================  ===============  ==============================================
Core    clk     0.943 ns            10 ns            Everything but the AHB slave.
Fabric  hclk    2.5 ns              10 ns            AHB slave and its half of the handshake. Asynchronous to ``clk``.
======  ======  ==================  ===============  ==============================================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1). The clock uncertainty is 28 ps for setup and 8 ps for hold in both
modes. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

The design is full scan. Each chain holds at most about 1,000 flops of one clock domain. A
lane has eight chains, which end at its own scan ports. In the engine each lane chain
starts with a segment of spine flops taken nearest that lane's pins, and the spine has
eleven ``clk`` chains and one ``hclk`` chain of its own. The chains are stitched by location
after global placement, and each flop's inverted output feeds the next, so a chain inverts
at every flop. In the layout of release 1.3 a lane chain holds 487 or 488 lane flops after
190 spine flops (677 or 678 in all), the spine's own ``clk`` chains hold 681 flops and its
``hclk`` chain 100 (runs L24 and E36), the spare flops included. Every clock gate is the kit's integrated clock gate behind a
wrapper, with ``test_mode`` on its test-enable pin, so every gated register shifts in test.
``test_mode`` also bypasses the reset synchronizer, so the core reset follows ``rst_n``
directly in test.

Floorplan
=========

The lanes are placed as two mirrored pairs around a vertical spine. Lanes 0 and 2 sit west
of it in R0, and lanes 1 and 3 east of it in MY, with lanes 0 and 1 in the lower pair. The channel
between the lower and upper lane of each side is at most 10 um wide and holds no logic.

A lane, in its R0 frame, has its pins on the east edge, towards the spine. Its SRAMs form
two rows. The north row holds table 0 (MY) and table 1 (R0) facing a shared vertical
channel, and table 2 (MY) facing east. The south row holds tables 3 and 4 around a second
channel, and the metadata RAM facing east. A horizontal band between the rows carries the
digits and the query-load data from the east region, where the return FIFO, the decoders,
the accumulation and the finish logic sit. The adder slice of each table is placed in the
channel at its pin edge. The SRAM pins are all on one edge, on M4, and leave room for hold
buffers.

The engine's foot band runs along the south edge under the lanes. It holds the port
registers and the reorder of the interleaved return bits, which cross there, and the AHB
slave at its west end by its pins. The spine holds the intake, the threshold table and the
request path near the foot, the merge in the middle, and the stages for the upper pair
further north. The placer puts the sorted queue and the output buffer into the foot band
under the lanes, on both sides of the spine, where the room for their flops is (the layout
pictures in ``runs/`` show it).

Signal routing uses M1 to M5 in the lane and M1 to M7 in the engine, whose M6 and M7 pass
over the lanes. M8 and M9 carry power.

Clock tree
----------

``clk`` enters at the spine foot. The engine's tree reaches the four lane clock pins over
matched routes. Every register of the engine (foot, intake, merge and lane stages) is
balanced to the lane clock pin plus the lane's own insertion delay, taken from the lane's
timing views, to avoid hold buffers on the buses between the spine and the lanes. Inside the
lane the SRAMs hang on the register tree: each SRAM clock pin gets a buffer of its own on
the leaf of the nearest register, since a clock pin loads a leaf as much as its registers
do. The balance costs hold cells at the south-edge inputs instead. With a mean clock
arrival of 424.7 ps at the slow corner, 5% derates and a minimum input delay of 0, the
engine's 1,213 south inputs that need them take 1,696 hold cells (run E36, review row
R2-6; 1,497 on 1,185 inputs in release 1.1's E33), while the buses to the lanes take none.

The lane's tree is built from its three strongest clock buffers, at most 35 ps of skew,
which gives a mean register arrival of 226.7 ps at the slow corner (run L24, 218.6 ps in
release 1.1's L21). The
engine's tree keeps the builder's own choice of buffers and 30 ps of skew, because the
table-load registers of the lane stages sit behind clock gates and a tighter choice
clocked them late enough to leave their lane pin-group budget (run E27). Those registers,
and the lanes' own table-load input registers, take a clock only in a cycle that carries
a table load, since a table write alone reads them. The port budgets count from the
mean clock arrival at the port registers, so the later clock of the balanced port
registers does not shorten them, and the port registers must stay close to that mean.

Hold is repaired with the kit's delay cells, first on global routes and last on the
routed layout, timed on its wires extracted as sign-off extracts them. Each repair aims
just under 0, so that no end that meets hold is padded, and the last one aims the ends
that miss 2 ps past 0.

The lane's view gives the insertion delay of its latest register, late-derated, while the
registers at its pins are among the earliest of its tree. Balanced to the view alone, the
spine's stage registers were clocked up to 56 ps after the lane registers that they feed at
the slow corner. One buffer (BUFx4) in front of each lane's clock pin, added once the tree
is built, moves the lanes about 33 ps later and centres that skew.

The balance is checked in flat timing of the routed levels at every corner. On each
register-to-register path between a lane and the spine, in either direction, the capture
clock may arrive at most 50 ps before or after the launch clock, with each arrival taken
midway between early and late. That is about 5% of the period, the window that the port
registers keep around the mean clock arrival, because the lane's own port budgets count
from that mean. Each lane's insertion delay in the flat design, from its clock pin to the
earliest and to the latest of its register and SRAM clock pins, must be within 25 ps of
the value that the lane's timing view of the same corner gives at that pin's slew. That
is half the skew limit, because the engine's registers are balanced to the view's value
and an error in the view moves all of them.

Power grid
----------

The lane's grid uses M1 and M2 rails and M5 straps over the whole lane, which also reach the
SRAMs' M4 supply pins. The lane's supply pins are those M5 straps. The engine adds M6 and M7
straps, joins the lanes' M5 straps where they cross, and carries an M8 and M9 mesh fed at
points that stand for the parent die's bumps. The lane's own IR-drop run takes its supply
only where the engine's M6 straps cross its M5 straps, so the drop along the M5 straps is
counted at the lane level.

The lane's M5 straps are 0.216 um wide at a 2.7 um pitch, and its standard-cell rows start
one row in from the edge so that every rail gets its vias. The engine's M8 and M9 straps
keep 1.2 um of spacing, which the wide-metal rule needs, and its bumps stand on M9 at a
34.56 um pitch both ways (99 points for each net), as the 2.6 W/mm2 over the SRAM rows
asks. The lane's run is fed at the 1,416 crossings of each net in the frame of the lower
lanes; the upper lanes see the engine's M6 straps at another offset (5.2 um against
4.1 um), so the lane's figure stands for the lower pair.

Spare cells
===========

Both levels carry groups of spare cells, so that a later change can be made in the metal
layers alone. A group is a small set of cells placed together on legal sites. Its logic
cells have every input tied and no output connected, and its two spare flops are clocked
and stitched into a scan chain, so that a change that takes one touches neither the clock
tree nor the chain order. Every spare instance is named ``spare_NN_REGION_ROLE``, where NN
is the group's number on its level, REGION the floorplan region that the group serves and
ROLE the cell's place in the group (``tiehi``, ``tielo``, ``flop0``, ``hflop0``, ``nand20``
and so on). The group's tie nets are ``spare_NN_high`` and ``spare_NN_low``.

Contents of a group
-------------------

================================  ==================================  =====================================
Cells                             Kind                                Inputs tied to
================================  ==================================  =====================================
One buffer, one inverter          BUFx2 and INVx4, or BUFx4 and       low
                                  INVx2 in alternate groups
NAND2x2, NAND3x2, AOI22x1         two- and three-input NAND, AND-OR   low
NOR2x2, NOR3x2, OAI22x1           two- and three-input NOR, OR-AND    high
AO32x2                            the AND-OR kind that each level's   low
                                  netlist uses most
OA332x2                           the OR-AND kind that each level's   high
                                  netlist uses most
Two SDFHx1 (RVT)                  the design's own scan flop          D low, SI and QN in the chain
TIEHIx1, TIELOx1                  one high and one low tie cell       none
================================  ==================================  =====================================

The logic and tie cells are SLVT, so that a spare on a path such as the intake's is not
slower than the cell that it stands in for, and they count in the SLVT share. The
AND-type inputs go low and the OR-type inputs high, so that every spare output rests at a
known level. A tie cell carries at most 21 inputs, 22.6 fF of pins and wire in the
engine (run E36) against its limit of 46.1 fF. The spare flops are RVT SDFHx1, the flop of
about 93% of the engine's scan flops. The most used kinds are found by query from the
netlist when the spares are inserted: AO32 (3,198 engine cells, 2,696 lane cells) and OA332
(1,688 and 563) in release 1.3.

Grid and regions
----------------

The grid covers the placeable rows of each region of the floorplan, cut into cells of
about 25 um: in the engine the foot band (357.7 x 34.0 um, 14 grid cells of 25.5 x 34.0 um)
and the spine between the lanes (40.7 x 263.5 um, 22 grid cells of 20.4 x 24.0 um), and
in the lane its core (158.5 x 129.1 um, 30 grid cells of 26.4 x 25.8 um). A grid cell that
holds at least 200 logic cells after global placement takes a group at the centre of its
logic, moved to the nearest free stretch of rows, so the groups follow the data flow: the foot band's port registers and queue, the
intake, threshold table and request path, the merge and the lane stages in the engine, and
the input FIFO and decoders, the five slices and the finish logic in the lane. Each
group is named after the unit that most of its grid cell's logic belongs to, or ``foot``
in the engine's foot band, and a unit of at least 200 cells outside the foot band that
leads no grid cell gets a group of its own in the grid cell where it has most cells
(the lane's control unit). A logic cell that lies more than 22 um from every group in
either axis then gets a group at the centre of such cells nearby, and so does a point of
the placeable rows on a 2.7 um lattice, since repair and clock buffers are placed there
later (the channel between tables 0 and 1 took two such buffers in run L23). The 22 um
leave room for legalization and repair, so that every logic cell of the final layout
lies within 25 um of a group in each axis.

A group's cells fill about four rows of a 3.24 um window at the nearest free sites. Rows
stop at the macros' halos and leave the channel between the lanes empty, and the
soft band in front of each SRAM's pin edge is kept free for hold buffers, so no spare lies
in a halo, a pin band or the channel.

Capacity
--------

The plan asks for about 1% of each level's placed cells, and for enough cells near the
intake, threshold table and register file to make release 1.2's change again in metal.
That change took 71 cells as an ECO: 15 logic cells and a tie cell from the patch's cone, 34
buffers (24 BUFx3, 5 BUFx2 and 5 BUFx6f) and 21 inverters (run X4). A metal-only change
cannot resize a start cell either, so it needs the same buffers, and a spare gate may have
to stand for a gate of another kind, so the logic bound is the cone's 18 cells.

==============================  ======================  ======================
Figure                          Lane                    Engine
==============================  ======================  ======================
Groups                          24 (19 dense, 1 unit,   37 (30 dense, 7 reach)
                                4 reach)
Spare cells                     336                     532
Spare flops                     48 on ``clk``           74 on ``clk``, 2 on ``hclk``
Share of the level's cells      1.55%                   1.15%
==============================  ======================  ======================

A group holds 12 usable cells and two tie cells, 14 in all. The share is above the plan's
1% in the lane, because its channels between the SRAMs need groups of their own to keep
the reach. In the engine, 22 groups lie within 22 um of a cell of the intake, threshold
table or register file when the spares are inserted. Their base cells give 22 buffers, 22
inverters and 176 logic cells, against 34, 21 and 18, so 12 more buffers (BUFx3, the kind
that the ECO took most) go into those groups, one a group. The floorplan check counts the
cells of the groups within 25 um of those units on the placed and the final layout, and
fails if any kind falls short: on run E36 26 groups hold 38 buffers, 26 inverters and 208
logic cells.

The two ``hclk`` spare flops go into the group nearest the densest part of the AHB slave
(group 05 in the foot band, run E36), on the ``hclk`` chain. Every other spare flop is on a ``clk`` chain of its level.

Spare cells in the flow
-----------------------

The groups are inserted after global placement, ahead of the scan stitch, so the spare
flops join the chains by location, and before clock tree synthesis, so they hang on the
ungated clock of their region's tree. Every spare is placed on legal sites and fixed at
once, and detailed placement legalizes the design around the groups. The logic and tie
cells and the tie nets are marked do-not-touch, which keeps every repair, resize and buffer
removal away from them. The spare flops are not marked, because the tree builder refuses
a marked sink, and they keep their kind through the flow (the floorplan check looks at it).
Fill cells take only free sites, so they leave the groups alone.

Sizes and margins
=================

The first figures below are derived from the plan's estimates. The first synthesis
through the flow then replaced the cell areas, and the outlines and the queue depth were
derived again from it (see "Measured at the first synthesis" below).

Lane outline
------------

The first estimate takes 0.12 um2 a cell. The macros are five fakeram7_64x256 of
33.25 x 46.8 um (1,556 um2 each) and one fakeregfile_64x64 of 8.36 x 28.0 um (234 um2).

   (24,000 x 0.12 + 5 x 1,556 + 234) um2 / 0.52 = (2,880 + 8,015) / 0.52 = 20,950 um2

The lane is about 160 x 130 um (20,800 um2, 52.4% utilization). Utilization is the cell
area plus the macro area over the core area, as the flow computes it. A 155 x 130 um
outline would give 54%.

Engine outline
--------------

The width is two lanes and the spine, 160 + 40 + 160 = 360 um. The height is the foot band,
two lanes and the channel, 20 + 130 + 10 + 130 = 290 um. With a boundary of about 2.5 um
on each side and 5 um along the north edge, the engine is about 365 x 295 um (107,700 um2),
a ratio of 1.24 with the long side south. The spine's own cells (16,000 x 0.12 = 1,920 um2)
would need only 3,700 um2 at 52%, so the engine's outline is set by the lanes, the channel
and the wiring of the spine and foot, not by its cells. Over the whole outline the cells and
macros fill (112,000 x 0.12 + 4 x 8,015) / 107,700 = 42%.

The south edge carries 1,513 pins. The return group (1,064 pins) is centred on the spine,
with ``clk`` and ``rst_n`` at its middle, and the other 447 pins follow east of it. East of
the spine's centreline there are then 1 + 532 + 447 = 980 pins in 182.5 um, so the pitch can
be at most 0.186 um, almost four M5 tracks of 48 nm. The west edge carries 178 pins over
295 um.

Measured at the first synthesis
-------------------------------

The first synthesis through the flow, at the slow corner with scan-ready flops and the
clock gates kept, gave these counts. The queue depth is the one that brings the engine
nearest the planned 112,000 cells.

=============================  ==========  ==========================================
Item                           Planned     Measured
=============================  ==========  ==========================================
Lane cells                     24,000      18,647 (10,421 um2 with the memories)
Spine cells at QUEUE_DEPTH 27  16,000      37,445 (depth 32: 41,560; 24: 35,653)
Engine cells in all            112,000     4 x 18,647 + 37,445 = 112,033
QUEUE_DEPTH                    32          27 (accepted 16 to 40)
=============================  ==========  ==========================================

The spine is more than twice the plan's estimate because of its registers: the port
registers and skid buffers of the south edge, one stage of every lane path beside each
lane, four survivor FIFOs, and the queue and output buffer, which together hold about
14,000 flops. The lane outline follows from its measured area at 52% starting
utilization: 10,421 um2 / 0.52 = 20,040 um2, placed as 158.5 x 129.6 um (51.7%). The
engine outline then keeps the plan's 40 um spine and a ratio of 1.2:1 with the long side
south: width 2 x 158.5 + 40.7 = 357.7 um, height 298.1 um, which leaves a foot band of
34.6 um under the lanes and the 4.32 um channel between the lower and upper lane of each
side. At a 25 um spine (the narrowest outline at 1.2:1) the placer spread the sorted queue
along the foot band across the whole die and the placed engine missed 943 ps by 159 ps.

Rate
----

Each lane refines one record every five cycles, one beat a cycle:

   4 lanes x 1 record / 5 cycles = 0.8 records a cycle
   0.8 x 1 / 943 ps = 848 M records/s
   848 M/s x 160 B = 4 x 32 B / 943 ps = 135.7 GB/s of returns

The return buses deliver exactly the lanes' rate, so a lane cycle that is lost is never
made up. The intake takes one candidate and issues one read request a cycle, so it does not
limit the rate. The output buffer lets insertion go on while the previous query is sent.

Cost of query loads during refinement
-------------------------------------

A row loaded while refinement runs stops every lane for one cycle, which costs
4 lanes x 1/5 record = 0.8 record of throughput. A whole query (25 rows) costs 25 cycles,
or 20 records. With 256 candidates a query and every query's tables loaded during
refinement, a query takes 256 / 0.8 + 25 = 345 cycles instead of 320, and the rate falls by
7.2% to 787 M/s. Loads made while the lanes are idle cost nothing.

Credit loop and return FIFO
---------------------------

The memory controller allows at most four cycles from the south-edge port register to a
lane's input register. The engine uses two, from the port register in the foot band to
one spine stage beside the lane's pin group, and from there to the lane's input register.

The ready round trip is the lane's ``ret_ready`` register, the spine stage and the foot
register that drives ``rd_retN_ready``. When the lane's register falls at edge n, the port
still shows ready for the transfers at edges n + 1 and n + 2, and three beats are already in
the foot, spine-stage and lane input registers. Up to five more beats therefore reach the
FIFO, at edges n + 1 to n + 5. The FIFO has 8 entries (a head register and seven stored
beats). The lane sets ``ret_ready`` for the next edge only if the beats held after the edge
(counting the write and the pop of that edge), the current grant and the four grants before
it come to fewer than 8. In steady flow five grants are in flight, so ready stays high while
the FIFO holds at most two beats. The first stalled cycle (a table write) with an empty store
keeps ready high and leaves one beat in the store, which stays there while the flow is
steady, so every later stalled cycle drops ready for one cycle. The return bus then pauses
exactly as long as the lane does, so the lane loses no cycle to the credit loop (``loads``
run: no lane is ever left without a beat to take).

Port budgets of the engine
--------------------------

The outside delays are the plan's, on the 943 ps clock less 28 ps of setup uncertainty:

==========================  ===============  =====================================================
Ports                       Outside delay    Left inside the engine
==========================  ===============  =====================================================
Read requests and returns   380 ps           943 - 28 - 380 = 535 ps
Candidate, query, survivor  470 ps           943 - 28 - 470 = 445 ps
AHB-Lite (on hclk)          1,100 ps         2,500 - 28 - 1,100 = 1,372 ps
Scan (shift, 10 ns)         3,000 ps         10,000 - 28 - 3,000 = 6,972 ps
==========================  ===============  =====================================================

The inside share covers a port buffer, the wire to or from the port register in the foot
band, and the register's setup or clock-to-output. Every ready and valid output comes from
a register. An input ready (``rd_req_ready``, ``surv_ready``) may feed the load enable of
its output registers directly, because 535 ps and 445 ps leave room for a buffer tree over
about 70 flops. The candidate and query ports take their data into a two-entry buffer, so
``cand_ready`` and ``query_ready`` can also come from registers. The minimum outside delay
is 0 for every port.

Port budgets of the lane pin groups
-----------------------------------

Every lane input is driven by a spine register and every lane output is taken by one. The
budget of a lane pin group is the spine's share of these paths, counted the way the lane's
constraints count it, from the lane's mean clock arrival. For an input it ends at the
lane's first cell, and for an output it starts at the lane's last cell and ends at the
spine register's required time. The share holds the spine register's clock-to-output (or
its setup), the wire from its placed position to the lane pin, and the skew between its
clock and the lane's mean arrival, which the lane-boundary check keeps within 50 ps.

The shares were measured by flat timing of the assembled engine at the slow, typical and
fast corners, over the four lanes and two placements of the spine (runs E19 and E20). The
spine's side moves with its placement: the metadata output share, whose register sits in
the intake near the foot, read 92 ps in one and 326 ps in the other. Each budget therefore
widens the measured range by 15 ps at the minimum and 75 ps at the maximum, rounded out to
5 ps or 10 ps. Flat timing measures the shares again on every build and fails where one
leaves its budget. The budgets are set in ``constraints/lane_budgets.tcl`` and listed for
sign-off in the lane's configuration.

=====================  ===========================  ===============  ==============  ================  ==============
Lane pin group         Ports                        Input share      Input budget    Output share      Output budget
=====================  ===========================  ===============  ==============  ================  ==============
Returns                ret_valid, ret_data,         49 to 576 ps     30 to 660 ps    32 to 403 ps      -15 to 480 ps
                       ret_tag, ret_ready
Metadata               meta_write, meta_slot,       43 to 404 ps     25 to 480 ps    0 to 326 ps       -20 to 410 ps
                       meta_index, meta_qid,
                       meta_coarse, meta_release
Table load             table_write, table_select,   43 to 190 ps     25 to 270 ps    none              none
                       table_row, table_data
Live queries           live_slot0, live_slot1,      47 to 208 ps     30 to 290 ps    none              none
                       live_threshold0,
                       live_threshold1, hold
Results and errors     done_valid, done_survive,    none             none            -10 to 571 ps     -25 to 650 ps
                       done_qid, done_index,
                       done_distance, error_digit,
                       error_tag
Reset and scan         reset_in, scan_in, scan_out  49 to 542 ps     30 to 620 ps    see below         0 to 400 ps
=====================  ===========================  ===============  ==============  ================  ==============

The shares were measured again on the layouts of release 1.1, whose lane tree is about
63 ps shorter and whose spine registers of the table loads sit behind clock gates (run
E33 with four lanes of L21, three corners). Every share lies within its budget, so the
budgets stand:

=====================  ===============  ===============
Lane pin group         Input share      Output share
=====================  ===============  ===============
Returns                40 to 395 ps     33 to 276 ps
Metadata               37 to 300 ps     16 to 213 ps
Table load             39 to 219 ps     none
Live queries           39 to 189 ps     none
Results and errors     none             -12 to 408 ps
Reset and scan         39 to 410 ps     see below
=====================  ===============  ===============

Release 1.3's layouts measured them again (E36 with four lanes of L24, three corners):

=====================  ===============  ===============
Lane pin group         Input share      Output share
=====================  ===============  ===============
Returns                42 to 396 ps     32 to 288 ps
Metadata               40 to 341 ps     23 to 247 ps
Table load             40 to 220 ps     none
Live queries           39 to 220 ps     none
Results and errors     none             1 to 470 ps
Reset and scan         36 to 494 ps     see below
=====================  ===============  ===============

One layout on the way to release 1.3 (E35) read a returns output share of 4.8 ps at the
fast corner, under its budget of 15 ps. The only output of that group is ``ret_ready``,
whose spine register was clocked 23 ps after the lane's mean arrival there, while the
path met hold by 46.5 ps. The budget was derived again by the rule above from that
smallest share: 4.8 - 15 = -10.2 ps, rounded out to -15 ps. The lane must therefore hold
``ret_ready`` 15 ps past its mean arrival, and its own timing checks that.

The table-load share grew by about 26 ps and has the least room. The gated stage
registers are clocked within a few ps of the mean arrival, so the growth is in the data
path, a small scan flop driving the long wire to the lane's pin: with the lane's own choice of clock buffers in the engine's tree it read
270.2 ps against its 270 ps at the slow corner (run E27), which flat timing reported.

The minimum of every input group is above 0, because the spine's register and wire give
at least 43 ps after the lane's mean arrival even at the fast corner. The lane therefore
needs almost no hold cells at its inputs. A negative output minimum means that the spine
register takes its data up to 10 ps after the lane's mean arrival plus the hold
uncertainty, so the lane must hold those outputs that much longer. The largest shares
belong to the upper lanes (2 and 3) at the slow corner, whose return buses, results and
reset cross most of the spine. With the returns' 660 ps the lane keeps 943 - 28 - 660 =
255 ps for the wire and buffer between its pins and its input registers.

In scan shift every group keeps its functional minimum and takes 3,000 ps as its maximum.
The scan outputs are the exception, because each lane chain goes on to an engine scan
output and its 3,000 ps tester budget: their measured share is 108 to 3,770 ps and their
budget 90 to 3,850 ps. ``test_mode`` and ``scan_en`` are held by case analysis in both
modes and carry no budget. In the functional mode the scan outputs carry no data and keep
0 to 400 ps.

IR drop and power density
-------------------------

The static IR-drop limit of 3% per rail is shared between the levels, because their drops
add. The lane gets 1.0% (7 mV at 0.7 V) and the engine's grid 2.0% (14 mV). The power
figures are estimates from abstract models, 4 mW for each 64x256 SRAM and 2 mW for each
64x64 register file. An SRAM draws

   4 mW / 1,556 um2 = 2.6 W/mm2

which is above the 2 W/mm2 average. The drop of a mesh grows with the current density and
with the square of its feed pitch. Feed points sized on the average would give the engine
about 2.5%. The pitch has to shrink by the square root of 2.0 / 2.5 (0.89) over the SRAM
rows, to about 35 um, or M8 and M9 must be widened there.

NaN rejection
=============

The host marks a candidate that its floating-point unit could not score with that unit's
default NaN, ``0xFFC00000``. Release 1.1 ordered a NaN with sign 1 below -infinity, so
such a candidate passed intake and cost a 160-byte read, and its refined distance, the
canonical NaN with sign 0, was then dropped in its lane unless the working threshold was
itself a NaN from ``0x7FC00000`` up. Release 1.2 rejects every NaN at intake (see "Order of
FP32 values"), flags it in STATUS.cand_nan and reports version 2 in ID. Every other value,
infinities and zeros included, is handled as in release 1.1, and the workload's rate does
not change. Release 1.2 made the change as an ECO on release 1.1's routed engine, with the
lane unchanged. Release 1.3 synthesizes it with the rest of the intake, and the rest of
this section gives the ECO's figures for reference.

Logic that the change touches
-----------------------------

=============================  ===============================================================
Register or signal             Change
=============================  ===============================================================
``rejected`` in the intake     ORed with the NaN test of the candidate head's distance
                               (exponent all ones, fraction not zero), which is formed from the
                               head registers beside the threshold sums' select and compare.
                               ``rejected`` feeds the candidate pop, the clock-gate enable of
                               the candidate buffer in the foot band, the issue stage, the
                               in-flight counts, the batch count and the rejection event.
STATUS[3]                      Set by a candidate with a valid tag and a NaN distance whose
                               query can go on or open, the condition on which such a candidate
                               is taken. The compare is not in this term.
ID read value                  Bits 0 and 1 change (``0x52524501`` to ``0x52524502``).
STATUS read value              Bit 3 reads the flop. Release 1.1's netlist read a constant 0
                               there, since the flop never left 0.
=============================  ===============================================================

Release 1.1's synthesis keeps every register, so its layout already holds
``u_registers.status[3]`` as a scan flop on a ``clk`` chain of the spine. The ECO reuses
that flop and changes only its D cone. It adds no flop, so the chains, their lengths, the
scan ports and the clock tree's sinks are release 1.1's.

Bounds on the ECO's cells
-------------------------

The patched RTL is synthesized with the engine's own script and settings. Against the
routed start, the router's netlist update pairs every register, block and port by name,
proves 3,120 nets of the patched netlist equal to nets of the start, and needs 18 new
cells for the rest: 13 gates of the patched netlist (the NaN test over 31 exponent and
fraction bits, the OR into ``rejected``, the set term of STATUS[3] and the ID decode) and 5
that mend one signal of the start. It moves 11 inputs of start gates to the new signals, and
one start gate is then left without a reader. These 18 cells are the patch's synthesized
cone, and the ECO's sign-off holds three bounds derived from it:

* Cells added: at most 90, five for each cell of the cone. Each cone cell may take up to
  four repair cells on its output net, buffers that split its load or setup repair on the
  intake path, which now carries the NaN test, and the ECO's hold rounds may add a delay
  cell at an end that the cone reaches.
* Cells removed: at most 11, one for each start gate input that the update moves, since only
  a gate that drove such an input can lose its last reader.
* Nets rerouted: at most 330, the 63 nets whose pins the update changes and three nets (an
  output and two inputs) for each cell that may be added.

The NaN test meets ``rejected`` through one OR level. On the ECO's layout the intake path,
from the candidate head registers to the in-flight counts, keeps +35.6 ps of setup slack at
the slow corner, against +90.5 ps in release 1.1, and flat timing of the assembled engine
keeps +17.6 ps on paths that the change does not touch (runs X4 and E33,
``runs/eco_1_2.rst``). Synthesized with the rest of the intake in release 1.3, the same
path keeps +91.9 ps after routing (run E36), against the +35.6 ps of the ECO, because its
cells are sized and placed with the path and no start cell is fixed.

Query-held flag
===============

Release 1.4 adds one status flag. STATUS[12] ``query_held`` is set in every ``clk`` cycle
in which a candidate with tag 0 to 11 is at the intake head, does not continue the open
query, and finds both query contexts live, whatever the state of the read path. The common
case is two live queries that have both ended with ``cand_last`` while the older one waits
for its hand-off, because the output buffer is still sending the query before it. The flag
tells software that queries are sent faster than they finish. It is sticky and
write-one-to-clear like the other STATUS bits, a set wins over a clear in the same cycle,
and a core reset clears it. A candidate that continues the open query, or that waits only
for the read path (``rd_req_ready`` low), does not set it. ID reads ``0x52524503``. Nothing
else changes, and the lane does not change. The interface gives the cases in which the
flag is certain from the ports.

Metal-only change of release 1.4
--------------------------------

Release 1.4 is release 1.3's engine with this change made in the metal layers alone, at
commit 3897b9e. The engine of the current build takes the same patch into its synthesis
and is laid out from RTL (``runs/repairs.rst``), so this section and the next describe
release 1.4's layout only. The
RTL change is a patch (``eco/query_held_rtl.patch``) on the intake, the register file and
the top, applied to a copy of the sources. The intake forms the set term from its own
conditions (tag valid, not continuing, both contexts live), and the register file widens
STATUS to 13 bits and moves the ID's version bit 0.

The cone is found as for release 1.2, with the spare cells added. The patched copy is
synthesized with the engine's script, limited to the kinds of the spare cells (BUF, INV,
NAND2, NAND3, NOR2, NOR3, AOI22, OAI22, AO32, OA332) and the design's flop and tie kinds.
The start's flop kinds, chain connections and spare cells, with their tie nets and clocks,
are put into that netlist, and the router's netlist update, barred from every kind but the
spares', takes it into release 1.3's routed engine. It proves 6,324 nets equal, keeps every
start cell, and brings in 12 cells:

==========  =====  ==========================================================================
Kind        Cells  Where they come from
==========  =====  ==========================================================================
Flop        1      ``u_registers.status[12]``, the new state bit
NAND2       1      STATUS write with data bit 12 (the clear term)
AOI22       1      hold or set: the bit and not the clear, or the intake's held condition
NOR2        4      reset into the state bit's D input, the ID read decode, and two ORs of
                   the read path, each a NOR2 and an INV
INV         4      the bit for the hold term, the continue term, and the two ORs' outputs
NOR3        1      the bit 12 term of the STATUS read
==========  =====  ==========================================================================

Two start cells of the read path (an OAI22 of bit 0 and one of bit 12) keep their inputs and
drive the new ORs in place of the read data flops. No start cell is removed: the set term
is a product of two nets that the start already holds. The spares needed are one of each
kind above, within 25 um of the logic each cell joins, and a ``clk`` spare flop between the
intake and the register file. The groups there hold seven of each logic kind and 14
``clk`` flops, so no kind needs a larger stand-in.

The mapping step (``tools/map_spares.tcl``) gives each new cell the free spare of its
function, or of a larger function with the extra inputs tied (a NAND3 with one input high
for a NAND2, a NOR3 with one input low for a NOR2, a NAND2 or NOR2 for an inverter), that
lies within 25 um in each axis of a cell it joins and needs the least wire to all the cells
it joins: the driver of each input and the readers of its output. It chooses in the order
of the most placed neighbours, moves each choice to a nearer free spare while that
shortens the wires, and stops, naming the kind, when no free spare is within reach. The
state bit's flop holds the bit itself, its D input takes the synchronous reset as every
core register does, and its readers take QN through the spare inverter. It keeps its
place in the chain and its clock.

Bound on the rerouted nets
--------------------------

A metal-only change adds no cell, so its sign-off holds cells added, removed, resized and
moved to 0 and bounds the rerouted nets from the mapped change:

* nets whose pins change: 22 signal nets, 11 new ones between the taken spares and the
  two rewired start cells and 11 start nets that gain or lose a pin (the chain net that the
  flop's QN drives among them);
* the tie nets of the 5 groups that the change touches: 10;
* two nets for each spare buffer on a hold path: none, since the new paths keep at least
  +34 ps of hold at the fast corner;
* neighbours that the router moves aside: about 0.55 a net, from release 1.2's run X4 (63
  neighbours beside 116 rerouted nets of its record), 18 for 32 nets.

That gives 50 nets. Run M5 reroutes 31: the 30 nets whose pins changed (one tie net of
each of groups 12 and 19 keeps its pins) and one neighbour, none of them a clock net.
