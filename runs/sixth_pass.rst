Sixth full pass
===============

This pass is the release build. It rebuilt the design from synthesis in a
fresh clone of commit 46a0b12 with an empty ``build/``, at the flow's 8
threads in every stage, with four changes aimed at the fifth pass's four
misses. Sign-off then ran on commit a8d027c, which differs from 46a0b12 only
in signoff/pending; make's content stamps reran no stage. The RTL is that of
the fourth and fifth passes (a5b25b7). runs/release.rst records the release
run itself.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commit
   * - a ``buf_16`` beside the ``irq`` register drives the pad, and a
       ``buf_1`` beside it takes the register's scan load
       (``flow/port_registers.tcl``)
     - -0.064 ns at the ``irq`` output: the register drove the pad, a scan
       buffer and the wire itself (126 fF), and the pad saw a 0.40 ns edge
     - 4240b18
   * - two delay cells in front of the core reset synchronizer's reset pins
       (``flow/shift_hold_delay.tcl``)
     - removal -0.139 ns in shift mode, through the test mode bypass gate,
       which the flow's repair does not time
     - f984fb1
   * - a pad strap keeps 3 um from its own net's shapes that it does not
       overlap (``flow/pad_straps.tcl``)
     - TM2.b: the west VDD strap ended 0.48 um short of a VDD grid stripe
     - 86c3f49
   * - Metal4 fill strips along its routing direction
       (``scripts/gds_finish.py``)
     - M4Fil.h: 24.54% in the 800 um window at (1600, 2000) um
     - f55f2a4

Each change was judged before the rebuild on the fifth pass's databases:

* ``irq``, placed design, slow corner, placement parasitics, ideal clock:
  clock to pad 5.081 ns without the buffers, 4.986 ns with the ``buf_16``
  alone, 4.882 ns with both (slack +2.333, +2.428 and +2.532 ns). The
  ``buf_1`` was added once the placed design showed that the register ends
  chain 7, whose output mux stands by the east pads: without it the
  register drove 139 fF and the path lost 0.5 ns.
* Removal at the core reset synchronizer, clock tree database, shift mode,
  slow corner, placement parasitics: -0.276 ns before the delay cells,
  +0.501 ns after; recovery in the func mode keeps 4.16 ns.
* Pad straps, floorplan stage only: the west VDD strap is 25.5 um wide
  instead of 28.0 um, and every other strap is unchanged.
* Fill on the fifth pass's GDS: Metal4 in the window at (1600, 2000) um went
  from 24.54% to 34.31%.

Setup and hold by stage
-----------------------

Slow corner, functional constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``irq`` output
     - Worst setup
     - Worst hold
   * - clock tree, placement parasitics
     - -0.297 ns (fifth pass -0.397)
     - -0.297 ns (``irq``), TNS -0.34 ns
     - +0.09 ns
   * - global route, after the flow's repair
     - -0.486 ns, the only setup miss (fifth pass -0.865)
     - -0.486 ns
     - +0.051 ns (5 hold cells)

Global routing ended with no overflow (Metal2 27.44%, Metal3 23.51% of
resources) in 9 minutes, against 24 on the fifth pass, whose tree had left
a hold cell driving a long wire.

Detailed routing and the repair after it
----------------------------------------

Detailed routing ended with no violations in 28 min 37 s at 8 threads. The
two rounds of the repair after routing read (flow extraction):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Before repair
     - After the first round
     - After the second round
   * - setup WNS, slow corner
     - -0.848
     - -0.480
     - +0.126
   * - setup TNS, slow corner
     - -37.623
     - -1.889
     - 0.000
   * - hold WNS, slow corner
     - +0.248
     - +0.249
     - +0.244
   * - setup WNS, fast corner
     - +0.650
     - +0.653
     - +0.653
   * - hold WNS, fast corner
     - +0.082
     - +0.082
     - +0.083

