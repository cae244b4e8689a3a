Floorplan
=========

The floorplan follows the data flow from west to east. Hits enter on the west
side, the map banks and the cluster table sit in the west and centre, and the
hit store and the cluster link sit in the south-east. The flow builds it from
the scripts in flow/, which find every pad and macro by name.

Die and core
------------

The core is square and sized so that the routed design fills 53.4% of it
(standard cells without fill, decap and tap cells, plus the macros, over the
core area, as ``make utilization`` counts them). The floorplan step measures
the synthesized cells, with each flop at the area of its scan twin and without
the ABC buffers, and scales them by the growth from that measure to the routed
design. Tie cells, repair buffers, the clock tree and the delay cells all come
after the floorplan, and the third full pass measured them:

.. list-table::
   :header-rows: 1

   * - Stage (third full pass, core 2,481.12 x 2,479.68 um)
     - Standard cells
     - Utilization
   * - Floorplan step's measure
     - 712,589 um2
     - 53.03%
   * - Floorplan (tie cells in)
     - 753,718 um2
     - 53.70%
   * - Placement
     - 837,041 um2
     - 55.05%
   * - Clock tree
     - 902,874 um2
     - 56.12%
   * - Routed
     - 916,805 um2
     - 56.35%

The standard cells grew by a factor of 916,805 / 712,589 = 1.287 from the
floorplan's measure to the routed design, and ``flow/floorplan.tcl`` takes
that factor. With the RTL of release 2.1 the sizing reads:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells measured at the floorplan, scan twins, no ABC buffers
     - 815,798 um2
   * - Expected routed standard cells (x 1.287)
     - 1,049,932 um2
   * - Macros (eleven SRAMs)
     - 2,550,015 um2
   * - Core for 53.4% routed, snapped to sites and rows
     - 2,596.32 x 2,596.86 um
   * - Core origin (seal ring 70, bond pad 70, pad 180, core ring and straps 35, then up to the next site across and the next row up)
     - 355.20 um across, 355.32 um up
   * - Die
     - 3,307.50 x 3,307.50 um (10.94 mm2)

The die lies inside the specification's goal of 10.60 to 10.95 mm2. The target
sits near the top of the routed band because the table controller's queue
registers grew the cells by 3.4%: at 53% the release 2.1 candidate's die came
to 3,316.80 um square (11.00 mm2), over the goal. Release 2.1 is built with
these figures. The placed design is expected near 52%, so the floorplan
check accepts 50.5% to 53.0% at placement, and ``make utilization`` accepts
52.5% to 53.5% on the routed design.

Pads
----

West and east sides are listed from south to north, north and south from west
to east. Pads are spread evenly with at least 5 um of I/O filler between
neighbours, so no supply pad abuts another pad.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
   * - west (22)
     - iovdd_w, iovss_w, hl_busy, hl_valid, hl_data[0..5], vdd_w, vss_w,
       hl_clk, hl_data[6..14]
   * - north (19)
     - hl_data[15..19], spi_sclk, spi_cs_n, spi_mosi, spi_miso, rst_n, irq,
       test_mode, scan_en, vdd_n0, vss_n0, iovdd_n, iovss_n, vdd_n1, vss_n1
   * - east (28)
     - cl_data[20..10], vdd_e, vss_e, cl_clk, cl_valid, cl_ready,
       cl_data[9..0], iovdd_e, iovss_e
   * - south (17)
     - vdd_s0, vss_s0, iovdd_s, iovss_s, vdd_s1, vss_s1, cl_data[31..21]

Macros
------

Every SRAM has its pins on the bottom edge on Metal2 and blocks Metal1 to
Metal4. The four banks form a 2x2 block with their pins facing a 400 um
channel that holds the capture flops, extraction, find and merge logic and
the cluster table flops, so the 256 read bits never cross a macro. Macros keep
a 40 um halo and sit flush with the core edge where they meet it (within one
Metal2 pitch, because each macro is snapped so that its pins land on tracks).

