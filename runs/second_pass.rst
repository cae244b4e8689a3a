Second full pass
================

This run built the design from the RTL of commit ae63409 (the RTL freeze)
with the flow of commit e7b2fbf, through the new repair stage after routing,
to the sealed and filled GDS. The first sign-off run on it, started by
``make signoff SIGNOFF_FLAGS=--record THREADS=14``, had not ended after 3 h
35 min: two of the kit's six extra DRC decks (the front-end remainder and the
latch-up rules) were still running. Over 10,000 cells a release leaves those
rules out, and from commit 3ed2b08 so does this project. A complete run was
then made on a kept copy of the same results, with the configuration of
3ed2b08: ``signoff run signoff/hitclust.toml -D
results=<copy> -j 6 --record``. It took 2 h 48 min and ended ``SIGNOFF OPEN``:
every miss is on the pending list. runs/signoff.csv holds its figures, which
the command wrote. The own checks were run by hand with their make targets.
The design is one flat level, so the flat timing below is the level's own
timing.

Changes since the first full pass
---------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commit
   * - ``spi_miso`` held low in test mode
     - the shift mode timed it from a falling-edge flop into 10 pF, 4.7 ns
       short
     - ae63409
   * - slew and capacitance margins of 20% at every stage
     - long nets read below their extraction
     - ae63409
   * - wire capacitance scaled by 1.12 (slow) and 0.88 (fast) before global
       routing (``flow/corner_rc.tcl``)
     - sign-off times the slow corner with maximum RC and the fast with
       minimum RC, 12% either side of the kit's OpenRCX rules
     - fc82775
   * - delay cells for the shift-mode removal of ``rst_n`` and the hold at
       scan entries into the SPI flops (``flow/shift_hold_delay.tcl``)
     - the flow holds ``test_mode`` low and never times those paths
     - fc82775
   * - repair on extracted wires after routing (``flow/route_repair.tcl``)
     - weak cells drove long wires around the SRAMs, which the estimate
       read at a third of their extracted capacitance
     - fc82775 to e7b2fbf

Route repair trial
------------------

The repair stage was first tried on the routed database of the first full
pass. The kit's OpenRCX rules with capacitance scaled by 1.12 gave -2.867 ns
and 307.8 ns of total negative slack at the slow corner, the same as
sign-off, where the unscaled extraction gave -1.828 ns. Repair brought it to
-0.116 ns on those wires. The router could not then route only the changed
nets: reading back its own wires to the off-grid SRAM and pad pins it stopped
with DRT-1010, and with those wires taken off too it drew about 500,000
shorts and minimum area misses on the wires it had read back. Routing the
whole design again from the global routes converged to 0 violations, but
ended at -1.617 ns and 451.7 ns: ``sg13g2_buf_1`` fanout buffers now drove
new long wires of up to 320 fF. The stage therefore leaves 40% of slew and
capacitance and 0.3 ns of setup in hand and takes no ``sg13g2_buf_1``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 485 hold buffers
   * - global route
     - no overflow; the flow's repair on the global routes ended at
       -0.644 ns (``irq``), 99 endpoints, and could not repair hold at 50
       ``hl_data`` capture flops (-0.882 ns on the estimate; the extraction
       below shows hold met)
   * - delay cells before global routing
     - 33 cluster link outputs, 25 SPI reset pins, 22 scan entries into the
       SPI flops
   * - detailed route
     - 0 violations, then antenna repair and a clean reroute
   * - route repair, extracted before repair
     - setup -0.953 ns, 42.7 ns in all; hold +0.034 ns
   * - route repair
     - 34 cells resized and 177 buffers for slew and capacitance, 76 cells
       resized for setup, 2 hold buffers; a whole reroute to 0 violations
       and two rounds of antenna repair (23 nets, then 1) to none
   * - route repair, extracted after
     - setup -0.188 ns, 6.1 ns in all; hold +0.048 ns
   * - final
     - 3,463,447 um2 of cells and macros, 56% of the core by the flow's
       count

Sign-off
--------

