=============
Design review
=============

Before the RTL was written, the design was checked by working concrete cases through it step by step:
traffic at its limits, resets and mode changes, timing budgets across boundaries and corners, and the
floorplan against the macros and pads. Each finding below gives the failing case, the fix now in the
specification, and the test or run that covers it. A finding is high when it loses or corrupts data in
normal operation, defeats the triplication with one strike, or misses a target, and medium otherwise.
No target was eased to close a finding. Findings G1 to G7 came from the same check of the clock-gating
and clock-tree plan that replaced the first one after the first sign-off run. Findings H1 to H5 came
from the check of the trial that moved the core unit gates into an array at the hub of the core tree
(hoist-1 to hoist-3 in *Power breakdown of signoff-1*), which is not in the flow.

Findings K1 to K9 came from the check of the later changes to the trigger-line code and its lock, the
BCR count, link completion and link enables for each event, the ``bist_mode`` synchronizers, resets at
the crossings, the triplicated command and SPI flops, the clock tolerance and the mode constraints.
The rest of these changes was worked through with the same kind of cases and gave no finding. For K1
to K5, K7 and K9 the Fix column gives what the design now does, and for K6 and K8 what the interface
now requires or allows.

Bench runs are named as the testbench names them. Assertions are in the RTL, ``tests/upset`` is the
upset test, ``tests/unit`` holds the unit tests, and the spacing, scan shift and power scripts run
under ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The copies of a triplicated register share one unit clock gate that stays closed for long
       periods, so an upset copy is not rewritten and a later upset of a sibling outvotes the good copy.
       A strike on the shared gate clocks all three copies at once, and the queue read pointer skips a
       trigger.
     - high
     - Each copy has its own voter and clock gate. Each gate opens on an update or a disagreement, so an
       upset copy is rewritten at the next edge, also in idle. In the core tree the copy gates hang below
       their unit's gate, whose enable includes every disagreement in the unit, and in the bunch tree
       they stand at the unit's tap. Copies and their gates are at least 15 um apart.
     - ``tests/upset`` (one copy and one gate enable forced, in idle and under traffic, and a copy forced
       with its unit gate closed), spacing script
   * - R2
     - The SPI reset is released by a synchronizer on ``spi_sclk``, which runs only inside a frame, so
       the first two bits of every frame are lost. ``spi_cs_n`` rising also clears a word still crossing
       to the core.
     - high
     - ``spi_cs_n`` resets the shift register and bit counter directly, timed as recovery and removal
       against ``spi_sclk``. The finished word and its request sit in flops that ``spi_cs_n`` does not
       reset, and the core's acknowledge clears them.
     - bench runs ``spi`` (minimum chip-select to clock times) and ``reset_spi``, recovery and removal in
       the sign-off timing
   * - R3
     - 8-bit crossing stamps alias. While the builder waits for an output buffer, hits wait thousands of
       crossings, so a hit 200 crossings newer reads as older and is discarded, and one exactly 256
       newer joins the wrong event.
     - high
     - 16-bit crossing numbers in the counter, the queue and the records, with epoch markers in the
       FIFOs (marker rule as in S1).
     - bench run ``backpressure`` (queue filled, link gaps of exactly 256 and of over 128 crossings),
       ``link_errors`` (marker after realignment)
   * - R4
     - Full load is light for the logic, so the always-on set and the ungated clock trees decide the
       idle and partial ratios, which land far above 15% and 40%.
     - high
     - Always-on set cut to capture flops, shift register and idle detector per link, trigger sampler
       and crossing counter. Lanes and command lines stop when idle, and no SRAM is enabled without an
       access. Signoff-1 measured 38.7% idle and 57.1% partial, nearly all of it in the trees above the
       first clock gates, so unit gates return on the core trunk. The specification's budget now
       predicts 18.7% idle and 45.1% partial, so both targets stand as listed misses with their cause
       unless the netlist shows otherwise. Full load is never padded.
     - power script on the final netlist with the activity of ``workload``, ``partial`` and ``idle``, SRAM
       enable assertion
   * - R5
     - The receive horizon (counter minus *B*) ignores the chip's own receive latency. With *L* = *B* + 1
       a link is declared complete before the last hit of its crossing is in the FIFO, and that hit is
       later discarded as expired.
     - high
     - Horizon is counter minus *B* minus *R* (*R* = 24). Rule *L* >= *B* + *R* + 2, flagged by
       ``CONFIG_ERROR``.
     - bench run ``latency`` (minimum legal *L* with the last hit sent at the bound, and an illegal *L*
       that raises the flag)
   * - R6
     - The throughput figure cannot fail. Counting words in cycles with a word at a prefetch head skips
       refill bubbles and counts headers and trailers, so depth 1 reads 1,200 to 1,500 and one-hit
       events 3,000.
     - medium
     - Hit words only, over the cycles from an event's first takeable hit to its last, bubbles and link
       changes included, full-buffer cycles excluded, on a workload with clustered crossings.
     - bench run ``workload`` prints the figure against the goal of 950, and a build with
       ``PREFETCH_DEPTH`` at 1 reads about 521 and fails it
   * - R7
     - The seven-cycle bound counted from the FIFO read fails for every prefetched hit, which is read
       before its trigger arrives.
     - medium
     - The bound starts at the later of the SRAM read and the cycle in which the builder could first
       take the hit.
     - seven-cycle bound assertion, seen to fail once with an extra stage, bench run ``latency``
   * - R8
     - A reset of one domain is not coordinated across the crossings. A bunch reset changes six Gray
       bits at once (the read side sees 990 words waiting), a short core reset can fall between bunch
       edges and never flush the write side (300 consumed hits replayed), and triggers stamped before a
       flush give unflagged empty events.
     - medium
     - Flush handshake at every crossing, held until acknowledged. Each side reopens only when both are
       out of reset. Events whose trigger precedes a link's flush carry its flushed flag.
     - bench runs ``reset_core`` and ``reset_bunch`` (mid-traffic, a pulse shorter than a bunch period,
       an access in the first cycle after release)
   * - R9
     - A core reset alone clears the settings that bunch units use, mid-cycle, so the bunch domain runs
       on defaults.
     - medium
     - The bunch settings are held in triplicated bunch shadows, cleared only by ``bunch_rst_n``.
     - bench run ``reset_core`` with non-default bunch settings
   * - R10
     - Scan shift runs through the reset synchronizers and ``spi_cs_n``. A 0 reaching a synchronizer's
       second stage resets its domain in mid-shift, and the SPI flops shift zeros while ``spi_cs_n``
       idles high.
     - medium
     - In test mode every reset comes from its pad through a mux, fixed by case analysis in shift mode
       and listed as a test-mode crossing.
     - scan shift simulation through every chain on the final netlist (1010 and walking patterns)
   * - R11
     - Link data may change 2 ns after the pad edge while the capture flops are clocked 2.9 to 3.5 ns
       after it, so hold misses by 0.7 to 1.3 ns at slow. A budget counted from the mean register
       arrival would hide it.
     - medium
     - Budgets written against the pad pin. Each of the 25 link and trigger inputs needs 1.29 ns from
       pad to flop at slow against the 3.5 ns insertion budget (specification, Timing at the pins),
       given by delay cells placed beside the pads and by hold repair.
     - sign-off input hold on ``link_data`` and ``trig_in`` at slow and fast; in signoff-1 (route-3
       without the ECO stage) ``link_data[3]`` and ``link_data[2]`` miss by 0.38 and 0.37 ns at slow
   * - R12
     - The 1.5 ns lane window leaves almost no margin after 0.75 ns of setup uncertainty, derate on a
       clock path without common-path credit, and pad rise and fall mismatch, and fails above about
       2.5 pF with 16 mA pads.
     - medium
     - ``lane_clk`` and ``lane_data`` leave through identical DDR stages fed from one leaf buffer beside
       the east pads, on 30 mA pads into a stated 3 pF board load.
     - sign-off output timing of ``lane_data`` on both edges at slow and fast; in signoff-1 four of
       eleven lane endpoints miss by up to 0.15 ns at slow. ``scripts/lane_stages.tcl`` checks that
       the five output stages select on one clock net, which is the proof of the lane window's
       multicycles; it fails on route-3, whose tree splits them over two leaves
   * - R13
     - With every macro in R0, every pin edge faces south, so the lower row of each pair turns its pins
       away from its channel.
     - medium
     - Upper rows and the upper output buffer in R0, lower rows and the lower output buffer in MX, no
       rotation by 90 degrees.
     - CI floorplan check (orientation and pin-edge side of each macro)
   * - S1
     - Epoch markers written on a timer follow the hit that needs them, so after a quiet period the
       first hit is unwrapped against a stale epoch and lost. Timed markers also land inside bursts and
       cost read cycles.
     - high
     - The receiver extends each stamp against the crossing counter, and writes a marker before a hit
       whose upper crossing bits change and before the first hit after alignment or a flush.
     - bench runs ``backpressure`` (quiet periods) and ``workload`` (throughput)
   * - S2
     - Nothing bounds a late hit's age to the 8-bit range, so a hit that completes more than 255
       crossings after its crossing is assigned to a crossing 256 earlier, in the wrong event.
     - high
     - Rule *B* + *R* <= 250, flagged by ``CONFIG_ERROR``. The workload's clusters are sized to arrive
       within *B*.
     - bench run ``latency``
   * - S3
     - With no trigger visible, a hit is discarded when it falls behind the counter minus *L*, just
       before its trigger reaches the core.
     - high
     - Expiry against the current event or the queue head, and with neither against the counter minus
       *L* minus 8, which covers trigger decoding and queue synchronization.
     - bench runs ``latency`` and ``workload``
   * - S4
     - One strike on a shared reset synchronizer or on a unit's root clock gate upsets all three copies
       of the triplicated state behind it.
     - high
     - Three reset synchronizers per domain, one for each copy. Each copy has its own gate, so a strike
       that opens a unit gate clocks no copy. A strike that drops a unit gate's edge makes all three
       copies miss one update, like a transient in the next-state logic, and is listed as unprotected.
       The 15 um spacing covers copies, gates and synchronizers.
     - ``tests/upset``, spacing script
   * - S5
     - A reset of one domain clears, asynchronously, flops that running logic in the other domain reads,
       which corrupts that domain in mid-cycle.
     - medium
     - A reset reaches the other domain only through the flush handshake, never asynchronously. The one
       exception is the SPI slave's finished word and request toggle, which only the core reads
       (*Specification of roc_chip*, section Flush handshake).
     - bench runs ``reset_core`` and ``reset_bunch``
   * - S6
     - After a reset of one domain alone, the two domains' copies of the settings disagree.
     - medium
     - The surviving copy is sent across after each reset, in both directions, and ``SETTINGS_SYNCED``
       shows when they agree.
     - bench runs ``reset_core`` and ``reset_bunch``
   * - S7
     - SRAM data are not protected. An upset in a stored epoch marker that moves its epoch into the
       future makes the hits behind it look newer than any event, so they wait at the link's prefetch
       head for up to 2\ :sup:`15` crossings (819 us) until they expire. The link's later hits back up
       behind them and its FIFO may overflow.
     - medium
     - The read side rejects a marker whose epoch is 1 to 127 ahead of ``crossing_core[15:8]``, keeps
       the previous epoch and reports a link error in the trailer and in ``LINK_ERROR``.
     - upset-marker check of the link channel test in ``tests/unit``
   * - S8
     - One flop drives each pointer synchronizer of the link FIFOs, the queue and the output crossing,
       so a single upset there makes a reader overtake its writer and replay about 1,000 stale words.
     - high
     - Every copy of each triplicated pointer drives its own two-flop synchronizer, and the receiving
       side votes the three synchronized values bitwise (``roc_sync_vote``).
     - pointer-upset checks of the link channel, queue and output unit tests in ``tests/unit``
   * - S9
     - ``spi_miso`` launched on the falling edge of ``spi_sclk`` has 10 ns to reach its pin. After the
       clock tree the ``spi_sclk`` insertion (3 ns), the flop, the output mux and the 16 mA pad into
       10 pF (4.5 ns at slow) missed that by 2.5 ns.
     - high
     - Each later bit is launched on the rising edge at which the master samples the previous one,
       which leaves 60 ns. The chip's own delay from pad to pad holds the previous bit past the edge.
     - bench run ``spi``, sign-off timing of ``spi_miso`` in ``func``
   * - S10
     - ``CMD_PAYLOAD`` and ``CMD_ISSUE`` accept writes while a command waits. If a bunch reset falls
       while a command is pending, the core's request stays up and the command encoder captures the
       fields again after the reset, so a write in that cycle can mix two commands' opcode, lines and
       payload.
     - low
     - Both registers ignore writes while ``CMD_ISSUE[15]`` is 1, so the waiting command's fields
       stay as issued.
     - unit bench ``control_registers_tb``, command writes while a command is busy
   * - G1
     - The unit-gate enables OR every group, copy and inferred gate enable of the unit in the same cycle.
       On route-3's clock-tree database the deepest of these (the read side's pop, the builder's state
       update) already take about 7 ns from their launching leaf and close by -0.19 to +0.22 ns. The unit
       gate is clocked 0.3 to 0.55 ns before the copy gates, and the OR of about 30 terms adds two or
       three levels, so the pop into the builder's and the read side's unit gates fails by 0.6 to 1.1 ns
       at slow, and the one-cycle loops of the builder's state and the queue's read pointer pass through
       it.
     - high
     - Every unit enable is an OR of levels that flops hold (``queue_valid``, ``current_valid``, stage
       valids, words buffered, a flush, a BIST command, ``drain_ready``, disagreement outputs), chosen to
       cover every load, so no same-cycle pop, take or update reaches a unit gate. The path is budgeted
       at about 4 ns against 6.5 ns.
     - unit gate assertions in every bench run, sign-off setup at the gate enable pins at slow
   * - G2
     - The bunch link subtree (link gate, then copy and inferred gates, then leaves) cannot be built:
       ten cells below the link gate break the eight-sink rule and the 34 fF that ``sg13g2_slgcp_1`` may
       drive, and the smallest legal structure takes 0.96 ns below the link gate with cells only,
       against 0.7 ns budgeted, so the farthest link reaches 3.66 ns against 3.5 ns. The bunch sides of
       the output unit and the settings, farther east, had no budget at all.
     - high
     - The bunch tree keeps one gate level. Each bunch unit's gates stand together at its tap with the
       unit's wake in their enables, as in the frozen RTL. The budget is 2.4 ns from the pad to the
       farthest tap and 1.0 ns from the tap to the leaves, with ``sg13g2_buf_16`` repeaters charged in the
       power budget.
     - bunch clock script on extracted wires, sign-off slew, capacitance and fanout
   * - G3
     - The core subtree rule (at most three stages, 1.0 ns at slow) cannot be built. The shortest chain,
       unit gate, buffer, group gate and leaf buffer, takes 1.14 ns at slow with cells only, and the
       builder, the output unit's core side and the registers need a fourth stage (about 1.33 ns). The
       SRAM clock pins' direct gates contradicted the equal-stage rule.
     - medium
     - The rule is three or four stages by fanout and at most 1.35 ns at slow, which the enable budget
       uses. SRAM clock pins are exempt from the equal-stage rule by name.
     - clock tree stage report, sign-off timing at slow
   * - G4
     - The idle budget charged gated flops their leaf tree but not the 283 always-on flops, and counted
       only the trunks' backbone buffers, so it predicted 17.4% idle where its own structure gives 18.8
       to 19.1%.
     - medium
     - Every always-on flop is charged 16.8 fJ a clock for its leaf, and the bunch trunk's leaf drivers
       are counted from the eight-sink rule.
     - power script on the final netlist for ``workload``, ``partial`` and ``idle``
   * - G5
     - The idle figure was called a floor, but levers within the plan's own rules were missed: core trunk
       repeaters of ``sg13g2_buf_4`` (0.17 mW), a crossing counter split into two gated bytes (0.07 mW),
       one ``bist_mode`` synchronizer per domain (0.04 mW), rare-level synchronizers on the status gate
       (0.14 mW) and gated output-crossing write-pointer synchronizers (0.04 mW). None reaches 40% at
       partial load.
     - medium
     - The counter split and the shared ``bist_mode`` synchronizers are in the RTL, and the trunk
       repeaters are the tree stage's. The status-gate and output-crossing levers are not taken, because
       they move the first cycle in which the ports accept a transfer after a reset and delay the first
       lane word after idle. The predicted 18.7% idle and 45.1% partial stand as misses with their cause.
     - power script on the final netlist, bench runs ``reset_core``, ``reset_bunch`` and ``workload``
   * - G6
     - The workloads behind the ratios were not fixed. The partial run loads links 1, 6 and 10, one in
       each channel, which wakes all three channels, and the full-load run uses *L* = 240 and *B* = 200
       while the others use 200 and 150.
     - low
     - The specification names the loaded links, the reason for them and each run's settings. Partial
       load stays at one link per channel, the highest figure three links can give. The runs keep their
       settings, since saturated links hold words in either case.
     - bench runs ``workload``, ``partial`` and ``idle``, power script
   * - G7
     - ``crossing_fresh`` had no defined rising condition ("about six cycles"). After a wake the
       synchronizer's first stage can hold a newer stale sample than its output, and the value is
       current only 7 to 8 edges after the gate opens, so a six-cycle count releases reads against stale
       views. The sleep test of 512 crossings was too short for the arguments, which hold up to 2\ :sup:`15`
       crossings.
     - low
     - After two samples taken since the wake the candidate is reloaded unconditionally, and
       ``crossing_fresh`` rises with the limits that follow the first value accepted after that. No
       read issues before it rises, so no head word or marker meets a stale view after a sleep of any
       length. The sleep run lasts more than 32,768 crossings.
     - assertion that no read issues while a channel's copy of ``crossing_fresh`` is low, the builder's
       unit test (a sleep of 33,000 crossings, ``crossing_fresh`` six to eight edges after the wake and
       never against a stale crossing), a bench run with a sleep of over 32,768 crossings followed by a
       trigger and a first hit (not yet in the bench)
   * - H1
     - A moved unit gate's enable is timed against the gate's clock at the hub, ahead of its unit's
       leaves, across up to 1 mm of enable wire. On route-18, without moved gates, a unit gate's
       enable was already the worst setup path on extracted wires (-1.512 ns at the entry gate of
       channel 2 going into the ECO stage's second round, -0.119 ns after it), and that round repairs
       by sizing and pin swaps alone. The trial admits a gate with 1.6 ns plus 0.9 ns per mm of enable
       slack with ideal clocks, while a gate at its unit lost 1.9 to 2.1 ns before repair, and its
       only margin at the tree stage was +0.033 ns on placement estimates.
     - high
     - The array stays out of the flow until a routed run with extracted wires passes with it. Such a
       run needs an admission margin that covers the loss from the tree stage to extraction on gate
       enables, or a judgement on global-route parasitics, and buffering of the moved enables in the
       ECO stage's first round.
     - a whole run with the array, setup at every unit gate's enable in ``func`` and ``bist`` at slow
       by the sign-off command (not yet run)
   * - H2
     - The balancing step puts a gated branch's delay stages after its gate from 0.6 ns of enable
       slack. Each such stage delays the unit's leaves and not the gate's clock, so a branch that needs
       0.9 ns (five stages of 0.13 to 0.25 ns) can take a gate read at 0.6 ns to -0.05 to -0.65 ns,
       and no later round moves the stages back.
     - medium
     - Put stages after a gate only where its slack covers the stages at 0.25 ns each with margin, and
       read the slack again after each round.
     - a tree-stage report of each gate's enable slack before and after the stages (not yet written)
   * - H3
     - The clock wire from the array to an open unit switches in every cycle that the unit is open,
       so full load rose by 0.40 mW and partial by 0.12 mW from hoist-1 to hoist-2 while idle fell by
       0.11 mW. Between the hoist runs part of the better ratios comes from a higher full load, which
       the specification forbids as a means.
     - medium
     - Choose the gates to move by the power that each move adds at full load and partial and saves
       at idle, and give ratios beside absolute figures against one full-load reference. Against
       route-18's own full load (18.54 mW) hoist-3 reads 17.9% idle and 46.5% partial.
     - ``scripts/power_workloads.sh`` on each candidate's tree stage
   * - H4
     - Clock pins over 150 ps at typical in the core tree went from 5 to 9 (SRAM BIST clock pins driven
       straight from their collar gates, 151 to 166 ps). The kit has one clock gate size, so the ECO
       stage's driver sizing cannot mend them.
     - low
     - Move only gates whose move keeps every clock pin under the limit, or buffer the collar gates'
       outputs.
     - clock slew at typical at the tree stage; the sign-off command's clocks item
   * - H5
     - The array packs the gates edge to edge in rows 3.78 um high, so one strike within 15 um of a
       gate in the middle row reaches up to 14 other unit gates of several units, where the
       specification's unprotected effects name a single unit gate.
     - low
     - Space the array's rows, or name the array in the specification's unprotected effects.
     - a distance report on the array (not yet written)
   * - K1
     - With *L* = 200, *B* = 150 and the queue empty, link 0 decodes the first character of a hit of
       crossing 2850 at 2900, so the hit carries count 0, and a BCR ends at 2950. ``expire_limit`` then
       takes count 1 and the hit is discarded at once. The TRIG for crossing 2850, decoded 99 crossings
       after the BCR, carries count 1 and crossing 65435, so its record is empty. Every trigger decoded
       in the *L* crossings after a BCR for a crossing before it loses the hits decoded before the BCR,
       all of them from *L* to *B* + 6 crossings before it, while the interface names only the records
       from *B* + 6 crossings before the BCR. A link flush that ended before the BCR does not flag these
       events either.
     - high
     - A TRIG decoded less than *L* crossings after a BCR is stamped with the previous count and its
       crossing counted on from the counter's value at that BCR, which the decoder keeps triplicated
       beside a window flag that closes when the counter reaches *L*. While ``crossing_core`` is below
       *L* + 8, the builder forms the expiry limit with no trigger in the previous count, from its own
       triplicated copy of the last crossing accepted before the BCR. That copy is at most two crossings
       early, which only keeps hits longer, and after a sleep it is marked unknown and the limit goes
       two counts back. Hits decoded before the BCR meet their triggers, and only hits in flight at the
       BCR fall in the interface's window of *B* + 6 crossings. The interface asks for BCRs at least
       *L* + 8 crossings apart and states what a closer second BCR does.
     - bench run ``bcr_trigger_early``
   * - K2
     - ``bcr_count_launch`` is one copy, and it is neither in the always-on set nor in the idle set, so
       it is not reloaded between BCRs. An upset holds until the next BCR, and the core accepts it,
       because it shows the same value in two samples. At count 2 an upset of bit 0 makes
       ``bcr_count_core`` 3, so with the queue empty every hit is older than ``expire_limit`` and is
       discarded at its prefetch head before its trigger reaches the core. An upset of bit 1 makes it
       0, so no event of count 2 passes the horizon, the builder stalls at the first event with an empty
       enabled link, and markers of count 2 are rejected as two ahead. One strike stops the chip's data
       until the next BCR.
     - high
     - The three copies of the BCR count stand alone (``g_bcr_count``) and cross as the pointers do,
       each on its own two-flop synchronizer (``u_bcr_count_sync``), voted in the builder and still
       accepted with the Gray counter only after two equal samples of the whole value. One upset flop on
       either side shows no wrong count. The single launch flop is gone. The Gray copy of the counter
       stays single, and the specification lists what an upset in it can do (Triplication).
     - ``tests/upset`` (``upset_action``, bcr_count: one launch copy and one synchronizer flipped)
   * - K3
     - ``forward_bcr`` is one flop. An upset of it sends a BCR frame on both command lines, and the front
       ends clear their crossing counters while the chip's counter runs on. Every later hit is then
       extended to a crossing that is off by the counter's low byte at that moment and matches no
       trigger until the next BCR, which the interface asks to send only while the front ends are idle.
       An upset in the age count of a waiting BCR does the same through a wrong payload. The unprotected
       effects say only that a frame is sent.
     - high
     - ``trigger_valid``, ``forward_bcr`` and ``forward_ecr`` are one ``roc_tmr_reg`` in the decoder, and
       the ages of waiting BCR and ECR frames are triplicated with the command encoder's forward state,
       so that the counter clear and the forwarded frame follow one voted decision.
     - ``tests/upset`` (``upset_action``, pulses: one copy of each pulse held for a bunch cycle, and
       ages: bit 3 of one copy of the BCR age flipped while the BCR waits behind an SPI command frame)
   * - K4
     - While the decoder is locked, the trigger source restarts its frames two bits later. Every IDLE
       then reads as 10111, a corrected BCR, so seven BCRs are executed in 35 crossings before the eighth
       inexact frame drops the lock. The BCR count moves on by seven, so events of the old count stay
       newer than the horizon and their empty links never complete, while new hits are older than them
       by the count and expire. The builder stalls until two more BCRs. A shift of three bits gives the
       same, and shifts of one and four bits queue seven false triggers. A hunt that meets bit errors
       and locks at a wrong phase does the same.
     - medium
     - The decoder executes a corrected frame only when the frame before it was exact, which it reads
       from the lock's run count being 0, and counts it in either case. An isolated bit flip is still
       corrected, and a phase slip or a false lock among IDLE frames executes at most one command
       before the lock drops. The interface lists the pairs of frames that read as exact code words at
       a wrong phase, which are executed.
     - ``tests/unit`` ``event_trigger_tb`` (phase slip)
   * - K5
     - A trigger line held low, by a source that is powered down, unplugged or held in reset, gives
       00000 at every phase, which is an exact ECR. The lock never drops, ``TRIGGER_LOCKED`` stays 1 and
       ``TRIGGER_ERROR_COUNT`` stays 0, the event counter is cleared every five crossings, and ECR frames
       leave on both command lines back to back. Nothing in the status shows the fault.
     - medium
     - An ECR frame, exact or corrected, that directly follows a frame read as ECR counts as not exact
       for the lock, is not executed and is counted as uncorrectable. The decoder keeps the last frame's
       reading in its triplicated lock state. A line held low then sends one ECR, counts
       the eight frames after it in ``TRIGGER_ERROR_COUNT`` and drops the lock with them, and the hunt, which needs IDLE
       frames, does not lock again.
     - ``tests/unit`` ``event_trigger_tb`` (line held low)
   * - K6
     - A trigger of count 0 is taken before the fourth BCR after its frame, and its event still waits
       for a free output buffer (up to 128 us) when the fourth BCR comes. Hits
       of count 4 are then older than the current event, since (4 - 0) mod 8 >= 4, and are discarded as
       expired until the event ends. At a distance of four each count is older than the other.
     - medium
     - The builder discards a trigger whose BCR count falls three behind the chip's, counted in the next
       header's dropped count, and ends an event among its hits at that point with every enabled link
       flagged in its trailer, so counts compared are never more than three apart. No rule is left to
       the trigger source, which could not keep one that depends on the output backlog and the enables.
     - ``tests/unit`` ``event_builder_tb`` (discard and ended event), bench runs ``bcr_wait_orbits``,
       ``bcr_wait_close`` and ``bcr_backlog``
   * - K7
     - A bunch reset flushes channel 1 while the builder takes link 5's hits of event *T*, after *T*'s
       header. The hits not yet read are discarded, and *T* is older than the crossing at which the flush
       ends, so by the interface *T*'s header carries link 5's flushed flag. That header has already been
       written, so the record is short and carries no flag, and errors during the flush are not reported
       either.
     - medium
     - A flush that starts after an event's header and before its trailer sets the flushed links' error
       flags in that trailer and in ``LINK_ERROR``. The header's flushed flags cover the flushes that
       started before the header (*Interface of roc_chip*, Resets).
     - bench run ``reset_bunch_event``: a bunch reset falls while the builder is stalled at a full
       buffer after the header of an event with hits on links 4 to 7 and 10. The record may end short,
       but its trailer must flag every link, and ``LINK_ERROR`` must follow it. Unit tests
       ``event_builder_tb``, ``link_channel_tb`` and ``control_registers_tb`` check the flush start,
       the trailer flag and the register flag.
   * - K8
     - With *L* = 200, *B* = 150 and link 3 empty, a late hit of crossing *T* whose last character ends one
       crossing before the event for *T* starts has reached the chip while link 3 is not yet complete,
       so the interface puts it in the record. Its word reaches the read side 1.5 to 3.5 crossings after
       its last character, after link 3 became complete by the horizon at the start of the event, so it
       is left in the FIFO and expires. Read at the first character, the band is about 22 crossings wide.
     - medium
     - The interface states that a hit later than *B* is either written among its link's hits or
       discarded as expired, and the bench accepts both.
     - bench run ``late_hit``
   * - K9
     - The three copies of the SPI request toggle are clocked by ``spi_sclk``, which stops between frames,
       so an upset copy is not rewritten until the next frame. A second upset in a sibling before then
       flips the vote, and the core sees a stable change and executes the held word again, for example a
       second ``CMD_ISSUE`` frame or ``COUNTER_CLEAR``. This is the case of R1 in the SPI domain, and the
       unprotected effects do not list it.
     - medium
     - Each toggle copy crosses on a synchronizer of its own (``u_sync_copy0`` to ``u_sync_copy2``), and
       the core takes a change only when all three synchronized copies agree and differ from
       ``request_seen``, its triplicated record of the last toggle taken. The copies are clocked only at
       a frame's 32nd rising edge, where each loads the inverse of its own vote, so no copy is rewritten
       before the frame ends. One or two upset copies then never repeat a frame. Two drop the next
       frame, which the response after it shows only by the address of the frame before, and one upset
       copy in the core cycle after a frame's last edge drops that frame and the next. The unprotected
       effects list both.
     - ``tests/upset`` (``upset_action``, toggle: two copies flipped between frames)
