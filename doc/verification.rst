Netlist verification
====================

Two simulations of the project's own check the hit clusterer's netlist where
the sign-off does not. The scan shift check shows that every scan chain of the
stitched netlist shifts from its ``hl_data`` pad to its ``cl_data`` pad with the
length that the chain list gives. The reset check shows that no control output
is unknown once ``rst_n`` has acted, with the kit's four-state cell models. Both
run from the project root, print their progress and end with ``PASS`` or
``FAIL`` and the reason. Their build products go to ``build/sim/``.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``make scan-shift``
     - shift through the eight chains of the final netlist
     - about 80 s (Verilator build, 2 threads)
   * - ``make scan-shift-bad``
     - the same on a copy from ``tests/cases/scan_bad_swap.py``, in which the
       SCD nets of a flop a quarter into chain 2 and one three quarters into
       chain 5 are swapped; succeeds only when the check fails on both chains
     - about 80 s
   * - ``make reset-x``
     - reset the final netlist in Icarus Verilog
     - about 45 s
   * - ``make reset-x-bad``
     - the same on a copy from ``tests/cases/reset_x_bad_float.py``, in which
       the D pin of the flop behind ``cl_valid`` is left floating; succeeds
       only when ``cl_valid`` is reported unknown
     - about 40 s
   * - ``make reset-x-rtl``
     - reset the RTL of ``design.json``
     - about 10 s

The netlist defaults to ``6_final.v`` in the flow's results folder. To check
another one, set ``SCAN_NETLIST`` and ``SCAN_CHAINS`` or ``RESET_NETLIST``, for
example the placed netlist:

.. code-block:: sh

   make scan-shift SCAN_NETLIST=build/flow/results/ihp-sg13g2/hitclust/base/3_place.v
   make reset-x RESET_NETLIST=build/flow/results/ihp-sg13g2/hitclust/base/3_place.v

The scripts can also be called directly. ``python3 scripts/scan_shift.py
--help`` and ``python3 scripts/reset_x.py --help`` list their options. Both
exit with 1 when the check fails and with 2 when it could not run (a missing
tool, file or model, an unparsed line, a crash or a time-out), which is never
a pass.

Scan shift
----------

The check first reads the chain list ``scan_chains.tsv`` that the flow writes
beside its databases. Its header must be ``chain``, ``position``,
``instance``, every chain from 0 to 7 must have consecutive positions from 0,
and the list must name every ``sg13g2_sdf*`` instance of the netlist exactly
once and nothing else.

The check then evaluates the netlist's logic with ``test_mode``, ``scan_en``
and ``rst_n`` at 1 and every flop output unknown, using the functions of the
kit's Liberty cells. Every scan flop must see its ``RESET_B`` (and ``SET_B``)
at 1 and its ``SCE`` at 1. A reset pin that depends on a flop's state can
clear part of a chain in the middle of a shift, and the check lists every such
flop by name.

The netlist is then built with Verilator. The standard cells and pads are
modelled from the kit's typical Liberty files by Yosys ``read_liberty``. The
clock gate ``sg13g2_slgcp_1`` has no function in Liberty, so its model is
``tests/scan/sg13g2_slgcp_1.v``, a latch that is open while ``CLK`` is low and
holds ``GATE`` or ``SCE``. The SRAM macros are port stubs from their Liberty
files, because shift never reads them. Bond pads, I/O fillers, corners and
other cells without a function become empty modules, and any other cell
without a model stops the check.

The testbench ``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at
1 and ``rst_n`` high, runs ``hl_clk`` at the shift period of 50 ns, and drives
a pseudo-random byte (seed 1) on ``hl_data[7:0]`` in every cycle. Inputs change
5 ns after the rising edge, and ``cl_data[7:0]`` is read 5 ns before the next
one. The run lasts 256 cycles longer than the longest chain, so every chain is
compared on at least 255 bits.

Chain ``i`` passes when ``cl_data[i]`` repeats ``hl_data[i]`` exactly ``L``
cycles later, where ``L`` is its length in the chain list. The one exception
is a flop on the falling edge of ``hl_clk`` (the ``spi_miso`` flop, behind the
test clock mux and an inverter). It takes its bit half a cycle after the
rising-edge flop or scan input before it, so each such flop shortens the
chain's latency by one cycle. The check finds these flops by tracing each
flop's clock back to ``hl_clk`` and prints the latency it expects. When a chain fails, the check names the scan input and
the delay that the output follows instead, if any, which points to a swapped
or broken link.

