Release 1.3
===========

Release 1.3 makes requirement 8 hold for every detection (specification,
Release 1.3). While aborted replay requests drain behind a stalled capture
memory, the pick leaves out slots whose satellite has a bin waiting for its
scan, a clearing or renaming register write leaves its slot out from the
cycle in which it is presented, and a slot end after the engaged state has
ended no longer holds the take. It is a second ECO: ``eco/rtl_1_3.patch`` and
``eco/tb_1_3.patch`` are applied after release 1.2's pair to copies in
``build/eco2/src``, and release 1.2's ECO stages (``flow/eco.mk``, with the
start database, patches, folder and name prefix as variables) edit release
1.2's ``final.odb`` in ``build/eco2/flow``. This record holds the three
attempts at the patch's size, the build of run ``release_1_3_a``, its
sign-off and its figures against release 1.2.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``acq_scheduler``
     - ``bin_waiting`` per slot, kept from the peak scan's three matches and
       the decisions; the candidates leave out marked slots while
       ``draining`` is high and slots that a write clears or renames in
       A + 1 and A + 2; ``drain_pipe`` and ``take_drain`` carry the drain
       state to the take, which waits for a marked slot picked during a
       drain; ``settle`` loaded by a slot end only while ``engaged``; the
       gate enable and ``activity`` take every decision; the eligibility and
       the take's slot check before and after the new terms kept as nets;
       from ``83d8ebf`` the take-side check is a register (``take_waiting``)
       loaded from the next values, and from ``e4257ca`` the applied write's
       clear and rename decodes are registers (``clear_applied``,
       ``rename_applied``) that the marks read instead of the slot table's
       write-decode nets
   * - ``peak_scan``
     - matches the engaged satellite, a written satellite and its own
       decision's satellite against the valid queue entries
   * - ``sample_loader``
     - ``draining`` as a port
   * - ``acq_sequencer``
     - the hand-off counters also start on a detection in the cycle in which
       the slot's last bin completes
   * - ``acq_engine``, ``adwa_acq``
     - the new ports
   * - ``register_file``
     - ID 0xADA0_0103

The size of the ECO
-------------------

