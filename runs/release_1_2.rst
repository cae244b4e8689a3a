Release 1.2
===========

Release 1.2 is release 1.1's base layers with new metal. ``CLUSTER_COUNT``
now saturates at 0xFFFF like the other four event counters, and ``REVISION``
reads 0x0102. The board's firmware reads the counters at an interval and
takes 0xFFFF as "at least this many". On release 1.1 ``CLUSTER_COUNT``
wrapped, so after 65,536 clusters between two reads it read a small number
and the firmware under-counted.

Release 1.2 is commit 583ef16. Its build is one straight build of 583ef16
from a fresh clone with an empty ``build/``: ``make eco-base`` (release 1.1
rebuilt and checked against its digest), ``make release-1-2-fix``, ``make
release-1-2-signoff SIGNOFF_FLAGS=--record``, the own checks on the fix, the
``--release`` run, ``make views`` and ``make views-bad`` on the fix, and the
grid report. Its recorded sign-off run ends ``SIGNOFF OPEN`` with 30 checks
passed and only the routing check open, on its 'tool:' row. Setup with fill
is +0.1544 ns at the slow corner, against +0.1546 ns on release 1.1.

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - d540434
     - ``CLUSTER_COUNT`` saturates and ``REVISION`` reads 0x0102 in the RTL,
       model, specification, interface and bench; saturation phases at the
       end of the ``spi`` run; a planted fault that lets the counter wrap
     - the firmware reads 0xFFFF as "at least this many" for every counter
   * - d540434
     - the change as a script for ``make metal-eco``
       (``flow/eco_release_1_2.tcl``), ``signoff/hitclust_eco_1_2.toml``
     - a part already on wafers is changed in metal alone
   * - d540434
     - the stage lifts the clock roots' non-default rules for the route,
       global routes the changed nets in Metal2 and Metal3, and refills only
       near the changed wires (``scripts/eco_fill.py``)
     - the first rehearsal rewired 34 untouched nets, most of them clock
       nets, and changed 13 GDS layers
   * - d540434
     - releases named by commit in ``flow/releases.tsv``; a layer digest of
       release 1.1's sealed GDS that ``make eco-base`` checks
     - a clone carries no tags, and the fix is only worth its masks on the
       base that was made
   * - 583ef16
     - the stage's wire record reads a path's rule from its own record
     - the wire record crashed in the REVISION rehearsal

The change is a functional one after the RTL freeze. Its reason is the
firmware's reading of the counters, above.

The base
--------

``make eco-base`` cloned the repository, checked out bda01e1 from
``flow/releases.tsv`` and ran the flow at 8 threads, the release's count, in
4,641 s. The rebuild's sealed GDS equals release 1.1's digest on the top
cell, the die and all 57 layers::

    gds-digest:    24 s  57 layers, 448365124 flat shapes, 18202 outlines, 1743 cell orientations
    gds-digest: PASS, top cell, die and 57 layers equal to runs/release_1_1_gds_digest.tsv

The digest was taken from the release build's own sealed GDS, which was
still at hand. ``make eco-base-digest-bad`` removes one Metal3 fill shape and
moves one Metal2 wire by 5 nm in a copy, and the check fails on exactly those
two layers.

The fix
-------

The cluster counter is ``count_value`` bits 16 to 31 of the release's
netlist, a ripple incrementer whose enable is the registered event
``ev_cluster_sent``. Every carry net of the incrementer holds the event, so
an all-ones detect made from the carry would gate its own input and close a
loop. The detect is therefore a NOR tree on the counter flops' inverted
outputs, which were open in the release, so the counter's own Q nets keep
their wires:

#. eight NOR gates make the pairs of ones, from the 16 ``Q_N`` pins (bit 0's
   ``Q_N`` net ``_000925_`` already had one load),
#. four NAND gates make the quads, inverted,
#. two NOR gates (``o21ai`` with ``B1`` on their group's tie-high) make the
   two halves, and a ``mux2`` with ``A0`` on its tie-low makes the full
   detect,
#. an ``a21oi`` makes the gated event, ``ev & ~(full & ~clear)``, from the
   event flop's open ``Q_N``, the full detect and the released ``~clear`` net
   ``_030657_``, so that a cluster in the cycle of a clearing write still
   counts,