The complete run ended with this verdict::

    SIGNOFF OPEN hitclust (not signed off): 21 passed; open: rtl, grid,
    routing, ir, drc, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, structure, equiv, antenna, crossings, bench,
       placement, coverage, gatesim, parasitics, corners, power,
       constrained, exceptions, sdc, macros, lvs, mutants, goals
     - pass; gate simulation 24 of 24 runs on the synthesized and the final
       netlist, equivalence with ``scan_en`` and ``test_mode`` at 0, 142.4 mW
       on the workload (the sum of the instances' power), LVS 29 of 29 items
       with the kit's SRAMs and pad cells as black boxes, mutants 2 of 2
       items
   * - frozen, rebuilt, levels, faults
     - not applicable: nothing is frozen, rebuilt or hardened, and no fault
       is listed
   * - record
     - 17 figures written to runs/signoff.csv
   * - slack
     - open: setup -0.150 ns at the slow corner in func and bist, 32 of
       13,218 endpoints, 2.377 ns in all; removal of ``rst_n`` -0.057 ns at
       the two flops of the chip reset synchronizer in shift at the slow
       corner
   * - electrical
     - open: slew on 4 pins at the slow corner, worst the ``test_mode`` pad's
       output at 1.442 ns (at most 1.2) and bank 0's ``A_DIN[56]`` at
       0.620 ns (at most 0.595); capacitance passes
   * - clocks
     - open: clock pin slew 270.6 ps (at most 150 ps) at the typical corner on
       ``u_core.u_link.pad_data[3]``
   * - grid
     - open: 196 supply pins of the 98 delay cells on no net
   * - ir
     - open: no drop computed, for the same cells
   * - routing
     - open: the 66 signal ports lie on TopMetal2, at the bond pads
   * - rtl
     - open: 528 of 5,848 registers and 30 of 2,358 SRAM inputs reported as
       differing from the RTL. The same group, run alone on the same final
       netlist, proves all 5,952 registers and 2,358 SRAM inputs (6 of 6
       items in 161 s); see below.
   * - drc
     - open: 125 markers counted. Density: Metal1 to Metal5 below 25% in 42
       of the 800 um windows (M1Fil.h 4, M2Fil.h 15, M3Fil.h 10, M4Fil.h 8,
       M5Fil.h 5), all over the standard-cell logic in the centre and
       north-east, global GatPoly below 15% (GFil.g) and global Metal2 below
       35% (M2.j). Main rules: 25 TV2.a (TopVia2 width) and 56 TV2.b (TopVia2
       space) at three corners of the core ring. The 1,160 Pad.fR markers
       where each bond pad meets its I/O cell lie inside the kit's cells and
       are not counted. The front-end and well rules are clean. The density
       rules took 70 minutes.

Misses by class
---------------

Setup. The 32 endpoints are the union-find merge path, from ``cand_root`` to
``parent``, about 11 ns of logic with ordinary wires. The repair on the
extracted wires left 0.3 ns in hand; routing the whole design again, which the
router needed (see the trial above), took it back. The failing paths start
at ``cand_root[23]``, whose flop drives 209 fF with a 0.66 ns slew. The first
full pass's long wires on weak cells, up to 416 fF on an ``sg13g2_nand2_1``,
are gone, and capacitance passes.

Shift mode. The delay cells covered the removal of ``rst_n`` at the SPI flops
and the hold at the scan entries into them, which now pass. ``rst_n`` also
resets the chip reset synchronizer's two flops without a gate between, and
those missed by 0.057 ns. ``flow/shift_hold_delay.tcl`` covers them from
commit b3fb3cb.

Slew. Repair skips a net that case analysis holds constant, so the
``test_mode`` net, with its loads across the die, was never buffered.
``flow/route_repair.tcl`` frees it for slew repair from commit b3fb3cb. The
SRAM pins miss their 0.595 ns by at most 0.025 ns.

Supplies. ``global_connect`` skips dont_touch cells, so the delay cells,
marked dont_touch before the connection, kept their supply pins on no net.
That was also the first full pass's grid miss, whose fix therefore never
took. The cells abut the rails, so the layout is joined; the database is not,
and sign-off cannot count their current for the IR drop, which stops the
project's current density check too. The flow connects them before marking
them from commit fe5b76b.

Clock slew. The tree builder hung one port register at the die edge straight
on a trunk net, 1,258 um from its buffer. The route repair stage gives each
register clock pin over 800 um from its driver a buffer halfway along from
commit 4ecf168.

RTL comparison. In the whole run the group's pairing of RTL and netlist
registers ran 75 minutes, where it takes 2 alone, and it then proved 550
outputs instead of about 5,300, so the rest stayed unproved. Run alone on
the same final netlist, and on the clock tree database, it proves every
register, clock, reset, SRAM input and output. A comparison of the logic
cones of every flop and SRAM input between the clock tree and final
netlists, through buffers, delay cells and inverter pairs, found no
difference. The row is a 'tool:' row, and ``make signoff-rtl`` runs the group
on its own after the whole run.

Density. Over the dense logic the 4 and 3 um fill squares, 1 um from the
wires, found no room. ``scripts/gds_finish.py`` adds 2 um squares 0.5 um from
the wires from commit 72d9845; on this layout that leaves 4 windows, and
Metal2 reaches 36.5% (floorplan document). The rows' GatPoly comes from the
4 and 8 site filler cells from commit abcbcd0.

TopVia2. The pad straps' single cuts land on the core ring where some grid
stripes also end in pdngen's TopVia2 arrays, so the two sets overlap or stand
0.04 um apart. The route repair stage takes out the 40 strap cuts within
1.06 um of a grid cut from commit b72e619.

Ports. A chip's ports are its bond pads, which are TopMetal2, and the routing
check counts them against the specification's top signal layer, Metal5. The
signal wires stay on Metal1 to Metal5, which ``make signal-layers`` checks.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass: 5,846 flops in chains of 731 (six) and 730 (two) shift through
       the routed netlist
   * - ``make reset-x``
     - pass: no control output unknown after reset
   * - ``make utilization``
     - fail: 56.35% against 52.5% to 56.0% (53.70% at the floorplan)
   * - ``make pad-list``
     - pass: 86 pads in the planned order
   * - ``make signal-layers``
     - pass: 1,302,842 shapes of 63,871 signal nets, all on Metal1 to Metal5
   * - ``make current-density``
     - cannot run: sign-off wrote no currents, since its IR drop did not run