.. list-table::
   :header-rows: 1

   * - Macro (release 2.1, commit e369100)
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - u_map_bank0
     - MX
     - 355.62, 355.32
     - 1140.10, 982.02
   * - u_map_bank1
     - MX
     - 1180.74, 355.32
     - 1965.22, 982.02
   * - u_map_bank2
     - R0
     - 355.62, 1382.02
     - 1140.10, 2008.72
   * - u_map_bank3
     - R0
     - 1180.74, 1382.02
     - 1965.22, 2008.72
   * - u_fifo_lo
     - R0
     - 355.28, 2815.21
     - 1058.11, 2952.18
   * - u_fifo_hi
     - R0
     - 1098.80, 2815.21
     - 1518.75, 2952.18
   * - u_ctab
     - R0
     - 1559.46, 2887.82
     - 2343.94, 2952.18
   * - u_rec_lo
     - MX
     - 2257.38, 355.32
     - 2674.02, 691.78
   * - u_rec_hi
     - MX
     - 2714.34, 355.32
     - 2951.14, 691.78
   * - u_next
     - MX
     - 2437.38, 811.78
     - 2674.18, 1148.24
   * - u_free
     - MX
     - 2714.34, 811.78
     - 2951.14, 1148.24

The FIFO macros and the table SRAM form the north row next to the hit link
pads, with the table controller in the band below them. The record macros
face up, because facing down would put their pins against the core edge. They
sit 120 um below the next-pointer and free-list macros, which leaves two
keep-outs and rows for their read registers.

Placement
---------

The placer packs the standard cells to a target density of 45%
(``PLACE_DENSITY``), which leaves the logic in one block north of the centre
and between the bank rows, and leaves the north-west corner and the east side
empty. The cluster table (parent pointers, open and used bits, last-hit times
and the merge logic) is the densest part of that block, and the one-cycle
merge runs across it. A trial at 35% on the same floorplan spread the table
from 870 um to 1,040 um across and cost the merge path half a nanosecond at
placement (slow corner, placement parasitics, func mode):

.. list-table::
   :header-rows: 1

   * - Target density
     - Merge path (cand_root to parent)
     - Find path (to cand_root)
     - Parent pointers across
   * - 45%
     - +0.626 ns
     - +0.002 ns
     - 1,444 to 2,313 um
   * - 35%
     - +0.126 ns
     - -0.021 ns
     - 1,252 to 2,295 um

The flow keeps 45%, because the merge needs the table compact. The table sits
together without a region: each copy of the merge candidates lands next to
its own group of labels, and the parent, open and used flops of all 48 labels
lie within a band 900 um wide and 400 um high. The metal density that the
dense logic leaves low is made up by fill strips (see `Seal ring and fill`_).

After global placement the ``irq`` register moves to the core point nearest
its pad, out of any macro's halo (``flow/port_registers.tcl``), before the
scan chains are stitched by location. On the north edge the table SRAM stands
in front of the pad, so the register lands at (1784.0, 2816.4) um, 158 um
from the pad (fifth full pass). A ``buf_16`` beside the register drives the
wire to the pad, so that the pad sees a sharp edge, and after the chains are
stitched a ``buf_1`` beside it takes the scan load: the register ends chain 7,
whose output mux stands by the east pads. The register then drives two cells
and a few microns of wire, and the ``irq`` path gained 0.199 ns at placement
(slow corner, placement parasitics, 5.081 to 4.882 ns from clock to pad).
At sign-off of the seventh full pass the ``irq`` output keeps +0.225 ns.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 (10 um wide, VDD outside) is joined to
the twelve core supply pads by straps of up to 28 um, since the kit's slit
rules start above 30 um. VDD straps are on TopMetal2 and VSS straps on
TopMetal1, with TopVia2 arrays where the layer changes. The pad straps are
drawn by flow/pad_straps.tcl, because the grid generator's own pad connection
joined none of these pads. TopMetal1 straps run vertically and TopMetal2 straps
horizontally, 4 um wide at a 75.6 um pitch, in VSS and VDD pairs from a
20 um offset. Where the last strap would end within 1 um of the core edge,
``flow/pdn.tcl`` lowers the offset by whole microns, so that every strap
keeps the 5 um that TM1.bR and TM2.bR ask from the 10 um ring. Over the SRAMs, Metal5 straps
(pairs of 2 um every 40 um, about one Metal5 track in six) cross the macros'
Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. Metal1 follow-pins feed the
rows. A pad strap keeps 3 um from any shape of another net on its layer, and
from any shape of its own net that it does not overlap: on the fifth full pass
the west VDD strap ended 0.48 um short of a VDD grid stripe on TopMetal2, a
notch under the 2 um that TM2.b allows, and the strap is now 25.5 um wide.

