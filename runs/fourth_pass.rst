Fourth full pass
================

This pass rebuilt the design from synthesis after two RTL changes that the
third pass's setup reports called for, on a larger core sized for 53% routed
utilization, with the cluster link delay cells moved next to their
registers, the repair after routing made an ECO, and Metal2 and Metal3 fill
strips in the GDS. The flow ran at 8 to 12 threads; the figures below name
the stage and the tool that made them.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commit
   * - limits file brought up to the locked copy (die area goal)
     - the lock check failed on the new goal
     - 2ab070c
   * - merge: survivor selected one-hot from pairwise compares, one copy of
       the candidates for each group of 12 labels
     - setup -0.289 ns from ``cand_root[23]`` to ``parent[233]``, of which
       3.7 ns was buffering of one flop into 192 comparators
     - df0a28f
   * - lowest free label found in groups of eight, group signals kept
     - synthesis chained the 48-label search into one ripple of 48 gates
       (seen in the placed timing of a first try)
     - fa28363
   * - head of the table queue held in its own register
     - global routing reported -1.134 ns at ``way_entry[120]``, starting
       with 1.7 ns of the 16-way queue read
     - a5b25b7
   * - core sized for 53% on the routed design (growth 1.287 from the
       floorplan's measure)
     - the routed design sat at 56.35%
     - 82e961f
   * - delay cells placed at their output registers, slew repaired before
       they turn dont_touch
     - global routing stopped with RSZ-3006 on ``cl_data_core[24]``
     - b63bc86
   * - repair after routing as an ECO
     - the whole reroute took back the repair's 0.3 ns
     - see below
   * - Metal2 and Metal3 fill strips of 1 um
     - two 800 um windows below 25% over the densest logic
     - 79c6b08

Placement
---------

The merge path was judged at placement with ``estimate_parasitics
-placement``, the slow corner, the functional constraints (OCV derates of
5%, 0.35 ns of setup uncertainty) and the scan flops and clock gates in
place. Two placement densities were tried on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Target density
     - Merge path (``cand_root`` to ``parent``)
     - Find path (to ``cand_root``)
   * - 45%
     - +0.626 ns
     - +0.002 ns
   * - 35%
     - +0.126 ns
     - -0.021 ns

The flow keeps 45%. The first try of the merge rework showed a chain of 48
gates from ``used`` through the free-label search; with the groups of eight,
the placed merge path read +0.848 ns.

Merge and find paths by stage
-----------------------------

Slow corner, functional constraints, worst slack of each group of
endpoints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Merge (to ``parent``)
     - Find (to ``cand_root``, ``group_root``)
     - Worst internal endpoint
   * - placement
     - +0.848 ns
     - -0.007 ns
     - -0.045 ns (``group_valid[1]``)
   * - clock tree
     - +0.693 ns
     - -0.009 ns
     - -0.537 ns (``u_out``)
   * - global route, after the flow's repair
     - +1.373 ns
     - +0.448 ns
     - +0.216 ns; only ``irq`` fails (-0.599 ns)

Global routing ended with no overflow, and the flow's repair there took 4.6
minutes against 65 on the third pass, since only the ``irq`` output and a
few hundred endpoints of the cluster output logic were left to mend.

Repair after routing
--------------------

The stage extracts the routed wires with the kit's OpenRCX rules in a
session of its own, repairs slew, capacitance, setup and hold on them, and
routes again only the nets that the repair made or whose pins changed or
moved. Extraction used to run in the session that routes, and it reorders
the wires of about a thousand SRAM and pad nets so that the router read them
back as diagonal (DRT-1010). That was why the stage used to take every wire
off and route the whole design again, which took back the 0.3 ns that the
repair had gained.

.. list-table::
   :header-rows: 1

   * - Slack, flow extraction (ns)
     - Before repair
     - After repair and ECO route
   * - setup WNS, slow corner
     - -0.467
     - -0.005
   * - setup TNS, slow corner
     - -22.110
     - -0.005
   * - hold WNS, slow corner
     - +0.243
     - +0.242
   * - setup WNS, fast corner
     - +0.690
     - +0.688
   * - hold WNS, fast corner
     - +0.067
     - +0.059

The repair resized 29 cells, added 9 buffers and made 12 pin swaps for
setup; 474 nets were routed again (142 new, 332 changed) and 58,329 wires
were kept. Detailed routing took 19.4 minutes with one antenna round, and the
stage 25.4 minutes at 12 threads. The third pass's whole reroute took 61
minutes at 8 threads and ended at -0.289 ns.

Sign-off timing after the repair
--------------------------------

``signoff run signoff/hitclust.toml --only slack,clocks,electrical -j 8`` on
this database passed clocks (21 of 21) and electrical (28 of 28) and left one
miss in slack: the ``irq`` output, by 0.0054 ns in func and bist at the slow
corner. Every register-to-register path met timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (sign-off)
     - Fourth pass (sign-off)
   * - worst setup, func, slow corner
     - -0.289 ns (``cand_root[23]`` to ``parent[233]``)
     - -0.0054 ns (``irq`` output)
   * - merge path (to ``parent``)
     - -0.289 ns
     - +0.658 ns
   * - find path (to ``group_root``)
     - +0.317 ns
     - +0.076 ns
   * - setup endpoints missed, TNS
     - 18, -1.509 ns
     - 1, -0.0054 ns
   * - worst hold, every mode and corner
     - +0.050 ns
     - +0.059 ns

Worst setup path of the third pass (sign-off, func, slow corner), from the
candidate register to the parent pointer::

    u_core.u_table.cand_root[23]$_DFFE_PP_/CLK    2.3280
    cand_root[23]/Q    212 fF   0.8543   3.1823
    fanout11824 buf_16          0.3526   3.5349
    fanout11823 buf_4           0.3805   3.9154
    fanout11822 buf_4           0.4730   4.3884
    _69215_ inv_4               0.2773   4.6657
    fanout10637 buf_4           0.3622   5.0279
    fanout16194 buf_2           0.5059   5.5338
    ...                         (24 more cells)
    _69549_ nor2_2     125 fF   0.7323  11.7438
    _87815_ nand2_2    105 fF   0.8202  12.5639
    parent[233]/D                       13.5585
    slack                               -0.289

Worst setup path of the fourth pass (sign-off, func, slow corner), the
``irq`` output with its 4 ns board budget and 10 pF load::

    clkbuf_leaf_93_clk_regs buf_16      0.1346   2.3354
    u_core.u_spi.irq$_DFF_PN0_/Q  56 fF  0.5109   2.8477
    wire12231 buf_16           125 fF    0.2116   3.0593
    u_pad_irq/pad IOPadOut30mA  10 pF    4.3601   7.4194
    data required (11.764 - 0.35 - 4.0)           7.4140
    slack                                        -0.0054

Worst hold path, both passes (fast corner), within the SPI block or the hit
link capture::

    third pass, shift mode:  held_write_data[10]/Q_N to cfg_idle_limit[10]/D   +0.0502 ns
    fourth pass, func mode:  u_link.pad_data[10]/Q to u_fifo.read_word_q[0]/SCD +0.0591 ns

A try at moving the ``irq`` register beside its pad in the repair stage
(``flow/port_registers.tcl``, not committed) left the register's buffer and
its scan branch 500 um back, so the register drove 166 fF and the output read
-0.447 ns. The flow keeps the register where placement put it, and the
-0.0054 ns stand in signoff/pending.

Utilization
-----------

From ``make utilization`` on the fourth pass (core 2,563.68 x 2,562.84 um):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Standard cells (um2)
     - Utilization
   * - floorplan
     - 47,047
     - 767,097
     - 50.49%
   * - placement
     - 55,783
     - 847,111
     - 51.70%
   * - clock tree
     - 58,006
     - 916,943
     - 52.77%
   * - routed, after the repair
     - 58,735
     - 928,871
     - 52.95%

The routed design lies inside the band of 52.5% to 53.5%; ``make
utilization-bad`` lifts a copy to 56.75% and the check rejects it. The die
is 3,289.44 um square (10.82 mm2), inside the goal of 10.60 to 10.95 mm2.

Metal density
-------------

The 1 um strips were judged on the third pass's layout, with the sign-off
drc group run alone on it:

.. list-table::
   :header-rows: 1

   * - Worst 800 um window
     - Before (squares only)
     - After (squares and strips)
   * - Metal2
     - 21.38% at (2000, 2400) um
     - 32.03% at (2000, 2400) um
   * - Metal3
     - 22.51% at (2000, 2400) um
     - 30.29% at (2000, 2400) um

The fourth pass's sealed GDS carries the strips, and its density has not yet
been judged.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - synthesis
     - 1 min 41 s
     - 1
   * - floorplan
     - 31 s
     - 4
   * - global placement
     - 5 min 34 s
     - 8
   * - resizing and detailed placement, with the setup repair
     - 6 min 52 s
     - 8
   * - clock tree
     - 2 min 48 s
     - 8
   * - global route and the flow's repair
     - 15 min 29 s
     - 8
   * - detailed route
     - 40 min 56 s
     - 12
   * - repair after routing (ECO)
     - 25 min 24 s
     - 12
   * - final report, GDS, seal ring and fill
     - about 15 min
     - 12
   * - sign-off slack, clocks and electrical
     - about 8 min
     - 8

Not checked on this pass
------------------------

The complete sign-off run has not run on the fourth pass. Not yet run on its
final database: DRC (density with the strips, main and front-end rules),
LVS, IR drop and the grid, antenna, the RTL comparison, gate simulation and
equivalence on the final netlist (both passed on the placed netlist of
fa28363, before the table queue change), mutants and coverage on the RTL of
a5b25b7 (both passed on fa28363), and the own checks other than utilization
and the floorplan check. The runs/signoff.csv of the repository is still the
third pass's.
