Release 2.1 candidate
=====================

The release 2.1 candidate is the first full-mask layout of the two repairs of
the table controller that release 2.0's layout can't hold, with ``REVISION``
0x0201. Its recorded sign-off run ends ``SIGNOFF FAIL`` with
28 checks passed: the die of 3,316.80 um square (11.00 mm2) is over the
specification's goal of 10.95 mm2, and the routing check stays open on its
'tool:' row as before. Every other check, the RTL comparison and every own
check pass. The next build sizes the core for 53.4% (139e448).

Build
-----

One build from a fresh clone with an empty ``build/``, 8 threads: ``make
build/flow/results/ihp-sg13g2/hitclust/base/6_final_sealed.gds`` with the
layout inputs of c6eee90. Its first sign-off run failed on one hold path
(below), so the routed-design ECO stage was changed (f30862b) and the flow
ran again from that stage. ``make signoff-run SIGNOFF_FLAGS=--record``,
``make signoff-rtl`` and the own checks of ``make signoff`` then ran at
f30862b, whose other changes over c6eee90 are the bench and the documents
(the flow's stamps are content hashes). The assertion bench and its bad
inputs ran at c6d566b, with the same RTL and bench. The own checks that don't read
the sign-off run's results ran beside it, the current density and timing
with fill after it. After them: ``make grid-report``, ``make pad-list-doc``,
``make image-routed``, ``make views`` and ``make views-bad`` on the same
results, and the sealed GDS's digest (runs/release_2_1_gds_digest.tsv).
The flow took 2 h 24 min, of which 55 min went to global
routing, where hold repair took 51 min; the ECO stage and the GDS took 16
min more, and the sign-off run 72 min.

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
margins). All tracks start their new clusters within one round, and each
old cluster stays open until a hit WINDOW ticks after its last hit, so 40
clusters are open for 52 hits after each boundary. ``hl_busy`` rises when
fewer than eight labels are free, counting the hits in flight. The bench
therefore allows ``hl_busy`` at 20 tracks only from 4 hits before to 81
hits after each boundary, and measures 798 busy cycles there and none
elsewhere. 8,000 cycles at 20 tracks would need more labels.

Runs before this one
--------------------

* Build with the layout inputs of the first rework (three queue entries in
  registers), stopped in detailed routing once the bench showed that three
  entries leave the macro idle at 20 tracks. No figure of it is used.
* First sign-off run of this build: ``SIGNOFF FAIL`` on slack alone, 62 of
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

Sign-off
--------

``signoff run signoff/hitclust.toml --record`` (signoff 1.6d): ``SIGNOFF
FAIL``, 28 checks passed; goals failed on the die area; routing open on its
'tool:' row (the 66 bond pads on TopMetal2, tried again with this run);
frozen, rebuilt, levels and record not applicable. DRC has no marker,
electrical passes 28 of 28 items and slack 63 of 63.

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2/max: 1.1001e+07 (at most 1.095e+07)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (1de0a99)
     - Release 2.1 candidate (f30862b)
   * - Setup, func and bist, slow / typical / fast
     - +0.3181 / +2.6245 / +3.1139 ns
     - +0.1477 / +2.2344 / +2.8949 ns
   * - Setup, shift, slow
     - +2.2852 ns
     - +2.2831 ns
   * - Hold, worst
     - +0.0470 ns (shift, fast)
     - +0.0580 ns (fast, every mode)
   * - ``irq`` register clock against the port registers' mean, slow
     - 0.400 ns early (limit 0.5)
     - 0.262 ns early (limit 0.5)
   * - Die, core
     - 3,303.84 um square (10.92 mm2); core 2,593.44 x 2,593.08 um
     - 3,316.80 um square (11.00 mm2); core 2,606.40 x 2,604.42 um
   * - Utilization
     - 53.07%
     - 53.05%
   * - Registers, logic cells, placed cells
     - 6,459; 44,792; 64,778
     - 6,576; 46,768; 67,337
   * - Wire length, vias
     - 4,228,389 um; 448,354
     - 4,354,414 um; 466,216
   * - Power, workload, slow corner
     - 117.8 mW (65.8 mW in the pads)
     - 118.8 mW (65.8 mW in the pads)
   * - IR drop, slow corner
     - 4.164 mV (0.386% of 1.08 V)
     - 4.340 mV (0.402% of 1.08 V), 5.42 mV at 1.25 times
   * - Current density, slow corner
     - 15.00% worst (VDD, Metal1), 18.75% at 1.25 times
     - 17.63% worst (VSS, Metal1), 22.03% at 1.25 times
   * - Mutants
     - 26 of 30 (86.7%), control 18 of 20 (90%)
     - 27 of 30 (90%), control 18 of 20 (90%)
   * - Coverage
     - 100% lines, 100% branches
     - 99.85% lines (1,338 of 1,340), 99.82% branches (560 of 561)
   * - Bench, gatesim, LVS
     - 16 of 16, 24 of 24, 29 of 29
     - 16 of 16, 24 of 24, 29 of 29

The worst setup path is still the ``irq`` output. The two lines and the branch
that coverage misses are the clearing of ``window_match``, which feeds only
the ``a_head_op`` assertion and changes only on a design error. The mutant
survivors are 11, 13, 28, 98 and 108 (doc/verification.rst).

The die grew because the cells measured at the floorplan grew from 788,740 to
815,798 um2 (3.4%), mostly the four queue registers and their lookups, and the
core is sized from them for 53% routed utilization. At 53.4%, inside the
routed band of 52.5% to 53.5%, the floorplan step gives a die of 3,307.50 um
square (10.94 mm2), and ``make ci-flow`` places it at 52.02%. That build is
not made yet.

Own checks
----------

``make signoff-rtl`` passes (rtl 6 of 6), and every own check of ``make
signoff`` passes with its bad input rejected: floorplan, scan shift (eight
chains of 822 flops), four-state reset, utilization 53.05%, current density,
pad list, signal layers, tools, the assertion bench (12 of 12 runs at c6d566b;
the planted bugs stopped in 11, 12, 12, 7 and 10 of 12 runs), timing with
fill, spare cells (1,989 in 117 groups, 1,404 logic, 2.15% of 65,348, largest
distance 174.4 um) and their stages, and the ``REVISION`` pairs (0x0201).

Timing with the sealed GDS's fill, grounded (1,529,102 fill shapes): setup
+0.1167 ns (func and bist, slow corner), +2.1129 typical, +2.8115 fast, shift
+2.0694 slow; hold +0.0607 ns (fast corner).

What is open
------------

* The die area goal; the build at 53.4% is next.
* The routing check's 'tool:' row; ``make signal-layers`` stands in.
* The hand-off views of the candidate were not made, nor a digest of its GDS.
* At 20 tracks the bench allows ``hl_busy`` at the cluster boundaries, where
  the label margin is reached; 8,000 cycles there would need more labels.
* Mutant survivors 28, 98 and 108 remain weaknesses of the bench.
