Third full pass
===============

This run rebuilt the design from the clock tree database of the second full
pass (RTL of commit ae63409, the RTL freeze) with the flow of commit 4ecf168,
through global and detailed routing and the repair stage, to the sealed and
filled GDS of commit 8adf0d7's ``scripts/gds_finish.py``. ``make signoff
SIGNOFF_FLAGS=--record THREADS=14`` then ran sign-off on every group, the RTL
comparison on its own, and the own checks. The design is one flat level, so
the flat timing below is the level's own timing.

Changes since the second full pass
----------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commit
   * - supply pins of the delay cells connected before they are marked
       dont_touch
     - ``global_connect`` skips dont_touch cells, so 196 supply pins were on
       no net and the IR drop could not run
     - fe5b76b
   * - delay cells for ``rst_n`` at every flop it resets directly, and slew
       repair of the ``test_mode`` net
     - shift-mode removal missed at the chip reset synchronizer; repair
       skipped the constant ``test_mode`` net
     - b3fb3cb
   * - strap TopVia2 cuts near the grid's arrays taken out
       (``flow/strap_cuts.tcl``)
     - 25 TV2.a and 56 TV2.b markers at three corners of the core ring
     - b72e619
   * - the kit's 4 and 8 site filler cells
     - their GatPoly bars lift the global GatPoly density
     - abcbcd0
   * - a buffer for register clock pins over 800 um from their clock buffer
       (``flow/clock_sink_buffer.tcl``)
     - 270.6 ps of clock slew at a port register 1,258 um out
     - 4ecf168
   * - 2 um fill squares after the large ones, Metal1 fill over filler cells
     - 42 low-density windows over the logic, Metal2 below 35%
     - 72d9845
   * - the kit's extra DRC rules left out, as at a release
     - two of their decks had not ended after 2 h 20 min
     - 3ed2b08

Flow
----

The global route stage and everything after it ran again; the clock tree
database is the second pass's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - delay cells before global routing
     - 33 cluster link outputs, 27 reset pins on ``rst_n``, 22 scan entries
       into the SPI flops
   * - global route
     - no overflow; the flow's repair on the global routes ended at
       -0.644 ns (``irq``), 99 endpoints, as in the second pass; the stage
       took 79 minutes, 65 of them in ``repair_timing``
   * - detailed route
     - 0 violations, then antenna repair (30 diodes) and a clean reroute;
       54 minutes
   * - route repair, extracted before repair
     - setup -0.970 ns, 32.2 ns in all; hold +0.050 ns
   * - route repair
     - 40 strap cuts removed, 1 far clock sink buffered, 35 cells resized and
       182 buffers for slew and capacitance, 81 cells resized and 18 pin swaps
       for setup, 2 hold buffers; a whole reroute to 0 violations and two
       rounds of antenna repair (21 nets, then 2) to none; 186,023 filler
       cells; 61 minutes
   * - route repair, extracted after
     - setup -0.289 ns, 1.5 ns in all; hold +0.052 ns
   * - final
     - 56.35% utilization by ``make utilization``, as in the second pass

Sign-off
--------

The whole run took 1 h 36 min at ``-j 14`` and ended with this verdict::

    SIGNOFF OPEN hitclust (not signed off): 26 passed; open: routing, drc,
    slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, structure, equiv, antenna, crossings, bench,
       placement, coverage, gatesim, parasitics, corners, power,
       constrained, exceptions, sdc, macros, mutants, goals
     - pass; gate simulation 24 of 24, equivalence 6 of 6, 142.4 mW on the
       workload, mutants 2 of 2 items
   * - grid
     - pass, 11 of 11: every supply pin on its net, both rails fed from the
       pads
   * - ir
     - pass: static drop 0.314% on VDD and 0.333% (4.0 mV) on VSS at the
       workload's power, at most 1.6%
   * - electrical
     - pass, 28 of 28: the ``test_mode`` net and the SRAM pins are within
       their slew limits
   * - clocks
     - pass, 21 of 21: worst clock pin slew 109.7 ps at the typical corner
       (at most 150), port skew 0.235 ns for ``clk`` (at most 0.5)
   * - slack
     - open: setup -0.289 ns at the slow corner in func and bist, 18 of
       13,218 endpoints, 1.509 ns in all; hold, removal and recovery met in
       every mode and corner (worst hold +0.050 ns)
   * - rtl
     - pass, 6 of 6, after 69 minutes; the tool row stays (see below)
   * - lvs
     - pass, 29 of 29 items, with the kit's SRAMs and pad cells as black boxes
   * - drc
     - open: 4 markers counted, Metal2 (M2Fil.h) and Metal3 (M3Fil.h) below
       25% in the 800 um windows centred at (1600, 2400) and (2000, 2400) um:
       Metal2 at 23.3 and 21.4%, Metal3 at 23.3 and 22.5%. The
       main, front-end and well rules are clean, and every global density
       is within the kit's limits. The 1,160 Pad.fR markers where the bond
       pads meet their I/O cells lie inside the kit's cells and are not
       counted.
   * - routing
     - open: the 66 signal ports lie on TopMetal2, at the bond pads ('tool:'
       row)

