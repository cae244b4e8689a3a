Hit clusterer integration guide
===============================

The hit clusterer is a stand-alone chip in IHP SG13G2 that you place between
a 256x256 event-mode hybrid pixel sensor and its readout. It takes
time-ordered hits on an 85 MHz source-synchronous link (``hl_*``), groups the
hits that touch in space and time into clusters, and sends each cluster on a
second link (``cl_*``) with a forwarded clock. A slow SPI slave gives access to
the configuration, the counters, the interrupt and the memory BIST. The
function is described in the Hit clusterer specification and every pin and
register in the Hit clusterer interface. This guide gives what you need to put
the chip on a board and bring it up.

The current RTL reads ``REVISION`` 0x0201, and release 2.1 is its layout.
Release 2.0 (``REVISION`` 0x0200) is the layout before it. The README gives the sign-off state and the figures,
and doc/pad_list.rst the pads. Release 1.2 is release 1.1's base layers with
new metal. Each figure below names the build that it comes from.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (release 2.1)
     - 3,307.50 um square (10.94 mm2)
   * - Pads
     - 86: 29 inputs, 37 outputs, 12 core supply and 8 I/O supply pads
   * - Bond pads
     - 70 um square, on TopMetal2
   * - Core clock
     - ``hl_clk``, 85 MHz (11.764 ns)
   * - Power on the workload, slow corner (release 2.1)
     - 118.2 mW, of which 52.3 mW in the core and SRAMs and 65.8 mW in the pad
       cells

Pads
----

Every signal passes through a pad cell of the kit's I/O library,
``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut30mA`` for outputs. The
pads are grouped by interface:

* West: the hit link (``hl_clk``, ``hl_valid``, ``hl_busy`` and
  ``hl_data[14:0]``) with one core supply pair in the middle of the side.
* North: ``hl_data[19:15]`` at the west end, then SPI, ``rst_n``, ``irq``,
  ``test_mode`` and ``scan_en``, then two core supply pairs.
* East: the cluster link (``cl_clk``, ``cl_valid``, ``cl_ready`` and
  ``cl_data[20:0]``) with one core supply pair in the middle.
* South: two core supply pairs on the west half and ``cl_data[31:21]`` on the
  east half.

Each side also has one IOVDD and one IOVSS pad. The exact order, the I/O cell
and the bond pad centre of every pad are in the `Pad list`_, which
``make pad-list-doc`` generates from the routed database. The table is
release 2.1's.

.. _Pad list: pad_list.rst

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Nominal
     - Pads
     - Feeds
   * - VDD
     - 1.20 V
     - 6 (``u_pad_vdd_*``)
     - core logic and SRAMs
   * - VSS
     - 0 V
     - 6 (``u_pad_vss_*``)
     - core logic and SRAMs
   * - IOVDD
     - 3.3 V
     - 4, one per side
     - pad ring
   * - IOVSS
     - 0 V
     - 4, one per side
     - pad ring

Timing is checked at three corners, so keep the supplies within the range
that they span:

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

On the workload at the slow corner the core and the SRAMs of release 2.1
draw about 48 mA from VDD (52.3 mW at 1.08 V). The pad figure of
65.8 mW assumes the 10 pF output load of the constraints. Connect all six VDD
and all six VSS pads, because the core grid is fed from all of them. On the
release 2.1 the static drop of the core grid at the slow corner (1.08 V) is
3.94 mV on VSS (0.365%) at the workload's power and 4.92 mV at 1.25 times
that power, against the specification's 24 mV (runs/grid.rst).

The chip has no power-on reset. Hold ``rst_n`` low while the supplies ramp
and until ``hl_clk`` runs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Frequency
     - Use
   * - ``hl_clk``
     - in
     - 85 MHz, or at most 20 MHz in scan shift
     - core clock, launched by the upstream with the hit link
   * - ``cl_clk``
     - out
     - follows ``hl_clk``
     - forwarded clock of the cluster link
   * - ``spi_sclk``
     - in
     - at most 10 MHz
     - SPI clock, unrelated to ``hl_clk``, runs only during a transfer