At three corners of the core ring a TopMetal1 stripe ends on the ring just
where a pad strap changes layer, and the strap's single TopVia2 cuts overlap
the grid's TopVia2 array or stand 0.04 um from it. The route repair stage
below takes out each strap cut within the kit's TopVia2 space of 1.06 um of a
grid cut (40 cuts, by ``flow/strap_cuts.tcl``), since the grid's array joins
the same two layers there.

Routing layers
--------------

Signals route on Metal2 to Metal5, and Metal1 is kept for pin access. TopMetal1
and TopMetal2 carry only power.

Sign-off times the slow corner with 12% more wire capacitance than the kit's
OpenRCX rules give, and the fast corner with 12% less. Before global routing
the flow scales the platform's wire estimate the same way
(``flow/corner_rc.tcl``). After detailed routing, ``make route`` runs the
repair stage (``flow/route_repair.tcl``) three times. Each round extracts the routed
wires with the kit's rules in a session of its own, scales them to each
corner, repairs slew, capacitance, setup and hold on them, and routes again
only the nets that the repair made or whose pins changed or moved; every other
wire is kept. The repair times the nets that it changes with the placement
estimate, which can read a long rerouted net at half its routed capacitance,
so the second round times those nets again on their own wires. The third
round only resizes cells and swaps pins, so that it makes no new net and
reads every net on its extracted wires. On the seventh full pass the second
round ended 0.093 ns short, after the nets of its new buffers routed longer
than their estimate, and the third ended at +0.057 ns (flow extraction, slow
corner). A fourth sizing round, tried on the same design, ended at
-0.078 ns: the few nets that it routes again can move a path by a tenth of a
nanosecond either way, so the flow stops after three. A last ECO stage
(``flow/spi_hold_eco.tcl``) puts two delay cells behind the ``spi_mosi`` pad
and routes only their three nets. In shift mode the SPI flops take ``hl_clk``
through the test clock mux, and ``spi_mosi``, which the flow times from the
falling edge of ``spi_sclk``, reached three of them 0.54 ns inside their
hold window at the slow corner. ``make detail-route`` stops before these
stages.

The same stage gives every register clock pin that lies more than 800 um from
its clock buffer a buffer of its own halfway along (``flow/clock_sink_buffer.tcl``).
The tree builder hung one port register at the die edge straight on a trunk
net, 1,258 um from its buffer, which gave 270.6 ps of clock slew against the
150 ps limit. Sinks 550 and 610 um out met the limit, so they are left as
they are.

Seal ring and fill
------------------

The GDS that the flow streams has neither a seal ring nor fill. You add both
with ``make gds-finish``, which reads ``6_final.gds`` from the flow's results
and writes ``6_final_sealed.gds`` beside it, with its log in
``build/gds/gds_finish.log``. The step takes about six minutes and 1.4 GB. Seal
ring and fill are drawn as plain shapes in ``hitclust_top`` itself, so no cell
is added and every cell of the routed database keeps its place. Sign-off must
read the sealed file, with the kit's density rules turned on.