The first patch changed the pick's eligibility directly. The matcher
(``scripts/eco_cones.py match``) then found the first stage of the pick tree
changed at every entry and rebuilt it, because it patches only at register
inputs: 1,515 new cells after the first of its builds (run
``release_1_3_match_plain``, stopped there). The patch now keeps the
eligibility before and after its terms as nets, and ``match --substitute``
proves which database nets carry the old one, or its complement (58 nets:
the eligibility of each slot, its complement, and the take's slot check),
keys them as the new one and moves their 280 loads to the new gates, so the
tree behind them stays. With exact waiting-bin marks that gave 613 new cells
and 21 registers (``release_1_3_match_compares``), most of them the 32
satellite compares of the marks, which have no counterpart in the database.
Marks kept without compares gave 222 (``release_1_3_match_marks``), but the
bench showed them wrong in function (specification, Waiting bins), so the
exact marks were kept.

Run ``release_1_3_marks_bench`` was ``signoff run --only
lock,design,bench`` of the testbench then written, on the RTL patch of
``867d962`` (marks without compares), in a separate clone: 13 of 16 items
passed, and ``detect``, ``backpressure`` and ``registers`` failed. In
``registers`` a slot cleared in its setup with no slot to take left
``stop_pending`` set, so every mark stayed set and a slot enabled later was
never taken (watchdog). In ``detect`` the only ready slot stayed out of the
pick while two requests drained, so the cleared-enable hand-off missed T0 + 5,
and ``backpressure`` hit its watchdog at 40 ms. The same bench passed 16 of
16 on the exact marks (``e7f90ad``'s patch), which ``release_1_3_function``
repeats. These matcher runs read release 1.2's database
connectivity and the patched synthesis only, outside the flow.

Bench
-----

Run ``release_1_3_function`` is ``signoff run signoff/adwa_acq_eco2.toml
--only lock,design,bench,mutants,coverage -j 4`` on the patched sources of
``07550b6``, in a clean clone (754 s of mutants, 12 min 34 s in all). The
testbench patch checks, besides release 1.2's cases, R55's and R39's cases,
detections in T0 to T0 + 4 of a cleared enable, writes to the settled slot
in D to D + 2, slot ends in A + 2 to T0 + 1, a detection in the cycle in
which the active slot's last bin completes, and the abort of a second
millisecond's sum. The scheduler model of the bench demands release 1.2's
pick exactly when nothing drains, and accepts waiting satellites left out
while requests drain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Limit
   * - ``handoff_cycles`` (detections only, nothing left out)
     - 6 (a clear of the settled slot presented in D + 1)
     - 6
   * - ``abort_handoff_cycles``
     - 5
     - 6
   * - ``transform_cycles``, ``bin_cycles``, ``slot_setup_cycles``
     - 11,404, 23,330, 11,913
     - 11,600, 26,000, 12,400
   * - Mutants, default draw
     - 27 of 30 (90%), control 17 of 20 (85%)
     - 85%, 70%
   * - Coverage
     - 99.06% of lines, 97.15% of branches
     - 90%

None of the default draw's six survivors lies in release 1.3's new logic,
and none of its mutants was drawn there either, so the draw says nothing
about that logic; coverage reaches all of it. Draws with ``--seed 2`` and
``--seed 3`` of an earlier bench (``73d5b5a``) caught 23 and 26 of 30, and
their survivors included the per-slot compare with the decision's satellite,
which clears the marks. The ``registers`` run now makes fifteen ready copies
of one satellite and checks that its detection retires each of them, which
kills those mutants: the same draws on the bench of ``07550b6`` (runs
``release_1_3_mutants_seed2`` and ``_seed3``) caught 24 (under the 85% bar)
and 27. Two survivors of ``--seed 2`` are left: the
scheduler's ``stop_pending`` never reset (every use of ``stop_request`` in the
sequencer needs ``active``, and the first take after a reset clears it) and
the peak scan's drop term on the queue's second entry (which holds no bin in
a decision cycle while both stores are busy). Both arguments come from
reading the RTL, not from a proof.

The RTL patch changed three times for timing after that run (the builds
below), each change meant to leave every cycle unchanged: ``83d8ebf`` holds
the take-side check in a register loaded from the next values, ``62ddd30``
selects the loaded slot's terms before the scan's matches join and registers
the applied write's leave decode, and ``e4257ca`` gives the marks registered
clear and rename decodes and the plain satellite compare. Each was run with
the same command in a clone whose ``eco/rtl_1_3.patch`` held that commit's
patch, on the testbench of ``07550b6``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL patch
     - Bench
     - Figures
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - ``release_1_3_function_d``
     - ``83d8ebf``
     - 16 of 16
     - equal to ``release_1_3_function``
     - 27 of 30, 17 of 20
     - 99.07%, 97.16%
   * - ``release_1_3_function_e``
     - ``62ddd30``
     - 16 of 16
     - equal
     - 27 of 30, 17 of 20
     - 99.08%, 97.19%
   * - ``release_1_3_function_f``
     - ``e4257ca``
     - 16 of 16
     - equal
     - 27 of 30, 17 of 20
     - 99.08%, 97.19%

The equality of each change with the logic it replaces is argued in the
specification from the RTL, not proven by a tool; the bench's figures match
to the cycle. In the last three draws one survivor lies in release 1.3's
logic: ``engaged_satellite`` never reset. After a reset no bin is queued and
no slot is engaged until the first take, which loads it, so the mutant is
argued unobservable; that too is a reading, not a proof.

CI (``.ci/run`` in a clean clone of ``c47d3bc`` with an empty home folder)
passed in 906 s, the three benches side by side, and in 855 s at ``7dfd5f0``. With the RTL of ``e4257ca`` and the later flow it passed in
927 s at ``b60335d`` and in 903 s at ``701febb`` (runs ``ci_b60335d`` and
``ci_701febb``, same command).

The ECO builds
--------------

Each build ran in the build folder of run ``release_1_2_clean`` (release
1.2's final database and spliced netlist), the earlier releases' stages held
by ``make -o``, at eight threads.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - New cells placed
     - After the functional stage
     - Repair
   * - ``release_1_3_a``
     - ``e7f90ad``
     - at the mean of the cells placed before each one, 1x drive
     - 634 cells (21 registers), 398 tap buffers, 115 cells removed;
       setup −12.72 ns, TNS −2,008 ns, hold −0.24 ns
     - round 1 stopped in the timer (signal 6 in ``repair_design``), after
       the clock-gate step had put 140 stages in front of gates and the
       weak-driver step 246 buffers; with ``repair_design`` first
       (``ECO_DESIGN_FIRST``) −11.83 ns, and ``repair_timing`` −13.64 to
       −11.60 ns with 349 buffers and 273 hold buffers; stopped
   * - ``release_1_3_b``
     - ``d88964e``
     - the same, then 30 passes towards all neighbours (``ECO_RELAX``)
     - 634 cells, 414 tap buffers, 115 removed; setup −8.20 ns, TNS
       −1,871 ns, hold −0.10 ns
     - stopped before the rounds
   * - ``release_1_3_c``
     - ``84b7f44``
     - the same, then the global placer with the start cells fixed
       (``ECO_PLACE=global``), 343 new logic cells at 2x drive
     - 634 cells, 414 tap buffers, 115 removed; setup −7.54 ns, TNS
       −1,552 ns, hold −0.10 ns
     - round 1: ``repair_design`` first left −7.54 ns, ``repair_timing``
       started at −7.01 ns (345 endpoints); stopped
   * - ``release_1_3_d``
     - ``e2b160f``, RTL ``83d8ebf``
     - as ``_c``, then repaired and buffered on placement parasitics with
       the start cells' masters given back (``ECO_SIZE_NEW``): −6.23 to
       −2.22 ns there, −3.59 ns after 179 start cells got their masters back
     - 1,459 cells added, 119 removed; setup −5.17 ns, TNS −246 ns, hold
       −0.07 ns
     - round 1, sizing free: stopped in the global router (GRT-0703) at
       ``repair_timing``'s first move, −5.86 ns
   * - ``release_1_3_e``
     - ``b92a5a7``, RTL ``62ddd30``; rounds ``60d90ce`` and ``2065c96``
     - as ``_d``, the buffers beside start drivers placed after the global
       placer: −3.75 ns before repair, −1.06 ns after it, −2.51 ns after
       118 masters given back
     - 1,542 added, 130 removed; setup −3.33 ns, TNS −176 ns, hold
       −0.36 ns
     - round 1 stopped in legalization (DPL-0033, a locked buf_4 made a
       buf_8); again with the widened cells given back: −1.41 ns, hold
       −0.24 ns; round 2 stopped in the global router (GRT-0703)
   * - ``release_1_3_f``
     - ``97042b6``, RTL ``e4257ca``; stage end ``9340b9c``, rounds
       ``b60335d``
     - as ``_e``, repaired with 20% slew and capacitance margins and 0.5 ns
       of setup margin, 212 chained repair buffers among the new cells
       taken out: −2.70 ns before repair, −0.54 ns after it, −0.96 ns after
       279 masters given back
     - 1,717 added, 212 removed; setup −2.15 ns, TNS −146 ns, hold
       −0.85 ns; one new net left open by the route (its end run again
       from the stage's check database, see below)
     - round 1: 51 new registers moved off one overloaded clock leaf,
       −0.27 ns setup (TNS −0.40 ns, two endpoints), −0.01 ns hold;
       round 2 running when these results were written

The worst path of ``release_1_3_b`` runs from the peak scan's
``decision_satellite[7]`` through its compare with a queue entry, the
``decided_queued`` term and the clear of ``bin_waiting[4]``: twelve cells,
five of them new 1x cells driving 0.12 to 0.25 pF with slews of 1.1 to
3.2 ns, 14.5 ns of data path against 6.3 ns of room. The next endpoints are
the take's (``slot_state``, the sequencer's request registers and clock-gate
enables, about −8 ns), through the new take-side check. The repair rounds
hold sizing to the same area, because upsizing a locked start cell overlaps
its neighbour (release 1.2's record), so they could only buffer these
paths.

Lines of the functional stage of ``release_1_3_c`` (make log):

.. code-block:: text

   eco_cones: 77379 database cells, 59629 patched cells
   eco_cones: 67234 structural keys
   eco_cones: 58 database nets keyed as their patched replacements, 280 loads to move
   eco_cones: 23416 patched sinks, 23376 database sinks, 606 database clock gates paired with 280 patched gates
   eco_cones: sinks: 22278 structurally equal, 1690 alike in simulation, 12 changed
   eco_cones: ABC proved 1651 of 1690 alike sinks equal, 51 counterexamples added to the patterns
   eco_cones: build 1: 435 new cells, 21 new registers, 339 nets reused, 42 sinks patched from their old net, 110 of 140 simulation matches proved
   eco_cones: build 2: 611 new cells, 21 new registers, 434 nets reused, 42 sinks patched from their old net, 144 of 145 simulation matches proved
   eco_cones: build 10: 613 new cells, 21 new registers, 434 nets reused, 43 sinks patched from their old net, 146 of 146 simulation matches proved

The global placer reported every cell as placed and skipped its incremental
mode (GPL-0156), so the third build moved the new cells little beyond the
second; its gain came mostly from the stronger cells.

What the builds ``_d`` to ``_f`` showed
---------------------------------------

Each build read the worst paths of the one before (``report_checks`` on its
functional stage with the stage's own extraction) and changed what they
named:

- ``_c``'s take-side endpoints read −7.5 ns through the 16-way multiplexer of
  the marks on the take path. The check became a register (``83d8ebf``).
- ``_d``'s new cells sat on 1x and 2x drives over 0.13 to 0.23 pF. Repair on
  placement parasitics before routing (``ECO_SIZE_NEW``) took the stage from
  −6.23 to −2.22 ns there; giving the start cells their masters back cost
  1.4 ns, routing another 1.6 ns. Its worst paths then started at the slot
  table's write decode (``access_write`` through start ``nand2_1`` and
  ``buf_2`` drivers of 0.19 to 0.42 pF, 5 ns into the cycle), which the new
  logic read, and the buffers beside start drivers had been placed before
  the global placer moved the new loads away. ``62ddd30`` and ``b92a5a7``
  answered both.
- ``_e``'s routed stage still read the write decode through the matcher's
  reuse of the start's ``write_hit`` nets (−3.33 ns), and pre-route
  ``repair_timing`` had strung about fifty single-load buffers ahead of the
  slot read data. ``e4257ca`` registers the rename and clear decodes, and
  ``97042b6`` takes out the chains.
- ``_f``'s stage read −2.15 ns with every one of the 53 new registers on
  one buf_4 clock leaf (59 sinks over 1.3 mm, 1.39 ns of clock slew at the
  launching ``clear_applied`` registers): the leaf choice measured the
  distance to a leaf's nearest sink, and a register moved there earlier
  counted. The rounds now move new registers to leaves of their gate with
  room (``ad51b39``); round 1 then read −0.27 ns.

Three steps stopped on tool faults, each answered in the flow: the global
router at ``repair_timing``'s first move in rounds of ``_d`` and ``_e``
(GRT-0703; the rounds now skip buffer removal, ``b60335d``), legalization on a
locked start cell made wider (DPL-0033; such cells get their masters back
where they overlap, ``2065c96`` and ``ad51b39``), and one new net of
``_f`` left without a global-route guide and so unrouted, all five pins
within 25 um (``4adffec``, ``9340b9c``: open nets are marked again and, if
still unguided, given guides over their pins). ``_f``'s stage end was run
again from its saved check database with a scratch copy of the stage's last
part, and round 1 of ``_f`` was copied to a second folder for the final
stage while round 2 went on (run ``release_1_3_f1``). A change to
``flow/eco.tcl`` while round 1 of ``_f`` ran made that round end with a Tcl
error after it had written its database.

Sign-off of ``release_1_3_f1``
------------------------------

``signoff run signoff/adwa_acq_eco2.toml --only frozen,equiv,timing -j 6``
on the final stage of ``_f``'s round 1 (run ``release_1_3_f1_signoff``,
flow ``b60335d``, ``[frozen]`` except list still empty):

.. code-block:: text

   FAIL  equiv        5 of 7 items passed, 102 s
           fail registers: 112 of 10548 registers' next states differ from the synthesised netlist: u_scheduler.stage1[0], ...
           fail loops: only in the final netlist: the loop through eco2_net_1039, ... and 72 more
   PASS  parasitics   3 of 3 items passed, 105 s
   PASS  electrical   19 of 19 items passed, 106 s
   FAIL  slack        36 of 39 items passed, 109 s
           fail setup/func/slow_1p08V_125C: -0.27079 ns (at least 0), u_scheduler/slot_state[34]$_DFFE_PN0P_/Q to u_engine/samples/gate.latch_gate/GATE; 2 of 22260 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.006541 ns (at least 0), u_engine/sequencer/frequency_next[10]$_DFF_P_/Q to u_engine/sequencer/load_frequency[10]$_DFFE_PN0P_/D; 1 of 22205 endpoints miss
           fail hold/scan/fast_1p32V_m40C: -0.006558 ns (at least 0), the same path
   PASS  corners      12 of 12 items passed, 110 s
   FAIL  frozen       4 of 6 items passed, 111 s
           fail placement: 212 changes: eco_cell_25 (removed), ...
           fail clock_tree: 90 changes: clktier3_1750 (was sg13g2_buf_4 ..., is sg13g2_buf_8 ...), eco2_repair1_gate_skew_1 (added), ...

``equiv`` shows the ECO's netlist wrong: the substitution keyed the
eligibility nets and their complements as the new eligibility, and the
matcher also let new logic read the complement nets as the old eligibility's
complement. Each complement is driven by an inverter on the eligibility net,
whose input moves to the new eligibility, so the new logic read its own
output: combinational loops at every slot's eligibility and wrong next
states at the pick's first stage. Every build since ``release_1_3_a`` used
the substitution, and none was judged by ``equiv`` before; ``check_setup
-loops`` on the functional stages of ``_e`` and ``_f`` counts 5 and 11 loops.
``eco_cones.py`` now keeps a substituted net's old function for new logic
only when no other substituted net feeds its driver, and checks every patch
that it writes for combinational loops (``eco_cones.py loops`` checks a
written one: on ``_f``'s patch it fails, showing five loops). The slack
above comes from a netlist with loops, which timing cuts, so it is no
measure of the corrected ECO. ``frozen`` wants the removed cells and the
clock tree's changes (new leaf sinks, gate-skew stages, resized clock
drivers) listed under ``except``; that list waits for a corrected build.

Build ``release_1_3_g`` with the corrected matcher
--------------------------------------------------

``make eco2-gds`` in a clean clone of ``8425125`` (a build folder holding
release 1.2's final database): the matcher wrote 819 new cells, 54
registers and no loop, and the functional stage ended with 1,758 cells
added, 58 removed, no route violation, antenna or open pin; the flow's
extraction read −2.33 ns setup and −0.92 ns hold. A probe configuration
(the level's own, with ``files.odb`` at the functional stage's database,
not committed) was run with ``--only equiv,timing -j 4`` (run
``release_1_3_g_probe``):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 161 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clktier3_1750/X 58 (at most 8)
   PASS  parasitics   3 of 3 items passed, 162 s
   FAIL  slack        29 of 39 items passed, 164 s
           fail setup/func/slow_1p08V_125C: -2.3301 ns (at least 0), u_scheduler/bin_waiting[7]$_DFFE_PN0P_/Q to u_scheduler/stage1[80]$_DFF_PN0_/D; 189 of 22260 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.79856 ns (at least 0), u_engine/samples/discard[1]$_DFFE_PN0P_/Q to u_scheduler/drain_pipe[0]$_DFF_PN0_/D; 24 of 22205 endpoints miss
   PASS  corners      12 of 12 items passed, 164 s
   PASS  constrained  19 of 19 items passed, 285 s
   FAIL  clocks       14 of 16 items passed, 286 s
           fail slew/func/typ_1p20V_25C: 933.03 ps (at most 150), u_scheduler/drain_pipe[0]$_DFF_PN0_/CLK; 58 of 10540 pins over
   PASS  exceptions   3 of 3 items passed, 286 s
   PASS  sdc          21 of 21 items passed, 286 s
   ERROR equiv        5 of 6 items passed, 295 s
           error registers: 12 of 10548 registers' next states are undecided: u_engine.samples.wiped_i[0][33], ... and 7 more

``equiv`` finds no loop and no register that differs. Twelve of the sample
loader's wipe-off registers stay undecided, which ``equiv`` counts as an
error: release 1.2 met the same twelve with a full patched synthesis and
answered it by keeping the start's synthesis of every unchanged module
(runs/release_1_2.rst), but release 1.3 changes the sample loader (its
``draining`` flag becomes a port), so that module's synthesis is new. The
fan-out, clock-slew, hold and removal misses are the functional stage's
single overloaded clock leaf (58 new registers), which the rounds spread
(``ad51b39``). Round 1 then moved 51 new registers to 52 leaves and gave 3 of
4 widened start cells their masters back, and stopped on its route check:
the detailed route left 6 violations after 12 iterations (shorts of
``eco2_net_1028`` and ``net16711`` with VSS, a short and a spacing between
two sequencer nets). Its check database is kept in the build folder.

Two corrections after ``release_1_3_g``
---------------------------------------

Both are in ``9a5c2e0``.

- The sample loader keeps release 1.2's synthesis. ``eco_cones.py splice
  --graft-outputs`` (``ECO_GRAFT_OUTPUTS = 1``, release 1.3 only) keeps the
  start's synthesis of a changed module whose patch only adds outputs, and
  copies the new outputs' cones from the patched synthesis into it under
  new names; a cone must end at registers that drive the same nets in the
  start, or at input ports. For the sample loader that is ``draining``:
  3 cells (buffer, NOR, inverter) from ``discard``. The other six changed
  modules keep their patched synthesis. Run ``release_1_3_g_probe2`` was
  ``signoff run --only equiv -j 4`` with the probe configuration's
  ``files.synth`` at the new spliced netlist and ``files.odb`` at
  ``release_1_3_g``'s functional stage, whose sample loader is release
  1.2's: ``PASS equiv 6 of 6 items passed, 27 s``. The module's own
  equality with its RTL rests on ``equiv`` and ``rtl`` of the whole
  sign-off; the splice proves nothing by itself.
- Nets around a route violation are routed again
  (``flow/route_violations.tcl``, in the functional stage and each round):
  while the detailed route leaves violations, twice at most, every net that
  a violation names, and every signal net with a pin on a cell within 3 um
  of one, loses its wires and is marked for the incremental global route,
  and both routes run again. Tried on round 1's check database of
  ``release_1_3_g`` outside make (46 nets taken up): the detailed route went
  from 394 violations in its first iteration to none in its eighth.

Build ``release_1_3_h``
-----------------------

``make eco2-gds`` in a clean clone of ``9a5c2e0`` (the build folder of
``release_1_3_g``, whose release 1.1 and 1.2 databases it keeps). The
matcher wrote 811 new cells and 53 registers (the sample loader's registers
now match structurally), with no loop. The functional stage added 1,695
cells and removed 48; its detailed route needed no second pass, and its
antenna rounds ended clean. The flow's extraction read −2.03 ns setup and
−0.95 ns hold after it, and −0.95 ns and −0.00 ns after round 1.

Run ``release_1_3_h_probe`` was ``signoff run --only equiv,frozen -j 4`` of
the probe configuration on the functional stage: ``equiv`` passed (10,548
registers), and ``[frozen]`` listed 48 removed cells and 53 clock-tree
changes (the new registers), the same as ``make eco2-changes`` (below).
Run ``release_1_3_h_signoff`` was ``signoff run signoff/adwa_acq_eco2.toml
--only frozen,equiv,timing -j 4`` on the final database, with ``[frozen]``
except filled from the change list (154 names, not committed at that
build):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  frozen       7 of 7 items passed, 102 s
           note: placement: frozen.except allows 48 changes
           note: clock_tree: frozen.except allows 106 changes
   PASS  parasitics   3 of 3 items passed, 156 s
   FAIL  electrical   17 of 19 items passed, 157 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst u_engine/spectral/quantized_first[13]$_DFFE_PP_/D 2.569 ns (at most 2.507)
   FAIL  slack        36 of 39 items passed, 158 s
           fail setup/func/slow_1p08V_125C: -0.67589 ns (at least 0), u_register_port.u_bridge/access_address[2]$_DFFE_PP_/Q to u_scheduler/slot_rdata[26]$_DFFE_PN0P_/D; 53 of 22260 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.029997 ns (at least 0), u_scheduler/clear_applied[1]$_DFF_PN0_/Q to u_scheduler/bin_waiting[1]$_DFFE_PN0P_/SCD; 1 of 22205 endpoints miss
   PASS  corners      12 of 12 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 280 s
   PASS  constrained  19 of 19 items passed, 280 s
   FAIL  clocks       14 of 16 items passed, 280 s
           fail slew/func/typ_1p20V_25C: 351.61 ps (at most 150), u_scheduler/drain_pipe[0]$_DFF_PN0_/CLK; 110 of 10540 pins over
   PASS  sdc          21 of 21 items passed, 281 s

``equiv`` and ``[frozen]`` pass for the first time on a release 1.3
database. What the three failures showed, read from the database and its
parasitics:

- Setup: round 1's timing repair strung up to 37 ``rebuffer`` cells in a
  row on a start net into the scheduler's slot read data, each new one
  between the driver and the one before (219 chained new buffers in all);
  the worst path after round 1 (−0.947 ns, flow extraction) spent 4.5 ns in
  one chain. Taking them out of round 1's database and routing their nets
  again gave −0.37 ns on global routes (a trial outside make). The rounds'
  ``remove_buffers`` inside the incremental route had stopped in the global
  router (GRT-0703), so the chains now go after it (``c576bd8``).
- Clock slew: the rounds spread the new registers over leaves with room,
  but every leaf near them was full, so they hung up to 1 mm from their leaf
  drivers: the drain pipe's first stage, which the placer put beside the
  sample loader, 1,040 um from its leaf driver.
- Slew: the start net ``u_engine/spectral/_00185_`` (a ``nand2_1`` driving
  two registers 450 um away) grew from 0.190 pF in release 1.2 to 0.198,
  0.214 and 0.240 pF over the functional stage and the two rounds, as the
  detailed route moved it around new wires; round 2's own route left it
  over the limit with no round after it to buffer it.
- Hold: one scan-data path between two new registers, 0.03 ns short at the
  fast corner; the flow's repair, with 0.05 ns of margin, read it met.

The change list
---------------

``make eco2-changes`` (``scripts/eco_changes.py``, ``733c910``) writes the
ECO's changes against release 1.2's final database to
``build/eco2/flow/reports/changes.tsv``: start cells removed or moved, and
the clock tree's changes (clocked cells added, start cells whose clock comes
from another driver, clock drivers of another master). ``[frozen]`` except
in ``signoff/adwa_acq_eco2.toml`` is written from it. On
``release_1_3_h``'s functional stage it listed the same 48 removed cells and
53 clock-tree changes that ``[frozen]`` printed in ``release_1_3_h_probe``;
on its final database, 48 and 106, which ``release_1_3_h_signoff`` took as
the except list and passed. It is the flow's own record of what the ECO
did, not a check: ``[frozen]`` judges it.

Builds ``release_1_3_i`` and ``_j``
-----------------------------------

``release_1_3_i`` (``c576bd8``, chains taken out after the incremental
route) ran round 1 on ``release_1_3_h``'s functional stage (a copy of its
build folder): 219 chained buffers removed and their 30 nets routed again,
and then the detailed route kept 14 Metal2 shorts and a spacing between two
start nets at one spot (``bin_count[26]`` and a register-file net) through
its 12 iterations and two routes of the 31 nets within 3 um, so the round
stopped. On its check database, padding the 4 ECO cells within 3 um of the
violations by 2 sites, legalizing them again and routing the 15 nets on
them with the others left no violation after 5 iterations (a trial outside
make); the rounds now do that from their second route of violations left
(``7638748``).

``release_1_3_j`` (``93a5dec``: the chains, the clock leaves within reach,
a third round) ran its rounds on the same functional stage (a copy of the
folder, make deciding the rest). Round 1 kept 2 new registers on their
leaf, moved 43 to leaves with room within 150 um, and made 2 sibling leaf
buffers, 4 other leaf buffers and 3 copies of the scheduler's clock gate
(for the drain pipe's first two stages, 1,449 and 1,189 um from their
leaf drivers, and one waiting-bin mark); 182 chained buffers were removed.
The flow's extraction read −0.79 ns setup and −0.00 ns hold after round 1,
−0.29 ns and +0.05 ns after round 2; round 3 repaired to −0.11 ns on its
estimates. ``make eco2-changes`` on its final database listed 48 removed
cells and 98 clock-tree changes, which ``[frozen]`` except now names
(``f02da13``). Run ``release_1_3_j_signoff`` was ``signoff run
signoff/adwa_acq_eco2.toml --only frozen,equiv,timing,power -j 6`` on it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 90 s
           note: placement: frozen.except allows 48 changes
           note: clock_tree: frozen.except allows 98 changes
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 96 s
   FAIL  slack        38 of 39 items passed, 98 s
           fail setup/func/slow_1p08V_125C: -0.37737 ns (at least 0), u_scheduler/clear_applied[3]$_DFF_PN0_/Q to u_scheduler/stage1[119]$_DFF_PN0_/D; 16 of 22263 endpoints miss, by 4.22 ns in all
   PASS  corners      12 of 12 items passed, 98 s
   PASS  constrained  19 of 19 items passed, 214 s
   FAIL  clocks       14 of 16 items passed, 214 s
           fail slew/func/typ_1p20V_25C: 223.6 ps (at most 150), u_scheduler/bin_waiting[0]$_DFFE_PN0P_/CLK; 8 of 10540 pins over
   PASS  exceptions   3 of 3 items passed, 214 s
   PASS  sdc          21 of 21 items passed, 214 s
   PASS  power        4 of 4 items passed, 296 s
   figures: power_mw=53.104 setup_slack_ns=-0.37737 hold_slack_ns=0.051772 ...

Run ``release_1_3_j_signoff2`` was ``--only
placement,macros,grid,routing,antenna,ir,structure,crossings,size -j 6`` on
the same database: all nine passed (``ir`` static, with the configuration's
384 VSS and 376 VDD source points; ``routing``: the router's checker skips
some LEF58_ENCLOSURE rules). ``drc``, ``lvs``, ``rtl``, ``gatesim`` and the
bench-based checks were not run on it.

.. figure:: images/release_1_3_j.png
   :alt: Release 1.3 build j placed and routed, cells coloured by unit and the 1,968 cells that the ECO added in black, most of them in the scheduler at the south-west

   ``make eco2-image`` on ``release_1_3_j``'s final database (``93a5dec``),
   not signed off: cells coloured by unit, the ECO's cells black. The
   legend's 1,968 equals ``[frozen]``'s ``cells_added`` in
   ``release_1_3_j_signoff`` (R54).

Run ``release_1_3_j_power`` was ``scripts/power_ratio.py`` with the
arguments of ``make eco2-power-ratio`` (bars: idle 10%, partial 43%, full
load within 2% of 34.497 mW) on the same database, at four threads, called
directly in the build's clone: idle 2.836 mW (8.1%), partial 14.595 mW
(41.9%, transform busy 33.33%), full load 34.867 mW (+1.07%): PASS.

Its figures: cells added 1,968, removed 48, resized 2, none moved; hold
+0.051772 ns (fast corner); worst slew 2.376 ns against 2.507 at the slow
corner (5.2% under), worst capacitance 286.6 fF against 300
(``u_engine/fft/_3810_/X``, 4.5% under, short of the 5% target; release
1.2 read 284 fF); port skew 0.4187 ns (compute clock, slow); mean compute
insertion 2.7855 ns at the slow corner. The worst path starts at a new
clear mark whose clock comes 0.84 ns after its capture register's: round 1
had hung four of its new leaf buffers on the nearest net with room, a leaf
net among them, one buffer deeper than the leaves around them (read from
round 2's database, flow extraction: −0.287 ns on the same path). The
8 pins over the clock slew limit are those of a gate copy, not that
leaf's, as this record first read them (see builds ``_m`` and ``_n``
below). ``1072b4c`` makes every
new leaf buffer a sibling of a start leaf and lets the rounds size cells
up (a new ``nor2_2`` drove 0.124 pF at 0.82 ns of slew on that path).

Its build, ``release_1_3_l`` (``f02da13``, rounds on the same functional
stage in a copy of the folder), made 6 sibling leaf buffers and 3 gate
copies in round 1, whose repair reached +0.040 ns on its estimates with 89
cells sized up, 35 buffers and 70 locked start cells made wider (45 of them
given their master back where they overlapped). Its detailed route then
left 31 violations, and 32 after a second route of the 90 nets around them
and after padding and legalizing 20 ECO cells beside them, all in the
crowded corner of the sequencer and register file at x 670 to 690 um, y 459
to 477 um, where ``release_1_3_g`` and ``_i`` stopped too. Its third try (6 um,
4 sites) stopped with an error in ``set_placement_padding`` (STA-0127,
instance ``u_scheduler/clear_applied\[9\]$_DFF_PN0_`` not found): a fault
of ``flow/spread_violations.tcl``, which passes the cells' names as a Tcl
list, so names with escaped brackets reach the lookup with their escapes
doubled; the second try's 20 cells had no such name. Not yet corrected. The extra area of the sized cells there is the likely cause
(``_j``, without sizing, routed clean in all three rounds), which is a
reading, not a measurement.

Builds ``release_1_3_m`` and ``_n``
-----------------------------------

Three readings of ``release_1_3_j``'s final database set the changes that
these builds carry (STA outside make on the database with
``release_1_3_j_signoff``'s slow-corner parasitics):

- The worst paths start at new clear marks (``clear_applied[3]`` and
  ``[11]``) clocked 3.53 ns after the edge against 2.69 ns at their
  capture registers: the leaf that round 1 had hung on a leaf net.
  ``1072b4c`` makes every new leaf a sibling of a start leaf.
- The 8 clock pins over the slew limit are not that leaf's, as the
  record above first read them, but those of a copy of the scheduler's
  clock gate (``eco2_repair1_clock_gate_7``, an ``sg13g2_slgcp_1``, the
  gate's only size), which drove 8 registers over 75 um itself. A copy now
  drives its registers through a ``sg13g2_buf_8`` leaf of its own
  (``c263df7``).
- The worst capacitance, 286.6 fF on ``u_engine/fft/_3810_/X``, is a start
  net that the rounds routed again. Release 1.3's rounds keep 7% of
  capacitance margin in design repair instead of 5% (``ECO_CAP_MARGIN``,
  ``c263df7``); release 1.1's and 1.2's rounds keep 5%.

``c263df7`` also makes sizing up in the rounds an option of its own
(``ECO_SIZE_UP``) and sets the padding of cells beside route violations on
the database objects, so that bracketed names no longer stop it.
``release_1_3_m`` (``ECO_SIZE_UP=0``) and ``release_1_3_n``
(``ECO_SIZE_UP=1``) ran round 1 side by side at 8 threads each, on
``release_1_3_h``'s functional stage (copies of its build folder, make
deciding the rest). Both made 6 sibling leaf buffers and 3 gate copies,
each with its leaf buffer. Repair reached −0.630 ns on its estimates in
``_m`` (377 buffers, 225 chained ones taken out after the route) and
+0.040 ns in ``_n`` (89 cells sized up, 35 buffers; 70 locked start cells
made wider, 45 of them given their master back where they overlapped).
The detailed route left 4 violations in ``_m`` and 1 in ``_n``, all on
``eco2_net_1028``, a functional-stage net whose new driver (a
``nor2b_2``) lies under a VSS stripe of TopMetal1 (x 685.96 to 689.96 um),
where via stacks fill Metal2 to Metal5 at every rail: a Metal2 short with
VSS. Padding the cells beside it by 2 and then 4 sites kept it, so the
first tries were stopped. From the first route of violations left, the
ECO's cells beside a violation against a supply net now leave the
stripes. ``bc83799`` set them at the stripe's edge, and legalization put
the driver back where it had been (second try of ``_n``). ``db38595`` puts
each in the nearest free place of its row or of the two rows on either
side, clear of every cell and stripe (on the functional stage, a trial
outside make, the driver went 38 um west and one row up); in the third
try of ``_n`` the driver so left the stripe, and the short stayed at the
same place through two more routes, on the same net, whose load (a new
``a22oi_1``, 11 um south) lay under the same stripe. ``77dbd22`` moves
every ECO cell on the signal net of such a violation out from under the
stripes, wherever it lies (the trial: driver and load both moved, 38 and
31 um). ``db38595`` also makes sizing up release 1.3's setting, and
``_m`` was not run further.

In the fourth try of ``_n`` (``77dbd22``) the first route of violations
left moved both cells of ``eco2_net_1028`` out from under the stripe (38
and 31 um away), and yet the short stayed at the same coordinates through
that route, two more with padding and both antenna routes, with no
iteration spending time on it, so the round stopped on it. Its check
database, read back, holds no shape of ``eco2_net_1028`` and no guide of it
within 30 um of the spot (a script outside make, reading every wire there),
and ``release_1_3_n_fresh``, a detailed route of that database in a new
OpenROAD process (3 iterations at most, 8 threads), read no violation from
its first iteration on. The router kept the net's old shapes in its own
state across the round's routes, after the database had lost them: the
violation was the router's, not the layout's. ``b29bf73`` therefore ends the
attempts when one leaves the violations exactly as it found them, and has
a round that ends with route violations (and no antenna or open) routed
and judged again in a process of its own (``flow/route_fresh.tcl``), which
then saves the round.
Before the fifth try, ``flow/route_fresh.tcl`` was run by hand on the same
check database at 4 threads (``release_1_3_n_fresh``, second part, a
scratch build folder): 0 route violations, 0 antenna nets,
``check_routed`` PASS, and the database written.

The fifth try of ``_n`` (``b29bf73``) ended the attempts after the first,
which left the same short where it found it, ran both antenna routes, and
routed its check database again in a process of its own: 0 violations, 0
antenna nets, no open pin (``check_routed`` PASS), and round 1's database
was saved. The flow's extraction of it reads −0.73 ns setup and −0.00 ns
hold at the start of round 2 (``release_1_3_j``: −0.79 and −0.00 at the
same point). Round 2 was started and stopped before its end; rounds
2 and 3, the final database and its sign-off are open.

CI after these changes
----------------------

``.ci/run`` in a clean clone with an empty home folder passed in 895 s at
``9a5c2e0`` (run ``ci_9a5c2e0``) and in 784 s at ``f02da13``
(``ci_f02da13``); the commits after ``f02da13`` change documents and
``signoff/pending`` only. At ``db38595`` it passed in 1,068 s
(``ci_db38595``), and at ``b29bf73`` in 1,147 s (``ci_b29bf73``), each
run beside a round at 8 threads.

What is open
------------

Release 1.3 is not signed off. Its best routed database is still
``release_1_3_j``'s (``93a5dec``; ``equiv``, ``[frozen]``, electrical, hold
and power pass in ``release_1_3_j_signoff``). Open, in order:

- Rounds 2 and 3 of ``release_1_3_n`` with ``b29bf73`` (sibling leaves, gate
  copies with their own leaf, sizing up, 7% capacitance margin, cells moved
  out from under the supply stripes, the route in a process of its own),
  its final database, ``make eco2-changes`` and ``[frozen]`` except written
  again from it (``scripts/eco_changes.py except``), then ``signoff run
  --only frozen,equiv,timing,power``: setup, clock slew and capacitance are
  judged there.
- The cell count stays far above 1% of 59,499 (1,968 added and 48 removed
  in ``release_1_3_j``).
- The whole sign-off (``drc``, ``lvs``, ``ir``, ``antenna``, ``routing``
  and the rest), the project's checks on release 1.3's database (power
  ratios, views read back, routed pins), the record run, views, the
  picture, the integration figures and the empty-folder build of every
  release. The empty-folder build now takes release 1.3's functional stage
  and three rounds on top of releases 1.1 and 1.2 (about 45 minutes for the
  stage and 45 to 60 for each round at 8 threads here), so it runs with nothing beside it.