``cl_clk`` is taken from the root of the core clock tree beside the
``hl_clk`` pad and runs outside the tree to its own pad. It therefore lags
``hl_clk`` by the input pad, four buffers and the output pad, and the cluster
link is timed against ``cl_clk`` at its pin, not against ``hl_clk``.

The constraints set aside 0.35 ns of clock uncertainty for setup and 0.05 ns
for hold on every clock. The jitter of ``hl_clk`` must fit within them.

Board timing
------------

All budgets below are measured at the chip's pins, from the rising edge of the
named clock at its own pin. The constraints assume a 10 pF load on every
output and a sharp input edge, modelled as the kit's ``sg13g2_buf_4`` driving
each input pad. Keep your loads at or below 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Latest
     - Earliest
     - What the board must do
   * - ``hl_data``, ``hl_valid``
     - ``hl_clk``
     - 7.6 ns
     - 1.0 ns
     - launch on the rising edge so that the pins settle within 7.6 ns and
       change no sooner than 1.0 ns after it; the chip samples at the next edge
   * - ``hl_busy``
     - ``hl_clk``
     - 15.6 ns, over two cycles
     - 0 ns
     - sample once per frame, at the frame's second edge, which leaves 7.6 ns
       for the board and the upstream's setup
   * - ``cl_data``, ``cl_valid``
     - ``cl_clk``
     - 5.3 ns before the next edge
     - 0 ns
     - sample on the rising edge of ``cl_clk``; route ``cl_clk`` no longer
       than the data, since the chip keeps no hold margin for the downstream
   * - ``cl_ready``
     - ``cl_clk``
     - 5.3 ns
     - 0 ns
     - launch on ``cl_clk`` so that the round trip reaches the pin within
       5.3 ns of the ``cl_clk`` edge at the chip
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - 40 ns after the falling edge
     - 0 ns after the falling edge
     - launch on the falling edge (mode 0); the chip samples on the next
       rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - 40 ns before the next rising edge
     - 0 ns
     - sample on the rising edge; the chip changes the pin after the falling
       edge
   * - ``irq``
     - ``hl_clk``
     - 7.4 ns
     - 0 ns
     - treat as an asynchronous level
   * - ``rst_n``
     - none
     -
     -
     - assert at any time; the release is synchronized to ``hl_clk``
   * - ``test_mode``, ``scan_en``
     - none
     -
     -
     - tie low in normal operation

``hl_busy`` is launched only at the edge that starts a two-cycle frame and is
timed over two periods (23.528 ns less 7.6 ns and the uncertainty). Until the
upstream has sent its first hit after a reset it cannot know the frame, so it
must pass ``hl_busy`` through a synchronizer first (Hit clusterer interface,
section Frame).

The cluster link words are launched on ``hl_clk`` from the leaves of the clock
tree and reach the pins after ``cl_clk``. Two delay cells in front of every
``cl_data`` and ``cl_valid`` pad keep them behind the clock at the fast
corner. After the edge at which the downstream drops ``cl_ready``, it must
still take up to two words (Hit clusterer interface, section Cluster link).

The SPI inputs are timed as a mode 0 master drives them. ``spi_cs_n`` and
``spi_mosi`` may change up to 40 ns after a falling edge of ``spi_sclk``,
which leaves the chip the remaining 10 ns of the half period before it samples
them on the rising edge. In the BIST mode the same budget applies. In test
mode the SPI flops run on ``hl_clk`` and the SPI pins are timed as tester pins
against it instead. On the seventh full pass (release 1.0.1) the SPI inputs
keep 7.13 ns of setup at the slow corner and 8.64 ns at the fast corner, and
``spi_miso`` keeps 1.29 ns and 6.17 ns. Release 2.1 meets
setup and hold in every mode and corner at sign-off; its SPI figures are not
broken out here.

Reset and initialization
------------------------

``rst_n`` is asynchronous and active low. Asserting it resets both clock
domains at once. The release passes through a two-stage synchronizer on
``hl_clk``, so ``hl_clk`` must run for the chip to leave reset. Do not release
``rst_n`` during an SPI transfer, since the SPI shift register is reset by
``rst_n`` directly.

