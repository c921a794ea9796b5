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

Release 1.3: draws and better tests
-----------------------------------

Release 1.3 folds the ECO of release 1.2 and its bench patch into ``rtl/``, ``tb/``,
``model/`` and ``tests/``, so ``signoff/engine.toml`` now judges the patched RTL with the
patched testbench. The mutants that release 1.2 left alive were taken up again: the 17
survivors of the review draws (``--seed`` 1 to 4, ``runs/eco_1_2.rst``), 14 of them in
modules that the ECO does not change, and the three survivors of each release draw, S-L17
in the lane and S-E14 in the engine (the same three as S-X4), all in the lane and resting
on the arguments above. For each one the change was worked out from the RTL. Where some
sequence at the engine's ports shows it, a run of the testbench got the check or the
stimulus that shows it, written from the specification. Where none does, a unit bench
drives the module, or the whole lane, alone and checks its outputs against the
specification's rule, and a bad copy made by sed makes the mutant's change.

Survivors and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The last column gives each mutant's verdict when its draw is made again on this release:
the seed's review draw for the first 17 rows, and the sign-off draw of the lane or of the
engine for the others. The engine's draw holds the same three lane mutants as S-E14, with
108 for 107.

======  ======  =================================  ==============================  ================================  ======================
Draw    Mutant  Place                              Change                          Better test                       Release 1.3 draw
======  ======  =================================  ==============================  ================================  ======================
seed 1  5       ``rre_fp32_add.sv:146``, offset    results of exponent 32 flushed  adder unit bench, bad copy        survives: the ports
                add of lane 3                      to zero                         ``flush``                         cannot reach it
seed 1  21      ``rre_pkg.sv:14``, drop of lane 1  bit 2 of a negative             ``thresholds`` query 9, its       caught
                                                   threshold's key stuck at 1      words                             (``thresholds``)
seed 1  22      ``lane_scale_multiply.sv:34``,     scale exponent 27 taken as      ``ties`` query 9, record 494      caught (``ties``)
                lane 0                             infinite
seed 1  108     ``engine_queue_entry.sv:38``,      ``out_item`` resets to 1,       ``resets`` query 19 after the     caught (``resets``)
                queue entry 1                      leaving a stray survivor in     last core reset, its words
                                                   entry 2
seed 2  9       ``lane_accumulate.sv:38``, lane 2  bit 15 of the ninth partial     ``ties`` query 8, records 488     caught (``ties``)
                                                   sum stuck at 0                  and 489
seed 2  92      ``engine_key_compare.sv:40``,      last term of group 1 in level   ``queue_order`` queries 21 to     caught
                queue entry 2                      1 blind to its third part       24, their words                   (``queue_order``)
seed 2  103     ``engine_registers.sv:182``        bit 9 of COUNT_QUERIES's sum    register file unit bench,         survives: unit bench
                                                   stuck at 0                      ``bad-count``                     only
seed 2  107     ``engine_query_load.sv:31``        loads to the slot of the live   ``slot_reuse``, holds of queries  caught
                                                   query of qid 0 not held         8 and 9                           (``slot_reuse``)
seed 2  109     ``engine_registers.sv:98``         ``performed`` inverted in       register file unit bench,         survives: unit bench
                                                   ``performed | armed``           ``bad-arm``                       only
seed 3  1       ``lane_scale_multiply.sv:47``,     leading-zero count past place   ``ties`` queries 8 and 9,         caught (``ties``)
                lane 3                             13 takes bit 3                  records 490 to 492
seed 3  2       ``engine_intake.sv:230``           one place of the lane round     intake unit bench, bad copies 0   survives: unit bench
                                                   robin never taken               to 3                              only
seed 3  5       ``rre_fp32_add.sv:109``, offset    bit 1 of the leading-zero       ``ties`` query 9, record 493;     caught (``ties``)
                add of lane 3                      count into place 7 inverted     adder unit bench, bad copy
                                                                                   ``shift``