Reset with unknowns
-------------------

The testbench ``tb/reset_x_tb.v`` runs in Icarus Verilog with the kit's own
Verilog models of the standard cells, pads and SRAMs, so every flop starts
unknown. All inputs are driven to known values.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``hl_data``, ``hl_valid``, ``spi_mosi``, ``test_mode``, ``scan_en``
     - 0
   * - ``cl_ready``, ``spi_cs_n``
     - 1, with ``spi_cs_n`` low only during the register reads
   * - ``hl_clk``
     - 11.764 ns
   * - ``spi_sclk``
     - 100 ns during reset, then idle low outside the register reads

``rst_n`` is low for the first 24 cycles of ``hl_clk`` and is then released.
The run continues for 3,000 cycles, which covers the initialization after
reset (``hl_busy`` falls 2,050 cycles after the release), and then reads the
``ID`` and ``STATUS`` registers over SPI. It then sends three hits, two of them
on neighbouring pixels, and writes ``FLUSH``, so that two clusters (five
words) leave on the cluster link. The outputs below are sampled at every
falling edge of ``hl_clk`` from the fourth cycle of reset on, and ``spi_miso``
also at every rising edge of ``spi_sclk``.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``hl_busy``, ``cl_valid``, ``cl_clk``, ``irq``
     - always
   * - ``spi_miso``
     - while ``spi_cs_n`` is low
   * - ``cl_data``
     - while ``cl_valid`` is high

The check fails when any sample is X or Z, and prints each such output by name
with the time of its first unknown sample. It also fails when no word leaves on
the cluster link, because ``cl_data`` would then go unchecked.

Note that the kit's flop models have no delay from clock to ``Q``. With a clock
tree of zero-delay buffers, a flop late in the tree could then take the new
value of a flop early in the tree in the same edge. To avoid this, the script
writes a copy of the kit's cell models to its build folder in which ``Q`` and
``Q_N`` of every flip-flop model have a delay of 0.1 ns (option
``--q-delay``). The kit files themselves are not changed, and latches and the
clock gate keep their zero delay.

For ``reset-x-rtl``, Yosys reads the RTL with ``read_slang``, keeps the kit
cells and macros as black boxes, runs ``proc`` and writes plain Verilog, which
is simulated with the same testbench and kit models. Icarus Verilog cannot read
the SystemVerilog sources directly.

RTL assertions
--------------

The RTL holds six concurrent assertions: ``a_map_write_latency``,
``a_label_in_flight`` and ``a_late_cleared`` (no hit in EX while a hit in FD
is classified again) in ``map_lookup``, ``a_close_write`` (closes fall in
write cycles only, which the close batches rely on) in ``cluster_table``, and
``a_head_op`` and ``a_new_entry`` (a new root is never already cached) in
``table_ctrl``. ``a_head_op`` holds the four registers that keep the queue's
first entries to those entries. The sign-off
bench's Verilator command line names neither ``--assert`` nor ``--no-assert``.
Verilator 5.046 compiles concurrent assertions unless ``--no-assert`` is
given, and the sign-off bench's generated model does hold the assertion
messages, but that bench reads no assertion message itself. ``make
bench-assert`` builds the same testbench with ``--assert`` named and runs
every test that ``design.json`` lists for the bench. Both ``make ci`` and ``make signoff`` run it together with its bad
inputs.

The build takes the sign-off bench's top, sources, defines and Verilator
options, and goes to ``build/bench_assert/run/``. The SRAM macros are simulated
with the kit's Verilog models, as in the reset check. The pads and the clock
mux are modelled from the kit's Liberty files and the clock gate by
``tests/scan/sg13g2_slgcp_1.v``, as in the scan shift check. Every test runs
with ``+verilator+seed+1`` and the ``hl_clk`` period of ``design.json``, within
the bench's limit of 40 s. A test fails on any assertion message or
``%Error``, a non-zero exit, a time-out or a missing ``BENCH PASS`` line. The
script ``scripts/bench_assert.py`` prints one line per test and exits with 1
when a test fails and with 2 when it could not run.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``make bench-assert``
     - build with ``--assert`` and run the twelve tests
     - about 6 min (Verilator build, 4 threads), each test under 2 s
   * - ``make bench-assert-bad``
     - the same on each of five broken RTL copies, patched at build time;
       succeeds only when the planted assertion stops at least one test of
       each copy
     - about 30 min

