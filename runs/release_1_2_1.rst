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

Before the new cases were written, the mend ran under release 1.2's own
testbench (``release_1_2_1_bench_first``, ``make eco3-bench`` at
``15601a8``, no ``eco/tb_1_2_1.patch`` yet): bench 16 of 16, hand-off 5 and
5, transform 11,404, bin 23,330 and setup 11,913 cycles, as release 1.2.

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
At ``587c34c`` it passed again in 747 s on an idle machine (``ci_587c34c``),
and at ``963c95c``, with the grafted splice in release 1.2.1's early check,
in 716 s beside the empty-folder build at eight threads (``ci_963c95c``); at
``16efcd5``, with nothing beside it, in 700 s (``ci_16efcd5``), and at
``2bb0bbd``, whose README gives the detection hand-off as 3 cycles in the
usual case, in 702 s with nothing beside it (``ci_2bb0bbd``). Later commits
change records only.

Build: ``release_1_2_1_a``
--------------------------

The machine's build folder was empty, so release 1.1 and release 1.2 were
rebuilt first from their committed RTL and scripts (``make views eco-views``
in a clone of ``804b17e``, a new build folder under ``/var/cache``). Both
reproduce: every committed LEF and Liberty view of release 1.1 (``views/``)
and of release 1.2 (``views/release_1_2``) equals the one built, byte for
byte. Release 1.2.1's ECO then ran in the same folder (``make eco3-gds
eco3-views`` at ``6f363bf``), and its views, picture and change list were
made by ``make eco3-views-commit eco3-image`` and ``make eco3-changes``'s
commands. Beside the build, ``signoff run --release -j 6`` of ``adwa_acq``
and of ``adwa_acq_eco`` on the rebuilt databases passed with 30 and 31 checks
(``lock`` not applicable there; run ``release_1_2_1_recheck`` at ``804b17e`` and ``6f363bf``) and the signed-off figures (+0.13464 and
+0.1667 ns setup); ``release_1_2_1_signoff`` below repeats both.

In this run the splice kept release 1.2's synthesis of every module but the
two loaders, which came whole from the patched synthesis (see
``release_1_2_1_b`` for the splice that replaced it).
The functional stage found three changed sinks, all clock-gate enables: the
field registers are clock-gated, so the mend reaches only the enables of
``u_engine/replica/_347_`` and ``u_engine/samples/_10789_`` (with its copy).

.. code-block:: text

   changed sinks: 3
     gate u_engine/replica/_347_
     gate u_engine/samples/_10789_
     gate u_engine/samples/_10789__copy81
   new cells: 2
     sg13g2_nor2_1 2
   flow: 2 cells swept (u_engine/replica/_230_, u_engine/samples/_10315_)
   flow: 7 start nets near a capacitance or slew limit buffered beside their driver
   flow: functional ECO cells added 22, removed 2, resized 0, nets rerouted 23

The replica loader's issue now waits for its abort, which includes the slot
end, so the enable of ``_347_`` missed by 0.497 ns at the slow corner after
the functional stage. The first round gave the gate's clock seven
``sg13g2_buf_2`` in front of it (``flow/gate_skew.tcl``; the registers behind
the gate had 3.298 ns of room), and the rounds added five ``buf_8`` beside
weak drivers and one hold buffer.