After every core reset the chip clears its four map banks and fills its
free-slot list. ``hl_busy`` falls 2,051 or 2,052 ``hl_clk`` cycles after
``rst_n`` rises (24.1 us at 85 MHz). The counts after ``CORE_RESET`` and BIST are in the
Hit clusterer specification, section Reset and initialization. ``hl_busy``
stays high and ``cl_valid`` low until this initialization ends, and beats sent
meanwhile are discarded.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - Then
   * - ``rst_n`` low
     - resets every register, configuration and SPI state included, and
       raises ``hl_busy``
     - initialization after the release
   * - ``CORE_RESET`` over SPI
     - resets the core for a few cycles and raises ``hl_busy`` at once;
       configuration, ``IRQ_ENABLE``, ``IRQ_STATUS``, BIST results and the SPI
       logic are kept
     - initialization
   * - ``BIST_START`` over SPI
     - holds the core in the same reset while BIST runs (23,051 cycles,
       271.2 us)
     - initialization
   * - ``spi_cs_n`` high
     - resets only the SPI shift register and bit counter
     - nothing

``hl_busy`` has no defined value after power-up until ``rst_n`` has been low.
While ``rst_n`` is low it is high. You may first rely on it once the upstream
sees it fall after initialization, through its synchronizer, and from the first
hit on you sample it once per frame as in the table above. A ``CORE_RESET``
raises it out of frame, so the upstream must finish a hit in progress, wait
for it to fall and start a new frame.

SPI access
----------

The SPI slave uses mode 0 with 32-bit frames: a write bit, a 7-bit address,
8 turnaround bits and 16 data bits, most significant bit first. The frame
format, the timing of ``spi_cs_n`` and the register map are given in the Hit
clusterer interface, sections SPI and Registers, and the interrupt sources in
section Interrupt. Reading ``ID`` (address 0x00) gives 0x4843 and is a good
first test of the board once ``hl_clk`` runs. ``REVISION`` (address 0x0F) gives the layout's
revision, with the major revision in bits 15:8 and the minor revision in
bits 7:0. Read it to tell which layout a part carries: 0x0101 for release 1.1,
0x0102 for release 1.2, 0x0200 for release 2.0 and 0x0201 for release 2.1.

Parts of release 1.1 and 1.2 differ in one register. On release 1.2
``CLUSTER_COUNT`` (0x0C) saturates at 0xFFFF like the other four counters, so
0xFFFF means at least 65,535 clusters since the last clear. On release 1.1 it
wraps, so after 65,536 clusters between two reads it shows a small number.
Firmware that serves both should read ``REVISION`` first, and on 0x0101 read
``CLUSTER_COUNT`` often enough that fewer than 65,536 clusters pass between
reads. A write still clears the counter on both, and a cluster sent in the
cycle of the clearing write still counts. Release 1.2 is release 1.1's base
layers with new metal (Metal1 to Metal4 and Via1 to Via3), so the two share
the die, the pads, the pinout and the timing budgets.

Release 2.0 is a new layout with the same pinout, pad order and timing
budgets on a larger die (3,303.84 um square). Its ``CLUSTER_COUNT``
saturates as on release 1.2. It differs from both at the pins where the
specification is now met: the first hit after a FLUSH is never late against
the clusters that the flush closes, clusters that close in different cycles
leave in that order, a lower ``IDLE_LIMIT`` closes idle clusters at once,
and hot pixels and merges run at 2 cycles per hit. Firmware that reads
``REVISION`` 0x0200 can rely on these.

Release 2.1 has the same pinout, pad order and timing budgets, on a die of
3,307.50 um square. It differs from release 2.0 in the table controller: a
cluster never leaves before one that closed in an earlier cycle, also while
``cl_ready`` pauses, and hits that join clusters whose table entries have left
the controller's cache keep 2 cycles per hit, as long as the labels in use
stay below ``N_CLUSTERS`` - 10. Firmware that reads ``REVISION`` 0x0201 can
rely on these.

