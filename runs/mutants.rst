Mutants that survived S-L7 and S-E6
===================================

The lane has no testbench of its own. It is tested where it stands, inside the engine's
testbench, so a mutant in either level is caught only through what it changes at the
engine's ports. The sign-off runs S-L7 (lane) and S-E6 (engine) passed their mutation bars
but left seven mutants alive, three in the lane and four in the engine::

   S-L7  PASS  mutants      2 of 2 items passed     (29 of 30, 18 of 20)
   S-E6  PASS  mutants      2 of 2 items passed     (29 of 30, 17 of 20)

Each mutation was applied by hand to a copy of the RTL, and the testbench was built on
that copy in Verilator with the sign-off command's options. A port log, bound into a copy
of the testbench outside the repository, recorded every change of an engine output in all
12 runs, and each mutant's log was compared with the log of the unmutated RTL. The lane
copies carry the change in all four lanes, which is stricter than the sign-off draw, where
mutants 12, 90 and 107 sit in one lane. Mutant 95 changes entry 20 of the sorted queue
alone, as drawn. Six of the seven copies gave port logs identical to the RTL's in every
run. The seventh, mutant 95, differed in the resets run alone.

Mutant 95 and the hand-off check
--------------------------------

In mutant 95, the end-marker flag of queue entry 20 resets to 1, so after every core reset
a stray marker runs from entry 21 to the end of the queue in 7 cycles. Its arrival at the
end moves the output buffer from filling to sending. The queue is empty at that time, so
the stray marker matters only when a query is handed off within those cycles. The resets
run does that after each of its four core resets. The first candidate after the reset is
taken in the first ready cycle, and it is the only candidate of its query, with a NaN
coarse distance that is rejected against the +infinity threshold. The mutant sent that
query's empty-query word 8 cycles after the candidate, before the real marker had passed
the queue, where the RTL sends it after 32. The word itself was right, so no check failed.

The specification's hand-off has the end marker copy the queue into the output buffer one
entry a cycle, and the buffer sends only what the marker has copied. No word of a query
can therefore leave sooner than QUEUE_DEPTH cycles after the query's last candidate is
taken at the port. The testbench now checks this bound for every query in every run, with
QUEUE_DEPTH read from its register. A word sent sooner would come from a buffer that the
marker had not finished filling. On the RTL the shortest time is 32 cycles against the
bound of 27, in the resets and thresholds runs, and the other runs give 64 or more. The
mutant now fails the resets run with one error after each of its four core resets::

   ERROR [cycle 649] query 4 sent its first word 8 cycles after its last candidate, before
   the end marker could pass 27 queue entries

Mutants with no effect at the ports
-----------------------------------

For the other six, no reachable state lets the engine's outputs differ.

Mutant 12 lets lane 2 pop a record's first beat without waiting for ``meta_loaded``. That
flag is set by the metadata read, issued while a first beat is in the input register or
the FIFO, and cleared only when a first beat pops. It is low with a first beat waiting
only in the cycle right after a first-beat pop, when the next beat to pop is beat 1 of the
record just started, so it is high whenever a first beat is at the head and ``pop`` is
unchanged. Counters bound into a copy of the testbench saw 10,606 first-beat pops in the
12 runs, none with ``meta_loaded`` low.

Mutant 90 sets ``beat_valid`` of lane 1 during its reset, so one stray beat reaches the
accumulator in the first cycle after the reset, marked first and not last. It loads
``total`` but cannot raise ``total_valid``, and the next record's first beat starts its
sum from zero. No return beat reaches the lane in those cycles, because ``ret_ready`` rises
only after the lane's reset, so the stray beat never falls inside a record.

Mutant 102 lets ``beat_valid`` follow ``pop`` during the lane's reset. It can differ only
in the cycle after the first reset edge, because that edge empties the return FIFO and
``pop`` is low from then on. The accumulator's ``stage_valid`` takes it at the next edge,
which is still in reset, since the lane's reset lasts at least four edges when ``rst_n``
is held low for the required 4 cycles.

Mutant 107 loads ``done_index`` of lane 1 on every cycle instead of with each finished
record. On the cycle where ``done_valid`` is high it holds the same value as in the RTL,
because both load it from ``late_index`` on the same edge. The spine's lane stage copies
it into ``record_index``, which is used only as the survivor FIFO's write data, written
when ``record_valid`` and ``record_survive`` are both high.

Mutant 93 resets ``done_qid`` of the lane to 1. It differs only until the first finished
record loads it. The spine uses the copied ``record_qid`` only with ``record_valid`` in the
drop count, and as the survivor FIFO's write data. The FIFO's ``head_qid`` also samples it
while the FIFO is empty, but the write that makes the head valid loads ``head_qid`` again
on the same edge.

Mutant 13 clocks the metadata RAM's write port on the falling edge, so each word reaches
its entry half a cycle early, from the same registered enable, address and data. Only a
read of that entry on the next rising edge could tell, and the interface specification
(Cases where requests meet) lists that collision as one that cannot happen. A slot's word
is written at the end of the second cycle after its request is issued, and the read for
its record comes at least two edges later, because the first beat passes the foot
register, the spine stage and the lane's input register. A slot is written again only
after its record has been read and the slot freed, and the counters saw 10,609 metadata
reads in the 12 runs, none on an entry written in the same cycle.

Results
-------

======  =====  =============================================  ==============================================================
Mutant  Run    Change                                         Outcome
======  =====  =============================================  ==============================================================
12      S-E6   lane 2 pops a first beat without its metadata  Not observable, because the metadata is always loaded first
90      S-E6   lane 1 ``beat_valid`` resets to 1              Not observable, because the stray beat never ends a record
95      S-E6   queue entry 20's marker flag resets to 1       Caught by the hand-off time check in the resets run
107     S-E6   lane 1 ``done_index`` loads every cycle        Not observable, because it is read only with a finished record
13      S-L7   metadata RAM written on the falling edge       Not observable, because no read meets a write of its entry
93      S-L7   ``done_qid`` resets to 1                       Not observable, because it is read only with a finished record
102     S-L7   ``beat_valid`` ignores the lane reset          Not observable, because the accumulator is still in reset
======  =====  =============================================  ==============================================================

What was run
------------

The seven hand-made copies passed all 12 runs with the earlier testbench. With the new
check, six still pass all 12, and the copy of mutant 95 fails the resets run. The sign-off
command's own builds of both mutation runs were compiled again with the new testbench,
from the command lines that S-E6 and S-L7 left in their build folders, and run with the
all-ones start that the command uses. Mutant 95 failed the resets run, the other six passed
all 12 runs, and with no mutant on, every run passed at both levels. On the RTL, the whole
testbench passes all 12 runs in Verilator, and all 12 in the four-state simulator.

The sign-off runs S-L8 and S-E7 then ran on the commit with the check. The engine's
control draw gave 18 of 20 (mutant 95 caught) and its full draw 29 of 30, the lane's
stayed at 29 of 30 and 18 of 20, and the gate-level runs and coverage passed at both
levels with the check in place. The port logs and the counters were kept outside the
repository and are not part of the testbench.
