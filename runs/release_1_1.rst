Release 1.1
===========

Release 1.1 readies the base layers for fixes in metal alone. It adds spare
cell groups and a ``REVISION`` register built from tie cell pairs, shows the
BIST flagging a faulty macro, and widens the margin on the find path.

Release 1.1 is commit bda01e1 (tag ``v1.1``). Its build, the eleventh pass,
is one straight build of bda01e1 from a fresh clone with an empty
``build/``. Its recorded sign-off run ends ``SIGNOFF OPEN`` with 28 checks
passed and only the routing check open, on its 'tool:' row. Setup with fill
is +0.1546 ns at the slow corner in func and bist, which meets the +0.10 ns
target. This record covers the release build, the tenth pass before it (a
straight build of 56c4188 that missed removal by 0.001 ns), the metal-only
rehearsal on release 1.1, and then the ninth and eighth passes.

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 4049cb6
     - ``REVISION`` register at 0x0F, 0x0101, one tie-high and tie-low pair a
       bit (``rtl/revision_tie.sv``)
     - a metal-only fix must be able to step the revision that a part reads
   * - b87a964
     - timing with fill at the typical corner; shared timing setup and
       incremental routing steps
     - the typical corner was not timed with fill, and the duplicates tool
       listed the shared lines
   * - 0c4fc69
     - 113 spare cell groups after global placement, the tie pairs fixed
       beside their loads; ``make spare-cells``, ``spare-stages`` and
       ``revision-pairs`` with their bad inputs
     - a fix in metal needs gates and flops in the base layers
   * - 719abbd
     - timing-driven global placement
     - the find path family (``fd_source``, ``forward_new_label`` to the
       candidate logic), third attempt below
   * - 395e6aa
     - ``make metal-eco``, ``signoff/hitclust_eco.toml`` with ``[frozen]``,
       ``make eco-rehearsal`` and ``eco-rehearsal-bad``
     - the stage that a metal-only fix will use
   * - efb8b3c
     - ten BIST fault runs in the ``bist`` run, from a fault-capable SRAM
       model under ``tests/cases``
     - no run had taken the BIST compare's mismatch path
   * - 7bb655e
     - two delay cells in front of each frame reset net of the SPI shift
       register, in the ECO stage after routing
     - shift-mode removal at ``shift[6]`` was 0.106 ns short on the eighth
       pass
   * - ffff499
     - clock wires over 500 um buffered after the tree
     - two flops' clock pins had 216 ps of slew at the typical corner
   * - dcd2de9
     - fill kept 1.5 um from nets below 0.6 ns and 3.0 um from nets below
       0.45 ns, instead of 0.4 and 0.2 ns; ``make find-path``
     - the fill took 0.343 ns from the find path
   * - 3231e59, fc2dfff
     - the floorplan and scan shift checks leave the ``spare_*`` flops out
     - the spare flops are tied off and on no chain by design; the ninth pass
       failed them in the scan shift check
   * - dbe878a
     - the rehearsal runs the metal-only stage from the release's clone
     - a fix must be sealed with its release's own fill settings
   * - c2bf77e
     - clock wire buffers every 700 um instead of 500 um; shift-mode scan
       entries chosen by the clock that reaches each flop
     - ninth pass: port register clock spread 0.504 ns, and ``read_hold[14]``
       into ``shift[12]`` 0.004 ns short of hold
   * - 4cd9cff
     - the ``irq`` register clocked two tree levels up
     - ninth pass: the ``irq`` output was the worst setup path, +0.069 ns
   * - eadf794
     - a delay cell in front of each input that an SPI flop feeds straight
       on another clock
     - ``held_write_data[8]`` into ``cfg_late_band[8]``, 0.015 ns short of
       shift-mode hold on a copy of the ninth pass
   * - bda01e1
     - a delay cell in front of each ``rst_n`` input of the test mode bypass
       gates, which root the core reset trees in shift mode
     - tenth pass: removal in shift mode at the slow corner, ``rst_n`` to
       ``time_prev[1]`` and ``[4]``, 0.001 ns short

Release build (eleventh pass)
-----------------------------

#. ``git clone`` of bda01e1 into a new folder with no ``build/``, then the
   flow to the sealed GDS, one make target a stage, at 8 threads.
#. ``make signoff SIGNOFF_FLAGS=--record``: the sign-off run at 8 jobs, the
   RTL comparison alone and every own check with its bad inputs; exit 0
   after 62 min.
#. Once the recorded run had its verdict, ``make signoff-run
   SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release``, beside the own
   checks of the step before.
#. ``make views``, ``make views-bad``, ``make pad-list-doc``, ``make
   grid-report``, ``make image``, ``make image-routed`` and ``make
   image-spares``; then ``make find-path``.

