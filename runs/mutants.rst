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
