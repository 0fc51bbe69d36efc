=========================
Specification of roc_chip
=========================

kirkconnel-roc is the readout controller of a pixel tracker module. Each module carries one, beside
twelve front-end chips that share its 40 MHz bunch clock. Twelve receivers take the front ends'
8b/10b links and write every 32-bit hit word into a two-port SRAM per link, which holds it through the
trigger latency. A trigger decoder stamps each trigger with its crossing number and pushes it into a
16-entry pending-event queue. The event builder takes the oldest trigger, collects the hits of the
enabled links whose crossing matches it, and writes one record into a ping-pong pair of output
buffers. The output unit sends the records on four 8b/10b lanes with a forwarded clock. An SPI slave
reaches the configuration and the counters, and a memory BIST controller tests all fourteen SRAMs.
The chip is one flat level, ``roc_chip``, which holds the pad ring and one ``roc_core``, in IHP
SG13G2.

The RTL is frozen. At freeze, synthesis gives 968,951 um² of standard cells (flops counted as their
scan versions) and 2,108,006 um² of SRAM, so 53% utilization fixes a core of 2407.86 um and a die of
3117.86 um, both square. The last change before freeze made ``CMD_PAYLOAD`` and ``CMD_ISSUE`` ignore
writes while a command waits (*Design review*, finding S10). After the first sign-off run the clock
gating and the clock trees change as the sections Power and clock gating and Clock trees describe.
Every core unit has one gate on the core trunk again, with its group and copy gates below it, the
bunch tree keeps one gate level with each unit's gates at its tap, and the trees are sized for their
load and balanced without delay cells. This changes the frozen RTL in its clock gates and their enables
only, apart from the crossing tracker, which now sleeps in idle. Cell counts in this document are estimates made before synthesis,
the flop counts and the power budget come from route-3 and its first sign-off run (signoff-1), and the
figures measured since are in *Runs of roc_chip*.

What you see at the pads and in the registers is specified in *Interface of roc_chip*. This document
gives the design behind it and the reasons for it.

Data path
=========

Hits arrive from each link in crossing order and wait in their link FIFO until their trigger arrives
or they expire. The FIFOs are written on the bunch clock and read on the core clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Instances
     - Clock
     - Function
   * - 1
     - Link receiver
     - 12
     - bunch
     - Captures two bits a crossing, aligns on K28.5, decodes 8b/10b, assembles hit words, extends
       their crossing numbers and writes port A of its FIFO SRAM.
   * - 2
     - Link FIFO read side
     - 12
     - core
     - Reads port B, discards markers and expired hits, and keeps ``PREFETCH_DEPTH`` words ready.
   * - 3
     - Group select
     - 3
     - core
     - Passes the next matching word of its four links to the transport register.
   * - 4
     - Trigger decoder
     - 1
     - bunch
     - Decodes 5-bit trigger frames with one-bit correction, counts crossings and events, and stamps
       each trigger.
   * - 5
     - Pending-event queue
     - 1
     - bunch to core
     - Holds 16 triggers with their crossing number, event number and dropped count.
   * - 6
     - Event builder
     - 1
     - core
     - Writes the header, the matching hits of the enabled links in link order and the trailer.
   * - 7
     - Output buffers
     - 2
     - core
     - Two 512x64 single-port SRAMs used in turn.
   * - 8
     - Output unit
     - 1
     - core, then bunch
     - Drains the full buffer, crosses to the bunch clock and drives four DDR lanes and ``lane_clk``.
   * - 9
     - Command encoder
     - 1
     - bunch
     - Forwards BCR and ECR and sends SPI-issued commands on ``cmd_out[1:0]``.
   * - 10
     - SPI slave and registers
     - 1
     - SPI, core, bunch
     - Configuration, status and counters. The settings that bunch units use have a bunch copy.
   * - 11
     - Memory BIST
     - 1
     - core
     - Runs March C- over all fourteen SRAMs through their BIST ports.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Clocks
   * - Link FIFO
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 12
     - 685.49 x 219.77
     - port A on bunch, port B and BIST ports on core
   * - Output buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - core

The macros' datasheet facts that shape the design are these. Clock to data out is 6.62 ns at the slow
corner and 2.41 ns at the fast one. Input hold is about 1.0 ns at slow and 0.4 ns at fast, and input
setup is negative. Every signal pin is on Metal2 along the bottom edge, and the macro blocks Metal1
to Metal4. ``A_DLY`` and ``B_DLY`` are tied to 1. ``BIST_EN`` may change only while ``MEN`` and
``BIST_MEN`` are low, with no access in the cycle before or after. Each ``DOUT`` bit drives exactly one
flop placed beside its pin (``DOUT`` may carry at most 64 fF), and that flop also serves the BIST
comparison. No SRAM is enabled in a cycle without an access, which an RTL assertion checks in every
wrapper.

Clocks and modes
================

The three clocks come from their own pads and are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Setup uncertainty
     - Modes
   * - ``clk_core``
     - ``core_clk``
     - 8.333 ns (120 MHz)
     - 0.25 ns
     - func, bist
   * - ``clk_bunch``
     - ``bunch_clk``
     - 25 ns (40 MHz)
     - 0.75 ns
     - func, bist
   * - ``clk_lane``
     - ``lane_clk``, generated from ``clk_bunch`` and forwarded
     - 25 ns
     - 0.75 ns
     - func, bist
   * - ``clk_spi``
     - ``spi_sclk``
     - 100 ns (10 MHz)
     - 3.0 ns
     - func, bist
   * - ``clk_shift``
     - ``bunch_clk``
     - 50 ns (20 MHz)
     - 1.5 ns
     - shift

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Timing closes at slow
(1.08 V, 125 C) with 5% OCV, and hold also closes at fast.

``core_clk`` and ``bunch_clk`` may each deviate by up to 0.5% from their frequency. The narrowest margin
that this spends is the crossing tracker's (see Crossings). Each crossing number must stay at its
synchronizer for two core periods after its bits have settled, and the bits settle within the 8 ns
crossing bound, so a bunch period less 8 ns must be at least two core periods. That is 17 ns against
16.67 ns at 40 and 120 MHz, and a bunch clock 0.5% fast with a core clock 0.5% slow takes 0.21 ns of
the 0.33 ns. At 1% on both clocks it would take 0.42 ns, so 1% is not supported. A core clock 0.5%
fast keeps its period (8.29 ns) above the 8 ns bound. The other margins counted in core cycles are
wider: the wait of 16 core cycles before the settings restore, the expiry margin of 8 crossings and
the lag of ``crossing_core`` (five core cycles, inside two crossings). A clock 0.5% fast takes 0.04 ns
(core) or 0.13 ns (bunch) of its setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Operation
   * - func
     - ``test_mode``, ``scan_en`` and ``bist_mode`` low
     - Normal operation on the three functional clocks.
   * - shift
     - ``test_mode`` and ``scan_en`` high
     - Every scan flop is clocked from the ``bunch_clk`` pad through the test clock muxes, at 20 MHz.
       Every clock gate is open and every reset comes straight from its pad.
   * - bist
     - ``bist_mode`` high
     - The memory BIST runs at speed on ``clk_core``. Receivers write nothing and the builder and
       output unit are held idle.

Each mode has its own SDC, which treats the mode pins as the table below shows. Where ``scan_en`` is not
fixed, it is timed as an input from ``clk_bunch`` with no input delay, a maximum delay of 25 ns (one
bunch period, clock latency ignored) to every flop and clock gate that it reaches, and no hold check,
so that a change of ``scan_en`` settles before the next capture edge. The func SDC times
``bist_mode`` in the same way, so that the crossing check sees that only its synchronizers take it. The flow builds the chip with
the implementation constraints, which fix only ``test_mode`` at 0 and time ``scan_en`` and
``bist_mode`` in the same way. The mode SDCs are read by sign-off and for the hand-off views.

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - bist
   * - ``test_mode``
     - 0 by case analysis
     - 1 by case analysis
     - 0 by case analysis
   * - ``scan_en``
     - timed from ``clk_bunch``, at most 25 ns
     - 1 by case analysis
     - timed from ``clk_bunch``, at most 25 ns
   * - ``bist_mode``
     - timed from ``clk_bunch``, at most 25 ns
     - 0 by case analysis
     - 1 by case analysis

Crossings
---------

Every signal that crosses between clocks uses one of the schemes below, and nothing else crosses.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Link FIFO, pending-event queue and output crossing pointers
     - Gray-coded pointer in three copies registered in its own domain, each copy on its own two-flop
       synchronizer in the other, and a bitwise vote of the three there (``roc_sync_vote``)
   * - Link activity flags, one per channel and one per link, and the queue's activity flag
     - Two-flop synchronizer, always clocked for the channel and queue flags and on the channel's
       monitor clock for the link flags (see Power and clock gating)
   * - Flush requests and acknowledges
     - Four-phase handshake on levels, two-flop synchronizers (see Resets)
   * - Settings sent between the core and bunch copies
     - Request and acknowledge handshake, data held stable while the request is up. The bunch side
       stages the word and loads it only after the request has stayed up for three more bunch cycles.
       The restore after a core reset reads the bunch copies while no transfer runs, so they are
       static.
   * - Finished SPI word to the core
     - Toggle in three copies, each on its own two-flop synchronizer (``u_sync_copy0`` to
       ``u_sync_copy2``). The core takes a change only when all three synchronized copies agree and
       differ from its own record of the last toggle taken. The word is held in SPI-domain flops until
       the next frame ends.
   * - SPI response to ``spi_miso``
     - Held data. The response register in the core changes only a few core cycles after a frame ends,
       and the next frame loads it at its first rising edge.
   * - SPI command to the command encoder
     - Request and acknowledge on levels, each in three copies on three synchronizers with a vote
       (``roc_sync_vote``), fields held stable while the request is up. The bunch side
       stages the fields when it sees a new request and sends the command only after the request has
       stayed up for three more bunch cycles.
   * - Status levels and event toggles from the bunch domain
     - Two-flop synchronizer, with an edge detector for toggles. A link's error toggle flips at most
       once in four crossings, and the errors in between are merged into that report, because two flips
       in consecutive crossings (as a bit slip gives) would cancel before the gated synchronizer samples
       them. A link's toggles take no reset. The flush clears them, and the core reports no change that
       it sees while it is flushed. The registers take the trigger-line toggles as seen, without
       counting, until the settings are restored after a core reset. A bunch reset clears the trigger
       decoder's toggles, which can count one corrected or uncorrectable frame.
   * - Crossing counter and BCR count to the core
     - Gray-coded copy of the counter on one two-flop synchronizer, and the three copies of the BCR
       count, each on its own two-flop synchronizer, voted bitwise (``roc_sync_vote``). The whole value
       is accepted only after two equal samples in a row (``crossing_core``, ``bcr_count_core``).
   * - ``bist_mode`` pad
     - Three two-flop synchronizers in each domain that uses it, voted bitwise (``roc_sync_vote``). Every
       unit of the domain takes the voted copy, and no other flop or gate takes the pad.

Every crossing has the core clock on one side. The SDC bounds each crossing path to 8 ns, just under
one core period, with ``set_max_delay -ignore_clock_latency``, and removes its hold check with
``set_false_path -hold``. The bits of a Gray pointer then reach the synchronizer within one core cycle
of each other, so it sees one bit change at a time.

The crossing counter is the exception. A BCR takes it from any value to 0, which changes many Gray
bits at once, and one sample can mix old and new bits. The builder therefore loads ``crossing_core``
only when the synchronizer has shown the same value in two consecutive core cycles. A value's bits
settle within 8 ns of its bunch edge and then hold for the rest of the bunch period, at least 17 ns,
which takes in at least two core edges, so every value is accepted (see Clocks and modes for the
clock tolerance that this allows). ``crossing_core`` then lags the bunch counter by up to five core
cycles, which is up to two crossings in its value. The BCR count changes at the same bunch edge as the
counter clears. Its three copies (``g_bcr_count``) stand alone like the pointer copies, and each drives
its own synchronizer in the builder (``u_bcr_count_sync``). The vote of the three is sampled and
accepted with the counter as one value, so ``crossing_core`` and ``bcr_count_core`` always change
together, and one upset flop on either side never shows a wrong count. A wrong count, even for one
crossing, would make every hit look older or newer than the expiry limit and the horizon. The Gray
copy of the counter stays single (see Triplication for what an upset in it can do).

The pointers of the link FIFOs, the queue and the output crossing are each triplicated as three
``roc_tmr_copy`` instances without a ``roc_tmr_reg`` around them. Every copy drives its own two-flop
synchronizer in the other domain (``roc_sync_vote``, instances ``u_sync_copy0`` to ``u_sync_copy2``),
and the receiving side votes the three synchronized values bitwise. A voter ahead of the synchronizers
could glitch while the copies load, and a single launch flop would let one upset make a reader
overtake its writer (*Design review*, finding S8). While a pointer steps, each synchronized copy shows
either the old or the new value, which differ in one bit, so the vote shows one of the two as well.

``spi_miso`` comes from a flop on the rising edge of ``spi_sclk`` through one mux and an AND gate. The
SPI slave loads the whole response into its 32-bit shift register at the frame's first rising edge,
and each rising edge launches the bit that the master samples at the next one. Bit 31 does not wait
for a clock edge. The mux passes it straight from the response register from the falling edge of
``spi_cs_n`` until the first rising edge of ``spi_sclk``. A core reset during a frame
therefore leaves that frame's response as loaded.

Resets
======

There are two reset pads, ``core_rst_n`` and ``bunch_rst_n``. Each is asserted asynchronously and
released through synchronizers in its own domain, three per domain, one for each copy of the
triplicated state. The SPI shift register and bit counter are reset by ``spi_cs_n`` high directly,
because ``spi_sclk`` runs only inside a frame and could not release a synchronizer. Test mode bypasses
all of them (see Scan).

A reset of one domain alone leaves the other domains running. The tables of *Interface of roc_chip*,
section Resets, give what each reset clears at the ports. The design rules behind them follow.

.. list-table::
   :header-rows: 1

   * - Reset
     - Returns to reset state
     - Keeps running
   * - Core (``core_rst_n``)
     - Read sides, group selects, queue read side, builder, output buffers and the core side of the
       output unit, registers and counters, BIST controller, and the SPI slave's finished word and
       request toggle. Registers that only the core uses (``CONTROL``, ``MAX_HITS``, ``CMD_PAYLOAD``,
       ``CMD_ISSUE``) take their reset values. Every crossing is flushed on both sides.
     - Receivers keep their alignment, the trigger decoder keeps its lock and the crossing counter
       keeps counting. The bunch copies of the settings keep their values.
   * - Bunch (``bunch_rst_n``)
     - Receivers, FIFO write sides, trigger decoder with the crossing and event counters, queue write
       side, lane encoder, command encoder, bunch copies of the settings. Every crossing is flushed on
       both sides.
     - The core domain, the registers and the counters.
   * - SPI frame (``spi_cs_n`` high)
     - SPI shift register and bit counter. A frame cut short is discarded.
     - The finished word and the request toggle, which ``spi_cs_n`` does not reset. The word stays until
       the next frame ends.

Flush handshake
---------------

