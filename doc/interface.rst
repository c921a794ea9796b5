=========================
Weidena-RRE interface
=========================

The engine has five valid/ready interfaces on the south edge, all synchronous to ``clk``,
an AHB-Lite slave on ``hclk`` and the test ports on the west edge. The function behind the
ports is described in the specification (doc/specification.rst), and this document gives
what you see at the ports and registers.

Transfers
=========

A valid/ready port transfers one word at a rising ``clk`` edge where valid and ready are
both high. The engine's ready outputs come from registers and never depend on a valid input
in the same cycle. Once the engine raises an outgoing valid (``rd_req_valid``,
``surv_valid``), it holds the valid and the word stable until the transfer, except that a
core reset clears the valid. The engine takes an input word only at an edge where both are
high, so a sender may lower its valid without a transfer.

Engine ports
============

A reset value is the value driven while the domain's reset is applied. "None" means that
the output is a data field without reset, defined whenever its valid is high. Directions are
seen from the engine.

Clocks and resets
-----------------

============  =====  =====  ==========================================================
Port          Dir    Width  Description
============  =====  =====  ==========================================================
clk           in     1      Core clock, 943 ps. South edge, at the spine foot.
rst_n         in     1      Core reset, active low, asynchronous to ``clk``. Hold it low for at least 4 ``clk`` cycles. South edge, beside ``clk``.
hclk          in     1      Fabric clock, 2.5 ns, asynchronous to ``clk``. Its period lies between one and eight ``clk`` periods. West edge.
ahb_hresetn   in     1      Fabric reset, active low, released on an ``hclk`` edge. Used directly as the synchronous reset of the ``hclk`` domain. West edge.
============  =====  =====  ==========================================================

Read returns
------------

There are four return buses, N = 0 to 3, one for each lane.

================  =====  =====  ======  =====================================================
Port              Dir    Width  Reset   Description
================  =====  =====  ======  =====================================================
rd_retN_valid     in     1              A return beat is offered.
rd_retN_ready     out    1      0       Registered. The lane's return FIFO has room for a whole ready round trip.
rd_retN_data      in     256            One 32-byte beat of a record, byte j at bits ``[8j+7:8j]``.
rd_retN_tag       in     8              The ``rd_req_tag`` of the beat's request. Bits [7:6] must equal N.
================  =====  =====  ======  =====================================================

The memory controller returns each record as five consecutive beats (beat 0 first) on the
bus of the lane named by ``rd_req_tag[7:6]``, and the records of one lane in the order of
their requests. Cycles without valid may fall between beats. A beat whose tag bits [7:6]
are not N, or whose bits [5:0] are not the metadata slot that the lane expects next, sets
STATUS bit 8 + N and is used all the same.

Read requests
-------------

==============  =====  =====  ======  ==============================================================
Port            Dir    Width  Reset   Description
==============  =====  =====  ======  ==============================================================
rd_req_valid    out    1      0       Registered. A read of five 32-byte beats is requested.
rd_req_ready    in     1              The controller accepts the request.
rd_req_addr     out    35     None    RECORD_BASE + 5 x index, modulo 2^35, in 32-byte units.
rd_req_tag      out    8      None    {lane[1:0], metadata slot[5:0]}.
==============  =====  =====  ======  ==============================================================

Candidates
----------

==============  =====  =====  ======  ==============================================================
Port            Dir    Width  Reset   Description
==============  =====  =====  ======  ==============================================================
cand_valid      in     1              A candidate is offered.
cand_ready      out    1      0       Registered, with a two-entry buffer behind the port.
cand_data       in     64             [27:0] record index, [31:28] query tag, [63:32] coarse distance (FP32).
cand_last       in     1              The candidate is the last of its query.
==============  =====  =====  ======  ==============================================================

Query loads
-----------