The results below come from the runs of c6d566b and e369100, whose RTL and
bench are those of release 2.1; both runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Patch in ``tests/cases/``
     - Planted bug
     - Result
   * - ``assert_bad_head_op.patch``
     - ``table_ctrl`` keeps the popped entries in the queue's first-entry
       registers instead of moving them up
     - ``a_head_op`` stops 11 of 12 tests
   * - ``assert_bad_map_write.patch``
     - ``map_lookup`` has an extra register in front of the WR stage and
       writes the map in the read phase, one cycle late
     - ``a_map_write_latency`` stops 12 of 12 tests
   * - ``assert_bad_late_cleared.patch``
     - ``map_lookup`` clears the late class of the hit in EX instead of the
       hit in FD
     - ``a_late_cleared`` stops 12 of 12 tests
   * - ``assert_bad_close_write.patch``
     - ``cluster_table`` closes for a FLUSH outside a write cycle
     - ``a_close_write`` stops 7 of 12 tests
   * - ``assert_bad_new_entry.patch``
     - ``table_ctrl`` keeps a cached root's way after its header, so its
       label comes back as a new root still cached
     - ``a_new_entry`` stops 10 of 12 tests

A patch that no longer applies, a failed build or a run that only fails in
other ways is never counted as a rejection. Note that a bypassed hit that is
read without waiting reaches WR at cycle 7, while the assertion allows
cycle 8. A write that is one cycle late is therefore flagged only for a hit
that also waited a cycle in RD, which does not happen in ``spi`` before its
scoreboard fails.

BIST fault runs
---------------

The ``bist`` run of the sign-off bench checks that BIST finds a faulty macro
and that the chip works normally afterwards. Every macro is simulated with the
fault-capable model ``tests/cases/sram_fault_model.sv``, which the
``[[macro]]`` entries of ``signoff/hitclust.toml`` name, so the bench, coverage,
mutation and gate-level runs all use it. With no fault planted the model
behaves as the kit's functional models, with the same read latency, the output
register held between reads, the pin mux of ``A_BIST_EN`` and ``B_BIST_EN`` and
the bit masks.

The testbench plants a fault through the package ``sram_fault``
(``tests/cases/sram_fault.svh``), which names a macro instance, a port, a bit of
the read data and the stuck value. Each model takes the setting when its BIST
enable rises and looks for the instance name in its own hierarchical name,
which reads the same on the RTL and on a flat netlist. While the BIST enable is
high, the named bit of that port's ``DOUT`` carries the stuck value. The array
itself is not changed, so the fault is gone once BIST ends. The model counts
the BIST reads whose stored bit differs from the stuck value, and a fault run
in which no read meets the fault fails.

The run first does the BIST in mid-traffic with the register checks during
BIST. Ten fault runs follow, then a BIST without a fault, which must pass
again and read ``BIST_FAIL`` as 0 while it runs, and then the case. Each fault
run waits for the end of initialization, plants its fault, writes
``BIST_START`` and checks the following:

* the ``BIST_DONE`` interrupt comes 23,051 to 23,059 cycles after the write,
  as for a BIST without a fault,
* ``STATUS`` shows BIST done and not passed,
* ``BIST_FAIL`` holds the bit of the faulty macro and no other,
* ``IRQ_STATUS`` holds ``BIST_DONE`` alone.

It then clears ``BIST_DONE``, runs the ``bist`` case and compares the clusters
with the reference model, with ``STATUS`` read as running and BIST done. The run
prints one line per fault with ``BIST_FAIL`` and the number of reads that met
the fault.

BIST writes port A of a two-port macro and reads port B in its first pass, and
does the reverse in its second pass, so a fault on port B is found in the
first pass and one on port A in the second.

