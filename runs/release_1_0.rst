Release 1.0
===========

Run ``release_1_0`` built ``adwa_acq`` from an empty build folder in a clean
checkout of ``6ae8100``, with ``make gds`` (placement and the tree at four
threads, routing and the ECO at eight), then wrote the hand-off views with
``make views``. The checkout moved to later commits while it ran. Those
changed the views script, the Makefile's sign-off target, the committed views
and the documents, and no input of a flow stage, so ``make`` redid no stage
(its stamps compare the inputs' content). ``make signoff`` then ran on
``3d3ae85``, which holds the views that this run wrote and the figures of
its own ``--record`` run in ``runs/signoff.csv``.

Synthesis, floorplan, pins, scan, grid, placement, tree and both routes gave
the same databases as run ``closure_balanced`` (the detailed route's SPEF
differs only in its date line). The four ECO rounds ran with the scripts of
the current flow, which ``closure_balanced`` had only in part, and took a
different course:

.. list-table:: Worst slack at the start of each stage (flow's own report, slow corner, ns)
   :header-rows: 1

   * - Stage
     - Setup, ``closure_balanced``
     - Setup, ``release_1_0``
     - Hold, ``release_1_0``
   * - ECO round 1 (detailed route extracted)
     - −0.40
     - −0.40
     - −0.00
   * - ECO round 2
     - −0.47
     - −0.13
     - −0.12
   * - ECO round 3
     - −0.03
     - +0.13
     - +0.05
   * - ECO round 4
     - +0.25
     - +0.13
     - +0.01
   * - Final
     - +0.22
     - +0.13
     - +0.05

.. list-table:: Stage times (``/usr/bin/time``, seconds)
   :header-rows: 1

   * - Global place
     - Tree
     - Global route
     - Detailed route
     - ECO rounds 1 to 4
     - Final
   * - 133
     - 213
     - 337
     - 1,942
     - 1,195, 1,254, 397, 462
     - 86

``make gds`` took 6,261 s in all, and the three views sessions 211 s side by
side.

Sign-off
--------

The figures that ``--release`` compares were written first by a run of every
check but ``drc`` on this database (``signoff run signoff/adwa_acq.toml
--only ... --record -j 14``, 827 s, SIGNOFF PARTIAL with 28 passed), and
committed as ``runs/signoff.csv`` in ``3d3ae85``. Then, in the same
checkout at ``3d3ae85``:

.. code-block:: text

   make signoff SIGNOFF_ARGS="-j 10 --release"

``make`` found every stage and view up to date and ran ``signoff run`` with
the project's own checks beside it. Wall time 1,470 s. The verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 240 s
   PASS  electrical   19 of 19 items passed, 234 s
   PASS  clocks       16 of 16 items passed, 469 s
   PASS  drc          3 of 3 items passed, 1050 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 994 s
   PASS  rtl          7 of 7 items passed, 1041 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults
   signoff: all checks passed

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner
     - +0.128267 ns (flow's final report +0.128 ns)
   * - Hold, worst corner (fast)
     - +0.054901 ns
   * - Worst slew and capacitance, slow corner
     - 0.5858 of 0.5952 ns (``tw`` A_DIN[28]), 293.5 of 300 fF
   * - Clock slew at typical
     - 132.9 ps
   * - Port skew, slow corner
     - ``compute_clk`` 0.244 ns, ``fabric_clk`` 0.256 ns
   * - SRAM clock against its capture registers
     - within 70 ps (slow corner, flow's final clock report)
   * - IR drop at the strap crossings
     - VDD 0.145% (1.74 mV), VSS 0.125% (1.50 mV)
   * - Power, workload, typical corner
     - 59.87 mW (SRAMs 12.62 mW, an estimate)
   * - Cells, logic cells, registers
     - 59,475, 55,732, 10,487
   * - Routing
     - 0 violations, 0 opens, 0 antenna nets, 79,037 signal nets
   * - LVS
     - 434,447 instances, 79,494 nets, 596 ports compared
   * - Mutants, coverage
     - 27 of 30 and 16 of 20 in control, 99.04% lines, 97.12% branches
   * - Equivalence with the RTL
     - 10,552 of 10,565 next states proved, 0 differences in 64 random runs

The project's own checks, in the same ``make signoff``:

.. code-block:: text

   check_floorplan: PASS                           (check-floorplan-bad: 8 checks failed as they must)
   scan_shift: PASS 8 chains shift through exactly their length (1444/1444/1444/1444/1444/1444/1439/384 flops)
   scan_shift: FAIL 1 of 8 chains miss: chain 3    (the broken-chain case, as it must)
   clock_gate_share: PASS (target 90%): 1_synth.v 99.6%, adwa_acq.v 99.6%
   clock_gate_share: FAIL (target 90%): clock_gate_bypassed.v 70.0%
   cell_count: PASS 59,475 cells, within the planned 60,000
   cell_count: FAIL 60,001 cells, 1 over the planned 60,000
   idle     4.687 mW   11.3% of full load   limit 15%  met
   partial 18.416 mW   44.4% of full load   limit 45%  met   (transform busy 33.33% of its window)
   power-ratio: PASS
   miss: idle: 100.0% of full load, limit 15%                            (power-ratio-bad)
   miss: partial: transform busy 96.8% of its window, must be a third    (power-busy-bad)
   ir_sources: PASS signoff/adwa_acq.toml holds the feed points
   ir_sources: FAIL 1 lines of the feed points differ in build/checks/ir_sources_moved.toml
   check_routed: PASS
   check_routed: FAIL                              (a wire of result_valid destroyed)
   views-readback: every corner agrees             (1,176 port figures a corner, largest difference 22 ps)
   views-readback-bad: the read-back failed on a dropped arc as it must
   views-readback-bad: the read-back failed with the late model read for hold as it must

The flow's final setup slack and sign-off's agree to the picosecond
(+0.128 against +0.128267 ns).

Not run or not checked
----------------------

- ``drc`` in the release left out the kit's extra rule decks, by the
  command's own rule for a release of over 10,000 cells, and density. A
  ``drc`` run of its own with the extra decks (``signoff run ... --only drc``)
  passed on the GDS of ``closure_balanced``, which has the same placement and
  routing up to the ECO. The extra decks were not part of the release run on
  this GDS, and passed on it in a run of their own afterwards (below).
- The SRAMs are the kit's black boxes in DRC and LVS, and their power is an
  estimate from models without leakage.
- The build folder began empty in a clean checkout of ``6ae8100``, and the
  checkout moved to ``3d3ae85`` before ``make signoff``; no stage input
  changed on the way. No second build from scratch at ``3d3ae85`` was made.
- The flow ran at four threads for placement and the tree and eight for
  routing and the ECO, as ``flow/flow.mk`` pins them; other thread counts
  were not tried.

Repeat at the tag
-----------------

``make signoff SIGNOFF_ARGS="-j 10 --release"`` ran again in the same build
at the commit tagged ``v1.0`` (``71bbfcc``, documents changed since
``3d3ae85``). ``make`` redid no stage, and the verdict and every figure were
the same. Wall time 1,161 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=59.873 period_ns=8.138 setup_slack_ns=0.12827 hold_slack_ns=0.054901 ...
   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults
   signoff: all checks passed

CI (``.ci/run``, ``make ci``) passed in a clean clone of ``3d3ae85`` with an
empty HOME in 754 s.

DRC with the kit's extra decks
------------------------------

``signoff run signoff/adwa_acq.toml --only drc -j 8`` ran on the release GDS
in the same build, started with the checkout at ``3d3ae85`` after the release
run there (the tag has the same flow and configuration):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6246 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL adwa_acq (not signed off): 1 passed; not run: lock, design, ...

This run takes in the kit's six extra decks, which the release run leaves
out. Density was not checked in either run.
