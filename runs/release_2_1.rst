Release 2.1
===========

Release 2.1 (commit e369100, ``REVISION`` 0x0201) is the first full-mask
layout of the two repairs of the table controller that release 2.0's layout
can't hold. Its recorded sign-off run ends ``SIGNOFF OPEN`` with 29 checks
passed, open only on the routing check's 'tool:' row, as release 2.0 did.
The RTL comparison, every own check, the hand-off views and their read-back
pass. The release 2.1 candidate before it, with the same RTL on a core sized
for 53%, failed on the die area alone (below).

Build
-----

One build from a fresh clone of 139e448 with an empty ``build/``, 8 threads:
``make build/flow/results/ihp-sg13g2/hitclust/base/6_final_sealed.gds``. The
session ended in the second route repair stage (5_5); the same command in
the same clone then started again from the saved database of the first route
repair stage (5_4), and ran no finished stage again (the flow's stamps are
content hashes). The flow took 75 minutes to the end of the first route
repair stage, of which 24 went to global routing and 27 to detailed routing,
and 43 minutes from the restart to the sealed GDS: two route repair stages,
the routed-design ECO stage (15 nets routed again) and the GDS with seal ring
and fill.

The clone was then brought to e369100, whose changes over 139e448 are
documents and run results. ``make signoff-run SIGNOFF_FLAGS=--record`` (74
min), ``make signoff-rtl`` and the own checks that don't read the sign-off
run's results ran there side by side; the current density, timing with fill,
``make grid-report``, ``make pad-list-doc``, ``make image-routed``, ``make
views`` and ``make views-bad`` after it, and the sealed GDS's digest
(runs/release_2_1_gds_digest.tsv). ``make bench-assert`` and ``make
bench-assert-bad`` ran at e369100 in a checkout of their own.

The two repairs
---------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Release 2.0 RTL (8ce7086)
     - Release 2.1
   * - a cached header overtakes a header read from the table SRAM
       (``ready_pause``, close order of aged clusters)
     - 500 single hits one tick apart with ``cl_ready`` low in one cycle in
       ten: clusters ahead of the cluster of the hit before in 5 of 8 rounds
       (3, 4, 2, 7 and 6 of 500)
     - 0 in 8 rounds
   * - joins whose roots have left the table cache (``noisy_pixel``, tracks
       side by side, 4,000 hits)
     - 8,000 cycles at 5 tracks; 10,864 at 6, 13,032 at 8, 14,918 at 12 and
       14,742 at 20 (``hl_busy`` high in 2,874 to 6,924)
     - 8,000 cycles with ``hl_busy`` low at 5 to 18 tracks; 8,798 at 20,
       with ``hl_busy`` high only around the cluster boundaries, where all
       40 clusters are open

The header fix: a cached header waited only in the cycle in which a header
read returned (``read2_header``), so a cached root's header, asked for one
cycle after a read started, left first. It now waits while any header read
is in flight.

The rate fix: a join whose root had left the cache cost a write-back, a
fill, a cycle with no action while the fill was in flight and an append
that waited for its link slot, four to five cycles against the hit slot's
two. The controller now makes one macro access and one step of the head
operation in each cycle, keeps the first four queue entries in registers,
and fills for the first of them that misses a root, so the write-backs and
fills of a run of such joins follow each other on the macro. Three entries
were tried first: 20 tracks took 9,314 cycles, with the macro idle in 745 of
8,000 cycles while the queue held work, because a run of cached joins and a
header filled the window. With four and five entries the tracks up to 18
reach 8,000 cycles, and 16,000 hits at 7 to 18 tracks also run at two
cycles per hit with four.

At 20 tracks the limit is the label margin of the specification (Sizes and
margins), which keeps the full rate only below ``N_CLUSTERS`` - 10 (38) labels
in use. All tracks start their new clusters within one round, and each
old cluster stays open until a hit WINDOW ticks after its last hit, so 40
clusters are open for 52 hits after each boundary. ``hl_busy`` rises when
fewer than eight labels, plus one for each hit between RD and MG, are free. The bench
therefore allows ``hl_busy`` at 20 tracks only from 4 hits before to 81
hits after each boundary, and measures 798 busy cycles there and none
elsewhere. 8,000 cycles at 20 tracks would need more labels.

Sign-off
--------