The seal ring comes from the kit's own generator, sized to the die outline
that the flow streams (3,205.44 um square). Its boundary is the die edge, and
its metal runs from 25.0 to 36.4 um inside the edge. The pad ring starts at the
flow's seal-ring offset of 70 um, so 33.6 um stay free between ring and bond
pads. The step stops with an error if any cell or shape of the design comes
within 6 um of the ring's inner edge, if the layout already holds seal ring
or fill shapes, or if its fill settings break one of the kit's fill rules,
which it reads from the kit's rule files.

Fill is placed on fixed grids from the die corner, on the kit's filler
datatype (22) of each layer, wherever a whole shape fits. On Metal1 to Metal5
the large squares go first, and the 2 um squares follow on two grids offset by
half their pitch, in the room that the shapes before them left. Metal2 to
Metal4 then take strips along their routing direction in the gaps that remain.
Metal4 took squares alone until the fifth full pass, where one 800 um window
over the densest logic stayed under 25% (M4Fil.h):

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes (um)
     - Pitch (um)
     - Clearance to drawn shapes (um)
     - Where
   * - Metal1
     - squares 4.0, then 2.0
     - 4.6, then 2.6
     - 0.5
     - over filler cells between the rails, outside logic cells, memories and pad ring
   * - Metal2
     - squares 4.0, then 2.0, then vertical strips 1.0 wide and 1.0 to 5.0 long
     - 4.6, then 2.6, then 1.42 across the strips
     - 0.5, strips 0.42
     - over rows, outside memories and pad ring
   * - Metal3
     - squares 3.0, then 2.0, then horizontal strips 1.0 wide and 1.0 to 5.0 long
     - 4.0, then 2.6, then 1.42 across the strips
     - 0.5, strips 0.42
     - over rows, outside memories and pad ring
   * - Metal4
     - squares 3.0, then 2.0, then vertical strips 1.0 wide and 1.0 to 5.0 long
     - 4.0, then 2.6, then 1.42 across the strips
     - 0.5, strips 0.42
     - over rows, outside memories and pad ring
   * - Metal5
     - squares 3.0, then 2.0
     - 5.0, then 2.6
     - 0.5
     - over rows and memories, outside the pad ring
   * - TopMetal1, TopMetal2
     - squares 8.0
     - 11.5
     - 3.5
     - over rows, outside memories and pad ring
   * - Activ and GatPoly
     - 4.0 x 3.6 and 4.0 x 1.0, 0.6 apart
     - 5.0 x 5.8
     - 1.5 to every cell outline and front-end shape
     - in the macro halos, the core ring and the band between seal ring and pads

The pad ring here means the pad cells, corner cells, pad-ring fillers and
bond pads, and fill keeps the clearance of its layer to their outlines. The
memories and pads already draw about 30% of the die on Metal3 and Metal4,
which is why those layers take sparser large squares. Metal5 is filled over the
memories as well, because their layout draws nothing on Metal5 and the 800 um
windows over the map banks would otherwise stay below the kit's 25% minimum
with only the grid's straps above the macros. Over the dense logic only the
2 um squares fit between the wires. Without them the second full pass had 42
windows of Metal1 to Metal5 under 25%, and Metal2 at 30.5% of the die against
the kit's global 35%. Front-end fill never lies over a cell, and the GatPoly
bar never crosses the Activ square, so fill forms no device. The rows' own
GatPoly comes from the kit's 4 and 8 site filler cells, which draw a GatPoly
bar and an Activ tie strip.

Over the densest logic even the 2 um squares seldom fit, because a square
needs 3.0 um between two wires. A strip of the kit's minimum fill width needs
1.84 um (1.0 um and 0.42 um on each side), and a strip that runs along the
wires can fit between two parallel wires five tracks apart. Metal2 therefore
takes vertical strips and Metal3 horizontal ones, in bands 1.0 um wide that
repeat every 1.42 um from the die corner. The bands are laid in four passes,
the last two shifted by half a pitch, and a band takes a strip wherever its
whole width is free, so every gap of 2.55 um or more between wires takes a
strip. Each free run is cut into equal strips of at most 5.0 um with 0.42 um
between them. The strips keep 0.42 um from drawn metal and from the squares,
and their ends lie on the 5 nm manufacturing grid. These are the kit's rules
M2Fil.a1, M2Fil.a2, M2Fil.b and M2Fil.c, and the same for Metal3. The kit's
rule file lists a minimum fill width of 2.0 um and a space of 0.6 um, while
its extra rule deck checks 1.0 and 0.42 um. The squares keep to the larger
values and the strips to the deck's, and the step reads both sources and stops
if a setting breaks them.

