Hit clusterer specification
===========================

The hit clusterer is a stand-alone chip in IHP SG13G2 that sits between one
256x256 event-mode hybrid pixel sensor and a downstream readout. It receives
time-ordered hits at up to 42.5 Mhit/s, groups hits that touch in space
(eight-neighbour) and in time (a programmable window) into clusters, and sends
each cluster out once it has aged. The core runs on the 85 MHz link clock that
the upstream forwards. The chip is one flat level, ``hitclust``, with the top
module ``hitclust_top`` (86 pads, test muxes) holding ``hitclust_core``.

You will find the pins, the protocols and the register map in the Hit
clusterer interface. This document describes what the chip does
with the hits and how the logic is built to do it at one hit every two cycles.

Function
--------

Hits
~~~~

A hit is 40 bits wide and arrives as two 20-bit beats on ``hl_data``.

.. list-table:: Hit fields
   :header-rows: 1

   * - Field
     - Bits
     - Beat
   * - column
     - 8
     - beat 0, bits 19:12
   * - row
     - 8
     - beat 0, bits 11:4
   * - time stamp bits 13:10
     - 4
     - beat 0, bits 3:0
   * - time stamp bits 9:0
     - 10
     - beat 1, bits 19:10
   * - time over threshold (ToT)
     - 10
     - beat 1, bits 9:0

Time stamps are 14-bit tick counts that wrap. Inside the chip every hit gets an
extended time of 22 bits, so that windows, ages and member offsets are exact
for any cluster that the hit store can hold (1,024 members at most 4,095 ticks
apart span less than 2^22 ticks).

Extended time and late hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hits are processed in arrival order. For each hit, the chip forms the step
``d = (t - t_prev) mod 2^14`` from its time stamp ``t`` and the low 14 bits of
the reference time ``t_prev`` (the extended time of the last hit that was not
late, zero after a reset). Then:

* If at least one cluster is open when the hit is classified (after the hits
  ahead of it, before step 1 of the clustering rules) and ``d >= 2^14 - K``,
  the hit is late. It is
  counted in ``LATE_COUNT`` and processed with the extended time ``t_prev``,
  which stays unchanged. ``K`` is the ``LATE_BAND`` register (0 to 8,191; 0
  turns the late band off).
* Otherwise the hit's extended time is ``t_prev + d`` (modulo 2^22), and this
  becomes the new ``t_prev``.

A step of 2^13 or more that is not late is a time jump. Because the window is
at most 4,095 ticks, a jump ages every open cluster, so each one closes before
the hit joins anything. When no cluster is open, no hit is late, so any time
stamp becomes the new reference.

Clustering rules
~~~~~~~~~~~~~~~~

The rules below define the output exactly. The reference model (model/)
implements them in this order, and the testbench compares the chip against it.
For each hit, in arrival order, with extended time ``T``:

1. Every open cluster whose last-hit time ``L`` has ``T - L > WINDOW`` is
   closed (it has aged).
2. The neighbour clusters are the open clusters that hold a member on the hit's
   own pixel or on one of its eight neighbours. Pixels outside the sensor do
   not exist, so edge and corner pixels have fewer neighbours.
3. With no neighbour cluster, the hit starts a new cluster. Otherwise the
   neighbour clusters merge into one cluster, and the hit joins it.
4. The last-hit time of the cluster becomes ``T``.

A cluster also closes when the idle timer expires, when you write ``FLUSH``,
and when the core runs short of labels or record slots while its input is
stopped (a forced close, see `Resource limits`_). A core reset or the start of
BIST discards every cluster that has not been sent.

Every cluster leaves the chip exactly once, as one header word followed by one
word per member, with no other word in between. Clusters that close in
different cycles leave in that order, and clusters that are closing at the same
time leave in round-robin label order. Members leave in the order of the cluster's member
list. Both orders depend on labels, which the model does not give, so compare
clusters as a set and the members of a cluster as a set.

.. list-table:: Cluster words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 31
     - 1
   * -
     - 30:25
     - 0
   * -
     - 24:14
     - member count (1 to 1,024)
   * -
     - 13:0
     - first time stamp: low 14 bits of the earliest member's extended time
   * - member
     - 31
     - 0
   * -
     - 30:23
     - column
   * -
     - 22:15
     - row
   * -
     - 14:5
     - ToT
   * -
     - 4:0
     - time offset: member's extended time minus the first time, saturated at 31

