Engine placement: spine width and the sorted queue
==================================================

Runs E1 to E5 placed the engine with four instances of the placed lane's abstract.

E1 (QUEUE_DEPTH 32, outline 342.1 x 285.1 um, spine 25.1 um) missed by 159 ps with
120 ns of negative slack. The worst paths ran from one queue entry's stored key through
its 60-bit compare to the next entry's passing value and clock-gate enable::

   u_sorted_queue.gen_entry[19].u_entry.index[2]$_DFF_P_/QN        85.2
   _44757_/Y (OA332x1_ASAP7_75t_R)                    10.3 fF     512.0
   load_slew9316/Y (BUFx3_ASAP7_75t_R)      fanout 26              940.9
   slack (VIOLATED)                                                -159.2

A compare tree of four-way groups (``engine_key_compare``) took E2 to -57.1 ps. E3 added
copies of the skid flag for the 266-bit query skid buffer, whose select had been a chain
of 25 buffers, and came out at -143.5 ps: the queue paths were back. The registers of
each queue entry lay between x = 86 um and x = 337 um and y below 18 um, so the queue
was strung along the foot band across the whole die, and every compare crossed up to
250 um. The spine column of 25 um was full, and the foot band was the only room left.

The outline script now keeps the plan's 40 um spine at 1.2:1, which gives 357.7 x
298.1 um and a foot band of 34.6 um. E4 came out at -42.3 ps (83 ps of negative slack),
with the worst path in the merge (survivor FIFO count to ``insert_key``). The queue still
lies mostly in the foot band, now near the spine (x from 66 to 305 um).

E5 set QUEUE_DEPTH to 27, which brings the engine nearest the planned 112,000 cells
(4 x 18,647 + 37,445 = 112,033), and met 943 ps at placement with +20.7 ps and no
negative slack. Its worst path is inside the threshold table's FP32 adder.

====  ========  ===========  ===============================
Run   WNS (ps)  TNS (ps)     Change
====  ========  ===========  ===============================
E1    -159.2    -120,467     start
E2    -57.1     -228         compare tree
E3    -143.5    -10,594      skid select copies
E4    -42.3     -83          40 um spine
E5    +20.7     0            QUEUE_DEPTH 27
====  ========  ===========  ===============================

Open: the queue is still placed in the foot band, where the four return buses also cross
under the spine. Whether that band routes is first seen at global routing. These runs
use ideal clocks and no timing repair before the clock tree.