``spi_miso`` is 0 outside the data phase of a read and whenever ``test_mode``
is high. Reads and writes need ``hl_clk`` running, because the registers sit
in the ``clk`` domain. With ``hl_clk`` stopped a read returns 0 after a reset,
or else the value of the last read made while it ran, and a write waits until
``hl_clk`` starts. The read value is taken three ``hl_clk`` cycles after the
address byte and shifted out eight ``spi_sclk`` periods later, so with
``spi_sclk`` at 10 MHz ``hl_clk`` must run at 5 MHz or more. When a write
takes effect is given in the Hit clusterer interface, section SPI.

Memory BIST
-----------

BIST runs March C- on all eleven SRAMs at once and reports one fail bit per
macro. You start it and read its result over SPI. The frames below are written
as the 32 bits shifted in on ``spi_mosi``:

.. list-table::
   :header-rows: 1

   * - Step
     - Frame
     - Action
   * - 1
     - 0x85000001
     - optional: write ``IRQ_ENABLE`` with ``BIST_DONE`` enabled, so that
       ``irq`` rises at the end
   * - 2
     - 0x81000004
     - write ``CONTROL`` with ``BIST_START``
   * - 3
     - 0x07000000
     - read ``STATUS`` until bit 3 (BIST done) is set, or wait for ``irq``;
       bit 4 is set if every macro passed
   * - 4
     - 0x08000000
     - read ``BIST_FAIL``, which has one bit per macro in the order of the
       Registers section, 0 for a pass
   * - 5
     - 0x86000001
     - clear ``BIST_DONE`` in ``IRQ_STATUS``

BIST takes 23,051 ``hl_clk`` cycles (271.2 us at 85 MHz), and the usual
initialization follows, so ``hl_busy`` falls about 295 us after the start.
Traffic on the hit link is discarded for that time. While BIST runs,
``CORE_RESET``, ``FLUSH`` and a second ``BIST_START`` are ignored, and writes
of the configuration and interrupt registers still take effect.

Scan test
---------

The chip has full scan in eight chains, shifted on ``hl_clk`` at up to 20 MHz.
In test mode the SPI flops also run on ``hl_clk``, the reset synchronizers are
bypassed so that ``rst_n`` drives every reset pin directly, and ``spi_miso``
is held low. The SRAMs are not in the chains, since BIST covers them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``
     - 1
     - 1
   * - ``hl_clk``
     - at most 20 MHz
     - at most 20 MHz

Chain ``i`` enters at ``hl_data[i]`` and leaves at ``cl_data[i]``. On the
release 2.1 (commit e369100) the chains hold 6,576 flops, and ``make
scan-shift`` shifted a pattern through each of them on the final netlist:

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Length (release 2.1)
   * - 0 to 7
     - ``hl_data[0]`` to ``hl_data[7]``
     - ``cl_data[0]`` to ``cl_data[7]``
     - 822 flops each

The flow writes the order of every chain to ``scan_chains.tsv`` beside its
databases, position 0 being the flop next to the scan input. A full load
takes 822 shifts (41.1 us at 20 MHz). In shift mode the tester's inputs may
settle up to 20 ns after the rising edge of ``hl_clk`` and must not change
before 1.0 ns after it. The scan outputs are timed against ``cl_clk`` and are
stable for the last 20 ns before each rising edge, which is where you strobe
them.

Metal-only fixes
----------------

A fix after tapeout keeps the base layers of release 1.1, that is every mask
up to and including the cells' own Metal1, and changes only the routing layers
Metal1 to Metal5 and their vias. Two provisions in the base layers make such
a fix possible.

* Spare cells stand in groups over the whole standard-cell area, named
  ``spare_GROUP_TYPE_INDEX``. Each group holds a scan flop with reset
  (``sg13g2_sdfrbp_1``), two ``nand2``, two ``nor2``, two ``inv_2``, a
  ``mux2``, an ``xor2``, an ``a21oi``, an ``o21ai``, a ``buf_4``, a tie-high
  and four tie-lows that hold every input. No point of the standard-cell area
  lies more than 200 um from a group, and more groups stand over the cluster
  table and the lookup. The spare flops are on no clock tree and no scan
  chain, so a fix that uses one must also route a clock to it.
