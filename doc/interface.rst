=====================
Interface of roc_chip
=====================

kirkconnel-roc takes the hit streams of twelve front-end chips, keeps every hit through the trigger
latency, and sends one event record for each trigger on four output lanes. This page specifies what
you see at the pads and in the registers, in enough detail to build a testbench from it. The
specification gives the reasons behind these choices.

All multi-bit fields are sent and numbered most significant bit first unless a table says otherwise.
A crossing is one period of the bunch clock (25 ns).

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - Core clock, 120 MHz within 0.5%.
   * - ``bunch_clk``
     - in
     - own
     - Bunch clock, 40 MHz within 0.5%, shared with the front ends. Scan shift clock (20 MHz) in test
       mode.
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, at most 10 MHz, idle low.
   * - ``core_rst_n``
     - in
     - async
     - Core domain reset, active low.
   * - ``bunch_rst_n``
     - in
     - async
     - Bunch domain reset, active low.
   * - ``link_data[23:0]``
     - in
     - ``bunch_clk``
     - Front-end links. Link *k* uses ``link_data[2k+1:2k]``.
   * - ``trig_in``
     - in
     - ``bunch_clk``
     - Trigger line, one bit per crossing.
   * - ``cmd_out[1:0]``
     - out
     - ``bunch_clk``
     - Command lines to the front ends. ``cmd_out[0]`` serves links 0 to 5, ``cmd_out[1]`` links 6 to 11.
   * - ``lane_data[3:0]``
     - out
     - ``lane_clk``
     - Output lanes, double data rate.
   * - ``lane_clk``
     - out
     - forwarded
     - Lane clock, a copy of the bunch clock while the lanes run, low while they are stopped.
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge.
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, changes just after the rising edge. Driven low while ``spi_cs_n`` is high.
   * - ``test_mode``
     - in
     - static
     - Test mode. Clocks every domain from ``bunch_clk`` and takes each reset straight from its pad.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Also opens every clock gate.
   * - ``bist_mode``
     - in
     - static
     - Memory BIST mode. Gives the SRAMs to the BIST controller.
   * - ``scan_in[3:0]``
     - in
     - ``bunch_clk``
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - ``bunch_clk``
     - Scan chain outputs.

In normal operation ``test_mode``, ``scan_en`` and ``bist_mode`` are held low.

Resets
======

Each reset pad is asserted asynchronously and released through a synchronizer in its own domain. Each
domain has three reset synchronizers, one for each copy of its triplicated state. A reset of one domain
alone leaves the other domains running, and never changes the settings that both domains use
(``LINK_ENABLE``, ``TRIGGER_LATENCY``, ``FE_LATENCY_BOUND``). The other core registers (``CONTROL``,
``MAX_HITS``, ``CMD_PAYLOAD``, ``CMD_ISSUE``) take their reset values on a core reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - The builder, the link FIFO read sides, the output buffers, the output unit, the registers' core
       copies, the counters and the BIST controller return to their reset state. The SPI slave's
       finished word and its request are cleared too, and a frame that ends during the reset is dropped.
       Both sides of every link FIFO, of the pending-event queue and of the output crossing are flushed
       (see below). The bunch domain keeps running, and the bunch copies of the settings keep their
       values.
   * - ``core_rst_n`` rises
     - About three core cycles later the core domain runs. It waits 16 core cycles (133 ns) and then
       loads its copies of the bunch settings (``LINK_ENABLE``, ``TRIGGER_LATENCY``,
       ``FE_LATENCY_BOUND``) from the bunch domain, so a reset of the core alone does not change them.
       Until that is done ``STATUS.SETTINGS_SYNCED`` is 0, the builder does not start, and an SPI frame
       that has ended waits and is executed afterwards.
   * - ``bunch_rst_n`` low
     - The receivers, the FIFO write sides, the trigger decoder, the crossing and event counters, the queue
       write side, the lane encoder and the command encoder's bunch side return to their reset state. Both
       sides of every crossing FIFO are flushed. The lanes and ``cmd_out`` go low. The core domain keeps
       running, and an SPI command that it issued may be sent after the reset (see Requests that meet).
   * - ``bunch_rst_n`` rises
     - The bunch copies of the settings hold their reset values until the core domain has sent its own
       copies again, which it does without a request. Links and triggers are ignored until then
       (``STATUS.SETTINGS_SYNCED`` is 0). The crossing counter restarts at 0, crossing 0 beginning at
       the second rising edge of ``bunch_clk`` after the release, so the system must send a BCR on the
       trigger line after a bunch reset before hits and triggers agree on crossing numbers.
   * - ``spi_cs_n`` high
     - Clears the SPI shift register and bit counter. A frame cut short is discarded.

A flush is a four-phase handshake between the two sides of a crossing. The side whose reset is
asserted raises a flush request that stays up until the other side acknowledges it, so even a reset
pulse shorter than one period of the other clock flushes both sides. While a flush is in progress both
sides drop their pointers to empty and accept no transfer. Transfers resume when both sides are out
of reset and the handshake has completed, at most eight periods of the slower clock later.

What a flush discards:

* Link FIFOs: every hit not yet read. The four links of a channel (links 4 *c* to 4 *c* + 3) are
  flushed together, so their flags are always equal. A header's flushed flags cover the flushes that
  started before the header was written. A link's flag is set when the link's last such flush is still
  in progress, or when the event's trigger crossing is older than the crossing at which that flush
  ended. A flush that starts while an event is being built, after its header has been written and
  before its trailer, sets the flushed links' error flags in that event's trailer. A link error or
  overflow that occurs during the flush is not reported.
