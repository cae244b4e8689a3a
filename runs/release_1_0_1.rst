Release 1.0.1
=============

Release 1.0.1 is the commit that the README names, tagged ``v1.0.1``. It was
rebuilt from a fresh clone with an empty ``build/`` (the seventh full pass)
and judged by one complete sign-off run with ``--record``, a release run and
the view read-back. It adds no function to release 1.0. It times the SPI
inputs as a mode 0 master drives them, times the design with the sealed GDS's
metal fill, runs the RTL assertions in CI and sign-off, checks the tools
before a long run, and catches three more mutants.

What changed and why
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 614ca6b
     - ``spi_cs_n`` and ``spi_mosi`` timed 40 ns after the falling edge of
       ``spi_sclk``; two delay cells in front of the ``spi_miso`` register's
       frame reset (``flow/spi_reset_delay.tcl``)
     - a mode 0 master launches them on the falling edge, which leaves the
       chip 10 ns, not 60; the new budget left that register's removal check
       0.09 ns (slow) and 0.14 ns (fast) short on the release 1.0 layout
   * - 938613f
     - ``make tools``, run first by ``make signoff``, ``make views`` and
       ``make ci``; ``make tools-bad``
     - a run on a fresh machine stopped after four hours on a missing
       ``python3-matplotlib``
   * - 16cf670
     - the ``spi``, ``clustered`` and ``label_reuse`` runs extended
     - mutants 98, 99 and 108 survived release 1.0
   * - feb1d7c
     - ``make bench-assert`` and ``make bench-assert-bad`` in CI and sign-off
     - the RTL assertions were run once by hand only
   * - b7cba63
     - a third repair round after routing, sizing and pin swaps only
     - the second round ended 0.093 ns short on this pass
   * - 9125561, 3c3e8ae
     - ``make timing-fill`` and ``make timing-fill-bad`` in sign-off
     - sign-off extracts the database, which holds no fill
   * - 4e94a86, a5d632b
     - fill 1.5 um from the wires of nets below 0.4 ns of setup slack, and
       3.0 um from those below 0.2 ns
     - grounded fill took release 1.0's setup from +0.149 to -0.119 ns
   * - b413002
     - two delay cells behind the ``spi_mosi`` pad, as an ECO on the routed
       design (``flow/spi_hold_eco.tcl``)
     - with ``spi_mosi`` timed from the falling edge, no repair padded its
       path, and three SPI flops were 0.54 ns short of hold in shift mode
   * - 830bdd8
     - Metal5 strips in the 800 um windows that its squares leave under 26%
     - the wider keep-out left one window at 24.58% (M5Fil.h)

Build
-----

#. ``git clone`` of 614ca6b into a new folder with no ``build/``, then the
   flow to the sealed GDS, one make target a stage, at 8 threads.
#. After each fix above, ``git pull`` and ``make`` of the stages that
   followed. make's content stamps reran only the stages whose inputs
   changed: the repair rounds from b7cba63, the ECO stage from b413002, and
   the seal ring and fill from a5d632b and 830bdd8. The rounds reran
   exactly, with the same slack as before the pull.
#. ``make signoff SIGNOFF_FLAGS=--record`` at 91d325a: the sign-off run at 8
   jobs, the RTL comparison alone and every own check with its bad inputs,
   the new targets included; exit 0 after 53 min, 28.3 GB at most.
#. ``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release``,
   alone.
#. ``make views``, ``make views-bad``, ``make pad-list-doc``, ``make
   grid-report``, ``make image`` and ``make image-routed``.

Commits after 91d325a change only documents and records. A first sign-off
run on the layout of b7cba63 was stopped after three minutes, when a check
of timing with fill in another folder showed the two misses that b413002
and a5d632b remove.

.. list-table:: Stage times
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to global route
     - 686 s
   * - detailed route and fill cells
     - 1,123 s
   * - repair after routing, three rounds
     - 1,604 s (rounds of 563, 530 and 511 s)
   * - SPI ECO
     - 420 s
   * - final report and GDS
     - 116 s
   * - critical wires, seal ring and fill
     - 255 s
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 53 min
   * - ``make timing-fill``
     - about 3 min
   * - release run
     - 43 min
   * - ``make views``, ``make views-bad``
     - 117 s, 23 s (beside the release run)

SPI inputs
----------

