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
       the take's slot check before and after the new terms kept as nets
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
kills those mutants: the same draws on the bench of ``07550b6`` caught 24
(under the 85% bar) and 27. Two survivors of ``--seed 2`` are left: the
scheduler's ``stop_pending`` never reset (every use of ``stop_request`` in the
sequencer needs ``active``, and the first take after a reset clears it) and
the peak scan's drop term on the queue's second entry (which holds no bin in
a decision cycle while both stores are busy). Both arguments come from
reading the RTL, not from a proof.

CI (``.ci/run`` in a clean clone of ``c47d3bc`` with an empty home folder)
passed in 906 s, the three benches side by side, and in 855 s at ``7dfd5f0``.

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

What is open
------------

Release 1.3 is not signed off, and these were not run: the repair rounds to
their end, the final stage, GDS, views, ``signoff run`` of
``adwa_acq_eco2``, its record run, the project's checks on its database and
the empty-folder build. The specification allows the new compares to be
registered a cycle ahead, and the builds point to three changes for the next
attempt:

- Register the peak scan's three matches in the peak scan, so that the long
  wire to the scheduler starts at a register. The marks then follow the
  queue a cycle later, which the Waiting bins section and the take-side check
  must allow for.
- Keep the new take-side logic beside the take register, whose endpoints
  (``slot_state``, the sequencer's request registers and gate enables) read
  about −8 ns through it.
- Let the repair rounds size the ECO's own cells while the start cells stay
  as they are.

The cell count stays above 1% of 59,499 with exact marks: 634 new cells and
about 400 tap buffers before repair, against a budget of 595. The
``signoff/pending`` row ``adwa_acq_eco2_cells`` records it.