* Pending-event queue: every trigger not yet taken by the builder. The first trigger accepted after the
  flush carries a dropped count of 15 (unknown) in its header.
* Output crossing: every word in flight to the lanes. The output unit then discards the rest of the
  buffer that it was draining. Records may end part way through. A receiver resynchronizes on the
  next header (type ``1010``).

No port accepts a transfer while the logic behind it is in reset: link words and trigger frames are
ignored, SPI frames are dropped and answered with the ``CORE_RESET`` status, and the lanes and command
lines stay low.

Front-end links
===============

Each link carries the 8b/10b code of one front end at 80 Mb/s, two bits per crossing, sampled on the
rising edge of ``bunch_clk``. ``link_data[2k+1]`` carries the earlier bit of each pair. Each 10-bit
character is sent bit *a* first (the usual 8b/10b order ``abcdei fghj``).

The receiver aligns on the comma K28.5 (either running disparity) at any bit offset. It declares the
link aligned after two K28.5 characters at the same offset. It drops the alignment after a K28.5 at a
different offset or phase, and the K28.5 that drops the alignment counts as the first of the two. It
also drops the alignment after four character errors within 64 characters, the first error's character
included. Those 64 characters are counted from an error that arrives while no count runs, and the first
error after them starts a new count. A character error is a code or disparity error or a control
character other than K28.5. ``LINK_ALIGNED`` shows the state. A link disabled in ``LINK_ENABLE`` loses
its alignment, reads 0 in ``LINK_ALIGNED`` and writes nothing.

Characters after a K28.5 group into 32-bit hit words, four data characters to a word, first character
in bits 31:24. Any number of K28.5 characters may stand between words. A K28.5 that arrives inside a
word discards the partial word and counts as a link error. A word with a character error in any of its
four characters is discarded. A saturated link sends words back to back with no comma, which is
2 M words/s.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - Crossing stamp, the low eight bits of the front end's own crossing counter
   * - 23:14
     - Row
   * - 13:4
     - Column
   * - 3:0
     - Time over threshold

A front end never sends row 1023 with column 1023. That address is reserved for the epoch marker that
the receiver writes into its FIFO. A received hit with this address is discarded and counts as a link
error.

The front-end latency bound *B* (``FE_LATENCY_BOUND``) is the largest number of crossings between a
hit's crossing and the crossing in which its first character starts on the link. A hit that arrives
later than that may be lost and is never assigned to another crossing.

Crossing numbers
----------------

The chip keeps a 16-bit crossing counter in the bunch domain. It counts every crossing and is cleared
by the BCR command on the trigger line, which also clears the front ends' counters. The receiver
extends each hit's 8-bit stamp to 16 bits against this counter when the word's first character is
decoded, taking the most recent crossing whose low eight bits equal the stamp. That is exact while the
first character of every hit is decoded within 255 crossings of its own crossing, which the
configuration rule below guarantees.

Each BCR starts a new numbering. The chip counts BCRs modulo 8 (the BCR count, 0 after a bunch reset)
and tags every hit and every trigger with a count. A hit takes the count at the moment its first
character is decoded. A trigger takes the count of its trigger crossing, which is the count at the
moment its TRIG frame is decoded, or the count before the last BCR when the trigger crossing lies
before that BCR (see Trigger line). A hit matches a trigger only when both carry the same count. Across
counts, every crossing of the older count is older than every crossing of the newer one, whatever their
numbers.

The chip compares counts that are at most three apart, so it keeps no trigger through the third BCR after
its trigger crossing. When that BCR comes (the trigger's count is then three behind the chip's):

* A trigger still in the queue, or taken by the builder with its header not yet written, is discarded.
  It counts as a dropped trigger, and its own dropped count carries over, so the next header's dropped
  count (saturating at 15) includes both. Its event number is not seen again. ``TRIGGER_COUNT`` and
  ``DROPPED_TRIGGER_COUNT`` count it when it is discarded, without saturation.
* An event whose header has been written and whose links are not all complete is ended. The builder
  takes no more hits for it, also none that already wait in a channel, writes its trailer when the
  fill buffer has room, and sets in that trailer the error flag of every link enabled for the event.
* An event whose links are all complete, which waits only for room for its trailer, is finished as
  usual.

The hits held for a discarded trigger or an ended event then expire (see Hit expiry). The chip acts two
to four bunch periods after the edge that samples the BCR's last bit, so a header written in that time
may belong to either case. With BCRs at least *L* + 8 crossings apart, every trigger is kept for at
least *L* crossings after its TRIG frame is decoded.

Before a hit whose upper eight crossing bits or BCR count differ from those of the last marker that the
link wrote, and before the first hit after alignment is gained or the FIFO is flushed, the receiver
writes an epoch marker word into the FIFO. The marker is written when the hit's first character is
decoded. If the FIFO is full at that moment, the marker and its hit are both dropped, and the marker is
written before the next hit instead.

.. list-table:: Epoch marker (FIFO word, never on a port)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - Upper eight bits of the crossing number of the hit that follows
   * - 23:4
     - All ones (the reserved address)
   * - 3
     - Parity: bits 31:24 and 3:0 hold an even number of ones
   * - 2:0
     - BCR count of the hit that follows