seed 3  24      ``engine_skid_buffer.sv:54``,      data select copy 4 resets to 1  inverse words until G + 2 in      caught (``resets``)
                query load buffer                                                  every run, ``resets``
seed 4  9       ``lane_scale_multiply.sv:59``,     last fraction bit of the        ``ties`` query 8, records 488     caught (``ties``)
                lane 3                             product lost before rounding    and 489
seed 4  90      ``engine_queue_entry.sv:38``,      ``out_marker`` resets to 1, a   hand-off time bound QUEUE_DEPTH   caught (``resets``)
                queue entry 0                      stray marker after each reset   + 2
seed 4  91      ``lane_return_fifo.sv:114``, lane  grant history kept through a    return FIFO unit bench, bad copy  survives: unit bench
                2                                  reset                           ``history``                       only
seed 4  108     ``engine_threshold_table.sv:145``  slot 7's sum never refreshed    ``thresholds`` queries 10 to 21   caught
                                                                                                                     (``thresholds``)
S-L17   13      ``rre_metadata_ram.sv:12``         write port clocked on the       metadata RAM unit bench, bad      survives: unit bench
                                                   falling edge                    copy ``write clock``              only
S-L17   93      ``lane_finish.sv:100``             ``done_qid`` resets to 1        none                              survives: no reset
                                                                                                                     value specified
S-L17   102     ``lane_beat_control.sv:141``       ``beat_valid`` ignores the      lane unit bench, bad copy         survives: unit bench
                                                   reset                           ``reset``                         only
S-E14   12      ``lane_beat_control.sv:81``, lane  a first beat pops without       none                              survives: redundant
                2                                  ``meta_loaded``                                                   gate
S-E14   90      ``lane_beat_control.sv:141``,      ``beat_valid`` resets to 1      lane unit bench, bad copy         survives: unit bench
                lane 1                                                             ``start``                         only
S-E14   107     ``lane_finish.sv:114``, lane 1     ``done_index`` loads every      none                              survives as 108:
                                                   cycle                                                             defined only with
                                                                                                                     ``done_valid``
======  ======  =================================  ==============================  ================================  ======================

Tests in the engine testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's arithmetic mutants need values that the random records never reach. Records
488 to 494 were unused, so ``model/make_cases.py`` now sets their digits against the
extreme table set, with no further random draw, and every case of the earlier release is
left as it was. The new queries are appended at the end of their runs. Each new record is
sent four times in a row, so that the round robin gives a copy to every lane, and every
copy survives an infinite threshold, so its word is checked bit for bit.

==========  ============================================================================
Records     Sum against the extreme table set, scale and offset
==========  ============================================================================
488, 489    +97924 and -97924 (every digit with or against the sign of its value), scale
            0x3C03: partial sums beyond 2^15 of either sign after each add of the
            accumulator, and 28-bit products whose last fraction bit is 1
490 to 492  1, -2 and 3, scale 1.0: products whose leading one is at bit 10 or 11
493         65568, scale 0x37FF, offset -32768: the product is 2^15 - 2^-7, so the offset
            add cancels to a leading one 22 places down
494         its own random digits (-135), scale 4096, the scale exponent 27
==========  ============================================================================

The other checks:

* ``thresholds``: query 9 has a negative threshold with bit 2 set (``0xBF800004``), one
  step below the refined distance of ten of its records, which every lane must drop.
  Queries 10 to 21 each open on another slot after the testbench has written a finite
  THRESHOLD for it, and their first two candidates lie above it. The specification
  (Thresholds) applies the programmed threshold from the first candidate, so neither may
  get a read. The testbench now writes THRESHOLD between queries where the case changes
  it, as it writes MARGIN.
* ``slot_reuse``: queries 6 and 7 (slots 7 and 8) are live together, so they hold both
  qids, and queries 8 and 9 load other tables into those slots. Both loads must be held
  until the hand-off, and the run checks that they were and that the two queries were
  live together.