Commits after bda01e1 change only documents and records.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to global route
     - 621 s
   * - detailed route and fill cells
     - 840 s
   * - repair after routing, three rounds, and SPI ECO
     - 1,693 s
   * - final report, GDS, seal ring and fill
     - 521 s
   * - sign-off run of ``make signoff``
     - 40 min; the machine held about 20 to 28 GB in use while its DRC and
       LVS ran
   * - release run
     - 2,370 s

The recorded run ended ``SIGNOFF OPEN hitclust (not signed off): 28 passed;
open: routing; not applicable: frozen, rebuilt, levels, faults, record``.
The routing check fails only its ``top_layer`` item, the 66 bond pads on
TopMetal2, which is the 'tool:' row in signoff/pending. This run tried that
row again with signoff 1.6d, with the same result. The release run ended
``SIGNOFF FAIL hitclust (not signed off): 29 passed; failed: routing``,
because the release bars allow no open item. Record passed there against the
runs/signoff.csv that the recorded run had written.

Every own check passed and failed on its bad input: ``check-floorplan``,
``scan-shift`` (5,997 flops in eight chains, every bit out correct, 113
spare flops left out), ``reset-x``, ``utilization`` (53.06%),
``current-density``, ``pad-list``, ``signal-layers``, ``tools``,
``bench-assert`` (12 of 12, no assertion fired), ``timing-fill``,
``spare-cells``, ``spare-stages`` (1,953 spare and tie-pair cells unchanged
in ten databases) and ``revision-pairs`` (16 pairs side by side, 0x0101).
``make views`` read every view back and ``make views-bad`` rejected each
broken view.