A reset never reaches the other domain's flops asynchronously, with the one exception given below. The
other side learns of it through a flush handshake (``roc_flush_handshake``) at each crossing: one for
each channel's four link FIFOs, one for the pending-event queue and one for the output crossing, five
in all. The four FIFOs of a channel share their handshake because they share both resets and
``bist_mode``, which also holds them flushed while it is high. The flop that holds a side's flush
request is set by that side's reset and cleared only when the other side's acknowledge comes back, so a
reset pulse shorter than one period of the other clock still flushes both sides. While a flush is in
progress both sides accept no transfer. Transfers resume when both sides are out of reset and the
four-phase handshake has completed. Each side's request, acknowledge and flush flag are triplicated
(see Triplication), and the three copies of the request and acknowledge cross on three synchronizers,
which the other side votes, so the handshake takes as many cycles as with single flops.

A reset must not change what the other side samples before that side has taken the flush, because the
other side keeps reading for up to three of its own cycles until the request reaches it. The pointer
copies and the entries of the queue and the output crossing, and the pointer copies of the link FIFOs,
therefore take no reset. A side empties its pointer only once it sees the other side's request or
acknowledge (``clear_a`` and ``clear_b`` of the handshake), that is, once the other side has taken the
flush. The other side then stays flushed until two of its cycles after it has seen this side's
request fall, which is at least one cycle after the cleared pointer has settled in its synchronizers,
so it never takes a pointer value that was not written. While ``bist_mode`` is high each side of a link FIFO empties its
pointer on its own ``bist_mode`` synchronizers instead. The write side does so at least 50 ns after the
pad rises, when the read side is already flushed. The read side can empty its pointer up to about 50 ns
before the write side stops writing, so a hit that arrives in that window may be reported as an overflow.
The BIST destroys the FIFO contents in any case.

A reset that asserts at a write edge can clear the writer's data and enable flops while the entry loads,
and the entry then holds a mixed word. The queue and the output crossing therefore load the entry at one
edge and move the write pointer over it at the next, and only while the side is open. By then the flush
of a reset that came at the first edge is up, so a mixed entry is never shown. A link FIFO moves its
write pointer with the SRAM write, since a word read on the core side reaches a prefetch head only two
cycles after the read. By then the core side's flush is up, so such a word is never taken, although
``LINK_HIT_COUNT`` may count it.

The SPI command to the command encoder crosses on a request level, and a core reset clears the command
fields and the request together. The encoder stages the fields when it sees a new request and confirms
the command only after the request has stayed up for three more bunch cycles, as the settings transfer
does (see Settings across a reset of one domain). Fields staged around a core reset, which may mix old
and cleared bits, are never sent. A bunch reset clears the staged fields and the acknowledge but not
the request. A command whose acknowledge the core had not yet sampled is therefore staged again and
sent once after the reset, and one whose acknowledge it had sampled is dropped.

A link flush discards every hit not yet read. The channel records ``crossing_core`` at the end of its
flush, and every event whose trigger crossing is older than that carries the flushed flags of the
channel's four links in its header. For such an event the four links count as complete at once, since
their hits of that crossing are gone, and any hit of it still in a FIFO expires. A header written while
the flush runs carries the flags as well. The event whose header is already written when the flush
starts can lose the hits of the channel that it has not yet taken, so the channel raises
``link_flush_start`` for its four links in the first cycle of the core side's flush, and the builder
sets their error flags in that event's trailer. It does so from the cycle after the header up to the
cycle before the trailer. The trailer takes the flags in its own cycle, and by then every hit of the
event has been taken. ``LINK_ERROR`` takes the same flags (``flush_error_event``). A flush that
``bist_mode`` holds starts no such flag, because the builder is idle in BIST. A queue flush discards
every pending trigger, and the next accepted trigger carries a dropped count of 15. An output crossing
flush discards the words in flight, and the output unit discards the rest of the buffer that it was
draining, so a record may end part way.

The exception is the SPI slave's finished word and request toggle. They are clocked by ``spi_sclk``
but reset by the synchronized core reset, because ``spi_sclk`` runs only inside a frame and no
handshake could run on it. A frame that ends while the core is in reset is then dropped. The release of
that reset is asynchronous to ``spi_sclk``, so a frame whose last rising edge falls close to it may be
dropped or captured with some bits still at their reset value. The interface therefore requires 100 ns
between the rise of ``core_rst_n`` and the 32nd rising edge of a frame that must be executed. The
reset synchronizers release the core reset at most about 25 ns after the pad rises.

Settings across a reset of one domain
-------------------------------------

The settings that bunch units use (``LINK_ENABLE``, ``TRIGGER_LATENCY``, ``FE_LATENCY_BOUND``) exist
twice, as triplicated registers in the core and as triplicated shadows in the bunch domain
(``roc_bunch_settings``). Each domain's copy is cleared only by its own reset, and the surviving copy is
sent across after the reset ends.

* After a core reset the core waits 16 core cycles (133 ns) and then loads its copies from the bunch
  domain before anything else. An SPI frame that ends meanwhile waits until they are loaded, so the
  restore never overwrites a write.
* After a bunch reset the core sends its copies to the bunch domain without a request.

After a core reset ``STATUS.SETTINGS_SYNCED`` is 0 until the core's copies are loaded, and the builder
does not start before. After a bunch reset ``settings_valid_bunch`` is 0 until the bunch copies are
loaded, and the receivers and the trigger decoder ignore their inputs meanwhile (``SETTINGS_SYNCED`` is
0 too). An SPI write to a setting during the transfer is sent after it, so the bunch domain sees the
latest value last.

A core reset clears the core's copy of the word in transfer and drops the request, and it can do so
while the bunch side is loading. The bunch side therefore stages the word when it sees a new request
and loads its copies from the stage only after the request has stayed up for three more bunch cycles.
A word whose request falls earlier is never loaded. A load that was already under way when the core
reset came can still end up to three bunch cycles later. The core therefore waits 16 cycles before it
restores, so that it sees that load's acknowledge and reads the copies after it. A core reset close to
an SPI write to a bunch setting then leaves the core and bunch copies both with the old value or both
with the new one.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset that ended
     - Access in the first cycle after it
     - Outcome
   * - Core
     - SPI frame whose 32nd rising edge comes less than 100 ns after ``core_rst_n`` rises
     - Not defined. It is either dropped, and the next response reads ``CORE_RESET``, or executed,
       possibly with a corrupted word (see Flush handshake).
   * - Core
     - Trigger frame
     - Decoded, since the bunch domain was not reset. It is dropped while the queue's flush
       handshake runs, and the first accepted trigger carries a dropped count of 15.
   * - Core
     - Hit word
     - Lost while its FIFO's flush handshake runs. Events older than the flush carry the flushed
       flag.
   * - Bunch
     - Hit word or trigger frame
     - Ignored until ``SETTINGS_SYNCED`` is 1, then until the receiver has seen two K28.5 at one
       offset or the decoder four IDLE frames at one phase.
   * - Bunch
     - SPI frame
     - Executed. The core domain was not reset.
   * - SPI frame
     - First rising ``spi_sclk`` of the next frame
     - First bit of a new frame. The response is that of the previous complete frame.

A bunch reset also restarts the crossing counter from zero while the front ends keep counting, so
hits match their triggers again only from the next BCR. The system sends a BCR after every bunch
reset.

Crossing numbers
================

The front ends stamp each hit with the low eight bits of their crossing counter, which wraps every
256 crossings. A hit can wait in its FIFO far longer than that, for example while both output buffers
are full (a full buffer takes 128 us to drain). The chip therefore works with 16-bit crossing
numbers. The crossing counter (``crossing_bunch[15:0]``, triplicated) and the queue entries carry them.

The receiver extends each stamp against the crossing counter when the word's first character is
decoded. It takes the most recent crossing whose low eight bits equal the stamp:

   *crossing* = *counter* - ((*counter* - *stamp*) mod 256)

This is exact while the first character of every hit is decoded within 255 crossings of its own
crossing, which the configuration rule below guarantees.

The hit word in the FIFO keeps its 8-bit stamp. The upper eight bits travel in epoch markers, FIFO words
that carry the reserved pixel address. The receiver writes a marker before a hit whose upper eight
crossing bits or BCR count (see below) differ from those of the last marker the link wrote, and before
the first hit after alignment is gained or the FIFO is flushed. It writes the marker at the hit's first
character, three characters (15 crossings) before the hit itself, so the hit can be written in the
crossing in which its last character is decoded. Extending at the word's end would need a marker write
there first and add a crossing to *R*. A marker that meets a full FIFO is not written, its hit is
dropped as an overflow, and the next hit gets the marker instead. The read side keeps the upper bits
and the BCR count of the last marker it read and forms each hit's crossing number from them and the
hit's stamp. Markers never reach the builder.

A BCR clears the counter at any value, so after it the numbers of hits and triggers no longer compare
with those from before it. The trigger decoder therefore counts BCRs modulo 8 (``bcr_count_bunch``,
triplicated), every epoch marker carries the count beside its epoch, with a parity bit over both, and
every queue entry carries the count of its trigger crossing. A crossing is then compared together with
its count: within one count modulo 2^16, and across counts by the count alone, modulo 8, an older count
being 1 to 4 behind. A hit held in a FIFO at a BCR thus expires as soon as no trigger of its count is
pending, and never counts as newer than the crossing of a later trigger, whatever the counter read at
the BCR. Triggers still pending at the BCR keep their count and their hits. The order holds while the
counts compared are at most three apart, so the builder discards a trigger whose count falls three
behind and ends an event at that point (see Event builder and throughput). The hits held for it then
expire, so no hit stays in a FIFO three counts behind either. The three bits of the count and the parity bit fill the four spare bits of the marker.

A TRIG decoded less than *L* crossings after a BCR asks for a crossing before it, in the previous
count. The decoder keeps, triplicated like the counter, the previous count's number of the first
crossing after the BCR (``previous_base``, the counter's value at the BCR plus one) and a window flag
(``previous_window``) that the BCR sets and the counter clears when it reaches *L*. While the flag is
set and the counter is below *L*, a TRIG is stamped with the previous count and the crossing
``previous_base`` + counter - *L*, which is the number that the crossing had before the BCR. The hits
decoded before the BCR then meet their triggers, and only the hits in flight at the BCR fall in the
window that *Interface of roc_chip*, Hit expiry, gives. Because the flag closes at *L*, a counter that
wraps after 2^16 crossings without a BCR stamps its triggers in the current count. The decoder keeps
the point of the last BCR only. After a second BCR within *L* crossings of the first, a trigger for a
crossing before the first BCR is stamped in the count between the two, with a number before its
crossing 0, and matches no hit decoded before the first BCR. The interface therefore asks for BCRs at
least *L* + 8 crossings apart.

A marker written on a timer, every 128 crossings and after realignment, does not work. After a quiet
period the timer fires only once a hit has been written, so the marker follows the hit that needs it
and the read side unwraps that first hit against a stale epoch and discards it. Timed markers also
land inside bursts and cost a read cycle there. With the extension in the receiver, a marker is
written at most once every 256 crossings of a link that is sending, never in idle, and never between
two hits of one crossing, because those share their upper bits.

Receive horizon and configuration rule
======================================

The builder must know when a link has delivered every hit of a trigger crossing *T*. A link is
complete for *T* once its FIFO has shown a hit newer than *T* (hits arrive in crossing order), once
it holds nothing and the receive horizon has passed *T*, or once the event carries the link's flushed
flag. The horizon is

   *horizon* = ``crossing_core`` - *B* - *R*

where *B* (``FE_LATENCY_BOUND``) bounds the crossings from a hit's crossing to the start of its first
character on the link, and *R* is the chip's own receive latency of 24 crossings. *R* covers the line
time of a word (40 bits at two a crossing, 20 crossings), decoding, the SRAM write and the
synchronization of the write pointer into the core. In simulation of the RTL a hit reaches the core
read side 21.5 to 23.5 crossings after its first character starts on the line. The horizon passes *T*
only when ``crossing_core`` reaches *T* + *B* + *R* + 1, so at least 1.5 crossings are left in hand.

Two rules bind the configuration. ``STATUS.CONFIG_ERROR`` is 1 while either is broken.

* *L* >= *B* + *R* + 2. The trigger for *T* is stamped when the counter reaches *T* + *L*. Its entry
  reaches the core side of the queue two crossings later at the earliest, and ``crossing_core`` lags
  the bunch counter by up to two crossings, so ``crossing_core`` is at least *T* + *B* + *R* + 2 when
  the trigger reaches the builder. The horizon has then passed *T*, and every hit of *T* is in its
  FIFO, so the builder never waits for the line.
* *B* + *R* <= 250. The first character of a hit is decoded at most *B* + 6 crossings after the hit's
  crossing, so the extension above stays well inside its 255 crossings. The rule bounds a hit's whole
  time in the receiver instead and so keeps a margin for any later change of the receive path. Without
  a bound a late hit would be assigned to a crossing 256 earlier, that is to the wrong event, since
  nothing else bounds its age.

The reset values (*L* = 200, *B* = 150) satisfy both rules.

Hit expiry
==========

A read side discards a hit, without showing it to the builder, when its crossing is older than
``expire_limit``. That limit is the crossing of the event being built, or with no event being built the
crossing of the oldest pending trigger, or with neither the value ``crossing_core`` - *L* - 8. Each
carries its BCR count (``expire_bcr_count``), and the comparison takes the count first (see Crossing
numbers).

While ``crossing_core`` is below *L* + 8, the third value lies before crossing 0 and is formed in the
previous count, as the decoder forms the trigger crossing: ``bcr_count_core`` - 1 with
``previous_base`` + ``crossing_core`` - *L* - 8. The builder keeps its own ``previous_base``
(triplicated, ``u_previous``), loaded when an accepted value changes the BCR count, as the last crossing
accepted before the change plus one. While the crossing tracker runs it accepts every crossing, so that
value is at most one or two crossings behind the decoder's, and the limit is at most that much older.
A value late by a crossing or two only keeps hits longer, which is the safe direction. At the first
accept after a sleep, the last accepted crossing can be any number of crossings old, so the builder
marks its value unknown (``previous_known`` low, loaded from ``crossing_fresh``) and takes the limit two
counts back instead (``bcr_count_core`` - 2), which keeps every hit of the current and the previous
count until ``crossing_core`` reaches *L* + 8. The rule holds whenever ``crossing_core`` is below
*L* + 8, also after a core reset and after the counter wraps, and there too it can only keep hits
longer. The horizon needs no such rule. It passes every crossing of the previous count at the BCR, which
is safe, because by the configuration rule every hit of a trigger crossing that was decoded before the
BCR is in its FIFO before the builder takes the trigger.

The margin of 8 crossings covers the path of a trigger from its last bit to the core. Decoding and the
queue write take two crossings, and the queue's activity flag, the pointer synchronizer that it
opens, the queue head register and ``expire_limit`` about nine core cycles more. Without the margin,
a hit of crossing *T* would be discarded when the counter passes *T* + *L*, just before its trigger
becomes visible in the core. With it, at least three crossings are left in hand. Hits whose crossing was triggered are never discarded
by the third rule, because their trigger is pending by then.

Event builder and throughput
============================

The builder moves one hit word per core cycle while a matching word waits at some link's prefetch
head. A matched hit reaches the output buffer at most seven core cycles after it becomes takeable when
nothing else competes.

An event starts when the builder pops the queue head and takes ``LINK_ENABLE`` with it. The header and
every channel use that one value for the whole event, so a write to ``LINK_ENABLE`` never changes the
links of an event in progress. Each channel registers the builder's event view (``current_valid``,
``current_crossing``, ``expire_limit``, ``horizon``, the crossing counter) and the event's link enables
at its entry, because these wires cross most of the channel and would otherwise fall in
the read side's compare and pop path. The channels therefore see the new ``current_crossing`` two cycles
after the pop and need up to three more cycles to settle ``link_flushed`` and ``channel_complete`` for
it. The builder waits four cycles after ``current_valid`` rises before it writes the header, and takes
hits and completion flags only after the header. The builder registers the change of its horizon and
expiry limit before it loads them, so both follow their inputs one cycle late. A later limit expires
fewer hits and completes links later, so the lag is safe.

