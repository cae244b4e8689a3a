Release 2.0
===========

Release 2.0 is a new full-mask layout. It carries five repairs of the RTL
that release 1.2's metal-only layout can't hold, and ``REVISION`` reads
0x0200. Its recorded sign-off run ends ``SIGNOFF OPEN`` with 29 checks
passed, on the routing check's 'tool:' row alone, as release 1.2 did.

Build
-----

One straight build from a fresh clone with an empty ``build/``, 8 threads:
``make build/flow/results/ihp-sg13g2/hitclust/base/6_final_sealed.gds`` at
4d38290, then ``make signoff-run SIGNOFF_FLAGS=--record``, ``make
signoff-rtl`` and the own checks of ``make signoff`` at 1de0a99, whose only
changes over 4d38290 are the bench's judged merges of four and the
specification's text (the flow's stamps are content hashes, and no flow input
changed). The own checks that don't read the sign-off run's results ran
beside it, the current density and timing with fill after it. After them:
``make grid-report``, ``make pad-list-doc``, ``make image-routed``, ``make
views`` and ``make views-bad`` on the same results, and the sealed GDS's
digest (runs/release_2_0_gds_digest.tsv). The flow took 1 h 41 min and the
sign-off run about 75 min beside the own checks.

The five repairs
----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Release 1.2 RTL (06055dc)
     - Release 2.0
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
     - 2,400 cycles each, merges of four included, ``hl_busy`` high in 0;
       ``OPEN_LABELS`` peak 20 in the merges of four
     - 6cbfc3a, 1a6756d; merges of four judged from 1de0a99

The release 1.2 column comes from the bench phases run on 06055dc's RTL
before the repairs; the release 2.0 column from the sign-off bench of
1de0a99.

Runs before this one
--------------------

* Straight build at 674c5de, stopped after placement: a table_ctrl path at
  -4.1 ns, -1.42 ns WNS over 811 endpoints after placement repair, and a die
  of 3,319.68 um (11.02 mm2), over the 10.95 mm2 goal. The table cache
  rework (1a6756d) takes every table_ctrl decision from flops, and the core
  origin is rounded per axis (1bc9e02).
* Pilot at 1bc9e02, stopped at placement: die 3,304.32 um.
* Release 2.0 candidate, straight build at 43601d9 (layout inputs as at
  1a6756d), recorded sign-off ``SIGNOFF FAIL`` with 27 checks passed, setup
  +0.1916 ns on the ``irq`` output. Two checks failed:

  * drc: one TM2.bR marker. The top VSS strap of the TopMetal2 core grid
    (2943.72 to 2947.72 um) lay 4.68 um below the VSS core ring (2952.40
    um), where the rule asks 5.0 um for lines over 2.5 um wide. The core
    height had changed with the per-axis origin. ``flow/pdn.tcl`` now lowers
    the strap offset by whole um until the last strap ends at least 1 um
    inside the core (TopMetal2 offset 19 um on this core).
  * electrical: fanout 9 on ``clkbuf_4_7_0_clk_regs``, the limit 8. The
    flow had clocked the ``irq`` register two tree levels up, onto a level-4
    buffer that already drove eight buffers.

* Straight build at 9045366, stopped in the first route repair: the climb
  stopped one level up below the full buffer, and the ``irq`` output read
  -0.304 ns after the tree and -0.607 ns at global route, against -0.131
  and -0.391 ns in the candidate, which ended at +0.1916 ns. The register
  now gets its own copy of the full level-4 buffer, fed from level 3
  (4d38290). Tried through the clock tree stage on that placement first:
  -0.027 ns.

Sign-off
--------

``signoff run signoff/hitclust.toml --record`` (signoff 1.6d): ``SIGNOFF
OPEN``, 29 checks passed; routing open on its 'tool:' row (the 66 bond pads
on TopMetal2, tried again with this run); frozen, rebuilt, levels and record
not applicable. DRC has no marker and electrical passes 28 of 28 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate (43601d9)
     - Release 2.0 (1de0a99)
   * - Setup, func and bist, slow / typical / fast
     - +0.1916 / +2.6193 / +3.1100 ns
     - +0.3181 / +2.6245 / +3.1139 ns
   * - Setup, shift, slow
     - +2.3459 ns
     - +2.2852 ns
   * - Hold, worst (shift, fast)
     - +0.0436 ns
     - +0.0470 ns
   * - ``irq`` register clock against the port registers' mean, slow
     - 0.326 ns early (limit 0.5)
     - 0.400 ns early (limit 0.5)
   * - DRC markers, fanout over 8
     - 1 (TM2.bR), 1 buffer
     - 0, 0
   * - Die, core
     - 3,303.84 um square (10.92 mm2); core 2,593.44 x 2,593.08 um
     - the same
   * - Utilization
     - 53.07%
     - 53.07%
   * - Registers, logic cells, placed cells
     - 6,459; 44,792; 64,797
     - 6,459; 44,792; 64,778
   * - Wire length, vias
     - 4,228,471 um; 448,277
     - 4,228,389 um; 448,354
   * - Power, workload, typical
     - 117.8 mW (65.8 mW in the pads)
     - 117.8 mW (65.8 mW in the pads)
   * - IR drop, slow corner
     - 4.159 mV (0.385% of 1.08 V)
     - 4.164 mV (0.386% of 1.08 V)
   * - Current density, slow corner
     - 14.98% of the LEF limit worst (VDD, Metal1), 18.73% at 1.25 times
     - 15.00% worst (VDD, Metal1), 18.75% at 1.25 times
   * - Mutants
     - 26 of 30 (86.7%), control 18 of 20 (90%)
     - the same draw and result
   * - Coverage
     - 100% lines, 100% branches
     - 100% lines, 100% branches
   * - Bench, gatesim, LVS
     - 16 of 16, 24 of 24, 29 of 29
     - 16 of 16 (merges of four judged), 24 of 24, 29 of 29

The worst setup path is still the ``irq`` output. Its register now sits on
``clknet_irq_clk_regs``, a copy of ``clkbuf_4_7_0_clk_regs`` fed from
level 3, and its clock arrives at 2.036 ns against a mean of 2.436 ns.

Own checks
----------

``make signoff-rtl`` passes (rtl 6 of 6), and every own check of ``make
signoff`` passes with its bad input rejected: floorplan, scan shift (eight
chains, 808 x 3 and 807 x 5 flops), four-state reset, utilization 53.07%,
current density, pad list, signal layers, tools, the assertion bench (12 of
12 runs; the planted bugs stopped in 10, 12, 12, 7 and 10 of 12 runs), timing
with fill, spare cells (1,921 in 113 groups, 1,356 logic, 2.16% of 62,857,
largest distance 172.1 um) and their stages, and the ``REVISION`` pairs
(0x0200).

Timing with the sealed GDS's fill, grounded (1,504,039 fill shapes): setup
+0.2131 ns (func and bist, slow corner), +2.5600 typical, +3.0797 fast, shift
+1.9298 slow; hold +0.0248 ns (shift, fast corner).

What is open
------------

* The routing check's 'tool:' row; ``make signal-layers`` stands in.