* ``queue_order``: queries 21 to 24 each send 16 ascending keys that are larger than the
  key before them in one part of a four-part group of the compare, equal in the part
  below and smaller in the part below that (level 1 groups 0 to 2, and level 2). Each
  key passes the key before it, which must stay in front.
* ``resets``: a last core reset of the idle engine is followed by query 19, whose six
  survivors leave the rest of the queue empty, so a survivor that the reset left in the
  queue would be sent with them.
* Every run: until the edge after which a port can first be ready after a core reset
  (G + 2), the candidate and load drivers show the inverse of the word they offer. A port
  that took the word of the cycle before its first transfer would take the inverse.
* Every run: no word of a query may leave sooner than QUEUE_DEPTH + 2 cycles after its
  last candidate. To the QUEUE_DEPTH entries that the end marker passes, the candidate's
  port register adds an edge before the query's ended flag can be set, and surv_valid's
  register adds one before the word can be taken. The RTL's shortest time is still 32
  cycles against the bound of 29.

The 12 runs pass on the RTL and take 67,695 cycles together, against 62,761 before, about
2 seconds in Verilator.

Unit benches
~~~~~~~~~~~~

====================================  ==================================================  ====================
Unit bench                            Rule checked                                        Bad copies
====================================  ==================================================  ====================
``tb/fp32_add_tb.sv``,                3,103 sums of the model bit for bit (Arithmetic):   ``flush``, ``shift``
``tests/run_fp32_add_unit.sh``        every result exponent, every depth of
                                      cancellation, the flush to zero, the overflow,
                                      special values and random words
``tb/return_fifo_tb.sv``,             ready is high exactly when the beats held after     ``history``
``tests/run_return_fifo_unit.sh``     the edge, the current grant and the four grants
                                      since the last reset come to fewer than 8 (Credit
                                      loop and return FIFO), and the beats leave in
                                      order, with resets of one to four cycles in
                                      traffic
``tb/metadata_ram_tb.sv``,            a read beside a write of the same entry returns     ``write clock``
``tests/run_metadata_ram_unit.sh``    the old word (interface, Cases where requests
                                      meet)
``tb/lane_tb.sv``,                    the whole lane: each done_valid belongs to the      ``reset``, ``start``
``tests/run_lane_unit.sh``            oldest record whose five beats were sent since the
                                      last reset, with its index and qid, across 80
                                      resets of one to five cycles
====================================  ==================================================  ====================

Each script builds the unit bench in Verilator, as the unit tests of the register file and
of the intake do, and with ``bad`` passes only when the unit bench fails every bad copy.
Each passes on the RTL and fails its bad copies, in under 15 seconds. The make targets are
``fp32-add-unit``, ``return-fifo-unit``, ``metadata-ram-unit`` and ``lane-unit``, each with
its ``-bad`` target. The return FIFO's bad copy fails where a reset of one cycle is
followed at once by beats in every cycle::

   ERROR [cycle 831] ready 0, expected 1: 4 beats held and 3 grants since the reset in the last five cycles

Survivors with no test
~~~~~~~~~~~~~~~~~~~~~~

Three survivors change nothing that the specification defines, so no test written from it
reaches them, and they stay listed with their arguments above. Mutant 93 of S-L17 resets
``done_qid`` to 1, and mutant 107 of S-E14 (108 of S-X4 and of this release's engine
draw) loads ``done_index`` in every cycle. The interface (Lane ports) gives both outputs
no reset value and defines them only with ``done_valid``. Mutant 12 of S-E14 lets a first
beat pop without ``meta_loaded``, which is high whenever a first beat is at the head of
the FIFO, whatever the lane's inputs, so the gate is redundant.

