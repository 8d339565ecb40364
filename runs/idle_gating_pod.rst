..
   ===========================================================================
   idle_gating_pod.rst : clock gates on the pod's idle registers
   ===========================================================================

Idle Clock Gating of the Pod
############################

In the idle window of release 1.0 (run I1) the pod drew 1.368 mW, 0.795 mW of
it in its clock network, and 405 of its 4,496 registers took every core edge:
75 in ``u_config``, 142 in ``u_front`` (the FIFO read side), 101 in
``u_terms``, 83 in ``u_qualifier`` and 4 in the reset synchronizers and the
write bus. Each group that has an idle condition now has a clock gate, made
with ``ribble_clock_gate`` and its test enable on ``scan_en``. Every enable
covers the load of its registers, the stage's own busy or valid state and
reset, since every register resets synchronously.

1 Gates
=======

The gates added to the pod are given in the table below.

================================== ================================================== ==================================
Gate                               Enable                                             Registers behind it
================================== ================================================== ==================================
``u_config.u_write_gate``          a configuration write, or reset                    every term, range and control
                                                                                      register gate of ``u_config``
``u_config.u_read_gate``           a write in the last cycle, an address register     the read word ``cfg_rdata``
                                   that differs from the word's address, or reset     and its address copy
``u_qualifier.u_threshold_gate``   a configuration write in the last cycle, or        the count comparison
                                   reset                                              thresholds
``u_terms.u_control_gate``         arm, a valid or lost state at P0, the busy flags   the P1 and P2 valid, run,
                                   of P1 and P2, or reset                             lost, first and hit registers
``u_terms.g_state_data``           the slot's P0 valid (existing gate)                the P1 term and range results,
                                                                                      now loaded with the slot's state
``u_fifo_read.u_read_gate``        core reset, the write side out of reset, or the    settle, toggle history, quiet
                                   hold's first count                                 count and fetch control
``u_fifo_read.u_pointer_gate``     core reset, a pop, or the write side entering      the read pointer (binary,
                                   reset while the hold counts                        Gray and one-hot)
``u_fifo_read.u_fetch_gate``       the start of a held-pair fetch                     the held pair and its mask,
                                                                                      parity and first flag
================================== ================================================== ==================================

The read word compares the address register with a registered copy of the
address whose word it holds, not with ``cfg_addr`` at the pin. A first version
compared the pin, whose input budget of 70% of the period left the pod 36.7 ps
of setup at SS in a sign-off trial.

The FIFO read side stops its clock while the write side is held in reset,
once the hold has cleared its registers, and starts it again as the reset
ends, so the toggle history catches up while the hold counts out and before
anything reads the toggles. The synchronizers of the write pointer and of the
reset status stay on the free clock.

2 Registers Left on the Free Clock
==================================

In the idle window of run C3 (section 4), 121 of the pod's 4,507 registers
still take every core edge. They are given in the table below with the
reason they stay on a free clock. Together they draw 0.162 mW of the pod's
0.387 mW at idle (``scripts/power_groups.py`` on C3's idle run).

=========================================== ====== ==========================================
Registers                                   Count  Reason
=========================================== ====== ==========================================
``u_config``: ``address``, ``write_data``,  41     the configuration port's capture
``write``                                          registers, loaded from the top's pins in
                                                   every cycle; a gate would take its enable
                                                   from ``cfg_write`` at the pin, and the
                                                   read word's first enable from a pin left
                                                   36.7 ps of setup at SS (section 1); not
                                                   tried
``u_config``: ``arm``, ``run``, ``written`` 3      single flags that follow the top's
                                                   controls in every cycle
``u_front.u_fifo_read``: write pointer,     23     synchronizer stages, which sample in
toggle and reset status synchronizers              every cycle by their nature
``u_front.u_fifo_read``: ``p0_valid``,      19     the read side's watch of the write side:
``p0_lost``, ``settle``, ``toggle_last``,          while the write side is out of reset it
``quiet_count``, ``fetch_*``                       must see an arrival in the cycle it comes,
                                                   and the quiet count measures 16 quiet
                                                   cycles; in the idle window the write side
                                                   is out of reset with its clock stopped, so
                                                   the gate stays open
``u_qualifier``: ``skip`` (24-bit count     31     the skip count loop, whose next state
and its four flags), ``p3_valid``,                 selects on the keep decisions of the
``lost_pending``                                   same cycle (``ribble_pod_qualifier.sv``), and an
                                                   enable that covers every change (P2 valid,
                                                   the restart on the first pair, reset)
                                                   was not worked out in this release
``u_writebus``: ``rec_valid``               2      the write bus's two valid flags; a gate's
                                                   own power and branch would cost about as
                                                   much as it saves
``u_core_reset_sync``                       2      reset synchronizer
=========================================== ====== ==========================================

The forwarded domain's capture registers take no edge in the idle window,
because no forwarded clock runs there, and have no gate.

3 Verification
==============

The ten testbench runs, the latency bench (6 cycles), the X check (0 unknown
groups) and the unit benches passed on the RTL of commit 0a9b521. The clean
run C3 judged the final RTL in full (``release_1_1.rst``): the pod's sign-off
run passed ``bench`` (the ten runs in Verilator), ``gatesim`` (the routed
netlist), ``equiv``, ``rtl``, ``crossings`` and ``coverage`` (100% of lines
and branches), and caught 27 of 30 mutants and 18 of 20 in control logic. The
survivors are the same mutations as in release 1.0 under new numbers
(``mutant_survivors.rst``, section 4). Dropping the reset term from a gate is
not seen by the testbench, because an unknown enable clocks the registers
during reset in simulation, so the reset terms rest on a reading of the RTL.

4 Power
=======

The power of the pod at TT is given in the table below, for release 1.0 (run
C1 at capture, run I1 at idle) and for the clean run C3 (its sign-off run at
capture, ``make power-idle`` on C3's layouts at idle). The split is that of
``scripts/power_groups.py``, with leakage apart.

=============================== ========== ========== ========== ==========
Component (mW)                  C1,        C3,        I1,        C3,
                                capture    capture    idle       idle
=============================== ========== ========== ========== ==========
Clock network                   1.242      0.744      0.793      0.197
Registers                       1.903      1.685      0.544      0.161
Combinational                   2.129      1.896      0.000      0.000
Leakage                         0.029      0.027      0.032      0.029
Pod                             5.302      4.352      1.368      0.387
=============================== ========== ========== ========== ==========

At idle the pod draws 28% of its release 1.0 figure, and at capture 82%. The
capture window gains from the same gates: the configuration registers, the
thresholds and the read word are written only during set-up, and the FIFO
read side's fetch registers load only on a held pair. The hold cells that the
levers of ``hold_repair.rst`` removed (2,055 to 139) take part of the
combinational power with them, and the two effects were not separated.
