Release 1.2
===========

Release 1.2 makes a cleared ``SLOT_CONTROL.enable`` abort the active slot's
bin in flight (specification, Release 1.2). It is built as an ECO on release
1.1's routed database: ``rtl/`` and ``tb/`` stay at release 1.1,
``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies in
``build/eco/src``, and the stages of ``flow/eco.mk`` edit release 1.1's
``final.odb``. This record holds its first build, ``release_1_2_a``, its
record and release runs, the rebuild from an empty folder
(``release_1_2_clean``) and the release sign-off of both levels
(``release_1_2_signoff``).

Run ``release_1_2_a``
---------------------

The run started from a copy of release 1.1's build folder (run
``release_1_1``, stage databases equal to those of ``release_1_1_clean``) in
a clone of ``9dd0979`` that held ``flow/eco.mk``, ``flow/eco_function.tcl``
and ``scripts/eco_cones.py`` as they were then written (committed later with
three comment lines changed, see below). Placement ran at four
threads and routing at eight.

Synthesis of the patched RTL took 45 s. Yosys numbers internal objects across
the whole design, so the patch changed the mapping of seven units whose RTL it
leaves alone, and a first try with that netlist as ``files.synth`` left twelve
of the sample loader's wipe-off registers undecided in ``equiv``. The ECO's
netlist therefore keeps release 1.1's synthesis of the 21 unchanged modules
and takes the scheduler, the sequencer and the register file from the patched
synthesis (``eco_cones.py splice``).

The functional stage (``flow/eco_function.tcl``) matched the 23,376 sinks of
the patched netlist (register inputs, gate enables, outputs, macro inputs)
against the database: 22,674 were structurally equal, 1,286 alike in random
simulation and 1,254 of those proved equal by ABC, and 22 changed. Seven
rounds of patch building settled on 54 changed sinks and 161 new cells, with
no new register and no clock move. The stage then swept 27 cells left without
a load, buffered the new loads of 85 start nets beside their drivers, placed
the new cells with the 77,106 start cells locked (none moved), and rerouted
476 nets with 0 route violations, 0 antenna nets and no open pin. Two timing
and electrical repair rounds (``flow/eco.tcl``) on extracted wires followed,
with the start cells locked, then the flow's final stage.

.. list-table:: Stage times (``/usr/bin/time``, seconds)
   :header-rows: 1

   * - Functional stage
     - Extraction
     - Repair round 1
     - Repair round 2
     - Final
   * - 621
     - 22
     - 353
     - 305
     - 74

Five earlier tries of the same stages, in the same clone, decided the
method and were not kept:

- With the full patched synthesis as ``files.synth``, ``equiv`` ended in
  ERROR with 12 of the sample loader's wipe-off registers undecided and setup
  read −0.0175 ns on a butterfly path. That led to the splice above.
- With the start cells plainly ``LOCKED``, the repair round upsized one and
  stopped in ``check_placement`` (DPL-0033), and with them ``dont_touch``,
  ``repair_design`` stopped (RSZ-3006). The rounds now keep them locked with
  ``set_opt_config -limit_sizing_area 1.0``, which the release step clears.
- A repair round that buffered two inherited butterfly nets, nine loads
  with their antenna diodes, took the multiplier path from +0.17 to
  −0.19 ns at the flow's extraction. The functional stage now splits them
  with a copy of their buffer first.
- Without buffers beside the drivers of far or over-fanout new loads, the
  sample loader's gate enable missed by 0.20 ns. The stage now adds them.