Mutants 91 (return FIFO), 102 and 90 (beat control) are caught by their unit benches only
because those use lane resets shorter than the engine's. In the engine the lane's reset
lasts at least four edges. After it, the grant history that mutant 91 keeps holds at most
one grant, for one cycle in which the FIFO is empty, and the beat that mutants 102 and 90
flag is taken by the accumulator while it is still in reset, or is marked first, so the
next record's sum starts over. The engine testbench therefore cannot show them. Mutant 5 of the first draw cannot reach the ports
at all: a nonzero sum of the offset add is a multiple of 2^-37, because the scaled sum is
at least 2^-14 in magnitude and the FP16 offset a multiple of 2^-24, so its exponent never
falls to 32.

What was run in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the draws, the new testbench was built in Verilator on the mutated netlists that
the review draws leave in their build folders (seeds 1, 2 and 4 of the release build, and
seed 3 of a first draw on this tree, which left the same four survivors), with the check's
own command lines, and each of the 14 mutants was run in all 12 runs with the check's
random start. With no mutant on, every run passed. The 12 mutants that the ports can show
failed a run, and 5 of the first draw and 91 of the fourth passed every run, as their
arguments say. The unit benches were then run on the RTL and on their bad copies.

The draws were then made on this tree, one at a time with 4 cores, each with at least
20 GB of memory free, so that the check's own equivalence attempt ran in every one:
``signoff run signoff/lane.toml --only mutants`` and the same on ``signoff/engine.toml``,
then ``--seed`` 1 to 4 on ``signoff/engine.toml``. Each took 4 to 15 minutes. The lane's
draw was made again after the last change of the testbench, with the same result. The
notes of the engine's draw and of the fourth review draw::

   PASS  mutants      2 of 2 items passed, 839 s
           note: survivor 12 (all): rtl/lane_beat_control.sv:81: 'head_beat != 3'd0' stuck at 1, in the logic of u_lane2.u_control.pop
           note: survivor 90 (control): rtl/lane_beat_control.sv:141: bit 0 of a constant inverted in 'beat_valid <= 1'b0;', in the logic of u_lane1.u_control.beat_valid
           note: survivor 108 (control): rtl/lane_finish.sv:114: u_lane1.u_finish.stage_valid[6] stuck at 1 as the condition of 'if (stage_valid[6]) begin', in the logic of u_lane1.u_finish.done_index

   PASS  mutants      2 of 2 items passed, 642 s
           note: survivor 91 (control): rtl/lane_return_fifo.sv:114: u_lane2.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_lane2.u_fifo.grant_history

In the fourth draw, the runs that caught mutants 90 and 108 stopped on these lines::

   ERROR [cycle 669] query 4 sent its first word 28 cycles after its last candidate; the port register, 27 queue entries and the survivor register take 29
   ERROR [cycle 3100] query 17 candidate 366 read although coarse 40180000 > threshold + margin 3ff00000

========  ==============================  ============================  ==================
Draw      Release 1.2 (all, control)      Release 1.3 (all, control)    Survivors in 1.3
========  ==============================  ============================  ==================
lane      29 of 30, 18 of 20 (S-L17)      29 of 30, 18 of 20            13, 93, 102
engine    29 of 30, 18 of 20 (S-E14)      29 of 30, 18 of 20            12, 90, 108
seed 1    27 of 30, 19 of 20              29 of 30, 20 of 20            5
seed 2    29 of 30, 16 of 20              30 of 30, 18 of 20            103, 109
seed 3    26 of 30, 20 of 20              29 of 30, 20 of 20            2
seed 4    29 of 30, 17 of 20              30 of 30, 19 of 20            91
========  ==============================  ============================  ==================

The check proved three mutants equivalent and drew others in their place: 27 of the first
draw and 28 of the third, which hold a bit of ``query_live`` at 1 where ``engine.sv`` reads
it for the threshold table, as in release 1.2, and 26 of the third, a bit of the AHB
slave's state in its acknowledge branch. The survivors that unit benches catch stay
survivors in these draws, because the check runs only the engine testbench.