Fill keeps 1.5 um from the wires of timing-critical nets, on their own layer
and on the layers directly above and below, instead of 0.5 um (squares) or
0.42 um (strips). Before the fill, ``make gds-finish`` extracts the final
database as sign-off does, times the func, bist and shift modes at the slow
corner, and writes the Metal1 to Metal5 wires of every net on a setup path
with less than 0.4 ns of slack, clock nets included, to
``build/gds/critical_wires.txt``. Grounded fill everywhere cost up to 0.31 ns
of setup slack on the release 1.0 layout. At 1.5 um a neighbour adds about an
eighth of the capacitance that it adds at 0.48 um, and fill beside a wire on
the layers above and below counts as well, because the extractor takes it as
a ground plane for the wire's fringe field. The nets with less than 0.2 ns
of slack keep fill 3.0 um away, from a second list
(``build/gds/critical_wires_tight.txt``). The wider keep-out left one 800 um
Metal5 window over the densest logic at 24.58% on the seventh full pass, under
the kit's 25% (M5Fil.h). Metal5 therefore takes horizontal strips, on every
other band, in each window that its squares leave under 26%, which took that
window to 31.49%. Strips everywhere would take Metal5's global density near
the kit's 60%. ``make timing-fill`` then times
the design with the fill of the sealed GDS (see the physical checks guide,
section Timing with fill).

To see the step reject a broken layout, run ``make gds-finish-bad``. It builds
a small die with a Metal2 strap in the seal ring's band and a Metal1 fill
square already present, and passes only if the step fails on both faults.

The third full pass's layout, sealed and filled with the strips, gives these
densities from the kit's density rules, with the 4 and 8 site fillers in the
rows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill (% of die)
     - Total
     - Kit's limits
   * - Activ
     - 7.0
     - 37.4%
     - 35 to 55%
   * - GatPoly
     - 1.9
     - 16.1%
     - at least 15%
   * - Metal1
     - 13.5
     - 40.9%
     - 35 to 60%
   * - Metal2
     - 21.3
     - 40.0%
     - 35 to 60%
   * - Metal3
     - 17.0
     - 50.8%
     - 35 to 60%
   * - Metal4
     - 16.5
     - 50.7%
     - 35 to 60%
   * - Metal5
     - 20.0
     - 44.2%
     - 35 to 60%
   * - TopMetal1
     - 13.7
     - 41.5%
     - 25 to 70%
   * - TopMetal2
     - 13.9
     - 36.6%
     - 25 to 70%

Every 800 um window now lies between the kit's 25% and 75%, and the sign-off
DRC group counts no marker in the density or the main rules. The kit's extra
deck, which sign-off leaves out at this size, finds no marker inside a 400 um
clip around (1800, 2400) um either. With squares alone, two windows over the
dense logic north of the centre stayed under 25% on Metal2 and Metal3. The
deck reports only the windows that break a limit, so the figures below come
from a measurement of the same windows (800 um square, 400 um step, centres
given in um), which gives the deck's figures for the squares alone:

.. list-table::
   :header-rows: 1

   * - Layer
     - Lowest window, squares only
     - Lowest window, with strips
     - Highest window, with strips
   * - Metal2
     - 21.4% at (2000, 2400), 23.3% at (1600, 2400)
     - 32.0% at (2000, 2400)
     - 52.5% at (800, 2400)
   * - Metal3
     - 22.5% at (2000, 2400), 23.3% at (1600, 2400)
     - 30.3% at (2000, 2400)
     - 62.0% at (2800, 2800)