==============  =====  =====  ======  ==============================================================
Port            Dir    Width  Reset   Description
==============  =====  =====  ======  ==============================================================
query_valid     in     1              A table row is offered.
query_ready     out    1      0       Registered, with a two-entry buffer behind the port.
query_data      in     256            One table row. Byte j holds the INT8 value of dimension 160 x beat + 5j + table.
query_addr      in     10             [9:6] slot (0 to 11), [5:3] beat (0 to 4), [2:0] table (0 to 4).
==============  =====  =====  ======  ==============================================================

Survivors
---------

==============  =====  =====  ======  ==============================================================
Port            Dir    Width  Reset   Description
==============  =====  =====  ======  ==============================================================
surv_valid      out    1      0       Registered. A survivor word is offered.
surv_ready      in     1              The receiver takes the word.
surv_data       out    64     None    [27:0] record index, [31:28] query tag, [63:32] refined distance (FP32).
surv_last       out    1      None    The word is the last of its query.
==============  =====  =====  ======  ==============================================================

AHB-Lite slave
--------------

All AHB ports are on the west edge and synchronous to ``hclk``.

==============  =====  =====  ======  ==============================================================
Port            Dir    Width  Reset   Description
==============  =====  =====  ======  ==============================================================
ahb_hsel        in     1              The block is selected.
ahb_haddr       in     12             Byte address inside the block's 4 KB window. Bits [1:0] are ignored.
ahb_htrans      in     2              IDLE, BUSY, NONSEQ or SEQ.
ahb_hwrite      in     1              Write when high.
ahb_hsize       in     3              Only 2 (word) is performed.
ahb_hwdata      in     32             Write data, in the data phase.
ahb_hready      in     1              The previous transfer on the bus has completed.
ahb_hreadyout   out    1      1       Low for wait states and for the first cycle of ERROR.
ahb_hresp       out    1      0       1 = ERROR.
ahb_hrdata      out    32     None    Read data, valid in the last cycle of an OKAY read.
==============  =====  =====  ======  ==============================================================

Test
----

==============  =====  =====  ======  ==============================================================
Port            Dir    Width  Reset   Description
==============  =====  =====  ======  ==============================================================
scan_en         in     1              1 = shift.
test_mode       in     1              1 in the shift mode. Bypasses the reset synchronizer and enables every clock gate.
scan_in         in     44             Scan chain inputs, mapped as below.
scan_out        out    44     None    Scan chain outputs, mapped as scan_in.
==============  =====  =====  ======  ==============================================================

=========================  ========  =============================================
Scan bits                  Clock     Chains
=========================  ========  =============================================
scan_in[8n+7:8n], n = 0-3  clk       Spine flops, then the eight chains of lane n.
scan_in[42:32]             clk       The spine's eleven chains.
scan_in[43]                hclk      The AHB slave's chain.
=========================  ========  =============================================

The chains are not stitched in the RTL, where each lane's ``scan_out`` and the spine's bits
``scan_out[43:32]`` are tied low. The chains are stitched after placement. Each chain holds
at most about 1,000 flops. In the shift mode both clocks run at 10 ns, and the scan ports
have 3.0 ns of outside delay.

Pin order
=========

The south edge follows the memory controller's pin order, from west to east:

#. The four return buses, interleaved bit by bit. The group has 266 positions, and each
   position holds the same bit of lanes 0, 1, 2 and 3, in that order from west to east. The
   positions run ``valid``, ``ready``, ``tag[0]`` to ``tag[7]``, ``data[0]`` to
   ``data[255]`` (1,064 pins). ``clk`` and then ``rst_n`` sit in the middle of the group, after
   position 132 (``data[122]``), on the spine's centreline.
#. Read requests: ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[0]`` to ``[34]``,
   ``rd_req_tag[0]`` to ``[7]`` (45 pins).
#. Candidates: ``cand_valid``, ``cand_ready``, ``cand_last``, ``cand_data[0]`` to ``[63]``
   (67 pins).
