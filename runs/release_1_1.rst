Release 1.1
===========

Run ``release_1_1`` built ``adwa_acq`` with the compute tree by structure
(trial ``clock_b6``, ``runs/clock_tree_trials.rst``) from an empty build
folder in a clean checkout of ``3ca43e5``, with ``make gds`` (placement and
the tree at four threads, routing and the ECO at eight, 5,550 s) and ``make
views``.

The record run then failed sign-off's port skew (below), and the checkout took
the port-skew ECO stage (``8e8bace`` to ``137eacf``, ``flow/eco_port_skew.tcl``
and the final stage reading its result). ``make gds`` in the same build
folder redid only what those commits changed: the extraction of the fourth
ECO round (20 s), the new stage (414 s), the final stage (80 s), the GDS and
the views. Two earlier tries of the stage were stopped or failed in the same
folder (it found no register to move, then failed on an escaped name) and
left no result that a later stage read. The database is what a clean build of
``137eacf`` gives, since no input of an earlier stage changed, but no build
from an empty folder ran at ``137eacf`` or later.

.. list-table:: Stage times (``/usr/bin/time``, seconds)
   :header-rows: 1

   * - Global place
     - Tree
     - Global route
     - Detailed route
     - ECO rounds 1 to 4
     - Port-skew ECO
     - Final
   * - 137
     - 116
     - 265
     - 1,582
     - 1,030, 753, 668, 704
     - 414
     - 80

.. list-table:: Worst slack at the start of each stage (flow's own report, slow corner, ns)
   :header-rows: 1

   * - Stage
     - Setup, ``release_1_0``
     - Setup, ``release_1_1``
     - Hold, ``release_1_1``
   * - Global route, after its repair
     - −0.50
     - +0.05
     - +0.09
   * - ECO round 1 (detailed route extracted)
     - −0.40
     - −0.90
     - +0.03
   * - ECO round 2
     - −0.13
     - −0.03
     - +0.05
   * - ECO round 3
     - +0.13
     - +0.10
     - −0.06
   * - ECO round 4
     - +0.13
     - +0.13
     - +0.05
   * - Final
     - +0.13
     - +0.13
     - +0.05

The ECO rounds repair setup with 0.1 ns of margin, which took the final
setup from +0.077 ns (``release_1_1_a``) to +0.135 ns. Every round left
0 route violations, 0 antenna nets and no open pin.

Port skew
---------

The first record run on this database passed every check but ``drc`` except
one:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 266 s
           fail port_skew/func/slow_1p08V_125C/compute_clk: 0.51062 ns (at most 0.5),
           u_engine/nc1/read_data[1]$_DFFE_PP_/CLK at 2.258, mean 2.768; 1 of 229 port registers over

The register ends a scan chain, and the scan ports are timed in the
functional mode too. The SRAM wrappers' capture registers take their clock
through a stand-in ``buf_2`` in place of a register-group gate, which is
faster than the gate, so they run early. The port-skew ECO found the same
229 port registers and the register at 2.258 ns, and put one ``buf_2`` in
front of ``u_engine/nc1/macro_gate.latch_gate``:

.. code-block:: text

   flow: 229 compute port registers, mean arrival 2.606 ns at the slow corner
   flow: port register u_engine/nc1/read_data[1]$_DFFE_PP_ at 2.258 ns, 0.348 ns before the mean, under u_engine/nc1/macro_gate.latch_gate
   flow: 1 stages in front of unit gates with early port registers
   flow: port-skew ECO leaves 0 route violations, 0 antenna nets, open pins none

The gate, its capture registers and the SRAM's clock moved 0.12 ns later
together (``nc1`` macro clock 2.293 to 2.410 ns, within 47 ps of its capture
registers before and after).

Clock figures
-------------

From the views' block report (``build/views/block/``, extracted, 5% derate,
mid-point of early and late arrival), the figures that the release 1.1
targets count, against release 1.0's:

.. code-block:: text

   insertion compute_clk 10103 2.0232 2.7144 3.1964 1.1732      (slow: registers, min, mean, max, spread)
   insertion compute_clk 10103 1.3208 1.7644 2.0640 0.7433      (typical)
   insertion compute_clk 10103 0.9296 1.2155 1.4102 0.4806      (fast)
   release_1_0, slow:    10103 3.8940 4.3371 5.0980 1.2040

