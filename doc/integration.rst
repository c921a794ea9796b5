===========================
Weidena-RRE integration
===========================

The engine is delivered as one hardened block for the controller die. Its function, ports
and registers are given in the specification (doc/specification.rst) and the interface
(doc/interface.rst). This note lists what you need to place it, connect it and close
timing and power around it.

What you receive
================

``make gds`` builds both levels from a clean checkout, and ``make signoff`` runs the
sign-off of both. The hand-off views are built under ``build/`` and are not committed.

==========================  ===================================================================
View                        Description
==========================  ===================================================================
Engine GDS                  The engine with the four lane instances merged from the lane's GDS.
Engine LEF                  Outline, pins and obstructions of the engine.
Engine Liberty              Timing views of the engine at the slow, typical and fast corners.
Engine netlist              The final netlist of the engine, with the lane as a block.
Lane GDS, LEF, Liberty,     The hardened lane, one build placed four times.
netlist
SPEF                        Parasitics of each level, extracted from its final layout.
SDC                         ``constraints/engine_func.sdc`` and ``constraints/engine_shift.sdc``.
Pin-order file              The south-edge pins from west to east with their x positions,
                            written by the engine's pin script.
==========================  ===================================================================

Placement
=========

The engine is a rectangle of 357.7 x 298.1 um with its long side south. Its south edge
abuts the memory controller. Every pin of the read returns, read requests, candidate,
query and survivor interfaces, and ``clk`` and ``rst_n``, is on the south edge in the
controller's order, which the pin-order file gives. The AHB-Lite slave, ``hclk`` and the
test ports are on the west edge. Signal routing inside the engine uses M1 to M7, so you
can route over it on M8 and M9 only with the power mesh.

Clocks and resets
=================

``clk`` (943 ps) enters at the spine foot, and the engine's own tree balances every engine
register to the lanes' clock pins plus the lanes' insertion delay. ``hclk`` (2.5 ns) is
asynchronous to ``clk``, and ``clk`` must be at least one eighth of ``hclk``'s frequency for
the core-reset guard on the register port (the functional clocks give a ratio of 2.7). In
scan shift both clocks run at 10 ns.

``rst_n`` may fall and rise at any time relative to ``clk``, and must stay low for at least
4 ``clk`` cycles with the clock running. The memory controller must drop the returns of
every read request that it accepted before ``rst_n`` rose. ``ahb_hresetn`` must be released
on an ``hclk`` edge, as AHB requires, and is timed as an AHB input. Either reset may come
alone. Registers of the core domain answer ERROR during a core reset and for 32 ``clk``
cycles after it.

Port budgets
============

The engine's constraints count each budget from the mean clock arrival at the port
registers. Your side of each path must fit the rest of the period.

======================================  ===============  ===========================================
Ports                                   Engine's share   Your side (input and output delay)
======================================  ===============  ===========================================
``rd_*`` (returns and requests)         535 ps           380 ps on ``clk``
``cand_*``, ``query_*``, ``surv_*``     445 ps           470 ps on ``clk``
``ahb_*``                               1,372 ps         1,100 ps on ``hclk``
Test ports in shift mode                6.97 ns          3.0 ns on the 10 ns shift clock
======================================  ===============  ===========================================

The engine's share is the period less your side and 28 ps of setup uncertainty.
The memory controller's credit loop allows four cycles from its port register to a lane's
input register, and the engine uses two: a spine stage beside each lane's pin group and
the lane's input register. The lane's return FIFO holds the whole round trip of
``rd_retN_ready``.

Power
=====

The engine's supply pins are its M8 and M9 mesh, to be fed from the parent die's bumps at
the points that its power-grid script uses as sources. The static IR-drop limit of 3% a
rail is shared as 2.0% in the engine's grid and 1.0% inside the lane, and the
specification's figures are 4 mW for each 64x256 SRAM and 2 mW for the 64x64 register
file, both estimates from the abstract models. Because an SRAM draws about 2.6 W/mm2 over
its area, keep the parent's feed points over the SRAM rows no farther apart than the
engine's script places them.

Test
====

Full scan: 44 chains, each of at most about 1,000 flops and in one clock domain. Chains 0
to 31 run through 190 spine flops and then through the lanes (eight a lane, lane n on
``scan_in[8n+7:8n]``), chains 32 to 42 through the spine on ``clk``, and chain 43 through
the spine's ``hclk`` domain. The longest chain holds 675 flops. Hold
``test_mode`` high and ``scan_en`` high to shift; ``test_mode`` bypasses the core reset
synchronizer and opens every clock gate. The chains invert, because the kit's scan flop
has only an inverted output.