``signoff run signoff/engine.toml --only design,bench,coverage`` passed with the new
testbench: all 12 runs, and 785 of 785 lines and 338 of 338 branches covered. The
four-state check passed as before, since its testbench reads only records 0 to 39.

Not run: gate simulation of the new testbench, since this build folder holds no netlist,
and the sign-off runs with ``--release``. ``make check-cases`` fails until the regenerated
``tests/cases`` are committed, because it compares them with the committed files.

Release 1.4: the draws on the patched engine
-------------------------------------------

Release 1.4's sign-off configuration (``signoff/engine_eco.toml``) runs the mutants check
on the patched RTL and the patched testbench (``make eco-sources``). Its review draws were
made one at a time, with no other run on the machine:

* ``--seed 1`` (``signoff run signoff/engine_eco.toml --only mutants --seed 1 -j 14``,
  10 minutes): 29 of 30 caught in the draw of all logic, 20 of 20 in the control draw
  (mutant 106 set aside by the check's rule and redrawn). The one survivor is mutant 5,
  ``rre_fp32_add.sv:146`` in lane 3 (bit 5 of the result exponent stuck at 0 in the test
  for a zero exponent), the same place as seed 1's mutant 5 of release 1.3, whose fate
  above stands: the adder's unit bench catches it and the ports do not. The draw hit
  ``engine_intake.sv`` (mutants 11 and 110) and ``engine_registers.sv`` (mutants 14 and
  96), two of the change's modules, and the bench caught all four; mutant 27 in
  ``engine.sv`` (``query_live[1]`` stuck at 1 where the threshold table reads it) was proved
  equivalent by the check.
* ``--seed 2`` to ``--seed 4``: not run on the folded bench, since release 1.4 was not
  cut. An earlier ``--seed 2`` on the 16-run bench, run beside another draw, was stopped
  when the machine ran out of memory, so its fates are not recorded.

The engine with the repairs
---------------------------

``signoff/engine.toml`` now reads the patched copy with the query-held change and the
repairs of thresholds and query loads, so its mutants check draws from that RTL and runs
the grown testbench.

===========  ==================  =========================================================
Run          Caught              Survivors
===========  ==================  =========================================================
S-E21        28 of 30, 18 of 20  12 and 90 (``lane_beat_control.sv``), 19 and 102
                                 (``engine_query_load.sv:62``, the count of waiting
                                 candidates taken before each load)
S-E22        29 of 30, 18 of 20  12 and 90, 102
S-E23        29 of 30, 18 of 20  12 and 90, 102 (E39, the threshold table's change and its case)
S-E24        29 of 30, 18 of 20  12 and 90, 102
===========  ==================  =========================================================

Mutants 12 and 90 are those of release 1.3's engine draw, whose fates stand above. Mutant 19
(``count != 2'd0`` stuck at 1) wraps the count to 3 when a candidate is popped with none
ahead of the load, and mutant 102 (``candidate_pop`` stuck at 0) keeps the count from
falling. The bench gained a case for each (phases ``load_before_candidates`` in
``slot_reuse`` and ``load_behind_candidates`` in ``loads``), and each failed on a copy
with its change::

   ERROR [cycle 6155] query 3 on slot 5 read before the 2 rows for its slot taken before
   it were written (query_ready still low)
   ERROR [cycle 8105] watchdog: 48 of 48 table rows still wait 3000 cycles after they were
   offered, query_ready 0: the load for slot 7, taken behind waiting candidates of query 0,
   did not end query 0

S-E22 catches 19. Mutant 102 survives it: the copy made the change at all three places
where the count of an entry falls, while the draw's mutant changes one of them, for an
entry that the case's load does not occupy when the candidates are popped. It needs a case
in which a load waits in the second entry of the load buffer while earlier candidates are
popped, and then a query on its slot is sent. Such a case was drafted, but its runs on the
RTL and on copies with the change at each place had not ended, so it is not in the bench
and the mutant stays open (``tb/pending``).
