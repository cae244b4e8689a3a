Release 1.0
===========

Release 1.0 is commit a8d027c, tagged ``v1.0``. This record says how it was
built and judged, and compares its figures with the README.

Build
-----

1. ``git clone`` of the repository at commit 46a0b12 into a new folder, with
   no ``build/`` (a fresh clone has none, so every stage started empty).
2. The flow to the sealed GDS, one make target a stage, at the flow's 8
   threads: ``make`` of ``1_synth.odb``, ``2_floorplan.odb``,
   ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
   ``5_3_fillcell.odb``, ``5_route.odb``, ``6_final.odb`` and
   ``6_final_sealed.gds``. The flow ended with setup +0.126 ns and hold
   +0.083 ns on its own extraction.
3. ``git pull`` to a8d027c, which changes only signoff/pending: the rows of
   the four misses that 46a0b12 removes were dropped, since the command fails
   a pending row under which nothing fails. make's content stamps reran no
   stage: the log of the next step starts with the sign-off run.
4. ``make signoff SIGNOFF_FLAGS=--record``: the sign-off run at 8 jobs, the
   RTL comparison alone and every own check with its bad input; exit 0.
5. ``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release``,
   the release bars, in a run of its own.
6. ``make views`` and ``make views-bad``, then ``make pad-list-doc``, ``make
   grid-report``, ``make image`` and ``make image-routed``, whose outputs are
   the committed pad table, grid report, maps and pictures.

The command refuses ``--release`` together with ``--record``, so the record
ran first. The clone's parent folder held a link to the locked files, so
that the lock check compared them (2 of 2 items).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - 63 s
   * - floorplan
     - 23 s
   * - global placement
     - 144 s
   * - resizing and detailed placement
     - 246 s
   * - clock tree
     - 221 s
   * - global route
     - 546 s
   * - detailed route and fill cells
     - 1,726 s
   * - repair after routing, two rounds
     - 2,214 s
   * - final report and GDS
     - 210 s
   * - seal ring and fill
     - 418 s
   * - flow in all
     - 1 h 37 min (17:44 to 19:21 UTC)
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 65 min (the sign-off run 60 min, then the RTL comparison and the own
       checks)
   * - ``make views``, ``make views-bad``
     - 2 min 2 s, 22 s
   * - release run
     - 40 min (20:47 to 21:27 UTC; LVS last at 2,382 s)

Verdict
-------

The release run ends ``SIGNOFF FAIL hitclust (not signed off): 29 passed;
failed: routing; not applicable: frozen, rebuilt, levels, faults``, exit 2.
Under the release bars an open item fails, and the one open item is the
routing check's ``top_layer``: the 66 signal ports are the bond pads, which
are TopMetal2 in the kit's pad ring, and the check holds ports to the top
signal layer, Metal5. Its 'tool:' row in signoff/pending says so; every
signal wire is on Metal1 to Metal5 (``make signal-layers``, passed in step
4). The recorded run of step 4 ends SIGNOFF OPEN with the same single item.
The record check of the release run compared all 17 figures of
runs/signoff.csv and passed 19 of 19 items, every figure equal to the
recorded one.

Figures against the README
--------------------------

The README's targets table was written from the recorded run. The release
run judged the same files (the same digests of the final database, the
sealed GDS and the netlist in its report), and its figures read:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (recorded run)
     - Release run
   * - setup, func and bist, slow corner
     - +0.149 ns
     - +0.14901 ns, ``forward_new_label[1]`` to ``group_valid[7]``
   * - ``irq`` output, slow corner
     - +0.245 ns
     - +0.24466 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.082819 ns
   * - removal, shift, slow corner
     - +0.412 ns
     - +0.41221 ns
   * - IR drop
     - 0.349% VSS, 0.332% VDD
     - 0.34892% (4.19 mV), 0.33183% (3.98 mV)
   * - clock pin slew, port skew
     - 101.65 ps, 0.438 ns
     - 101.65 ps, 0.43818 ns
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30 (86.667%), 16 of 20 (80%)
   * - coverage
     - 100%, 100%
     - 1,223 of 1,223 lines, 500 of 500 branches
   * - bench, gatesim, equiv, rtl
     - 16, 24, 6, 6 items
     - 16, 24, 6, 6 items passed
   * - electrical, clocks, sdc, constrained, corners, grid
     - 28, 21, 30, 26, 15, 11 items
     - the same counts, all passed
   * - power
     - 143.4 mW
     - 143.4 mW
   * - die area
     - 10.82 mm2
     - 1.082e+07 um2
   * - DRC
     - clean
     - 3 of 3 items, 591 rules and density, no marker
   * - LVS
     - clean, 29 of 29
     - 29 of 29, 273,740 instances, 65,023 nets, 70 ports compared
   * - routing
     - one open item (tool row)
     - failed under the release bars: ``top_layer`` only

Utilization (52.94%), current density (17.75%, 22.19% at 1.25 times the
power), the scan shift and the views' read-back are own checks, which ran in
steps 4 and 6 and are not part of the release run; their figures in the
README come from those steps.

What differed or went unchecked
-------------------------------

* A first release run, started beside the recorded run at 6 jobs, was
  killed by the machine's memory after 26 minutes (a sign-off process of
  27 GB); it judged nothing that counts here. The release run above ran
  alone.
* The flow was built at 46a0b12 and judged at a8d027c. The two differ only
  in signoff/pending, which no stage reads.
* Only ``SIGNOFF PASS`` is signed off; the release stands with the routing
  check open under its 'tool:' row, as the README says.
