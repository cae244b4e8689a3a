Physical checks
===============

The hit clusterer has physical checks of its own beside the sign-off run:
the utilization of the core, the current density of the supply grid, the pad
list that goes with the hand-off, the timing with the sealed GDS's metal fill,
and the spare cells and ``REVISION`` tie pairs that a metal-only fix needs. They read the routed database
(``6_final.odb`` of the flow) and, for the current density, the supply
currents that the sign-off run writes. Everything they write goes to
``build/phys/``. OpenROAD reads the databases, and the current density check
runs on the system Python 3, which needs the Debian package
``python3-matplotlib``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad input, must fail
   * - ``make utilization``
     - cells and macros over the core area, inside the band
     - ``make utilization-bad``
   * - ``make current-density``
     - every supply segment and via under 56% of its LEF limit, with maps
     - ``make current-density-bad``
   * - ``make pad-list``
     - writes the pad list and holds it to the pad plan
     - ``make pad-list-bad``
   * - ``make timing-fill``
     - setup and hold slack of every mode at the slow, typical and fast corners, with the sealed GDS's metal fill
     - ``make timing-fill-bad``
   * - ``make spare-cells``
     - spare cells per type against a minimum, their share of the design's cells, their ties, and the largest distance from the standard-cell area to a group
     - ``make spare-cells-bad``
   * - ``make spare-stages``
     - spare cells and tie pairs keep name, master, place, status and dont_touch from global placement to the final database
     - ``make spare-stages-bad``
   * - ``make revision-pairs``
     - every ``REVISION`` bit's tie pair found by name, abutting, one cell connected, and the value wired equal to the RTL's
     - ``make revision-pairs-bad``

Each check prints what it read and ends with one line that starts with the
script's name. A failure is printed as a line that starts with ``FAIL:``, and
the target then exits with an error. A missing database, CSV or LEF, a line
that cannot be parsed, or a crash is a failure, never a pass.

Every target takes the database from ``PHYS_DB``, which defaults to
``$(FLOW_RESULTS)/6_final.odb``. To run a check on an earlier stage, pass
another database, for example:

.. code-block:: sh

   make utilization PHYS_DB=build/flow/results/ihp-sg13g2/hitclust/base/3_place.odb

The targets do not start the flow. They fail when the database is missing.

Utilization
-----------

``scripts/utilization.tcl`` adds up the area of the standard cells, leaves out
fill and decap cells (and tap cells, which the kit does not have), adds the
area of the eleven SRAMs and divides by the core area. It prints the figures
in a table and fails when the utilization lies outside 52.5% to 53.5%, the
band of the Floorplan document (Die and core) for the routed design.
``UTIL_LOW`` and ``UTIL_HIGH`` set the band. For information, it also prints
the utilization of every stage database that exists (``2_floorplan`` to
``6_final``).

``utilization-bad`` adds 250,000 um2 of unconnected flops to a copy of the
final database (``tests/cases/util_bad.tcl``), which lifts it by about 3.8
points, and the check must reject it.

Current density
---------------

The specification limits the DC current density to 70% of the technology
LEF's limit at 1.25 times the workload's power, in every strap, via and pad
connection. The sign-off run solves the grid at the workload's power, so the
check holds each element to 56% of the limit. ``CURRENT_SHARE`` sets this
share.

``scripts/current_density.py`` reads the ``DCCURRENTDENSITY AVERAGE`` value
of every layer from the technology LEF of the PDK. A routing layer's value is
taken in mA per um of width, and a cut layer's value in mA per cut.

.. list-table::
   :header-rows: 1

   * - Layers
     - LEF limit
     - Allowed at the workload's power
   * - Metal1
     - 1 mA/um
     - 0.56 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.12 mA/um
   * - TopMetal1
     - 15 mA/um
     - 8.4 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8.96 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.224 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.784 mA per cut
   * - TopVia2
     - 10 mA per cut
     - 5.6 mA per cut

