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

The RTL holds three concurrent assertions: ``a_map_write_latency`` and
``a_label_in_flight`` in ``map_lookup``, and ``a_head_op`` in
``table_ctrl``, which holds the queue's head register to the queue's head
entry. The sign-off bench builds the testbench without Verilator's
``--assert``, so it does not evaluate them. They were evaluated once, for the
head register, by building the same testbench with ``--assert`` added to the
sign-off bench's own Verilator command line and running five of its tests
(``workload``, ``forwarding``, ``label_reuse``, ``resources`` and
``overflow``): every run ended with exit code 0 and no assertion message. A
copy of the RTL in which the head register always loads the queue's next
entry, also when the queue holds one entry and a push arrives, stopped the
``workload`` run at 24,887 ns with ``a_head_op`` failed. This run is not part
of ``make ci`` or ``make signoff``.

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