* Each ``REVISION`` bit comes from a tie-high and a tie-low that abut,
  ``u_core.u_spi.u_revision.g_bit[i].u_high`` and ``.u_low``. Only one of
  them drives the bit. A fix steps the minor field by moving bits' wires to
  the other cell of their pair, so that the new layout reads a new value.

You make a fix as follows:

#. Rebuild the release's final database and sealed GDS with ``make
   eco-base``. It clones the repository into ``build/eco_base``, checks out
   the release's commit, runs the flow there at the release's thread count
   and then stops unless the sealed GDS matches the release's digest.
   ``ECO_RELEASE`` names the release (``1.1`` by default).
#. Change the RTL and the testbench in a branch of the release, and write
   the change as a Tcl script of the commands in ``flow/metal_eco_procs.tcl``
   (``eco_connect``, ``eco_disconnect``, ``eco_move_net``,
   ``eco_take_spare``, ``eco_flip_revision``, ``eco_expect_revision``).
   ``tests/cases/revision_minor_step_eco.tcl`` is an example.
#. Run ``make metal-eco ECO_CHANGE=SCRIPT ECO_NAME=VARIANT``. The stage
   stops on any cell that the change adds, removes, resizes or moves,
   reroutes only the nets whose pins changed, global routes them up to
   ``ECO_TOP_LAYER`` (Metal3), stops on an antenna violation
   (a metal-only fix can't add a diode), and ends with the final report, the
   sealed GDS with fill and a comparison of its layers with the release's.
#. Judge the fix with ``signoff run signoff/hitclust_eco.toml -D
   results=build/flow/results/ihp-sg13g2/hitclust/VARIANT``. Its
   ``[frozen]`` check holds every cell's master and place, the ports, pins,
   outline and clock tree, and the layers above Metal5, against the release.

The fix's sealed GDS keeps the release's seal ring and fill, and only the fill
near the change is made again, so that the fill masks of untouched layers stay
the release's. ``scripts/eco_fill.py`` compares the fix's unsealed GDS with the
release's and counts each via on the layers it contains. On a metal layer with
a change, it drops the release's fill in the windows around the changed shapes
and fills them again by the rules and settings of ``scripts/gds_finish.py``,
with the fix's critical-wire lists. A window is made of whole tiles of the
layer's fill grid, tied to the die corner, that the changed shapes reach when
grown by the widest fill keep-out of the layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Tile
     - Growth
   * - Metal1, Metal2
     - 59.8 um
     - 3.0 um
   * - Metal3, Metal4
     - 52.0 um
     - 3.0 um
   * - Metal5
     - 65.0 um
     - 3.0 um
   * - TopMetal1, TopMetal2
     - 11.5 um
     - 3.5 um
   * - Activ, GatPoly
     - 50.0 x 58.0 um
     - 1.5 um

The new fill keeps from the fill around a window as the layer's first squares
keep from the later ones. The script prints each layer's changed shapes, fill
shapes dropped and added, and windows, and it stops if kept fill lies within a
fill clearance of a changed shape. Note that release fill away from the change
is not moved for a net that became critical without being rerouted, and the
script warns of any fill in the fix's critical keep-out.

The router reads the clock roots' released wires against their
double-spacing rule and finds about a hundred Metal1 spacing markers to the
rails, which the kit's own spacing passes. With the rule in place it reroutes
those untouched clock nets on every fix. The stage therefore lifts the
non-default rules for the route and sets them again after it. The router then
writes those nets' wires again with the same shapes, which ``[frozen]`` sees
as new wires on their layers. The stage prints its figures as the frozen
check counts them: a tie cell whose output is connected joins the netlist
(``cells_added``) and one whose output is left open leaves it
(``cells_removed``), although every cell keeps its place in the layout.

Release 1.2 is made this way by ``make release-1-2-fix``, which synthesises
the RTL for equivalence and runs the stage with ``flow/eco_release_1_2.tcl``,
then ``make release-1-2-signoff`` with ``signoff/hitclust_eco_1_2.toml`` and
``make release-1-2-own`` for the own checks on the fix.

``make eco-rehearsal`` runs these steps for a minor revision step, 0x0101 to
0x0102, on a clone of the release, and ``make eco-rehearsal-bad`` shows the
stage and ``[frozen]`` rejecting a fix that adds a cell.

The releases are listed in ``flow/releases.tsv``, one line each with the
full commit hash, the thread count that the release was built with and the
file of its sealed GDS digest. Git tags are not used, because clones of the
repository don't carry them. The rebuild is given the thread count as both
``THREADS`` and the flow's ``NUM_CORES``, since the flow repeats its layout
only at the same count.

The digest of release 1.1, ``runs/release_1_1_gds_digest.tsv``, was taken
from the release build's own sealed GDS. It holds the top cell name, the die
box and, for every layer, the flat shape count and a sum of hashes of the
shapes in the top cell's coordinates. The sum does not depend on time
stamps, cell order or shape order, and one moved, added or removed shape
always changes it. ``scripts/gds_digest.py`` computes the sums cell by cell
rather than on the flat layout, so the 448 million flat shapes of release
1.1 take about 20 s. To compare a GDS with the digest, run:

.. code-block:: sh

   $PYTHON_EXE scripts/gds_digest.py GDS --check runs/release_1_1_gds_digest.tsv

The check prints a FAIL line for every layer that differs and exits with
status 1, or prints a PASS line. A GDS, digest or layer table that can't be
read gives status 2. ``make eco-base-digest-bad`` removes one Metal3 fill
shape and moves one Metal2 wire by 5 nm in a copy of the sealed GDS, and
passes only when the check fails on exactly those two layers. Set
``ECO_BASE_RESULTS`` to run it on another build's results.

Hand-off views
--------------

You build the views with ``make views`` into ``build/views``, after ``make
signoff``: the step first checks that the final database and the sealed GDS
are the ones that the sign-off run judged, then writes each view and reads it
back in a fresh tool session. None of them is committed, since each is
rebuilt from the final database; the pad table (doc/pad_list.rst) and the
grid report (runs/grid.rst) are committed with the commands that made them.
On release 2.1 (commit e369100) every view was built and read back:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Read-back on release 2.1
   * - GDS with seal ring and fill
     - ``hitclust_top.gds``
     - KLayout: 579 cells, die 3,307.50 um square as in the DEF, 24 seal
       ring shapes, fill on Metal1 to Metal5
   * - Verilog netlist, without and with supply pins
     - ``hitclust_top.v``, ``hitclust_top_pg.v``
     - OpenSTA: 67,254 instances, 72,102 nets, 66 ports
   * - LEF abstract
     - ``hitclust_top.lef``
     - OpenROAD: class BLOCK, 70 pins on 86 TopMetal2 bond pad shapes,
       16,577 obstruction shapes
   * - DEF
     - ``hitclust_top.def``
     - OpenROAD: 291,347 components, 72,036 nets, 70 special nets
   * - Liberty timing models, func mode
     - ``hitclust_top_slow_1p08V_125C.lib``, ``..._typ_1p20V_25C.lib``,
       ``..._fast_1p32V_m40C.lib``
     - OpenSTA: one cell, 70 pins, 97 arc sets each; every clock-to-output
       delay falls from slow to typical to fast
   * - SPEF at each corner
     - ``hitclust_top_CORNER.spef``
     - timed with the netlist and SDC by OpenSTA: worst func setup slack
       0.2514 ns slow, 2.7424 ns typical, 3.1579 ns fast, equal to the
       sign-off figures
   * - SDC of each mode
     - ``hitclust_top_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - OpenSTA: every one of the 66 ports constrained in each mode
   * - Pad list
     - ``hitclust_top_pads.csv``
     - checked against the pad plan as it is written

``make views-bad`` shows the read-back rejecting broken views.

Open items
----------

The README lists what is open, with the sign-off state of each layout.
These items concern the board:

* The sign-off runs of release 2.0 and release 2.1 stay
  open on the routing check, which counts the TopMetal2 bond pads against
  the top signal layer.
* Fill is timed as grounded metal; sign-off's own extraction does not see
  the fill.
* Scan capture and ATPG patterns are not part of the project. Only the shift
  through the eight chains is simulated on the routed netlist.
