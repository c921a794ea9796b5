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
=======  =========  ========  ========  =========  ========  =====================

Flat timing
-----------

``make flat-timing`` timed E17 with four L9 lanes, each lane's parasitics read on its
instance, one corner and mode a session. Every corner and mode met: setup +29.3 ps at
the slow corner in the functional mode, hold +0.6 ps at the fast corner. Paths across
the lane boundary kept at least +144.7 ps of setup slack and +29.1 ps of hold slack. In
the flat netlist the timer takes the lanes' registers into the mean arrival of the port
registers too, which moves the port hold paths by a few ps.