#. Query loads: ``query_valid``, ``query_ready``, ``query_addr[0]`` to ``[9]``,
   ``query_data[0]`` to ``[255]`` (268 pins).
#. Survivors: ``surv_valid``, ``surv_ready``, ``surv_last``, ``surv_data[0]`` to ``[63]``
   (67 pins).

The west edge holds, from south to north, the AHB group (``hclk``, ``ahb_hresetn``,
``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, each bus from bit 0, 88
pins) and then the test group (``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[43]``,
``scan_out[0]`` to ``[43]``, 90 pins).

Registers
=========

The registers are reached over AHB-Lite at byte offsets inside the block's 4 KB window. All
of them are in the core domain. Bits that a register does not list read 0 and ignore writes.

==============  ====================  ======  ============  ============================================================
Offset          Name                  Access  Reset         Description
==============  ====================  ======  ============  ============================================================
0x000           ID                    RO      0x52524503    Block identifier and version (release 1.4). 0x52524502 in releases 1.2 and 1.3, 0x52524501 in release 1.1.
0x004           QUEUE_DEPTH           RO      QUEUE_DEPTH   Survivors per query, the value of the ``QUEUE_DEPTH`` parameter (16 to 40).
0x008           BATCH_LENGTH          RW      32            [7:0] candidates per batch. 0 turns the threshold update off.
0x00C           MARGIN                RW      0x00000000    FP32 margin added to a query's working threshold at intake.
0x010           RECORD_BASE_LO        RW      0             [31:0] of the record base, in 32-byte units.
0x014           RECORD_BASE_HI        RW      0             [2:0] holds bits [34:32] of the record base.
0x018           STATUS                RW1C    0             Sticky flags, below. Writing 1 to a bit clears it.
0x040 + 4s      THRESHOLD[s]          RW      0x7F800000    Programmed threshold of slot s, s = 0 to 11 (FP32).
0x080           COUNT_CANDIDATES      RO      0             Candidates with a valid tag taken by the intake.
0x084           COUNT_REJECTED        RO      0             Candidates rejected at intake, without a read, NaN distances included.
0x088           COUNT_REFINED         RO      0             Records finished by the lanes, survived or dropped.
0x08C           COUNT_DROPPED         RO      0             Records dropped in the lanes against the working threshold.
0x090           COUNT_SURVIVORS       RO      0             Words sent on the survivor port, empty-query words included.
0x094           COUNT_QUERIES         RO      0             Queries handed to the output buffer.
==============  ====================  ======  ============  ============================================================

=======  ================  ==============================================================
Bits     STATUS field      Set when
=======  ================  ==============================================================
[0]      cand_tag          A candidate with tag 12 to 15 was dropped.
[1]      query_switch      A candidate with another tag ended the open query without ``cand_last``.
[2]      load_invalid      A query load with slot 12 or above, beat 5 or above, or table 5 or above was dropped.
[3]      cand_nan          A candidate with tag 0 to 11 and a NaN coarse distance was rejected (from release 1.2 on; reads 0 in 1.1).
[7:4]    digit error       Lane 0 to 3 decoded a digit byte above 242 in the summed range.
[11:8]   return tag error  Return bus 0 to 3 delivered a beat with a tag that was not expected.
[12]     query_held        A candidate with tag 0 to 11 waited at the intake because it did not continue the open query and both query contexts were live (from release 1.4 on; reads 0 before).
=======  ================  ==============================================================

Bits 31 to 13 of STATUS read 0. STATUS.query_held is set in every cycle in which such a
candidate waits, whatever the read path does. A candidate that continues the open query,
or that waits only because read requests are held back (``rd_req_ready`` low), does not set
it. Which cycles a candidate waits in depends on when a query is handed off, which the
ports do not show, so the bit is defined from the ports only in these cases. Number the
queries in the order of their first candidates taken at ``cand_data``.

