Testbench and mutants
=====================

The testbench (tb/hitclust_tb.sv) was first run on the RTL of commit 078d3dc
by ``signoff run --only lock,design,bench,mutants`` in CI's ``make ci``. All
twelve runs pass against the reference model's cases, and the two RTL
assertions (``a_map_write_latency``, ``a_label_in_flight``) and the bench's
port assertion (``a_busy_frame``) did not fire::

    PASS  bench        16 of 16 items passed, 172 s
    figures: bench_workload_hits=4500 bench_workload_cycles=9000
    OPEN  mutants      1 of 2 items passed, 436 s

The workload gives 9,000 cycles for 4,500 hits, exactly 2.0 cycles per hit.

The bench was then strengthened twice against the surviving mutants, and run
with line and branch coverage. The second round was run on the RTL of commit
a70ace1 (scan muxes as kit cells in ``hitclust_top``), which gives the same
draw of mutants as 078d3dc.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - 078d3dc, first bench
     - First round
     - Second round
     - Bar
   * - all modules
     - 21 of 30
     - 21 of 30
     - 25 of 30
     - 26
   * - control logic
     - 12 of 20
     - 15 of 20
     - 15 of 20
     - 14

In the first round BIST must end 23,051 to 23,059 cycles after its start, and
the clustered case gained merges of four clusters on a drained chip, a pattern
that fills all eight skip entries, and twenty erase-after-read races. That
caught the BIST element timing and a skip-list insertion fault.

The second round added the tests below. Each mutant was first shown caught by
its own run, then the full check was repeated::

    OPEN  mutants      1 of 2 items passed, 729 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 0
     - bit 5 of ``parent[24]`` inverted in ``parent[l] == cand_root[2]``
     - clustered: the label ladder, which merges four clusters per bridge
       with labels climbing to 39 on a drained chip, every label in every
       corner and below the surviving root
   * - 3
     - ``skip_addr[3] == erase_addr[2]`` stuck at 1
     - label_reuse: skip twins, where each re-hit pixel has a twin member
       sixteen columns away (same bank, byte and root, another word) whose
       erase comes first, in all four banks
   * - 23
     - bit 0 of ``erase_addr[1]`` stuck at 0 in the compare with entry 2
     - label_reuse: skip twins with the entry on an odd word in bank 1
   * - 16
     - first stage of the request synchronizer inverted on the write toggle
     - spi: a write frame cut short while ``hl_clk`` is held low after
       ``rst_n``; the spurious strobe wrote ``WINDOW`` to 0

Mutant 16 fails with::

    BENCH FAIL WINDOW after a frame cut short before hl_clk started reads 0000,
    expected 0064 (SPI frame cut short before hl_clk starts, cycle 121643)

A third round added one phase to the spi run. It opens 41 clusters whose
oldest is not the lowest label (a cluster at (10,230), then 38 single hits on
row 236 one tick apart, then a hit that joins the first cluster), so the chip
must force one close. The phase checks that the cluster sent is the one at
(3,236), whose last hit is the earliest, and that a later hit still joins the
first cluster. That catches mutant 17, which sets ``age_final`` after the first
search step instead of the last, so that the forced close takes the lowest
open label::

    BENCH FAIL forced close sent 80009290 05731400 05f3143f instead of the
    oldest cluster

With it the draw over all modules reaches 26 of 30 in ``signoff run --only
lock,design,bench,mutants``, with the other eleven runs unchanged. Four
survivors remain, and none of them can change a pin in zero-delay simulation
with the kit's functional SRAM models:

* 7, the BIST compare of ``u_fifo_hi`` stuck at 0. Only a faulty macro gives
  a read that differs.
* 11, ``A_CLK`` of map bank 1 inverted. The bank's inputs change only on the
  rising edge, so the access moves half a cycle earlier with the same inputs,
  and its read data holds through the following write cycle until the capture
  flops take it.
* 13, the clock of the SPI read gate inverted. ``read_hold`` then loads half a
  cycle early, on the falling edge after the second rising edge, from
  registers that change only on rising edges, so it takes the same value.
  The frame reads it 800 ns after bit 7 at 10 MHz ``spi_sclk``. The design
  needs ``hl_clk`` above 3.75 MHz for that at every phase, and the mutant
  above 3.125 MHz, so the two differ only where the design itself returns
  stale data, far below the 85 MHz that the specification gives ``hl_clk``.