.. list-table::
   :header-rows: 1

   * - Point (flow's own extraction)
     - Setup, ns
     - Hold, ns
     - Route
   * - after the functional stage
     - −0.50
     - +0.05
     - 0 violations, 0 antennas
   * - after round 1
     - +0.16
     - +0.01
     - 0 violations, 0 antennas
   * - final report
     - +0.15
     - +0.05
     - n/a

The gate skew moves the replica loader's registers, ``replica_request_valid``
and ``replica_request_satellite`` among them, about 0.53 ns later at the slow
corner: the compute output registers now span 2.449 to 3.221 ns against 2.446
to 2.692 ns in release 1.2 (``11_final_clock_arrivals.txt``). Every other
clock arrival is within 8 ps of release 1.2's.

Sign-off: ``release_1_2_1_signoff``
-----------------------------------

In the same checkout, brought to ``f42f2ff`` (the release 1.2.1 views, picture
and ``[frozen]`` list committed), ``make signoff SIGNOFF_ARGS="--release -j
12"`` redid no flow stage and ran the three levels with the project's checks
beside them. The checkout's parent held a link to the locked limits, so
``lock`` ran too.

.. code-block:: text

   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS adwa_acq_eco: 32 passed; not applicable: levels, faults
   ERROR equiv        5 of 6 items passed, 375 s
           error registers: 5 of 10495 registers' next states are undecided: u_engine.samples.wiped_i[0][34], u_engine.samples.wiped_i[0][35], u_engine.samples.wiped_i[0][36], u_engine.samples.wiped_i[0][37], u_engine.samples.wiped_i[0][38]
   PASS  rtl          7 of 7 items passed, 960 s
           note: not a full proof: 13 of 34033 compare points rest on 20000 random cycles (u_engine.power.added[0][33], u_engine.power.added[0][67], u_engine.scan.entry_slot[0][4] and 10 more)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for adwa_acq_eco3: run once with --record, and commit it
   SIGNOFF FAIL adwa_acq_eco3 (not signed off): 30 passed; failed: equiv, record; not applicable: levels, faults

Wall time 4,191 s. Every project check of the three releases passed (floorplan,
netlist checks with scan shift through the eight chains, power ratios and
breakdowns, feed points, routed pins and the views' read-back, each with its
bad case), and the target ended with ``signoff: failed:
signoff-adwa_acq_eco3``. Release 1.2.1's power ratios: idle 8.1%, partial
41.7%, full load 34.505 mW against release 1.2's 34.497 mW (+0.02%).

``equiv`` compares the final netlist with ``files.synth``, the spliced
netlist in which both loaders are synthesized anew from the patched RTL. The
functional stage changed only three clock-gate enables, so the routed
database keeps release 1.2's cells for the wipe-off products, which ABC maps
differently in a new synthesis of the module. The remaining miter of the five
registers is small (12 kB of AIG), but ABC's SAT stopped at its conflict
limit (50,000). ``rtl``, which compares the same final netlist with the
patched RTL, passes. The fix is in the splice: keep release 1.2's synthesis
of a changed module and graft in only its changed cones, as the functional
stage does in the database. That changes the functional stage's input, so
the ECO and the sign-off must run again; it was not done in this run. The
item stood in ``signoff/pending`` as ``adwa_acq_eco3:equiv:registers`` until
``release_1_2_1_signoff_b`` below.
``record`` was then run with ``--record`` in a folder of its own
(``release_1_2_1_record``), and its row is in ``runs/signoff.csv``.

.. list-table:: Release 1.2.1 against release 1.2 (sign-off, same run)
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.2
   * - Setup slack, slow corner
     - +0.150556 ns
     - +0.1667 ns
   * - Hold slack, fast corner
     - +0.053373 ns
     - +0.052671 ns
   * - Cells added, removed, resized, moved (against release 1.2)
     - 37, 2, 0, 0
     - n/a
   * - Nets rerouted
     - 133
     - n/a
   * - Port skew
     - 0.461 ns (limit 0.5)
     - 0.386 ns
   * - Clock slew at typical
     - 101.2 ps
     - 101.2 ps
   * - Worst capacitance, slow corner
     - 284 of 300 fF
     - 284 of 300 fF
   * - Power, IR drop
     - 52.73 mW, 0.142%
     - 52.72 mW, 0.142%
   * - Synthesized cells
     - 59,494
     - 59,499

The port skew is the replica loader's registers moved 0.53 ns later by the
gate skew, 39 ps inside the limit at the slow corner.

Grafted splice: ``release_1_2_1_b``
-----------------------------------

``scripts/eco_graft.py`` (``ECO_GRAFT_CHANGED = 1``, set for release 1.2.1
only) writes ``build/eco3/flow/1_synth.v`` from release 1.2's spliced
netlist. Every module keeps release 1.2's synthesis. In a changed module, both
syntheses are simulated with 4,096 random patterns, with the same values on
the input ports and on the outputs of registers and clock gates that match
(registers by name, an unnamed clock gate by the registers that it clocks).
Each sink (a register's or clock gate's input, or an output port) whose value
differs takes the patched synthesis's cone, copied in under new names down
to registers and input ports; release 1.2's cells that then drive nothing are
swept, and the result must simulate as the patched module at every sink. An
output port that changes, or registers that differ, leave the module as the
patched synthesis with the reason printed. The simulation only decides what
is copied; ``equiv`` and ``rtl`` judge the result. The script's last
comparison guards its own copying, which no input makes wrong while the
copying is right, so it has not been seen to fail.

.. code-block:: text

   eco_graft: replica_loader$adwa_acq.u_engine.replica: start's synthesis kept, 1 changed sinks (GATE of the clock gate of replica_request_satellite[0] and 7 more), 3 cells of their patched cones copied in, 1 start cells swept
   eco_graft: sample_loader$adwa_acq.u_engine.samples: start's synthesis kept, 1 changed sinks (GATE of the clock gate of replay_request_channel[0] and 19 more), 11 cells of their patched cones copied in, 1 start cells swept
   eco_graft: 22 of 24 modules keep the start's synthesis, 2 more with their changed cones grafted in; 0 come from the patched synthesis (replica_loader sample_loader changed)

First, ``signoff run signoff/adwa_acq_eco3.toml --only equiv`` ran in a
scratch checkout on run ``release_1_2_1_a``'s final database, with the
grafted netlist as ``files.synth`` (``release_1_2_1_equiv_probe``, the graft
script as committed in ``474ebb1``): 6 of 7 items passed in 28 s, and the one
failure was the pending row itself ("nothing fails under the pending row
adwa_acq_eco3:equiv:registers: remove the row"). The row was removed.

The new netlist changes the functional stage's input, so ``make eco3-gds
eco3-views`` ran again at ``474ebb1`` in the same folder
(``release_1_2_1_b``; release 1.1's and 1.2's stages were not redone, and
release 1.2's splice wrote the same netlist). The functional stage found the
same three changed sinks and built the same patch (2 new cells, 22 cells
added and 2 removed by the stage, 23 nets rerouted, 0 route violations);
round 1 again put seven gate-skew buffers before ``u_engine/replica/_347_``
(enable −0.497 ns, branch room 3.298 ns). Stage times at eight threads:
functional 630 s, round 1 717 s. Every view in ``views/release_1_2_1``
equals the one built, byte for byte, ``make eco3-image`` draws the committed
picture again (same bytes), and ``make eco3-changes`` gives the same
``[frozen]`` list (8 clock-tree changes, 2 removed cells). The spliced
netlist has 59,511 cells, against 59,494 in ``release_1_2_1_a``.

Sign-off: ``release_1_2_1_signoff_b``
-------------------------------------

In the same folder at ``474ebb1``, ``signoff run signoff/adwa_acq_eco3.toml
--release -j 6`` ran beside release 1.2.1's project checks (the
``ECO3_SIGNOFF_CHECKS`` of ``make signoff``, one after another), with the
locked limits linked beside the checkout, so ``lock`` ran. Levels
``adwa_acq`` and ``adwa_acq_eco`` were not run again here; their databases
are those of ``release_1_2_1_signoff``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  frozen       7 of 7 items passed, 233 s
   PASS  rtl          7 of 7 items passed, 1394 s
           note: not a full proof: 13 of 34033 compare points rest on 20000 random cycles (u_engine.power.added[0][33], u_engine.power.added[0][67], u_engine.scan.entry_slot[0][4] and 10 more)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS adwa_acq_eco3: 32 passed; not applicable: levels, faults

Wall time 1,407 s. The project checks all passed, each with its bad case:
cell count (and the 60,001-cell bad count), power ratio, breakdown and the
full-load bar on a 30.0 mW reference, feed points, routed pins, and the
views' read-back at every corner (it fails on a dropped arc and on the late
model read for hold). The figures are those of ``release_1_2_1_signoff``:
setup +0.150556 ns, hold +0.053373 ns, 37 cells added, 2 removed, 0 resized,
0 moved, 133 nets rerouted, port skew 0.461 ns, clock slew 101.243 ps,
52.728 mW, IR drop 0.142%, mutants 90% and 85%, coverage 99.044% and
97.115%. ``record`` ran again with ``--record`` in a folder of its own
(``release_1_2_1_record_b``, 10 groups passed): of its figures only
``synth_cells`` changed (59,511), and the row in ``runs/signoff.csv`` holds
it.

Notes of the run that say what was left out: ``equiv`` and ``rtl`` compare
with ``scan_enable`` at 0 and leave ``scan_out`` out; ``drc`` does not run
the kit's extra rules (a release of over 10,000 cells) and no density rules;
the two SRAMs are black boxes to LVS and DRC; IR drop is static; power's activity comes from a run
without cell delays, so glitch power is left out.

Empty folder: ``release_1_2_1_empty``
-------------------------------------

``make signoff SIGNOFF_ARGS="--release -j 8"`` in a new clone of ``474ebb1``
whose ``build`` links to an empty folder, with the locked limits linked
beside the checkout: releases 1.1, 1.2 and 1.2.1 from their committed
sources to GDS and views, the three levels' sign-off and every project
check, in one make.

It ran from 16:44 to 20:39 UTC (about 3 h 55 min), with release 1.2.1's
ECO and sign-off (``release_1_2_1_b``, ``release_1_2_1_signoff_b``) and CI
(``ci_963c95c``) beside it for part of the time, and passed:

.. code-block:: text

   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS adwa_acq_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS adwa_acq_eco3: 32 passed; not applicable: levels, faults
   signoff: all checks passed

Every committed view of the three releases (``views/``,
``views/release_1_2`` and ``views/release_1_2_1``) equals the one built, byte
for byte, and the three levels' figures equal those of the runs above:
setup +0.134641, +0.166703 and +0.150556 ns, hold +0.052685, +0.052671 and
+0.053373 ns, port skew 0.395, 0.386 and 0.461 ns, power 52.715, 52.720 and
52.728 mW, synthesized cells 59,475, 59,499 and 59,511. Stage times at four
threads (placement) and eight (routing, ECOs): release 1.1's detailed route
1,450 s, its four repair rounds 634 to 1,034 s each and the port-skew round
312 s; release 1.2's functional stage 615 s and rounds 354 and 292 s;
release 1.2.1's functional stage 554 s and rounds 621 and 610 s.