The builder also ages the queue head and the current event against ``bcr_count_core``. At a distance
of 3 to 6, modulo 8, it pops and discards the queue head, and it discards an event in its start or
header state in the same way. A discarded trigger's dropped count plus one goes into a saturating count
(``discarded``), which the next trigger that starts an event adds to its own dropped count. An event
among its hits goes to the trailer state instead and sets the error flag of every enabled link. From
that point the event is hidden, so ``current_valid`` falls while the builder finishes the trailer, the
channels drop their view of it and ``expire_limit`` moves on to the next trigger or the counter. A
distance of 7 is a trigger of the next count that reaches the builder before ``bcr_count_core`` has
moved, and is kept. After a discard the queue shows no head for a cycle while it loads the next, so
the expiry limit holds its value for two cycles instead of falling back to the counter's limit, which
can lie past the triggers still waiting. The flag that hides the event (``stale``) is part of the triplicated state. The
check waits for ``crossing_fresh``, since after a sleep ``bcr_count_core`` can be several counts behind.

.. list-table:: Pipeline of a matched hit
   :header-rows: 1

   * - Core cycle
     - Stage
   * - 0
     - FIFO read issued at SRAM port B
   * - 1
     - read data captured beside the SRAM pins
   * - 2
     - prefetch slot, group select
   * - 3
     - transport register at the east end of the channel
   * - 4
     - builder select and crossing compare
   * - 5
     - record format
   * - 6
     - output buffer write

A word becomes takeable at the later of its SRAM read and the first cycle in which the builder could
take it. Prefetched hits are read long before their trigger arrives, so counting from the read alone
would break the bound for every one of them. The builder asserts the bound on each word it writes.

Every word at a prefetch head counts as age 2, as if it had just entered its slot. A head word waits
only behind earlier words in the transport register and is not takeable before they leave, so it is
taken in the first cycle in which it is takeable, and counting it as 2 never understates its age. When a
link's prefetch slots are empty, a takeable word goes from the capture register straight to the
transport register, one cycle sooner than the table shows, and the assertion then checks the longer
path.

Each read side holds ``PREFETCH_DEPTH`` tokens, by the rule given under Link FIFO read side below. A
read issued in cycle 0 reaches its prefetch slot in cycle 2. With two tokens a second read issues in
cycle 1 and a third in cycle 2, when the first word is taken, so one link streams a word every cycle.
With one token the next read can issue only in the cycle in which the slot is emptied, and its word
arrives two cycles later, so the link delivers a word every second cycle.

``PREFETCH_DEPTH`` stays at 2. A quick synthesis of ``roc_core``, mapped to the kit's cells without
clock gate insertion, scan or buffering, gives about 35,100 cells against the 31,000 planned. The
three link channels take about 25,000 of them, some 8,300 each, against 18,000 planned (receivers,
read sides and group selects). The voting pointer synchronizers account for about 620 cells of each
channel. At depth 1 the count falls by about 1,200 cells to about 33,900, but the builder's throughput
halves and fails the goal of 950 words per thousand cycles, which is fixed in the sign-off limits. The
flow's synthesis count, kept with the run records, supersedes these figures.

The throughput figure is ``HIT_WORD_COUNT`` over ``ELIGIBLE_CYCLE_COUNT``, times 1000, read over SPI
after the workload run, which prints it as ``FIGURE builder_words_per_kcycle N``. It counts hit words
only. For each event, the cycles counted run from the first cycle after its header in which the builder
can take a hit and one of the event's hits waits at a prefetch head or in a transport register, up to
and including the cycle in which its last hit is taken. Refill bubbles and link changes count, and
cycles with the fill buffer full do not. The workload contains clustered crossings (for example 64 hits
on one link and 8 on each of several others) so that the figure rests on at least 5,000 hits. The
sign-off goal is at least 950. The workload run reads 1000 on the RTL, and a build with
``PREFETCH_DEPTH`` at 1 reads about 521 and fails it.

A link or channel change behind an epoch marker costs no cycle. A marker that the read side accepts into
its capture register gives the epoch of the hit behind it. When that epoch begins after
``current_crossing``, the link is complete at once (see Channel to builder), and the group select moves
to the next link in that cycle instead of waiting a cycle for the hit.

Triplication
============

Configuration, state machines and pointers are triplicated with correcting voters. Hit data, event
records, the monitoring counters and the SRAM contents are not. This follows the practice of pixel
readout chips, which protect only configuration, state machines and FIFO pointers (RD53 collaboration,
TIPP 2021 talk on single event effects in RD53B, slide "SEU mitigation in the RD53B chip"). Beam
tests of triplicated registers that correct themselves show corrected flips at about
10\ :sup:`-13` cm\ :sup:`2` per bit and no uncorrected register upset (*Single event effects in the
HCCStar ASICs for ITk strip upgrade*, sections 5 and 6).

Every triplicated register is a ``roc_tmr_reg`` with three ``roc_tmr_copy`` instances, except the
pointers of the link FIFOs, the queue and the output crossing, the BCR count, the command encoder's
request and acknowledge and the SPI request toggle, whose three copies stand alone and cross on three
synchronizers each (see Crossings). Each copy has its own voter and its own clock gate, and loads the
next value on an update and its own vote otherwise. Its gate opens on the update or on any
disagreement between the three copies. In the core tree the three gates hang side by side from the
gate of the unit that holds the register, and that gate is open whenever any copy in the unit
disagrees. In the bunch tree they stand on the trunk at the unit's tap. Either way an upset copy is
rewritten from the vote at the next edge, also in idle. A strike on one copy's gate reaches only that
copy. A strike that opens the unit's gate clocks no copy, because each copy's own gate is still closed.

Each domain has three reset synchronizers, and copy *i* of every triplicated register takes reset
*i*. A strike on one synchronizer then resets only one copy, which the others rewrite when it is
released. The pointer copies of the link FIFOs, the queue and the output crossing take no reset. The
flush empties them (see Flush handshake). The command encoder's three request copies share reset 0,
since the encoder's core side has one reset. A strike on that synchronizer can lose a command that is
not yet confirmed, but never sends one. Untriplicated logic takes reset 0, so a strike on that synchronizer loses the data in
flight in its domain but leaves the triplicated state intact.

The three copies of each register, their three gates, the three synchronizers of each triplicated
crossing and the three reset synchronizers of a domain are placed at least 15 um apart, edge to edge,
which the RD53B slide above uses for the same purpose. The copies, gates and voters are kept as separate
cells through synthesis. After global placement each copy is fenced in a box of its own, sized for the
copy at the placement density and placed as near the copies' global placement as free space allows, in
a row or a column. They never stand in an SRAM halo, a blockage or the builder band's mouth, where the
read buses of all channels enter the builder, and in the builder's band only in a row, along the buses.
Boxes over 80 um wide (the bunch settings) stay out of the link channels.

The builder's state and the queue's read pointer go from their copies through their voters and back
in one core cycle.

Every flop that can start a frame on ``cmd_out``, queue a trigger or execute an SPI access is
triplicated: the trigger decoder's command pulses (``trigger_valid``, ``forward_bcr``,
``forward_ecr``), the registers' waiting access and command pulses (``counter_clear``, ``bist_start``,
``command_issue``), the SPI slave's request pulse, and the command encoder's request, acknowledge,
staged command, forward state and frame register up to the pads. The decoder's frame register stays
single, since an upset bit in it reads as one bit flipped on the trigger line, which the code corrects
after an exact frame. After a frame that was not exact the corrected command is ignored, so such an
upset can lose one command but never executes a wrong one. The request and acknowledge copies cross on
three synchronizers each (``roc_sync_vote``).

The three copies of the SPI request toggle cross on three synchronizers as well, and the core compares
them instead of voting them. It takes a change only when all three synchronized copies agree and differ
from ``request_seen``, its triplicated record of the last toggle taken. One or two upset copies, or an
upset synchronizer flop, then start nothing. The toggle copies hang below the gate of the finished word
and are clocked only at a frame's 32nd rising edge, where each loads the inverse of its own vote, so
an upset copy waits for that edge to be rewritten. A copy rewritten at the first edge of the next
frame would let two upset copies pull the third after them, and the core would execute the held word
again.

Every flop that can flush a crossing, or show a channel's events as flushed, is triplicated as well:
the request, acknowledge and flush flag of each side of the five flush handshakes, and each channel's
flush flags (``flush_q``, ``flushed_valid_q``, and ``handshake_flush_q``, the core side's flush flag of
the previous cycle). A single upset in a handshake would otherwise flush both sides, or empty one
side's pointer while the other side keeps its own, after which the queue would build its old triggers
again. An upset in a channel's flush flags would flag the pending events flushed and count the
channel's four links complete for them, or start or hide a flush for the trailer of the event being
built. The copies of a handshake side share that side's reset, because a strike on that reset
synchronizer also resets the side's untriplicated logic, and a flush is then the right answer.

The following is not protected, and you should expect these effects.

* The next-state logic of a triplicated register is computed once from the voted value. A transient
  in it at an update edge is written into all three copies.
* A strike on a unit gate or on its enable that drops an edge makes every register below the gate miss
  that update, all three copies alike, as a transient in the next-state logic does. At a pop the
  builder and the queue's read side then disagree about the queue head, and one trigger is lost or
  built twice.
* An upset in the Gray copy of the crossing counter (``crossing_gray_bunch``), which is single, lasts
  until the next bunch edge, and the builder can accept it as ``crossing_core`` for about one crossing.
  An upset of Gray bit *k* moves the value by up to 2\ :sup:`k+1` - 1 crossings. A value that reads
  newer moves the expiry limit with no trigger forward, so hits that wait at the prefetch heads for
  triggers not yet in the core are discarded as expired, one a core cycle for each link, and while
  ``crossing_core`` is below *L* + 8 after a BCR the limit can go over to the new count and discard
  the hits of the previous count at the heads in the same way. A horizon that reads newer has no effect
  while the configuration rule holds, because it has passed the crossing of every trigger that the
  builder takes. A value whose upper eight bits read lower makes a read side reject a valid marker that
  it reads in that crossing, report a link error and discard most of the hits behind it as expired. A
  flush that ends in that crossing takes the wrong crossing for its flushed flags, and an upset in the
  last crossing before a BCR shifts the builder's ``previous_base``, and with it the limit in the
  previous count, for the *L* + 8 crossings after the BCR. A value that reads older otherwise only
  keeps hits longer.
* An upset in a stored hit changes that hit only.
* An upset in a pipeline flop of the data path (a read side's read and capture flags, a channel's
  transport and skid registers and their count, the builder's select, record and write stages, the
  output drain's read pipeline) can drop, add, repeat or overwrite one hit or record word. An upset
  transport count can give the builder a transport register's old word, and a write strobe can write
  the last record word again into either buffer.
* An upset in a channel's copy of the current event or in its group select's event flags lasts one
  cycle or one event. The channel can then take a hit for a crossing that is no longer current, which
  is lost, or count a link or the whole channel complete early, so that the event loses the hits of
  that link or channel that had not arrived yet.
* An upset in the crossing or BCR count that a channel records at the end of a flush moves the point
  before which events carry the channel's flushed flags. The channel reads it only while
  ``flushed_valid_q`` is up, for about *L* + 8 crossings after each flush. Moved later, it makes events
  after the flush lose the hits of the channel's four links, for up to 2\ :sup:`15` crossings.
  Triplicating it would take about 1,700 cells for these rare windows.
* An upset in a trigger's stamp, in a queue entry, in the queue's head register or in the builder's
  copy of the current event (crossing, event number, dropped count, link enables) changes that one
  event. It is then built for another crossing, or with other links, and its header shows what was
  used.
* The crossing tracker's flops in the core and each channel's copies of the crossing and the limits
  are single, as is the launch flop ``crossing_gray_bunch``. An upset gives
  a wrong crossing or limit until the next crossing is accepted, or, while the tracker sleeps, until it
  wakes. Meanwhile a few hits of each link can be discarded as expired, a marker can be rejected as
  ahead with a link error, and the event being built can count links complete before their last hits
  have arrived.
* An upset in a read side's epoch register, or in the epoch or BCR count that a prefetch slot holds
  beside its hit, shifts the crossing numbers of the hits behind it as a stored marker does (see the
  last item), but no parity covers it. Shifted into the future, the head hit is newer than every
  trigger and does not expire, so the link counts complete for every event and its later hits back up
  behind it for up to 2\ :sup:`15` crossings, or, for an upset BCR count, until as many BCRs have
  arrived as the count was moved ahead.
* An upset in a receiver's word, disparity or error window flops, or in a write side's epoch, marker
  and drop flags, changes or drops hits of that link up to its next marker, with a link error where the
  receiver sees a bad character.
* An upset in a monitoring counter, a status synchronizer, a sticky ``LINK_ERROR`` or ``LINK_OVERFLOW``
  flag, a collar's BIST fail flag, a trigger-line report toggle, a link's error or overflow toggle or
  the core's seen copy of either changes that count or status bit or sets that flag. A link's event
  toggle also sets the link's error flag in the trailer of the event being built.
* An upset in the SPI word while it waits to be executed, in the SPI slave or in the core, changes
  that access, for example its address or whether it writes, so that a read can become a write to
  another register, ``CONTROL`` and ``CMD_ISSUE`` included. The word waits for a few core cycles after
  its frame ends, and an upset of the shift register during the frame has the same effect as a wrong
  bit on ``spi_mosi``.
* An upset in a lane's serializer or held byte changes one character of that lane, an upset of its
  disparity flop gives the receiver one disparity error, and an upset of ``sending`` while the lanes
  are stopped sends one ``lane_clk`` pulse with ``lane_data`` low.
* An upset in the BIST sequencer's command register or in a collar's command register outside a run
  is cleared at the next edge, and can disturb the one SRAM access of that cycle.
* Two upset copies of the SPI request toggle between frames leave the vote different from the toggle
  that the core has taken. At the end of the next frame all three copies load the value that the core
  already holds, so that frame is dropped, and the response of the frame after it repeats the one
  before, with the address of the frame before the dropped one. One upset copy between a frame's 32nd
  rising edge and the first sample of it in the core, a window of about one core cycle, drops that
  frame and the next in the same way. No frame is executed twice.
* The settings transfer's acknowledge crosses into the core on one synchronizer. An upset of it while
  a word is sent can end the transfer before the bunch side loads the word, and the bunch copies then
  keep the previous value until the next write to a setting. An upset in the settings word while it
  crosses (the core's snapshot and the bunch side's stage, about 200 ns for each write) loads a wrong
  value into the bunch copies, which keep it until the next write to a setting while the core copies
  keep the written value. An upset of the synchronizer of ``settings_valid_bunch`` shows
  ``SETTINGS_SYNCED`` at 0 for one cycle, which holds the builder's start for that cycle, and sends the
  settings across again unchanged.
* An upset in a stored epoch marker shifts the crossing numbers of the hits behind it, up to the
  link's next marker. Shifted into the past, they are discarded as expired. A marker shifted into the
  future would hold those hits at the prefetch head for up to 2\ :sup:`15` crossings (819 us), with the
  link's later hits backed up behind them (*Design review*, finding S7). A corrupted control word in a
  readout FIFO is a known cause of such run-on errors (*The Readout Architecture of the ATLAS Pixel
  System*, slide "MCC: SEU induced system errors"). The read side therefore rejects a marker whose
  parity is wrong, or whose BCR count or epoch is ahead of ``bcr_count_core`` and
  ``crossing_core[15:8]`` (*Interface of roc_chip*, Crossing numbers, gives the exact rule), keeps the
  previous epoch and count and reports a link error. The hits behind it are then unwrapped against the
  previous epoch and mostly discarded as expired. The parity catches every single upset in the epoch
  or the count. Markers of an older count, still in a FIFO when a BCR arrives, are accepted, and the
  first marker after a BCR, which can reach the read side a cycle or two before ``bcr_count_core``
  has moved, is accepted one count ahead with the epoch 0x00 or 0xFF that it then carries.

Test
====

Scan
----

Every flop except the clock gates' latches is a kit scan flop. Four chains (``scan_in[3:0]``,
``scan_out[3:0]``) are stitched by placement and balanced to 2,263 flops each (9,052 scan flops after
the clock tree of run cts-1), so a load takes about 113 us at 20 MHz. Hold repair puts delay cells into
the chains. In shift mode the test clock muxes (``roc_clock_mux``) at the roots of the core
and SPI trees select the ``bunch_clk`` pad, and ``scan_en`` opens every clock gate through its test
enable. A chain that passes from one clock tree to another gets a lockup latch, because the trees'
insertion delays differ in shift mode. No chain ends on the first stage of a synchronizer.