* It is certain to be set once the first candidate of query n + 3 has been taken after
  the read request of query n + 2's last candidate was taken at ``rd_req``, while at least
  three survivor words of query n, its ``surv_last`` word counted, have not been taken,
  and that stays so for 8 more ``clk`` cycles. The output buffer then still sends query
  n, so queries n + 1 and n + 2 are live and have ended, and the candidate waits at the
  intake head. This is the usual case when ``surv_ready`` holds back a query with more
  than two survivor words. The read request is part of the rule because a last candidate
  that waits for the read path keeps the next one from the intake head.
* It is certain to stay clear, from a core reset or from a write that clears it, while the
  first candidate of every query n + 2 is taken only after query n's ``surv_last`` was
  taken. At most two queries are then live at a time, and query n + 2 finds one context
  free.
* In any other traffic the bit is free. With three or more queries sent back to back, for
  example, a first candidate can wait for one cycle at a hand-off or not, depending on the
  return latency.

The counters are 32 bits wide, wrap, and clear only on a core reset. Once every query is out,
COUNT_CANDIDATES = COUNT_REJECTED + COUNT_REFINED. Register reads have no side effects. A
core reset returns every register to its reset value. A fabric reset changes no register.

AHB-Lite behaviour
==================

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ, and
``ahb_hready`` high. IDLE and BUSY get an OKAY response with no wait state.

* Only word transfers (``ahb_hsize`` = 2) are performed. Any other size gets a two-cycle
  ERROR response: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. The access
  is not performed.
* Every word transfer, to a mapped or an unmapped word, goes to the core domain through a
  four-phase handshake. The ``hclk`` side holds the request level, the address, the write
  flag and the write data. The ``clk`` side performs the access and returns an acknowledge
  and the read data. ``ahb_hreadyout`` is low while the handshake runs.
* An unmapped word reads 0, and a write to it is ignored, with an OKAY response.
* The number of wait states depends on the phase of the two clocks. With the functional
  clocks and the core out of reset, ``ahb_hreadyout`` is never low for more than 20 ``hclk``
  cycles in one transfer. A THRESHOLD or MARGIN write takes about six
  cycles more than other transfers, because it is acknowledged only after the threshold
  sums have taken up the new value.
* ERROR always means that the access was not performed.

Cases where requests meet
=========================

====================================================  ==================================================================
Case                                                  Outcome
====================================================  ==================================================================
A query load and a refinement read of the same        The write takes the table's port. Every lane pops no beat in that
table in one cycle                                    cycle and continues in the next.
A query load for slot s and a candidate with tag s   Ordered by the ``clk`` edges at which the two are taken at their
                                                      ports, a load and a candidate taken at the same edge counting as
                                                      the load first. A query on s is refined with exactly the rows
                                                      for s taken before its first candidate. Rows taken after that
                                                      edge never reach it.
A query load to the slot of a live query, or to a     Held in the port buffer. ``query_ready`` falls, and later loads
slot on which an earlier candidate waits to open a    wait behind it, until those queries have been handed off. Rows
query                                                 taken for a live slot are in force for the next query on that
                                                      slot sent after them: its first candidate waits at the intake,
                                                      with ``cand_ready`` falling once the port buffer is full, until
                                                      they are written.
A query load to the slot of the open query, before    Ends the open query in the first cycle in which no candidate with
that query has ended                                  its tag waits at the head of the candidate buffer.
                                                      STATUS.query_switch is not set. While you keep offering the
                                                      query's candidates without a gap (``cand_valid`` high), they
                                                      continue it with the old rows. A candidate with its tag taken
                                                      after the end opens a new query, with the new rows. Where a
                                                      query that pauses between its candidates is split is free.
A query load with an invalid slot, beat or table      Taken at the port at once, even when its slot is live, nothing
                                                      written, STATUS.load_invalid set.
An AHB write of THRESHOLD[s] and a batch-boundary     No conflict. The programmed and the working thresholds are
update of the working threshold of a query on s       separate registers. The write affects the next query opened on s.
                                                      A query opened at the edge where the core performs the write
                                                      takes the old value.