The read side rejects a marker whose parity is wrong, whose BCR count is 2 or 3 ahead of the chip's
count (modulo 8), whose count is 1 ahead and whose epoch (bits 31:24) is neither 0x00 nor 0xFF, or
whose count equals the chip's and whose epoch is 1 to 127 ahead of the upper eight bits of the crossing
counter, modulo 256. It keeps the previous epoch and count, so the hits behind the marker are mostly
discarded as expired, and it reports a link error. In normal running only a corrupted SRAM word carries
such a marker. A marker one count ahead is the first one after a BCR, which can reach the read side
just before the chip's own count has moved, and its epoch is then 0x00 or 0xFF. Markers of an older
count, still in a FIFO when a BCR arrives, are accepted.

Receive latency and configuration rule
--------------------------------------

The chip's own receive latency *R* is 24 crossings (``RECEIVE_LATENCY``). It covers the line time of a
word (20 crossings), decoding, the SRAM write and the pointer synchronization. A link is complete for a
trigger crossing *T* once its FIFO has shown a hit newer than *T* (a hit of a newer BCR count counts
as newer), once it holds nothing and the
receive horizon (crossing counter minus *B* minus *R*) has passed *T*, or once the event carries the
link's flushed flag. A link that is complete stays complete until the event ends.

The trigger latency *L* (``TRIGGER_LATENCY``) and *B* must satisfy both

* *L* >= *B* + *R* + 2, and
* *B* + *R* <= 250.

``STATUS.CONFIG_ERROR`` is 1 while either rule is broken. The chip keeps running, but hits may then be
lost or discarded as expired.

Hit expiry
----------

A link FIFO read side discards a hit, without showing it to the builder, when its crossing is older
than the crossing of the event being built, or, with no event being built, older than the crossing of
the oldest pending trigger. With neither present, it discards a hit older than the crossing counter
minus *L* minus 8. The margin of 8 crossings covers trigger decoding and the synchronization of the
queue pointer, so a hit is never discarded just before its trigger becomes visible in the core.
Discarded hits count in ``EXPIRED_HIT_COUNT``.

In the *L* + 8 crossings after a BCR that limit lies before the BCR. It then takes the count before the
BCR and is counted on from the crossing that the BCR cleared, in the same way as the trigger crossing
(see Trigger line). The chip counts it from its own copy of the counter, which can lag by up to two
crossings at the BCR. After a BCR that comes while the chip holds no hit and no trigger, and after a
core reset until the next BCR, the chip instead keeps every hit of the current and the previous count
while the counter is below *L* + 8. In the *L* + 8 crossings after the counter wraps to 0 without a
BCR it keeps every hit of the current count. A hit can therefore be discarded later than the limit
says, never earlier.

These comparisons take the BCR count first (see Crossing numbers), so a BCR, which may come at any
time in running, has the following effects, whatever the counter read when it came:

* A hit whose first character was decoded before the BCR keeps the old count. It is written into the
  record of a trigger for its crossing that was decoded before the BCR, also when the builder takes
  that trigger after the BCR, and into the record of a trigger for its crossing that is decoded in the
  *L* crossings after the BCR. With no trigger being built or pending, it is discarded by the limit
  above. It never matches a trigger for a crossing after the BCR and never makes a link complete for
  one.
* A trigger decoded after the BCR carries the new count when its trigger crossing is at or after the
  BCR. When its trigger crossing lies before the BCR, that is when its TRIG frame is decoded less than
  *L* crossings after the BCR, it carries the old count and its crossing's number in the old count.
* A hit in flight at the BCR, whose first character is decoded after it, is extended against the
  cleared counter and takes the new count. If its front end stamped it after clearing its own counter,
  it gets its own crossing's number in the new count and matches the triggers for that crossing. If
  the front end stamped it before clearing its counter, the stamp counts
  from the old origin, and the hit gets the most recent crossing of the new count whose low eight bits
  equal the stamp. That is its own crossing only when the counter read 255 modulo 256 at the BCR. It is
  written into the record of a trigger for the crossing that it was given, if one comes, and is
  otherwise discarded as expired.

The front ends clear their counters when the forwarded BCR frame reaches them, at least 19 crossings
after the BCR (see Command lines), and may send a hit up to *B* crossings after its crossing. Hits
stamped before the clear can therefore arrive until *B* crossings after the last front end has cleared
its counter, and the records of triggers for crossings from *B* + 6 crossings before the BCR to that
point can hold hits of other crossings or miss some of their own. Send a BCR while the front ends are
idle, or disregard those records.

The chip keeps the point of the last BCR only, so send BCRs at least *L* + 8 crossings apart. When a
second BCR comes less than *L* + 8 crossings after the first, a trigger for a crossing before the first
BCR carries the count between the two BCRs if its TRIG frame is decoded after the second, and its record
holds no hit decoded before the first BCR. A trigger for such a crossing whose TRIG frame is decoded in
the 8 crossings before the second BCR can miss some of those hits too.

Trigger line
============

``trig_in`` carries 5-bit command frames, one bit per crossing, first bit first. The four code words
are at least three bits apart, so a frame with one wrong bit is corrected and a frame with two wrong
bits is either corrected to a wrong command or reported as uncorrectable.

.. list-table:: Trigger-line commands
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - ``11110``
     - IDLE
     - none
   * - ``01101``
     - TRIG
     - push a trigger into the pending-event queue
   * - ``10011``
     - BCR
     - clear the crossing counter, forward BCR on both command lines
   * - ``00000``
     - ECR
     - clear the event counter, forward ECR on both command lines