In test mode each domain's reset comes from its pad through ``roc_test_mux``, bypassing the
synchronizers and ``spi_cs_n``. A 0 shifted into a synchronizer's second stage would otherwise reset
its whole domain in mid-shift. The bypass mux is fixed by case analysis in shift mode and listed as a
test-mode crossing.

The SRAMs are not scanned. The registers that feed and capture them are. A scan shift simulation on
the netlist (``make check-scan``) traces every chain from its ``scan_in`` pad to its ``scan_out`` pad,
then shifts a 1010 pattern, a walking one and a walking zero through all four at once while the
functional clocks keep running, and compares each output with the input one chain length earlier.

Memory BIST
-----------

With ``bist_mode`` high, a write of 1 to ``CONTROL.BIST_START`` starts March C- over all fourteen SRAMs
at once, on ``clk_core`` at 120 MHz. Link FIFOs are written through port A's BIST pins and read through
port B's, and the output buffers through their single port. The sequencer (``roc_bist_controller``)
broadcasts one command a cycle. A small collar beside each SRAM registers the command, drives the BIST
pins and compares each read word in the register that also captures functional read data, so the long
wires carry only commands. March C- takes ten operations a word, 2,560 writes and 2,560 reads in 5,120
cycles, and with two setup cycles and ten to disable the collars and drain their compare stages the run
takes 5,132 cycles. If ``bist_mode`` falls during the run, the sequencer aborts, lowers ``bist_enable``
and returns to idle without ``BIST_DONE``. ``BIST_DONE`` and the fail bit of each SRAM are read over
SPI. A BIST simulation on the final netlist runs the whole test.

Power and clock gating
======================

At least 90% of flops are behind clock gates. Every gate is a ``roc_clock_gate`` around the kit cell
``sg13g2_slgcp_1``, with its test enable on ``scan_en``. The core trunk reaches only the unit gates, a
few gates that always-on flags open, and the always-on flops. Every other core flop sits below a unit
gate, and the register groups and the triplicated copies of a unit have their own gates below it. The
bunch tree has one gate level: the gates of each bunch unit stand together at the unit's tap, with the
unit's wake in their enables. In idle only the trunks, the always-on flops and the gates of the idle
set pass clock edges. The idle set is the copy gates of the trigger decoder's frame phase and crossing
counter, which count every crossing (the counter's high byte only when the low byte wraps), and the
gate of the registers' status group, which opens in every fourth core cycle. Every other gate, unit
gates included, stays closed. No SRAM is enabled in a cycle without an access, and in idle there
are no FIFO writes at all, since markers are written only before hits.

Core unit gates
---------------

Each core unit has one gate at the point where the trunk reaches it. The gates of its register groups,
the gates that synthesis infers for enabled registers, and the per-copy gates of its triplicated
registers and pointers hang from that gate and never from the trunk. The enable of a unit gate is the
OR of the terms in the table. Every term is a flop, a compare of flops, or a disagreement output, so it
is known early in the cycle (see Enables).

.. list-table:: Unit gates of the core tree
   :header-rows: 1
   :widths: 20 26 9 45

   * - Unit
     - Logic below the gate
     - Flops
     - Enable terms
   * - Link read side (12)
     - ``roc_link_read`` and the core side of ``roc_link_ram`` (port B, capture register, BIST collar)
     - 193 each
     - ``flush``, a word in the FIFO while a prefetch token is free, ``read_issued_q``, ``captured_q``,
       a head word while an event is current or while the head is older than ``expire_limit``,
       ``marker_error_q``, ``counter_clear``, a BIST command at the collar or in its pipeline, a
       disagreeing pointer copy
   * - Channel entry and group select (3)
     - the channel's entry registers, flush state and expired-hit counter, and ``roc_group_select``
     - 212 each
     - the builder's event view or the link enables differ from the entry registers, the channel is
       awake and the crossing or limits differ from the entry registers, ``crossing_fresh`` differs from
       its entry copy, a flush runs or its crossing is recorded, a link holds words, an expiry is being
       counted, ``counter_clear``, or the group select holds an event or a word
   * - Channel monitor (3)
     - the link flag synchronizers, write-pointer and event synchronizers of the four links
     - 272 each
     - the channel's activity flag, a flush, or an event toggle not yet seen (``u_monitor_gate``)
   * - Crossing tracker
     - the builder's crossing synchronizer, candidate, ``crossing_core``, the staged and loaded
       ``horizon`` and ``expire_limit``, the local copies of *L* and *B*, and ``crossing_fresh``
     - 147
     - the crossing is wanted (see Crossing tracker), ``crossing_fresh``, or a wake or settle count
       not yet cleared
   * - Event builder
     - the rest of ``roc_event_builder``
     - 529
     - ``queue_valid``, an event in progress, ``select_valid``, ``record_valid``, a buffer write strobe,
       ``eligible_started``, a fill buffer that holds words, ``drain_ready``, a link error or overflow
       event, ``counter_clear``, a disagreeing copy of the state or buffer state
   * - Queue read side
     - read pointer copies, head register and head flag, write-pointer synchronizer
     - 84
     - ``activity_core``, ``flush_core``, ``queue_valid``, the read pointer differs from the
       synchronized write pointer, a disagreeing pointer or head flag copy
   * - Output unit core side
     - output drain, the crossing's write side and read-pointer synchronizer, both ``roc_obuf_ram``
     - 499
     - ``drain_ready``, the drain's phase not idle or its address not 0, a read in the drain pipeline, the
       crossing's flush, a word written but not yet under the write pointer, its write pointer differs
       from the synchronized read pointer, a builder write
       strobe, a BIST command at either collar or a read in its pipeline, ``bist_clear``, a disagreeing
       copy
   * - Registers
     - ``roc_registers`` except the status group, the phase counter and the trigger-line synchronizers
     - 330
     - ``spi_request``, a waiting access, a link error or overflow event, a channel's flush start, a
       trigger-line report not yet seen, ``counter_clear``, ``bist_start``, ``command_issue``,
       ``settings_restore``, a disagreeing copy
   * - SPI core side
     - the request copies and the held request of ``roc_spi_slave``
     - 30
     - a new request toggle, ``spi_request``, a disagreeing copy
   * - Settings core side
     - the core side of ``roc_bunch_settings``
     - 54
     - the transfer is not idle, the start count runs, a write is pending, ``settings_written``, the
       bunch side's valid level is low, a disagreeing copy
   * - BIST sequencer
     - ``roc_bist_controller``
     - 56
     - the sequence runs, ``bist_start``, a disagreeing copy

Every unit gate is open while any triplicated register or pointer copy inside the unit disagrees with
its siblings, so an upset copy is rewritten at the next edge, also in idle (*Design review*, finding
R1). Every ``disagree`` output of a copy below a unit gate is therefore brought out to its unit's
enable. The flop counts are those of route-3's netlist.

Bunch units
-----------

The bunch tree has no unit gates. A second gate level on it spends insertion that the 3.5 ns limit
does not have (see Clock trees, Bunch tree), so each bunch unit keeps its gates on the trunk, placed
together at the unit's tap. A register that is gated by the unit's wake has the wake ANDed into its own
enable, and each copy gate keeps its disagreement term, which the wake does not mask.

.. list-table:: Bunch units
   :header-rows: 1
   :widths: 22 34 44

   * - Unit
     - Gates at its tap
     - Wake
   * - Link (12)
     - ``u_link_gate`` (the receiver's gated part, the write side, the read-pointer synchronizer and
       port A of the FIFO), the receiver state and write-pointer copy gates, and the inferred gates of
       the word assembly, error window and marker epoch
     - the receiver is not aligned, not dozing, or the stream is not idle, or the write side's
       activity flag or a flush is up
   * - Queue write side
     - entry gates, written flag, write pointer copy gates, dropped count, read-pointer synchronizer
     - a trigger arrives or was just written, a flush runs, or the synchronized read pointer differs from
       the write pointer
   * - Settings bunch side
     - the stage, load and valid copy gates and the staged word
     - a transfer request is seen, or a word is staged or loading
   * - Command encoder
     - capture, forward and frame gates, and the stage count and line state copies
     - a command request is seen or staged, a BCR or ECR is forwarded or waits, or a frame is on the line
   * - Output unit bunch side
     - the crossing's read pointer copies and the lane encoder's state copies
     - a word waits in the crossing, the lanes run, start or send their tail, or a flush runs

Enables
-------

A unit's enable covers every load in the unit: every group gate, every per-copy update, every register
enable that synthesis turns into a gate, and every disagreement output. It may be wider than the loads,
never narrower, so the unit behaves cycle for cycle as it does without the gate. The terms are levels
that flops hold, not the same-cycle pop, take or update decisions. A pop needs ``queue_valid``, a take
needs a current event and a head word, and a state update needs a state that is not idle or a trigger
at the queue head, so each same-cycle decision is covered by a level that is already up. The
one-cycle loops of the builder's state and the queue's read pointer therefore do not pass through a
unit enable.

The enable is computed from the unit's own flops, from other units' flops and from always-on flops. A
unit's own flops hold their values while its gate is closed, so no unit has to be clocked to open its
own gate. What a closed unit cannot see is a signal that changes without any enable term saying so,
that is, the input of a synchronizer or of a pad's capture flop. Those flops are on the trunk or below
a gate that an always-on flag opens, as listed under Always-on set.

A unit gate opens in the same cycle as its group gate and adds no cycle to any path. A matched hit
still reaches the output buffer within seven core cycles of becoming takeable, and the builder's state
and the queue read pointer still go through their voters in one core cycle.

The enable path starts at a leaf and ends at the unit gate, which is clocked earlier than the leaves by
its subtree, at most 1.35 ns at slow (see Clock trees). With 0.25 ns of setup uncertainty and the
gate's setup, about 6.5 ns are left. A registered term takes the flop's clock to output (0.45 ns), a
compare of up to 16 bits (about 1.5 ns), the wire from the unit's far side (up to 1 ns) and an OR of
up to 32 terms in three levels (about 1 ns), about 4 ns in all. The deepest term is the read side's
expiry compare, which the read side already computes for its pop, without the take from the group
select. The sign-off timing checks the setup of every gate's enable pin in every mode.

An RTL assertion in each unit checks that no group gate, per-copy gate or disagreement output is
active in a cycle in which the unit gate is closed.

Crossing tracker
^^^^^^^^^^^^^^^^

``crossing_core``, ``horizon`` and ``expire_limit`` are read only by channels that hold words, run an
event or flush, and by the builder while a trigger waits or an event is built. The crossing tracker
therefore sleeps when none of these holds, and its synchronizer stops with it. The crossing is wanted
while any of the following is up:

* a channel's activity flag in the core (``attention_core`` of each channel, always on),
* the queue's activity flag in the core (``activity_core``, always on),
* a channel's ``view_awake`` (words buffered, a current event or a flush),
* an event in progress or ``queue_valid``.

The tracker's gate is open while the crossing is wanted, while ``crossing_fresh`` is high and while
its wake or settle count is not 0. When the crossing is no longer wanted, the tracker clears
``crossing_fresh`` and both counts at the next edge and then closes. It wakes in these steps, counted
in edges of its gated clock:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1, 2
     - The synchronizer takes two samples. Its output then holds a value sampled after the wake, and
       the wake count reaches 2.
   * - 3
     - The candidate loads the synchronizer's output even if they are equal, so no value sampled
       before the sleep can be accepted.
   * - 4
     - With two equal samples ``crossing_core`` is accepted. A bunch edge between the samples makes
       the candidate load again, and the accept follows one or two edges later.
   * - 5
     - The staged ``horizon`` and ``expire_limit`` load from the accepted value.
   * - 6
     - ``horizon`` and ``expire_limit`` load, and ``crossing_fresh`` rises.

``crossing_fresh`` is therefore set by the first value accepted after the wake and the limits that
follow it, six to eight edges after the gate opens. Each channel copies ``crossing_fresh`` into its
entry register in the same edge as its crossing and limit views. While the copy is low, the channel
holds its crossing and limit views, its read sides issue no read, and its flush does not end, so that no
epoch marker is checked, no hit expired and no flush crossing recorded against a stale
``crossing_core``. A stale value would make a legal marker look ahead of the counter, and the read
side would reject it as an upset. A flush held this way keeps ``link_flushed`` up.

A woken link's first word is a marker, written when its first character is decoded, and the link's
flag rises with that write. The channel's flag and its synchronizer take about five core cycles, and
the link's own synchronizers and the write-pointer synchronizer four more, so the read side sees the
marker about nine core cycles after its write, after the tracker's six to eight cycles and the
channel's entry. A link that holds a word is not complete before that word has been read, so a later
read delays its completion and loses nothing, and the seven-cycle bound counts from the read. A
trigger wakes the tracker through the queue's activity flag about five core cycles after its write,
before the queue head is loaded.

The tracker sleeps only while no channel holds a word, so no prefetch slot holds a head word when it
wakes, and no read issues before ``crossing_fresh`` rises. No head word is therefore expired or
matched against a stale limit, and no marker checked against a stale epoch, whatever the length of
the sleep. The one decision that a stale view can make is the completion of a link that holds no word,
against a stale horizon, which after a sleep of more than 2\ :sup:`15` crossings can look newer than
the event. The true horizon gives the same decision, because the configuration rule *L* >= *B* + *R* +
2 puts the horizon past a trigger's crossing before the trigger reaches the core. The staged limits
load in every cycle in which the tracker is awake, as they did on the root clock.

Always-on set
-------------

Only the following flops are clocked in every cycle, on the trunks. They are there because their
input can change with nothing in any enable to announce it, or because they open other gates.

.. list-table::
   :header-rows: 1
   :widths: 16 58 10

   * - Tree
     - Flops
     - Count
   * - bunch
     - In each link, the two capture flops and the 10-bit shift register
     - 144
   * - bunch
     - The trigger sampler's 5-bit frame register and the Gray copy of the crossing counter
     - 21
   * - bunch
     - Reset synchronizers, three per domain
     - 6
   * - bunch
     - The three ``bist_mode`` synchronizers of the domain
     - 6
   * - bunch
     - In each channel, the flush handshake's three synchronizers (12) and the channel's activity
       flag (1)
     - 39
   * - bunch
     - The queue's three flush handshake synchronizers (12) and activity flag (1)
     - 13
   * - bunch
     - The output crossing's three flush handshake synchronizers (12) and write-pointer
       synchronizers (18)
     - 30
   * - bunch
     - The settings request synchronizer (2) and the three command request synchronizers (6)
     - 8
   * - core
     - Reset synchronizers, three per domain
     - 6
   * - core
     - The three ``bist_mode`` synchronizers of the domain, shared by the channels, the builder, the
       output unit and the BIST sequencer
     - 6
   * - core
     - In each channel, the flush handshake's three synchronizers (12) and the synchronizer of the
       channel's activity flag (2)
     - 42
   * - core
     - The queue's three flush handshake synchronizers (12) and activity flag synchronizer (2)
     - 14
   * - core
     - The output crossing's three flush handshake synchronizers (12) and the lane state synchronizer (2)
     - 14
   * - core
     - The settings transfer synchronizer (4), the three SPI request toggle synchronizers (6) and the
       three command acknowledge synchronizers (6)
     - 16
   * - core
     - The registers' 2-bit phase counter and the trigger-line status and toggle synchronizers
     - 8

That is 267 bunch and 106 core flops. A few gates hang from the core trunk without a unit gate above
them, because an always-on flop opens them.

* The three copies of the request, acknowledge and flush flag on the core side of each of the five
  flush handshakes, each on its own gate, which is open only while a request, an acknowledge or the
  flush is up or the copies disagree.
* The registers' status group, whose ``LINK_ALIGNED`` synchronizers are clocked on a gate that the
  phase counter opens in every fourth core cycle (24 flops).
* The command encoder's three request copies in the core, each on its own gate (3 flops).

In the bunch tree the trigger decoder's gates stay at its tap. Its crossing counter is triplicated in
two parts: the low byte loads in every crossing and the high byte only when the low byte wraps or a BCR
clears the counter, so the high byte's copy gates are closed in 255 of 256 crossings. The lanes' two
gates and the DDR output stages below them (51 flops) keep their place in the tree, because
``lane_clk`` and ``lane_data`` leave through these stages from one leaf buffer and the lane window rests
on that.

Some synchronizers stay on the trunk although their inputs change rarely. The flush handshakes, the
settings transfer, the command acknowledge and the lane state could run on the status group's
every-fourth-cycle gate, which would save about 0.35 mW, but each handshake would then end up to three
cycles later and move the first cycle in which the ports accept a transfer after a reset. The output
crossing's write-pointer synchronizers could run on a core activity flag, as the queue's do, which
would save about 0.04 mW, but the flag needs two bunch cycles to cross and would delay the first lane
word after idle by a bunch cycle. Both are left as they are, because the ports must behave as before.
A synchronizer that must see every edge of its input is never gated.

The read-pointer synchronizers of the queue and the output crossing run only during a flush and while
their synchronized read pointer differs from the write pointer. A read pointer never passes its write
pointer, so once the synchronized copy has caught up it cannot change before the next write. The
queue's write-pointer synchronizer runs on a gate that a bunch-domain activity flag opens. The flag
rises with each write and stays up during a flush and while the synchronized read pointer differs
from the write pointer, so when it falls the core has already seen the last write pointer.

In each link a combinational detector on the shift register recognizes the idle stream and opens the
link gate when anything else arrives. While the link dozes, the decoder's input is held at zero and its
flags are taken as those of a K28.5 of the running disparity, which every boundary character of a dozing
link is. The idle stream then toggles neither the decoder nor the hit word behind it. The registers
that are clocked from the bunch trunk with the link's wake folded into their enables (error window,
word assembly, epoch of the last marker) keep their inferred gates at the link's tap. The lanes stop
after four K28.5 characters with nothing to send, and the command lines are low when idle, as
*Interface of roc_chip* allows, so the output unit's bunch side and the command encoder stay closed in
idle.