An AHB write of THRESHOLD[s] and a candidate that     After the edge where the core performs the write, the candidate
would open a query on s before the write's response   waits at the intake until 18 ``clk`` cycles after the last
                                                      THRESHOLD or MARGIN write that the core performs meanwhile,
                                                      and the query takes the new value. A query takes its working
                                                      threshold and its sum from one value. A further write falls
                                                      inside the wait only after a fabric reset has cut the earlier
                                                      write's response.
An AHB write of MARGIN, BATCH_LENGTH or               Which candidates see the new value is free. Change these while
RECORD_BASE while a query is live                     no query is live. After a BATCH_LENGTH write, where the next
                                                      batch boundary falls is free.
A STATUS bit set and cleared by a write in the same   The set wins and the bit stays 1.
cycle
A counter read while it counts                        The value at the ``clk`` edge where the core performs the read.
                                                      No count is lost.
Survivors from several lanes in one cycle             Round-robin merge over the lanes, one insertion a cycle. The
                                                      others wait in their lane FIFOs.
A survivor of the query that is not the queue's       Waits at the head of its lane FIFO until the queue belongs to its
                                                      query. Later survivors of that lane wait behind it.
A candidate when two lanes have a free metadata slot  Round robin over the lanes with a free slot.
A candidate that would open a third live query        Held at the intake. ``cand_ready`` falls, and at most two
                                                      candidates wait in the port buffer, until the oldest query has
                                                      been handed off. STATUS.query_held is set (release 1.4).
A NaN candidate while read requests are held back     Taken and rejected in its cycle, as every rejected candidate is,
(``rd_req_ready`` low)                                because it needs no place in the read request stage.
Read and write of one metadata RAM entry in one       Cannot happen. A slot is written at request issue and is written
cycle                                                 again only after its record has been read and the slot freed.
                                                      If it did happen, the read would return the old data.
Return beats on all four buses in one cycle           No conflict. Each bus feeds its own lane.
A new AHB transfer while a handshake runs             The new address phase waits (``ahb_hreadyout`` low) until the
                                                      previous transfer has completed.
====================================================  ==================================================================

Transfers across a reset
========================

Core reset
----------

Let F be the first ``clk`` edge at which the reset synchronizer's first flop samples
``rst_n`` low. It is the first or the second edge after ``rst_n`` falls. Let G be the first
edge at which it samples ``rst_n`` high again, the first or second edge after the rise.

=================================  ==============================================================
Edges                              Ports
=================================  ==============================================================
Up to and including F + 2          Transfers are taken as usual. Their contents are lost to the
                                   reset, which clears the core from edge F + 3.
F + 3 to G + 2                     No transfer. Every ready and outgoing valid of the south edge
                                   is low, cleared by the synchronizer output at edge F + 2.
G + 3 and later                    A port takes a transfer at the first edge where it shows ready
                                   again, and processes it normally. ``cand_ready`` and
                                   ``query_ready`` can rise at edge G + 2 at the earliest. The
                                   ``rd_retN_ready`` outputs rise some edges later, once the lanes
                                   have left their reset.
=================================  ==============================================================

The memory controller must drop the returns of every read request that it accepted before
``rst_n`` rose. A query whose words were being sent when the reset came is cut off, so the
receiver must discard a query that has not reached ``surv_last`` at the reset. AHB transfers to the core domain
during a core reset, and those whose acknowledge had not arrived when the ``hclk`` side saw
the core enter reset, end with ERROR. The ``hclk`` side learns that the core is ready again
through a flag synchronized into ``hclk``, which the core raises 32 ``clk`` cycles after its
reset ends. A transfer that starts before the ``hclk`` side sees the flag ends with ERROR,
and one that starts after it is performed. Until the flag rises the core takes no request,
so a request that the ``hclk`` side raised from the flag's old value, just as the reset
began, is withdrawn with ERROR before the core can see it. A request that is already high
when the core leaves its reset is ignored until the core has seen it low, so the master's
retry after the ERROR is performed once.

