Fifth full pass
===============

This pass rebuilt the design from synthesis on a new machine, from committed
files, with three flow changes: the ``irq`` register placed beside its pad, a
second slew and hold repair after the clock tree, and a second round of the
repair after routing, which was added during the pass. The RTL is that of the
fourth pass (a5b25b7). The flow ran at 8 threads except where noted; the
figures below name the stage and the tool that made them.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commit
   * - ``irq`` register moved beside its pad after global placement, before
       scan stitching (``flow/port_registers.tcl``)
     - the fourth pass's only setup miss, -0.0054 ns at the ``irq`` output,
       whose register sat 1,031 um from its pad
     - b44710d
   * - slew repair and hold repair twice more after the tree
     - a hold cell drove 334 fF at 2.05 ns slew; the repair before global
       routing buffered the wire, hold at ``pad_data[0]`` fell from +0.583
       to -0.833 ns, and global routing spent over 50 minutes on hold cells
     - a9e47ed
   * - a second round of the repair after routing
     - the first round left -0.499 ns on the find path, on nets that it had
       timed with the placement estimate and then routed again
     - b668949

The ``irq`` register now lands at (1784.0, 2816.4) um, south of the table
SRAM's halo on the north edge, 158 um from its pad (771 um at global
placement before the move). Its net carries the pad's input, 55 fF of wire and
one scan buffer (96 to 103 fF).

Setup and hold by stage
-----------------------

Slow corner, functional constraints (OCV derates of 5%, 0.35 ns of setup
uncertainty), placement parasitics up to the tree; global routing's own
estimate at global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Merge (to ``parent``)
     - Find (to ``cand_root``, ``group_root``)
     - ``irq`` output
   * - placement (ideal clocks)
     - +0.936 ns
     - -0.010 ns
     - +2.333 ns
   * - clock tree
     - +0.826 ns
     - +0.006 ns
     - -0.397 ns
   * - global route, after the flow's repair
     - met
     - met
     - -0.865 ns, the only setup miss

Global routing ended with no overflow (Metal2 27.4%, Metal3 23.5% of
resources) and hold at +0.058 ns after 18 hold cells. Its hold repair had
started at -0.208 ns on 136 endpoints, most of them SRAM BIST inputs and
scan inputs.

In a first run of this pass, without the second repair after the tree, the
tree's hold repair left ``hold14663`` (``sg13g2_dlygate4sd3_1``) driving
334 fF at 2.05 ns slew in front of ``pad_data[0]``; its 1.75 ns of delay
held the path at +0.583 ns. The repair before global routing buffered that
wire, hold fell to -0.833 ns on 41 endpoints, and global routing's hold
repair, which routes incrementally after every cell, had placed 11 cells in
over 50 minutes when the run was stopped.

Detailed routing and the repair after it
----------------------------------------

Detailed routing ended with no violations after three iterations (38, 22,
0), in 24 min 52 s at 8 threads. The repair after routing (one round, as
committed) then read:

.. list-table::
   :header-rows: 1

   * - Slack, flow extraction (ns)
     - Before repair
     - After repair and ECO route
   * - setup WNS, slow corner
     - -0.950
     - -0.499
   * - setup TNS, slow corner
     - -41.608
     - -2.475
   * - hold WNS, slow corner
     - +0.215
     - +0.221
   * - setup WNS, fast corner
     - +0.683
     - +0.683
   * - hold WNS, fast corner
     - +0.070
     - +0.072

The repair resized 35 cells, added 2 buffers and 123 slew and capacitance
buffers, and made 8 pin swaps; 443 nets were routed again and 58,352 wires
kept, in 12.7 minutes of detailed routing and 16.9 minutes for the stage.
Timed with its own estimate for the changed nets, the repair ended with one
miss, ``irq`` at -0.048 ns. After the ECO route and a new extraction eight
endpoints miss: four ``group_valid``, two ``group_root``, one ``cand_valid``
and ``irq``.

Before the repair, 103 endpoints missed, all but three in the find logic
that feeds the merge candidates (50 ``group_root``, 16 ``group_valid``, 13
``cand_root``, 8 ``parent``, 5 ``forced_target``, 4 ``cand_valid``, 4
``fd_map_label``). The cause is one long wire. The find logic of the lookup
stage lies in the lookup channel between the map banks, near y = 1,330 um,
and the table logic that it feeds lies at y = 2,070 to 2,350 um. A weak gate
drives the 740 um between them unbuffered::

    u_core.u_map.fd_source[7]/Q         12 fF    0.367    2.767
    _084164_ and2_1                    344 fF    1.600    5.273
    fanout8312 buf_1                    83 fF    1.042    6.315
    ...                                 (25 more cells)
    u_core.u_table.group_valid[7]/D                      14.234
    data required                                        13.285
    slack                                                -0.950