The link FIFOs' write-pointer and event synchronizers are not always on. Each channel has one activity
flag in the bunch domain, the OR of a flag in each of its links. A link's flag rises at the start of
the last character of a word, five crossings before the write pointer moves, so *R* is unchanged. It
stays up while the write side sees words in the FIFO (its write pointer differs from the synchronized
read pointer), for four crossings after a link error or overflow, and during a flush. The channel's
flag crosses on an always-on two-flop synchronizer and opens the channel's monitor gate. Below it each
link synchronizes its own flag, and that flag opens the gate of the link's write-pointer and event
synchronizers, which also stays open during a flush and until a pending event toggle has been seen. A
saturated link therefore keeps only its own synchronizers running, not those of the three other links.
The channel's flag follows the OR of the link flags one bunch cycle later, so each link sees its flag
fall before the monitor gate closes. The link's synchronizers start at most 67 ns after its flag rises,
well before the write pointer moves 125 ns after it. The flag falls only after the read side has
emptied the FIFO, which it cannot do before it has seen the last write pointer. The write side clocks
its read-pointer synchronizer with the link's gated clock, which runs while the receiver is awake or
the link's flag is up.

Each channel's entry register loads in three gated groups: the current event with the link enables,
the crossing counter, and the two limits. The crossing and limit groups load once for each change and
are held while the channel has no buffered word, no current event and no flush in progress, because
nothing in the channel reads them then. They load again in the cycle after a FIFO leaves empty or an
event starts, before a read side or the group select compares against them.

Reset, scan and BIST
--------------------

A reset clears every flop that a unit's enable reads, so every enable is known from the cycle in which
the reset is asserted, and the unit gates' latches settle in the first low phase of their clock. While
a domain is in reset the unit gates may open or stay closed, since its flops are held by their
asynchronous resets. After the reset, the flush handshakes hold their flush up, and the flush terms
open the units that clear their pointers. The three reset synchronizers of a domain may release their
copies in different cycles. A copy released later then disagrees with one already updated, and the
disagreement term opens the unit gate and the copy's gate until it is rewritten. A core reset clears
``crossing_fresh``, and the tracker wakes as after a sleep.

In shift mode ``scan_en`` opens every gate, unit gates included, through its test enable, so every scan
flop shifts on every edge of the test clock. Outside shift, with ``test_mode`` high and ``scan_en`` low,
the gates follow their functional enables.

With ``bist_mode`` high the builder and output unit are held idle, and their gates open only for the
state they clear on entry. The link read sides and the output unit open for the BIST commands at their
collars, and the channels for the flush that ``bist_mode`` holds. The BIST sequencer's gate is open
while the sequence runs. The SRAM enables are unchanged by the unit gates. The link FIFOs' port B and
BIST clocks stay on their own gates below the read side's gate. Each output buffer's clock moves from
the trunk onto a gate of its own below the output unit's gate, opened by a functional access, and its
BIST clock onto the collar's gate. No SRAM clock pin toggles in idle, and the assertion in every
wrapper that no SRAM is enabled in a cycle without an access still holds.

Power budget
------------

The budget counts standard-cell power at the typical corner (1.20 V, 25 C) for the three workloads,
which are the bench runs ``workload``, ``partial`` and ``idle``.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Workload
     - Definition
     - Target
   * - Full load
     - All twelve links saturated (2 M words/s each), 1 MHz triggers, about 0.6 matching hits per
       trigger, *L* = 240 and *B* = 200
     - reference
   * - Partial
     - Links 1, 6 and 10 saturated, the others idle, 100 kHz triggers, *L* = 200 and *B* = 150
     - at most 40% of full load
   * - Idle
     - Links sending K28.5, IDLE frames on the trigger line, no triggers, *L* = 200 and *B* = 150
     - at most 15% of full load

The three loaded links of the partial run lie in different channels, one in each. The requirement
names no links, and a module's active front ends can fall in any channel. One link per channel wakes
every channel's entry registers and monitor, so the partial figure is the highest that three links
can give, about 0.45 mW above three links in one channel. The full-load run uses a longer latency
and bound than the other two, so its hits wait about 40 crossings longer in the FIFOs. Its saturated
links hold words in their FIFOs in either case, so the gates that follow the traffic open in the same
cycles, but the runs have not been repeated at equal settings.

SPI is silent and BIST is off in all three. The power of a unit is its flop clocks per second times
the energy of one flop clock below a gate, plus, for its unit gate, the cycles in which it is open times
the energy of its local tree. Each trunk adds

   *P* = *f* (*l* *c*\ :sub:`w` *V*\ :sup:`2` + *n*\ :sub:`buf` *e*\ :sub:`buf` + *C*\ :sub:`pins`
   *V*\ :sup:`2` + *n*\ :sub:`gate` *e*\ :sub:`gate`)

for *l* of wire, *n*\ :sub:`buf` buffers and the clock pins of the gates and always-on flops it reaches.
Every always-on flop is also charged its leaf tree, as a gated flop is. The flop clock rates are those
of route-3's netlist in the workload, partial and idle bench runs of signoff-1, read at every flop's
clock pin. The energies come from signoff-1's power of the same runs, split by the clock tree position
of each cell, and from the kit's typical Liberty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Quantity
     - Value
     - Derivation
   * - Flop clock below a gate, as built in route-3
     - 104 fJ core, 110 fJ bunch
     - signoff-1 at full load: the gated flops and the tree below the gates take 12.07 mW for
       116.4 x 10\ :sup:`9` flop clocks a second in the core and 6.21 mW for 56.3 x 10\ :sup:`9` in the
       bunch tree. Of this, 40 and 49 fJ are in the flops and 63 and 61 fJ in the tree, which gives one
       sg13g2_buf_16 (155 fJ inside per cycle, 17 fF input) to every 3.3 flops.
   * - Flop clock below a gate, tree sized for its load
     - 61 fJ core, 70 fJ bunch
     - the flop's share as measured, plus 21 fJ for its tree: its 2.94 fF clock pin, about 7.5 fF of leaf
       and branch wire and an eighth of a sg13g2_buf_4 leaf driver (38 fJ inside, 3.7 fF input)
   * - Always-on flop
     - 59 fJ core, 76 fJ bunch
     - signoff-1: 0.62 mW for 124 core flops at 120 MHz and 0.52 mW for 223 bunch flops at 40 MHz (42 and
       59 fJ, the bunch shift registers switching with the K28.5 stream), plus 16.8 fJ for the leaf tree
       beyond the clock pin
   * - Gate clock pin
     - 16 fJ inside, 4.98 fF
     - signoff-1: 0.55 mW for 289 core gates at 120 MHz
   * - Unit local tree per open cycle
     - 23 fJ per gate below, plus 0.2 pJ
     - the closed gates' clock pins, and the wire and one buffer from the unit gate to them
   * - *e*\ :sub:`buf`, core trunk
     - 43 fJ
     - ``sg13g2_buf_4``, which drives a 333 um segment of about 80 fF within 150 ps
   * - *e*\ :sub:`buf`, bunch trunk
     - 180 fJ
     - ``sg13g2_buf_16`` (155 fJ inside per cycle and 17 fF input), which the bunch insertion needs
       (see Clock trees, Bunch tree)
   * - *c*\ :sub:`w`
     - 0.2 fF/um
     - the flow's 0.145 fF/um for clock wire, raised for coupling

The core trunk runs from the test clock mux on the north edge down the spine east of the link FIFO
columns, along each channel from its east end, and to the builder band, the output unit, the queue and
the command encoder at the west ends of the middle and lower channels, and the north-east block, about
10 mm with 30 buffers. It reaches 45 gates and 106 flops. The bunch trunk runs from the mid-west pad
along the middle channel to the east edge with taps into every channel, about 10 mm with 30 buffers
and about 33 leaf drivers, and reaches the bunch units' gates at their taps (about 200) and 267 flops.

.. list-table:: Budget (uW)
   :header-rows: 1

   * - Unit
     - Full
     - Partial
     - Idle
   * - Link read sides (12)
     - 310
     - 113
     - 0
   * - Channel entry and group select (3)
     - 535
     - 430
     - 0
   * - Channel monitors (3)
     - 6,086
     - 1,738
     - 0
   * - Crossing tracker
     - 422
     - 419
     - 0
   * - Event builder
     - 158
     - 26
     - 0
   * - Queue read side
     - 30
     - 3
     - 0
   * - Output unit core side
     - 186
     - 17
     - 0
   * - Registers, SPI, settings core side, BIST
     - 0
     - 0
     - 0
   * - Registers' status group
     - 51
     - 51
     - 51
   * - Core always-on flops and handshakes
     - 685
     - 685
     - 685
   * - Core trunk and gates on it
     - 639
     - 639
     - 639
   * - Links, receiver and write side (12)
     - 3,750
     - 1,092
     - 0
   * - Trigger decoder
     - 120
     - 115
     - 114
   * - Queue write side
     - 12
     - 1
     - 0
   * - Output unit bunch side and lane output stages
     - 243
     - 33
     - 0
   * - Settings bunch side, command encoder
     - 0
     - 0
     - 0
   * - Bunch always-on flops and handshakes
     - 844
     - 844
     - 844
   * - Bunch trunk and gates on it
     - 555
     - 555
     - 555
   * - Combinational logic, all units (signoff-1)
     - 2,149
     - 1,049
     - 622
   * - Total
     - 16,777
     - 7,807
     - 3,507
   * - Ratio to full load
     - 100%
     - 46.5%
     - 20.9%

Both targets are predicted to be missed, idle by 0.99 mW and partial by 1.10 mW. The idle column is
floor, since nothing in it is clocked by data: the bunch and core always-on flops with their leaves
(1.53 mW, of which 0.44 mW are the receivers' capture flops and shift registers and 0.61 mW the
synchronizers of the flush handshakes), the combinational logic that the idle streams and the crossing
counter move (0.62 mW), the core trunk (0.64 mW), the bunch trunk and the gates at its taps (0.56 mW),
the crossing counter (0.11 mW) and the status group (0.05 mW). Partial load is that floor plus a
quarter of the link traffic, and the crossing tracker and channel entry registers, which run whenever
any link has words. Reaching 40% would need about 1.8 mW less of power that does not follow the
traffic, which is nearly both trunks. No change of that size keeps the rewrite of an upset copy at the
next edge and the wake latencies above.

Against the first version of this budget, the always-on flops carry their leaf trees (0.33 mW), the
bunch units' gates stand on the bunch trunk (0.15 mW) and its repeaters are ``sg13g2_buf_16``
(0.11 mW). The registered enable terms keep the read sides and the builder open in some cycles without
a load (an estimated 0.15 mW at full load and 0.05 mW at partial). The split crossing counter saves
0.07 mW, the shared ``bist_mode`` synchronizers 0.04 mW, and the core trunk's ``sg13g2_buf_4``
repeaters 0.17 mW. The triplicated request and acknowledge of the flush handshakes add 0.43 mW in every
workload, since each copy has a synchronizer of its own on the trunk (see Triplication). A single
synchronizer whose change must show in two samples in a row would cost about 0.1 mW, but it would add a
cycle at each crossing of the handshake and end it about three bunch cycles later, past the eight
periods of the slower clock that *Interface of roc_chip* gives. The repeater sizes are the clock tree
stage's to build.

