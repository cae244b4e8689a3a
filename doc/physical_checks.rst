Physical checks
===============

The hit clusterer has three physical checks of its own beside the sign-off
run: the utilization of the core, the current density of the supply grid, and
the pad list that goes with the hand-off. They read the routed database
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
* The pad list does not check bond pads, I/O filler, corner cells or the pad
  cells' ESD and drive options beyond the cell name.
