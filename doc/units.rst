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
   * - ``u_core/u_command``
     - ``roc_command_encoder``
     - bunch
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
``roc_reset_sync``, ``roc_tmr_reg`` with ``roc_tmr_copy``, ``roc_flush_handshake``, ``roc_8b10b_decoder``,
``roc_8b10b_encoder`` and ``roc_ddr_out``.

Clocks and resets
-----------------

``roc_clocks_resets`` outputs the root clocks ``clk_core_root`` (``core_clk``, or ``bunch_clk`` in test
mode), ``clk_bunch_root`` (``bunch_clk``) and ``clk_spi_root`` (``spi_sclk``, or ``bunch_clk`` in test
mode), and the resets ``core_rst_n[2:0]`` and ``bunch_rst_n[2:0]``. In test mode each reset comes straight
from its pad. ``spi_frame_rst_n`` is ``spi_cs_n`` inverted into an active-low reset that is high while a
frame runs, and comes from ``core_rst_n`` in test mode. Each unit gates its own clocks below these roots
with ``roc_clock_gate``, whose test enable is ``scan_en``. The gates of triplicated copies hang from the
root and never from a unit's gate.

Crossing flush
--------------

``roc_flush_handshake`` sits at each crossing (each link FIFO, the queue, the output crossing). It
takes both domains' resets and clocks and gives each side ``flush`` (hold pointers at empty, accept
nothing) and ``open`` (transfers allowed). ``open`` is 1 only when both sides are out of reset and the
four-phase handshake has completed. A reset of either side raises ``flush`` on both sides, and the
request is held until the other side acknowledges it, so a reset pulse shorter than the other clock's
period still flushes both sides.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Domain
   * - ``link_enable_core[11:0]``, ``latency_core[9:0]``, ``bound_core[7:0]``, ``max_hits[11:0]``,
       ``build_enable``, ``output_enable``
     - ``u_registers``
     - builder, channels, output unit
     - core
   * - ``link_enable_bunch[11:0]``, ``latency_bunch[9:0]``, ``settings_valid_bunch``
     - ``u_bunch_settings``
     - channels, trigger decoder
     - bunch
   * - ``settings_synced``
     - ``u_bunch_settings``
     - ``u_registers``, builder
     - core

Receivers and the trigger decoder ignore their inputs while ``settings_valid_bunch`` is 0.

Crossing counter
----------------

``u_trigger`` owns the 16-bit crossing counter ``crossing_bunch[15:0]`` (triplicated) and sends it to
every receiver. It also keeps a Gray-coded copy, which ``u_builder`` synchronizes into the core domain
as ``crossing_core[15:0]``. ``u_builder`` computes and sends to every channel:

* ``horizon[15:0]`` = ``crossing_core`` - ``bound_core`` - 24
* ``expire_limit[15:0]`` = the current event's crossing while one is being built, else the queue head's
  crossing when the queue is not empty, else ``crossing_core`` - ``latency_core`` - 8
* ``current_valid`` and ``current_crossing[15:0]``, the event being built

All crossing comparisons are modulo 2^16: *a* is older than *b* when (*a* - *b*) mod 2^16 >= 2^15.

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

A word becomes takeable at the later of its SRAM read and the first cycle in which its trigger is the
current event, its link is the lowest incomplete link of an active channel, and no earlier word of its
link waits. Its age counts from there, travels with it, and the builder asserts that it is at most 6
when the word is written into the output buffer (seven core cycles, 0 to 6). The age registers feed
nothing but the assertion, so synthesis removes them.

``channel_complete`` is registered and never rises while a matching word could still reach the
transport register. The builder takes words from the lowest channel whose lower channels are all
complete and empty, so links are visited in order. Inside a channel ``roc_group_select`` takes a word
from the lowest link whose lower links are complete, without a bubble when the link changes.

Link FIFO read side
-------------------

The read side issues at most one SRAM read a cycle on port B. It keeps ``PREFETCH_DEPTH`` tokens (a
parameter of ``roc_core``, 1 to 4, planned 2): a read may issue while the words in flight plus the words
in prefetch slots, less the one taken this cycle, are fewer than ``PREFETCH_DEPTH``. A read issued in
cycle 0 is captured in cycle 1 in the register beside the SRAM pins and enters a prefetch slot in cycle
2. Markers and expired hits return their token without taking a slot. With ``PREFETCH_DEPTH`` at 2 one
link streams a word every cycle, and at 1 every second cycle.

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

Status and counters
-------------------

Each channel gives, in the core domain, ``link_hit_count[k][15:0]`` and ``expired_count[c][31:0]``,
and the one-cycle pulses ``link_error_event[k]`` and ``link_overflow_event[k]``, synchronized from the
bunch domain, which the builder collects for the trailer and the registers for ``LINK_ERROR`` and
``LINK_OVERFLOW``. ``link_aligned_bunch[k]`` is a bunch-domain level that the registers synchronize.
``link_flushed[k]`` is the core-domain flushed flag for the header of the current event.

The builder keeps the 32-bit counters ``TRIGGER_COUNT``, ``DROPPED_TRIGGER_COUNT``, ``EVENT_COUNT``,
``HIT_WORD_COUNT``, ``ELIGIBLE_CYCLE_COUNT`` and ``TRUNCATED_HIT_COUNT``, and ``u_trigger`` sends
``trigger_corrected_toggle`` and ``trigger_error_toggle`` and the level ``trigger_locked_bunch``, which the
registers synchronize and count. Every counter is cleared by ``counter_clear`` from the registers.

Memory BIST
-----------

``u_bist`` broadcasts one command a cycle to the fourteen collars: ``bist_enable`` (the collar drives
BIST_EN, raised before the first access and lowered after the last, with MEN and BIST_MEN low around
each change), ``bist_clear``, ``bist_valid``, ``bist_write``, ``bist_address[8:0]`` and ``bist_data``
(every data bit takes this value). A collar registers each command beside its SRAM, compares each read
word with its expected value in the register that also captures functional read data, and keeps a
sticky ``bist_fail``. ``u_bist`` returns ``bist_done`` and ``bist_fail[13:0]``.

Triplicated state
-----------------

Every configuration register, state machine and pointer is a ``roc_tmr_reg``: FIFO pointers, queue
pointers, the builder's state and read pointer, the crossing and event counters, the trigger decoder's
lock state, the settings in both domains, the SPI slave's bit counter and the BIST sequencer's state
and address. Hit data, records and the monitoring counters are not triplicated. The builder's state and
the queue read pointer go from their copies through their voters and back in one core cycle.