Each SRAM clock lies within 81 ps of its capture registers at the slow corner
(``ws0``; the flow's final clock report, extracted).

Record and sign-off
-------------------

``signoff run signoff/adwa_acq.toml --only bench,size,placement,routing,
power,slack,exceptions,constrained,clocks,electrical --record -j 12`` passed
10 of 10 (setup +0.13464 ns, hold +0.052685 ns, 52.715 mW) and wrote the 19
figures of ``runs/signoff.csv``, committed with the views in ``6391c80``.
Before the port-skew stage, the first record run (every check but ``drc``,
``-j 12``) had passed on this database lock, rebuilt, design, size,
structure, bench, crossings, equiv, placement, parasitics, electrical,
slack, antenna, corners, coverage, grid, exceptions, constrained, sdc,
macros, gatesim, power, routing, mutants, ir, rtl, lvs and goals, with the
clock gate copies proved as enables by equiv and rtl.

Release sign-off
----------------

In the run's checkout at ``6391c80``:

.. code-block:: text

   make signoff SIGNOFF_ARGS="-j 10 --release"

``make`` found every stage and view up to date and ran ``signoff run`` with
the project's own checks beside it. Wall time 1,370 s. The verdict:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1083 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup, slow corner
     - +0.134641 ns (flow's final report +0.135 ns)
     - +0.128267 ns
   * - Hold, worst corner (fast)
     - +0.052685 ns
     - +0.054901 ns
   * - Worst capacitance, slow corner
     - 299.3 of 300 fF (``u_engine/cg1/enable_q``)
     - 293.5 of 300 fF
   * - Clock slew at typical
     - 101.2 ps
     - 132.9 ps
   * - Port skew, slow corner
     - compute 0.395 ns, fabric 0.277 ns
     - compute 0.244 ns, fabric 0.256 ns
   * - IR drop at the strap crossings
     - VDD 0.142%, VSS 0.118%
     - VDD 0.145%, VSS 0.125%
   * - Power, workload, all parts (sign-off ``power``)
     - 52.72 mW
     - 59.87 mW
   * - LVS
     - 444,347 instances, 77,375 nets, 596 ports
     - 434,447 instances, 79,494 nets, 596 ports
   * - Mutants, coverage, equivalence
     - 27 of 30 and 16 of 20; 99.04% lines, 97.12% branches; 10,552 of 10,565 next states proved, 0 differences in 64 random runs
     - the same

The project's own checks, in the same ``make signoff``:

.. code-block:: text

   check_floorplan: PASS                           (check-floorplan-bad: 8 checks failed as they must)
   scan_shift: PASS 8 chains shift through exactly their length (1444/1444/1444/1444/1444/1444/1439/384 flops)
   clock_gate_share: PASS (target 90%): 1_synth.v 99.6%, adwa_acq.v 99.6%
   cell_count: PASS 59,475 cells, within the planned 60,000
   idle     2.785 mW    8.1% of full load   limit 15%  met
   partial 14.388 mW   41.7% of full load   limit 45%  met   (transform busy 33.33% of its window)
   power-ratio: PASS
   ir_sources: PASS signoff/adwa_acq.toml holds the feed points
   check_routed: PASS
   views-readback: every corner agrees

Each bad case failed as it must (the broken chain, the bypassed gate, one
cell over the plan, the idle and partial windows given the workload's
activity, a moved feed point, a destroyed wire, a dropped arc and the late
model read for hold).

``make power-breakdown`` on this database:

.. code-block:: text

   compute_clk: 79 tree cells ahead of any gate feed 28 clock gates and 32 registers, 3285 tree cells and 575 more gates sit behind gates
   part                                 idle    partial   workload
   compute clock tree, ungated         1.195      1.201      1.212
   gated clock nets                    0.216      2.825      6.880
   sum, standard cells                 2.785     14.388     34.493

Release run from an empty folder: ``release_1_1_clean``
-------------------------------------------------------

A clean clone of ``6391c80``, the release 1.1 commit, with an empty build
folder ran ``make signoff SIGNOFF_ARGS="--release"`` (no ``-j``: sign-off
chose its own core count; the flow at its pinned four and eight threads).
It started at 15:34:10 and ended at 17:49:33 UTC on 2026-12-25, 8,123 s in
all, with exit status 0. ``make gds`` took 6,413 s, longer than the 5,550 s of
``release_1_1`` because the extra-deck DRC below ran beside it on six cores;
the views took 503 s, and ``signoff run`` 878 s, followed by the project's own
checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  slack        39 of 39 items passed, 227 s
   PASS  clocks       16 of 16 items passed, 365 s
   PASS  lvs          11 of 11 items passed, 839 s
   PASS  drc          3 of 3 items passed, 877 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS adwa_acq: 31 passed; not applicable: frozen, levels, faults
   signoff: all checks passed

(An excerpt of ``build/signoff.log``: the other 23 checks passed too.) Of the
102 figures in its ``report.json``, all but the RTL simulation's run time
equal those of ``release_1_1``'s sign-off at ``6391c80``: setup +0.13464 ns,
hold +0.052685 ns, 52.715 mW, 59,475 cells, IR drop 0.142%, mutants 27 of 30
and 16 of 20, coverage 99.04% and 97.12%; ``record`` compares them with
``runs/signoff.csv`` and passed. The own checks gave the same lines as the
table above (scan shift 8 of 8 chains, clock-gate share 99.6%, 59,475 cells,
idle 8.1% and partial 41.7%, ungated compute tree 1.195 mW, IR sources,
routed database, views read back at every corner), and every bad case failed
as it must.

The build repeated ``release_1_1`` exactly. Every stage database from the
floorplan to ``final.odb`` has the same MD5 sum as the one in
``release_1_1``'s build folder (``2_floorplan.odb`` to ``10_eco3.odb``
compared one by one, and ``final.odb``: ``97b98a7047c898...`` in both). The
synthesized netlist differs only in the source paths of its attributes (the
checkouts lie in different folders). The seven committed views are
byte-for-byte equal to the rebuilt ones. The two GDS files differ in 1,632
bytes, all in the date fields of the BGNLIB and BGNSTR records;
``scripts/gds_same.py``, which compares every other record whole, found 0 of
11,235,955 records different (it reports 1 for a copy with one bit flipped,
and fails on a cut-off file).

DRC with the kit's extra rules: ``release_1_1_drc``
---------------------------------------------------

``signoff run signoff/adwa_acq.toml --only drc -j 6`` in ``release_1_1``'s
checkout at ``6391c80``, on that run's GDS (equal to the one of
``release_1_1_clean`` apart from the dates, above), with its own output
folder: 7,192 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7192 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL adwa_acq (not signed off): 1 passed; not run: lock, design, bench, ...