The repair turned ``_084164_`` into a stronger gate, which changed its pins,
so that the net was routed again and timed with the placement estimate, at
about half of its extracted 339 fF. After the ECO route the same wire reads
339 fF behind ``_082510_`` (``sg13g2_nand2_2``), with 1.89 ns of slew::

    u_core.u_map.fd_source[11]/Q        12 fF    0.371    2.768
    _082510_ nand2_2                   387 fF    1.367    5.012
    fanout8636 buf_8                   161 fF    0.812    5.824
    ...                                 (26 more cells)
    u_core.u_table.group_valid[13]/D                     13.782
    data required                                        13.284
    slack                                                -0.499

The repair after routing had met its slew margin of 40% on this net with
the stronger gate, on the estimate. Routed, the wire gives 1.89 ns of slew,
under the slow Liberty limit of 2.51 ns and over the 1.50 ns that the margin
allows, so the wire still has no buffer. The fourth pass met this path by +0.076 ns at sign-off with
the same RTL and floorplan; it is the placement of the find logic between
two regions, not the logic depth, that decides it.

The ``irq`` output after the repair, flow extraction, slow corner::

    clkbuf_7_58__f_clk_regs buf_16                       2.213
    u_core.u_spi.irq/CLK                                 2.229
    u_core.u_spi.irq/Q                 126 fF    0.689    2.919
    u_pad_irq/pad IOPadOut30mA          10 pF    4.559    7.478
    data required (11.764 - 0.35 - 4.0)                   7.414
    slack                                                -0.064

The register now lies beside its pad, but it drives the pad's input, a scan
buffer and 55 fF of wire itself, so its output edge is slow (0.40 ns) and
the pad takes 4.56 ns instead of the 4.36 ns that it took behind the fourth
pass's ``sg13g2_buf_16``. Its clock arrives at 2.229 ns, against 2.335 ns
at the fourth pass's sign-off.

Second round of the repair
--------------------------

A second round of the same stage on the first round's result times every
net on its own extracted wires, including those that the first round routed
again (commit b668949):

.. list-table::
   :header-rows: 1

   * - Slack, flow extraction (ns)
     - After the first round
     - After the second round
   * - setup WNS, slow corner
     - -0.499
     - -0.064 (``irq`` only)
   * - setup TNS, slow corner
     - -2.475
     - -0.064
   * - hold WNS, slow corner
     - +0.221
     - +0.219
   * - setup WNS, fast corner
     - +0.683
     - +0.683
   * - hold WNS, fast corner
     - +0.072
     - +0.072

The second round routed 54 nets again and kept 58,749 wires; detailed
routing took 19.7 minutes and the stage 24.0 minutes.

How this pass's routed design was built differs from the committed flow in
two details, both from working out the second round during the pass: the
first round ran with the fill cells removed after the placement estimate,
as in the flow of 6fc04db, and the second round ran at 4 threads instead of
the flow's 8. A rebuild from b668949 removes the fill cells first in both
rounds and runs both at 8 threads; its figures may differ from this pass's
within the record's tolerance, and that has not been checked.

A first try at the second round also drove the ``irq`` pad from a
``sg13g2_buf_16`` beside the register, inserted by odb after the extracted
parasitics were read. The repair then stopped with EST-0104, and
``insert_buffer`` refuses a design timed on read parasitics, so the buffer is
not in the flow.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the routed design of the second
round ran the sign-off at 8 jobs, then the RTL comparison alone and the own
checks. The sign-off run ends SIGNOFF OPEN, with 26 checks passed and routing, drc and slack open under their pending rows:

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth pass
     - Fourth pass
   * - setup, func and bist, slow corner
     - -0.0639 ns at the ``irq`` output (pending); worst register path
       +0.0121 ns, ``fd_source[11]`` to ``group_valid[13]``
     - -0.0054 ns at the ``irq`` output (partial run)
   * - hold and removal, every mode and corner
     - removal -0.1389 ns, ``rst_n`` to ``u_core_reset.stage1`` and
       ``stage2``, shift mode, slow corner (pending); hold +0.0696 ns
       (shift, fast corner, ``irq_enable[1]`` to ``shift[11]``)
     - hold +0.0591 ns
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - 28, 21, 30, 26, 3, 15 and 3 items passed
     - electrical and clocks passed (partial run)
   * - bench, coverage, mutants
     - 16 of 16; 100% lines and branches; 26 of 30 and 16 of 20
     - not run on the fourth pass's RTL in a whole run
   * - gatesim, equiv, rtl
     - 24 of 24; 6 of 6; 6 of 6 in the whole run (2,080 s into it)
     - not run
   * - grid, ir, power
     - 11 of 11; VSS 3.93 mV (0.33%), VDD 3.66 mV (0.31%); 4 of 4
     - not run
   * - routing
     - 5 of 6: the 66 bond pads on TopMetal2 (tool row)
     - not run
   * - drc, lvs
     - drc 3 of 5: M4Fil.h in the window at (2000, 2400) um and TM2.b at (340.88, 1598.24) um (pending); lvs 29 of 29
     - not run

The removal miss is new on this pass. The core reset synchronizer's first
and second stages take ``rst_n`` through the reset bypass gate
(``a21oi``) 2.016 ns after the clock edge, while the clock reaches them at
2.351 ns; the removal time asks for 0.246 ns less. The flow times with
``test_mode`` held low, so its hold repair never sees this path, and the
delay cells of ``flow/shift_hold_delay.tcl`` cover only the SPI flops'
resets. Two delay cells on this reset net, as for the SPI flops, are the
next step.