After a bunch reset the decoder hunts for frame alignment by shifting one bit at a time until it sees
four consecutive exact IDLE frames at one phase. ``STATUS.TRIGGER_LOCKED`` then rises and commands are
decoded. No five bits taken across two consecutive code words at a wrong phase equal IDLE, so while
the line carries valid frames the lock is taken only at the true phase. A frame at distance one from a
code word is corrected to that code word and counted in ``TRIGGER_CORRECTED_COUNT``. It is executed as
that command only when the frame before it was an exact code word, and otherwise it is ignored. A frame
at distance two or more from every code word is ignored and counted in ``TRIGGER_ERROR_COUNT``. An ECR
frame, exact or at distance one, that directly follows a frame read as ECR (exact or at distance one,
executed or not) is not exact: it is ignored and counted in ``TRIGGER_ERROR_COUNT``. Eight frames in a
row that are not exact (corrected, uncorrectable or repeated ECR frames) drop the lock, and the decoder
hunts again. An ignored frame has no effect: it queues no trigger, counts no event and sends nothing on
the command lines. Send at least one other frame between two ECR frames. A trigger line held low reads
as ECR at every phase, so it sends one ECR, and the eight frames after it count in
``TRIGGER_ERROR_COUNT`` and drop the lock. The hunt, which needs IDLE frames, does not lock again until
the line carries them.

Bit errors can make the hunt lock at a wrong phase, and a trigger source can move its frames by some
bits while the decoder is locked. At every wrong phase an IDLE frame reads as a corrected TRIG or BCR,
so while IDLE frames arrive at a wrong phase at most one command is executed, and the lock drops
after eight frames. A few pairs of other frames read as an exact code word at a wrong phase, and such
a frame is executed and lets the corrected frame after it be executed as well. ECR then TRIG, one bit
late, reads as ECR. BCR then TRIG, two bits late, reads as TRIG. IDLE then TRIG, three bits late, reads
as BCR. IDLE then ECR, four bits late, reads as ECR, and two ECR frames read as ECR at every phase, the
second of them a repeated ECR that is ignored.

Crossing *n* is the bunch period that begins with the rising edge at which the crossing counter takes
the value *n*. A BCR whose last bit is sampled at the edge that begins crossing *p* is followed by
crossing 0. A TRIG frame whose last bit is sampled at the edge that begins crossing *n* has the trigger
crossing *n* - *L*, modulo 2^16, with the BCR count of crossing *n*. The exception is a TRIG frame
decoded less than *L* crossings after a BCR, whose crossing *n* of the new count is less than *L*. Its
trigger crossing lies before the BCR, so it carries the BCR count before the BCR and the trigger
crossing *p* + 1 + *n* - *L*, modulo 2^16, which is the number that the crossing had in that count. A
TRIG frame decoded before the first BCR after a bunch reset has the trigger crossing *n* - *L* with
count 0. Its event number is the 16-bit event counter, which counts every executed TRIG frame, dropped
or not. The first TRIG after a bunch reset or an ECR has event number 0.

Pending-event queue
-------------------

The queue holds 16 triggers between the bunch and core domains. A trigger is accepted when the write
side sees a free entry. It learns of the builder's pops two to four bunch cycles late, so a trigger that
arrives just after a pop of a full queue may still be dropped. A dropped trigger adds one to the
dropped count that the next accepted trigger carries (saturating at 15), and to
``DROPPED_TRIGGER_COUNT`` when that trigger is taken by the builder. A trigger that is discarded after
three BCRs counts in the same way (see Crossing numbers).

Events
======

The builder takes the oldest pending trigger and writes one record for it into the fill buffer: a
header, then the matching hits of the enabled links in link order, then a trailer. It reads
``LINK_ENABLE`` when it takes the trigger and uses that value for the whole event, in the header and
for every link. A hit matches when
its 16-bit crossing number equals the trigger crossing. Within a link, hits keep their arrival order.
A hit whose first character starts more than *B* crossings after its crossing is either written into its
record or discarded as expired, and which of the two happens is not specified. When it is written, it
stands among the hits of its own link, behind the ones that arrived before it, and never behind a hit of
a higher link.
Events leave in trigger order. At most ``MAX_HITS`` hit words are written for an event. Further
matching hits are discarded, counted in ``TRUNCATED_HIT_COUNT``, and the trailer's truncated flag is set.

Every record word is 64 bits, and its top four bits give its type.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``1010``
   * - 59:44
     - Event number
   * - 43:28
     - Trigger crossing
   * - 27:24
     - Dropped count: triggers dropped since the previous accepted trigger (15 also means unknown)
   * - 23:12
     - Flushed flags, bit 12 + *k* for link *k*
   * - 11:0
     - ``LINK_ENABLE`` as used for this event

.. list-table:: Hit
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``0101``
   * - 59:56
     - Link number
   * - 55:32
     - Zero
   * - 31:0
     - Hit word as received

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``1110``
   * - 59:44
     - Event number
   * - 43:32
     - Number of hit words in this record
   * - 31:20
     - Link error flags, bit 20 + *k* for link *k*
   * - 19
     - Truncated
   * - 18:0
     - Zero