The SPI paths below were timed with sign-off's parasitics and mode
constraints, one corner a session (ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slow corner
     - Fast corner
   * - func, bist
     - setup, ``spi_mosi`` to ``held_write_data[0]``
     - +7.13
     - +8.64
   * - func, bist
     - recovery, ``spi_cs_n`` to ``frame_write``
     - +6.52
     - +8.50
   * - func, bist
     - removal, ``spi_cs_n`` to the ``spi_miso`` register
     - +1.82
     - +0.66
   * - func, bist
     - hold, ``spi_mosi`` to ``held_address[0]``
     - +51.01
     - +50.39
   * - func, bist
     - ``spi_miso`` output, setup and hold
     - +1.29, +56.39
     - +6.17, +52.43
   * - shift
     - setup and hold, ``spi_mosi`` to the SPI flops
     - +28.30, +0.72
     - +29.18, +0.79

``spi_miso`` keeps its constraint against the rising edge: its register
shifts on the falling edge and the master samples on the next rising one. In
shift mode the SPI pins are tester pins timed against ``hl_clk``. Sign-off's
constraint check accepted the falling-edge budget (``sdc`` 30 of 30), so no
pending row was needed.

Timing with fill
----------------

``make timing-fill`` in step 3 took the 1,483,100 fill shapes of the sealed
GDS into a copy of the final database as grounded VSS wires, the
pessimistic bound, since OpenRCX leaves out fill objects and obstructions.
Its unfilled extraction equals sign-off's SPEF, and it reproduces sign-off's
func slack at both corners to 0.1 ps.

.. list-table:: Worst slack and TNS, without and with fill (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup TNS
     - Hold
     - Hold TNS
   * - func, bist
     - slow
     - +0.0575, +0.0023
     - 0, 0
     - +0.2394, +0.2481
     - 0, 0
   * - func, bist
     - fast
     - +2.6767, +2.6604
     - 0, 0
     - +0.0790, +0.0864
     - 0, 0
   * - shift
     - slow
     - +1.5429, +1.0832
     - 0, 0
     - +0.2394, +0.2481
     - 0, 0
   * - shift
     - fast
     - +3.6690, +3.5218
     - 0, 0
     - +0.0790, +0.0864
     - 0, 0

.. list-table:: Signal-net capacitance per layer, nominal extraction (fF)
   :header-rows: 1

   * - Layer
     - Without fill
     - With fill
     - Change
   * - Metal2
     - 114,340
     - 128,073
     - +12.0%
   * - Metal3
     - 194,533
     - 217,176
     - +11.6%
   * - Metal4
     - 137,300
     - 153,566
     - +11.8%
   * - Metal5
     - 82,093
     - 88,909
     - +8.3%
   * - vias
     - 128,354
     - 139,000
     - +8.3%
   * - all nets
     - 656,620
     - 726,725
     - +10.7%

The ten nets that grow most are ``clknet_leaf_0_clk`` (+92.8 fF),
``test_mode_core`` (+88.0), ``net9210`` (+83.5), ``net12345`` (+81.4),
``net10299`` (+77.6), ``cl_data_core[0]`` (+76.6), ``net10260`` (+76.1),
``net13082`` (+70.2), ``_030270_`` (+68.9) and ``net13084`` (+67.3). The
worst path with fill, from the report::

  Startpoint: u_core.u_map.fd_source[3]$_DFF_P_
  Endpoint: u_core.u_table.cand_valid[0]$_DFFE_PN0P_
  Fanout       Cap      Slew     Delay      Time   Description
       2    8.7128    0.0731    0.3545    2.7926 ^ u_core.u_map.fd_source[3]$_DFF_P_/Q (sg13g2_sdfrbp_1)
       4  121.4503    0.2132    0.7726    4.7358 ^ fanout15806/X (sg13g2_buf_4)
      12  172.7783    0.5535    0.5630    5.2987 ^ fanout15941/X (sg13g2_buf_2)
       5   72.4402    0.2395    0.4673    5.7661 ^ fanout8742/X (sg13g2_buf_2)
       8   62.6693    0.4017    0.4590    6.2250 ^ fanout8739/X (sg13g2_buf_1)
       8   81.0837    0.2191    0.3745    7.0572 v fanout8232/X (sg13g2_buf_2)
       8   56.9954    0.2994    0.3958    7.4530 v fanout8230/X (sg13g2_buf_1)
       1   39.7539    0.5604    0.5439    8.3913 v _091917_/Y (sg13g2_nand3_1)
       1   35.3094    0.3925    0.4734    8.8647 ^ _091918_/Y (sg13g2_nand3_1)
       8   59.3490    0.3113    0.3616    9.8854 v fanout7295/X (sg13g2_buf_1)
       8   57.0069    0.3663    0.4264   10.9570 ^ fanout7080/X (sg13g2_buf_1)
       8   51.3453    0.3317    0.4464   11.4034 ^ fanout7079/X (sg13g2_buf_1)
                                         13.3028   data arrival time
                                          0.0023   slack (MET)

Three attempts led there, each on the layout it was made for:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup with fill, func, slow corner
   * - release 1.0 layout, full fill
     - -0.119 ns (TNS -1.49 ns, 23 endpoints)
   * - release 1.0 layout, 1.5 um keep-out for nets below 0.4 ns
     - +0.031 ns
   * - this pass, 1.5 um keep-out
     - -0.015 ns (1 endpoint)
   * - this pass, 3.0 um keep-out for nets below 0.2 ns as well
     - +0.004 ns
   * - this pass, with the Metal5 window strips (sign-off's GDS)
     - +0.002 ns

A fourth sizing round after routing, tried on a copy of this pass, ended at
-0.078 ns without fill, so the flow keeps three. The sign-off command was not
given the filled database: its extraction would count the fill, but every
other check would then see 1.5 million VSS wires, so this was not tried.

Verdict
-------

The recorded run ends ``SIGNOFF OPEN hitclust (not signed off): 28 passed;
open: routing``. The routing check's ``top_layer`` item counts the 66 signal
bond pads on TopMetal2 against the top signal layer, Metal5, as in release
1.0; it was tried again in this run with the same result, and its 'tool:' row
stands. ``make signal-layers`` found every signal wire on Metal1 to Metal5.
The release run's verdict and its record check are given under `Release
run`_.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sixth pass)
     - Release 1.0.1 (seventh pass)
   * - setup, func and bist, slow corner
     - +0.149 ns
     - +0.0575 ns, ``fd_source[3]`` to ``cand_valid[0]``
   * - setup with fill
     - not timed (-0.119 ns when timed later)
     - +0.0023 ns
   * - ``irq`` output, slow corner
     - +0.245 ns
     - +0.225 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.079 ns
   * - removal, shift, slow corner
     - +0.412 ns
     - +0.401 ns
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 19 of 20
   * - coverage
     - 100%, 100%
     - 1,223 of 1,223 lines, 500 of 500 branches
   * - RTL assertions
     - one run by hand
     - 12 of 12 tests, no assertion fired; both bad copies rejected
   * - IR drop
     - 0.349% VSS, 0.332% VDD
     - 0.347% (4.16 mV), 0.330% (3.96 mV)
   * - clock pin slew
     - 101.65 ps
     - 102.23 ps
   * - power
     - 143.4 mW
     - 143.4 mW
   * - utilization
     - 52.94%
     - 52.93%
   * - current density
     - 17.75%
     - 17.74% (VSS, Metal5)
   * - DRC, LVS
     - clean, 29 of 29
     - clean (591 rules and density), 29 of 29
   * - scan shift
     - 750 x 5, 749 x 3
     - 750 x 5, 749 x 3, every bit correct
   * - BIST, final netlist
     - ``BIST_DONE`` after 23,056 cycles
     - ``BIST_DONE`` after 23,056 cycles, bench passes

Release run
-----------

``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release``
ran alone for 43 min (05:56 to 06:39 UTC) and ends ``SIGNOFF FAIL hitclust
(not signed off): 29 passed; failed: routing; not applicable: frozen,
rebuilt, levels, faults``. Under the release bars an open item fails, and
the one open item is the routing check's ``top_layer`` row. Its record check
passed 19 of 19 items: all 17 figures of runs/signoff.csv were measured
again and equal the recorded ones (setup 0.057475 ns, hold 0.079012 ns,
power 143.36 mW). DRC passed (591 rules and density) and LVS 29 of 29.

What differed or went unchecked
-------------------------------

* Setup with fill is met by 2.3 ps, under a fill model that grounds every
  shape; real fill floats. Setup without fill is met by 57.5 ps, less than
  release 1.0's 149 ps, because the flow's repair rounds land differently
  from one build to the next.
* The flow was started at 614ca6b and finished at 830bdd8, stage by stage as
  the fixes landed; no stage ran on inputs other than those of 91d325a.
* The typical corner is not timed with fill.
* The kit's density deck was run alone on a sealed GDS made from the same
  final GDS before sign-off (no violation); sign-off's DRC then passed on the
  GDS of the build.