Sign-off was run on the final database for the checks that judge the ECO
(``signoff run --only frozen,equiv,timing`` with the level's configuration
and ``frozen.start`` at release 1.1's database):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 85 s
           note: placement: frozen.except allows 27 changes
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  corners      12 of 12 items passed, 150 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 265 s
   PASS  sdc          21 of 21 items passed, 265 s
   figures: period_ns=8.138 setup_slack_ns=0.1667 hold_slack_ns=0.052671

.. list-table:: Release 1.2's targets on ``release_1_2_a`` against release 1.1
   :header-rows: 1

   * - Figure
     - Target
     - ``release_1_2_a``
     - Release 1.1 (``release_1_1``)
   * - Cells added, removed and resized (``[frozen]``)
     - under 1% (595 of 59,475)
     - 258 added, 27 removed, 0 resized: 285 (0.48%)
     - n/a
   * - Start cells moved
     - none
     - 0
     - n/a
   * - Nets rerouted (``[frozen]``)
     - no target
     - 639
     - n/a
   * - Setup slack, every corner and mode
     - at least 0
     - +0.1667 ns (slow, ``u_engine/spectral/quantize_valid`` to an FFT
       gate enable)
     - +0.13464 ns, the same path
   * - Hold slack, every corner and mode
     - at least 0
     - +0.052671 ns (fast)
     - +0.052685 ns
   * - Capacitance, worst pin, slow corner
     - at least 5% under 300 fF
     - 284 fF (5.3% under), ``u_engine/fft/butterfly/x_out_real[4]``
     - 299.3 fF (0.2% under), ``u_engine/cg1/enable_q``
   * - Slew, worst pin, slow corner
     - at least 5% under the limit
     - 2.357 of 2.507 ns (6.0% under)
     - not recorded
   * - Clock slew at typical
     - at most 150 ps
     - 101.2 ps
     - 101.2 ps
   * - Port skew
     - at most 0.5 ns
     - 0.386 ns
     - 0.395 ns
   * - Abort hand-off (testbench, ``make eco-bench`` at ``7a90627``)
     - at most 6 cycles
     - 5
     - n/a

No setup was given up: the repair rounds left the worst path 32 ps better
than in release 1.1, and the 5% capacitance margin (R32) cost nothing that
sign-off shows.

Whole sign-off on ``release_1_2_a``
-----------------------------------

``signoff run signoff/adwa_acq_eco.toml --release -j 6`` then ran on the same
database in a clone of ``086dcfe`` with the configuration's ``[frozen]``
except list of ``977c377`` and the patched sources of ``make eco-sources``
(run ``release_1_2_a_signoff``). Every check that judges the design passed.
The two that failed are the record-keeping ones: ``rebuilt``, because
release 1.2's views have not been written and committed in
``views/release_1_2``, and ``record``, because ``runs/signoff.csv`` has no
row for ``adwa_acq_eco`` yet.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  lvs          11 of 11 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for adwa_acq_eco: run once with --record, and commit it
   SIGNOFF FAIL adwa_acq_eco (not signed off): 30 passed; failed: rebuilt, record; not applicable: levels, faults

Its figures: total power 52.72 mW on the workload at the typical corner
(release 1.1: 52.7 mW, SRAMs and standard cells together), IR drop 0.142% on
VDD and 0.118% on VSS, 59,499 synthesized cells in the spliced netlist, mean
compute clock arrival 2.760 ns at the slow corner (sign-off's figure over all
compute registers), port skew 0.386 ns, clock slew 101.2 ps at typical,
``bench_abort_handoff_cycles`` 5 and ``bench_handoff_cycles`` 5. The main DRC
deck passed (the extra decks are left out for a release of over 10,000
cells, and density was not checked).

Views of ``release_1_2_a``
--------------------------

``flow/views.tcl`` then wrote release 1.2's views from the same database,
one OpenROAD session a corner (``ADWA_VIEWS_RUN=release_1_2_a``), and
``flow/view_sdc.py`` their constraints. The read-back
(``flow/views_readback.tcl`` at each corner) compared 1,176 port figures a
corner with 0 misses, the largest difference 19 ps (``replay_request_valid``
setup, slow corner), as for release 1.1. The LEF and the six Liberty models
are committed in ``views/release_1_2``, and ``signoff run --only rebuilt``
passed on them (7 of 7 items). The read-back's bad cases were not run on
these views. A record run could not join the release run
(``--release`` and ``--record`` are refused together), and a record run
without ``--release`` also runs the kit's extra DRC decks, about two hours,
so ``runs/signoff.csv`` has no ``adwa_acq_eco`` row yet.

Record run on ``release_1_2_a``
-------------------------------

In a clone of ``b7a18c7`` on the same build folder (the database of
``release_1_2_a`` and the patched sources of ``make eco-sources``), as for
release 1.1:

.. code-block:: text

   signoff run signoff/adwa_acq_eco.toml --only bench,size,placement,routing,
     power,slack,exceptions,constrained,clocks,electrical --record -j 7

passed 10 of 10 groups in 268 s and wrote the 20 figures of
``adwa_acq_eco`` into ``runs/signoff.csv`` (committed in ``8599dca``):
setup +0.166703 ns, hold +0.052671 ns, 52.72 mW, 59,499 synthesized cells,
wire length 5.76666e6 µm against release 1.1's 5.75057e6 (+0.28%),
``bench_abort_handoff_cycles`` 5 and ``bench_handoff_cycles`` 5. Its
``record`` check failed only because the pending row for the missing record
was still listed (``nothing fails under the pending row``), and that row was
then removed.

Project checks on ``release_1_2_a``
-----------------------------------

The checks of ``flow/eco_checks.mk`` ran in the same clone, one after another:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``release_1_2_a``
     - Release 1.1 (``release_1_1``)
   * - ``make eco-netlist-checks``: scan shift
     - 8 chains shift through exactly their length (1,444 × 6, 1,439, 384
       flops, 10,487 scan flops); the broken-chain case fails on chain 3
     - the same chains
   * - clock-gate share
     - 99.6% at synthesis and in the routed netlist; the bypassed case fails
       at 70.0%
     - 99.6%
   * - cell count
     - first FAILED: the netlist and the report differed on 40 cell types,
       because the report was the patched synthesis's, not that of the
       spliced netlist. ``8599dca`` writes Yosys's report of the spliced
       netlist (``build/eco/flow/reports/1_synth_stat.txt``): 59,499 cells,
       PASS; the case one cell over the plan fails
     - 59,475
   * - ``make eco-power-ratio`` (bars: idle 10%, partial 43%, full load
       within 2% of 34.49 mW)
     - idle 2.784 mW (8.1%), partial 14.387 mW (41.7%, transform busy
       33.33%), full load 34.497 mW (+0.02%): PASS
     - 2.79 mW (8.1%), 14.39 mW (41.7%), 34.49 mW
   * - ``make eco-power-full-bad``
     - the full-load bar misses on a 30.0 mW reference, as it must
     - n/a
   * - ``make eco-power-breakdown``
     - compute clock tree ahead of the gates 1.192 mW at idle (limit
       1.50 mW)
     - 1.195 mW
   * - ``make eco-ir-sources``
     - ``signoff/adwa_acq_eco.toml`` holds the 760 feed points
     - the same points
   * - ``make eco-check-routed``, ``-bad``
     - 77,590 nets, 0 with open pins; with ``result_valid``'s wire taken
       off it fails on that net
     - PASS
   * - ``make eco-views-readback``, ``-bad``
     - 1,176 port figures a corner, 0 misses, largest 19, 12 and 8 ps at
       slow, typical and fast; the dropped arc fails at slow (2 misses) and
       the late model read for hold at typical (3 misses)
     - 0 misses, 19 ps

The clock figures of release 1.2, read from the views' block reports
(``build/eco/views/block/``, slow corner) and the final stage's clock report:
mean ``compute_clk`` insertion 2.705 ns and latest 3.170 ns at the slow
corner (limits 3.0 and 3.6 ns; release 1.1 2.714 and 3.196 ns), and each
SRAM's clock pin within 81 ps of its capture registers at the slow corner
(``ws0``, limit 90 ps; release 1.1 81 ps).

In that clone ``make eco-check-routed`` first began to rebuild release 1.1's
timing-ECO rounds, since the rule of ``10_detail_route.spef`` goes by file
dates (the same cause as the stopped try below). It was stopped at once
(release 1.1's databases in that folder are dated before it), and the
remaining checks ran with ``make -o build/eco/flow/final.odb``.

Release sign-off on ``release_1_2_a``
-------------------------------------

With the record rows and the project checks in place, ``signoff run
signoff/adwa_acq_eco.toml --release -j 4`` ran again in the same clone on the
same database (the content of ``8599dca``, with the project's own pending
row ``eco_project_checks`` still listed; run ``release_1_2_a_release``),
2,148 s for the slowest group:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  bench        16 of 16 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  slack        39 of 39 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 667 s
   PASS  lvs          11 of 11 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1285 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 1744 s
   PASS  ir           2 of 2 items passed, 1853 s
   PASS  rtl          7 of 7 items passed, 1990 s
   PASS  mutants      2 of 2 items passed, 2148 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS adwa_acq_eco: 32 passed; not applicable: levels, faults

Its figures equal those of ``release_1_2_a_signoff``: setup +0.166703 ns and
hold +0.052671 ns (scan, fast corner), 258 cells added, 27 removed, none
resized or moved, 639 nets rerouted, port skew 0.386 ns, clock slew
101.2 ps, IR drop 0.142%, 52.72 mW, mutants 90% (27 of 30) and control 85%
(17 of 20), coverage 99.04% of lines and 97.12% of branches.

Rebuild from an empty folder: ``release_1_2_clean``
---------------------------------------------------

In a clone of ``8599dca`` with an empty build folder (a link to a new folder
under ``/var/cache``):

.. code-block:: text

   make signoff SIGNOFF_ARGS="-j 10 --release"

rebuilt release 1.1 from its RTL and scripts, its views, the ECO and
release 1.2's views, then ran ``signoff run`` of ``adwa_acq`` and of
``adwa_acq_eco`` with the project's checks of both releases beside them.
Wall time 10,877 s (3 h 1 min); the flow's stages took 8,189 s of it
(detailed route 1,521 s, release 1.1's timing-ECO rounds with their
extractions 4,852 s, release 1.2's ECO from the functional stage to the
final stage 1,408 s, and its views 488 s).

- Release 1.1's ``final.odb`` is byte-equal (MD5) to ``release_1_1``'s and
  to the start database of ``release_1_2_a``.
- The ECO's ``10_eco_function.odb`` and ``final.odb`` are byte-equal to
  ``release_1_2_a``'s, and its GDS equals that of ``release_1_2_a`` record by
  record apart from the dates (``scripts/gds_same.py``: 11,260,575
  records). The spliced netlist ``build/eco/flow/1_synth.v`` differs from
  ``release_1_2_a``'s only in the source paths of its ``src`` attributes.
- ``adwa_acq``: SIGNOFF PASS, 31 checks passed (setup +0.13464 ns, hold
  +0.052685 ns, 52.715 mW, ``record`` 21 of 21).
- ``adwa_acq_eco``: SIGNOFF FAIL, 31 passed, ``rebuilt`` failed on
  ``views/release_1_2/adwa_acq.lef``. The views just built and the committed
  ones differ in one line only, the header that names the run: ``make
  eco-views`` writes ``release_1_2`` (``ECO_VIEWS_RUN``), and the committed
  copies were written with ``release_1_2_a``. Sign-off compares a LEF
  exactly and a Liberty model by its figures, so only the LEF failed.
- Every project check of both releases passed: floorplan and its bad case,
  netlist checks (scan shift 8 of 8 chains, clock-gate share 99.6%, 59,475
  and 59,499 cells) with their bad cases, power ratios (release 1.1 idle
  8.1% and partial 41.7%; release 1.2 idle 8.1%, partial 41.7% and full load
  34.497 mW, +0.02%) with their bad cases, power breakdowns, feed points,
  routed pins and the views' read-back with their bad cases.

The views of this run, equal to the committed ones but for the header
line, were committed in ``96164e8``.

Release sign-off of both levels: ``release_1_2_signoff``
--------------------------------------------------------

In the same checkout, brought to ``96164e8`` (the commits after ``8599dca``
change this record and the committed views only, no input of a flow
stage), the same ``make signoff SIGNOFF_ARGS="-j 10 --release"`` ran again.
``make`` redid no stage and ran the two sign-off runs with the project's
checks beside them.

Wall time 2,174 s. Both levels passed, and every project check of both
releases passed (``signoff: all checks passed``):

.. code-block:: text

   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 325 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  slack        39 of 39 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 650 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  lvs          11 of 11 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  rtl          7 of 7 items passed, 1138 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS adwa_acq_eco: 32 passed; not applicable: levels, faults

``adwa_acq_eco``'s figures are those of ``release_1_2_a_release``: setup
+0.166703 ns, hold +0.052671 ns, 258 cells added, 27 removed, none resized
or moved, 639 nets rerouted, port skew 0.386 ns, clock slew 101.2 ps, IR drop
0.142%, 52.72 mW, abort hand-off 5 cycles, mutants 90% and control 85%,
coverage 99.04% and 97.12%. ``adwa_acq``'s equal ``release_1_1``'s (setup
+0.13464 ns, hold +0.052685 ns, 52.715 mW). The project's checks gave on
release 1.2: scan shift 8 of 8 chains, clock-gate share 99.6%, 59,499 cells,
idle 2.784 mW (8.1%), partial 14.387 mW (41.7%), full load 34.497 mW
(+0.02% against 34.49 mW), the full-load bar missing on a 30.0 mW reference,
feed points, routed pins and the views' read-back at three corners with its
bad cases; on release 1.1 the same checks with the floorplan check and
their own bad cases.

Before it, a ``make -n signoff`` in that checkout, meant to list what
``make`` would redo, ran the signoff recipe itself, because make runs a
recipe that calls ``$(MAKE)`` even with ``-n``: it gave SIGNOFF PASS for
``adwa_acq`` (31 checks) and was stopped during ``adwa_acq_eco``; its
project checks were only printed. It is not counted.

DRC with the kit's extra rules: ``release_1_2_drc``
---------------------------------------------------

``signoff run signoff/adwa_acq_eco.toml --only drc -j 5``, in the clone of
``release_1_2_a_release`` on ``release_1_2_a``'s GDS (equal to
``release_1_2_clean``'s, above), with its own output folder: 6,235 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6235 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck item ran 862 KLayout rules (main and the kit's extra decks) with 0
markers, as for release 1.1 (``release_1_1_drc``).

What was not run
----------------

Density rules were not checked on release 1.2, as on release 1.1: the block
carries no metal fill, which the chip adds. The testbench has no case for a
detection registered in T0 to T0 + 4, a slot end reaching the scheduler in
A + 2 or T0, the abort of a second millisecond's sum, or the review's case of
two cleared enables and then a detection (R39); requirement 8 with three
aborted requests draining stays a listed limit (R39).

Earlier notes on ``release_1_2_a``
----------------------------------

The committed ``flow/eco.mk`` and ``flow/eco_function.tcl`` differ from those
that built ``release_1_2_a`` in three comment lines, and
``scripts/eco_cones.py`` is the same. Since the stages' content digests take
in their scripts, the next build redoes the ECO stages. The start database
of ``release_1_2_a`` was ``release_1_1``'s build folder, not one that make
had rebuilt in this checkout.

A try to continue ``release_1_2_a``'s database in a second clone with a copy
of the build folder reran release 1.1's timing-ECO rounds: the rule of
``10_detail_route.spef`` goes by file dates, the clone's ``flow/extract.tcl``
was newer than the copied parasitics, and the new extraction differs from the
old one, so the ECO rounds' content digest changed. That try was stopped.

Targets as signed off
---------------------

Release 1.2's own targets, and those carried over from release 1.1, on the
ECO's routed database, rebuilt byte-equal from an empty folder in
``release_1_2_clean`` (``8599dca``). Sign-off figures and the project's checks
are from ``release_1_2_signoff`` (``make signoff`` at ``96164e8``); the
reports that the flow writes are from ``release_1_2_clean``, whose build it
used. The release 1.1 figures beside them are from ``release_1_1``.

.. list-table::
   :header-rows: 1

   * - Release 1.2 target
     - Target
     - Release 1.2
     - Run, commit
     - Release 1.1 (``release_1_1``, ``6391c80``)
     - State
   * - Abort hand-off, from the slot table's clear to the next slot's first
       replay request
     - at most 6 cycles, with at most two aborted requests draining
     - 5 (sign-off ``bench`` and ``goals``)
     - ``release_1_2_signoff``, ``96164e8``
     - n/a
     - met
   * - Cells added, removed and resized
     - under 1% of 59,475
     - 258 + 27 + 0 = 285 (0.48%)
     - ``release_1_2_signoff``, ``96164e8``, sign-off ``frozen``
     - n/a
     - met
   * - Start cells moved
     - none
     - 0
     - ``release_1_2_signoff``, ``96164e8``, sign-off ``frozen``
     - n/a
     - met
   * - Setup and hold slack, every corner and mode
     - at least 0
     - setup +0.166703 ns, hold +0.052671 ns; no setup given up
     - ``release_1_2_signoff``, ``96164e8``, sign-off ``slack``
     - +0.134641, +0.052685 ns
     - met
   * - Capacitance and slew, worst pin (R32)
     - at least 5% under the limit
     - 284 of 300 fF (5.3%), 2.357 of 2.507 ns (6.0%), slow corner
     - ``release_1_2_signoff``, ``96164e8``, sign-off ``electrical``
     - 299.3 of 300 fF
     - met
   * - Full-load standard-cell power
     - within 2% of 34.49 mW
     - 34.497 mW (+0.02%)
     - ``make eco-power-ratio`` in ``release_1_2_signoff``, ``96164e8``
     - 34.49 mW
     - met
   * - Idle and partial-load shares
     - at most 10% and 43%
     - 8.1% and 41.7%
     - ``make eco-power-ratio`` in ``release_1_2_signoff``, ``96164e8``
     - 8.1%, 41.7%
     - met
   * - ``compute_clk`` insertion, mean and latest register, slow corner
     - at most 3.0 and 3.6 ns
     - 2.705 and 3.170 ns
     - views' block report (``build/eco/views/block/``),
       ``release_1_2_clean``, ``8599dca``
     - 2.714, 3.196 ns
     - met
   * - Ungated ``compute_clk`` tree power, idle
     - at most 1.50 mW
     - 1.192 mW
     - ``make eco-power-breakdown`` in ``release_1_2_signoff``, ``96164e8``
     - 1.195 mW
     - met
   * - Clock slew at typical
     - at most 150 ps
     - 101.2 ps
     - sign-off ``clocks``, ``release_1_2_signoff``, ``96164e8``
     - 101.2 ps
     - met
   * - SRAM clock against its capture registers
     - within 90 ps
     - within 81 ps at the slow corner
     - ECO's final clock report
       (``build/eco/flow/reports/11_final_clock_arrivals.txt``),
       ``release_1_2_clean``, ``8599dca``
     - 81 ps
     - met
   * - Port skew
     - at most 0.5 ns
     - compute 0.386 ns, fabric 0.277 ns
     - sign-off ``clocks``, ``release_1_2_signoff``, ``96164e8``
     - 0.395, 0.277 ns
     - met
   * - Scan, clock-gate share, cell count
     - 8 chains shift; at least 90%; about 60,000
     - 8 of 8 chains; 99.6%; 59,499 cells
     - ``make eco-netlist-checks`` in ``release_1_2_signoff``, ``96164e8``
     - 8 of 8, 99.6%, 59,475
     - met
   * - Static IR drop at the strap crossings
     - at most 3% per rail
     - 0.142% VDD, 0.118% VSS
     - sign-off ``ir``, ``release_1_2_signoff``, ``96164e8``
     - the same
     - met
   * - DRC and LVS
     - no violation, match
     - main rules passed, LVS match (SRAMs as black boxes)
     - sign-off ``drc``, ``lvs``, ``release_1_2_signoff``, ``96164e8``
     - the same
     - met
   * - DRC with the kit's extra decks
     - no violation
     - 3 of 3 items, 862 rules, 0 markers, 6,235 s; density not checked,
       SRAMs as black boxes
     - ``signoff run --only drc``, ``release_1_2_drc``, content of
       ``8599dca``, on ``release_1_2_a``'s GDS (equal to
       ``release_1_2_clean``'s)
     - 862 rules, 0 markers (``release_1_1_drc``)
     - met
   * - Views read back
     - each port figure within 40 ps
     - 0 misses of 1,176 a corner, largest 19 ps
     - ``make eco-views-readback`` in ``release_1_2_signoff``, ``96164e8``
     - 0 misses, 19 ps
     - met
   * - Detection hand-off (requirement 8) with three aborted requests
       draining
     - at most 6 cycles
     - waits for the oldest drain (212 cycles in the review's scratch model)
     - the review's scratch model of the patch, not a project run (R39); the
       bench's three-enable case in ``make eco-bench`` at ``7a90627``
     - the same limit
     - missed, listed
   * - SIGNOFF PASS from an empty folder, both levels
     - pass
     - rebuilt in 10,877 s (``release_1_2_clean``, ``8599dca``: ``adwa_acq``
       passed, ``adwa_acq_eco`` failed ``rebuilt`` on the committed LEF's
       header line); SIGNOFF PASS for both once the views were committed, no
       stage redone
     - ``release_1_2_signoff``, ``96164e8``
     - pass (``release_1_1_clean``)
     - met
   * - CI time with both configurations
     - within 20 minutes
     - 879 s (14 min 39 s) at ``8599dca``, 924 s (15 min 24 s) at ``3ecabca``
     - ``.ci/run`` in a clean clone of each commit
     - n/a
     - met

Requirement 8 cases outside the bench: ``release_1_2_requirement_8_probe``
--------------------------------------------------------------------------

Release 1.2's testbench has no case of R57 (a clear of the settled pick's
enable presented in D or D + 1 after a detection in D) or of R60 (a detection
in the cycle in which the active slot's last bin completes), so its
``handoff_cycles`` figure, which passes ``bench_max_handoff_cycles``, leaves
them out. Release 1.3's testbench was run on release 1.2's RTL, in a clone of
``53e64d4``:

.. code-block:: text

   make ECO_ROOT=build/eco2 ECO_CONFIG=signoff/adwa_acq_eco2.toml ECO_DESIGN=eco/adwa_acq_eco2.json \
     ECO_PATCHES="eco/rtl.patch eco/tb.patch eco/tb_1_3.patch" eco-bench

``detect`` stops at the first R57 case, the clear presented in D + 1:

.. code-block:: text

   7993872.9 ns settled: clear of slot 2 presented in D + 1, slot 4 ready behind it
   ERROR 8522646.6 ns detect: no replay request for slot 4 within 6 cycles of the detection

The run stops there, so it gives no cycle count and does not reach the R60
case. The other failures of the run are release 1.3's ID (0xADA0_0103
expected, 0xADA0_0102 read). The figures D + 7, D + 8 (R57) and D + 7 (R60)
come from the design review's working of release 1.2's RTL, not from a
project run. Both cases stand in ``signoff/pending`` as misses of releases
1.2 and 1.2.1.
