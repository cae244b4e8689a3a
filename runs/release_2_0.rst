Release 2.0 candidate
=====================

Release 2.0 is a new full-mask layout. It carries five repairs of the RTL
that release 1.2's metal-only layout can't hold, and ``REVISION`` reads
0x0200. The candidate below is not signed off: its recorded sign-off run ends
``SIGNOFF FAIL`` on one DRC marker and one clock buffer's fanout.

Build
-----

One straight build from a fresh clone with an empty ``build/``, 8 threads:
``make build/flow/results/ihp-sg13g2/hitclust/base/6_final_sealed.gds`` at
1a6756d, then ``make signoff SIGNOFF_FLAGS=--record`` at 43601d9, whose only
change over 1a6756d is the bench's skip twins and a coverage exclusion (the
flow's stamps are content hashes, and no flow input changed). After it: ``make
grid-report``, ``make pad-list-doc`` and ``make image-routed`` on the same
results.

The five repairs
----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Release 1.2 RTL (06055dc)
     - Release 2.0 candidate
     - Commits
   * - late hits after a FLUSH (``time_bands``)
     - P leaves after the first FLUSH with first time 5936, ``LATE_COUNT`` 2
       (offsets 3 and 4). Going back in time, the hits after the split keep
       first time 5000 at offsets 3, 4 and 5.
     - offsets 3 and 4: P leaves with the second FLUSH, ``LATE_COUNT`` 0;
       offset 5 puts the flush one hit earlier, where P is late against the
       last of the twenty. Going back in time, the first hit after the split
       is the reference at every offset.
     - 46e898c
   * - ``IDLE_LIMIT`` lowered (``resets``)
     - no cluster 40 cycles after the write of 1000 or of 1
     - the clusters leave within 40 cycles
     - 46e898c
   * - close order (``ready_pause``)
     - a later cluster ahead of the group in 3 of 30 rounds after a FLUSH and
       13 of 30 after an idle close, the later hits out of order in 23 and 20
     - 0 and 0 in 30 rounds each
     - 9c57df5
   * - hot pixels (``noisy_pixel``)
     - 4,420, 4,178 and 4,178 cycles for 1,000 hits, ``hl_busy`` high in
       2,424, 2,180 and 2,180
     - 2,000 cycles each, ``hl_busy`` high in 0
     - 9927f08
   * - merges (``forwarding``)
     - 3,040 cycles for 1,200 hits in merges of two (``hl_busy`` high in
       640), 2,734 with one merge in six hits, 2.950 cycles per hit for merges
       of four with ``OPEN_LABELS`` at 32
     - 2,400 cycles each, ``hl_busy`` high in 0; merges of four at 2.000
       cycles per hit, ``OPEN_LABELS`` peak 20 (printed, not judged)
     - 6cbfc3a, 1a6756d

The release 1.2 column comes from the bench phases run on 06055dc's RTL
before the repairs; the candidate's column from the sign-off bench of
43601d9.

Runs before this one
--------------------

* Straight build at 674c5de, stopped after placement: a table_ctrl path at
  -4.1 ns, -1.42 ns WNS over 811 endpoints after placement repair, and a die
  of 3,319.68 um (11.02 mm2), over the 10.95 mm2 goal. The table cache
  rework (1a6756d) takes every table_ctrl decision from flops, and the core
  origin is rounded per axis (1bc9e02).
* Pilot at 1bc9e02, stopped at placement: die 3,304.32 um.

Sign-off
--------

``signoff run signoff/hitclust.toml --record`` (signoff 1.6d): ``SIGNOFF
FAIL``, 27 checks passed; failed drc and electrical; routing open on its
'tool:' row (the 66 bond pads on TopMetal2).

* drc: one marker, TM2.bR at (1651.92, 2950.06). The top VSS strap of the
  TopMetal2 core grid (2943.72 to 2947.72 um) lies 4.68 um below the VSS core
  ring (2952.40 um); the rule asks 5.0 um for lines over 2.5 um wide with a
  parallel run over 50 um. The core height changed with the per-axis origin,
  and the strap pitch put the last strap next to the ring.
* electrical: fanout of the clock buffer ``clkbuf_4_7_0_clk_regs`` is 9, the
  limit 8, in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func and bist, slow / typical / fast
     - +0.1916 / +2.6193 / +3.1100 ns
   * - Setup, shift, slow
     - +2.3459 ns
   * - Hold, worst (shift, fast)
     - +0.0436 ns
   * - Die, core
     - 3,303.84 um square (10.92 mm2); core 2,593.44 x 2,593.08 um
   * - Utilization
     - 53.07%
   * - Registers, logic cells, placed cells
     - 6,459; 44,792; 64,797
   * - Wire length, vias
     - 4,228,471 um; 448,277
   * - Power, workload, typical
     - 117.8 mW (65.8 mW in the pads)
   * - IR drop, slow corner
     - 4.159 mV (0.385% of 1.08 V)
   * - Current density, slow corner
     - 14.98% of the LEF limit worst (VDD, Metal1), 18.73% at 1.25 times
       the power
   * - Mutants
     - 26 of 30 (86.7%), control 18 of 20 (90%)
   * - Coverage
     - 100% lines, 100% branches
   * - Bench, gatesim, LVS
     - 16 of 16, 24 of 24, 29 of 29

Own checks
----------

``make signoff-rtl`` passes (rtl 6 of 6), and every own check of ``make
signoff`` passes with its bad input rejected: floorplan, scan shift (eight
chains, 6,459 flops), four-state reset, utilization 53.07%, current density,
pad list, signal layers, tools, the assertion bench (12 of 12 runs, five
planted bugs stopped), timing with fill, spare cells (1,921 in 113 groups,
largest distance 172.1 um) and their stages, and the ``REVISION`` pairs
(0x0200).

Timing with the sealed GDS's fill, grounded: setup +0.1597 ns (func and
bist, slow corner), +2.5550 typical, +3.0763 fast, shift +1.9924 slow; hold
+0.0170 ns (shift, fast corner).

What is open
------------

* The DRC marker and the fanout above. The fanout's cause is the flow's own
  move of the ``irq`` register two tree levels up, onto a level-4 buffer that
  already drove eight buffers. Both are mended in the flow after this build:
  ``flow/pdn.tcl`` lowers the TopMetal2 offset to 19 um on this core (tried
  through the floorplan stage, top strap 5.68 um from the ring), and
  ``flow/cts_repair.tcl`` stops the climb below a buffer with eight loads
  (tried through the clock tree stage on this placement: one level up, onto
  ``clknet_7_58_0_clk_regs``). No full run has been made with them.
* The routing check's 'tool:' row.
