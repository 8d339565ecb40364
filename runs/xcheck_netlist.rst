..
   ===========================================================================
   xcheck_netlist.rst : unknowns after reset on the routed netlists
   ===========================================================================

Unknowns After Reset on the Routed Netlists
###########################################

The X check of the RTL (``make xcheck``, ``make xcheck-eco``) probes every
clock gate's enable and the pods' record flags by their RTL names, which a
routed netlist does not keep, so it cannot run on a netlist. Release 2.2 adds
a second bench, ``tests/xcheck_netlist_tb.sv``, that takes the final top
netlist with the pods' final netlist, the kit's cell models (with the
project's LVT and SLVT wrappers) and the SRAM model, and judges only what the
ports show:

- the output groups of the RTL check that are ports: ``up_tvalid``,
  ``up_tlast``, ``ring_out_valid`` and ``seq_hit`` of each pod, sampled at
  every falling core edge for 10,000 core cycles after the last reset ends;
- seven register reads through the ring after the resets: ID, REVISION,
  STATUS and POD_STATE of each pod. Each answer must come back with the right
  header, every byte of ``ring_out_data`` must be known while
  ``ring_out_valid`` is 1, ID must read 0x52534345, REVISION its release's
  value (1 from release 2.2, 0 before it) and MARKED (POD_STATE bit 4) 0.

Each reset is held for its minimum length (4 cycles of its clock), as in the
RTL check. The gate models have no timing (``-nospecify``), and the flops'
wrappers change their outputs 20 ps after the clock.

``make xcheck-netlist-top`` runs it on release 2.1's netlist with REVISION 0,
``make xcheck-netlist-eco`` on the ECO'd netlist with REVISION 1. Both are
steps of ``make signoff``. What the bench does not see: clock gate enables in
reset (the RTL check covers them) and the pods' record flags, which are not
ports.

1 Runs
======

All on the development build, whose release 2.1 and release 2.2 routed DEFs
equal those of the clean runs (``runs/release_2_1_defs.sha256`` and the ECO
record's SHA-256). Each took about 1.5 minutes on one core.

==================================================  ===================================================
Run                                                 Result
==================================================  ===================================================
``make xcheck-netlist-eco``                         BENCH PASS: 0 of 7 groups unknown over 10,000
                                                    core cycles, 7 reads, 0 faults, 0 unknown bytes;
                                                    REVISION 0x00000001, POD_STATE 0x00000000 each
``make xcheck-netlist-top`` (release 2.1)           BENCH PASS: 0 of 7 groups unknown, 7 reads, 0
                                                    faults; REVISION 0x00000000
Scratch copy of the ECO'd netlist, the input of     BENCH FAIL: ``ring_out_valid`` unknown in all
``hold16039`` (on the way to ``ring_out_valid``)    10,000 samples, 7 reads without an answer, 938
left on an undriven net                             unknown ``ring_out_valid`` samples
Scratch copy of the ECO'd netlist, D of             BENCH FAIL: POD_STATE0 read 0x000000X0 ("unknown
``spare_core_clk_g03_ff0`` (MARKED of pod 0) left   bits"), 1 unknown byte; every other read and
on an undriven net                                  group known
==================================================  ===================================================

The scratch copies were made with ``sed`` on a copy of
``6_final.v`` under ``/tmp`` and simulated with the same command as
``make xcheck-netlist`` (the simulator's call is in ``tools/checks.mk``); they
are not part of the project.

In the first version of the bench the read data was held in two-state
variables, so the unknown MARKED bit of the second fault read as 0 and only the
byte count failed the run; the data are now four-state and the read reports
its unknown bits, as the table shows.