The ratios depend on the size of the trees below the gates. Route-3's gated trees, with a
sg13g2_buf_16 for every 3.3 flops, would raise full load by about 7.4 mW and bring the ratios to about
13% and 41%. That power does no work, so the budget uses trees sized for their load. Full-load power is
never raised to improve a ratio. If the power script on the final netlist confirms the budget, both
ratios stand as listed misses with this cause. The trunk lengths are estimates from the floorplan, and
at the flow's 0.145 fF/um the idle ratio would be about 18%. Without the crossing tracker's sleep it
would be about 21%.

Figures of signoff-1
^^^^^^^^^^^^^^^^^^^^

Signoff-1 measured route-3, in which the unit gates had been dropped. Its 482 gates (289 core, 193
bunch) hung from the trunks, which were built from sg13g2_buf_16 with delay cells for balancing, and
the trees below the gates from sg13g2_buf_16 as well. Split by position in the clock trees, its power
was as follows (mW).

.. list-table::
   :header-rows: 1

   * - Part
     - Full
     - Partial
     - Idle
   * - Core trunk (180 buf_16, 89 delay cells, 43 buf_2)
     - 6.85
     - 6.85
     - 6.85
   * - Core gates on the trunk (289)
     - 0.64
     - 0.61
     - 0.55
   * - Core flops on the trunk (124)
     - 0.62
     - 0.61
     - 0.62
   * - Core trees below the gates
     - 7.37
     - 2.72
     - 0.24
   * - Core flops below the gates
     - 4.70
     - 1.59
     - 0.21
   * - Bunch trunk (157 buf_16, 68 delay cells, 47 buf_2)
     - 2.12
     - 2.12
     - 2.12
   * - Bunch gates on the trunk (193)
     - 0.30
     - 0.17
     - 0.13
   * - Bunch flops on the trunk (223)
     - 0.60
     - 0.54
     - 0.52
   * - Bunch trees below the gates
     - 3.46
     - 0.97
     - 0.18
   * - Bunch flops below the gates
     - 2.75
     - 0.78
     - 0.17
   * - Combinational logic
     - 2.15
     - 1.05
     - 0.62
   * - Total
     - 31.55
     - 18.01
     - 12.20

The two trunks alone take 8.97 mW, because they reach 417 core and 418 bunch clock pins spread over the
whole core. The change above leaves them about 90 core and 260 bunch pins, most of them in clusters.

Figures at synthesis
^^^^^^^^^^^^^^^^^^^^

The power script on the synthesized netlist, without parasitics and so without wire capacitance or
the clock trees, gives these figures for the frozen RTL (``f05a95b``) and for the RTL with the unit
gates (``e3f7296``), both synthesized with ``make synth`` and simulated with the same bench runs. The figures leave out the trunks'
wire and buffers, which took 8.97 mW in signoff-1, so they read low against the budget above.

.. list-table::
   :header-rows: 1

   * - Workload
     - Frozen RTL
     - Unit gates
     - Target
   * - Full load
     - 15.12 mW
     - 14.59 mW
     - reference
   * - Partial
     - 6.63 mW (43.9%)
     - 6.00 mW (41.1%)
     - at most 40%
   * - Idle
     - 3.24 mW (21.4%)
     - 1.72 mW (11.8%)
     - at most 15%

The core trunk's sinks fall from 289 gates, 124 flops and 4 SRAM clock pins to 33 gates and 54 flops.
In idle the core gates take 0.06 mW instead of 0.54 mW, clock-net switching 0.07 mW instead of
0.34 mW, and the crossing tracker sleeps. Of the 9,050
flops, 8,777 (97.0%) are behind gates and 273 are on the trunks, as listed under Always-on set.

Verification
------------

The change is covered by these runs, in addition to every bench run on the RTL and on the final
netlist, which must give the same results as before it.

* The unit gate assertions, in every bench run and unit test.
* The idle gate test (``tests/idle_gates/run.sh``). It runs the bench's idle run on the RTL with a
  monitor bound to every ``sg13g2_slgcp_1`` and fails if a gate outside the idle set above passes a
  clock edge between ``idle_start_ns`` and ``idle_end_ns``. A copy of the RTL that holds a channel's
  limits view, a link's monitor gate and a link receiver open must fail on each of them. The test runs
  beside the sign-off bench, which judges the ports alone and may not reach inside the design.
* The upset test, extended to the units below core unit gates: one copy of a triplicated register or
  pointer is forced while its unit gate is closed and must be rewritten from the vote at the next edge.
  One per-copy gate enable is forced high with its unit gate closed, and no copy may change. The
  copies covered are the read pointer, the builder's state and buffer state, the queue's read pointer
  and head flag, the output drain's state and the crossing's write pointer, the settings, the SPI
  request state and the BIST sequencer, besides the bunch copies that the test already forces.
* The builder's unit test, in which the tracker sleeps for 33,000 crossings, ``crossing_fresh`` rises six
  to eight edges after the wake, and is never high against a crossing more than two behind the counter.
  The link channel's unit test holds ``crossing_fresh`` low while words wait, and no read may issue.
* A bench run in which a link sends its first hit after more than 32,768 crossings (0.82 ms) of idle,
  with the crossing tracker asleep, and the hit's marker is accepted and the hit matched. A trigger
  after the same idle period finds its hits, and a reset of each domain alone during the sleep flags
  the events it flushes. An assertion checks that no read issues while the channel's copy of
  ``crossing_fresh`` is low.
* The unit-gate enable pins in the setup checks of the sign-off timing at slow, in every mode.
* The four-state reset simulation, in which no control output and no gated clock is unknown after
  reset.
* The scan shift simulation through every chain and the BIST simulation on the final netlist.
* ``scripts/gated_flops.tcl`` on the final netlist, at least 90% (97.0% planned), with its list of
  flops on the trunks matching the flops of Always-on set.
* The power script on the final netlist for the three workloads, split by clock tree position as under
  Figures of signoff-1, with the budget above as the reference.
* The bunch clock script and the sign-off command's slew, fanout and capacitance checks for the tree
  rules under Clock trees.

Floorplan
=========

The die is square, with 67 pads in the kit's I/O cells (80 x 180 um, corner cells 180 x 180 um, bond
pads of 70 x 70 um outside them) and a seal ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2.30 x 2.30 mm (5.26 mm²)
   * - Die
     - about 3.0 x 3.0 mm
   * - I/O row
     - 140 um from the die edge (bond pad and seal ring offset), 180 um deep
   * - Pads
     - 67: 51 signal, 6 core supply pairs, 2 I/O supply pairs
   * - Signal layers
     - Metal1 to Metal5, clock nets on Metal4 and Metal5
   * - Grid layers
     - TopMetal1 and TopMetal2

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - West
     - ``link_data`` of links 0 to 5 (12), ``bunch_clk`` and ``trig_in`` at mid-edge, ``cmd_out[0]``
     - 2 core pairs, 1 I/O pair
     - 21
   * - South
     - ``link_data`` of links 6 to 11 (12), ``cmd_out[1]``
     - 1 core pair
     - 15
   * - East
     - ``lane_data[3:0]``, ``lane_clk``
     - 2 core pairs, 1 I/O pair
     - 11
   * - North
     - ``core_clk``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``core_rst_n``, ``bunch_rst_n``,
       ``test_mode``, ``scan_en``, ``bist_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1 core pair
     - 20

Two core pairs sit on the west side, next to the link FIFOs and receivers, and two on the east side,
next to the builder, the output buffers and the output unit. The east I/O pair sits among the lanes,
whose five 30 mA drivers switch together, and the west one beside ``cmd_out[0]``. A side between its
corner cells is 2.36 mm long and takes up to 29 pads, so every side has room to spare.

Core size
---------

The core outline follows from 53% utilization, counted as standard-cell area plus SRAM area over core
area. The twelve link FIFOs take 1.808 mm² and the two output buffers 0.300 mm², 2.11 mm² in all.
The cells take about 0.68 mm² (31,000 at about 22 um² each, scan flops included). The core is
then (2.11 + 0.68) / 0.53 = 5.26 mm², 2.30 mm square. Around it lie the core ring (about 35 um), the
I/O row (180 um) and the bond pads with the seal ring offset (140 um), so the die is about 3.0 mm
square. The outline is fixed at RTL freeze from the synthesized area.

Macro rows and channels
-----------------------

The twelve link FIFOs fill the west part of the core as six rows of two macros, 1.38 mm wide with a
10 um gap between the columns. No macro is rotated by 90 degrees. The rows form three face-to-face
pairs. The upper row of each pair is in R0, with its pins on its bottom edge, and the lower row is in
MX, with its pins on its top edge. Each pair has a horizontal channel between the pin edges of its four
macros, and the pairs sit back to back 10 um apart. Six rows of 219.77 um and two gaps leave about
320 um of the 2.30 mm height for each channel.

The upper channel holds links 0 to 3, the middle one links 4 to 7 and the lower one links 8 to 11
(channel *c* holds links 4 *c* to 4 *c* + 3). Within a channel, links 0 and 1 take the west column and
links 2 and 3 the east one, and the even link of each column is in the upper row. Each channel holds the
four receivers and four read sides of its links and their group select, about 6,000 cells in 0.44 mm²,
so about 30% of it is cells and the rest is left for the macros' pin escapes. The trigger decoder and
queue sit at the west end of the middle channel beside their pad, and the command encoder at the west
end of the lower channel. Every channel opens to the east, so read data reach the builder along the
channel without crossing a macro.

East region
-----------

The east region, 1.03 mm wide between the link FIFOs and the core's east edge, holds the builder at
mid-height, in a band as tall as the middle channel where it opens to the east. The output unit sits
at the east end of the band, beside the lane pads. The two output buffers stand in the north-east and
south-east corners of the core against its east edge, the upper in R0 and the lower in MX, so that
their pins face the builder. The registers, the SPI slave and the BIST sequencer lie below the upper
buffer, near their pads.

The output buffers block both vertical signal layers (Metal2 and Metal4) over their 784.5 um width,
as the link FIFOs do, so every north-south wire of the east region must pass beside them. Placed
above and below the builder band, they left a corridor of 243 um between themselves and the link
FIFOs, about 730 vertical tracks after the global router's derating, which about 890 nets had to
cross at the lower buffer (route-11). In the corners they leave the whole width of the east region
open between the outer channels and the builder. Only the pads above and below them route round
their west ends: ``spi_cs_n``, ``spi_mosi``, ``spi_miso`` and ``scan_out[3:0]`` on the north edge and
``link_data[16:12]`` on the south edge. The builder's write data then run about 1 mm from the
record format register to each buffer's pins, a path of one core cycle (see Data path).

The 10 um slits between back-to-back rows and between the two columns are blocked for placement. No
cell there could be reached by a tap or a wire, and the tree builder put clock buffers into them that
legalization then pushed 250 um aside. The test clock muxes and the five lane output muxes are placed
beside their pads after global placement, in the nearest place clear of macros, blockages and fences.
``core_clk`` sits east of the link FIFO columns on the north edge so that its mux stands at the pad.

The CI floorplan check holds the placed design to these rules, including each macro's orientation and
the side of its pin edge.

Power grid
----------

The grid is TopMetal1 and TopMetal2 stripes over the whole core with a core ring on both layers, fed
from the six VDD and six VSS pads. Standard-cell rails on Metal1 connect up to TopMetal1. The macros'
power pins on Metal4 are reached by Metal5 stripes over each macro, connected to TopMetal1. The chip
is one level, so the whole static drop limit (2% per rail at 1.25 times full-load power, 1.6% at the
full-load power that sign-off simulates) belongs to it. At full load the standard cells draw about
16 mW by the budget above (31.55 mW in signoff-1) and the SRAMs, at about 48 uW per MHz of access,
some 3 mW more. The core then draws under 30 mA, so the grid's pitch is set by the macros' power pins
rather than by current.

Clock trees
===========

Each tree has a trunk, which the flow builds by script. In the core tree a gated subtree hangs below
each unit gate, which the tree builder builds on its own with a latency target, and the script taps
each unit gate from the trunk at the point whose arrival, plus the gate and its subtree, meets the
tree's target. In the bunch tree the gates of a unit stand at its tap and the tree builder builds only
their leaves. These rules hold in both trees:

* Every clock driver (buffer, inverter or gate) drives at most eight sinks, and every clock pin sees at
  most 150 ps of transition at typical (1.20 V, 25 C). At 0.1 ns input slew the kit's cells reach
  150 ps at about 34 fF on ``sg13g2_slgcp_1``, 68 fF on ``sg13g2_buf_2``, 136 fF on ``sg13g2_buf_4``,
  270 fF on ``sg13g2_buf_8`` and 540 fF on ``sg13g2_buf_16``. A gate therefore drives its sinks
  directly only while they and their wire stay under 34 fF, and otherwise drives one leaf buffer.
* Each cell is the smallest that meets these limits for its load. The core trunk's repeaters are
  ``sg13g2_buf_4``, since a 333 um segment carries about 80 fF. ``sg13g2_buf_16`` appears only on
  bunch trunk segments that the insertion limit needs, and leaves use ``sg13g2_buf_2`` and
  ``sg13g2_buf_4``.
* Skew is balanced by topology and by the choice of taps, never by delay cells, and no clock net holds
  a ``dlygate`` cell. A branch that arrives early is tapped farther down the trunk, or gets one more
  buffer stage of the size that its load needs.
* Clock nets are routed on Metal4 and Metal5, and the tree stage estimates them there. Insertion and
  skew are judged on extracted wires.

Stage delays at slow (1.08 V, 125 C) from the kit's Liberty, cells only, are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load
     - Delay
   * - ``sg13g2_slgcp_1``, driving a buffer
     - 25 fF
     - 0.285 ns
   * - ``sg13g2_buf_8``, driving gates
     - 150 fF
     - 0.255 ns
   * - ``sg13g2_slgcp_1``, driving a leaf buffer
     - 25 fF
     - 0.279 ns
   * - ``sg13g2_buf_4``, driving eight flops
     - 100 fF
     - 0.319 ns

Bunch tree
----------

The bunch clock enters at mid-west. It reaches the twelve receivers, the twelve SRAM write ports, the
trigger decoder, the command encoder and the lane serializer within 3.5 ns of its pad, with at most
0.6 ns of skew. The front ends sample on the same clock, which is why the tree is capped.

The trunk is a chain of repeaters placed by script along the middle channel, from the pad to the lane
stages at the east edge, on wide Metal4 and Metal5 wires routed ahead of the signal nets. Taps through
the gap between the two macro columns feed the upper and lower channels, and each channel's branch runs
along it. The trigger decoder, the command encoder, the queue's write side, the settings' bunch side,
the output unit's bunch side and the lane stages are fed from taps too.

There is one gate level. At each link's tap a buffer stage feeds the link's gates side by side: the
link gate, the receiver state and write-pointer copy gates and the gates that synthesis infers for the
error window, word assembly and marker registers, ten gates in all. Each gate drives one leaf buffer
stage, and the link gate's stage also takes the FIFO's port A clock. The always-on capture and shift
flops hang from the same tap through two buffer stages, so every sink of a tap is three cell stages
from it. Below the tap that takes about 0.8 ns at slow with cells only, and the budget allows 1.0 ns
with wire. The trunk then has 2.4 ns from the pad to the farthest tap, which the freeze trials reached
with a trunk fed from the root (there, 3.27 ns with a second gate level and 12 stages). That leaves
0.1 ns below 3.5 ns. A second gate level in this tree would cost one more gate and buffer, 0.5 ns,
which the limit does not have. The SRAM write ports are balanced with the register leaves, because the
skew limit leaves no room for an early tap, and their input hold is met with delay cells on the data
pins.