The kit's density rules gave these global densities on the sealed GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's limits
   * - Activ
     - 37.4%
     - 35 to 55%
   * - GatPoly
     - 16.1%
     - at least 15%
   * - Metal1
     - 40.9%
     - 35 to 60%
   * - Metal2
     - 36.5%
     - 35 to 60%
   * - Metal3
     - 47.6%
     - 35 to 60%
   * - Metal4
     - 50.7%
     - 35 to 60%
   * - Metal5
     - 44.2%
     - 35 to 60%
   * - TopMetal1
     - 41.5%
     - 25 to 70%
   * - TopMetal2
     - 36.6%
     - 25 to 70%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second full pass
     - Third full pass
   * - setup, slow corner
     - -0.150 ns, 32 endpoints, 2.377 ns
     - -0.289 ns, 18 endpoints, 1.509 ns
   * - shift-mode removal
     - -0.057 ns at 2 flops
     - met
   * - slew
     - 4 pins over
     - met
   * - clock pin slew
     - 270.6 ps
     - 109.7 ps
   * - supply pins on no net
     - 196
     - 0
   * - IR drop
     - not computed
     - 0.333%
   * - DRC markers counted
     - 125
     - 4
   * - RTL comparison in the whole run
     - 528 registers and 30 SRAM inputs unproved
     - 6 of 6

Misses by class
---------------

Setup. The 18 endpoints are the union-find merge path from ``cand_root[23]``
to ``parent``, about 11 ns of logic. On the worst path the flop drives 212 fF
(0.85 ns), and two gates, ``_69549_`` (``sg13g2_nor2_2``) and ``_87815_``
(``sg13g2_nand2_2``), drive 125 and 105 fF of long wire at 0.73 and 0.82 ns.
The repair after routing tried to buffer both and failed (RSZ-0075), then met
the path with 0.3 ns in hand by sizing, and the whole reroute that follows took
that back and more. The extracted slack before repair was -0.970 ns, after it
-0.289 ns; total negative slack fell from 32.2 to 1.5 ns.

Density. The two windows over the densest logic north of the centre stay at
21.4 to 23.3% on Metal2 and Metal3: the wires there leave no 2.8 um gap for
even the smallest fill square. Only a wider spread of that logic can close
them.

RTL comparison. The whole run proved every item this time, after 69 minutes,
where the second pass's whole runs left 528 registers unpaired. The tool row
stays, since the group's result in a whole run depends on how long its
pairing is left to run, and ``make signoff-rtl`` still runs it alone.

Own checks
----------

``make signoff`` ran these after the sign-off run, each beside its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make signoff-rtl``
     - pass: the RTL comparison alone, 6 of 6 items in 119 s
   * - ``make check-floorplan``
     - pass
   * - ``make scan-shift``
     - pass: chains of 731 (six) and 730 (two) shift through the routed
       netlist
   * - ``make reset-x``
     - pass: no control output unknown after reset. Its bad input had to
       follow ``cl_valid`` through the new link delay cell (245b7af).
   * - ``make utilization``
     - fail: 56.35% against 52.5% to 56.0%
   * - ``make current-density``
     - pass: worst 16.5% of the LEF limit (a VDD Metal1 rail) against 56%;
       worst pad connection 4.6% (``u_pad_vss_n0``). The maps are in
       runs/maps/.
   * - ``make pad-list``
     - pass: 86 pads in the planned order
   * - ``make signal-layers``
     - pass: 1,302,811 shapes of 63,874 signal nets, all on Metal1 to Metal5

Every bad-input run failed as it must. ``make signoff`` exits with an error
because of the utilization miss alone.
