Runs
====

One line per run that decided something. Stage is the last stage reached.
Areas are the die and the utilization at that stage. WNS and TNS are setup
figures. Hold is the worst hold slack over modes and corners, overflow is the
global router's, and DRC counts the markers of the kit's deck.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement
     - near ce81d91, ``N_CLUSTERS`` 64
     - detailed placement, no setup repair
     - -14.916
     - -22,510
     - not run
     - not run
     - not run
     - die 3.205 mm square
     - placement.rst
   * - setup repair at placement
     - near ce81d91, ``N_CLUSTERS`` 64
     - detailed placement
     - -0.630
     - -172.7
     - not run
     - not run
     - not run
     - die 3.205 mm square
     - placement.rst
   * - table controller changes
     - near f639293, ``N_CLUSTERS`` 64
     - detailed placement
     - -0.938
     - -32.2
     - not run
     - not run
     - not run
     - die 3.205 mm square
     - placement.rst
   * - label count
     - cbeb90b, ``N_CLUSTERS`` 32 to 64
     - synthesis and bench
     - 
     - 
     - 
     - 
     - 
     - 34,469 to 47,104 cells
     - first_synthesis.rst
   * - trial netlist
     - 078d3dc, ``N_CLUSTERS`` 48
     - detailed placement
     - -0.561
     - -6.316
     - not run
     - not run
     - not run
     - die 3.205 mm square, 54.75% utilization
     - placement.rst, bench.rst
   * - first full pass
     - db7a66e
     - GDS with seal ring and fill, sign-off timing, layout and decks
     - -2.867 (sign-off, slow corner)
     - -307.8 (sign-off, slow corner)
     - -0.100 (shift, fast corner)
     - 0
     - not finished, LVS clean
     - die 3.205 mm square, 56.28% utilization
     - full_pass.rst
   * - route repair trial
     - fc82775 on the first full pass's layout
     - repair on extracted wires, whole reroute
     - -2.867 before, -0.116 after repair, -1.617 after the reroute (flow
       extraction scaled as sign-off's, slow corner)
     - -307.8 before, -451.7 after the reroute
     - +0.040 before
     - 
     - 0 router violations
     - die 3.205 mm square
     - second_pass.rst
   * - second full pass
     - RTL ae63409, flow e7b2fbf
     - GDS with seal ring and fill, complete sign-off run, SIGNOFF OPEN
     - -0.150 (sign-off, slow corner)
     - -2.377 (sign-off, slow corner)
     - met; shift removal -0.057
     - 0
     - 125 markers counted (extra rules left out), LVS clean
     - die 3.205 mm square, 56.35% utilization
     - second_pass.rst
   * - third full pass
     - RTL ae63409, flow 4ecf168, fill 72d9845
     - GDS with seal ring and fill, complete sign-off run, SIGNOFF OPEN
     - -0.289 (sign-off, slow corner)
     - -1.509 (sign-off, slow corner)
     - met in every mode and corner
     - 0
     - 4 markers counted (two density windows), LVS clean, IR drop 0.333%
     - die 3.205 mm square, 56.35% utilization
     - third_pass.rst
   * - fourth full pass
     - RTL a5b25b7, flow 6fc04db, fill 79c6b08
     - GDS with seal ring and fill; sign-off slack, clocks and electrical
       only
     - -0.0054 (sign-off, slow corner, ``irq`` output only)
     - -0.0054 (sign-off, slow corner)
     - +0.059 (func, fast corner)
     - 0
     - not yet judged
     - die 3.289 mm square, 52.95% utilization
     - fourth_pass.rst
   * - fifth full pass
     - RTL a5b25b7, flow b668949, fill 79c6b08
     - GDS with seal ring and fill, complete sign-off run, SIGNOFF OPEN
     - -0.064 (sign-off, slow corner, ``irq`` output only)
     - -0.064 (sign-off, slow corner)
     - removal -0.139 (shift, slow corner); hold +0.070
     - 0
     - 2 markers (Metal4 density, one TopMetal2 notch), LVS clean, IR drop 0.33%
     - die 3.289 mm square, 52.95% utilization
     - fifth_pass.rst
   * - sixth full pass, release 1.0
     - RTL a5b25b7, flow 46a0b12 from a fresh clone, sign-off on a8d027c
     - GDS with seal ring and fill, complete sign-off run, SIGNOFF OPEN
       (routing tool row only); release run
     - +0.149 (sign-off, slow corner)
     - 0.000 (sign-off, slow corner)
     - +0.083 (fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 0.349%
     - die 3.289 mm square, 52.94% utilization
     - sixth_pass.rst, release.rst
   * - seventh full pass, release 1.0.1
     - RTL a5b25b7, flow from a fresh clone of 614ca6b brought to 91d325a
     - GDS with seal ring and fill, complete sign-off run, SIGNOFF OPEN
       (routing tool row only); timing with fill; release run
     - +0.0575 (sign-off, slow corner); +0.0023 with fill
     - 0.000 (sign-off, slow corner)
     - +0.079 (fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 0.347%
     - die 3.289 mm square, 52.93% utilization
     - release_1_0_1.rst
   * - eighth full pass, development build for release 1.1
     - ea9b994 from a fresh clone, twice side by side
     - GDS with seal ring and fill, complete sign-off run, SIGNOFF FAIL
       (routing tool row, one removal path, two clock slew pins); timing
       with fill
     - +0.2038 (sign-off, slow corner); +0.0584 with fill, +0.1665 with the
       wider keep-out on a copy
     - 0.000 (sign-off, slow corner)
     - -0.106 (removal, shift, slow corner); +0.0091 with the ECO fix on a
       copy
     - 0
     - 0 markers, LVS clean, IR drop 0.312%
     - die 3.292 mm square, 53.09% utilization
     - release_1_1.rst
   * - ninth full pass, straight build for release 1.1
     - 6cf6942 from a fresh clone
     - GDS with seal ring and fill, ``make signoff SIGNOFF_FLAGS=--record``,
       SIGNOFF FAIL (routing tool row, port register clock spread 0.504 ns,
       one shift-mode hold path); timing with fill
     - +0.0689 (sign-off, slow corner, ``irq`` output)
     - 0.000 (sign-off, slow corner)
     - -0.004 (shift, fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 0.314%
     - die 3.292 mm square, 53.10% utilization
     - release_1_1.rst
   * - tenth full pass, straight build of 56c4188
     - 56c4188 from a fresh clone
     - GDS with seal ring and fill, ``make signoff SIGNOFF_FLAGS=--record``,
       SIGNOFF FAIL (routing tool row, removal in shift mode -0.001 ns);
       timing with fill
     - +0.3068 (sign-off, slow corner, ``irq`` output); +0.2435 with fill
     - 0.000 (sign-off, slow corner)
     - -0.001 (removal, shift, slow corner)
     - 0
     - 0 markers, LVS clean, IR drop 0.313%
     - die 3.292 mm square, 53.06% utilization
     - release_1_1.rst
   * - eleventh full pass, release 1.1
     - bda01e1 from a fresh clone, straight
     - GDS with seal ring and fill, ``make signoff SIGNOFF_FLAGS=--record``,
       SIGNOFF OPEN (routing tool row only); release run; views; timing with
       fill; metal-only rehearsal
     - +0.3059 (sign-off, slow corner, ``irq`` output); +0.1546 with fill
     - 0.000 (sign-off, slow corner)
     - +0.0496 (fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 0.313%
     - die 3.292 mm square, 53.06% utilization
     - release_1_1.rst
   * - release 1.2, metal-only fix on release 1.1
     - 583ef16 from a fresh clone, straight: ``make eco-base`` (bda01e1,
       equal to its digest), ``make release-1-2-fix``
     - sealed GDS with local refill, ``make release-1-2-signoff
       SIGNOFF_FLAGS=--record``, SIGNOFF OPEN (routing tool row only);
       own checks; release run; views; timing with fill
     - +0.3033 (sign-off, slow corner, ``irq`` output); +0.1544 with fill
     - 0.000 (sign-off, slow corner)
     - +0.0498 (fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 0.3125%
     - die 3.292 mm square, 53.06% utilization
     - release_1_2.rst

   * - release 2.0 candidate, full layout
     - 43601d9 from a fresh clone, straight (flow inputs as at 1a6756d)
     - sealed GDS, ``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF FAIL
       (one DRC marker, one clock buffer fanout 9 of 8; routing tool row);
       own checks; grid report, pad table, picture
     - +0.1916 (sign-off, slow corner)
     - 0.000 (sign-off, slow corner)
     - +0.0436 (shift, fast corner)
     - 0
     - 1 marker (TM2.bR), LVS clean, IR drop 4.16 mV at 1.08 V
     - die 3.304 mm square, 53.07% utilization
     - release_2_0.rst
   * - release 2.0, full layout
     - 1de0a99 from a fresh clone, straight (flow inputs as at 4d38290)
     - sealed GDS, ``make signoff-run SIGNOFF_FLAGS=--record``, SIGNOFF OPEN
       (routing tool row only); own checks; grid report, pad table, picture,
       views, GDS digest
     - +0.3181 (sign-off, slow corner, ``irq`` output); +0.2131 with fill
     - 0.000 (sign-off, slow corner)
     - +0.0470 (shift, fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 4.16 mV at 1.08 V
     - die 3.304 mm square, 53.07% utilization
     - release_2_0.rst
   * - release 2.1 candidate, full layout
     - c6eee90 from a fresh clone (three queue entries in registers first,
       stopped in detailed routing), then the ECO stage again at f30862b
     - sealed GDS, ``make signoff-run SIGNOFF_FLAGS=--record``, SIGNOFF FAIL
       (goals: die 11.00 mm2 over 10.95; routing tool row); own checks; grid
       report, pad table, picture
     - +0.1477 (sign-off, slow corner, ``irq`` output); +0.1167 with fill
     - 0.000 (sign-off, slow corner)
     - +0.0580 (fast corner); -0.3273 (shift, slow) before the ECO change
     - 0
     - 0 markers, LVS clean, IR drop 4.34 mV at 1.08 V
     - die 3.317 mm square, 53.05% utilization
     - release_2_1.rst
   * - release 2.1, full layout at 53.4%
     - 139e448 from a fresh clone, stopped by the end of a session in route
       repair and run on from its saved database; sign-off at e369100
     - sealed GDS, ``make signoff-run SIGNOFF_FLAGS=--record``, SIGNOFF OPEN
       (routing tool row only); own checks; grid report, pad table, picture,
       views, GDS digest
     - +0.2514 (sign-off, slow corner, ``irq`` output); +0.1263 with fill
     - 0.000 (sign-off, slow corner)
     - +0.0608 (fast corner)
     - 0
     - 0 markers, LVS clean, IR drop 3.94 mV at 1.08 V
     - die 3.308 mm square, 53.32% utilization
     - release_2_1.rst

The file signoff.csv is written by the ``signoff`` command itself, with
``--record`` (``make signoff SIGNOFF_FLAGS=--record``). It holds the figures
of the last complete sign-off run, now that of release 2.1. The
pictures in maps/ are the IR drop and current density maps of both rails
that ``scripts/current_density.py`` drew from that run's IR results at the
slow corner (``make grid-report``), and grid.rst is that run's grid report.
routed.png is release 2.1's routed layout (``make
image-routed``). placed.png and spares.png are release 1.1's layout after placement and
with the spare groups highlighted (``make image``, ``make image-spares``),
whose base layers release 1.2 keeps. release_1_2_fix.png shows release 1.2's fix, its spare
cells and nets highlighted (``make image-release-1-2``). The files
release_1_2_masks.tsv, release_1_2_wires.tsv and release_1_2_spares.tsv are
written by ``scripts/eco_masks.py``, ``make eco-wires`` and ``make
eco-spares`` on release 1.2's build, and release_1_1_gds_digest.tsv,
release_2_0_gds_digest.tsv and release_2_1_gds_digest.tsv by
``scripts/gds_digest.py`` from the sealed GDS of releases 1.1, 2.0 and 2.1.
