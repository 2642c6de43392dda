Runs
====

Each run that decided something has a record in this folder. Slacks are at
the slow corner (1.08 V, 125 C) with 5% derates and the clock uncertainty,
before the clock tree (ideal clocks). Area is the standard-cell and macro
area that OpenROAD reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - :doc:`synth_trial`
     - ``e8b5e02``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,994,957
   * - :doc:`place_first`
     - ``cda0602``
     - detailed placement
     - −2.62 (compute), +2.22 (fabric)
     - −872.2
     - −0.66
     - 25.6% of tiles at global placement (estimate)
     - not routed
     - 2,214,319
   * - :doc:`netlist_checks`
     - ``bddfd99``
     - detailed placement (netlist checks)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - :doc:`bench_mutants`
     - ``1bbd78e``, ``3f29b96``, ``9525067``, ``6ae8100``
     - RTL bench, mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`place_rtl_timing`
     - ``0ed3c55``
     - detailed placement
     - −0.374 (compute), +2.22 (fabric)
     - −3.73
     - −0.66
     - 26.0% of tiles at global placement (estimate)
     - not routed
     - 2,271,778
   * - :doc:`place_rtl_timing`
     - ``a424905``
     - detailed placement
     - −0.513 (compute), +2.25 (fabric)
     - −1.45
     - −0.67
     - 25.6% of tiles at global placement (estimate)
     - not routed
     - 2,278,076
   * - :doc:`place_rtl_timing`
     - ``bce95fe``
     - global placement stops (GPL-0307)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - :doc:`power_estimate`
     - ``bddfd99`` and ``028e065`` (RTL)
     - clock tree and power grid (power ratios, estimates)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - :doc:`route_congestion`
     - ``06f4b3a``
     - global route (three trials)
     - n/a
     - n/a
     - n/a
     - 14,069 vertical and 2,193 horizontal tracks after one pass; 125 after ten with lighter reserves
     - not routed
     - n/a
   * - :doc:`flow_first_pass`
     - ``d3e0ad6``
     - global route (flow's estimates; detailed route and sign-off below in the record)
     - −1.00 (compute), +2.31 (fabric)
     - −12.4
     - +0.08
     - none
     - see record
     - 2,514,911
   * - :doc:`clock_tree_spacing`
     - ``7_detail_place`` of ``d3e0ad6``; ``120bf4c``
     - clock tree (trials before repair); global route (stopped)
     - −2.72 to −3.12 before repair (compute)
     - −90.9 to −139.5
     - n/a
     - n/a
     - not routed
     - n/a
   * - :doc:`route_hotspot`
     - ``9_global_route`` of ``d3e0ad6``; ``120bf4c``
     - detailed route (diagnostic, stopped in pass 8)
     - n/a
     - n/a
     - n/a
     - none at global route with the scheduler's reserves
     - 1,628 after pass 7, two scheduler tiles
     - n/a
   * - :doc:`flow_frozen_rtl`
     - ``c2c919a`` (RTL ``5a6b1f1``)
     - GDS, views and full sign-off (see record)
     - −1.48 (compute), +1.47 (fabric), flow's extraction after the ECO
     - −20.6
     - +0.02
     - none
     - 0 after the detailed route and after the ECO
     - 2,515,140
   * - :doc:`clean_checkout`
     - ``7b445fc`` (flow ``c2c919a``, RTL ``5a6b1f1``), fresh clone
     - ``make signoff``: GDS, views, full sign-off with DRC, own checks
     - −2.171 at sign-off (compute), flow's stages equal ``flow_frozen_rtl``
     - −85.1 at sign-off
     - −0.041 at sign-off
     - none
     - 0 router markers; kit DRC and extra rules pass
     - 2,515,140 (flow)
   * - :doc:`placement_regions`
     - branch ``s5_regions`` on ``cd502b1``, five fences
     - detailed placement
     - −1.222 (compute), +2.314 (fabric)
     - −19.13
     - −0.67
     - n/a (global placement converged to its overflow target of 0.1)
     - not routed
     - 2,322,039
   * - :doc:`gate_placement`
     - branch ``flow-closure-trial``; routed trial before ``1a5f6ab``'s last fix-ups
     - tree trials; one routed trial to GDS and sign-off without DRC
     - −1.48 at sign-off (compute)
     - −6.26 at sign-off
     - −0.10 at sign-off
     - none
     - 7 opens at unrouted antenna diodes (sign-off routing and LVS fail)
     - n/a
   * - :doc:`power_breakdown`
     - database of ``clean_checkout`` (``7b445fc``)
     - power by unit and part on the routed netlist; two tree rebuilds from its placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`ir_feed_points`
     - ``7b445fc`` database, configuration of this commit
     - sign-off power and ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`rtl_side_pipe`
     - ``dcf2489``
     - floorplan and sign-off ``rtl``; global placement diverged at one and three threads
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,070,231 (synthesis)
   * - :doc:`clock_tree_power`
     - ``cd502b1``
     - clock tree, seven tree trials from one placement
     - −0.311 (root ``buf_8``)
     - −0.31
     - +0.10
     - n/a
     - n/a
     - 2,437,901
   * - :doc:`closure_frozen_rtl`
     - ``25e9c96``
     - final database and GDS; sign-off without drc, mutants and simulation
     - −0.231 at sign-off
     - −0.43 at sign-off
     - +0.035 at sign-off
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens
     - 2,516,261
   * - :doc:`correlation`
     - ``25e9c96``
     - flow's final report against sign-off on one database
     - −0.231 (flow), −0.23066 (sign-off)
     - −0.43, −0.4269
     - +0.03, +0.035
     - n/a
     - n/a
     - n/a
   * - :doc:`closure_merged_rtl`
     - ``9f0085b`` flow, views at ``999add8``
     - synthesis to GDS and views; sign-off of every check, ``drc`` in a run of its own
     - −0.667 at sign-off
     - −10.98 at sign-off
     - −0.016 at sign-off
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens
     - 2,460,833
   * - :doc:`views_readback`
     - views of ``clean_checkout`` (``9175f48``); read back again on ``closure_merged_rtl`` (``999add8``) and, with early models and a comparison per port, on ``closure_balanced``
     - hand-off views and their read-back at three corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ECO trial (:doc:`closure_merged_rtl`)
     - ``5651f3e`` on the routed database of ``closure_merged_rtl``
     - ECO and final report only, no sign-off; not adopted
     - −0.782 (flow)
     - −13.96 (flow)
     - +0.04 (flow)
     - n/a
     - 0 opens, 0 antenna nets
     - n/a
   * - :doc:`closure_balanced`
     - ``7c22d42`` to ``6de5b42`` (stages listed in the record), views and sign-off at ``675df37``
     - global placement to GDS and views, four ECO rounds; sign-off of every check but ``drc``, then ``drc`` alone (3 of 3 passed)
     - +0.219 at sign-off
     - 0.00 at sign-off
     - +0.032 at sign-off
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens; sign-off drc passed
     - 2,475,060
   * - Fenced run (:doc:`placement_regions`)
     - ``8868b1e``, ``ADWA_REGIONS=1`` from the grid of ``release_1_0``
     - detailed placement; the clock tree stopped at ``DPL-0036`` (593 cells)
     - −1.487 (placed)
     - −14.78 (placed)
     - −0.67 (placed)
     - n/a
     - n/a
     - 2,320,476
   * - :doc:`release_1_0`
     - build from ``6ae8100`` (empty folder), views at ``1811c2e``, sign-off at ``3d3ae85``
     - synthesis to GDS and views, four ECO rounds; ``make signoff`` with ``--release``: SIGNOFF PASS
     - +0.128 at sign-off
     - 0.00 at sign-off
     - +0.055 at sign-off
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens; sign-off drc passed (main rules)
     - 2,473,773
   * - Third-round trial (:doc:`closure_balanced`)
     - ``1bd7d3c`` ECO with ``-setup_margin 0.1`` on the first second-round database
     - ECO and final report only, no sign-off; not adopted
     - −0.274 (flow)
     - n/a
     - +0.05 (flow)
     - n/a
     - 0 opens, 0 antenna nets
     - n/a
   * - Tree and placement trials (:doc:`closure_balanced`)
     - ``7c22d42`` and working copies before it, on the placed database of ``closure_merged_rtl``
     - clock tree stage (balance behind the gates, rejected: −1.063; in front: −0.265, then −0.31 with the chains removed) and global placement (capture placement, repeaters, ``-buffer_gain``)
     - −0.31 (tree stage, best)
     - −0.31
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``clock_a`` (:doc:`clock_tree_trials`)
     - ``d28d8f6``, tree stage on ``release_1_0``'s placement
     - global route
     - −0.050
     - −0.10
     - +0.09
     - none
     - not routed
     - 2,420,118
   * - ``clock_a_reset`` (:doc:`clock_tree_trials`)
     - ``285c6e4``, from global placement
     - global route
     - −0.153
     - −0.28
     - +0.05
     - none
     - not routed
     - 2,420,330
   * - ``clock_b``, ``clock_b2`` (:doc:`clock_tree_trials`)
     - ``f2f78f7``, ``cd54d11``, tree stage on ``release_1_0``'s placement
     - clock tree
     - −0.189, −0.087 after the stage
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``clock_b3`` (:doc:`clock_tree_trials`)
     - ``702efe1``, tree stage on ``release_1_0``'s placement
     - global route
     - −0.015
     - −0.02
     - −0.02
     - none
     - not routed
     - 2,415,192
   * - ``clock_b3_trim`` (:doc:`clock_tree_trials`)
     - ``386adef``, from the floorplan
     - global route
     - −0.004
     - −0.00
     - +0.04
     - none
     - not routed
     - 2,415,380
   * - ``clock_b4`` (:doc:`clock_tree_trials`)
     - ``714920f``, from the floorplan
     - global route
     - −0.14
     - −0.14
     - +0.10
     - none
     - not routed
     - 2,426,485
   * - ``clock_b5`` (:doc:`clock_tree_trials`)
     - ``8fac639``, tree stage on ``clock_b4``'s placement
     - clock tree
     - +0.018 after the stage
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - :doc:`release_1_1_a`
     - build from ``8fac639`` (empty folder), views at ``2cd837b``
     - synthesis to GDS and views, four ECO rounds; no sign-off
     - +0.08 (flow)
     - 0.00 (flow)
     - +0.05 (flow)
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens
     - 2,432,144
   * - ``clock_b6`` (:doc:`clock_tree_trials`)
     - ``3ca43e5``, tree stage on ``release_1_1_a``'s placement
     - clock tree (arrivals before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - :doc:`release_1_1`
     - build from ``3ca43e5`` (empty folder), ECO stages to ``137eacf``, sign-off at ``6391c80``
     - synthesis to GDS and views, four ECO rounds and the port-skew ECO; ``make signoff`` with ``--release``: SIGNOFF PASS
     - +0.135 at sign-off
     - 0.00 at sign-off
     - +0.053 at sign-off
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens; sign-off drc passed (main rules)
     - 2,429,769
   * - ``release_1_1_clean`` (:doc:`release_1_1`)
     - clean clone of ``6391c80``, empty build folder
     - synthesis to GDS and views, four ECO rounds and the port-skew ECO; ``make signoff SIGNOFF_ARGS="--release"``: SIGNOFF PASS, 8,123 s; every stage database equal to ``release_1_1``'s
     - +0.135 at sign-off
     - 0.00 at sign-off
     - +0.053 at sign-off
     - none
     - 0 after the ECO, 0 antenna nets, 0 opens; sign-off drc passed (main rules)
     - 2,429,769
   * - ``release_1_1_drc`` (:doc:`release_1_1`)
     - ``6391c80``, ``release_1_1``'s GDS
     - ``signoff run --only drc``: main rules and the kit's six extra decks (862 rules), 7,192 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 3 of 3 items passed; density not checked
     - n/a
   * - Electrical ECO trial (:doc:`release_1_1_a`)
     - ``release_1_1_a``'s fourth ECO round, script kept out of the repository
     - electrical ECO, final, sign-off ``electrical`` and ``slack``
     - +0.050 at sign-off (from +0.077)
     - n/a
     - +0.026 at sign-off (from +0.054)
     - n/a
     - 0 after the ECO; sign-off electrical passed (was 300.8 of 300 fF)
     - n/a
   * - First record run on ``release_1_1`` (:doc:`release_1_1`)
     - ``3ca43e5``, in the release build's checkout
     - sign-off, every check but ``drc``: FAIL on port skew only
     - +0.135 (flow)
     - n/a
     - +0.05 (flow)
     - none
     - port skew 0.51062 of 0.5 ns (``u_engine/nc1/read_data[1]``)
     - n/a
   * - :doc:`release_1_2` (``release_1_2_a``)
     - ``9dd0979`` with the ECO scripts of that time, on ``release_1_1``'s final database
     - functional ECO, two repair rounds, final; ``signoff run --release`` at ``086dcfe``: 30 passed, ``rebuilt`` and ``record`` failed
     - +0.1667 at sign-off
     - n/a
     - +0.052671 at sign-off
     - none
     - 0 route violations, 0 antenna nets; 258 cells added, 27 removed, 0 moved
     - n/a
   * - ``release_1_2_a_release`` (:doc:`release_1_2`)
     - content of ``8599dca``, ``release_1_2_a``'s database
     - record run (``--only`` ten groups, ``--record``), the project's release 1.2 checks (cell count first FAILED on the patched synthesis's report, fixed in ``8599dca``; ``make eco-check-routed`` began to rebuild release 1.1's ECO rounds and was stopped, then run with ``make -o``), then ``signoff run --release``: SIGNOFF PASS, 32 checks
     - +0.1667 at sign-off
     - n/a
     - +0.052671 at sign-off
     - none
     - 0 route violations; sign-off drc passed (main rules); 284 of 300 fF worst capacitance
     - n/a
   * - ``release_1_2_clean`` (:doc:`release_1_2`)
     - clean clone of ``8599dca``, empty build folder
     - synthesis to GDS and views of release 1.1, the release 1.2 ECO and its views; ``make signoff SIGNOFF_ARGS="-j 10 --release"``, 10,877 s: ``adwa_acq`` PASS, ``adwa_acq_eco`` FAIL on ``rebuilt`` only (the committed LEF's header line); every project check passed; both final databases byte-equal to ``release_1_1``'s and ``release_1_2_a``'s
     - +0.1667 at sign-off
     - n/a
     - +0.052671 at sign-off
     - none
     - 0 route violations; sign-off drc passed (main rules)
     - n/a
   * - ``release_1_2_signoff`` (:doc:`release_1_2`)
     - ``96164e8``, ``release_1_2_clean``'s checkout and build folder
     - ``make signoff SIGNOFF_ARGS="-j 10 --release"``, no stage redone, 2,174 s: SIGNOFF PASS for ``adwa_acq`` (31) and ``adwa_acq_eco`` (32), every project check passed
     - +0.1667 at sign-off
     - n/a
     - +0.052671 at sign-off
     - none
     - 0 route violations; sign-off drc passed (main rules)
     - n/a
   * - ``make -n signoff`` at ``96164e8`` (:doc:`release_1_2`)
     - ``96164e8``, ``release_1_2_clean``'s checkout and build folder
     - meant to list what make would redo; ran the signoff recipe (a recipe with ``$(MAKE)`` runs under ``-n``): ``adwa_acq`` SIGNOFF PASS, ``adwa_acq_eco`` stopped, project checks only printed; not counted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_drc`` (:doc:`release_1_2`)
     - ``release_1_2_a``'s GDS (equal to ``release_1_2_clean``'s)
     - ``signoff run signoff/adwa_acq_eco.toml --only drc -j 5``: main rules and the kit's six extra decks (862 rules), 6,235 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 3 of 3 items passed; density not checked
     - n/a
   * - ECO tries before ``release_1_2_a`` (:doc:`release_1_2`)
     - ``9dd0979`` with scratch versions of the ECO scripts
     - functional ECO and repair rounds; stopped by equiv ERROR (full patched synthesis), DPL-0033, RSZ-3006
     - −0.19 (flow) at worst, −0.0175 at sign-off
     - n/a
     - +0.05 (flow)
     - none
     - n/a
     - n/a
   * - ``release_1_3_function`` (:doc:`release_1_3`)
     - ``07550b6``
     - bench, mutants and coverage of release 1.3 (16 of 16 bench items, 27 of 30 mutants, 99.06% of lines)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_match_plain``, ``release_1_3_match_compares``, ``release_1_3_match_marks`` (:doc:`release_1_3`)
     - RTL patches of ``b19c011``, ``e7f90ad`` and ``867d962``, matcher of ``867d962``
     - cone matching only, outside the flow: 1,515 (stopped after the first build), 613 and 222 new cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_marks_bench`` (:doc:`release_1_3`)
     - RTL patch of ``867d962``, testbench before ``73d5b5a``
     - bench: 13 of 16 items, ``detect``, ``backpressure`` and ``registers`` failed (marks without compares rejected)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_a`` (:doc:`release_1_3`)
     - ``e7f90ad`` (round 1 tried again with ``repair_design`` first)
     - functional ECO; repair round 1 stopped (signal 6 in the timer), then stopped at −11.60 ns
     - −12.72 (functional stage, extracted)
     - −2,008
     - −0.24
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_b`` (:doc:`release_1_3`)
     - ``d88964e``
     - functional ECO; stopped before the rounds
     - −8.20
     - −1,871
     - −0.10
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_c`` (:doc:`release_1_3`)
     - ``84b7f44``
     - functional ECO, repair round 1 started at −7.01 ns; stopped
     - −7.54
     - −1,552
     - −0.10
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_function_d``, ``_e``, ``_f`` (:doc:`release_1_3`)
     - RTL patches of ``83d8ebf``, ``62ddd30``, ``e4257ca``, testbench of ``07550b6``
     - bench, mutants and coverage: 16 of 16 items, 27 of 30 and 17 of 20 mutants, 99.07 to 99.08% of lines, each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_d`` (:doc:`release_1_3`)
     - ``e2b160f``, RTL ``83d8ebf``
     - functional ECO with new logic repaired before routing; round 1 stopped (GRT-0703)
     - −5.17
     - −246
     - −0.07
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_e`` (:doc:`release_1_3`)
     - ``b92a5a7``, RTL ``62ddd30``, rounds ``2065c96``
     - functional ECO −3.33 ns; round 1 −1.41 ns; round 2 stopped (GRT-0703)
     - −1.41 (round 1)
     - n/a
     - −0.24
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_f``, ``release_1_3_f1`` (:doc:`release_1_3`)
     - ``97042b6``, RTL ``e4257ca``, stage end ``9340b9c``, rounds ``b60335d``
     - functional ECO −2.15 ns; round 1, final stage on it in a copy (``_f1``); round 2 stopped when these results were written
     - −0.27 (round 1, extracted)
     - −0.40
     - −0.01
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_g``, ``release_1_3_g_probe`` (:doc:`release_1_3`)
     - ``8425125``
     - functional ECO with the corrected matcher; ``signoff run --only equiv,timing`` on it: no loop, 12 registers undecided; round 1 stopped on 6 route violations
     - −2.3301
     - −154
     - −0.91506 (removal), −0.79856 (hold)
     - none
     - 0 violations
     - n/a
   * - ``ci_b60335d``, ``ci_701febb`` (:doc:`release_1_3`)
     - ``b60335d``, ``701febb``
     - ``.ci/run`` in a clean clone with an empty home folder: passed, 927 s and 903 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_f1_signoff`` (:doc:`release_1_3`)
     - ``b60335d``
     - ``signoff run --only frozen,equiv,timing`` on ``_f1``: equiv, slack and frozen failed
     - −0.27079
     - −0.4034
     - −0.006541
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_g_probe2`` (:doc:`release_1_3`)
     - ``9a5c2e0``
     - ``signoff run --only equiv`` of the probe configuration: the new spliced netlist (sample loader kept from release 1.2) against ``_g``'s functional stage: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_h``, ``_h_probe``, ``_h_signoff`` (:doc:`release_1_3`)
     - ``9a5c2e0``
     - functional ECO and two rounds; ``equiv`` and ``[frozen]`` pass on the functional stage and on the final database (except from the change list); slack, clocks and electrical fail
     - −0.67589
     - −15.75
     - −0.029997
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_i`` (:doc:`release_1_3`)
     - ``c576bd8``
     - round 1 on ``_h``'s functional stage, 219 chained buffers removed; stopped on 14 route violations
     - n/a
     - n/a
     - n/a
     - none
     - 14 violations
     - n/a
   * - ``release_1_3_j``, ``_j_signoff`` (:doc:`release_1_3`)
     - ``93a5dec``
     - three rounds on ``_h``'s functional stage; ``signoff run --only frozen,equiv,timing,power``: frozen, equiv, electrical, hold and power pass; setup and clock slew fail; ``_j_signoff2``: placement, macros, grid, routing, antenna, ir, structure, crossings, size pass; ``_j_power``: idle 8.1%, partial 41.9%, full load 34.867 mW (+1.07%)
     - −0.37737
     - −4.22
     - +0.051772
     - none
     - 0 violations
     - n/a
   * - ``ci_9a5c2e0`` (:doc:`release_1_3`)
     - ``9a5c2e0``
     - ``.ci/run`` in a clean clone with an empty home folder: passed, 895 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ci_f02da13`` (:doc:`release_1_3`)
     - ``f02da13``
     - ``.ci/run`` in a clean clone with an empty home folder: passed, 784 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_l`` (:doc:`release_1_3`)
     - ``f02da13``
     - round 1 on ``_h``'s functional stage with sibling-only new leaves and sizing: +0.040 ns on estimates; 32 route violations left after two routes of the nets around them and padding 20 cells; its third try stopped on a fault of ``flow/spread_violations.tcl`` (STA-0127 on a bracketed name)
     - n/a
     - n/a
     - n/a
     - none
     - 32 violations
     - n/a
   * - ``release_1_3_m`` (:doc:`release_1_3`)
     - ``c263df7``, ``bc83799``
     - round 1 on ``_h``'s functional stage without sizing up: −0.630 ns on its estimates after repair; 4 route violations left (a VSS short of ``eco2_net_1028`` under a supply stripe); stopped, not run further
     - n/a
     - n/a
     - n/a
     - none
     - 4 violations
     - n/a
   * - ``release_1_3_n``, tries 1 to 4 (:doc:`release_1_3`)
     - ``c263df7`` to ``77dbd22``
     - round 1 on ``_h``'s functional stage with sizing up: +0.040 ns on its estimates after repair; one VSS short of ``eco2_net_1028`` left in every try (stripe padding, moves to the stripe's edge, then of driver and load out of the stripe)
     - n/a
     - n/a
     - n/a
     - none
     - 1 violation
     - n/a
   * - ``release_1_3_n``, try 5 (:doc:`release_1_3`)
     - ``b29bf73``
     - round 1 on ``_h``'s functional stage with sizing up; the short that the router's state kept ended the attempts, and the route in a process of its own left 0 violations and saved the round; flow extraction −0.73 ns setup, −0.00 ns hold at round 2's start; round 2 started and stopped before its end
     - −0.73 (flow extraction)
     - n/a
     - −0.00
     - none
     - 0 violations
     - n/a
   * - ``release_1_3_n_fresh`` (:doc:`release_1_3`)
     - ``77dbd22``
     - detailed route (3 iterations at most) of try 4's round-1 check database in a new OpenROAD process: no violation from the first iteration on; ``flow/route_fresh.tcl`` (``b29bf73``) by hand on the same database: 0 violations, 0 antennas, ``check_routed`` PASS
     - n/a
     - n/a
     - n/a
     - none
     - 0 violations
     - n/a
   * - ``ci_db38595`` (:doc:`release_1_3`)
     - ``db38595``
     - ``.ci/run`` in a clean clone with an empty home folder, beside a round at 8 threads: passed, 1,068 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ci_b29bf73`` (:doc:`release_1_3`)
     - ``b29bf73``
     - ``.ci/run`` in a clean clone with an empty home folder, beside a round at 8 threads: passed, 1,147 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_3_mutants_seed2``, ``_seed3`` (:doc:`release_1_3`)
     - ``07550b6`` (bench content)
     - the ``--seed 2`` and ``--seed 3`` draws of mutants on release 1.3's bench: 24 and 27 of 30 caught (85% bar: ``--seed 2`` misses)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_requirement_8_probe`` (:doc:`release_1_2`)
     - ``53e64d4``
     - release 1.3's bench on release 1.2's RTL: ``detect`` fails at R57's clear presented in D + 1 (no request within 6 cycles); no cycle count
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_unmended`` (:doc:`release_1_2_1`)
     - ``543447e`` (content)
     - release 1.2's RTL with release 1.2.1's bench: ``detect`` and ``extremes`` fail on the field monitor (replica satellite in T0 + 2, replay epoch in R), the check seen to fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_function`` (:doc:`release_1_2_1`)
     - ``543447e`` (content)
     - ``make eco3-function``: bench 16 of 16, mutants 27 of 30 and 17 of 20, coverage 99.044% and 97.115%, hand-off 5 and 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ci_543447e`` (:doc:`release_1_2_1`)
     - ``543447e``
     - ``.ci/run`` in a clean clone with an empty home folder, beside release 1.1's ECO rounds at 8 threads: passed, 1,092 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_a`` (:doc:`release_1_2_1`)
     - ``6f363bf``
     - release 1.1 and 1.2 rebuilt in an empty folder (views byte-equal to the committed ones), then release 1.2.1's ECO to GDS and views: 37 cells added, 2 removed
     - +0.15 (flow)
     - 0
     - +0.05 (flow)
     - n/a
     - 0 route violations
     - n/a
   * - ``release_1_2_1_signoff`` (:doc:`release_1_2_1`)
     - ``f42f2ff``
     - ``make signoff --release``: ``adwa_acq`` PASS 31, ``adwa_acq_eco`` PASS 32, ``adwa_acq_eco3`` FAIL (``equiv`` 5 undecided, ``record``), 30 passed
     - +0.150556
     - 0
     - +0.053373
     - n/a
     - 0 (drc pass)
     - 1,332,200 (cells)
   * - ``release_1_2_1_record`` (:doc:`release_1_2_1`)
     - ``f42f2ff``
     - ``signoff run --only ... --record`` of ``adwa_acq_eco3``, its row in ``runs/signoff.csv``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ci_587c34c`` (:doc:`release_1_2_1`)
     - ``587c34c``
     - ``.ci/run`` in a clean clone with an empty home folder, nothing beside it: passed, 747 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_bench_first`` (:doc:`release_1_2_1`)
     - ``15601a8``
     - the mend under release 1.2's bench: 16 of 16, figures as release 1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_recheck`` (:doc:`release_1_2_1`)
     - ``804b17e``, ``6f363bf``
     - ``signoff run --release`` of the rebuilt ``adwa_acq`` (30 passed) and ``adwa_acq_eco`` (31 passed), lock not applicable; +0.13464 and +0.1667 ns setup
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_equiv_probe`` (:doc:`release_1_2_1`)
     - ``474ebb1`` (graft script)
     - ``signoff run --only equiv`` of ``adwa_acq_eco3`` on ``release_1_2_1_a``'s database with the grafted netlist: 6 of 7, the failure being the stale pending row, 28 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_b`` (:doc:`release_1_2_1`)
     - ``474ebb1``
     - release 1.2.1's ECO again from the grafted netlist in ``release_1_2_1_a``'s folder: same patch, views and picture byte-equal, 37 cells added, 2 removed
     - +0.15 (flow)
     - 0
     - +0.05 (flow)
     - n/a
     - 0 route violations
     - n/a
   * - ``release_1_2_1_signoff_b`` (:doc:`release_1_2_1`)
     - ``474ebb1``
     - ``signoff run --release -j 6`` of ``adwa_acq_eco3`` with release 1.2.1's project checks: SIGNOFF PASS, 32 passed, 1,407 s
     - +0.150556
     - 0
     - +0.053373
     - n/a
     - 0 (drc pass)
     - 1,332,191 (cells)
   * - ``release_1_2_1_record_b`` (:doc:`release_1_2_1`)
     - ``474ebb1``
     - ``signoff run --only ... --record`` of ``adwa_acq_eco3``: 10 groups passed, ``synth_cells`` 59,511 in its row
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ci_963c95c`` (:doc:`release_1_2_1`)
     - ``963c95c``
     - ``.ci/run`` in a clean clone with an empty home folder, beside ``release_1_2_1_empty``: passed, 716 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_2_1_empty`` (:doc:`release_1_2_1`)
     - ``474ebb1``
     - one ``make signoff --release -j 8`` from an empty folder: releases 1.1, 1.2 and 1.2.1 built, every committed view byte-equal, ``adwa_acq`` PASS 31, ``adwa_acq_eco`` PASS 32, ``adwa_acq_eco3`` PASS 32, every project check passed
     - +0.150556 (1.2.1)
     - 0
     - +0.053373 (1.2.1)
     - n/a
     - 0 (drc pass)
     - 1,332,191 (cells, 1.2.1)
   * - ``ci_16efcd5`` (:doc:`release_1_2_1`)
     - ``16efcd5``
     - ``.ci/run`` in a clean clone with an empty home folder, nothing beside it: passed, 700 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ci_2bb0bbd`` (:doc:`release_1_2_1`)
     - ``2bb0bbd``
     - ``.ci/run`` in a clean clone with an empty home folder, nothing beside it: passed, 702 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