.. list-table:: Timing with fill, ``make timing-fill``, worst slack without and with fill (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, bist
     - slow
     - +0.3059, +0.1546
     - +0.1347, +0.1405
   * - func, bist
     - typical
     - +2.3672, +2.3365
     - +0.0974, +0.0900
   * - func, bist
     - fast
     - +2.8918, +2.8699
     - +0.0496, +0.0533
   * - shift
     - slow
     - +1.7837, +1.4105
     - +0.1347, +0.1405
   * - shift
     - typical
     - +3.1293, +2.9361
     - +0.0974, +0.0900
   * - shift
     - fast
     - +3.7744, +3.6626
     - +0.0496, +0.0533

Without fill the worst setup path is the ``irq`` output (+0.3059 ns); with
fill it is ``mo_valid`` into the table queue (``queue[577]``, +0.1546 ns).
The find path has more margin than both (``make find-path``, func mode,
slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Family
     - Without fill
     - With fill
   * - ``fd_source`` (36 flops)
     - 0.6521
     - 0.3206
   * - ``forward_new_label`` (12)
     - 0.8393
     - 0.4921
   * - ``forward_old_label`` (12)
     - 0.7617
     - 0.4728
   * - ``fd_map_label`` (108)
     - 1.0959
     - 0.7981

Removal in shift mode at the slow corner is +0.563 ns at ``time_prev[1]``
(-0.001 ns on the tenth pass). The clock check passed 21 of 21: the port
registers' spread over their mean is 0.350 ns at the slow corner
(``pad_data[1]``), and the worst clock pin slew 89.2 ps.

The spare cells, revision pairs and BIST fault runs of this build are in the
sections below; their figures equal the eighth pass's except where noted.
The gate simulation of the final netlist passed 24 of 24, with the ten BIST
fault runs (each flagged, four seeds) and the ``REVISION`` reads among them.

.. list-table:: Figures against release 1.0.1
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1 (eleventh pass)
   * - verdict, recorded run
     - OPEN, routing tool row
     - OPEN, routing tool row
   * - setup, func and bist, slow corner
     - +0.0575 ns (``fd_source[3]`` to ``cand_valid[0]``)
     - +0.3059 ns (``irq`` output); find path +0.6521 ns
   * - setup with fill
     - +0.0023 ns
     - +0.1546 ns; find path +0.3206 ns
   * - hold, worst mode and corner
     - +0.079 ns
     - +0.0496 ns (fast corner)
   * - removal in shift mode
     - +0.401 ns
     - +0.563 ns
   * - clock pin slew
     - 102.23 ps
     - 89.15 ps
   * - port register clock spread
     - 0.380 ns
     - 0.350 ns
   * - utilization
     - 52.93%
     - 53.06%
   * - wire
     - 4.210 m
     - 3.953 m
   * - cells after synthesis
     - 41,526
     - 53,942 with buffers, 41,643 logic cells
   * - spare cells
     - none
     - 1,921 in 113 groups, 1,356 logic (2.32%), largest distance 168.1 um
   * - ``REVISION``
     - none
     - 0x0101 from 16 tie pairs
   * - BIST fault runs
     - none
     - 10 of 10 flagged, RTL and final netlist
   * - power, workload
     - 143.4 mW
     - 142.7 mW
   * - IR drop
     - 0.347%
     - 0.313% (3.75 mV)
   * - mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - coverage
     - 100% lines and branches
     - 100% lines and branches (1,229 and 507)
   * - DRC, LVS
     - clean, 29 of 29
     - clean, 29 of 29
   * - die
     - 10.82 mm2
     - 10.84 mm2 (3,292.38 um square)

Tenth pass
----------

The tenth pass was a straight build of 56c4188 from a fresh clone, flow at
8 threads in 4,515 s, then ``make signoff SIGNOFF_FLAGS=--record``. The
sign-off run ended ``SIGNOFF FAIL``: 27 passed, routing open on its tool row,
and slack failed on one item, removal in shift mode at the slow corner,
``rst_n`` to ``u_core.u_map.time_prev[1]`` and ``[4]``, -0.0012 ns. In shift
mode the core reset is ``rst_n`` through the test mode bypass gates, and
those two flops hang on the root net of the core reset tree with no buffer
between. bda01e1 puts a delay cell in front of each ``rst_n`` input of the
bypass gates (two on this netlist). Everything else passed: clocks (21 of
21), DRC, LVS, gatesim 24 of 24; setup +0.3068 ns, +0.2435 ns with fill, and
the find path 0.572 ns, 0.324 ns with fill. On the release build the same
removal path has +0.563 ns.

Metal-only rehearsal on release 1.1
-----------------------------------

``make eco-rehearsal ECO_RELEASE=v1.1`` cloned the tag, applied
``tests/cases/revision_minor_step.patch`` in the clone, and ran the
metal-only stage on the release build's final database with NUM_CORES=4.
The change moved bits 0 and 1 of ``REVISION`` to the other cell of their
pairs (0x0101 to 0x0102). The stage added, removed, resized and moved no
cell, routed 2 nets again and kept 59,066 wires, of which the router changed
34, most of them clock nets (1,001 s to the sealed GDS). Sign-off with
``signoff/hitclust_eco.toml`` passed frozen (10 of 10), equiv, rtl,
structure, antenna, electrical, parasitics, slack (63 of 63) and gatesim (24
of 24 on the fix's final netlist, the bench expecting ``REVISION`` 0x0102);
routing was open on its tool row. DRC and LVS were left out of this run to
stay within memory beside the release run, and ran after it on the fix's
sealed GDS, alone (``signoff run signoff/hitclust_eco.toml --only drc,lvs``
in the rehearsal's clone, 6 jobs, 45 min): DRC passed with no marker, LVS 29
of 29.
The run's figures line reads ``cells_added=2 cells_removed=2``, while frozen's
``base_layers`` item passed; the record does not explain that count.

``make eco-rehearsal-bad ECO_RELEASE=v1.1`` added a buffer on revision bit 0:
the stage stopped on it, and ``[frozen]`` on the database that it left
failed 9 of 10 (``base_layers``: ``eco_bad_buffer`` new).

Ninth pass
----------

The ninth pass cloned 6cf6942 into an empty folder and ran the flow one make
target a stage at 8 threads, then ``make signoff SIGNOFF_FLAGS=--record``,
alone on the machine, on a slower machine than the release build's.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to global route
     - 1,565 s
   * - detailed route and fill cells
     - 2,639 s
   * - repair after routing, three rounds, and SPI ECO
     - 4,546 s
   * - final report, GDS, seal ring and fill
     - 1,064 s
   * - sign-off run of ``make signoff``
     - 84 min, one sign-off process of 26.5 GB at most

The sign-off run ended ``SIGNOFF FAIL hitclust (not signed off): 25 passed;
failed: slack, clocks; open: routing``. Lock was not applicable in the
clone's folder, and record was not judged, since the run wrote the figures.

* clocks: the port registers' clock arrivals at the slow corner spread to
  0.504 ns over their mean (limit 0.5 ns) in func and bist. The hl_data
  registers ``pad_data[0]``, ``[1]``, ``[2]`` and ``[5]`` at the west edge
  hang 1.4 mm from their tree branch at (1766, 1115) um, and the clock wire
  buffers after the tree (ffff499) put four buffers on that wire. Clock pin
  slew was 71.9 ps, against 215.6 ps on the eighth pass.
* slack: hold in shift mode at the fast corner, ``read_hold[14]`` into the
  scan input of ``shift[12]``, -0.004 ns. ``read_hold`` sits in ``u_spi`` but
  takes hl_clk through a clock gate, while ``shift`` takes the SPI clock,
  and the rule that puts delay cells on scan entries into the SPI flops went
  by the name ``u_core.u_spi``. The removal fix of 7bb655e held: removal in
  shift mode passed.
* routing: open on its 'tool:' row, the 66 bond pads on TopMetal2, tried
  again with signoff 1.6d.

DRC (no marker, density included) and LVS (29 of 29) passed, and so did
equivalence, the RTL comparison and structure with the spare cells, the
gate simulation (24 of 24, ``REVISION`` and the BIST fault runs on the final
netlist), the bench (16 of 16), mutants (27 of 30, 20 of 20 in control) and
coverage. Setup was +0.0689 ns at the slow corner, on the ``irq`` output,
against +0.2038 ns on the eighth pass.

The ``--record`` run wrote its figures into the clone's runs/signoff.csv;
main keeps release 1.0.1's, since the run did not sign off.

Of the own checks, ``make scan-shift`` failed the 113 spare flops as scan
flops on no chain and as scan flops whose scan enable is low in shift.
fc2dfff leaves them out; run on the ninth pass's netlist, the check then
passed (5,997 flops in eight chains, every bit out correct) and its bad
input still failed. ``make timing-fill`` failed on the shift-mode hold path
below, and the half of ``timing-fill-bad`` that shortens the period could
not show its own failure on a layout that fails already. The other own
checks passed with their bad inputs: ``spare-cells`` (1,921 spare cells in
113 groups, 1,356 logic spares or 2.31% of 58,645 design cells, 24,193 um2,
every point of the standard-cell area within 168.1 um of a group),
``spare-stages`` (1,953 spare and tie-pair cells unchanged in ten databases),
``revision-pairs`` (16 pairs side by side, 0x0101), ``utilization``
(53.10%), ``current-density``, ``pad-list``, ``signal-layers``,
``reset-x``, ``tools-bad`` and ``bench-assert``. The whole ``make signoff``
took 132 min.

Timing with fill and the find path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timing-fill`` on the ninth pass (1,495,169 fill shapes, grounded),
worst slack without and with fill (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, bist
     - slow
     - +0.0689, +0.0328
     - +0.1687, +0.1699
   * - func, bist
     - typical
     - +2.3703, +2.3260
     - +0.0970, +0.0991
   * - func, bist
     - fast
     - +2.8937, +2.8631
     - +0.0479, +0.0492
   * - shift
     - slow
     - +2.2975, +1.8551
     - +0.0261, +0.0231
   * - shift
     - typical
     - +3.4258, +3.1872
     - +0.0346, +0.0025
   * - shift
     - fast
     - +3.9578, +3.8171
     - -0.0042, -0.0233

The check failed on shift-mode hold at the fast corner, 3 endpoints with
fill, the worst ``read_hold[14]`` into ``shift[12]``, the path that c2bf77e
delays. The worst setup path with fill is the ``irq`` output (+0.0328 ns in
func and bist at the slow corner), below the +0.10 ns target; 4cd9cff gives
it about 0.23 ns by the estimate after the tree. The find path itself has
the margin (``make find-path``, func mode, slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Family
     - Without fill
     - With fill
   * - ``fd_source`` (36 flops)
     - 0.4166
     - 0.3138
   * - ``forward_new_label`` (12)
     - 0.7200
     - 0.5766
   * - ``forward_old_label`` (12)
     - 0.8010
     - 0.6724
   * - ``fd_map_label`` (108)
     - 1.0617
     - 0.8779

Fixes after the ninth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was judged on a copy of the ninth pass from its placement, at 4 or 8
threads. Estimates after the tree use placement parasitics at the slow
corner; they read the port spread 0.617 ns where sign-off read 0.504 ns.

.. list-table:: Clock wire buffers after the tree, estimates after the tree
   :header-rows: 1

   * - Longest wire
     - Worst clock pin slew
     - Port register spread over the mean
     - ``irq`` output setup
   * - no buffers (eighth pass)
     - 0.571 ns
     - 0.574 ns
     - -0.343 ns
   * - 500 um (ninth pass)
     - 0.147 ns
     - 0.617 ns
     - -0.360 ns
   * - 600 um
     - 0.205 ns
     - 0.556 ns
     - -0.360 ns
   * - 700 um (c2bf77e)
     - 0.205 ns
     - 0.507 ns
     - -0.360 ns
   * - 800 um
     - 0.314 ns
     - 0.530 ns
     - -0.343 ns
   * - 1000 um
     - not measured
     - 0.569 ns
     - not measured
   * - 700 um, ``irq`` register two levels up (4cd9cff)
     - 0.205 ns
     - 0.513 ns
     - -0.122 ns

Taking the buffers off the wire from the hl_clk pad to the tree's root as
well made the ``irq`` output worse (-0.588 ns), and was dropped. With
4cd9cff the ``irq`` register's clock arrives 0.30 ns earlier in the
estimate, 0.38 ns below the port registers' mean, inside the 0.5 ns window. At
global routing the ``irq`` output, still the worst path, went from -0.485 ns
(ninth pass and the 700 um copy) to -0.213 ns; the ninth pass went from
-0.485 ns there to +0.069 ns at sign-off.

A copy with c2bf77e alone ran to detailed routing (2,084 s at 8 threads),
and ``signoff run --only parasitics,clocks,slack -D stage=5_3_fillcell``
timed it before the repair rounds and the SPI ECO. Clocks passed 21 of 21:
the port registers' spread was 0.363 ns at the slow corner (0.504 ns on the
ninth pass) and the worst clock pin slew 81.5 ps at the typical corner.
Setup was +0.030 ns before repair, on the ``irq`` output. Removal at ``shift[6]``
and hold from ``spi_mosi``, which the ECO stage fixes, failed as expected,
and hold in shift mode at the fast corner failed on ``held_write_data[8]``
into ``cfg_late_band[8]`` (-0.015 ns). That register takes hl_clk through
the clock gate of ``cfg_late_band``, after the SPI clock, and no repair in
the flow times shift mode. eadf794 puts a delay cell in front of each D or
scan input that an SPI flop feeds straight on another clock (49 on the copy
at global routing), the synchronizers' first stages aside; these paths are
crossings bounded by one clk period in the functional modes.

A second copy with all three fixes (c2bf77e, 4cd9cff, eadf794) ran from the
tree to detailed routing (1,968 s at 8 threads) and was timed the same way,
before the repair rounds and the SPI ECO. Clocks passed 21 of 21 (port
registers' spread 0.342 ns, clock pin slew 86.7 ps), and hold in shift mode
at the fast corner was +0.0153 ns. The ``irq`` output no longer led the
setup report; the worst setup path was the find path family before repair,
``fd_source[5]`` to ``group_root[9]``, -0.129 ns (the ninth pass stood at
-0.167 ns there and ended +0.069 ns after its repair rounds). Removal at
``shift[6]`` and hold from ``spi_mosi`` failed as before the ECO stage. No
copy ran the repair rounds, the ECO stage or the rest of sign-off with the
fixes.

Eighth pass
-----------

The eighth pass cloned ea9b994 into an empty folder and ran the flow one make
target a stage at 8 threads (``build/dev1``), beside a second clone of the
same commit that ran the same flow and then ``make signoff
SIGNOFF_FLAGS=--record`` and the release run. The two builds had the same
inputs and thread count. The sign-off run stopped at its tool check, since
the replaced machine lacked ``python3-matplotlib``; the release run then ran
alone on the second clone as the complete sign-off of this layout.

On the first build, ``signoff run --only parasitics,slack`` and ``make
timing-fill`` found the removal miss. The fix went into the ECO stage, which
was run again from the routed design in a copy of the build, with the seal
ring and fill, sign-off's slack check and ``make timing-fill``. The fill
bounds were tried on a copy of that layout, and the clock wire repair from
the tree to global routing on another copy. A full build with all three
fixes was started but did not finish within the session.

Spare cells
-----------

``make spare-cells`` on the eighth pass's final database:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
     - Minimum
   * - ``sg13g2_sdfrbp_1``
     - 113
     - 40
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 226 each
     - 80 each
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_buf_4``
     - 113 each
     - 40 each
   * - ``sg13g2_tiehi``
     - 113
     - 40
   * - ``sg13g2_tielo``
     - 452
     - 160

There are 1,921 spare cells in 113 groups: 64 on a 240 um grid, 25 over the
busiest bins of table and lookup registers, and 24 added where a point lay
more than 170 um from every group. The 1,356 logic spares are 2.31% of the
58,650 other cells. They take 24,193 um2, 0.37% of the core. Every point of
the standard-cell area lies within 168.1 um of a group (46,918 points,
limit 200 um), and the table and lookup registers lie 62.8 um from a group
on average, against 85.7 um for the others. ``make spare-stages`` found all
1,953 spare and tie-pair cells unchanged in the ten databases from global
placement to the final one.

Utilization is 53.09% (52.93% in release 1.0.1, band 52.5% to 53.5%), so the
core did not grow. The spares add 0.37%, and the other cells take 0.21% less
than in release 1.0.1.

.. image:: spares.png

The picture shows the final database's cells in grey and the spare groups
highlighted (``make image-spares``).

Revision pairs
--------------

``make revision-pairs`` found all 16 pairs by name, abutting, each within
9 um of the ``read_hold`` flop that it drives, and read the wiring as 0x0101,
equal to the RTL. Bits 0 and 8 take their tie-high, the others their
tie-low. The pairs stand between (1277, 2128) and (1357, 2204) um, beside
the ``read_hold`` register.

BIST fault runs
---------------

The ``bist`` run of the sign-off bench plants one stuck-at bit in the read
data of one macro port for each BIST (doc/verification.rst, BIST fault runs).
Every fault was flagged in the sign-off bench on the RTL and in the gate
simulation of the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``BIST_FAIL``
     - Reads that met the fault
   * - ``u_fifo_lo`` port B bit 5 (lane 0) stuck at 1
     - 0x0001
     - 768
   * - ``u_fifo_lo`` port A bit 14 (lane 1) stuck at 0
     - 0x0001
     - 512
   * - ``u_fifo_lo`` port B bit 21 (lane 2) stuck at 0
     - 0x0001
     - 512
   * - ``u_fifo_lo`` port A bit 30 (lane 3) stuck at 1
     - 0x0001
     - 768
   * - ``u_fifo_hi`` port B bit 3 (lane 0) stuck at 0
     - 0x0002
     - 512
   * - ``u_fifo_hi`` port A bit 12 (lane 1) stuck at 1
     - 0x0002
     - 768
   * - ``u_map_bank2`` bit 45 (lane 5) stuck at 1
     - 0x0010
     - 6,912
   * - ``u_ctab`` bit 60 (lane 7) stuck at 0
     - 0x0040
     - 256
   * - ``u_rec_lo`` bit 17 (lane 2) stuck at 1
     - 0x0080
     - 3,840
   * - ``u_free`` bit 9 (lane 1) stuck at 0
     - 0x0400
     - 2,560

Each BIST ended 23,056 cycles after its start with ``STATUS`` showing done
and not passed, and the case that followed clustered as the model does. With
the fault planted on the next macro, the run failed on ``BIST_FAIL reads 0002
... expected 0001``. The mutants check now catches mutants 7 and 93 (27 of
30 over all modules, 20 of 20 in control logic).

Find path
---------

Release 1.0.1's worst path ran from ``fd_source[3]``, in the lookup across
the channel, to ``cand_valid[0]`` in the table's candidate logic: 8.6 ns from
the register to the last of nine fanout buffers, with two gates of logic.
Timed with sign-off's parasitics, the worst setup slack from each source
register family was 0.057 ns (``fd_source``), 0.104 ns
(``forward_new_label``), 0.484 ns (``forward_old_label``) and 0.541 ns
(``fd_map_label``), while the same registers' own inputs had 5.74, 1.22 and
5.51 ns to spare. The registers sat where their inputs are and drove long
wires into buffer trees across the channel.

.. list-table:: Attempts, func mode, slow corner
   :header-rows: 1

   * - Attempt
     - Worst at global routing
     - Route repair start
     - Sign-off setup
   * - release 1.0.1, for reference
     - -1.843 ns (``cand_root[5]``), 5.348 m of wire
     - -0.992 ns
     - +0.0575 ns, +0.0023 with fill
   * - 1: select the label source after the parent and joinable lookups
       (4049cb6)
     - -1.540 ns, 5.707 m
     - -1.782 ns
     - -0.548 ns (``fd_map_label[27]`` to ``group_root[26]``), reverted in
       b0e81ed
   * - 2: attempt 1 with the 84 FD registers moved to the centre of their
       loads after global placement
     - -2.020 ns
     - not run
     - not run, dropped
   * - 3: timing-driven global placement on release 1.0.1's RTL, without
       spares
     - -1.461 ns, 5.109 m
     - -0.226 ns
     - not run
   * - eighth pass: attempt 3 with spares and ``REVISION``
     - -1.323 ns, 5.089 m
     - +0.054 ns
     - +0.2038 ns, +0.0584 with fill (1.5 um keep-out)

The late select of attempt 1 took ``fd_source`` off the lookups, but the
label registers then drove all eleven lookups ahead of the select, and the
design routed 6.7% more wire. Attempt 2 moved the FD registers to the centre
of their loads by a script after global placement, which gave no gain at
global routing. Attempt 3 leaves the RTL as in release 1.0.1 and lets the
placer weigh the critical nets, and the repair after routing then starts from
positive slack.

Sign-off's worst setup path on the eighth pass is the ``irq`` output
(+0.2038 ns). ``make find-path`` times each source family on its own:

.. list-table:: Worst setup slack from each family, func mode, slow corner (ns)
   :header-rows: 1

   * - Family
     - Release 1.0.1
     - Eighth pass
     - With fill, former bounds
     - With fill, new bounds
   * - ``fd_source`` (36 flops)
     - 0.057
     - 0.401
     - 0.058
     - 0.270
   * - ``forward_new_label`` (12)
     - 0.104
     - 0.785
     - 0.440
     - 0.485
   * - ``forward_old_label`` (12)
     - 0.484
     - 0.834
     - 0.498
     - 0.539
   * - ``fd_map_label`` (108)
     - 0.541
     - 0.984
     - 0.602
     - 0.823

The release 1.0.1 column comes from report_checks on that release's sign-off
parasitics, before ``make find-path`` existed. On the eighth pass the
``fd_source`` flops stand 12 um from the centre of the gates that they drive
through buffers.

With fill, the worst path was of the same family again (``fd_source[1]`` to
``cand_root[3]``, +0.0584 ns). At 0.401 ns its nets lay just outside the
0.4 ns bound of the fill keep-out, so the fill came up to their wires and
took 0.343 ns. Widening the 3.0 um keep-out to the nets below 0.35 ns
changed nothing (+0.0583 ns), since these nets were not listed at all. With
the bounds at 0.6 and 0.45 ns, the wires of 159 nets (20 of them clock
nets) are kept 1.5 um clear and those of 70 of them 3.0 um, and setup with fill is +0.1665 ns in func and bist at the
slow corner, above the +0.10 ns target:

.. list-table:: Worst slack without and with fill, new bounds (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func, bist
     - slow
     - +0.2038, +0.1665
     - +0.1892, +0.2292
   * - func, bist
     - typical
     - +2.2838, +2.2452
     - +0.1076, +0.1278
   * - func, bist
     - fast
     - +2.8309, +2.8012
     - +0.0601, +0.0676
   * - shift
     - slow
     - +1.8326, +1.3405
     - +0.1610, +0.2105
   * - shift
     - typical
     - +3.2036, +2.9383
     - +0.0609, +0.0792
   * - shift
     - fast
     - +3.8593, +3.7148
     - +0.0091, +0.0204

These are on the eighth pass's layout with the removal fix. The Metal5 strips
lifted the one thin Metal5 window from 25.21% to 31.97%.

Removal in shift mode
---------------------

Sign-off's slack check failed on the eighth pass for one endpoint: removal
in shift mode at the slow corner, ``rst_n`` to ``u_core.u_spi.shift[6]``,
-0.106 ns. In shift mode the SPI frame reset is ``rst_n`` itself, and the
flops take ``hl_clk`` through the test clock mux, 2.32 ns late. The other
shift flops had 0.23 to 0.33 ns. The flow holds ``test_mode`` low, so no
repair sees the path. The SPI ECO stage now puts two delay cells in front of
each of the four frame reset nets (23 pins), as it does behind the
``spi_mosi`` pad, and routes 15 nets again in 19.6 min. Sign-off's slack
check then passed 63 of 63 items (setup +0.2038 ns, hold +0.0091 ns, the
latter in shift mode at the fast corner, where release 1.0.1 had +0.079 ns
in func mode).

Clock slew
----------

Sign-off's clock check failed two pins in every mode at the typical corner:
``u_map_bank2.byte_error[6]`` and ``[7]`` took 216 and 205 ps of clock
slew, over 150 ps. Both hang on ``clknet_7_74__leaf_clk_regs``, a leaf-level
net whose buffer at (1771, 1291) um drives three leaf buffers up to 1,330 um
away along the lookup channel. The tree builder's own repair left that
wire. After the tree the flow now buffers every clock wire over 500 um,
before the forwarded clock's chain is built. On a copy of the eighth pass
from its placement, 21 nets got buffers, and at global routing the worst
clock pin slew estimate fell from 0.504 ns (``u_map_bank0.byte_error[5]``)
to 0.130 ns, while the worst setup estimate stayed at -1.31 ns.

Verdict of the eighth pass
--------------------------

The complete sign-off run of the eighth pass (``make signoff-run
SIGNOFF_FLAGS=--release`` on the second clone of ea9b994, 97 min) ends
``SIGNOFF FAIL hitclust (not signed off): 25 passed; failed: routing, slack,
clocks, record``. Routing fails on its 'tool:' row alone, the 66 bond pads
on TopMetal2. Slack fails on the removal miss and clocks on the two slew
pins, both fixed above. Record fails because two figures differ from
runs/signoff.csv, which still holds release 1.0.1's: 1,196 excepted
endpoints against 1,296, and 3.955 m of wire against 4.210 m. DRC (no
marker) and LVS (29 of 29) pass with the spare cells, and so do structure,
equivalence and the RTL comparison with no entry for them. The gate
simulation of the final netlist passes all 12 runs, the ten BIST fault runs
and the ``REVISION`` read-backs among them.

.. list-table:: Figures against release 1.0.1
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Eighth pass
     - Ninth pass
   * - setup, func and bist, slow corner
     - +0.0575 ns
     - +0.2038 ns (``irq`` output); find path +0.401 ns
     - +0.0689 ns (``irq`` output)
   * - setup with fill
     - +0.0023 ns
     - +0.0584 ns, +0.1665 ns with the new keep-out
     - +0.0328 ns (``irq`` output); find path +0.314 ns
   * - hold, worst mode and corner
     - +0.079 ns
     - -0.106 ns (removal, shift, slow), +0.0091 ns with the fix
     - -0.004 ns (shift, fast)
   * - clock pin slew
     - 102.23 ps
     - 215.55 ps (typical corner), fixed in the flow
     - 71.9 ps
   * - port register clock spread
     - 0.380 ns
     - under 0.5 ns (passed)
     - 0.504 ns
   * - utilization
     - 52.93%
     - 53.09%
     - 53.10%
   * - wire
     - 4.210 m
     - 3.955 m
     - 3.957 m
   * - cells after synthesis
     - 41,526
     - 53,942 with buffers, 41,643 logic cells
     - 53,942 with buffers, 41,643 logic cells
   * - power, workload
     - 143.4 mW
     - 142.5 mW
     - 142.9 mW
   * - IR drop
     - 0.347%
     - 0.312% (3.74 mV)
     - 0.314% (3.76 mV)
   * - mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage
     - 1,223 lines, 500 branches, eight exclusions
     - 1,229 lines, 507 branches, six exclusions
     - 100% lines and branches
   * - DRC, LVS
     - clean, 29 of 29
     - clean, 29 of 29
     - clean, 29 of 29

.. list-table:: Stage times of the second clone, 8 threads
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to global route
     - 1,341 s
   * - detailed route and fill cells
     - 1,919 s
   * - repair after routing and SPI ECO
     - 3,773 s
   * - final report, GDS, seal ring and fill
     - 1,103 s
   * - complete sign-off run
     - 97 min

The two flows ran side by side, with 16 threads on 15 cores.

What differed or went unchecked
-------------------------------

* The eighth pass was no release build; the release build is the eleventh
  pass (above).
* The metal-only rehearsal was first run on the eighth pass's layout
  (below), and again on release 1.1 (above).
* A full build with all three fixes was started from the placement of a copy
  of the eighth pass and stopped with the session. Its first repair round
  after routing ended setup at +0.069 ns (``irq`` output) against +0.204 ns
  on the eighth pass, so the clock wire buffers may cost the output paths
  margin; this is not judged yet.
* The sealed GDS with the new fill keep-out passed no DRC run in this
  session: a density run of the kit's deck was started on it and stopped with
  the session.

Metal-only rehearsal
--------------------

``make eco-rehearsal`` ran on the eighth pass's first build as the base,
from a clone of the commit at that time with
``tests/cases/revision_minor_step.patch`` applied. The change script moved
bits 0 and 1 of ``REVISION`` to the other cell of their pairs (0x0101 to
0x0102). The stage added, removed, resized and moved no cell, routed 2 nets
again and changed 30 of the 59,183 kept wires, mostly clock nets, in 15.3
min. Sign-off with ``signoff/hitclust_eco.toml``, without ``drc`` and ``lvs``
to stay within memory beside the other runs, passed frozen (10 of 10,
``base_layers`` and ``clock_tree`` with 0 changes), equiv, rtl, structure,
antenna, electrical, parasitics and gatesim (24 of 24 on the fix's final
netlist, with the bench expecting ``REVISION`` 0x0102). Slack failed on the
base's own removal miss, and routing was open on its tool row.

``make eco-rehearsal-bad`` added a buffer on revision bit 0: the stage
stopped on it, and ``[frozen]`` on the database that it left failed 9 of 10
(``base_layers``: ``eco_bad_buffer`` new). The mask comparison of the fix's
sealed GDS with the base's passed in the rehearsal (13 layers changed, all
of them Metal1 to Metal5, their vias and fill; no front-end or Top layer).
A later run of the stage failed it, after dcd2de9 had widened the fill
keep-out: the fix was sealed with bounds other than the base's, and 155
TopMetal1 fill shapes differed. Sealed again with the base's bounds, the
same database passed. A fix must therefore be sealed with its release's own
fill settings, which it gets when it runs on a branch of the release.
dbe878a makes the rehearsal script run the stage from the release's clone.

With that script, ``make eco-rehearsal-bad`` ran on the ninth pass as the
base (``ECO_RELEASE`` a local tag on 6cf6942): the stage stopped on the added
``eco_bad_buffer``, and ``[frozen]`` on the database that it left failed
with ``cells_added=1``, in 228 s. The good rehearsal was not run on the ninth
pass, since its sign-off would have run beside the other sign-off runs of
this session, which the machine's memory does not allow.