``lane_clk`` and ``lane_data`` leave through identical DDR output stages fed from one leaf buffer beside
the east pads (see Timing at the pins).

Core tree
---------

The core clock enters at the north edge and passes the test clock mux at its root. The trunk runs from
the mux down the spine east of the link FIFO columns, along each channel from its east end, and to the
builder band, the output unit, the north-east block and the west ends of the middle and lower channels,
where the queue's read side and the command encoder's request register sit. It reaches the 26 unit
gates, the gates that always-on flops open and the 106 always-on flops, about 150 clock pins in all.
Register leaves are balanced within 0.5 ns at slow.

Below a unit gate every path to a register leaf passes the same number of cell stages: a buffer, a
group or copy gate, and a leaf buffer (1.14 ns at slow with cells only), and a second buffer stage
above the gates where a unit has more than eight of them (the builder, the output unit's core side and
the registers), which gives about 1.33 ns. From the unit gate's clock pin to the leaves takes at most
1.35 ns at slow, which the enables' timing counts on (see Power and clock gating, Enables). Synthesis
infers seven gates below group gates, for registers with an enable of their own inside a group (the
flush crossing of each channel, the builder's eligible gap, the registers' access group and the SPI
word). Their leaves are four stages below the unit gate, as in the larger units.

The SRAM clock pins on the core tree (port B and the BIST ports of the link FIFOs, and the output
buffers) are exempt from the equal-stage rule and are meant to reach their pins about 0.5 ns ahead of
the register leaves. Each is driven by its own gate with no leaf stage after it, which gives part of
that, and the rest comes from the gate's place in the subtree. The read path gains that time. Without
it, 6.62 ns of clock to data out, 0.33 ns of derate on it, 0.25 ns of setup uncertainty and the
capture flop's setup leave under 1 ns of the 8.333 ns period. The inputs have setup to spare because
the SRAM's input setup is negative.

As built
--------

Route-3's trees do not follow these rules yet. OpenROAD's tree builder balanced each gated net's
subtree on its own, from ``sg13g2_buf_16`` and ``sg13g2_buf_8`` about 300 um apart and eight sinks to a
leaf, with all 482 gates on the trunks, and a balancing step (``flow/scripts/clock_balance.tcl``) put
delay chains ahead of the tree buffers of early branches. *Runs of roc_chip* gives the insertion, skew
and power of each run.

Timing at the pins
==================

Every port budget is written in the SDC against the pad pin, so the timer sees the clock insertion.
*Interface of roc_chip*, section Pads and board, gives the budgets, pad cells and board loads.

``link_data`` and ``trig_in`` may change 2 ns after the pad edge, while their capture flops are clocked
up to 3.5 ns after it. With the flops' hold time (-0.26 ns at the least) and 0.05 ns of uncertainty,
each input needs 1.29 ns from its pad pin to its flop at slow. At fast the insertion stays under 2 ns
and no delay is needed. This delay is sized from the insertion budget, not left to hold repair, which
sees only the tree stage's estimate of the insertion (route-3's estimate read 0.50 ns of bunch skew
where the routed wires gave 1.15 ns). Two sg13g2_dlygate4sd3_1 must be placed beside each of the 25
input pads before hold repair, about 1.2 ns at slow and 0.6 ns at fast, and the pad adds 0.12 ns. Setup does
not suffer, since the data are valid 13 ns after the edge and the next capture edge comes 25 ns plus
the insertion later, which leaves over 10 ns. Route-3 was built before this rule, with one repair cell
on most inputs:

.. list-table:: Link and trigger input hold in route-3 (signoff-1 parasitics)
   :header-rows: 1

   * - Corner
     - Capture clock after the pad
     - Flop hold
     - Pad to flop
     - Worst slack
   * - slow
     - 2.80 to 3.60 ns
     - -0.51 to -0.26 ns
     - 0.32 to 1.77 ns
     - -0.38 ns (``link_data[3]``), 5 inputs miss
   * - fast
     - 1.23 to 1.66 ns
     - -0.20 to -0.10 ns
     - 0.13 to 0.67 ns
     - +0.78 ns (``link_data[3]``)

``cmd_out`` is launched at most 3.5 ns after the pad edge, its flop adds about 0.4 ns, and the 16 mA pad
takes 4.3 ns into 10 pF at slow. The 12 ns budget, less the 0.75 ns uncertainty, leaves about 3 ns.

The lane window leaves little margin. ``lane_clk`` and ``lane_data`` leave through identical DDR output
stages (``roc_ddr_out``), each output mux placed beside its pad, and through the same 30 mA pad into
3 pF. The pad's delay grows by about 0.5 ns when its input edge slows from 0.2 to 0.45 ns, so a mux
that drives a long wire to its pad spends the window. At slow the pad's rise and fall differ by 0.03 ns, and the 5% derate on its 3.25 ns delay
opens 0.33 ns between the late clock and the early data. With the 0.75 ns setup uncertainty about
0.4 ns of the 1.5 ns window is left for the wires from the shared leaf buffer. At fast the rise and
fall differ by 0.28 ns, and about the same is left.

The SPI budgets are taken from the edges that a mode 0 master uses. It launches ``spi_mosi`` and
``spi_cs_n`` on the falling edge, and the board and master take 40 ns of the 50 ns half period, so the
chip has 10 ns plus its ``spi_sclk`` insertion to capture them on the rising edge. ``spi_miso`` must be at
the pin 40 ns before the master's rising sampling edge. Launched on the falling edge it would have
10 ns inside the chip, of which the 16 mA pad takes 4.5 ns into 10 pF at slow and the ``spi_sclk`` tree
3 ns. It is therefore launched on the rising edge at which the master samples the previous bit, which
leaves 60 ns, and the chip's own delay from the pad of ``spi_sclk`` to the pad of ``spi_miso`` (about
2 ns at fast) holds the previous bit past that edge. A 4 mA pad takes 8.6 ns into 10 pF at slow, and
``spi_miso`` keeps the 16 mA pad for margin. The release of ``spi_frame_rst_n`` is timed as recovery and
removal against ``spi_sclk`` within the same budget.

SRAM input hold
---------------

The macros' inputs need up to 0.95 ns of hold at slow and 0.37 ns at fast after their own clock pin.
The data path from the launching register's clock pin must therefore be longer than the SRAM clock's
lateness against that register plus the hold time and 0.05 ns. The link FIFOs' write ports are balanced
with their registers on the bunch tree, so the skew limit of 0.6 ns bounds that lateness and the path
needs at most 1.6 ns at slow, of which the register's clock to output gives about 0.4 ns. On the core
tree the SRAM clock pins are meant to be tapped 0.5 ns early, which would leave about 0.5 ns to find.
Route-3's balancing step instead delayed them, so that the output buffers are clocked 0.62 to 0.89 ns
after the builder registers that feed them, which is the cause of their misses below.

.. list-table:: SRAM input hold in route-3 (signoff-1 parasitics, slow / fast)
   :header-rows: 1

   * - Inputs
     - Clock
     - SRAM clock after its launching register
     - Data path needed
     - Worst slack
   * - link FIFO ``A_DIN``
     - bunch
     - -0.16 to 0.44 / -0.14 to 0.14 ns
     - 1.33 / 0.55 ns
     - +0.14 / +0.05 ns
   * - link FIFO ``A_ADDR``, ``A_WEN``, ``A_MEN``
     - bunch
     - -0.01 to 0.45 / -0.03 to 0.14 ns
     - 1.03 / 0.46 ns
     - +0.70 / +0.22 ns
   * - link FIFO ``B_ADDR``, ``B_REN``, ``B_MEN``
     - core
     - -0.15 to 0.64 / -0.17 to 0.37 ns
     - 1.43 / 0.73 ns
     - -0.03 / -0.17 ns
   * - output buffer ``A_DIN``
     - core
     - 0.63 to 0.79 / 0.28 to 0.38 ns
     - 1.61 / 0.72 ns
     - -0.28 / -0.15 ns
   * - output buffer ``A_ADDR``, ``A_WEN``, ``A_MEN``, ``A_REN``
     - core
     - 0.62 to 0.89 / 0.30 to 0.38 ns
     - 1.40 / 0.67 ns
     - +0.10 / -0.09 ns

Hold repair at the SRAM inputs must work with 0.3 ns to spare, set as a hold uncertainty of 0.35 ns on
the SRAM clock pins in the implementation constraints alone. That covers the 0.28 ns by which route-3's
inputs, repaired to 0.08 ns on the tree stage's estimate, missed on the sign-off parasitics. Taking the
core SRAM clocks early, as planned, removes most of the rest.

Scan shift
----------

In shift mode every scan flop is clocked from the ``bunch_clk`` pad. The bunch tree's flops see the edge
2.5 to 3.6 ns after the pad at slow and the core and SPI trees, which hang behind their test clock
muxes, 3.6 to 6.1 ns after it (route-3, signoff-1 parasitics). The tester changes its inputs 10 to
15 ns after the falling edge and strobes 12.5 ns before the next rising edge (*Interface of roc_chip*,
section Scan test). A change then lands at least 29 ns after the latest capture edge and 10 ns before
the next one, and a chain output, which needs at most 17.3 ns from the edge at slow (8.6 ns of it in
the 4 mA pad), has about 20 ns to spare. In route-3 this leaves at least 7.8 ns of hold and 4.8 ns of
setup at ``scan_in``, 18.7 ns of setup at ``scan_out``, and 2.7 ns at ``lane_data``, whose stages launch
on the falling edge.

signoff-1 let the inputs change right at the rising edge. The first flop of chain 2, a link FIFO's read
data register on the core tree 0.9 mm from its pad, is clocked 5.76 ns after the edge, while
``scan_in[2]`` reaches it 0.28 ns after the edge, so hold missed by 5.18 ns. The chains are cut from
one list sorted by tree, so chains 1 and 2 begin on the core tree, and chain 0 begins with the
falling-edge lane stages at the east edge, over 2 mm from its pad. Each chain should instead begin and end
on a rising-edge flop of the bunch pad's own tree beside its scan pads, whose insertion the bunch
budget bounds. Link 0's receiver registers lie 300 to 380 um from the ``scan_in`` pads, and link 2's
write pointer and the lane control 690 to 890 um from the ``scan_out`` pads. Chain 0 keeps its
falling-edge flops at its head, where each counts as one shift stage.

At slow the 672 shift hold misses left in route-3 lie inside the chip. 102 are chain hops whose clocks
spread apart on the routed wires (the same pairs miss in func, by up to 0.75 ns), which hold repair on
the extracted parasitics must close, and 15 are SRAM inputs (see above). 555 are functional inputs between the bunch and core trees, whose insertions
differ by about 2.5 ns in shift. They carry nothing while ``scan_en`` is high, but the scan flops' hold
times do not depend on it, so they are timed. The flow's hold repair reads only the functional
constraints, in which these paths are crossings without a hold check, so they stay open until the
repair reads the shift mode as well. Moving the test clock muxes' input as below leaves 521 of them.

The registers at the ports must lie within 1.5 ns (3% of the shift period) of the mean clock arrival of
all shift registers, 4.55 ns at slow in route-3. The 5,586 core flops pull that mean up, since the core
test clock mux took its bunch input from a bunch leaf behind a 0.96 ns balancing cell (2.74 ns at the
mux). The link capture flops, at 2.7 to 3.5 ns, then lie up to 1.88 ns below the mean, and no choice of
chain ends moves it. The test clock muxes must take their bunch input from the trunk ahead of the
balancing cells. Moved in the timer on route-3's database, ideal wires assumed, that input brings the
mean to 3.21 ns when taken at the root buffer and to 3.89 ns at the trunk's third level. At the third
level the link capture, trigger, command and SPI registers all lie within 1.3 ns of it, while at the
root the SPI flops would fall 1.6 ns below.

Units and their connections
===========================

This section fixes the module boundaries inside ``roc_core``. Every name here is used as written in
the RTL. Signals ending in ``_n`` are active low. ``[2:0]`` on a reset means one synchronized reset for
each copy of the triplicated state: copy *i* of every ``roc_tmr_reg`` takes bit *i*, and untriplicated
logic takes bit 0.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance path
     - Module
     - Clock
   * - ``u_core``
     - ``roc_core``
     - all
   * - ``u_core/u_clocks``
     - ``roc_clocks_resets``: test clock muxes, three reset synchronizers per domain
     - all
   * - ``u_core/g_channel[c].u_channel`` (c = 0..2)
     - ``roc_link_channel``: four links of one channel and its group select
     - bunch, core
   * - ``.../g_link[j].u_link`` (j = 0..3, link k = 4c + j)
     - ``roc_link``: receiver, FIFO write side, SRAM, read side and prefetch of one link
     - bunch, core
   * - ``.../g_link[j].u_link/u_receiver``
     - ``roc_link_receiver``: capture, alignment, decoding, word assembly
     - bunch
   * - ``.../g_link[j].u_link/u_write``
     - ``roc_link_write``: stamp extension, markers, write pointer, activity flag
     - bunch
   * - ``.../g_link[j].u_link/u_read``
     - ``roc_link_read``: read pointer and prefetch
     - core
   * - ``.../g_link[j].u_link/u_ram/u_macro``
     - ``roc_link_ram`` wrapping ``RM_IHPSG13_2P_512x32_c2_bm_bist``, with its BIST collar
     - bunch, core
   * - ``.../u_group_select``
     - ``roc_group_select``
     - core
   * - ``u_core/u_trigger``
     - ``roc_trigger_decoder``: frame alignment, correction, crossing and event counters
     - bunch
   * - ``u_core/u_queue``
     - ``roc_event_queue``: 16-entry pending-event queue
     - bunch, core
   * - ``u_core/u_builder``
     - ``roc_event_builder``, with its performance counters
     - core
   * - ``u_core/g_obuf[b].u_obuf/u_macro`` (b = 0, 1)
     - ``roc_obuf_ram`` wrapping ``RM_IHPSG13_1P_512x64_c2_bm_bist``, with its BIST collar
     - core
   * - ``u_core/u_output``
     - ``roc_output_unit``: buffer drain, crossing to the bunch clock, 8b/10b lanes, DDR stages
     - core, bunch
   * - ``u_core/u_output/u_drain``
     - ``roc_output_drain``: buffer reads
     - core
   * - ``u_core/u_output/u_crossing``
     - ``roc_output_crossing``: four-word crossing FIFO
     - core, bunch
   * - ``u_core/u_output/u_lanes``
     - ``roc_lane_encoder``: 8b/10b lanes and DDR stages
     - bunch
   * - ``u_core/u_command``
     - ``roc_command_encoder``
     - bunch, core
   * - ``u_core/u_spi``
     - ``roc_spi_slave``
     - SPI, core
   * - ``u_core/u_registers``
     - ``roc_registers``: core copies of the settings, status, counter snapshots
     - core
   * - ``u_core/u_bunch_settings``
     - ``roc_bunch_settings``: bunch copies of the settings and their transfer
     - bunch, core
   * - ``u_core/u_bist``
     - ``roc_bist_controller``: March C- sequencer
     - core

Shared primitives are ``roc_clock_gate``, ``roc_clock_mux``, ``roc_test_mux``, ``roc_sync``,
``roc_sync_vote``, ``roc_reset_sync``, ``roc_tmr_reg`` with ``roc_tmr_copy``, ``roc_flush_handshake``,
``roc_8b10b_decoder``, ``roc_8b10b_encoder`` and ``roc_ddr_out``.

