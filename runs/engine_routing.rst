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

Closing the sign-off items (S-E6)
---------------------------------

Four fixes followed S-E5, each from a report line.

The gate-level ``resets`` run failed on the synthesized netlist only. The testbench set
``ahb_hresetn`` and ``rst_n`` with nonblocking assignments from code called out of an
``initial`` block, which the simulator runs as blocking ones (its INITIALDLY warning), at
the clock edge itself. In the synthesized netlist some ``hclk`` registers then took the
one-cycle fabric reset at that edge and others one edge later. The resets now change
0.1 ns after the edge, like every other input the testbench drives, and the run passes on
both netlists.

The M4.W.3 markers came from the lane's memory vias (see ``runs/lane_routing.rst``,
S-L7). The ``test_mode`` slew came from the port itself: port buffering passes over
inputs under case analysis, so the engine's and each lane's ``test_mode`` drove their
clock gates and the lanes' 23.9 fF pins without a port buffer. Both levels now buffer
``test_mode`` and ``scan_en`` beside their pins. At the slow corner the lanes'
``test_mode`` pins see 4 to 25 ps against 0.320 ns.

The spine's 11 chains of 1,227 flops are gone: each of the 32 lane chains starts with
190 spine flops nearest its lane's pins, which leaves 674 or 675 flops on the spine's own
chains and 672 on each lane chain. ``make scan-shift`` passes all 52 chains of both
netlists (54 checks). The crossing entry from ``scan_in`` to the lanes' scan inputs then
matched nothing, and equivalence found the 32 lane scan inputs driven by spine flops
instead of the ports. The entry was dropped, and the scan insertion entry holds those
pins as it holds ``scan_en``.

The new boundary check (``make lane-boundary``) found the paths into the lanes at the
slow corner with the lane's register clocked up to 56 ps before the spine's, against
50 ps. The tree balances the spine to the lane's clock pin plus the view's insertion
delay, which is that of the lane's latest register, late-derated, while the lane's
registers at its pins are among its earliest. E18 put two BUFx4 in front of each lane's
clock pin after the tree and overshot, E19 one:

=====  ===========================  =============================  ===============
Run    Lane clock pin delay         Boundary skew, slow corner     Flat hold (FF)
=====  ===========================  =============================  ===============
E17    none                         -64.5 to +58.9 ps              +0.6 ps
E18    two BUFx4                    -42.9 to +52.3 ps              n/a
E19    one BUFx4                    -21.4 to +21.6 ps              +8.9 ps
=====  ===========================  =============================  ===============

E17's figures come from its layout (the S-E5 run); the layout rebuilt with the other
fixes but no delay had -56.0 ps. With E19 every corner passes: insertion delay within
13.2 ps of the view, skew within 26.4 ps at the fast corner.

S-E6 is the whole sign-off run on the layout that ``make gds`` rebuilds from the commit
that followed it, with ``--record``, after S-L7 had passed. An earlier run on the same
layout failed only equivalence and the RTL check (the 32 lane scan inputs) and led to the
last change of the scan insertion entry. S-E6 gives SIGNOFF PASS, 29 checks passed::

   PASS  slack        36 of 36 items passed   (setup +51.1 ps, hold +8.5 ps)
   PASS  electrical   13 of 13 items passed   (worst slew 0.2231 ns of 0.32, a clock
                                               gate's test enable)
   PASS  ir           2 of 2 items passed     (VDD 1.793 %, VSS 1.259 %, at most 2)
   PASS  clocks       16 of 16 items passed   (port skew 17.7 ps at SS)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed     (13,595 registers, 2,728 macro inputs)
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     4 of 4 items passed     (lines 783 of 783, branches 338 of 338)
   PASS  mutants      2 of 2 items passed     (29 of 30, 17 of 20)
   PASS  power        4 of 4 items passed     (241.6 mW, the four lanes' runs included)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop now counts the lanes' current, which S-E5 had left out (25.3 mW then), so the
engine's figure rose from 0.83% to 1.79% on VDD; with the lane's 0.66% the sum is 2.45%
(``make check-totals``). On the same layout ``make flat-timing`` meets every corner and
mode (setup +25.7 ps at the slow corner, hold +8.9 ps at the fast corner), ``make
lane-boundary``, ``make check-floorplan`` and ``make scan-shift`` pass.

=======  =========  ========  ========  =========  ========  =====================
Run      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router violations
=======  =========  ========  ========  =========  ========  =====================
E19      flat       +25.7     0         +8.9       0         0
S-E6     sign-off   +51.1     0         +8.5       0         0 DRC markers
=======  =========  ========  ========  =========  ========  =====================

The mutation runs of both levels left survivors (one of 30 and three of 20 here, one and
two in S-L7); ``runs/mutants.rst`` takes them up.

Final runs (S-L8, S-E7)
-----------------------

The testbench then gained the hand-off check of ``runs/mutants.rst``, so both whole
sign-off runs were repeated, the lane's first, on the unchanged layouts and the final
commit, with ``--record``. Both give SIGNOFF PASS with the figures of S-L7 and S-E6,
``runs/signoff.csv`` unchanged. The engine's mutation run now catches 18 of 20 control
mutants (17 in S-E6) and 29 of 30 in all; the lane's stays at 29 of 30 and 18 of 20::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