.. list-table::
   :header-rows: 1

   * - Fault
     - Macro
     - Port
     - Lane
     - Expected ``BIST_FAIL``
   * - bit 5 stuck at 1
     - ``u_fifo_lo`` (2P 256x32)
     - B
     - 0
     - 0x0001
   * - bit 14 stuck at 0
     - ``u_fifo_lo``
     - A
     - 1
     - 0x0001
   * - bit 21 stuck at 0
     - ``u_fifo_lo``
     - B
     - 2
     - 0x0001
   * - bit 30 stuck at 1
     - ``u_fifo_lo``
     - A
     - 3
     - 0x0001
   * - bit 3 stuck at 0
     - ``u_fifo_hi`` (2P 256x16)
     - B
     - 0
     - 0x0002
   * - bit 12 stuck at 1
     - ``u_fifo_hi``
     - A
     - 1
     - 0x0002
   * - bit 45 stuck at 1
     - ``u_map_bank2`` (1P 2048x64)
     - A
     - 5
     - 0x0010
   * - bit 60 stuck at 0
     - ``u_ctab`` (1P 64x64)
     - A
     - 7
     - 0x0040
   * - bit 17 stuck at 1
     - ``u_rec_lo`` (1P 1024x32)
     - A
     - 2
     - 0x0080
   * - bit 9 stuck at 0
     - ``u_free`` (1P 1024x16)
     - A
     - 1
     - 0x0400

The model also stops the run with ``$error`` when both ports of a two-port
macro write one address in the same cycle. The kit's datasheet for the
two-port macros (Introduction) states that the ports have no conflict
handling, so the word written is undefined.

Before the fault runs, the bench checks that each of the eleven macros has
exactly one fault-capable model, so a build with the kit's SRAM models fails
the ``bist`` run at this check. ``make bench-assert`` takes the models that
the ``[[macro]]`` entries name, as sign-off does.

The ``REVISION`` register is read in three runs. The ``spi`` run reads it at
reset, after writes of its inverse and of zeros, after the writes to the
unused addresses (which now start at 0x10) and after each ``rst_n``. The
``resets`` run reads it after ``rst_n`` and after each ``CORE_RESET``, and the
``bist`` run during and after BIST. The expected value is 0x0201, held in the
localparam ``REVISION`` of the testbench, so a metal-only change of the minor
field changes one line there.

The fault checking was seen to fail once on a bad input. With the fault
planted on the next macro in ``BIST_FAIL`` order instead of the one that the
run expects, the first fault run ends with
``BENCH FAIL BIST_FAIL reads 0002 after BIST with u_fifo_lo port B bit 5
(lane 0) stuck at 1, expected 0001``.

Counter saturation run
----------------------

From release 1.2, ``CLUSTER_COUNT`` saturates at 0xFFFF like the other
counters, where up to release 1.1 it wrapped. The last phases of the ``spi``
run check this with hits that the testbench makes itself, since sign-off takes
at most twelve runs. After a chip reset they send 65,534 single-pixel hits at
full rate. Their pixels lie three apart in both directions, so no two hits touch,
and their time stamps step by 32 ticks, so that every cluster ages within four
hits and holds one member. The run then flushes and drains the chip and
performs the checks below in order.

.. list-table::
   :header-rows: 1

   * - Clusters received
     - Step
     - Expected ``CLUSTER_COUNT``
   * - 65,534
     - after the first flush
     - 0xFFFE
   * - 65,535
     - after one more cluster
     - 0xFFFF
   * - 65,540
     - after five more clusters
     - 0xFFFF
   * - 0
     - after a write of ``CLUSTER_COUNT``
     - 0
   * - 3
     - after three more clusters
     - 3

Each flush and drain must bring exactly as many clusters of one member as
hits were sent, and every hit must come out once. The hits take 131,068 cycles
(2.000 cycles per hit). On the RTL it takes
1.1 to 1.4 s of CPU time. At the 40,000 cycles per second of the gate-level
simulation, each start takes about 3.4 s, within the 40 s per test of
``design.json``.

A cluster sent in the same cycle as the clearing write is counted, but the run
does not check it. The cycle in which an SPI write reaches the core is known
only to within a few cycles at the pins, so the count after such a write would
not be exact.

The ``[[fault]]`` entry in ``signoff/hitclust.toml`` plants
``tests/cases/cluster_count_wraps.patch``, which lets ``CLUSTER_COUNT`` wrap at
0xFFFF again while the other counters still saturate. Sign-off's faults check
passes only when a run of the bench fails with it. Run it with:

.. code-block:: sh

   signoff run signoff/hitclust.toml --only lock,design,bench,faults -j 4 --out FOLDER

With the patch, only the ``spi`` run fails, and it ends with
``BENCH FAIL CLUSTER_COUNT after 65540 clusters reads 0004, expected ffff
(saturation, cycle 271387)``.

Phases after the cases
----------------------

Five runs go on after their case with phases whose hits the testbench makes
itself, so they read no case files. The traffic obeys ``hl_busy`` and keeps
``cl_ready`` high unless the table says otherwise. Each phase prints its
progress and its figures, prints every check that fails and then ends the run
with ``BENCH FAIL``, which names the first failed check and its phase.

.. list-table::
   :header-rows: 1

   * - Run and phase
     - Stimulus
     - Passes when
     - Cycles
   * - ``time_bands``, late hits after a FLUSH
     - ``WINDOW`` 4095, ``IDLE_LIMIT`` 0. With ``LATE_BAND`` 256, twenty
       single hits at full rate with stamps 5917 to 5936, in the next frame a
       hit P at 5926, and a hit at 5930 after the drain. With ``LATE_BAND``
       8191, a hit at 5000 and 30 single hits one tick further back each. The
       32nd rising ``spi_sclk`` edge of a FLUSH falls 3, 4 or 5 cycles ahead
       of the second beat of P (or of the hit at 4979), and a second FLUSH
       closes the rest.
     - the clusters and ``LATE_COUNT`` and ``LATE_HIT`` match the
       classification in which no cluster is open for the first hit after the
       first FLUSH
     - 16,500
   * - ``resets``, IDLE_LIMIT lowered below the idle count
     - ``WINDOW`` 4095, ``IDLE_LIMIT`` 4000, one hit, 1,500 quiet cycles, then
       a write of ``IDLE_LIMIT`` 1000, and once more with 1. A FLUSH on the
       same traffic is timed for comparison.
     - the cluster leaves within 40 cycles of the last SPI edge of the write
       (the FLUSH takes 14)
     - 8,500
   * - ``ready_pause``, close order after FLUSH and after idle closes
     - ``WINDOW`` 30 and 600 hits on random pixels to scatter the free labels.
       Then ``WINDOW`` 0 and 30 rounds of 5 to 35 single hits at one stamp,
       ``cl_ready`` low, a FLUSH (or 140 quiet cycles with ``IDLE_LIMIT`` 60),
       eight single hits one tick apart, each ageing the one before, 100
       cycles and ``cl_ready`` high until the link is quiet
     - clusters leave in the order in which they close
     - 45,000
   * - ``ready_pause``, close order of aged clusters
     - ``WINDOW`` 0, ``IDLE_LIMIT`` 0, eight rounds, each after a chip reset:
       500 single hits one tick apart on (3(i mod 80), 3(i div 80)), so each
       hit ages the cluster of the hit before, with ``cl_ready`` low in one
       cycle in ten at random (a fixed seed per round) until 499 clusters are
       out, then a FLUSH
     - no cluster leaves before the cluster of the hit before it, and every
       cluster exact
     - 34,000
   * - ``noisy_pixel``, hot pixels at full rate
     - ``WINDOW`` 0, 1,000 hits one tick apart on (77,88), then alternating
       between (77,88) and (78,88), then between (40,60) and (42,60), so each
       hit ages the cluster of the hit before
     - 2,000 cycles from the first beat to the last with ``hl_busy`` low, and
       every cluster exact
     - 9,000
   * - ``noisy_pixel``, tracks side by side
     - 4,000 hits on T tracks at columns 4 + 12k, for T = 5, 6, 8, 12, 16,
       18 and 20, sent to the tracks in turn one tick apart, each one row
       below its track's last hit. Every 25 hits a track starts a new
       cluster 28 rows on and the old one ages out. ``WINDOW`` is 2T + 10,
       so with T above 5 every join finds its root outside the table cache.
     - 8,000 cycles with ``hl_busy`` low and every cluster exact. At T = 20
       all 40 clusters are open for the 2T + 12 hits after each boundary
       (every 500 hits, where the tracks start new clusters), while the
       specification keeps the full rate only below 38 labels in use
       (``N_CLUSTERS`` - 10, Sizes and margins). There the
       old clusters keep their labels until they are streamed and erased, so
       ``hl_busy`` may be high only from 4 hits before to 81 hits after each
       boundary, and every other hit must follow the one before by two
       cycles.
     - 70,000
   * - ``forwarding``, merges at full rate
     - ``WINDOW`` 6, groups 4 ticks apart on places 6 pixels apart:
       (x-1,y-1), (x+1,y+1), then (x,y), which merges the two, 1,200 hits.
       Then the same with three lone hits after each group, and merges of
       four (the four diagonal neighbours of a pixel, then the pixel).
     - 2 cycles per hit with ``hl_busy`` low for every kind of merge, and
       every cluster exact. The merges of four also print the peak of
       ``OPEN_LABELS``.
     - 10,000

