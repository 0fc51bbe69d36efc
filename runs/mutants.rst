Mutant draw of roc_chip
=======================

The sign-off command's mutant check at ``a995f41`` (``signoff run signoff/roc_chip.toml --only mutants
-j 4``, 17.5 minutes) catches 24 of the 30 mutants drawn over all modules, against a bar of 26, and
passes the control draw::

    OPEN  mutants      1 of 2 items passed, 1053 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
            note: survivor 11 (all): rtl/roc_link_channel.sv:117: u_core.g_channel[1].u_channel.limits_load stuck at 1
            note: survivor 18 (all): rtl/roc_link.sv:225: u_core.g_channel[0].u_channel.g_link[1].u_link.toggle_seen_q[1] stuck at 1 in 'toggle_sync != toggle_seen_q', ...
            note: survivor 32 (all): rtl/roc_tmr_reg.sv:38: u_core.g_channel[2].u_channel.g_link[3].u_link.u_receiver.u_state.disagree stuck at 1

The other three survivors (23, 27 and 31) are proved by ``make proofs`` to change no output, or to
change one only when ``test_mode`` moves, which the interface holds static. ``signoff/pending`` gives
each of the six with its reason.

Survivors that hold gates open
------------------------------

Mutants 11, 18 and 32 change only when flops are clocked. Mutant 11 loads the second channel's limits
view in every cycle and, because ``limits_load`` is a term of ``entry_enable``, holds the channel's
entry gate open. Mutant 18 keeps a link's ``monitor_busy`` high while its error toggle is 0, so the
link's monitor gate and the first channel's monitor gate stay open. Mutant 32 keeps the receiver of
link 11 awake. In every case the registers below the open gate load the value they already hold, or
one that nothing reads until the channel wakes, and the specification (Power and clock gating) keeps
these gates closed in idle.

A monitor bound to every ``sg13g2_slgcp_1`` and judged over the idle run's window was first added to
the sign-off bench. The bench passed, but the design check refused it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/roc_tb_gates.sv:36 bind sg13g2_slgcp_1

The sign-off bench therefore stays at the ports, and the monitor became the idle gate test
(``tests/idle_gates/run.sh``), which runs in CI beside the sign-off checks. Built on the command's own
mutated netlist (``mutated.v`` of the run above) and run with ``+test=idle``, it passes with no mutant
and fails on each of the three::

    mutant 11: clock gate u_core.g_channel[1].u_channel.u_entry_gate.u_cell passes an edge in idle at 30707 ns
               clock gate u_core.g_channel[1].u_channel.u_limits_view_gate.u_cell passes an edge in idle at 30707 ns
    mutant 18: clock gate u_core.g_channel[0].u_channel.g_link[1].u_link.u_monitor_gate.u_cell passes an edge in idle at 30707 ns
               clock gate u_core.g_channel[0].u_channel.u_monitor_gate.u_cell passes an edge in idle at 30707 ns
    mutant 32: clock gate u_core.g_channel[2].u_channel.g_link[3].u_link.u_link_gate.u_cell passes an edge in idle at 30712 ns
               and the three copy gates of the receiver state