The check reads ``NET.current.csv`` and ``NET.voltage.csv`` for VDD and VSS
from ``CURRENT_IR`` (default ``build/signoff/hitclust/ir``, written by a whole
``signoff run``). Each row of a current file joins two nodes of the grid
solver:

* A row between two nodes on one layer is a segment. Its width is the extent,
  across the segment, of the widest drawn shape of the net that holds both
  ends. Where no single shape holds both ends, the narrowest shape at either
  end is used.
* A row between two adjacent layers is a via. The solver merges the nodes of
  nearby cuts, so its via rows do not map onto single cuts. The check groups
  the net's cuts of each layer into arrays (cuts up to 2.5 um apart), gives
  every via row to the nearest array within 10 um, and rates each array on
  the sum of its rows' currents over its number of cuts.
* A row whose two ends coincide, or that joins layers that are not adjacent,
  is the solver's link from a cell, macro or pad to its pin. It is counted
  but not rated, because it stands for no drawn metal. The supply pins of
  cells, macros and pads are drawn metal, so segments on them are rated like
  wires.

The wires, vias, cuts and supply pins come from the database through
``openroad -python`` and are listed in ``build/phys/current/supply_geometry.tsv``.
Besides the wires and vias, the listing holds the supply pins of every
instance and the pin shapes of the supply ports, because the solver merges
them into the net's metal. A segment that no shape holds, or a via row with no
array within reach, is reported and fails the check.

For each rail the check prints the worst ten elements with their layer,
place, current, width or cuts, and share of the limit. It then prints, for
each of the twelve core supply pads, the worst element in the straps that
join the pad to the core ring. These are the net's wires outside the core that
touch the pad, and every element inside their outline counts, including the
ring and any core strap where they overlap it.

The check writes four maps to ``CURRENT_MAPS`` (default ``build/phys/maps``):

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``VDD_ir_drop.png``, ``VSS_ir_drop.png``
     - static drop at each pin, from the voltage file (VDD against ``CURRENT_SUPPLY``, 1.20 V)
   * - ``VDD_current_density.png``, ``VSS_current_density.png``
     - every rated segment and via, coloured by its share of the LEF limit