The first round resized 70 cells, added 146 buffers and 5 hold cells, routed
520 nets again and kept 58,238 wires (detailed routing 18.3 min, stage
22.8 min). The second round resized 16 cells, added 13 buffers, routed 83
nets again and kept 58,687 wires (10.3 and 13.9 min).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off at 8 jobs, then the
RTL comparison alone and the own checks; it exited 0. The sign-off run ends
SIGNOFF OPEN with 28 checks passed and only the routing check open, under its
'tool:' row (the 66 bond pads on TopMetal2). Five checks had nothing to judge
(frozen, rebuilt, levels, faults, record).

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth pass
     - Fifth pass
   * - setup, func and bist, slow corner
     - +0.1490 ns, ``forward_new_label[1]`` to ``group_valid[7]``;
       ``irq`` output +0.2447 ns
     - -0.0639 ns at ``irq`` (open); worst register path +0.0121 ns
   * - setup, shift, slow corner
     - +1.1793 ns (``scan_en`` to ``spi_miso``)
     - met
   * - hold, every mode, fast corner
     - +0.0828 ns, ``cfg_window[2]`` to ``u_bist.done_event`` (scan input)
     - +0.0696 ns
   * - removal, shift, slow corner
     - +0.4122 ns (``rst_n`` to ``u_spi.shift[4]``); the core reset
       synchronizer is no longer the worst
     - -0.1389 ns at the core reset synchronizer (open)
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - 28, 21, 30, 26, 3, 15 and 3 items passed; clock slew 101.65 ps, port
       skew 0.438 ns (func, slow)
     - the same counts
   * - bench, coverage, mutants
     - 16 of 16; 100% lines and branches; 26 of 30 and 16 of 20
     - the same
   * - gatesim, equiv, rtl
     - 24 of 24; 6 of 6; 6 of 6 in the whole run (6,040 registers, 2,358
       macro inputs)
     - the same
   * - grid, ir, power
     - 11 of 11; VSS 4.19 mV (0.349%), VDD 3.98 mV (0.332%); 143.40 mW
     - 11 of 11; 0.33% and 0.31%; 143.39 mW
   * - routing
     - 5 of 6: the 66 bond pads on TopMetal2 (tool row)
     - the same
   * - drc, lvs
     - drc 3 of 3, 591 rules and density, no marker; lvs 29 of 29
     - drc 3 of 5 (M4Fil.h, TM2.b); lvs 29 of 29
   * - goals
     - die 10.82 mm2, 2.0 cycles per hit
     - the same

Worst setup path (sign-off, func, slow corner)::

    u_core.u_map.forward_new_label[1]/CLK                  2.3553
    u_core.u_map.forward_new_label[1]/Q    19 fF   0.4373  2.7927
    rebuffer14611 buf_16                  392 fF   0.1615  2.9542
    rebuffer14610 buf_4                   369 fF   0.5247  3.4789
    _084183_ a22oi_1, _084185_ nand2_1             0.6146  4.0935
    wire8302 buf_8                        294 fF   0.2530  4.3465
    fanout15811 .. fanout8294 (6 buffers)          2.8631  7.2096
    ...                                 (21 more cells)
    _084798_ o21ai_1                               0.1776 13.0719
    u_core.u_table.group_valid[7]/D                        13.0723
    clock at group_valid[7]/CLK                            13.7142
    uncertainty -0.35, pessimism +0.217, setup -0.3599     13.2213
    slack                                                  +0.1490

This is the find path that the fifth pass's record traced: the lookup stage's
find logic in the lookup channel near y = 1,330 um feeds the table logic at
y = 2,070 to 2,350 um. The repair after routing has now put a ``buf_16`` and
a ``buf_4`` on the long wire; the six ``fanout`` buffers in series that
follow spread the find result to its loads.

The ``irq`` output, sign-off, slow corner: +0.2447 ns in func and bist
(fifth pass -0.0639 ns). The register is 158 um from its pad, behind the
``buf_16`` that drives the pad and the ``buf_1`` that takes its scan load.