``signoff run signoff/hitclust.toml --record`` (signoff 1.6d): ``SIGNOFF
OPEN``, 29 checks passed; routing open on its 'tool:' row (the 66 bond pads
on TopMetal2, tried again with this run); frozen, rebuilt, levels and record
not applicable. Goals pass with the die at 10,939,556 um2 (at most
10,950,000). DRC has no marker, electrical passes 28 of 28 items and slack
63 of 63. From its output, long lines cut at ``[...]``:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2470 s
           fail top_layer: 66 nets above Metal5: cl_clk on TopMetal2 at 3202.000 1606.000 um, [...] and 61 more [open: tool: the 66 signal ports are the bond pads, [...]]
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN hitclust (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (1de0a99)
     - Release 2.1 candidate (f30862b)
     - Release 2.1 (e369100)
   * - Setup, func and bist, slow / typical / fast
     - +0.3181 / +2.6245 / +3.1139 ns
     - +0.1477 / +2.2344 / +2.8949 ns
     - +0.2514 / +2.7424 / +3.1579 ns
   * - Setup, shift, slow
     - +2.2852 ns
     - +2.2831 ns
     - +2.6648 ns
   * - Hold, worst
     - +0.0470 ns (shift, fast)
     - +0.0580 ns (fast, every mode)
     - +0.0608 ns (fast, every mode); +0.1561 ns at the slow corner
   * - ``irq`` register clock against the port registers' mean, slow
     - 0.400 ns early (limit 0.5)
     - 0.262 ns early (limit 0.5)
     - 0.358 ns early (limit 0.5)
   * - Die, core
     - 3,303.84 um square (10.92 mm2); core 2,593.44 x 2,593.08 um
     - 3,316.80 um square (11.00 mm2); core 2,606.40 x 2,604.42 um
     - 3,307.50 um square (10.94 mm2); core 2,596.32 x 2,596.86 um
   * - Utilization
     - 53.07%
     - 53.05%
     - 53.32%
   * - Registers, logic cells, placed cells
     - 6,459; 44,792; 64,778
     - 6,576; 46,768; 67,337
     - 6,576; 46,768; 67,177
   * - Wire length, vias
     - 4,228,389 um; 448,354
     - 4,354,414 um; 466,216
     - 4,316,182 um; 464,785
   * - Power, workload, slow corner
     - 117.8 mW (65.8 mW in the pads)
     - 118.8 mW (65.8 mW in the pads)
     - 118.2 mW (65.8 mW in the pads)
   * - IR drop, slow corner
     - 4.164 mV (0.386% of 1.08 V)
     - 4.340 mV (0.402% of 1.08 V), 5.42 mV at 1.25 times
     - 3.94 mV (0.365% of 1.08 V) on VSS, 4.92 mV at 1.25 times
   * - Current density, slow corner
     - 15.00% worst (VDD, Metal1), 18.75% at 1.25 times
     - 17.63% worst (VSS, Metal1), 22.03% at 1.25 times
     - 14.47% worst (VSS, Metal1), 18.08% at 1.25 times
   * - Mutants
     - 26 of 30 (86.7%), control 18 of 20 (90%)
     - 27 of 30 (90%), control 18 of 20 (90%)
     - 27 of 30 (90%), control 18 of 20 (90%)
   * - Coverage
     - 100% lines, 100% branches
     - 99.85% lines (1,338 of 1,340), 99.82% branches (560 of 561)
     - 99.85% lines (1,338 of 1,340), 99.82% branches (560 of 561)
   * - Bench, gatesim, LVS
     - 16 of 16, 24 of 24, 29 of 29
     - 16 of 16, 24 of 24, 29 of 29
     - 16 of 16, 24 of 24, 29 of 29

The worst setup path is still the ``irq`` output; the worst path inside the
core is +0.4425 ns, from ``read1_way`` to ``way_entry`` in the table
controller. The two lines and the branch that coverage misses are the
clearing of ``window_match``, which feeds only the ``a_head_op`` assertion
and changes only on a design error. The mutant survivors are 11, 13, 28, 98
and 108 (doc/verification.rst).

Own checks
----------

``make signoff-rtl`` passes (rtl 6 of 6), and every own check of ``make
signoff`` passes with its bad input rejected: floorplan (52.02% placed),
scan shift (eight chains of 822 flops), four-state reset (``hl_busy`` falls
2,050 cycles after release), utilization 53.32%, current density, pad list,
signal layers, tools, the assertion bench (12 of 12 runs; the planted bugs
stopped in 11, 12, 12, 7 and 10 of 12 runs), timing with fill, spare cells
(2,006 in 118 groups, 1,416 logic, 2.17% of 65,171, largest distance 173.8
um) and their stages (unchanged in 10 stage databases), and the
``REVISION`` pairs (0x0201).

Timing with the sealed GDS's fill, grounded (1,510,371 fill shapes): setup
+0.1263 ns (func and bist, slow corner), +2.7310 typical, +3.1524 fast,
shift +2.3080 slow; hold +0.0716 ns (fast corner). The unfilled sessions
give sign-off's slack to the last digit at every corner.

Started side by side (``make -j 2``), ``make timing-fill`` failed at first:
the bad cases' rules built the same session files as the run's own inner
make, and one rename failed. The run alone then passed. The inner make now
runs under a lock (``flow/timing_fill.mk``); with the session results
removed, the two side by side then passed with the same figures.

Hand-off views
--------------

``make views`` wrote every view of release 2.1 after checking that the
database and GDS are those that sign-off judged, and read each back: the
GDS (579 cells, die 3,307.50 um square as in the DEF, 24 seal ring shapes,
fill on Metal1 to Metal5), the netlist (67,254 instances, 72,102 nets, 66
ports), the LEF (70 pins on 86 TopMetal2 bond pad shapes, 16,577
obstruction shapes), the DEF (291,347 components, 72,036 nets, 70 special
nets), the three timing models (97 arc sets each, every clock-to-output
delay falling from slow to typical to fast), the SPEF at each corner (func
setup +0.2514, +2.7424 and +3.1579 ns, equal to sign-off) and the SDC of
each mode (66 of 66 ports constrained). ``make views-bad`` rejected every
broken view.

The release 2.1 candidate
-------------------------

One build from a fresh clone with an empty ``build/``, 8 threads, with the
layout inputs of c6eee90, the core sized for 53%. Its first sign-off run
failed on one hold path (below), so the routed-design ECO stage was changed
(f30862b) and the flow ran again from that stage. The flow took 2 h 24 min,
of which 55 min went to global routing, where hold repair took 51 min.
Its recorded sign-off at f30862b ended ``SIGNOFF FAIL`` with 28 checks
passed, on the die alone besides the routing tool row:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2/max: 1.1001e+07 (at most 1.095e+07)

The die grew because the cells measured at the floorplan grew from 788,740 to
815,798 um2 (3.4%), mostly the four queue registers and their lookups, and the
core is sized from them for 53% routed utilization. At 53.4%, inside the
routed band of 52.5% to 53.5%, the floorplan step gives the die of release
2.1. The candidate's hand-off views and GDS digest were not made.

Runs before this one
--------------------

* Build with the layout inputs of the first rework (three queue entries in
  registers), stopped in detailed routing once the bench showed that three
  entries leave the macro idle at 20 tracks. No figure of it is used.
* First sign-off run of the candidate: ``SIGNOFF FAIL`` on slack alone, 62 of
  63 items. Chain 4 now starts at an SPI flop, so ``hl_data[4]`` reached
  ``bit_count[3]`` through its pad and the one delay cell that the flow
  gives every scan entry into the SPI flops:

  .. code-block:: text

     fail hold/shift/slow_1p08V_125C: -0.32734 ns (at least 0),
       hl_data[4] to u_core.u_spi.bit_count[3]$_DFFE_PN0P_/SCD

  The routed-design ECO stage (``flow/spi_hold_eco.tcl``, f30862b) now puts
  a second delay cell in front of every scan entry into the SPI flops that
  comes straight from a scan input pad, and routes only the changed nets.
  Shift hold at the slow corner went from -0.327 ns to +0.172 ns.

What is open
------------

* The routing check's 'tool:' row; ``make signal-layers`` stands in.
* The release bars (``--release``) were not run; with that row they end
  ``SIGNOFF FAIL``.
* At 20 tracks the bench allows ``hl_busy`` at the cluster boundaries, where
  40 labels are in use, above ``N_CLUSTERS`` - 10; 8,000 cycles there would need more labels.
* Mutant survivors 28, 98 and 108 remain weaknesses of the bench.