The cycles are those of a chip that meets the rates. The phases add about
200,000 cycles to the bench.

Where a FLUSH lands
~~~~~~~~~~~~~~~~~~~

A write takes effect a few cycles after its last SPI edge (Hit clusterer
interface, SPI), so the testbench does not fix the hit at which the FLUSH
splits the stream. It takes the split from the clusters that leave with the
first FLUSH. These must be the first hits of the stream, and they must include
every hit whose second beat came before the last SPI edge and no hit whose
second beat came 16 or more cycles after it. The testbench then classifies the
stream with that split as the specification does (Extended time and late
hits), with no cluster open for the first hit after the split, and compares
every header, ``LATE_COUNT`` and ``LATE_HIT``. Where the split falls one hit
ahead of P, P is rightly late against the last of the twenty, so the stream
that goes back in time is the one that shows the first hit after the split at
every offset.

Order of closing
~~~~~~~~~~~~~~~~

Clusters that close in one cycle (the group at the FLUSH or the idle close) may
leave in any order among themselves. Every other pair must leave in the order
in which it closed, the eight later hits among themselves too (Hit clusterer
specification, Clustering rules). The run counts the rounds in which a later
cluster left ahead of the group and, apart from these, the rounds in which the
later hits left out of their order.

The ``spi`` run checks the round-robin label order itself where the labels
are known. Clusters opened one by one on a drained chip take the labels from
0 up in hit order, since a new cluster takes the lowest free label. When 20
such clusters close at once, the first to leave must be the one with the
lowest label above the last root taken, and each next one the cluster with
the next label, with one wrap:

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - First to leave
   * - open labels and idle flush
     - 20 clusters that the idle timer closes, after the late hit phase has
       taken label 0 last
     - label 1
   * - round-robin start
     - ``WINDOW`` 4: label 0 ages out alone, a FLUSH closes labels 1 to 6,
       then 20 new clusters and a FLUSH
     - label 7

Mutants that survive
--------------------

The sign-off mutation check runs the testbench on mutants of the RTL. To run
it into a folder of your own, use:

.. code-block:: sh

   signoff run signoff/hitclust.toml --only lock,design,bench,mutants -j 4 --out FOLDER