A link's error flag is set in a trailer when, since the previous trailer, that link had an 8b/10b code
or disparity error, lost alignment, received a comma inside a word or a reserved address, dropped a
hit because its FIFO was full, or had an epoch marker rejected (see Crossing numbers). A link's errors
within four crossings of a reported one are merged into that report and set no flag of their own. A
flush of the link can set the flag as well (see Resets), and an event ended after three BCRs sets the
flag of every link enabled for it (see Crossing numbers).

Output buffers
--------------

Records go into two 512-word buffers used in turn. The builder fills one while the output unit drains
the other in address order. The buffers change over when the fill buffer holds 512 words and the other
is empty, or when the builder has no trigger to work on, the fill buffer holds at least one word and
the other is empty. A record may continue from one buffer into the next. While both buffers are full
the builder waits, and triggers stay in the queue.

Output lanes
============

Each 64-bit record word is split over the four lanes. Lane *i* carries bits 16 *i* + 15 to 16 *i*, as two
8b/10b data characters, the upper byte first. The four lanes send their characters at the same time and
keep separate running disparities. Each character is sent bit *a* first, two bits per crossing: the first
bit of each pair is launched on the rising edge of ``lane_clk`` and the second on its falling edge.
``lane_data`` and ``lane_clk`` leave through identical output stages, so their edges are aligned within
1.5 ns at the pins, and a receiver samples the data with a delayed copy of ``lane_clk``.

When no word is ready, the lanes send K28.5. After four K28.5 characters in a row with still no word,
the lanes stop: ``lane_clk`` and ``lane_data`` go low and stay low. When a word is ready again, the lanes
start at negative running disparity with two K28.5 characters (``001111 1010``, then ``110000 0101``),
then the words. At full load the lanes run 4 M words/s, so a full buffer drains in 128 us.

Command lines
=============

Each command line is low when idle. A frame is 16 bits, one bit per crossing, launched on the rising
edge of ``bunch_clk``: a start bit of 1, a 3-bit opcode and a 12-bit payload. The two lines are driven
in lockstep. A frame on one line or both keeps both busy, and the next frame on either line starts at
least two low bits after it ends.

.. list-table:: Command frames
   :header-rows: 1

   * - Opcode
     - Command
     - Payload
     - Source
   * - ``001``
     - BCR
     - bunch periods from the edge that samples the last bit of the trigger-line BCR to the edge that
       launches this start bit, at least 3
     - trigger line, both lines
   * - ``010``
     - ECR
     - bunch periods from the edge that samples the last bit of the trigger-line ECR to the edge that
       launches this start bit, at least 3
     - trigger line, both lines
   * - ``011`` to ``111``
     - front-end command
     - ``CMD_PAYLOAD``
     - SPI, lines chosen by ``CMD_ISSUE``

A forwarded BCR or ECR waits for a frame in progress on either line to end, and an SPI command waits
until no forwarded command is pending. A forwarded command that waits while a second one of the same
kind arrives is replaced by it, and the payload then counts from the second. The payload lets the front
end place the reset on the right crossing.

SPI
===

The SPI slave works in mode 0: ``spi_sclk`` idles low and both lines are sampled on the rising edge.
The chip changes ``spi_miso`` just after the rising edge at which the master samples the previous bit. A frame is 32 clock periods with ``spi_cs_n`` low. A frame with
fewer than 32 rising edges is discarded. Rising edges after the 32nd are ignored: the frame is executed
once, at its 32nd rising edge, and ``spi_miso`` keeps the level it took there until ``spi_cs_n`` rises.

.. list-table:: Request on ``spi_mosi``
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - Register address
   * - 23:16
     - Zero
   * - 15:0
     - Write data (ignored by a read)

Each frame returns, on ``spi_miso``, the response to the previous complete frame. Bit 31 is on
``spi_miso`` from the falling edge of ``spi_cs_n``, and the chip loads the whole response at the frame's
first rising edge of ``spi_sclk``.

.. list-table:: Response on ``spi_miso``
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``VALID``: the previous frame was executed
   * - 30
     - ``CORE_RESET``: the previous frame arrived while the core was in reset and was dropped
   * - 29
     - ``BAD_ADDRESS``: no register at that address
   * - 28
     - ``READ_ONLY``: a write to a read-only register, ignored
   * - 27:24
     - Zero
   * - 23
     - Zero
   * - 22:16
     - Address of the previous frame
   * - 15:0
     - Read data, or for a write the data field of the request as sent

``VALID`` is 1 for every executed frame, including one that sets ``BAD_ADDRESS`` or ``READ_ONLY``. A
read of an address without a register returns data 0. After a core reset the response reads
``0x4000_0000`` until a frame has been executed.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Min
     - Unit
   * - ``spi_sclk`` period
     - 100
     - ns
   * - ``spi_cs_n`` falling to first rising ``spi_sclk``
     - 50
     - ns
   * - Last falling ``spi_sclk`` to ``spi_cs_n`` rising
     - 50
     - ns
   * - ``spi_cs_n`` high between frames
     - 200
     - ns
   * - 32nd rising ``spi_sclk`` to first rising edge of the next frame
     - 500
     - ns
   * - ``core_rst_n`` rising to the 32nd rising ``spi_sclk`` of a frame that must be executed
     - 100
     - ns

The board and the master may use 40% of the period. A master that changes ``spi_mosi`` and
``spi_cs_n`` on the falling edge of ``spi_sclk`` must have them at the pins within 40 ns of that edge,
which leaves 10 ns to the rising edge at which the chip samples them. The chip launches each later bit of
``spi_miso`` on the rising edge at which the master samples the bit before it. The bit is valid at the
pin within 60 ns of that edge, which leaves the master 40 ns, and it does not change before the edge at
the pin, so the master's hold time is met by the chip's own delay.

