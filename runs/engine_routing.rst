Engine: clock tree, routing, sign-off and flat timing
=====================================================

These runs took the engine, with four instances of the routed lane, from placement to a
merged GDS and through the sign-off command.

The tree balances every engine register to the lanes' clock pins plus the lanes'
insertion delay, which the builder reads from the lane's views. That puts 450 to 520 ps
of clock latency on the port registers. With 5% derates and a minimum input delay of 0,
the south-edge inputs then need hold buffers: E17 holds about 10,560 of them, while the
buses between the spine and the lanes need none. Hold repair at global route fixes only
missed ends, which saved 4,100 buffers against the flow's default.

S-E1 measured 4.68% of drop and missed hold by 7 ps on a return-data input. The engine's
M5 straps were made like the lane's, the rows start 0.54 um up, clear of the south M5
pins (19 of 234 vias had been missing there), and the hold margin went to 15 ps.

S-E4 passed slack at every corner and mode, drop (1.80% on VDD, 1.26% on VSS), crossings,
equivalence, LVS and routing, and failed the electrical check: 16 pins of the
``test_mode`` net reached 0.367 ns of slew against the lanes' 0.250 ns. Repair skips the
nets of ports under case analysis, and re-repairing them at global route without a
margin was not enough. The flow now repairs them with 40% of the slew limit in hand.

=======  =========  ========  ========  =========  ========  =====================
Run      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router violations
=======  =========  ========  ========  =========  ========  =====================
E17      route      +40.7     0         +15.0      0         0
S-E5     sign-off   +55.8     0         +10.4      0         4,329 DRC markers
=======  =========  ========  ========  =========  ========  =====================

S-E5 is the whole sign-off run on the layout that ``make gds`` rebuilds from the final
commit, with ``--record``. Slack at every corner and mode (setup +55.8 ps, hold
+10.4 ps), drop (VDD 0.83%, VSS 0.66%), LVS, routing, clocks, constraints, equivalence,
crossings, coverage, mutants, bench, goals and power passed (25 checks). Four failed::

   FAIL  gatesim      23 of 24 items passed
         fail synth/test=resets: THRESHOLD[11] after a one-cycle fabric reset (06c) reads
         7f800000, expected 40000005
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 10 pins over; worst u_lane0/test_mode 0.3908 ns (at most 0.2319)
   FAIL  drc          3 of 4 items passed
         fail rule/M4.W.3: 4329 of 'M4 vertical width may not be an even integer multiple
         of its minimum width' at (257.60, 34.94) in engine and 4326 more
   FAIL  levels       0 of 1 items passed
         fail lane: no run of its own has judged this GDS
   SIGNOFF FAIL engine (not signed off): 25 passed; failed: gatesim, drc, electrical, levels

The levels item failed because the run started while the lane's own run (S-L6) was still
going; ``signoff run signoff/engine.toml --only levels``, run after S-L6 had passed,
passes it, and ``make signoff`` runs the lane first. The other three stand in
``signoff/pending``. The DRC markers all lie inside the four lane instances; the lane's
own run checks a sample of windows of its smaller die and found none, so the lane's GDS
is the first place to look.

The 40% slew margin on the case-analysis nets made the ``test_mode`` slew no better (S-E4
had 0.367 ns); the repair's buffers do not reach the lanes' pins, so the next run builds a
buffer tree of its own for that net. The gate-level failure is on the synthesized netlist
only: the RTL and the final netlist pass the same run, and the equivalence and RTL checks
prove the netlists equal to the RTL. Its cause is not found yet.

Flat timing
-----------

``make flat-timing`` timed E17 with four L9 lanes, each lane's parasitics read on its
instance, one corner and mode a session. Every corner and mode met: setup +29.3 ps at
the slow corner in the functional mode, hold +0.6 ps at the fast corner. Paths across
the lane boundary kept at least +144.7 ps of setup slack and +29.1 ps of hold slack. In
the flat netlist the timer takes the lanes' registers into the mean arrival of the port
registers too, which moves the port hold paths by a few ps.
