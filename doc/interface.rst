Hit clusterer interface
=======================

This page gives everything that is seen at the pins of ``hitclust_top`` and
in its registers. The function behind it is in the Hit clusterer
specification.

Pins
----

Every signal passes through an IHP pad cell (``sg13g2_IOPadIn`` or
``sg13g2_IOPadOut30mA``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Description
   * - ``hl_clk``
     - in
     - west
     - 85 MHz link clock, clocks the core (clock ``clk``)
   * - ``hl_data[19:0]``
     - in
     - west, bits 19:15 at the west end of north
     - hit beats; ``hl_data[7:0]`` are scan inputs in test mode
   * - ``hl_valid``
     - in
     - west
     - a beat is on ``hl_data``
   * - ``hl_busy``
     - out
     - west
     - back-pressure, changes only on the two-cycle frame
   * - ``cl_clk``
     - out
     - east
     - forwarded copy of ``hl_clk``
   * - ``cl_data[31:0]``
     - out
     - east, bits 31:21 on the east half of south
     - header or member word; ``cl_data[7:0]`` are scan outputs in test mode
   * - ``cl_valid``
     - out
     - east
     - a word is on ``cl_data``
   * - ``cl_ready``
     - in
     - east
     - flow control from the downstream, launched on ``cl_clk``
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI mode 0, up to 10 MHz, asynchronous to ``hl_clk``
   * - ``spi_miso``
     - out
     - north
     - SPI read data, 0 outside the data phase of a read
   * - ``rst_n``
     - in
     - north
     - asynchronous chip reset, active low
   * - ``irq``
     - out
     - north
     - level interrupt, active high
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - 0 in functional use; static in every signed-off mode

Core supply enters through six ``VDD`` and six ``VSS`` pads, and the pad
supply through one ``IOVDD`` and one ``IOVSS`` pad on each side.

Hit link
--------

A hit is two beats on consecutive cycles, beat 0 then beat 1, with
``hl_valid`` high in both. The upstream launches beats on ``hl_clk``, and the
chip samples them on the next rising edge. The bit layout of the beats is in
the specification (Hits).

Frame
~~~~~

The link runs in frames of two cycles. After every reset of the core
(``rst_n``, ``CORE_RESET`` or BIST), the chip discards beats and holds
``hl_busy`` high until its initialization ends. The first beat that arrives
after ``hl_busy`` falls starts the frame: it is beat 0, its cycle is frame
cycle 0, and every later cycle alternates between frame cycles 1 and 0. From
then on the upstream must put beat 0 of every hit in a frame cycle 0 and beat 1
in the frame cycle 1 that follows.

``hl_busy`` is launched only at the rising edge that starts a frame cycle 0,
and it is stable for the two cycles of the frame. The upstream samples it once
per frame, at the edge that starts the next frame (the frame's second edge),
so the path is timed as a two-cycle path. If the upstream samples ``hl_busy``
low at the edge that starts frame n, it may put a hit in frame n+1. If it
samples it high, it puts no hit in frame n+1.

Until its first hit after a reset, the upstream cannot know the frame phase,
so it must treat ``hl_busy`` as asynchronous and pass it through a
synchronizer before it looks at it. A core reset requested over SPI raises
``hl_busy`` at once, out of frame. The upstream must complete any hit in
progress at that moment and then stay idle while ``hl_busy`` is high.

Beats that break the frame are not hits:

* A beat in frame cycle 0 that is not followed by a beat in frame cycle 1, or
  a beat in frame cycle 1 that does not follow a beat 0, is discarded and
  counted in ``LINK_ERROR_COUNT``.
* Beats that arrive while the core is in reset, initializing or in BIST are
  discarded and not counted. A hit cut by a core reset is dropped and not
  counted.

Acceptance
~~~~~~~~~~

Every complete hit is accepted, also while ``hl_busy`` is high (hits already in
flight when it rose), until the 256-hit FIFO is full. A hit that finds the
FIFO full is dropped and counted in ``DROP_COUNT``, and the ``HIT_DROPPED``
interrupt source is set. An upstream that obeys ``hl_busy`` never loses a hit.
Two hits on one pixel are two members. A late hit is counted in ``LATE_COUNT``
and sets the ``LATE_HIT`` source.

Cluster link
------------

The chip launches ``cl_data`` and ``cl_valid`` on ``hl_clk``, and the
downstream samples them on the rising edge of ``cl_clk``. Every cycle in which
``cl_valid`` is high carries one word, which the downstream must take. A
cluster is a header word (bit 31 set) followed by its member words (bit 31
clear); the layout is in the specification (Clustering rules).

The downstream launches ``cl_ready`` on ``cl_clk``. The chip samples it at
every edge and launches a new word only if it sampled ``cl_ready`` high at the
previous edge. So the downstream must accept up to two words after the edge at
which it drops ``cl_ready``. Words may stop in the middle of a cluster and
resume where they stopped. While the core is in reset, initializing or in
BIST, ``cl_valid`` is low.

SPI
---

The SPI slave uses mode 0 (``spi_sclk`` idles low, data is sampled on the
rising edge and changed on the falling edge), most significant bit first, with
``spi_cs_n`` low for the whole frame. A frame has 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data on ``spi_mosi``, or read data on ``spi_miso``

``spi_miso`` is 0 outside the data phase of a read, and always 0 while
``test_mode`` is high. A read returns the
register's value as it was during the turnaround. A frame that ends before its
32nd bit is discarded.

A write takes effect in the ``clk`` domain. Count the cycles of ``hl_clk``
from the 32nd rising edge of ``spi_sclk``: cycle 0 holds that edge, and cycle 1
starts at the next rising edge of ``hl_clk``. The table gives when each write
takes effect. The spread of one cycle comes from the synchronizer.

.. list-table::
   :header-rows: 1

   * - Write
     - Takes effect
   * - ``WINDOW``, ``LATE_BAND``, ``IDLE_LIMIT``, ``IRQ_ENABLE``
     - cycle 3 or 4
   * - ``CORE_RESET``
     - ``hl_busy`` high from cycle 4 or 5
   * - ``BIST_START``
     - BIST running from cycle 4 or 5, ``hl_busy`` high one cycle later
   * - ``FLUSH``
     - clusters closed in cycle 4, 5 or 6, the next write cycle of the map,
       once the hits that it covers have joined their clusters

For the hits on the link, give each hit the cycle in which its second beat is
on ``hl_data``, on the same count. A ``FLUSH`` closes the cluster of every hit
up to cycle 2 and of no hit from cycle 4 on. The cluster of a hit in cycle 3
can close with it or stay open. A new ``WINDOW`` or ``LATE_BAND`` applies to
every hit from cycle 0 on and to no hit up to cycle -3. A hit in cycle -2 or
-1 can see either value, and a hit that waits in the FIFO (its second beat in
the cycle before ``hl_busy`` rises or later while it is high) sees the value in
force when it leaves the FIFO. The first
rising edge of ``spi_sclk`` must come at least 50 ns after ``spi_cs_n`` falls,
and ``spi_cs_n`` must stay high for at least 100 ns between frames.

The shift register and bit counter are reset while ``spi_cs_n`` is high, so a
transfer works from the first cycle after any reset ends. A transfer during
``rst_n`` low is lost. ``CORE_RESET`` and BIST leave the SPI logic and the
registers marked SPI-facing running.

Registers
~~~~~~~~~

All registers are 16 bits. Unused bits read 0 and ignore writes. Addresses
that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4843
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``CORE_RESET``, bit 1 ``FLUSH``, bit 2 ``BIST_START``; each bit
       written 1 starts its action, and the register reads 0
   * - 0x02
     - ``WINDOW``
     - RW
     - 100
     - 11:0 time window in ticks
   * - 0x03
     - ``LATE_BAND``
     - RW
     - 256
     - 12:0 late band K in ticks (0 turns it off)
   * - 0x04
     - ``IDLE_LIMIT``
     - RW
     - 1024
     - 15:0 idle cycles before every open cluster closes (0 turns it off)
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
   * - 0x06
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - bit 0 ``BIST_DONE``, bit 1 ``HIT_DROPPED``, bit 2 ``LATE_HIT``,
       bit 3 ``LINK_ERROR``, bit 4 ``FORCED_CLOSE``
   * - 0x07
     - ``STATUS``
     - R
     - 0x0022
     - bit 0 running, bit 1 initializing, bit 2 BIST running, bit 3 BIST done,
       bit 4 BIST passed (done and no fail bit), bit 5 ``hl_busy``; bits 3
       and 4 read 0 while BIST runs
   * - 0x08
     - ``BIST_FAIL``
     - R
     - 0
     - 10:0 one fail bit per macro: ``u_fifo_lo``, ``u_fifo_hi``,
       ``u_map_bank0`` to ``u_map_bank3``, ``u_ctab``, ``u_rec_lo``,
       ``u_rec_hi``, ``u_next``, ``u_free`` (bit 0 first)
   * - 0x09
     - ``DROP_COUNT``
     - R, write clears
     - 0
     - hits dropped at a full FIFO, saturating at 0xFFFF
   * - 0x0A
     - ``LATE_COUNT``
     - R, write clears
     - 0
     - late hits, saturating
   * - 0x0B
     - ``LINK_ERROR_COUNT``
     - R, write clears
     - 0
     - beats discarded for breaking the frame, saturating
   * - 0x0C
     - ``CLUSTER_COUNT``
     - R, write clears
     - 0
     - clusters sent, each counted when its last word leaves, saturating
       (wrapped at 0xFFFF up to release 1.1)
   * - 0x0D
     - ``FORCED_COUNT``
     - R, write clears
     - 0
     - forced closes for want of labels or slots, saturating
   * - 0x0E
     - ``OPEN_LABELS``
     - R
     - 0
     - labels in use (open, closing or waiting to be freed); clusters whose
       words wait in the output buffer hold no label
   * - 0x0F
     - ``REVISION``
     - R
     - 0x0201
     - 15:8 major and 7:0 minor revision of the chip's layout (release 2.1
       reads 2.1, releases 1.1, 1.2 and 2.0 read 1.1, 1.2 and 2.0); a
       metal-only change steps the minor field

Each ``REVISION`` bit is driven by one of a pair of tie cells, a tie-high and
a tie-low that sit side by side. A metal-only change moves a bit's wire from
one cell of its pair to the other, so the register tells you which metal
revision a part carries. ``REVISION`` reads the same through every reset and
BIST.

SPI-facing registers are ``WINDOW``, ``LATE_BAND``, ``IDLE_LIMIT``,
``IRQ_ENABLE``, ``IRQ_STATUS`` and ``BIST_FAIL`` with the BIST bits of
``STATUS``. The counters, ``OPEN_LABELS`` and the other ``STATUS`` bits belong
to the core and are cleared by every core reset. A new ``WINDOW`` or
``LATE_BAND`` applies from the next hit that enters EX. Change them only while
no cluster is open if you need every cluster to see one value. A new
``IDLE_LIMIT`` applies at once to the running idle count, so if the input has
already been idle for at least the new limit, every open cluster closes
within a few cycles of the write.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A source
sets its status bit on its event: ``BIST_DONE`` when BIST ends,
``HIT_DROPPED``, ``LATE_HIT``, ``LINK_ERROR`` and ``FORCED_CLOSE`` on every
event of their counter, also when the counter has saturated. Write 1 to a bit
to clear it. An event in the same cycle as the clearing write leaves the bit
set. A write clears a counter, and an event in the same cycle as the write is
counted, so the counter then reads 1. ``BIST_FAIL`` reads 0 while BIST runs
and holds the result of the last run after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write during BIST
     - Configuration and ``IRQ_*`` writes take effect. ``CORE_RESET``,
       ``FLUSH`` and a second ``BIST_START`` are ignored until BIST ends.
       Counter writes are ignored, because the core is in reset.
   * - SPI read during BIST
     - Returns the current value. Core registers read their reset values.
   * - ``FLUSH`` during streaming
     - The clusters of the hits that the flush covers (section SPI) close,
       also those of hits that wait in the FIFO at the write, because the
       flush waits until they have joined their clusters. The clusters
       already closing are streamed with the new ones.
   * - ``FLUSH`` and a hit in the same cycle
     - The hit that meets the close in FD does not join a closing cluster. It
       starts a new cluster, even beside a closed one, and is not late
       against the closed clusters. The hits behind it start or join new
       clusters.
   * - ``CORE_RESET`` during traffic
     - The core drops every hit and cluster that has not left, ``cl_valid``
       falls at once (a cluster may be cut short), ``hl_busy`` rises at once,
       and initialization follows. Beats that arrive meanwhile are discarded.
   * - ``CORE_RESET`` and ``BIST_START`` in one write
     - BIST starts. It resets the core in the same way.
   * - ``FLUSH`` with ``CORE_RESET`` or ``BIST_START`` in one write
     - The flush is ignored, because the reset discards every cluster.
   * - Two hits on one pixel
     - Two members. If the first hit's cluster is still joinable, the second
       joins it. Otherwise the second starts or joins another cluster, and the
       first cluster's erase of the pixel is dropped.
   * - A close and a join on one root in one cycle
     - The close wins. The hit is replayed and starts a new cluster or joins
       another open one.
   * - Erase and hit write on one bank in one cycle
     - The hit's write goes first. The erase waits for the next write cycle.
   * - Hits and erases all in one map bank
     - Every erase waits for a write cycle in which no hit writes its bank,
       so ``hl_busy`` is high about half the time and the chip takes one hit
       every four cycles. No hit is lost.
   * - ``cl_ready`` low and a cluster closing
     - The cluster waits. Labels and slots run short, ``hl_busy`` rises, and
       the streamer catches up once ``cl_ready`` returns.
   * - Idle flush and a beat in the same cycle
     - The flush comes first. The hit starts or joins new clusters.
   * - A forced close and a flush in one cycle
     - The forced close is counted in ``FORCED_COUNT`` and sets
       ``FORCED_CLOSE``.