Registers
=========

Registers are 16 bits. Unused bits read 0 and ignore writes. Counters are 32 bits at two addresses:
reading the low half copies the high half into a holding register, which the high address returns.
All counters share the one holding register, so read the high half of a counter before the low half
of another. A write of 1 to ``CONTROL.COUNTER_CLEAR`` clears every counter. ``COUNTER_CLEAR`` leaves the
holding register as it is. Settings marked *bunch* are also held in the bunch domain, and an SPI write
to them reaches it within about 17 crossings.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x4B52
     - Chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - [0] ``BUILD_ENABLE`` (the builder takes triggers), [1] ``OUTPUT_ENABLE`` (the output unit drains
       buffers), [2] ``COUNTER_CLEAR`` (write 1, reads 0), [3] ``BIST_START`` (write 1 while
       ``bist_mode`` is high, reads 0)
   * - 0x02
     - ``LINK_ENABLE``
     - RW, bunch
     - 0x0FFF
     - One bit per link
   * - 0x03
     - ``TRIGGER_LATENCY``
     - RW, bunch
     - 200
     - [9:0] *L* in crossings
   * - 0x04
     - ``FE_LATENCY_BOUND``
     - RW, bunch
     - 150
     - [7:0] *B* in crossings
   * - 0x05
     - ``MAX_HITS``
     - RW
     - 1023
     - [11:0] most hit words in one record
   * - 0x06
     - ``CMD_PAYLOAD``
     - RW
     - 0
     - [11:0] payload of the next SPI command frame
   * - 0x07
     - ``CMD_ISSUE``
     - RW
     - 0
     - [2:0] opcode (3 to 7), [4:3] line mask. A write with a nonzero mask and a valid opcode sends one
       frame on each chosen line. [15] reads 1 while a frame waits or is being sent. While [15] is 1,
       writes to ``CMD_PAYLOAD`` and ``CMD_ISSUE`` are ignored.
   * - 0x08
     - ``STATUS``
     - RO
     - 
     - [0] ``CONFIG_ERROR``, [1] ``TRIGGER_LOCKED``, [2] ``QUEUE_EMPTY``, [3] ``QUEUE_FULL``,
       [4] ``BUILDER_BUSY``, [5] ``LANES_RUNNING``, [6] ``BIST_DONE``, [7] ``BIST_FAIL`` (OR of the
       fourteen bits of the ``BIST_FAIL`` register), [8] ``BIST_RUNNING``, [9] ``SETTINGS_SYNCED``
   * - 0x09
     - ``LINK_ALIGNED``
     - RO
     - 0
     - One bit per link, 0 for a disabled link
   * - 0x0A
     - ``LINK_ERROR``
     - RW1C
     - 0
     - One sticky bit per link, set by every event that sets the trailer's link error flag, a hit
       dropped at a full FIFO included
   * - 0x0B
     - ``LINK_OVERFLOW``
     - RW1C
     - 0
     - One sticky bit per link, set when a hit is dropped at a full FIFO
   * - 0x0C
     - ``BIST_FAIL``
     - RO
     - 0
     - [11:0] link FIFO *k*, [12] output buffer 0, [13] output buffer 1
   * - 0x0D
     - ``RECEIVE_LATENCY``
     - RO
     - 24
     - *R* in crossings
   * - 0x10, 0x11
     - ``TRIGGER_COUNT``
     - RO
     - 0
     - Triggers taken by the builder or discarded after three BCRs, plus their dropped counts
   * - 0x12, 0x13
     - ``DROPPED_TRIGGER_COUNT``
     - RO
     - 0
     - Sum of the dropped counts taken by the builder, plus the triggers discarded after three BCRs
   * - 0x14, 0x15
     - ``EVENT_COUNT``
     - RO
     - 0
     - Trailers written
   * - 0x16, 0x17
     - ``HIT_WORD_COUNT``
     - RO
     - 0
     - Hit words written
   * - 0x18, 0x19
     - ``ELIGIBLE_CYCLE_COUNT``
     - RO
     - 0
     - Core cycles in which the builder could move a hit (see below)
   * - 0x1A, 0x1B
     - ``EXPIRED_HIT_COUNT``
     - RO
     - 0
     - Hits discarded as expired, all links
   * - 0x1C, 0x1D
     - ``TRUNCATED_HIT_COUNT``
     - RO
     - 0
     - Matching hits discarded by ``MAX_HITS``
   * - 0x1E
     - ``TRIGGER_CORRECTED_COUNT``
     - RO
     - 0
     - Trigger-line frames corrected (16 bits, wraps)
   * - 0x1F
     - ``TRIGGER_ERROR_COUNT``
     - RO
     - 0
     - Uncorrectable trigger-line frames (16 bits, wraps)
   * - 0x20 to 0x2B
     - ``LINK_HIT_COUNT``
     - RO
     - 0
     - Words read from link *k*'s FIFO, markers excluded (16 bits, wraps)

Writes to read-only addresses set ``READ_ONLY`` in the response and change nothing.

``QUEUE_EMPTY``, ``QUEUE_FULL``, ``BUILDER_BUSY`` and ``LANES_RUNNING`` are sampled in the core domain.
The queue bits count a trigger once its entry has reached the core side of the queue, a few core
cycles after the TRIG frame, and ``LANES_RUNNING`` follows the lanes a few core cycles late.
``BUILDER_BUSY`` is 1 while the builder holds a current event.