Metal density
-------------

The drc group counted no marker. Worst 800 um windows, read with KLayout from
the sealed GDS (drawn metal and fill on each layer, windows on a 400 um
step from the die corner), against the kit's 25% (MxFil.h):

.. list-table::
   :header-rows: 1

   * - Window (lower-left corner, um)
     - Layer
     - Fifth pass
     - Sixth pass
   * - (1600, 2000)
     - Metal4
     - 24.54%
     - 34.37%
   * - (1200, 2000)
     - Metal4
     - 27.02%
     - 37.38%
   * - (1600, 2000)
     - Metal5
     - 25.65%
     - 26.14%

On the sixth pass only the five windows at (1200 to 2000, 2000 to 2400) um
were read; the fifth pass was read over the whole die. Metal5 takes squares
alone and keeps 1.14 points over the kit's 25% in its worst window. Strips on
Metal5, tried on the fifth pass's GDS, raised that window to 41.73% but laid
13.8% of the die in strips and took the global Metal5 density to about 58%,
near the kit's 60% (Mn.k), so they are not in the flow.

Utilization
-----------

From ``make utilization`` (core 2,563.68 x 2,562.84 um, 6,570,302 um2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
   * - floorplan
     - 47,047
     - 50.49%
   * - placement
     - 55,791
     - 51.70%
   * - clock tree
     - 57,981
     - 52.75%
   * - routed, after both repair rounds
     - 58,707
     - 52.94%

The routed design lies inside the band of 52.5% to 53.5%, and ``make
utilization-bad`` lifts a copy to 56.74%, which the check rejects. The die
is 3,289.44 um square (10.82 mm2), inside the goal of 10.60 to 10.95 mm2.

Scan, BIST and supplies
-----------------------

``make scan-shift`` shifted a pattern through all eight chains of the final
netlist (750 x 5 and 749 x 3 flops, 5,997 in all; chain 5 holds the
falling-edge ``spi_miso`` flop and takes 748 cycles), every bit correct. The
gate simulation of the final netlist ran the BIST test from four seeds: BIST
over SPI raised ``BIST_DONE`` 23,056 ``hl_clk`` cycles after ``BIST_START``,
``BIST_FAIL`` read 0 for all eleven macros, and the case traffic after it
gave its 38 clusters. The grid report (runs/grid.rst) reads 0.349% worst
static drop on VSS and 0.332% on VDD at the workload's power, and 22.19% of
the LEF current limit at 1.25 times the power (VSS, Metal5); runs/maps holds
the maps.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - synthesis
     - 1 min 3 s
     - 1
   * - floorplan
     - 23 s
     - 8
   * - global placement
     - 2 min 24 s
     - 8
   * - resizing, detailed placement with the setup repair
     - 4 min 6 s
     - 8
   * - clock tree with both repairs
     - 3 min 41 s
     - 8
   * - global route and the flow's repair
     - 9 min 6 s
     - 8
   * - detailed route
     - 28 min 37 s
     - 8
   * - repair after routing, both rounds
     - 36 min 54 s (22.8 and 13.9 min)
     - 8
   * - final report and GDS
     - 3 min 30 s
     - 8
   * - seal ring and fill
     - 6 min 58 s
     - 1
   * - sign-off run
     - 60 min (LVS last at 3,595 s, DRC at 3,508 s)
     - 8 jobs

The flow from synthesis to the sealed GDS took 1 h 37 min.

Not checked on this pass
------------------------

* The density of every 800 um window was judged by the kit's deck in the drc
  group; the project's own reading above covers five windows.
* Strips and squares of fill are not in the extracted parasitics.
* A first try at running the release bars beside the recorded run, at 6 jobs
  against 8, was stopped by the machine's memory after 26 minutes (a sign-off
  process of 27 GB); the release run then ran alone (runs/release.rst).
