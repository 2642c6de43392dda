Release 1.2.1
=============

Release 1.2.1 holds the request fields while their valid is low (specification,
Release 1.2.1). The sample loader and the replica loader take no issue in a
cycle in which their abort is high, so ``replay_request_channel``,
``replay_request_epoch`` and ``replica_request_satellite`` change only with a
rising valid. It is an ECO on release 1.2's routed database:
``eco/rtl_1_2_1.patch`` and ``eco/tb_1_2_1.patch`` are applied after release
1.2's pair in ``build/eco3/src``, and release 1.2's ECO stages and settings
edit release 1.2's ``final.odb`` in ``build/eco3/flow``. Its level is
``adwa_acq_eco3``.

Cause
-----

In release 1.2 both loaders load the fields on an issue, and the abort branch
after it clears only the valid. The sequencer raises an issue in the cycle in
which the abort acts when a replica request waits behind a drained one, or
when a replay request is due in that cycle, so the next request's fields were
left behind a low valid. The fix adds the loader's abort to the condition
that loads the fields (``issue_fire`` in ``sample_loader``, the issue branch
in ``replica_loader``). The sequencer ignores an issue in an abort cycle
already, so no cycle of the hand-off changes.

Bench
-----

The testbench patch adds a monitor that runs at every compute edge of every
run: each of the four qualified fields is 0 from a compute reset until its
valid first rises, and holds its value while its valid is low. It replaces the
bench's three earlier checks of the same rule (the replay fields, the replica
satellite, and ``result_data`` in ``result_sink.sv``), and also counts an
unknown value as a change. Two cases place an abort in an issue cycle:

- ``detect``: slot a's replica beats are held, a's enable is cleared so that
  slot b's replica request waits in the sequencer, and b's enable is cleared
  so that the last drained beat of a is taken at the edge that ends b's T0.
  The case checks that the last beat falls in T0, that the next slot's
  replica and replay requests are in T0 + 5, and that the port reads valid
  low with satellite 1 in T0 + 1 to T0 + 4.
- ``extremes``: a reference search in the same run gives R, the cycle of bin
  1's second replay request. The case places the enable and the clear so that
  T0 = R − 2, and checks that in R the valid is low with the epoch E, and that
  the next slot's first request is in T0 + 5.

The bench's capture memory model holds channels 0 to 3 and epochs 0 to 7, so
the replay case runs on the ``extremes`` scenario's slot 1 (satellite 0x18,
channel 1, E = 2, N = 2, 1 ms coherent integration) with its priority raised
to 12 and K to 3, not on channel 5. With the mend the issue cycle is not
visible at the ports, so the alignment rests on the reference run, the
bench's model of the register crossing and the exact T0 + 5 hand-offs.

Without the mend (``release_1_2_1_unmended``: release 1.2's RTL with the new
testbench, ``make ECO_ROOT=build/eco3 ECO_CONFIG=signoff/adwa_acq_eco3.toml
ECO_DESIGN=eco/adwa_acq_eco3.json ECO_PATCHES="eco/rtl.patch eco/tb.patch
eco/tb_1_2_1.patch" eco-bench`` at the content of ``543447e``), both runs
fail on the monitor:

.. code-block:: text

   ERROR 6650914.8 ns detect: replica_request_satellite changed from 1 to 2 in cycle 817266 while its valid was low
   ERROR 4946630.4 ns extremes: replay_request_epoch changed from 2 to 3 in cycle 607843 while its valid was low

Cycle 817266 is T0 + 2 of case 1 and cycle 607843 is R of case 2. With the
monitor switched off in a copy that was not kept, the cases' own checks fail
too. With the mend (``release_1_2_1_function``, ``make eco3-function`` at the
same content):

.. code-block:: text

   6651032.9 ns abort: last drained replica beat in T0 = cycle 817264, replica request of slot 1 in T0 + 5
   4946745.2 ns abort: T0 = R - 2 = cycle 607841, replay request of slot 0 in T0 + 5
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed

Mutants: 27 of 30 caught, and 17 of 20 in control, each with one proved
equivalent and one set aside. A mutant on the changed line of the replica
loader was drawn and caught. The survivors are the six that
:doc:`bench_mutants` analyses, none in the loaders. Coverage: 99.044% of
lines (1,657 of 1,673) and 97.115% of branches (808 of 832). The bench's runs
take 45 to 47 s in all, against 41 to 42 s before, measured on a loaded
machine.

CI
--

``.ci/run`` in a clean clone of ``543447e`` with an empty home folder
(``ci_543447e``), beside release 1.1's ECO rounds at 8 threads, passed in
1,092 s. It runs the benches of releases 1.1, 1.2 and 1.2.1 and the early
checks of their three levels; release 1.3's targets are no longer part of it.
