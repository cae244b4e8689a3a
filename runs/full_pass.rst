First full pass
===============

This run took the full design from the RTL of commit db7a66e through scan
stitching, the clock tree, routing and the GDS with seal ring and fill, and
judged it with the sign-off command. It was the first layout of the design,
and its job was to find every class of miss. The design is one flat level, so
the flat timing below is the level's own timing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - scan stitching
     - 5,846 flops in eight chains of 731 or 730, each from ``hl_data[i]`` to
       the ``cl_data[i]`` scan mux
   * - placement
     - flow WNS -0.067 ns, TNS -4.9 ns (both corners, placement parasitics)
   * - clock tree
     - latency 2.25 ns (table SRAM) to 4.69 ns (flops) at the slow corner,
       placement parasitics, with 1,161 hold buffers
   * - global route
     - no overflow, flow WNS -0.573 ns (``irq``), TNS -5.5 ns, 19 endpoints
   * - detailed route
     - 0 violations after four iterations, then one round of antenna repair
       (31 nets) and a clean reroute
   * - seal ring and fill
     - 171 s, fill on all nine layers from Activ to TopMetal2

Sign-off
--------

The command ran the groups timing, layout and decks, with structure and
crossings, in a worktree at db7a66e (``signoff run signoff/hitclust.toml
--only timing,layout,decks,structure,crossings -j 8``). The bench, coverage,
mutants, gate simulation and the equivalence checks were not run on this
layout, because the next build overwrote its synthesized netlist after the
scan shift simulation had found an RTL fault (below).

.. list-table:: Results by check
   :header-rows: 1

   * - Check
     - Result
   * - structure, crossings, placement, antenna, parasitics, corners, macros,
       constrained, exceptions, sdc, power
     - pass, with 142.8 mW of power on the workload
   * - grid
     - fail: 132 supply pins of the 66 cluster link delay cells on no net
   * - ir
     - error: the same cells' current cannot be counted
   * - electrical
     - fail: 87 pins over the slew limit (worst 3.89 ns against 2.51 ns) and
       60 over the capacitance limit (worst 469 fF against 300 fF) at the
       slow corner
   * - slack
     - fail: setup in func and bist at the slow corner -2.867 ns, 446 of
       13,207 endpoints, 307.8 ns in all. In shift, ``spi_miso`` output setup
       -4.728 ns, removal of ``rst_n`` at 13 SPI flops -0.536 ns, hold -0.100 ns
       at 11 scan inputs
   * - clocks
     - fail: clock pin slew 262.5 ps (at most 150 ps) at the typical corner
       on two flops, ``u_core.u_link.pad_data[4]`` among them
   * - routing
     - fail: the 66 signal ports lie on TopMetal2, at the bond pads
   * - lvs
     - pass, 29 of 29 items, with the kit's SRAMs and pad cells as black boxes
   * - drc
     - not finished: the density rules alone ran for more than 40 minutes
       (one fill rule, M1Fil.h, took 16), and the session stopped before the
       main and extra rules ended

Misses by class
---------------

Constraints and connections. ``flow/cluster_link_delay.tcl`` inserted the
delay cells after the tree and did not connect their supplies. The next build
places decap cells ahead of detailed routing and runs ``global_connect``
there, which connects them.

Wire load. The setup misses in func and bist run through long wires on weak
cells. The worst path ends in ``sg13g2_nand2_1`` driving a 740 um wire of
416 fF, with a 3.86 ns slew. The flow estimated that net at 129 fF from the
kit's wire model, and the extraction gives 368 fF. Over all nets the two agree
(0.16 and 0.17 fF per um), so the misses are outliers in dense channels.
Repair after routing with extracted parasitics (an ECO stage), and slew and
capacitance margins in the flow's own repair, are the next fixes. The slew and
capacitance misses have the same cause.

Shift mode. The flow constraints hold ``test_mode`` at 0, so the flow never
sees the SPI flops on ``hl_clk``. Hold on the scan inputs of SPI flops and the
removal of ``rst_n`` at them are therefore not repaired. The ``spi_miso`` flop
launches on the falling edge, and with 4.7 ns for its pad into 10 pF it cannot
meet 20 ns of output delay in a 50 ns shift cycle. The fixes are flow
constraints with ``test_mode`` left free, and ``spi_miso`` held low in test
mode in the RTL.

Ports. A chip's ports are its bond pads, which are TopMetal2, and the routing
check counts them against the specification's top signal layer, Metal5. The
signal wires themselves stay on Metal2 to Metal5. This stands in
signoff/pending as a fault of the check for a padded chip.

RTL fault found by the scan shift simulation
--------------------------------------------

The scan shift simulation on the placed netlist (``make scan-shift``) found
chain 5 corrupted. ``soft_reset`` is a scan flop and fed the asynchronous reset
of the core reset synchronizer without a test-mode bypass, so a one shifted
into it cleared the synchronizer's two flops in the middle of a shift. Commit
fa32040 bypasses it in test mode. The simulation passed on all eight chains of
netlist copies with those reset pins tied off.

Fixes made for the next build
-----------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Fix
     - Commit
   * - shift corrupted by the core soft reset
     - reset bypass in test mode
     - fa32040
   * - a 40 um TopMetal2 pad strap breaks the kit's slit rule (seen by the
       seal ring and fill step's clipped DRC)
     - straps of 28 um
     - 40c787c
   * - delay cells without supply connections
     - ``global_connect`` after they are inserted
     - 288a932

A second build with the first two fixes also placed decap cells in every free
site ahead of detailed routing, so that Activ, GatPoly and Metal1 would reach
the kit's density minimums, which plain fill cells leave at about 30%, 9% and
32% by the fill step's estimate. Detailed routing converged to 0 violations
(15,241 after the first iteration), but the antenna repair that follows it
could not place its diodes in the full rows::

    [ERROR DPL-0036] Detailed placement failed.

The decap step was taken out again. The front-end density of the sealed GDS
is still to be judged by the deck, and decap cells will need room kept for
the antenna diodes, or the antenna repair will need to take fill cells out
first.