Worst path of each miss (sign-off, slow corner)::

    irq, func:
    clkbuf_7_58__f_clk_regs buf_16               0.1762    2.2131
    u_core.u_spi.irq/CLK                                   2.2290
    u_core.u_spi.irq/Q           125.9 fF        0.6894    2.9184
    u_pad_irq/pad IOPadOut30mA   10 pF           4.5595    7.4779
    data required                                          7.4140
    slack                                                 -0.0639

    removal, shift:
    rst_n (in), input delay 1.0                  0.2181    1.2181
    u_pad_rst_n/p2c                              0.2171    1.4352
    fanout14477 buf_1                            0.2948    1.7300
    _069169_ inv_1                               0.0958    1.8257
    _069170_ a21oi_1                             0.1891    2.0148
    u_core.u_core_reset.stage1/RESET_B                     2.0161
    clock at stage1/CLK, + 0.05 uncertainty                2.4006
    library removal time                        -0.2456    2.1550
    slack                                                 -0.1389

The run took about 55 minutes at 8 jobs: LVS finished last, 3,306 s after the start, and DRC at 3,071 s. Its figures are
in runs/signoff.csv: setup -0.063869 ns, hold -0.138903 ns (the removal
miss), power 143.385 mW, cell area 928,713 um2, wire length 4,208,990 um. The
RTL comparison passed 6 of 6 items inside the whole run, so its 'tool:' row
is removed; ``make signoff-rtl`` passed it again alone. Every own check
passed and rejected its bad input.

Metal density
-------------

The drc group counted no Metal2 or Metal3 marker on this pass: the fill
strips close the two windows that failed on the third pass. Metal4 now
misses 25% in the 800 um window from (1600, 2000) to (2400, 2800) um, over
the densest logic, where Metal4 takes 2 um squares alone. Fill strips on
Metal4 as on Metal2 and Metal3 are the next step. The window's density
figure is not printed by the deck.

The TopMetal2 marker lies where the west VDD pad strap (x 283.50 to 345.88
um) ends at y = 1598.00 um and a VDD grid stripe on the same layer starts at
y = 1598.48 um: a notch of 0.48 um against the 2.0 um rule.

Utilization
-----------

From ``make utilization`` (core 2,563.68 x 2,562.84 um, 6,570,302 um2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
   * - floorplan
     - 50.49%
   * - placement
     - 51.71%
   * - clock tree
     - 52.76%
   * - global route
     - 52.88%
   * - routed, after both repair rounds
     - 52.95%

The routed design lies inside the band of 52.5% to 53.5%, and ``make
utilization-bad`` lifts a copy to 56.75%, which the check rejects. The die
is 3,289.44 um square (10.82 mm2), inside the goal of 10.60 to 10.95 mm2
(sign-off goals, 3 of 3).

Scan and supplies
-----------------

``make scan-shift`` shifted a pattern through all eight chains of the final
netlist (750 x 5 and 749 x 3 flops, 5,997 in all; chain 5 holds the
falling-edge ``spi_miso`` flop and takes 748 cycles). The grid report
(runs/grid.rst) reads 0.328% worst static drop on VSS and 0.305% on VDD at
the workload's power, and 22.18% of the LEF current limit at 1.25 times the
power (VSS, Metal5), all inside their limits; runs/maps holds the maps.

Hand-off views
--------------

``make views`` built every view from the database and GDS that sign-off judged, and read
each back; the netlist with the sign-off SPEF and SDC gave the sign-off's
worst setup slack in the func mode at all three corners (-0.0639 ns slow,
2.0546 ns typical, 2.6825 ns fast; doc/integration.rst lists every view).
``make views-bad`` rejected all eight broken views.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - synthesis
     - 1 min 6 s
     - 1
   * - floorplan
     - under 1 min
     - 4
   * - global placement
     - 1 min 45 s
     - 8
   * - resizing
     - 1 min 24 s
     - 8
   * - detailed placement with the setup repair
     - 4 min 4 s
     - 8
   * - clock tree with both repairs
     - 4 min 41 s
     - 8
   * - global route and the flow's repair
     - 24 min 19 s
     - 8
   * - detailed route
     - 24 min 52 s
     - 8
   * - repair after routing, first round
     - 16 min 54 s
     - 8
   * - repair after routing, second round
     - 24 min 0 s
     - 4
   * - final report and GDS
     - about 8 min
     - 8
   * - seal ring and fill
     - about 10 min
     - 1
   * - sign-off run
     - 61 min
     - 8 jobs

Not checked on this pass
------------------------

- The design was not rebuilt from b668949 in one run: the second round of the
  repair after routing was added during the pass (see above), and a rebuild
  at 8 threads may differ within the record's tolerance.
- The release run (``SIGNOFF_FLAGS=--release``) from a fresh clone.
- The kit's extra DRC rules, left out by the sign-off for a design of over
  10,000 cells, and the SRAM and pad cells, which DRC and LVS read as black
  boxes.
- The RTL assertions, which the sign-off bench builds without.