Builder throughput
------------------

``ELIGIBLE_CYCLE_COUNT`` counts, for each event, the core cycles from the first cycle after its header
in which the builder can take a hit and one of the event's hits waits at a prefetch head or in a
transport register, up to and including the cycle in which its last hit is taken, less the cycles in
which the fill buffer is full. Refill bubbles and changes of link count. ``HIT_WORD_COUNT`` over
``ELIGIBLE_CYCLE_COUNT``, times 1000, is the builder's throughput in words per thousand cycles. The
builder moves one word per core cycle, so a burst of hits reads close to 1000.

Memory BIST
===========

With ``bist_mode`` high, a write of 1 to ``CONTROL.BIST_START`` runs March C- over all fourteen SRAMs at
once on the core clock: write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1
down; read 1 and write 0 down; read 0. Link FIFOs are written through port A's BIST pins and read
through port B's, output buffers through their single port. ``STATUS.BIST_RUNNING`` is 1 for 5,132
core cycles (2,560 writes, 2,560 reads and 12 cycles of setup and drain), then ``BIST_DONE`` rises and
``BIST_FAIL`` holds one bit for each SRAM that returned a wrong word. If ``bist_mode`` falls during the
run, the run stops, ``BIST_RUNNING`` falls and ``BIST_DONE`` stays 0. ``BIST_DONE`` and ``BIST_FAIL``
keep their values until a ``BIST_START`` starts another run or the core is reset. While ``bist_mode`` is
high the receivers write nothing, and the builder and output unit are held idle. The SRAM contents are
lost: when ``bist_mode`` falls, every link FIFO and both buffers are flushed.

Scan test
=========

With ``test_mode`` and ``scan_en`` high, every flop except the clock gates' latches belongs to one of
four scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds 2,263 flops and shifts one
bit on every rising edge of ``bunch_clk``, so a bit driven on ``scan_in[i]`` appears on
``scan_out[i]`` 2,263 shift cycles later. In test mode ``bunch_clk`` clocks every domain, every clock
gate is open while ``scan_en`` is high, and each domain takes its reset straight from its pad. Hold
``core_rst_n`` and ``bunch_rst_n`` high and ``bist_mode`` low while you shift. The functional inputs
may stay still or change at the same time as ``scan_in``, and the functional outputs carry no meaning
during shift.

Every time below is at the pins and counts from an edge of ``bunch_clk`` at its pad.

.. list-table:: Scan shift timing
   :header-rows: 1

   * - Parameter
     - Value
   * - ``bunch_clk`` in shift
     - period at least 50 ns (20 MHz), high and low for at least 25 ns each
   * - ``scan_in`` and every other input that changes
     - changes 10 to 15 ns after the falling edge (35 to 40 ns after the rising edge)
   * - ``scan_out``
     - valid from 36 ns after a rising edge until the next rising edge
   * - Tester strobe of ``scan_out``
     - 12.5 ns after the falling edge (12.5 ns before the next rising edge)
   * - ``scan_en``
     - changes at the input time above, and no rising edge of ``bunch_clk``, ``core_clk`` or
       ``spi_sclk`` comes in the 25 ns after it, so the next ``bunch_clk`` pulse is left out
   * - ``test_mode``
     - changes while ``bunch_clk``, ``core_clk`` and ``spi_sclk`` are low and both resets are high,
       at least 100 ns before the next clock edge, and stays high for the whole test