* 28, the release-queue age limit 2 changed to 3 in the non-shifting path.
  An entry behind the head never counts fewer erases than the head, so its age
  never passes the head's, and the head leaves at age 2.

The five survivors of the control draw (93, 95, 100, 101, 107) are unchanged,
and that draw stays above its bar.

To repeat one mutant's run, use its ``mutants/runs/NUMBER.log.cmd``. Note that
the bench binary there is built once per check, so a changed testbench needs
a new ``signoff run`` before the command shows the change.

Coverage
--------

``signoff run --only coverage`` measures all twelve runs together:

.. list-table::
   :header-rows: 1

   * - Point
     - Before
     - After the new stimulus
     - After the exclusions
     - Bar
   * - lines
     - 98.53 % (1,205 of 1,223)
     - 98.69 % (1,207 of 1,223)
     - 100 % (1,207 of 1,207)
     - 90 %
   * - branches
     - 97.61 % (491 of 503)
     - 98.41 % (495 of 503)
     - 100 % (490 of 490)
     - 90 %

The spi run gained four pieces of stimulus. A ``FLUSH`` that lands among 200
isolated hits at full rate reaches the flush wait for unmerged hits. Entering
and leaving test mode under ``rst_n`` reaches the test arms of the reset
synchronizer and the SPI frame reset. Write and read frames of 40 clocks reach
the saturated bit counter. A forced-close run against ``hl_busy`` checks
forced closes while the head hit is replayed for want of a label.

The exclusions in signoff/hitclust.coverage.toml, each with its reason, cover
code that no input reaches: the unused codes of two state registers, the
condition of ``a_label_in_flight``, the sticky BIST fail bits, the guard
``~threshold_probe`` in ``FORCE_EVAL`` (cluster_table.sv line 405), the
not-found arm at the end of the forced-close search (line 409), and the clean
victim of the table cache (table_ctrl.sv line 219). The last three are dead
RTL by analysis of the state machines, with no proof run. The exclusion of
line 409 also removes its covered then-arm, because an exclusion matches a
whole line.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
     - Limit
   * - sum of the twelve runs' wall time in Verilator
     - 4.8 s
     - 6.2 s
     - 40 s

The spi run grows most (1.3 s to 2.4 s). The workload still prints
``FIGURE workload_hits 4500`` and ``FIGURE workload_cycles 9000``.

Not run
-------

Gate-level simulation and the netlist checks. The new phases were written to
hold on a netlist (no check looks at the scan outputs, and ``test_mode`` is
held at 0 there), but that was not run.

Round-robin start
-----------------

Survivor 98 of release 2.1's draw loads ``last_taken`` in every cycle without
a header request instead of with one. Its clusters still leave one label after
the other, so the old check, which accepted any starting label, passed. The
``spi`` run now also checks where the round robin starts (aedb2c4). The new
phase ages label 0 out alone, flushes labels 1 to 6 and then 20 new clusters,
which must start at label 7. The mutant ends that run with::

    BENCH FAIL cluster of hit 1 left first after a FLUSH that follows the batch
    of labels 1 to 6, expected that of hit 7, the lowest label above the last
    root taken (round-robin start, cycle 92393)

The sign-off bench and mutation check at aedb2c4 (RTL of release 2.1)::

    PASS  bench        16 of 16 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 702 s
        note: survivor 11 (all): ...
        note: survivor 13 (all): ...
        note: survivor 28 (all): ...
        note: survivor 108 (control): ...

That is 27 of 30 over all modules and 19 of 20 in the control logic. The new
``spi`` run was also simulated outside sign-off on release 2.1's synthesized
and final netlists, with the sign-off gate simulation's build and two seeds,
and passed. At aedb2c4 the sign-off coverage check passed with the same
99.85% of lines and 99.82% of branches, and ``make bench-assert`` and
``make bench-assert-bad`` passed with the same counts (12 of 12 runs, no
assertion fired; the five planted bugs stopped in 11, 12, 12, 7 and 10 runs).
The sign-off gate simulation itself was not run on aedb2c4.