The deck item reads "ran 862 KLayout rules" (the main rules and the six
extra decks, against 590 in the release run's ``drc``), with 0 markers and
0 shapes or cells between the database and the GDS that differ. Density was
not checked: the block carries no metal fill, which the chip adds.

What was not run
----------------

Density rules were not run on this GDS (no fill in the block). The worst
output capacitance stands 0.7 fF under its limit.

Release 1.1 targets against release 1.0
---------------------------------------

Release 1.1's own targets, as the README listed them until release 1.2.

.. list-table::
   :header-rows: 1

   * - Release 1.1 target
     - Target
     - Release 1.1 (run ``release_1_1``, signed off at ``6391c80``)
     - Release 1.0 (run ``release_1_0``, signed off at ``3d3ae85``)
     - State
   * - ``compute_clk`` insertion delay, mean over all its registers, slow corner
     - at most 3.0 ns
     - 2.714 ns (``make views``)
     - 4.337 ns
     - met
   * - ``compute_clk`` insertion delay, latest register, slow corner
     - at most 3.6 ns
     - 3.196 ns (the same)
     - 5.098 ns
     - met
   * - Ungated ``compute_clk`` tree power, idle run, typical corner
     - at most half of release 1.0's (1.502 mW)
     - 1.195 mW (``make power-breakdown`` in ``make signoff``)
     - 3.004 mW
     - met
   * - Idle and partial-load standard-cell power, share of full load
     - at most 10% and 43%
     - 8.1% and 41.7% (``make power-ratio`` in ``make signoff``)
     - 11.3% and 44.4%
     - met
   * - Full-load standard-cell power
     - no more than release 1.0's
     - 34.49 mW
     - 41.48 mW
     - met
   * - Setup slack at sign-off, slow corner
     - no less than release 1.0's
     - +0.134641 ns
     - +0.128267 ns
     - met
   * - Hold slack at sign-off, every corner
     - at least 0
     - +0.052685 ns (fast corner)
     - +0.054901 ns
     - met

Figures as signed off
---------------------

The specification's targets on release 1.1. Every figure below comes from
release 1.1's run ``release_1_1``, signed off at ``6391c80``, unless the row
names another run; release 1.1's targets against release 1.0 are in
``runs/release_1_1.rst``. Release 1.2 carries these over (table above).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
     - State
   * - Transform
     - at most 11,600 cycles
     - 11,404
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Bin at 1 ms, after a slot's first
     - at most 26,000 cycles
     - 23,330
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Hand-off after a detection
     - at most 6 cycles
     - 3, also with two requests draining behind a stalled source (R13)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Slot setup
     - at most 12,400 cycles
     - 11,913
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 90% (27 of 30), control 80% (16 of 20)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - RTL coverage over all runs
     - 90% of lines and of branches
     - 99.04% of lines, 97.12% of branches
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Four-state outputs after reset
     - no unknown output
     - none
     - ``make xcheck`` and ``make xcheck-bad`` in the CI run (``make ci``) of
       a clean clone of ``6391c80``
     - met
   * - Gate-level simulation
     - every bench run passes on the final netlist
     - 24 of 24 items
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Equivalence with the RTL
     - every register paired and proved
     - 10,552 of 10,565 next states proved, the rest equal in 64 random runs
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Size, first estimate
     - about 31,000 cells
     - 59,475
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - exceeded; plan corrected below
   * - Size, corrected plan (specification, Size)
     - about 60,000 cells (ceiling 93,000 logic cells)
     - 59,475 (55,732 logic, 3,701 buffers, 42 ties)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Die
     - 2,444.64 × 1,648.08 µm, at most 4,029,000 µm²
     - 2,444.64 × 1,648.08 µm (4,028,962 µm²)
     - ``make check-floorplan`` in ``make signoff``, ``release_1_1``,
       ``6391c80``
     - met
   * - Starting utilization, aspect
     - 54%, 1.5 to 1
     - 54.1%, 1.50
     - ``make check-floorplan`` in ``make signoff``, ``release_1_1``,
       ``6391c80``
     - met
   * - Setup, slow corner, both clocks
     - slack ≥ 0
     - +0.134641 ns (release 1.0: +0.128267 ns)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Hold, every corner
     - slack ≥ 0
     - +0.052685 ns (fast corner)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Flow's final slack against sign-off's
     - within 2% of the period
     - +0.135 against +0.134641 ns
     - ``release_1_1``, flow of ``137eacf``, sign-off at ``6391c80``; earlier
       runs in ``runs/correlation.rst``
     - met
   * - Slew and capacitance limits
     - none over
     - none over (worst capacitance 299.3 of 300 fF at
       ``u_engine/cg1/enable_q``, slow corner)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Clock slew at typical
     - at most 150 ps
     - 101.2 ps
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Port skew
     - at most 0.5 ns
     - compute 0.395 ns, fabric 0.277 ns (slow corner)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Clock fanout
     - at most 8
     - 0 pins over
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - SRAM clock against its capture registers
     - within 90 ps
     - within 81 ps at the slow corner on the routed database (flow's final
       clock report, extracted)
     - ``release_1_1``, flow of ``137eacf``
       (``build/flow/reports/11_final_clock_arrivals.txt``)
     - met
   * - Global route
     - no overflow
     - no overflow (the router wrote no congestion report, before or after
       repair)
     - ``release_1_1``, flow of ``3ca43e5``
     - met
   * - Detailed route and ECO
     - no violation, no open
     - 0 violations, 0 opens, 0 antenna nets
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - DRC
     - no violation
     - 3 of 3 items passed, main rules (590); the kit's extra decks left out
       by the release run, density not checked, SRAMs as the kit's black
       boxes
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - DRC with the kit's extra decks
     - no violation
     - 3 of 3 items passed, 862 rules (main and all six extra decks), 0
       markers, density not checked, SRAMs as black boxes, 7,192 s
     - ``signoff run --only drc``, ``release_1_1_drc``, ``6391c80``
     - met
   * - Release run from an empty folder
     - SIGNOFF PASS at the release commit
     - SIGNOFF PASS, 31 checks passed, every project check passes, 8,123 s;
       stage databases equal to ``release_1_1``'s
     - ``make signoff SIGNOFF_ARGS="--release"``, ``release_1_1_clean``,
       clean clone of ``6391c80``
     - met
   * - LVS
     - match
     - match (the SRAMs as black boxes)
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Static IR drop at the chip's strap crossings
     - at most 3% per rail
     - 0.142% on VDD, 0.118% on VSS at 52.7 mW, fed at 200 µm TopMetal2
       straps
     - ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Idle standard-cell power
     - at most 15% of full load
     - 8.1% (2.79 of 34.49 mW, typical corner, extracted parasitics)
     - ``make power-ratio`` in ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Partial-load power
     - at most 45% of full load
     - 41.7% (14.39 of 34.49 mW) with the transform busy 33.33% of the window
     - ``make power-ratio`` in ``make signoff``, ``release_1_1``, ``6391c80``
     - met
   * - Flops behind clock gates
     - at least 90%
     - 99.6% of flops in the synthesized and the routed netlist (capture path
       left out)
     - ``make netlist-checks`` in ``make signoff``, ``release_1_1``,
       ``6391c80``
     - met
   * - Scan shift through every chain
     - every chain shifts through its length
     - 8 of 8 chains on the routed netlist
     - ``make netlist-checks`` in ``make signoff``, ``release_1_1``,
       ``6391c80``
     - met
   * - Hand-off views read back
     - each port group's and each port's setup and hold within 40 ps of the
       block
     - 72 of 72 group figures and 1,176 of 1,176 port figures a corner agree,
       largest difference 19 ps (``replay_request_valid`` setup, slow corner)
     - ``make views-readback`` in ``make signoff``, ``release_1_1``,
       ``6391c80``
     - met