``current-density-bad`` runs the check on a small grid in
``tests/cases/current_bad/`` (a geometry listing in place of the database, and
current and voltage files in the sign-off run's columns). One Metal1 segment
there carries 0.3 mA on a 0.44 um follow-pin, 68% of its limit, and the check
must reject it. Every other element of that grid passes.

Pad list
--------

``scripts/pad_list.tcl`` writes one row per pad cell to ``PAD_LIST`` (default
``build/phys/pad_list.csv``):

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - pad instance
   * - ``cell``
     - pad cell of the I/O library
   * - ``net``
     - port of a signal pad, or supply net (VDD, VSS, IOVDD, IOVSS)
   * - ``side``
     - west, north, east or south
   * - ``order``
     - place along the side from 1, west and east from south to north, north and south from west to east
   * - ``x_um``, ``y_um``
     - centre of the pad cell in um

The check reads the pad table of the Floorplan document (Pads) and the side
orders of ``flow/pads.tcl`` and fails if they differ. It then holds the
database to them: 86 pads, one IOVDD and one IOVSS pad on each side, the
core supply pairs in the middle third of the west and east sides and two
pairs each on the north and south, the hit link on the west side and the west
half of the north side, the cluster link on the east side and the east half of
the south side, the SPI, reset, interrupt and test pins on the north side,
exactly one pad for every signal port, and each side's order. Every difference
is printed, such as ``north pad 8 is spi_miso, planned spi_mosi``.

``pad-list-bad`` swaps the ``spi_mosi`` and ``spi_miso`` pads in a copy of the
database (``tests/cases/pad_bad.tcl``), and the check must reject it.

Timing with fill
----------------

The sign-off run extracts the final database, which holds no fill, so its
timing leaves out the metal fill that ``scripts/gds_finish.py`` adds to the
sealed GDS. ``make timing-fill`` times the design again with that fill. It
writes to ``build/timing_fill/`` and takes about three minutes with four
processes of one thread each. The extraction with fill needs 1.8 GB, each
timing session 0.7 GB.

The check runs in four steps:

#. ``scripts/fill_shapes.py`` lists every fill box of the sealed GDS on Metal1
   to TopMetal2, whose layer and datatype it takes from the kit's layer map
   (``FILL`` rows, datatype 22). It counts the boxes per layer and notes the
   GDS's die outline.
#. ``scripts/timing_fill_extract.tcl`` adds the boxes to a copy of the final
   database as wires of the VSS net, counts them back per layer and fails
   unless each count equals the GDS's. It then extracts the copy, and the
   final database as it is, with sign-off's rule file and cut resistances.
   The copy is kept as ``build/timing_fill/filled/6_final.odb``.
#. ``scripts/timing_fill_report.py scale`` writes each corner's SPEF with the
   capacitance unit of sign-off's SPEF at that corner.
#. ``scripts/timing_fill_sta.tcl`` times the func, bist and shift modes at the
   slow, typical and fast corners, with and without fill, one corner per OpenROAD
   session. With two corners loaded, the generated clock's latency would mix
   them. It reads ``constraints/hitclust_MODE.sdc`` with
   ``::clock_tree_built`` set, propagates every clock and enables the
   recovery, removal and clock gating checks, as sign-off does.

OpenRCX counts a supply net's wire beside a signal wire as grounded
capacitance, but it leaves out obstructions and the database's own fill
objects. On a 50 um Metal2 wire, a 1 um box at 0.5 um added 1.77 fF on VSS
and none as an obstruction or fill object. The fill is therefore modelled
as grounded. Real fill floats, so the figures are an upper bound on its
effect.

The report, ``build/timing_fill/report.txt``, holds:

* the worst slack and total negative slack of setup and hold for every mode
  and corner, without and with fill
* the fill count per layer in the GDS and in the copy
* the signal-net capacitance per routing layer, without and with fill. Each
  extracted segment's ground and coupling capacitance is counted on its
  shape's layer.
* the ten nets whose capacitance grows most, in fF and in percent
* an excerpt of the worst setup path with fill (func mode, slow corner)
* for a failing path, the capacitance of its nets without and with fill, and
  the fill boxes within 1 um of its wires, ranked by a parallel-plate estimate

The report also checks the extraction against sign-off. The unfilled SPEF
must equal sign-off's line for line, apart from the date and the capacitance
unit, and the func mode timed with the constraints that sign-off wrote out
(``effective.sdc``) must give sign-off's worst setup and hold slack within
5 ps at both corners. It therefore needs the sign-off run's results in
``build/signoff/hitclust``.

The check fails on any negative setup or hold slack with fill, on a count
that differs from the GDS's, on a missing file or report line that cannot be
parsed, and when the sign-off figures are not reproduced. To time a kept
build against the constraints that it was signed off with, pass the root of
that tree, for example:

.. code-block:: sh

   make timing-fill TIMING_FILL_ROOT=/path/to/release TIMING_FILL_DIR=/tmp/timing_fill

``timing-fill-bad`` has two bad inputs. It writes a copy of the fill list
without the Metal3 strips (``tests/cases/timing_fill_bad_strips.py``), as a
reader that took only the squares would, and the check must reject it for the
Metal3 count alone. It then times the filled func mode at the slow corner
once more with the ``clk`` period cut from 11.764 to 11.0 ns, and the report
must fail on that setup slack alone.

Fill near critical wires
------------------------

Metal fill adds capacitance to the wires beside, above and below it. On the
release 1.0 layout it cost the func and bist modes 0.27 ns of setup slack at
the slow corner, which left them 0.119 ns short, mostly through the 1 um Metal3 strips 0.48 to 0.61 um beside the worst path's
wires. ``make gds-finish`` therefore keeps fill away from the wires of the
timing-critical nets. Before the fill, it writes ``build/gds/critical_wires.txt``
from the final database in three steps, which take about a minute together:

#. ``scripts/timing_fill_extract.tcl`` extracts ``6_final.odb`` with sign-off's
   rule file and cut resistances, as ``make timing-fill`` does. The SPEF's
   capacitance unit is then set to 1.12 pF, sign-off's scaling at the slow
   corner. The rule file holds a single model, so the factor is set in
   ``flow/gds.mk`` and must follow sign-off's.
#. ``scripts/critical_nets.tcl`` times the func, bist and shift modes at the
   slow corner, one OpenROAD session each, and lists every net whose driver
   has less setup slack than ``GDS_CRITICAL_SLACK``. The slack of a driver is
   that of the worst path through it, so no path below the threshold is
   missed. Clock nets are listed too, because fill loads the launch and
   capture branches of a path unequally.
#. ``scripts/critical_wires.tcl`` writes the wire and via boxes of these nets
   on Metal1 to Metal5 and prints the count of nets and boxes and the wire
   length per layer.

``scripts/gds_finish.py`` reads the list with ``-rd critical=FILE`` and prints
the fill room that it withholds on each layer. Without the setting it fills as
before, which ``gds-finish-bad`` relies on.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``GDS_CRITICAL_SLACK``
     - 0.4 ns
     - fill cost up to 0.27 ns on func and bist paths and 0.31 ns on shift paths of release 1.0
   * - Clearance to a critical wire
     - 1.5 um
     - on the wire's layer and the layers directly above and below, TopMetal1
       counting as the layer above Metal5
   * - ``GDS_CRITICAL_TIGHT``
     - 0.2 ns
     - nets below it also get the wider clearance
   * - Clearance to a wire of a net below ``GDS_CRITICAL_TIGHT``
     - 3.0 um
     - on the same layers; the 1.5 um keep-out still cost the worst path of
       the seventh full pass 0.072 ns, more than its 0.058 ns of slack

The clearance is three times the squares' 0.5 um. In the extraction rules'
tables, a neighbour 1.5 um from a wire adds about an eighth of the
capacitance that it adds at 0.48 um. Fill on the layers above and below
counts wherever it covers the gap beside a wire, because the extraction takes
it as a ground plane for the wire's fringe field. A first run that kept only
the wire grown by 0.5 um clear there left Metal3 and Metal5 fill 0.5 to
1.3 um to the side of a 717 um Metal4 wire on the worst path, and that wire
still gained 18 fF.

On the release 1.0 layout, checked with ``make timing-fill`` and the
constraints that the release was signed off with, the keep-out gives these
slacks with fill (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, full fill
     - Setup, keep-out
     - Hold, full fill
     - Hold, keep-out
   * - func, bist
     - slow
     - -0.119
     - 0.031
     - 0.217
     - 0.217
   * - func, bist
     - fast
     - 2.690
     - 2.655
     - 0.069
     - 0.069
   * - shift
     - slow
     - 0.957
     - 0.866
     - 0.128
     - 0.217
   * - shift
     - fast
     - 3.489
     - 3.451
     - 0.069
     - 0.069

Without fill the slacks are 0.149 ns (func and bist) and 1.179 ns (shift) at
the slow corner. The worst path with the keep-out is the worst path without
fill (``u_core.u_map.forward_new_label[1]`` to ``u_core.u_table.group_valid[7]``).
Shift paths lose up to 0.31 ns to fill, more than any func path did, but
they start from 1.18 ns.

The keep-out costs fill room only near the critical wires, between 0.013 mm2
on Metal1 and 0.060 mm2 on Metal4. The kit's density deck (``density.drc``)
passes on the release 1.0 layout sealed with the keep-out. The worst 800 um
windows, stepped by 400 um as the deck steps them, and the global densities
are (%):

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst window, full fill
     - Worst window, keep-out
     - Global, full fill
     - Global, keep-out
   * - Metal1
     - 26.78
     - 26.53
     - 40.49
     - 40.36
   * - Metal2
     - 31.55
     - 29.92
     - 40.55
     - 40.33
   * - Metal3
     - 29.60
     - 28.72
     - 50.92
     - 50.74
   * - Metal4
     - 34.37
     - 32.20
     - 53.89
     - 53.63
   * - Metal5
     - 26.14
     - 25.12
     - 44.09
     - 43.93

Every worst window except Metal1's lies at (1600, 2000) um, over the densest
logic, where the critical nets run. Metal5 keeps only 0.12 points above the
kit's 25% minimum (M5Fil.h) there, so a rebuild whose critical wires crowd
that window more can fail it. Run the density rules on every sealed GDS.

Spare cells and revision pairs
------------------------------

``scripts/spare_cells.tcl`` reads the routed database and counts the cells
named ``spare*`` by master. It fails when a type falls below its minimum (40
flops, MUX2, XOR2, AOI21, OAI21, buffers and tie-highs, 80 NAND2, NOR2 and
inverters, 160 tie-lows), or when the logic spares are fewer than 1% of the
design's other cells (``SPARE_SHARE``). Every spare must be fixed,
dont_touch and powered. Every input must hang on a spare tie cell's net,
every output other than a tie cell's must be open, and a tie cell may drive
at most eight spare inputs and nothing else. The check then samples every
other row every 10 um, outside the macros and their 40 um halo, and fails
when a sample lies more than 200 um from the centre of the nearest group
(``SPARE_RADIUS``), or when a spare lies more than 40 um from its own group's
centre (``SPARE_SPAN``). It also fails unless the registers of the cluster
table and the lookup lie closer to a group, on average, than the other
registers.

``spare-cells-bad`` runs the check on two broken copies: one without the
group whose neighbours stand farthest away, and one with a NAND2 moved 300 um
along its row. Each must fail for its own reason.

On a metal-only fix, ``SPARE_USED`` names the spare cells that the fix uses.
Each of them must still be fixed in place and must drive a load, and the
other spares are checked as above (``make release-1-2-own`` passes release
1.2's 16 logic spares). A listed cell whose output drives nothing fails: with
``SPARE_USED=spare_0_nand_0`` on release 1.2 the check ends with
``FAIL: spare_0_nand_0 is listed as used by a fix, but its output drives
nothing``.

``scripts/spare_stages.tcl`` compares the spare cells and tie pairs of every
stage database from global placement to the final one with the first. A cell
that is missing, or that differs in master, origin, orientation, placement
status or dont_touch, is a failure. ``spare-stages-bad`` moves one spare in a
copy and requires the comparison to fail on it.

``scripts/revision_pairs.tcl`` finds ``u_high`` and ``u_low`` of every bit of
``u_core.u_spi.u_revision`` by name, each of its kit master, fixed and
dont_touch. It requires the two cells to abut in one row, exactly one of
them to drive a net, that net to reach the bit's register, and the pair to
lie within 50 um of that load (``REVISION_NEAR``). It reads the wired value
from the connected cells and fails unless it equals ``REVISION`` in
``rtl/spi_regs.sv``. ``revision-pairs-bad`` pulls the pair of bit 5 apart
and removes the tie-high of bit 9, and the check must fail on both.

Limits
------

These checks do not cover the following:

* The utilization counts every core cell other than fill, decap and tap cells,
  so antenna diodes, tie cells and repair buffers count. Fill is recognized by
  its LEF class or its name.
* Current density is only as good as the sign-off run's solution. Pad cells'
  own current is left out of that solution, and each pad strap carries only
  the core current.
* The segment width follows the drawn shapes, not the solver's own slices of
  merged metal. A segment that crosses a wide wire, such as a feed across the
  core ring, takes the length of that wire as its width and is rated low.
  A via array is rated on its mean current per cut, so current crowding at
  the edge of a large array, such as the pad straps' TopVia2 fields, is not
  seen.
* Only the average DC limit is checked, not RMS or peak current, and no
  temperature derating is applied beyond the LEF value.
* Timing with fill models every fill box as grounded and ignores the
  front-end fill (Activ and GatPoly), which the extraction rules do not
  cover.
* The pad list does not check bond pads, I/O filler, corner cells or the pad
  cells' ESD and drive options beyond the cell name.