The folder's ``mutants/mutants.csv`` lists every mutant with its verdict. In
the draw of release 2.1's RTL (the candidate's sign-off run at f30862b and
release 2.1's at e369100, with the same verdicts), the bench of release 2.1
catches 27 of 30 mutants over all modules and 18 of 20 in the control logic.
The round-robin start phase of the ``spi`` run was added after release 2.1 and
catches survivor 98 (first to leave: label 1 instead of 7). With it the same
draw gives 27 of 30 and 19 of 20 (sign-off mutation check at aedb2c4, whose
RTL is release 2.1's). Survivors 11 and 13 cannot be
seen at the ports (table below). Survivors 28 and 108 are weaknesses of the
bench: no run shows them, and no proof says that they change nothing.

.. list-table:: Survivors that the bench misses
   :header-rows: 1

   * - Mutant
     - Change
     - What is known
   * - 28
     - in ``table_ctrl``, one lower free way is ignored when the first free
       way is chosen
     - The spare way can then be two free ways at once, which a new entry
       fills with the same words. No run shows a difference at the ports.
   * - 108
     - skip-list entry 4 is filled only together with a lower free entry,
       as a copy of it, and is passed over when no lower entry is free
     - The copy is dropped with its root's release, so the list holds one
       entry more. A probe outside the bench with ``cl_ready`` held low took
       16 hits of a hot pixel (``WINDOW`` 0) before ``hl_busy`` stayed high,
       against 17 without the mutant, and kept every cluster exact. The
       specification does not derive that count, so no run checks it.

The skip twins of the ``label_reuse`` run fill all ten skip entries in every
bank, and each entry's twin erase, with the same bank, byte and root in
another word, comes ahead of its own. They catch the mutant that matches
entry 9 on bank and byte alone (mutant 3 of the release 2.0 draw).

.. list-table:: Survivors of the release 1.0 draw that extended runs caught in that draw
   :header-rows: 1

   * - Mutant
     - Change
     - Run and stimulus that catch it
   * - 99
     - ``ex_erased`` in ``map_lookup`` stuck at 0, so an erase written over
       a hit's own pixel in its MO cycle is missed and the hit makes a skip
       entry for a cluster whose erase is already done
     - ``clustered``: on a drained chip, the last erase of a row lands in the
       MO cycle of a hit on its pixel. The stale entry then drops the erase
       of the next cluster on that pixel, which has the same label, and a
       hit next to the pixel joins a far cluster that takes the label once
       more.
   * - 108
     - skip-list entry 4 is filled only when a lower entry is filled in the
       same cycle, so it duplicates entries, and an insertion that finds
       entries 0 to 3 and 5 to 7 in use is lost
     - ``label_reuse``: with ``cl_ready`` held low, eleven hits against
       ``hl_busy`` land on pixels of two closing clusters. The last one
       waits until the first cluster is released, loses its entry, and its
       pixel is erased under it.

The BIST fault runs caught two more survivors of the release 1.0 draw. Mutant
7 (in ``u_fifo_hi``, one byte compare of the BIST read data stuck at 0) leaves
``BIST_FAIL`` at 0 in a fault run on ``u_fifo_hi``. Mutant 93 (in
``u_fifo_lo``, the select of port B for BIST stuck at 1) lets port B write
with port A's address and data in the first pass, and the model stops the
first BIST on that collision.

The table below gives the reason for each mutant that no port shows.

.. list-table:: Mutants that no port shows
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 11
     - ``A_CLK`` of ``u_map_bank1`` inverted
     - Every input of the bank's functional port comes from flops on the
       rising edge of ``clk``, and the bank is read only in read cycles,
       never in two cycles in a row, with ``REN`` low in write cycles. On the
       falling edge it makes the same accesses in the same order half a
       cycle earlier, and the read word stays in the macro's output register
       until the capture flops take it at the end of MO. Only an ``rst_n``
       that falls in the second half of a write cycle differs, by one write
       that the initialization after the reset clears. The change is one of
       timing, which the timing sign-off judges.
   * - 13
     - ``CLK`` of the clock gate ``u_spi.u_read_gate`` inverted
     - ``read_hold`` loads at the falling edge in the middle of the cycle of
       the read strobe, instead of at its end. Its source is ``held_address``,
       stable for at least 750 ns around the strobe, and ``clk`` registers
       that change only on rising edges, so the value is the same. The
       ``sclk`` side takes ``read_hold`` 800 ns after the address byte, so
       ``spi_miso`` is unchanged.

What the checks do not cover
----------------------------

* Scan capture, ATPG patterns and fault coverage are not simulated. The shift
  check holds ``scan_en`` at 1 throughout.
* The shift simulation has no delays, so it shows connectivity and order, not
  shift timing. Hold and setup in shift mode belong to the timing sign-off.
* The SRAM macros are stubs in the shift check, so a chain through a macro
  would not be seen. The design has none.
* The flop models in the shift check come from Liberty functions, not from the
  kit's Verilog, and the clock gate is the project's own model.
* The reset check covers one reset from power-up with one set of input
  values, and neither ``CORE_RESET``, BIST nor a reset during a transfer. It
  does not compare the words it sees with the reference model, which is the
  bench's task.
* The RTL run simulates the RTL as Yosys elaborates it. Its ``?:`` muxes
  propagate unknowns where an ``if`` in the source would not, so it can be more
  pessimistic than a simulator that reads the SystemVerilog.