Fabric reset
------------

``ahb_hresetn`` is sampled at ``hclk`` edges. At the first edge where it is low, the ``hclk``
domain resets: ``ahb_hreadyout`` goes high, ``ahb_hresp`` low and the request low, and the
transfer in progress ends without a response. The core domain is not reset. A write whose
request the core had already seen is performed once; whether a write in progress had
reached the core is free. An address phase in the first cycle after ``ahb_hresetn`` rises is
taken and performed normally. Before it raises the request, the ``hclk`` side waits until it
has seen the acknowledge low for 4 ``hclk`` cycles in a row, which adds wait states to that
first transfer. The address and data registers of the ``hclk`` side have no reset and change
only when a new request starts.

Lane ports
==========

The lane (module ``lane``) is hardened once and instantiated four times. Every lane input is
registered at the lane boundary before any logic, and every lane output comes from a
register. The spine drives every input from a stage register beside the lane's pin group and
captures every output in such a register. All signal ports are on the east edge of the lane
in its R0 frame and are synchronous to ``clk``.

=================  =====  =====  ======  ===========================================================
Port               Dir    Width  Reset   Description
=================  =====  =====  ======  ===========================================================
clk                in     1              Core clock.
reset_in           in     1              Active high, registered at the boundary before use.
test_mode          in     1              Enables every clock gate of the lane.
scan_en            in     1              1 = shift.
scan_in            in     8              Eight scan chains.
scan_out           out    8      None    Eight scan chains, tied low in the RTL.
ret_valid          in     1              One return beat. There is no back-pressure at this point.
ret_data           in     256            The beat.
ret_tag            in     6              Metadata slot of the beat's record.
ret_ready          out    1      0       The return FIFO has room for a whole ready round trip.
meta_write         in     1              Write one metadata entry, at request issue.
meta_slot          in     6              Entry to write.
meta_index         in     28             Record index.
meta_qid           in     1              Query identifier of the record.
meta_coarse        in     32             Coarse distance (FP32).
meta_release       out    1      0       Pulse: one metadata entry was read and freed. Entries are used in order.
table_write        in     1              Write one query-table row.
table_select       in     3              Table 0 to 4.
table_row          in     6              Row, 5 x slot + beat.
table_data         in     256            Row data.
live_slot0         in     4              Slot of the live query with qid 0.
live_slot1         in     4              Slot of the live query with qid 1.
live_threshold0    in     32             Working threshold of qid 0 (FP32).
live_threshold1    in     32             Working threshold of qid 1 (FP32).
hold               in     1              Stop starting beats. The spine's survivor FIFO of this lane is nearly full.
done_valid         out    1      0       Pulse: one record is finished.
done_survive       out    1      None    The record survived, because ord(r) <= ord(threshold of its qid).
done_qid           out    1      None    Query identifier of the record.
done_index         out    28     None    Record index.
done_distance      out    32     None    Refined distance (FP32).
error_digit        out    1      0       Pulse: a digit byte above 242 was seen in the summed range.
error_tag          out    1      0       Pulse: a beat's ``ret_tag`` was not the slot expected next.
=================  =====  =====  ======  ===========================================================

The lane pops one beat a cycle from its return FIFO, unless the FIFO is empty, ``hold`` is
high (as registered at the boundary), or a table write takes the SRAM port in that cycle. The
record's qid and slot are read from the metadata RAM at its first beat, and each beat reads
row 5 x ``live_slot`` + beat of the qid. After ``hold`` is high at the lane pin at an edge,
at most 3 more ``done_valid`` pulses follow. A record's ``done_valid`` comes at most 10
cycles after its fifth beat is popped. The return FIFO has 8 entries, and ``ret_ready`` is
low unless at least five entries will be free after the edge.