Inputs change half a period away from the rising edges, so they never meet a capture edge at any
tree's insertion, and the chip drives ``scan_out`` well ahead of the strobe. The scan shift
simulation on the netlist drives ``scan_in`` and samples ``scan_out`` 12.5 ns after each falling edge.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write and hardware update of one register in the same cycle (RW1C flags)
     - The hardware set wins: a bit that is set in that cycle stays set.
   * - Counter increment and ``COUNTER_CLEAR`` in the same cycle
     - The clear wins, and that increment is lost.
   * - Reading the low half of a counter while it increments
     - The low half and the held high half come from the same cycle.
   * - Low-half reads of two counters, then a high-half read
     - The high address returns the high half of the counter whose low half was read last.
   * - SPI write to a *bunch* setting while the previous write to the settings is still being sent
     - Both are applied in order. The bunch domain sees every settings word, the latest last.
   * - Trigger and a full queue, with a pop in the same or the previous three crossings
     - The trigger is dropped unless the write side has already seen the pop (see Pending-event queue).
   * - Hit word and a full link FIFO, with a read in the same crossing
     - The hit is dropped unless the write side has already seen the read. ``LINK_OVERFLOW`` is set.
   * - Buffer change-over and the last word of the fill buffer
     - The change-over happens in the cycle after the 512th write, and the next word goes to the other
       buffer.
   * - ``MAX_HITS`` write while an event is built
     - The new value applies from the next hit word taken, and the hits taken before keep the outcome
       of the old value. The trailer counts the hit words written, and its truncated flag is 1 if any
       matching hit of the event was discarded.
   * - Forwarded BCR or ECR and an SPI command, on the same line or not
     - The forwarded command goes first unless the SPI frame has started.
   * - Forwarded BCR and ECR both waiting
     - They are sent in the order of their trigger-line frames.
   * - Second BCR while a forwarded BCR waits (or second ECR while an ECR waits)
     - The waiting one is replaced. One frame is sent, with the payload counted from the second.
   * - ``CMD_PAYLOAD`` or ``CMD_ISSUE`` write while ``CMD_ISSUE[15]`` is 1
     - The write is ignored. Both registers keep the waiting command's fields, and no frame is sent for
       this write. The response is that of an executed write.
   * - Bunch reset while an SPI command waits or is sent
     - The bunch side confirms the command at the seventh or eighth rising edge of ``bunch_clk`` after
       the 32nd rising ``spi_sclk`` of the ``CMD_ISSUE`` write. If ``bunch_rst_n`` falls before that
       edge, the frame is sent once, starting at the ninth rising edge after ``bunch_rst_n`` rises, and
       ``CMD_ISSUE[15]`` falls 83 to 92 ns after that frame ends. If ``bunch_rst_n`` falls more than one
       core cycle after that edge, no frame is sent after the reset, a frame on the line is cut and the
       line stays low, and ``CMD_ISSUE[15]`` falls within two core cycles of the falling edge of
       ``bunch_rst_n``. In the core cycle between, either outcome can occur. The frame is never sent
       twice.
   * - BCR and TRIG in consecutive frames
     - The TRIG carries the BCR count before the BCR and the trigger crossing *p* + 5 - *L*, modulo
       2^16, where the BCR's last bit was sampled at the edge that begins crossing *p*. Its record holds
       the hits of that crossing whose first character was decoded before the BCR (see Hit expiry).
   * - TRIG decoded less than *L* crossings after a BCR
     - The trigger crossing lies before the BCR. The trigger carries the BCR count before the BCR and
       its crossing's number in that count (see Trigger line), and its record holds the hits of that
       crossing decoded before the BCR and no hit decoded after it.
   * - BCR while triggers wait in the queue or an event is being built
     - Those triggers keep the old BCR count. Their records hold their hits received before the BCR,
       and no hit of the new count.
   * - Second BCR less than *L* + 8 crossings after a BCR
     - Triggers for crossings before the first BCR whose TRIG frames are decoded after the second, or
       in the 8 crossings before it, can miss the hits decoded before the first BCR (see Hit expiry).
   * - ``TRIGGER_LATENCY`` write in the *L* crossings after a BCR
     - The decoder stamps triggers in the count before the BCR until the counter first reaches the *L*
       in force at that crossing, and in the new count from then on. A trigger decoded after a write
       that shortens *L* below the counter's value, or after one that lengthens it once the counter has
       passed the old *L*, therefore carries the new count and misses the hits decoded before the BCR.
   * - ``LINK_ENABLE`` write while an event is being built
     - The event keeps the value that the builder read when it took the trigger. The new value applies
       from the first event that the builder starts after the write has been executed, a few core
       cycles after the frame's 32nd rising ``spi_sclk``. The receivers follow about 17 crossings
       later (see Registers), and a link that the write enables must align again before it writes,
       so an event can show a link as enabled whose hits of that crossing were never written.
   * - SPI frame in progress while the core is reset
     - The frame completes on the SPI side and is dropped. The next frame's response reads
       ``CORE_RESET``.
   * - Core reset during an SPI frame, after its first rising ``spi_sclk``
     - The frame sends the response that it loaded at its first rising edge.
   * - SPI frame whose 32nd rising ``spi_sclk`` comes less than 100 ns after ``core_rst_n`` rises
     - The outcome is not defined. A frame whose 32nd rising edge comes before ``core_rst_n`` rises is
       dropped.
   * - SPI frame that ends while the core loads its copies of the settings after a core reset
     - The frame waits and is executed when the copies are loaded, about 20 core cycles after
       ``core_rst_n`` rises.
   * - Core reset within about 10 crossings of an SPI write to a *bunch* setting
     - The core and bunch copies both keep the old value or both take the new one.
   * - Core reset within about 8 crossings of a ``CMD_ISSUE`` write
     - The frame is sent with the fields written, or not at all.
   * - Core or bunch reset while a hit, trigger or lane word is in flight
     - Discarded as described under Resets.
   * - ``BIST_START`` while BIST runs, or with ``bist_mode`` low
     - Ignored.
   * - ``bist_mode`` falls while BIST runs
     - The run stops. ``BIST_DONE`` stays 0.

Pads and board
==============

.. list-table::
   :header-rows: 1

   * - Ports
     - Pad cell
     - Board load
   * - inputs
     - ``sg13g2_IOPadIn``
     - 
   * - ``lane_data``, ``lane_clk``
     - ``sg13g2_IOPadOut30mA``
     - 3 pF
   * - ``cmd_out``, ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
   * - ``scan_out``
     - ``sg13g2_IOPadOut4mA``
     - 10 pF

.. list-table:: Timing at the pins
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``link_data``, ``trig_in``
     - rising ``bunch_clk`` at its pad
     - valid from 13 ns after the edge until 2 ns after the next
   * - ``cmd_out``
     - rising ``bunch_clk`` at its pad
     - valid at most 12 ns after the edge
   * - ``lane_data``
     - each edge of ``lane_clk`` at its pad
     - within 1.5 ns of the edge
   * - ``spi_cs_n``, ``spi_mosi``
     - falling ``spi_sclk`` at its pad
     - valid at most 40 ns after the edge, held 0 ns
   * - ``spi_miso``
     - rising ``spi_sclk`` at its pad (the master's sampling edge)
     - valid at least 40 ns before the edge, held 0 ns after it