Clocks and resets
-----------------

``u_clocks`` (``roc_clocks_resets``) takes the pads ``core_rst_n`` and ``bunch_rst_n`` on its ports
``core_rst_pad_n`` and ``bunch_rst_pad_n``. It outputs the root clocks ``clk_core_root`` (``core_clk``,
or ``bunch_clk`` in test mode), ``clk_bunch_root`` (``bunch_clk``) and ``clk_spi_root`` (``spi_sclk``, or
``bunch_clk`` in test mode), and the synchronized resets on its ports ``core_rst_n[2:0]`` and
``bunch_rst_n[2:0]``. Inside ``roc_core`` these are the nets ``core_reset_n[2:0]`` and
``bunch_reset_n[2:0]``, which reach every unit's ``core_rst_n`` and ``bunch_rst_n`` ports (``rst_n`` in
single-domain units). In test mode each reset comes straight from its pad. ``spi_frame_rst_n`` is
``spi_cs_n`` inverted into an active-low reset that is high while a frame runs, and comes from the
``core_rst_n`` pad in test mode. Each core unit has one ``roc_clock_gate`` on the core trunk, with its
test enable on ``scan_en``, and gates its register groups and the copies of its triplicated registers
below it. Bunch units gate their groups and copies straight from the bunch trunk (see Power and clock
gating).

Crossing flush
--------------

``roc_flush_handshake`` sits at each crossing: one in each channel for its four link FIFOs, one in the
queue and one in the output crossing. It takes both domains' resets and clocks and gives each side
``flush`` (accept nothing), ``clear`` (the other side has taken the flush, so this side may empty its
pointer) and ``open`` (transfers allowed). ``open`` is 1 only when both sides are out of reset and the
four-phase handshake has completed. A reset of either side
raises ``flush`` on both sides, and the request is held until the other side acknowledges it, so a
reset pulse shorter than the other clock's period still flushes both sides. Each channel ORs
``bist_mode``, synchronized into each domain, into its ``flush`` on both sides.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Domain
   * - ``link_enable_core[11:0]``
     - ``u_registers``
     - builder, ``u_bunch_settings``
     - core
   * - ``latency_core[9:0]``, ``bound_core[7:0]``
     - ``u_registers``
     - builder, ``u_bunch_settings``
     - core
   * - ``max_hits[11:0]``, ``build_enable``
     - ``u_registers``
     - builder
     - core
   * - ``output_enable``
     - ``u_registers``
     - output unit
     - core
   * - ``settings_written``
     - ``u_registers``
     - ``u_bunch_settings``
     - core
   * - ``settings_restore``, ``restore_link_enable[11:0]``, ``restore_latency[9:0]``,
       ``restore_bound[7:0]``
     - ``u_bunch_settings``
     - ``u_registers``
     - core (restore data read from the static bunch copies)
   * - ``settings_restored``
     - ``u_bunch_settings``
     - ``u_registers``
     - core
   * - ``settings_synced``
     - ``u_bunch_settings``
     - ``u_registers``, builder
     - core
   * - ``link_enable_bunch[11:0]``, ``settings_valid_bunch``
     - ``u_bunch_settings``
     - channels, trigger decoder
     - bunch
   * - ``latency_bunch[9:0]``
     - ``u_bunch_settings``
     - trigger decoder
     - bunch

``settings_written`` pulses when an SPI write reaches a bunch setting, and ``u_bunch_settings`` sends
the core copies across after it. ``settings_restore`` loads the core copies from the bunch copies once,
16 core cycles after a core reset, and ``settings_restored`` holds back SPI accesses until then.
Receivers and the trigger decoder ignore their inputs while ``settings_valid_bunch`` is 0.

Crossing counter and current event
----------------------------------

``u_trigger`` owns the 16-bit crossing counter ``crossing_bunch[15:0]`` and the BCR count
``bcr_count_bunch[2:0]`` (both triplicated) and sends them to every channel's receivers. It also keeps
the Gray-coded copy ``crossing_gray_bunch[15:0]`` and sends the three copies of the BCR count
(``bcr_count_copy[2:0][2:0]``), which ``u_builder`` synchronizes into the core domain as
``crossing_core[15:0]`` and ``bcr_count_core[2:0]``. ``u_builder`` sends to every
channel:

* ``crossing_core[15:0]``, from which the channel takes the crossing at which its flush ended
* ``horizon[15:0]`` = ``crossing_core`` - ``bound_core`` - 24
* ``expire_limit[15:0]`` = the current event's crossing while one is being built, else the queue head's
  crossing when the queue is not empty, else ``crossing_core`` - ``latency_core`` - 8, formed in the
  previous count while ``crossing_core`` is below ``latency_core`` + 8 (see Hit expiry)
* ``current_valid`` and ``current_crossing[15:0]``, the event being built
* ``bcr_count_core[2:0]``, ``horizon_bcr_count[2:0]``, ``expire_bcr_count[2:0]`` and
  ``current_bcr_count[2:0]``, the BCR counts of the four crossings above
* ``event_link_enable[11:0]``, the value of ``link_enable_core`` that the builder took at the pop of
  that event, on each channel's ``link_enable_core`` port
* ``crossing_fresh``, high while the three values above follow the counter (see Crossing tracker)

Each channel returns ``attention_core`` and ``view_awake``, and ``u_queue`` returns ``activity_core``,
which wake the crossing tracker.

Every crossing comparison takes the BCR counts first. Inside a channel each crossing travels with its
count in bits 18:16. Of two crossings with the same count, *a* is older than *b* when (*a* - *b*) mod
2^16 >= 2^15. Of two crossings with different counts, *a* is older than *b* when (count of *a* - count
of *b*) mod 8 >= 4.

Trigger decoder, queue and command encoder
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``trigger_valid``, ``trigger_crossing[15:0]``, ``trigger_event[15:0]``,
       ``trigger_bcr_count[2:0]``
     - ``u_trigger``
     - ``u_queue``
     - a decoded TRIG with its trigger crossing, event number and BCR count, for one bunch cycle
   * - ``forward_bcr``, ``forward_ecr``
     - ``u_trigger``
     - ``u_command``
     - a decoded BCR or ECR, for one bunch cycle
   * - ``queue_valid``, ``queue_crossing[15:0]``, ``queue_event[15:0]``, ``queue_dropped[3:0]``,
       ``queue_bcr_count[2:0]``
     - ``u_queue``
     - builder
     - the queue head, held in a core register
   * - ``queue_pop``
     - builder
     - ``u_queue``
     - the builder takes the head in this cycle
   * - ``queue_empty``, ``queue_full``
     - ``u_queue``
     - ``u_registers``
     - core-domain fill levels for ``STATUS``
   * - ``command_issue``, ``command_opcode[2:0]``, ``command_lines[1:0]``, ``command_payload[11:0]``
     - ``u_registers``
     - ``u_command``
     - an SPI-issued frame, a one-cycle pulse with its fields held in the registers
   * - ``command_busy``
     - ``u_command``
     - ``u_registers``
     - ``CMD_ISSUE[15]``

Channel to builder
------------------

Each channel presents at most one hit word a cycle in its transport register at the east end of the
channel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``transport_valid[c]``
     - channel to builder
     - a matching hit of the current event waits
   * - ``transport_link[c][3:0]``, ``transport_hit[c][31:0]``
     - channel to builder
     - its link number and hit word
   * - ``transport_ready[c]``
     - builder to channel
     - the builder takes the word in this cycle
   * - ``channel_complete[c]``
     - channel to builder
     - every enabled link of the channel is complete for ``current_crossing``, and no matching word of it
       is left in the channel
   * - ``channel_waiting[c]``
     - channel to builder
     - a matching word waits at some prefetch head of the channel or in its transport register
   * - ``transport_age[c][2:0]``
     - channel to builder
     - cycles since the word became takeable, for the latency assertion only
   * - ``active_channel[c]``
     - builder to channel
     - channel *c* is the lowest channel that is not complete, so its words are takeable
   * - ``link_flushed[4c+3:4c]``
     - channel to builder
     - the current event is older than the channel's last flush, the same on all four bits
   * - ``link_flush_start[4c+3:4c]``
     - channel to builder and registers
     - the first cycle of the core side's flush handshake, the same on all four bits

A word becomes takeable at the later of its SRAM read and the first cycle in which its trigger is the
current event, its link is the lowest incomplete link of an active channel, and no earlier word of its
link waits. Its age counts from there, travels with it, and the builder asserts that it is at most 6
when the word is written into the output buffer (seven core cycles, 0 to 6). Every head word counts
as age 2 (see Event builder and throughput). The age registers feed nothing but the assertion, so
synthesis removes them.

A link is complete when its head word is newer than ``current_crossing``, when an accepted marker in its
capture register, with no word in its prefetch slots, carries an epoch that begins after
``current_crossing``, when it holds nothing and ``current_crossing`` is older than ``horizon``, when the
event is flagged flushed for it, or when it is disabled. ``channel_complete`` is registered and never
rises while a matching word could still reach the transport register. The builder takes words from the
lowest channel whose lower channels are all complete and empty, so links are visited in order. Inside a
channel ``roc_group_select`` takes a word from the lowest link whose lower links are complete, without a
bubble when the link changes.

A link that has been complete once stays complete until the event ends. Completion by the horizon is
the only term that could fall again, when a hit later than *B* reaches an empty link, and that word
would then be taken from a link that the builder had already passed, or pushed into the transport
register after the builder had left the channel. It is left in the FIFO instead and expires with the
next event.

The transport and skid registers hold a word only while the event that it was matched for is current
in the channel. The group select drops them when the channel's ``current_valid`` falls, and the builder
is idle for at least one cycle between two events, so no word outlives its event, whether the event
ends with its trailer or is abandoned when ``bist_mode`` rises. The builder takes transport words only
after its header, when every channel already shows the new ``current_crossing``, so every word that it
takes was matched against its own current crossing, and its assertion on the stamp of each taken word
checks this. A link
flush leaves the words in transport, which were read before it and belong to the current event.

Link FIFO read side
-------------------

The read side issues at most one SRAM read a cycle on port B. It keeps ``PREFETCH_DEPTH`` tokens (a
parameter of ``roc_core``, 1 to 4, set to 2): a read may issue while the words in flight plus the words
in prefetch slots, less the one taken this cycle, are fewer than ``PREFETCH_DEPTH``. A read issued in
cycle 0 is captured in cycle 1 in the register beside the SRAM pins and enters a prefetch slot in cycle
2. Markers and expired hits return their token without taking a slot. With ``PREFETCH_DEPTH`` at 2 one
link streams a word every cycle, and at 1 every second cycle. The stages that follow are listed under
Event builder and throughput.

Output buffers and output unit
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``buffer_write[1:0]``, ``buffer_write_address[8:0]``, ``buffer_write_data[63:0]``
     - builder
     - ``g_obuf[b].u_obuf``
     - a record word written into buffer *b*
   * - ``drain_ready``, ``drain_buffer``, ``drain_length[9:0]``
     - builder
     - ``u_output``
     - a buffer to drain, its number and its word count
   * - ``drain_done``
     - ``u_output``
     - builder
     - the buffer is drained and may be filled again
   * - ``buffer_read[1:0]``, ``buffer_read_address[8:0]``
     - ``u_output``
     - ``g_obuf[b].u_obuf``
     - a read of buffer *b*
   * - ``buffer_read_data[b][63:0]``
     - ``g_obuf[b].u_obuf``
     - ``u_output``
     - the word read, from the register beside the SRAM pins
   * - ``lanes_running``
     - ``u_output``
     - ``u_registers``
     - the lanes run, synchronized into the core domain

SPI and registers
-----------------

``u_spi`` gives the registers one request a frame: ``spi_request`` (a one-cycle pulse), ``spi_write``,
``spi_address[6:0]`` and ``spi_write_data[15:0]``, all in the core domain. The registers answer with
``spi_response[31:0]``, a core register that ``u_spi`` loads at the next frame's first rising edge and
shifts out during that frame.

Status and counters
-------------------

Each channel gives, in the core domain, ``link_hit_count[k][15:0]`` and ``expired_count[c][31:0]``, and
the one-cycle pulses ``link_error_event[k]`` and ``link_overflow_event[k]``. Both are synchronized from
the bunch domain, except that a marker rejected by the read side raises ``link_error_event[k]`` in the
core. The builder collects both pulses for the trailer's link error flag and the registers for
``LINK_ERROR``, and the registers also collect ``link_overflow_event[k]`` for ``LINK_OVERFLOW``. The
builder adds ``link_flush_start[k]`` while an event is being built after its header, and passes that
term to the registers as ``flush_error_event[k]`` (see Flush handshake). The registers open their gates
on ``link_flush_start[k]`` itself, so that no decision of the builder reaches a gate enable.
``link_aligned_bunch[k]`` is a bunch-domain level that the registers synchronize.

The builder keeps the 32-bit counters ``trigger_count``, ``dropped_trigger_count``, ``event_count``,
``hit_word_count``, ``eligible_cycle_count`` and ``truncated_hit_count``, and gives the core-domain level
``builder_busy``. ``u_trigger`` sends ``trigger_corrected_toggle`` and ``trigger_error_toggle`` and the
level ``trigger_locked_bunch``, which the registers synchronize and count. Every counter is cleared by
``counter_clear`` from the registers.

Memory BIST
-----------

The registers send ``bist_start``, and ``u_bist`` returns ``bist_running``, ``bist_done`` and
``bist_fail[13:0]``. ``u_bist`` broadcasts one command a cycle to the fourteen collars: ``bist_enable``
(the collar drives BIST_EN), ``bist_clear``, ``bist_valid``, ``bist_write``, ``bist_address[8:0]`` and
``bist_data`` (every data bit takes this value). Each collar returns its sticky fail bit on
``collar_fail[13:0]`` (links 0 to 11, then buffers 0 and 1).

A collar registers each command beside its SRAM, and the SRAM pins see it in the next cycle. Read data
are captured two cycles after the command reaches the collar, in the register that also captures
functional read data, and compared with the expected value three cycles after it. ``bist_valid`` is low
in the cycles on either side of a change of ``bist_enable``, so MEN and BIST_MEN are low around each
change of BIST_EN.

Triplicated state
-----------------

Every configuration register, state machine and pointer is triplicated. The pointers of the link FIFOs,
the queue and the output crossing, the BCR count, the command encoder's request and acknowledge, and
the two sides of each flush handshake are three ``roc_tmr_copy`` instances each, and every copy drives
one synchronizer of a ``roc_sync_vote`` on the other side. The SPI slave's request toggle is three
``roc_tmr_copy`` instances as well (``g_request_toggle``), each on a ``roc_sync`` of its own in the core
(``u_sync_copy0`` to ``u_sync_copy2``), whose outputs the core compares instead of voting. Everything
else is a ``roc_tmr_reg``: the builder's state and buffer state, the output drain's state and address,
the written flags of the queue and the output crossing, the lane encoder's state, the command encoder's
stage count, staged command, forward state with the ages of waiting BCR and ECR frames and frame
register, the crossing and event counters, the
trigger decoder's phase, lock state, command pulses and previous-count base, the builder's
previous-count base, the channels' flush flags, the receivers' alignment state, the settings in both
domains and their transfer state, the SPI slave's bit counter, record of the last toggle taken and
request pulse, the registers' waiting access and command pulses, and the BIST sequencer's state and
address. Hit data, records and the monitoring counters are not triplicated. The builder's state and the
queue read pointer go from their copies through their voters and back in one core cycle.