On the RTL, 10 of the 491 gates pass edges in the window (the trigger decoder's frame phase and
crossing counter copies and the registers' status group) and the rest stay closed. The test's own
copy of the RTL, with the three changes made by ``tests/cases/idle_gates``, fails on all three gates.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Sign-off mutants, all modules
     - 24 of 30 (80%)
     - 24 of 30 (80%), unchanged
   * - Idle gate test on mutants 11, 18 and 32
     - not run
     - all three fail

The sign-off run at ``cdcea7e``, with the idle gate test in CI and the sign-off bench unchanged, gives
the same verdicts (design and bench passed, mutants 24 of 30 with the same six survivors). The count
stays below the bar. No test at the ports is known that sees a gate held open, so the three
stay as survivors unless the command's proofs decide them.

A run at ``a44a9dc`` with ``patience = 8`` in place of 4 (``signoff run --only
lock,design,bench,mutants``, 17.9 minutes for the mutants) gave the same verdicts for every mutant.
Its proof command lines are identical to those of the run at 4: each equivalence proof runs under a
fixed limit of 20 s of CPU time (33 s for the check of mutants that can be set aside), which the
setting does not scale, and the six survivors' proofs end undecided at that limit in both runs. The
configuration stays at 4.

Proofs of the gate survivors
----------------------------

Equivalence proofs in the form of ``make proofs`` (every input free, resets fanned out, abc pdr) were
tried on a copy of ``tests/proofs/run.sh`` at ``03094ec`` and not kept, because neither holds as
posed. Mutant 32, the receiver's state disagreement stuck at 1 in ``roc_link_receiver``, proved on
``roc_link``: a counterexample of 38 steps raises ``attention`` in the mutant while the original
link gate is closed, since the write side's attention register is clocked below that gate.
``attention`` feeds only the enables of the read side's and the channel's gates, so the difference
moves to the next level up. Mutant 11, ``limits_load`` stuck at 1, proved on ``roc_link_channel``:
the counterexample changes ``transport_hit`` and ``transport_link``, with the expiry limit and
horizon changing in cycles without a fresh crossing, which the core side never does. A proof that
holds needs that environment, or a module above the channel, which is out of reach for the prover.
The proof of mutant 18 on ``roc_link_channel`` was stopped undecided after 28 minutes. The three stay
survivors, with the idle gate test as their only catch.

Copy strikes and a flush at the third BCR
-----------------------------------------

On ``641accc`` the check (``signoff run --only mutants -j 3``) caught 25 of 30 over all modules (bar 26)
and 13 of 20 in control logic (bar 14). Two survivors could be reached: control mutant 93, a vote term
of the queue's written flag, and mutant 5 of the draw over all modules, the count comparison of a
channel's flush point. Both are now caught, by runs beyond ``design.json``.

Mutant 93 drops ``copy_q & sibling_b`` from the vote of copy 0 of the queue's written flag, the copy
whose vote is the flag. The vote then differs only while copies 0 and 2 hold 1 and copy 1 holds 0,
that is after an upset of copy 1 as the flag rises. The flag reads 0 for one bunch period, the write
pointer moves over the entry a crossing late, and the record leaves the lanes 25 ns later than it
would. A force on the copy's flop cannot serve, because the check simulates a flattened netlist whose
nets carry no names. Its clock gate cells keep their instance names, and a module bound into
``sg13g2_slgcp_1`` reads the same instance path in the RTL and in that netlist. The upset run
(``tests/upset/roc_tb_upset.sv``, a second extra bench) therefore holds the gated clock of copies 1,
2 and 0 low over the edge that loads the flag for events 2 to 4 of five identical events, and fails
when a lane burst starts, carries words or lasts otherwise than the first. On the check's own build
of mutant 93::

    upset: lane burst 1, 462.5 ns after TRIG frame 1, 5 words, 1987.5 ns long
    BENCH FAIL 38000 ns: lane burst 2 starts 487.5 ns after its TRIG frame, the first 462.5 ns after

The design check refuses a bind in the bench of ``design.json`` (see above), so this bench counts for
coverage and mutants but not at a release. ``tests/upset/run.sh`` builds it on the RTL and on a copy
whose vote drops the same term in every copy, where it fails in the same way.

Mutant 5 reads the constant 4 of ``limit_before_flush`` in channel 1 as 6, so the channel takes its
expiry limit as newer than its flush point when the two stand three or four BCR counts apart, and
clears ``flushed_valid_q`` early. The discard of a trigger three counts behind leaves that state for
about four core cycles after the third BCR reaches the channel. The run ``bcr_flush_end`` holds two
triggers in the queue with the builder stopped through three BCRs, and lets ``bist_mode`` fall 50 to
70 ns after the edge that samples the third BCR's last bit. In four of its five rounds the flush
point takes the third count while the limit still stands at the first trigger, and the second
trigger's header must carry every flushed flag. The model judged no flag of a flush that ends at a
BCR. It now judges the flag for a trigger of an older count than either count that the flush end may
take, where the flag is set in both cases. No other run's vectors change. On the check's build::

    BENCH FAIL 45000 ns: header a0001000dff0ffff, expected a0001000dfffffff (mask ffffffffffffffff)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``641accc``)
     - After (``2b813d0``)
   * - All modules, with the extra benches
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Control logic, with the extra benches
     - 13 of 20 (65%)
     - 14 of 20 (70%)
   * - Design bench alone, as a release counts
     - 25 of 30, 13 of 20
     - 25 of 30, 13 of 20

The figures after are from ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on
``2b813d0``, where lock, design, bench and coverage passed as well (98.3% of lines, 97.8% of
branches). Both mutant rows left ``signoff/pending``, and the same command on ``9b72f79`` gave the
same figures.

Mutant 11, ``request_a_at_b`` stuck at 0 in the flush term of the output crossing handshake's lane
side, looked like a term of one copy, but it sits in the next value that all three copies share.
The lane side's flush then rises one bunch period late after every core reset. A run of ten pairs of
identical core resets, moved one crossing a pair over the ten crossings of a lane word, with a strike
on copy 1 of the lane side in the second event of each pair, failed on a copy of the RTL in which
only copy 0 lost the term. On the check's build of mutant 11 the event left alone changed as well,
so the pairs agreed: at one reset phase in ten the lanes carry one more word of the record that the
reset cuts, and the interface specification (Resets) leaves that cut point free. The run took 4 s of
bench time for no mutant and was not kept. Mutant 108 (a group select's busy term) needs
``count_q`` non-zero while ``valid_q`` is low, which only an upset leaves. The count is cleared at the
next clock of the channel's entry gate, at the latest at the edge that registers the next event, where
``count_next`` is 0 because the registered event is not yet valid, so no transport ever shows it.

The upset run takes 1.8 s and ``bcr_flush_end`` 2.0 s on this machine. The force on every gate cell's
output slows the whole simulation (2.9 s against 8.6 s on the discarded reset pairs). The runs
together took about 110 s here before this change (``tb/run.sh`` on all 23), well above the 40 s that
the command asks for.