#. the four loads of the event in the counter (``_081282_/C``,
   ``_092241_/A2``, ``_092243_/A_N``, ``_092244_/B1``) move to the gated
   event, and the scan input that the event flop also drives stays on it,
#. ``REVISION`` bits 0 and 1 move to the other cell of their pairs.

No cell is added, removed, resized or moved (the stage checks this before
and after routing, and ``[frozen]`` base_layers passes).

Spare cells used
~~~~~~~~~~~~~~~~

The 18 spare cells below come from groups 28 and 29, next to the counter,
and group 40, about 300 um north. ``runs/release_1_2_spares.tsv`` lists them
(``make eco-spares``). Distances are Manhattan, centre to centre.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Farthest load
   * - 29
     - ``aoi_0`` (gated event), ``nor_0``, ``nor_1``, ``nand_0``,
       ``nand_1``, ``oai_0``, ``mux_0``, ``tie_high_0``
     - 127.3 um (gated event to the counter's first stage)
   * - 28
     - ``nor_0``, ``nor_1``, ``aoi_0``, ``nand_0``, ``nand_1``, ``oai_0``,
       ``tie_high_0``
     - 234.4 um
   * - 40
     - ``nor_0``, ``nor_1``, ``aoi_0``
     - 481.3 um

The gates were taken nearest the counter's centre, type by type, so three
quads take their pairs from another group and their inputs run up to 481 um.
Taking each gate near its inputs would have shortened them. The counter path
is not critical (timing below). Left after the fix: 110 ``a21oi``, 111
``o21ai``, 222 ``nand2``, 220 ``nor2``, 112 ``mux2``, 113 ``xor2``, 226
``inv_2``, 113 ``buf_4``, 113 scan flops and 111 tie-highs.

Nets routed again and layers changed
------------------------------------

``make eco-wires`` compares every routed net's shapes with the release's
(``runs/release_1_2_wires.tsv``):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Which
   * - new
     - 34
     - 18 nets of the detect, 16 ``Q_N`` nets that were unrouted
   * - gone
     - 2
     - ``spare_28_tie_2``, ``spare_29_tie_2``, whose tie-lows lost all loads
   * - changed by the fix
     - 10
     - ``u_core.ev_cluster_sent``, ``_000925_``, ``_030657_``, the two
       ``REVISION`` nets, five spare tie nets
   * - changed by the router, untouched by the fix
     - 4
     - ``_002007_``, ``_030554_``, ``net26767``, ``count_value[30]``, all
       beside the new wires

The first rehearsal's router rewired 34 untouched nets. The cause was the
markers that it reports on the released wires. A route of the release with
no change found 104 Metal1 spacing markers, each between a clock root
(``clknet_0_*``, under the tree's double-spacing rule) and a VDD or VSS
rail, and still 104 after one pass. The router reroutes the nets with
markers in every ECO route and clears none of them, and the kit's DRC
passes them. The stage now lifts the non-default rules for the route and
sets them again after it. The router then writes the 135 rule nets' wires
again with the same shapes, which ``[frozen]`` counts in ``nets_rerouted``
(185 = 50 nets above + 135).

The GDS layers that differ from release 1.1 (``runs/release_1_2_masks.tsv``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Added
     - Removed
     - Why
   * - Metal1, Via1
     - 39
     - 7
     - pin access of the 18 spare cells and the moved pins
   * - Metal2, Via2, Metal3
     - 429, 158, 324
     - 125, 30, 64
     - the new and changed nets
   * - Metal4, Via3
     - 16, 10
     - 7, 4
     - one Metal4 hop each on four new nets (``_049361_``, ``_050333_``,
       ``cluster_count_ones2_4`` and ``_5``), and the event net's old Metal4
       wire
   * - Metal2, Metal3, Metal4 fill
     - 537, 660, 249
     - 808, 851, 251
     - refilled in the windows around the changed shapes

Metal5, Via4, the TopMetal layers and every front-end layer are the
release's. ``[frozen]`` holds Cont, Via4, TopVia1, TopMetal1, TopVia2 and
TopMetal2. Metal5 is not listed, although its masks are the release's: three
clock roots' Metal5 wires were written again with the same shapes, which
``[frozen]`` reports as new wires.

The global route of the changed nets was held to Metal2 and Metal3, but the
detailed router takes every net's guides and stops on one above its top
layer (DRT-0155), so it runs on the flow's layers and took four Metal4 hops.

The REVISION rehearsal again
----------------------------

``make eco-rehearsal`` with the new stage, on the release build (checks
frozen, equiv, rtl, structure and antenna, all passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - First rehearsal
     - New stage
   * - GDS layers changed
     - 13
     - 7 (Metal1, Via1, Metal2, Via2, Metal3 and fill on Metal2, Metal3)
   * - untouched nets with other shapes
     - 34
     - 1 (``count_value[30]``)
   * - ``cells_added``, ``cells_removed`` (stage and ``[frozen]``)
     - 2, 2
     - 2, 2

Its figures line ``cells_added=2 cells_removed=2`` beside a passing
``base_layers`` comes from the frozen check's netlists: in its ``start.v``
the tie cells ``g_bit[0].u_low`` and ``g_bit[1].u_high`` have no connection,
and in ``final.v`` they drive the bits while ``g_bit[0].u_high`` and
``g_bit[1].u_low`` have none. A cell whose output is open is not in the
netlist's count, so two cells join and two leave, while every cell keeps its
master and place. The stage now prints the same figures.

Sign-off of the fix
-------------------

``make release-1-2-signoff SIGNOFF_FLAGS=--record`` ran
``signoff/hitclust_eco_1_2.toml`` on the fix in 3,770 s at 8 threads::

    PASS  frozen       12 of 12 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 1404 s
    OPEN  routing      5 of 6 items passed, 2342 s
    PASS  equiv        6 of 6 items passed, 2343 s
    PASS  rtl          6 of 6 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 3346 s
    PASS  lvs          29 of 29 items passed, 3380 s
    PASS  faults       1 of 1 items passed, 381 s
    SIGNOFF OPEN hitclust (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

``[frozen]`` starts from the rebuilt release 1.1 final database and holds
base_layers, ports, pins, pin order, outline, clock tree and the layers Cont,
Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, all with 0 changes. Its
figures are ``cells_added=4 cells_removed=4 cells_resized=0 cells_moved=0
nets_rerouted=185``, which the stage printed before sign-off ran: the two
``REVISION`` cells and the two tie-highs that now drive join the netlist,
and the two ``REVISION`` cells left open and two tie-lows whose loads were
all taken leave it. ``equiv`` compares the final netlist with main's RTL
synthesised (5,997 registers), and ``rtl`` with main's RTL (6,040 of 6,040
registers' next states). ``gatesim`` runs
all twelve runs on both netlists, the ``spi`` run with its saturation phases
and ``REVISION`` 0x0102 among them. The planted ``cluster_count_wraps`` fault
fails the ``spi`` run (``CLUSTER_COUNT after 65540 clusters reads 0004,
expected ffff``).

The own checks on the fix (``make release-1-2-own``) passed, each with its
bad input rejected: scan shift through all eight chains, the four-state
reset, current density (17.74% worst, VSS Metal5), the pad list, signal
layers (every signal wire on Metal1 to Metal5), timing with fill and the
``REVISION`` pairs (wired as 0x0102, RTL 0x0102). The spare cell check
failed in the straight build with 51 failures, one for each pin of the 16
spares that the fix uses (``spare_29_aoi_0/Y drives 4 pins, not open``),
because it took every spare to be free. It now takes the fix's spares by
name (``SPARE_USED``, commit 0e2060a), and on the straight build's database it
passes: 16 spare cells used by the fix, 3,013 inputs tied, 1,566 outputs
open, every point of the standard-cell area within 168.1 um of a group. Its
bad input for the new option (a free NAND listed as used) fails.
The ``--release`` run (3,646 s) ends ``SIGNOFF FAIL hitclust (not signed
off): 31 passed; failed: routing``, on the same tool row, since the release
bars allow no open item. Its record check compares the figures with
runs/signoff.csv from the recorded run: 19 of 19 within 2%.

Timing with fill
----------------

``make timing-fill`` on the fix's sealed GDS, fill grounded (slack in ns,
without and with fill)::

      mode   corner                     setup WNS          hold WNS
      func   slow_1p08V_125C    0.3033 >   0.1544   0.1320 >   0.1407
      func   typ_1p20V_25C      2.3686 >   2.3379   0.0977 >   0.0901
      func   fast_1p32V_m40C    2.8926 >   2.8707   0.0498 >   0.0534
      bist   slow_1p08V_125C    0.3033 >   0.1544   0.1320 >   0.1407
      shift  slow_1p08V_125C    1.7641 >   1.3981   0.1320 >   0.1407
      shift  typ_1p20V_25C      3.1197 >   2.9290   0.0977 >   0.0901
      shift  fast_1p32V_m40C    3.7689 >   3.6592   0.0498 >   0.0534

bist at the typical and fast corners equals func. Every mode and corner
passes, and the slow corner keeps the +0.10 ns target. The worst setup path
with and without fill is the ``irq`` output, as on release 1.1; the counter's
new paths are not among the worst (the worst internal setup path is
+0.458 ns, in the lookup).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (bda01e1)
     - Release 1.2 (583ef16)
   * - sign-off verdict
     - OPEN, 28 passed, routing tool row
     - OPEN, 30 passed (frozen and faults added), routing tool row
   * - setup, slow / typical / fast
     - +0.3059 / +2.3672 / +2.8918 ns
     - +0.3033 / +2.3686 / +2.8926 ns
   * - setup with fill, slow
     - +0.1546 ns
     - +0.1544 ns
   * - hold, fast; with fill
     - +0.0496; +0.0533 ns
     - +0.0498; +0.0534 ns
   * - removal, shift, slow
     - +0.563 ns
     - +0.5596 ns
   * - clock slew, port skew
     - 89.15 ps, 0.350 ns
     - 89.15 ps, 0.350 ns
   * - IR drop
     - 0.313%
     - 0.3125%
   * - power, workload
     - 142.7 mW
     - 142.7 mW
   * - wire length, vias
     - 3.953 m, 416,943
     - 3.959 m, 417,109
   * - utilization, die
     - 53.06%, 10.84 mm2
     - 53.06%, 10.84 mm2
   * - registers proved against the RTL (rtl)
     - 6,040 of 6,040
     - 6,040 of 6,040
   * - DRC, LVS
     - clean, 29 of 29
     - clean, 29 of 29
   * - mutants, coverage
     - 27 of 30, 20 of 20; 100%, 100%
     - 27 of 30, 20 of 20; 100%, 100%
   * - spare cells free
     - 1,356 logic
     - 1,340 logic and 111 tie-highs
   * - ``REVISION``
     - 0x0101
     - 0x0102

Views and the steps run again
-----------------------------

Three steps of the straight build failed on the project's own scripts, not
on the layout, and were run again on its results:

- ``make views`` stopped because the fix's report lists two inputs named
  ``6_final.odb``, the fix's and its start. ``scripts/views_inputs.py`` now
  takes the one at the given path, and ``tests/cases/views_bad.py`` changes
  the digest of every such input. Run again with ``VIEWS_SIGNOFF`` on the
  fix's run (``make release-1-2-views``), every view was read back, the timed
  netlist gave the sign-off's slack at all three corners (0.3033, 2.3686 and
  2.8926 ns, 0.0000 ns apart) and every broken view was rejected.
- ``make eco-masks-bad`` needs ``ECO_CHANGE``. Run again with it, the mask
  comparison rejected the moved cell (``FAIL: layer prBoundary.boundary
  changed``).
- The spare cell check, above.

``make eco-base-digest-bad`` and the grid report (runs/grid.rst, runs/maps,
from the fix's sign-off IR run: VSS 3.75 mV, 0.312%, current density 22.17%
at 1.25 times on Metal5) passed in the build itself.

What was not done
-----------------

- Three quads of the detect take inputs from another spare group, up to
  481 um away.
- Metal4 changes (four hops and the event net's old wire).
- Release fill that the fix's critical-net list would keep away stays where
  it was outside the refill windows (538 shapes on Metal2, 7 on Metal3, 721
  on Metal4, warned by ``eco_fill.py``); timing with fill covers it.
- A full-layer build of main's RTL has not been signed off since the change.