Two hits on one pixel in one cluster are two members with the same column and
row. Late hits carry the offset of the reference time they were processed
with.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The core accepts one hit every two cycles without a pause (42.5 Mhit/s at
85 MHz) and sends one word per cycle. This rate needs the hits to spread over
the four map banks, because every erase that is written waits for a write
cycle in which no hit writes its bank. Hits whose map words and erases all
fall in one bank run at about one hit every four cycles (15,920 cycles for
4,000 single-pixel hits), and hits in two banks in random order at 2.2 to 2.3
cycles per hit. A merge of k clusters takes k write cycles of the table
controller, so a run of merges among hits that join clusters outside the
table cache can raise ``hl_busy`` for a few cycles (six merges of two in six
rounds of 13 hits among twelve such tracks: about ten cycles). With
uncorrelated hits at full rate every cluster has one member, so the cluster
link carries exactly one word per cycle (a header and a member per hit).

A hit's map entry is written within 9 cycles of its second beat reaching the
pads, for every hit that was accepted while ``hl_busy`` was low (the
specification's latency limit). Derivation: the beat is registered at the pad
at the end of cycle 0, the bank addresses at the end of cycle 1, and the write
happens in cycle 7, or in cycle 8 when the hit waits one cycle for a read
cycle of the map. An RTL assertion checks this on every bypassed hit.

Architecture
------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``link_rx``
     - pad registers, frame and beat pairing, ``hl_busy``, drop and link-error counters
     -
   * - ``in_fifo``
     - 256-hit FIFO with a bypass when it is empty
     - ``u_fifo_lo`` 2P 256x32, ``u_fifo_hi`` 2P 256x16
   * - ``map_lookup``
     - bank addresses, 3x3 read, capture flops at the bank pins, extraction,
       forwarding, masked writes and erases, skip list, map clearing
     - ``u_map_bank0`` to ``u_map_bank3`` 1P 2048x64
   * - ``cluster_table``
     - parent pointers, last-hit times, open, closing and free bits and close
       batch numbers in flops, find, window check, aging, one-cycle merge,
       label pool, table controller
     - ``u_ctab`` 1P 64x64
   * - ``hit_store``
     - member records, next pointers, free-slot list
     - ``u_rec_lo`` 1P 1024x32, ``u_rec_hi`` 1P 1024x16, ``u_next`` and
       ``u_free`` 1P 1024x16
   * - ``cluster_out``
     - close scanner, forced closes, streamer, erase queue, cluster link
     -
   * - ``spi_regs``
     - SPI slave, registers, interrupt, crossings to ``clk``, ``REVISION``
       tie pairs
     -
   * - ``mbist``
     - March C- on all eleven macros at once through their BIST ports
     -

Every SRAM sits behind a wrapper (``sram_1p``, ``sram_2p``) that ties
``A_DLY`` and ``B_DLY`` to 1, joins the functional and BIST ports and checks
the BIST read data. Clock gates (``sg13g2_slgcp_1``) sit behind ``clock_gate``,
synchronizers behind ``sync_2ff``, reset synchronizers behind ``reset_sync``,
and the test clock mux behind ``clock_mux``.

The sizing parameter is ``N_CLUSTERS``, the number of labels (open-cluster
entries). Labels are log2(``N_CLUSTERS``) bits wide. See `Size`_ for the value.

Map
~~~

The map holds one byte per pixel, ``{occupied, label}`` with the label in the
low bits. A 64-bit word holds a 4x2 pixel group, so the sensor makes 64x128
groups. With ``gx = column / 4`` and ``gy = row / 2``, the group lives in bank
``{gy[0], gx[0]}`` at address ``{gy[6:1], gx[5:1]}``, and pixel
``(column mod 4, row mod 2)`` is byte ``(row mod 2) * 4 + column mod 4`` of the
word. The 3x3 neighbourhood of any pixel spans at most two groups in x and two
in y, of different parities, so one read per bank returns all nine pixels.
Neighbours outside the sensor are masked. Writes use the bit mask (``A_BM``),
so a hit writes only its own byte and an erase clears only one byte, with no
read-modify-write.

Pipeline
~~~~~~~~

One hit enters every two cycles. The map alternates a read cycle (all four
banks read) and a write cycle (the hit's byte, and erases in the other banks).
Cycles count from the cycle in which the second beat is at the pads.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - pad
     - second beat on ``hl_data``
   * - 1
     - RX
     - pad register holds it, hit assembled, bank addresses computed and
       registered next to the banks (FIFO bypassed when it and its read stage
       are empty)
   * - 2
     - RD
     - read cycle: addresses at all four banks
   * - 3
     - MO
     - bank outputs (9.0 ns clock-to-output at the slow corner) captured in
       flops at the bank pins, with no logic in between
   * - 4
     - EX
     - nine pixel bytes extracted, pixels matched against the two hits ahead
       that have not yet written the map, extended time and late band
   * - 5
     - FD
     - find: root = parent[label] for each neighbour label (the forest is kept
       flat), forwarded labels included; window check and aging of every
       label in parallel; roots registered
   * - 6
     - MG
     - merge: R is the lowest-numbered joinable root, or the lowest-numbered
       free label; every parent equal to a merged root becomes R and
       last_time[R] = T, all in one cycle; record slot taken
   * - 7
     - WR
     - write cycle: the hit's byte ``{1, R}`` written with the bit mask, record
       written, table operation queued

Hits k+1 and k+2 read the map before hit k writes it, so two forwarding
registers keep the pixel and R of the last two hits through MG, and EX and FD
use them. A forwarded label goes through parent[] like any other, because hit
k+1 may have merged hit k's root. The parent pointers written at the end of MG
are read by the next hit's FD in the next cycle.

The merge in MG goes from the registered candidate roots to the written
parent pointers in one cycle, and with 48 labels it is the longest path of
the core. Three choices keep it short:

- The four candidates are compared pairwise at once, and the survivor R is
  selected one-hot (``cand_select``), so the enables of the parent pointers,
  the open bits and the time clock gates come from the candidate registers
  without R being encoded and decoded between.
- FD writes a copy of the candidates (``group_root``, ``group_valid``) for
  each group of 12 labels (``MERGE_GROUPS`` = 4), and the parent comparators
  of a group read only its own copy. A single copy drove 192 comparators with
  0.2 pF and took 3.7 ns of buffering at the slow corner.
- The lowest free label is found one-hot from the used bits, which are
  registered, in parallel with the selection.

R could also have been chosen in FD and registered, but FD then holds the
whole selection after the parent lookup, and FD has only 0.3 ns to spare.

Hazard rules
~~~~~~~~~~~~

Each rule below closes a failing case of the design review table.

Replay
   A hit that cannot go on (no free label, no free record slot, skip list full
   or table queue full) is replayed from RD
   together with the hit behind it. It holds no root while it waits and reads
   the map again, so nothing ever waits on it.

Own pixel
   A hit whose own pixel holds a joinable label joins that cluster, and its
   member is marked no-erase, so the pixel is erased once per cluster. If the
   label's root is open but out of the window, that root is aged by the same
   comparison and closes at once. If the root is closing (aged, flushed or
   being streamed) and its erase of the pixel has not yet been written, the
   hit writes its byte anyway and enters the pixel, with the closing root, in
   the skip list (``SKIP_DEPTH`` entries). The erase queue drops that root's
   erase of the pixel and removes the entry. The root is stored because a
   younger cluster on the same pixel can be streamed first, and its erase must
   not be the one dropped. An entry is also removed when its root is released.

Erase after read
   Every erase written to the map is compared with the own pixels of the hits
   between RD and the skip-list insertion in MG. A hit whose own pixel was
   erased after its read makes no skip entry, because no erase of that pixel
   is left to drop.

Label release
   A label is freed three cycles after the last erase of its cluster has been
   written or dropped, so every hit that read the map before that erase has
   passed FD. An RTL assertion checks that no label is allocated while a hit
   that read it is between RD and FD.

Aging
   The window check in FD compares every label's last-hit time with the
   hit's extended time in parallel. A root found aged has its open bit cleared
   and its closing bit set in that cycle, so it is never joinable after the
   first hit that ages it, however long it waits to be streamed. It joins the
   close batch of that cycle, and the close scanner takes it only after every
   root of an earlier batch (see `Closing and streaming`_).

Late and jump
   Classified in EX from the reference time as defined under `Extended time
   and late hits`_. "At least one cluster open" includes the cluster of the
   hit ahead in MG. A flush or forced close can still fall in the hit's FD
   cycle. If it leaves no cluster open, the hit is classified again there as
   not late, and its extended time becomes the new reference.

Closes
   Every close (aging, flush or forced) clears the root's open bit in the
   write cycle of FD, so a hit in FD sees the close of the cycle before, and no
   hit ever refers to a root that closes under it.

Busy
   ``hl_busy`` is high while the core is in reset, initializing or in BIST,
   while the FIFO holds a hit, while fewer than eight labels or eight record
   slots, plus one for each hit between RD and MG, are free, and while the
   table queue or the skip list is nearly full, counting hits in flight. For the skip list, the entries kept past the
   current cycle (not those whose erase is dropped in it) plus the hits
   between RD and MG must stay below ``SKIP_DEPTH`` - 2, which leaves room
   for the three hits that can still arrive after ``hl_busy`` rises. A hit
   takes the bypass only while ``hl_busy`` is low, so no bypassed hit is ever
   replayed. It changes only on the
   two-cycle frame (Hit clusterer interface, section Hit link).

Resource limits
~~~~~~~~~~~~~~~

When fewer than eight labels or eight slots are free, nothing is closing or
being streamed, and either the input has stopped (FIFO and pipeline empty) or
the hit at the head of the pipeline is being replayed for want of a label or a
slot, the open cluster with the earliest last-hit time (lowest label on a tie)
is closed to free resources. It is counted in ``FORCED_COUNT``. With an
upstream that obeys ``hl_busy`` the input stops before the labels run out, so
forced closes happen only in pauses. The second condition keeps an upstream
that ignores ``hl_busy`` from stalling the core for good.

The idle counter starts once the input path is empty (no hit in the FIFO or
the pipeline), which is at most 10 cycles after the last second beat when no
hit waits in the FIFO, and it restarts at every beat. When it reaches ``IDLE_LIMIT``, and on a write of
``FLUSH``, every open cluster closes. A new ``IDLE_LIMIT`` applies at once,
so a count that has already passed a lower new limit closes every open cluster
in the next cycle.

Cluster table
~~~~~~~~~~~~~

The flops hold, per label, the parent (label bits), the last-hit time
(22 bits), the open, closing and free bits and the close batch number
(6 bits). The table SRAM (64x64) holds
per root the head slot, the tail slot, the member count and the first
extended time. The head of a list is always the hit that started the cluster,
so it is never a no-erase member and needs no bit. A new cluster's entry goes
into the controller's cache in the hit's own write slot and does not pass the
queue. A hit that joins one cluster updates its root's entry and links the
previous tail to its slot. A merge of k clusters splices their lists into R's
(k-1 splices and one append, k link writes) and takes the earliest first time.

The table controller takes joins and the streamer's header reads from one
in-order queue of at least eight entries, so the hit pipeline does not stall
on merges and a close always sees every earlier join. In each cycle it makes
one access to ``u_ctab`` (a new entry, a header read, a write-back or a fill)
and one step of the operation at the head of the queue (a splice, an append
or a cached header). It keeps five table entries in flops, so the clusters
that a merge joins are normally still cached when the merging hit arrives,
and a run of hits that join one cluster needs no SRAM read.

.. list-table:: Table cache
   :header-rows: 1

   * - Event
     - Cache
     - ``u_ctab``
   * - new cluster
     - takes the spare way, unless the head or an operation up to the one
       being filled needs it, or a write-back has just emptied it for a fill
     - one write in the hit's write slot: the entry itself, which leaves the
       copy clean, or the write-back of the dirty way it displaces, which
       leaves the copy dirty. An entry that cannot take the spare way is
       written here and stays uncached.
   * - join queued
     - its root becomes the most recently used way
     -
   * - root missing in one of the first four operations of the queue
     - filled into the spare way, after its write-back when it is dirty.
       The macro output is written straight into the way, and the
       operations that need it wait until it is there.
     - one read, and one write for a dirty spare way
   * - splice
     - frees the merged root's way, marks the survivor dirty
     -
   * - header of a cached root
     - served from the way, which is freed
     -
   * - header of another root
     - none
     - one read

The controller fills the missing roots of the first four operations of the
queue in queue order, so the write-back and fill of one join run on the macro
while the join ahead of it waits for its fill or its link slot. A run of joins whose roots
have left the cache thus costs two macro cycles per join, the hit slot's two.
A fill in flight already answers to its root in the lookups, so a root is
never filled twice.

The spare way is chosen one cycle ahead from the registered cache state. It
is a free way, else the least recently used clean way, else the least recently
used dirty way, and never a way that a fill is using. It avoids the ways that
the first four operations need while another way is left, and never takes
one that the head operation needs. In the cycle that uses it, it is checked
once more against the ways of the head and of every operation up to the one
being filled. Every decision of the controller is thus made from flops, and
no decision waits for the macro output of the same cycle. The use order is
kept as one bit per pair of ways.

Ways are ranked in hit order, so a join that leaves the queue late does not
push out the clusters that the hits behind it created. Five ways are needed
for a four-way merge at full rate, which needs its four new clusters and still
holds the root of the previous merge. Clean ways go first, so the few joined
roots among many single-hit clusters stay cached until their header.

Splices and appends are made only in the cycle before a write cycle. Their
link write to ``u_next`` then falls in a write cycle, where the record macros
are busy with the hit anyway, and the streamer keeps every read cycle. A merge
of k therefore takes 2k cycles of the controller, which a merge of four just
fits within its five hits.

A header is answered in the order asked. A cached header waits until no
header read is in flight, since a read returns two cycles after it starts.

The first four operations of the queue are held in their own registers,
each loaded from the one behind it on a pop (the fourth from the queue's fifth
entry) and from the pushed operation when the queue holds fewer, so the cache
lookups start at a flop rather than behind a 16-way read of the queue. An
assertion (``a_head_op``) holds the registers to the queue's first four
entries whenever the queue holds them.

Hit store
~~~~~~~~~

A record (48 bits in ``u_rec_lo`` and ``u_rec_hi``) holds column, row, ToT and
the 22-bit extended time. A next-pointer word in ``u_next`` holds the slot of
the next member and that member's no-erase bit, so no extra write marks a
member. The free-slot list is a
circular list in ``u_free``, filled with 0 to 1,023 during initialization. One
slot is popped per hit and one pushed per streamed member.

Memory schedule
~~~~~~~~~~~~~~~

Each macro port does at most one access per cycle. In a two-cycle slot:

.. list-table::
   :header-rows: 1

   * - Memory
     - Hit pipeline
     - Streamer and erase queue
   * - map banks
     - read cycle: all four banks; write cycle: the hit's bank
     - write cycle: one erase in each other bank (a dropped erase takes no
       access)
   * - ``u_ctab``
     - new: one write; join or merge: none on a cache hit, else one read per
       missing root and one write-back per dirty spare way
     - one header read per cluster that is no longer cached
   * - ``u_rec_lo``, ``u_rec_hi``
     - one write
     - one read
   * - ``u_next``
     - one link write per join (k for a merge), in write cycles
     - one read
   * - ``u_free``
     - one read (pop)
     - one write (push)
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - port A push, port B pop
     -

Every single-port memory of the store and the table is busy for at most two
accesses per hit, which is one hit per two cycles at full rate. A merge of
clusters that are still cached costs no table access and saves k-1 header
reads later. A join whose root has left the cache costs a fill, and a
write-back when the spare way is dirty, which are the two cycles of its own
hit slot. Per cluster of m hits that is at most one new entry, m-1 fills, m-1
write-backs and one header read, 2m accesses in the 2m cycles of its hits.
While no hit arrives, the streamer uses both cycles of the slot and reads one
member per cycle.

Closing and streaming
~~~~~~~~~~~~~~~~~~~~~

Closes happen only in write cycles. Every write cycle in which at least one
root closes (by age, ``FLUSH``, the idle timer or a forced close) starts a
close batch with the next 6-bit number, counted modulo 64, and each root of
the batch keeps that number until it is taken. The close scanner takes roots
only from the oldest batch that still holds one, in round-robin label order
after the last root taken, and moves on to the next batch once that one is
empty. A root stays closing until it is taken, so at most 48 batches hold
roots, and a number is never reused while a root still carries it.

The scanner reads a registered mask of the oldest batch's roots
(``oldest_closing``), which ``cluster_table`` updates in each write cycle,
after the take of the cycle before. The stored numbers are compared there,
away from the scanner, the find in FD and the merge in MG. The mask already
holds the next batch in the read cycle after the last root of a batch is
taken, so the scanner can still take one root in every read cycle.

The streamer takes the roots in the order of the scanner, reads each table
entry through the queue, then walks the member list. The header word
enters the output FIFO together with the first member. The record
and the next pointer are read at one address, and the next pointer returns to
the address in the same cycle. Each member's slot returns to the free list,
and each member's pixel, unless marked no-erase, goes to the erase queue, one
queue per bank. The erase at the head of a queue is dropped in the next write
cycle if it matches a skip entry, since it writes nothing. Otherwise it is
written in the first write cycle in which the hit does not write that bank.
When the last erase of a cluster has been written or dropped, every label
whose parent is its root is freed, three cycles later.

Reset and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets both clock domains. It is asserted asynchronously and
released through a reset synchronizer in the ``clk`` domain. The SPI shift
register and bit counter are reset asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high, with no synchronizer, because ``sclk`` runs only during a
transfer. ``rst_n`` must not be released during a transfer. In test mode the
synchronizers are bypassed, and ``rst_n`` drives every reset pin.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - everything, registers to their reset values
     - nothing
   * - ``CORE_RESET`` (SPI)
     - every ``clk`` register except the SPI-facing registers: pipeline,
       table, store pointers, counters, frame
     - configuration, ``IRQ_ENABLE``, ``IRQ_STATUS``, BIST results, SPI state
   * - ``BIST_START`` (SPI)
     - as ``CORE_RESET``, held until BIST ends
     - as ``CORE_RESET``
   * - ``spi_cs_n`` high
     - SPI shift register and bit counter
     - everything else

After every core reset and after BIST, the core clears all four map banks and
fills the free-slot list before it drops ``hl_busy`` (2,048 cycles, one write
per bank per cycle), because SRAM contents are random at power-up and after
BIST. ``hl_busy`` falls 2,051 or 2,052 cycles after ``rst_n`` rises, 2,059 or
2,060 cycles after the 32nd rising ``spi_sclk`` edge of a ``CORE_RESET``
write, and 2,052 cycles after BIST ends (``STATUS`` bit 3 set), so about
25,110 cycles after a ``BIST_START`` write. The spread of one cycle comes from
the synchronizers. While the core is in reset, initializing or in BIST,
``hl_busy`` is high, ``cl_valid`` is low, and beats on the hit link are
discarded.

Memory BIST
~~~~~~~~~~~

A write of ``BIST_START`` puts the core (all but ``mbist`` and ``spi_regs``)
into its soft reset and runs March C- on all eleven macros at once through
their BIST ports:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
ten operations per word.

The first pass sweeps addresses 0 to 2,047. A smaller macro takes part only
while the address lies inside it. The two-port FIFO macros write through port
A and read through port B in this pass. A second pass sweeps 0 to 255 with the
ports swapped. The single-port macros repeat the test on their first 256 words
(64 for ``u_ctab``) in this pass, which costs no time. Every macro is idle for
one cycle on each side of a change of its BIST enable and for one cycle when
the ports swap.

BIST takes 10 x 2,048 + 10 x 256 = 23,040 cycles of operations plus 11 cycles
of setup, swap and drain (23,051 cycles from the start pulse to the end),
under the limit of 50,000. Each wrapper compares the read
data with the expected background and keeps a sticky fail bit. At the end,
``BIST_DONE`` is set, ``BIST_FAIL`` holds one fail bit per macro, the
``BIST_DONE`` interrupt source is set, and the normal initialization follows.

Test
~~~~

Full scan in eight balanced chains shifts at 20 MHz on ``hl_clk``. Scan inputs
are ``hl_data[7:0]`` and scan outputs ``cl_data[7:0]``, muxed in
``hitclust_top`` by ``test_mode`` through the kit cells ``g_scan_mux[i].u_mux``.
In test mode the SPI flops are clocked from ``hl_clk`` through the test clock
mux, so one scan clock serves every chain. Scan flops are ``sg13g2_sdfrbp_1``,
and the clock gates' test enables are driven by ``scan_en``.
``spi_miso`` is held low in test mode, since the SPI flops then shift on the
scan clock and the pin would carry no register data.

The RTL ties each scan mux's ``A1`` input low. The flow replaces every flop by
its scan twin before the power grid is built, and stitches the chains after
global placement (``flow/scan_stitch.tcl``). The flops, 6,576 in release 2.1,
are split by height into eight bands, south to north, with 822 flops each. Chain ``i`` takes
band ``i``, enters at ``hl_data[i]``, runs west to east and back in 50 um rows,
and ends on the ``A1`` input of the mux in front of ``cl_data[i]``. The first
stage of each synchronizer is followed in its chain by its second stage, so no
chain ends on a first stage and a first stage feeds no other flop. The flow
writes the order of each chain to ``scan_chains.tsv`` beside its databases.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``sclk``
   * - ``func``
     - 0
     - 0
     - 11.764 ns
     - 100 ns
   * - ``bist``
     - 0
     - 0
     - 11.764 ns
     - 100 ns
   * - ``shift``
     - 1
     - free
     - 50 ns
     - not used

In shift mode ``scan_en`` is timed both ways, so the capture cycle between the
SPI flops and the core flops is checked for setup and hold on the common clock.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix after tapeout is made in the metal and via layers alone, on the base
layers of the first tapeout. Two parts of the design serve it.

``REVISION`` (SPI address 0x0F) reads 0x0201, major 2 and minor 1. Each of its
16 bits comes from its own pair of kit tie cells (``u_revision``, module
``revision_tie``), a tie-high and a tie-low placed side by side, of which only
one drives the bit. A metal change steps the value by moving a bit's wire to
the other cell of its pair. The cells are kept through synthesis and every
flow stage, so the open cell of each pair stays in the layout.

Spare cells, named ``spare_*``, stand in groups over the standard-cell area.
Each group holds a scan flop with reset (``sg13g2_sdfrbp_1``), two NAND2, two
NOR2, two inverters, a MUX2, an XOR2, an AOI21, an OAI21, a buffer of drive 4
and their tie cells. Every input is tied, every output is open, and the flops
are on no clock tree and no scan chain. The groups stand at most 200 um from
any point of the standard-cell area, with more of them over the cluster table
and the lookup's registers. They are added after global placement and no later
stage moves, resizes or removes them.

Clock gating
~~~~~~~~~~~~

Register groups that load together under one enable are clocked through
``clock_gate``: each label's last-hit time, the BIST controller, and other
groups where the RTL says so. The gates open during scan shift.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - ``hl_clk`` pad
     - 11.764 ns (85 MHz), 50 ns in shift
   * - ``sclk``
     - ``spi_sclk`` pad
     - 100 ns (10 MHz)
   * - ``cl_clk``
     - generated on port ``cl_clk`` from ``clk``
     - follows ``clk``

``cl_clk`` is taken at the root of the clock tree, next to the ``hl_clk`` pad,
and runs to its pad outside the tree. The ``cl_ready`` round trip then gains
the tree's insertion delay, while the data words, launched from the leaves,
still arrive inside the 5.3 ns budget.

Clock tree
~~~~~~~~~~

The flow's clock tree step builds one tree for the flops and one for the SRAM
clock pins and clock gates, joined at the root. Leaf clusters take at most
eight sinks within 100 um, because the kit's fanout limit of 8 applies to
clock nets too, and the trunk gets a buffer every 300 um. The forwarded clock
leaves the root through a chain of four ``sg13g2_buf_16`` buffers from beside
the ``hl_clk`` pad to the ``cl_clk`` pad (``flow/cts_repair.tcl``). Into
10 pF the output pad's rising edge is about 0.5 ns slower than its falling
edge at the fast corner, which is more than the tree and the flop put ahead
of a data word. Two delay cells in front of each ``cl_data`` and ``cl_valid``
pad keep the words behind the clock (``flow/cluster_link_delay.tcl``).

In shift mode the SPI flops take ``hl_clk`` through the test clock mux, 0.3 ns
(fast corner) to 0.9 ns (slow corner) after the core flops. The flow's
constraints hold ``test_mode`` low, so its repair sees neither the removal
check of ``rst_n`` at the SPI flops that it resets directly nor the hold check
where a scan chain enters an SPI flop from a core flop. The same holds for the
core reset synchronizer, which ``rst_n`` reaches through the test mode bypass
gate (0.14 ns short on the fifth full pass). Two delay cells in front of each
such reset net and one in front of each such scan input cover them
(``flow/shift_hold_delay.tcl``); each path has 50 ns of setup in shift mode,
and in func mode the delayed reset keeps 4.2 ns of recovery slack at
placement.

``irq`` has 4.0 ns of output delay and drives 10 pF, which takes its pad
4.36 ns at the slow corner behind a sharp edge and 4.56 ns behind a 0.4 ns
edge. Of the 11.414 ns that remain after uncertainty, about 0.5 to 0.7 ns go
to the flop, so the clock may reach the ``irq`` flop at most 2.2 to 2.5 ns
after the ``hl_clk`` pin, as the pad sees a slow or a sharp edge. The flow
places the flop beside its pad after global placement, with a ``buf_16``
beside it that drives the wire to the pad and a ``buf_1`` that takes its scan
load (``flow/port_registers.tcl``), so that the flop sees a light load and
the pad a sharp edge. The margin was -0.0054 ns on the fourth full pass,
with the flop 1,031 um away, -0.064 ns on the fifth, with the flop beside
the pad but driving it itself, +0.245 ns on the sixth with both buffers,
and +0.225 ns on the seventh (sign-off, slow corner). After the clock tree
the flow clocks the flop two tree levels higher (``flow/cts_repair.tcl``).
Where the buffer at that level already drives eight loads, the kit's fanout
limit, the flop gets its own copy of that buffer, fed from the level above.
``irq`` is the port to watch when the tree changes.

Sizes and margins
-----------------

Size
~~~~

``N_CLUSTERS`` is set to 48. Below 48 the workload no longer runs at one hit
every two cycles (2.05 cycles per hit at 40, 3.16 at 32), so 48 is the value
nearest the planned 31,000 cells that keeps the throughput. Its first
synthesis has 41,526 cells without ABC buffers (34,469 at 32 and 47,104 at
64), 34% above the plan. The count per unit is recorded in runs/.

The core sustains one hit every two cycles as long as the labels in use stay
below ``N_CLUSTERS`` - 10 (38), because ``hl_busy`` keeps eight labels free
and one more for each hit between RD and MG (up to three at full rate).
Labels in use are the open clusters and, for 10 to 15 more, the clusters that
are being streamed or wait for their erases and release, as long as the hits
spread over the four map banks. When the erases of one bank fall behind,
closed clusters keep their labels until the labels in use reach the
``hl_busy`` margin (eight labels free besides one for each hit between RD and
MG), and ``hl_busy`` then paces the input. A merged cluster keeps the label
of every cluster merged into it until it is released. The workload keeps up
to 20 clusters open at full rate, and at 48 labels it runs at exactly 2.0
cycles per hit. With more open clusters, ``hl_busy`` rises and the rate
falls.

``SKIP_DEPTH`` is set to 10. A hot pixel, or two pixels of one map word hit in
turn, makes a skip entry with every hit once each hit ages the cluster of the
one before. The entry is held for nine cycles, from MG until its erase is
dropped, so one hit every two cycles keeps five entries. In the cycle in which
``hl_busy`` is decided, at most four of them are kept past that cycle and at
most three hits lie between RD and MG. That is seven, below ``SKIP_DEPTH`` - 2,
and the three hits that may follow still find room. With eight entries the
same traffic ran at 3.11 cycles per hit.

Port budgets
~~~~~~~~~~~~

The upstream leaves 35% of the period, so ``hl_data`` and ``hl_valid`` arrive
7.6 ns after ``hl_clk`` at the pins (11.764 x 0.65), leaving 4.16 ns minus the
uncertainty (0.35 ns) for the input pad and the capture flop setup against the
clock's pad and tree. ``hl_busy`` has 7.6 ns of output delay, so as a one-cycle
path it would leave 3.8 ns for clock tree, flop, wire and a pad driving 10 pF.
It changes only on the two-cycle frame, so it is timed as a two-cycle path,
23.528 - 7.6 - 0.35 = 15.6 ns.

The cluster link has 5.3 ns of output and ``cl_ready`` input delay against
``cl_clk``. A round trip from ``cl_clk`` through the downstream and back to a
register has 11.764 - 0.35 - 5.3 = 6.11 ns for the ``cl_clk`` output pad into
10 pF (about 4.3 ns) and the ``cl_ready`` input pad (0.7 to 1.9 ns). Taking
``cl_clk`` from the tree root adds the insertion delay to this budget.

SPI inputs and ``spi_miso`` have 40% of the 100 ns ``sclk`` period.

SRAM capture path
~~~~~~~~~~~~~~~~~

The 2048x64 banks give their data 9.0 ns after the clock at the slow corner.
With 5% derate (9.45 ns), 0.35 ns of uncertainty and a flop setup of about
0.1 ns, 1.86 ns remain for the wire from the bank pin to the capture flop, so
the capture flops sit at the bank pins with no logic in between. The other
macros give their data after 5.1 to 7.3 ns and are captured in the same way,
except ``u_next``, whose output returns to the store address in the same cycle
(7.3 ns of a 11.4 ns budget).

Floorplan
~~~~~~~~~

The die is square and the core is sized to 53.4% utilization (standard cells
and macros over the core area). The macros cover 2.550 mm2. The floorplan is
described with its measured figures in the Floorplan document.

Power grid
~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 is joined to every core supply pad.
TopMetal2 straps run horizontally and TopMetal1 straps vertically across the
core. Metal5 straps cross the SRAMs' Metal4 supply pins in a macro grid, and
Metal1 follow-pins feed the rows. Static IR drop and current density are
judged at the slow corner (1.08 V, 125 C), where every target of the
specification is set, on the workload's power at that corner, from the real
pads. The drop limit is 24 mV (2% of 1.2 V) at 1.25 times that power.
Sign-off holds the drop to 1.6% of the supply at the measured power, which at
1.08 V is 17.3 mV (21.6 mV at 1.25 times), so it is the stricter bar.
Current density must stay under 70% of the technology LEF's DC limit at 1.25
times the power, which is 56% at the measured power, in every strap, via and
pad connection.
