Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
Each row below is a fault that they showed with a failing case, the fix that
the design carries, and the test or run that covers it. A second set of cases
(rows 15 to 20) came from a later reading of the plan against the
requirements. The status column gives the result of the covering test or run
on the design as it stands: passes, or open with the result of the last run.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 25 22 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A hit reads neighbour label L, the last erase of L's closing cluster is
       written a cycle later, L is freed and reused for a distant cluster, and
       the hit joins that cluster in FD.
     - serious
     - A label is freed three cycles after its cluster's last erase; replayed
       hits read the map again.
     - bench run ``label_reuse``; RTL assertion ``a_label_in_flight``
     - passes
   * - 2
     - Hits k, k+1, k+2 two cycles apart; k+2 neighbours k but reads the map
       before k writes it, and one forwarding register holds only k+1.
     - serious
     - Two forwarding registers; forwarded labels go through parent[].
     - bench run ``forwarding``
     - passes
   * - 3
     - A noisy pixel re-fires just outside the window; the hit waits for the
       old label, which never ages, the FIFO fills and the idle flush splits
       clusters.
     - serious
     - Own pixel with an out-of-window root closes it at once; own pixel of a
       closing cluster is overwritten and put in the skip list; no hit waits.
     - bench run ``noisy_pixel``
     - passes
   * - 4
     - One cluster holds every record slot, or more than 64 clusters are
       live, and the forced close waits for the hit in MG: deadlock.
     - serious
     - Replay without holding a root; busy when fewer than eight labels or
       slots, plus one for each hit between RD and MG, are free; forced close
       only with the input stopped.
     - bench run ``resources``
     - passes
   * - 5
     - A step between 2^13 and 2^14-1 is both a jump and a late hit.
     - serious
     - Late band d >= 2^14 - K, jump band below it, any stamp is the
       reference with no cluster open, window at most 4,095.
     - bench run ``time_bands``; model self-test
     - passes
   * - 6
     - The SPI reset synchronizer runs on sclk, which stops between frames,
       so the first access after a reset fails.
     - serious
     - SPI shift register and bit counter reset asynchronously by rst_n or
       cs_n, with no synchronizer.
     - bench run ``resets`` (SPI read and write as the first transfer after
       rst_n and after the core reset)
     - passes
   * - 7
     - A join is queued behind a merge while its cluster is force-closed and
       its header read, so the hit is never sent.
     - serious
     - Header reads go through the same in-order table queue as joins and
       merges.
     - bench run ``resources`` (every hit sent exactly once)
     - passes
   * - 8
     - After any stall the FIFO never drains at full rate, so later hits miss
       the 9-cycle limit with busy low.
     - serious
     - Busy while the FIFO holds a hit; bypass only with the FIFO and its read
       stage empty; the limit applies to hits accepted with busy low.
     - RTL assertion ``a_map_write_latency`` in every bench run
     - passes
   * - 9
     - Store and table memories are booked at 100%; a ready pause with
       clustered traffic never recovers and labels run out.
     - serious
     - Busy on low labels or slots; four-root entry cache; two-phase
       schedules on the store memories.
     - bench runs ``workload`` (cycles per hit at most 2.0) and
       ``ready_pause``
     - passes
   * - 10
     - The cl_ready round trip misses by up to 0.61 ns with cl_clk taken from
       a tree leaf.
     - serious
     - cl_clk taken from the clock root outside the tree; inputs driven by
       the limits' driver cell.
     - sign-off timing in func and bist, slow and fast corners
     - passes on the second full pass: at the slow corner the cluster link
       outputs meet their 5.3 ns with 1.354 ns to spare and ``cl_ready``
       meets its capture flop with 1.041 ns; at the fast corner their hold
       has 0.498 ns
   * - 11
     - BIST started in mid-traffic: macros are accessed next to a BIST enable
       change, and old table state survives BIST, so slot 0 is issued twice.
     - minor
     - BIST start holds the core in soft reset; idle cycle each side of the
       enable change; normal initialization after BIST.
     - bench run ``bist``
     - passes
   * - 12
     - The last FIFO entry and a new bypassed hit register their addresses at
       the same edge, and one hit is lost.
     - minor
     - Bypass only when the FIFO and its read stage are both empty.
     - bench runs ``forwarding`` and ``ready_pause`` (busy episodes ending at
       full rate)
     - passes
   * - 13
     - A north row of bank2, bank3 and the table SRAM does not fit the core
       width.
     - minor
     - Table SRAM beside the FIFO macros on the north row.
     - floorplan check in CI (scripts/check_floorplan.tcl)
     - passes
   * - 14
     - As a one-cycle path busy misses by 1 ns, and it could change in any
       cycle.
     - minor
     - Busy changes only on a two-cycle frame; the multicycle exception cites
       the bench assertion.
     - bench assertion ``a_busy_frame`` in every run; SDC comment
     - passes
   * - 15
     - A skip-list entry made after its erase was written is never removed;
       the map then keeps a freed label, and after ten such hits the list
       is full and the link hangs.
     - serious
     - Erases written after a hit's read are compared with its own pixel, and
       such a hit makes no skip entry.
     - bench run ``label_reuse``
     - passes
   * - 16
     - The upstream cannot know the phase of a busy frame counted from reset
       release, so it samples busy at the wrong edge half of the time.
     - serious
     - The frame is set by the upstream's first beat after each reset; until
       then the upstream synchronizes busy.
     - bench assertion ``a_busy_frame``; bench run ``resets``
     - passes
   * - 17
     - Aged clusters waiting for the scanner become joinable again when the
       time stamp wraps.
     - serious
     - 22-bit extended time, and aged roots lose their open bit in the cycle
       in which they are found aged.
     - bench run ``time_bands``
     - passes
   * - 18
     - A core reset between the two beats of a hit leaves every later hit
       mispaired.
     - serious
     - Beats are discarded and pairing held during reset and
       initialization; the frame restarts with the first beat after busy
       falls.
     - bench run ``resets``
     - passes
   * - 19
     - Member offsets wrap instead of saturating in clusters longer than 2^14
       ticks.
     - serious
     - 22-bit extended time in records and table entries; offsets computed
       from it.
     - bench run ``time_bands``; model self-test
     - passes
   * - 20
     - Scan capture between the SPI and core flops is untimed in every mode.
     - serious
     - The shift mode leaves scan_en free, so functional and scan paths are
       timed for setup and hold at 20 MHz.
     - shift-mode SDC (constraints/hitclust_shift.sdc); sign-off timing in
       shift
     - passes on the second full pass: setup and hold in shift mode are
       met at every corner, with delay cells in front of the scan entries
       into the SPI flops (``flow/shift_hold_delay.tcl``)
