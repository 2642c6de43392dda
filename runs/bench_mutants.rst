Mutants, coverage and the four-state check
==========================================

The mutants check of ``signoff`` 1.6d (default seed) drew 30 mutants over all
modules and 20 in control logic. At commit ``bddfd99`` the benches caught 25
of 30, below the bar of 26. Two mutants had an effect at the ports that no
run looked for, and both now have a test. The other survivors are equivalent
under every input that the specification allows, so no test can catch them.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   survivor 19 (all): rtl/reset_synchronizer.sv:14: u_fabric_reset.first_stage stuck at 1
   survivor 110 (control): rtl/replica_loader.sv:89: u_engine.replica.head_done stuck at 1 in '~head_done'

Caught by new tests
-------------------

With the first stage of the fabric reset synchronizer stuck at 1, the fabric
domain leaves reset one edge early. At the ports this shows only as ``irq``
rising one fabric cycle sooner after a fabric reset. Leaving a fabric reset,
``irq`` passes the two-stage reset synchronizer, the two-stage ``irq``
synchronizer and its output register, so the bench now fails if ``irq`` is
high at any of the first five fabric edges after ``fabric_rst_n`` rises. The
``reset_fabric`` run catches the mutant.

With ``head_done`` stuck at 1 in the drain flag, an abort during a replica
load writes the rest of the aborted request into CG and leaves the word
counter part way, so the next slot's replica spectrum is wrong. No run
aborted a slot in its setup. The ``detect`` run now ends with a third pass:
a one-bin slot that detects, a slot of the same satellite that the pick takes
when the first ends, and a slot of another satellite. The replica source
stalls at beat 24 of the second slot until the detection aborts it, and the
third slot's results are then checked against the model. The ``detect`` run
catches the mutant. The pass also reaches the scheduler branch that retires
an active slot on a detection, which no run reached before.

Survivors with no test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no input shows it
   * - ``fft_butterfly.sv:72``, negative saturation of the forward
       difference ahead of the replica product
     - A pass halves its inputs when the previous pass gave a component over
       2^14, and a load gives at most 16,256, so every pass input lies in
       −16,384 to 16,384 and x − y never falls below −32,768. No vector of
       the model can reach the branch. The positive side (+32,768) can be
       reached.
   * - ``register_bridge.sv:95``, ``issue_checked`` not reset
     - The fabric clock gate stays open while ``issue_checked`` is high, so
       the first fabric edge of a reset loads it from ``issue_delayed``,
       which is reset. Only a fabric reset shorter than one fabric cycle
       would show it, and the specification's minimum is 160 ns.
   * - ``clock_gate.sv:10``, test enable of the power unit's gate stuck at 1
     - With the gate open while the unit is idle, only the tag shift register
       moves. Every use of a tag is qualified by its valid bit, which stays 0,
       and the start of the next interval clears the tags.
   * - ``acq_scheduler.sv:324``, ``engaged_satellite`` not reset
     - It is read only while ``engaged`` is 1, and ``engaged`` is set only by
       a take, which loads ``engaged_satellite`` in the same cycle.
   * - ``register_bridge.sv:198``, compute-side ``ack`` not reset (control)
     - It stays high for at most one compute cycle into a compute reset. The
       fabric side sees the same as a reset that arrived one cycle later,
       and the outcome at the ports (the access completes exactly once after
       the reset) is unchanged. The reset runs check that outcome.
   * - ``sram_512x64.sv:26``, ``cg0`` enable register stuck at 1 (control)
     - The macro then reads the held address at every edge that is not a
       write, and the read-capture register reloads one edge later. The
       reload gives a new value only when the last access was a write, from
       the fourth cycle after that write request, and only until the next
       read lands. A read lands in the third cycle after its request. The FFT
       (replica transform operands) and the spectral unit (first-millisecond
       term) take cg0's data only in that cycle and the next, on pipelines
       that no input stalls. In those two cycles the register holds the same
       value in both, because after the read lands the mutant's next reload
       either repeats that read, when the following cycle is idle, or follows
       the next access as the design does. An abort or a reset clears both
       pipelines, and test mode holds the macro off in both.

Coverage and the four-state check
---------------------------------

Coverage over the eleven runs needed no exclusion. The four-state check
(``scripts/xcheck.py``) elaborates the RTL with Yosys ``read_slang`` and
``proc`` only, because Icarus cannot read some of its SystemVerilog, and
simulates it in Icarus with the kit's cell and SRAM models. Both resets are
held for 160 ns, and every output is then judged between edges while the
register port, the capture path and one slot's replica and replay loads run.
The bad input ``tests/cases/xcheck/fabric_reset_unasserted.txt`` never
asserts the fabric reset, and the check then reports ``irq``, ``reg_ack``,
``reg_rdata`` and the compute-side request ports as unknown.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``bddfd99``)
     - After (``1bbd78e``)
   * - Mutants caught, all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Mutants caught, control
     - 16 of 20
     - 17 of 20
   * - Line coverage
     - 97.9% (1,461 of 1,493)
     - 98.0% (1,463 of 1,493)
   * - Branch coverage
     - 96.8% (749 of 774)
     - 96.9% (750 of 774)
   * - Bench runs, sum of run times on one idle thread
     - 9.9 s
     - 9.6 s
   * - Four-state check, unknown output samples
     - no check
     - 0 (bad input: 35,303)

In CI, ``make function`` runs the bench, mutants and coverage in one
``signoff`` call. Coverage runs beside the mutants and added 8 s of wall time
(3 min 13 s for ``lock,design,bench,mutants`` and 3 min 21 s with
``coverage``). On its own, ``lock,design,bench,coverage`` takes 57 s. The
four-state check and its bad input take about 5 s each.

The run times vary with machine load: the same runs took 13.6 to 17.8 s
inside ``signoff``, where they share the machine, so the bench's 18 s in
``design.json`` stands. The mutants figures are from
``signoff run signoff/adwa_acq.toml --only lock,design,bench,mutants`` and
coverage from the same call with ``coverage`` added. The gate-level runs
(``gatesim``) were not run here.

Reset low from time zero
------------------------

Commits ``3f29b96`` and ``22cf279`` add the run ``reset_start`` (R14). Both
resets are low from time zero, so they never fall, and the run starts from
random register contents (``+verilator+rand+reset+2 +verilator+seed+6``).
It holds the resets for the minimum 160 ns, reads the reset values of the
global and slot registers, and runs the two-bin ``reset`` scenario against
the model. On the frozen RTL (``5a6b1f1``) the run failed from a zero start
and at two of twelve random seeds:

.. code-block:: text

   zero start: ERROR 1254928.2 ns reset_start: watchdog: no result word for 150329 cycles
   seed 6:     ERROR 36.6 ns reset_start: compute reset: request fields 00000 c0 are not 0
   seed 9:     ERROR 38.2 ns register port: reg_rdata is 25939654 while reg_ack is low

The reset synchronizers start low, and a closed unit clock gate gives the
flops behind it no edge, so their asynchronous resets never act. Each unit's
root clock gate now also opens while its domain's reset is asserted. With
that change the run passes from a zero start, from all ones and at seeds 1
to 20.

The open gates cost one mutant. With ``irq_level`` left without its reset,
the flop now reloads from the cleared status in the first compute cycle of a
compute reset, so ``irq`` falls at most one fabric cycle late, and no run
looked for that. The interface now gives the bound (``irq`` low from the
third fabric edge after ``compute_rst_n`` falls), and the fabric monitor
fails when ``irq`` is high at the fourth. ``reset_compute`` catches the
mutant. The draw also holds one new control mutant, the inverted reset term
in the FFT engine's gate enable, which survives. Out of reset it leaves the
gate open, which changes only power. In reset the gate then opens only while
``running``, ``start``, ``abort`` or ``done_q`` is high, so from a start with
all four low the engine's other reset flops keep their start values until
the next transform start. No run showed a changed result, and this was
not analysed further.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``5a6b1f1``, run ``flow_frozen_rtl``)
     - Gates open in reset (``3f29b96``)
     - After (``22cf279``)
   * - Bench runs passing
     - 11 of 11
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all modules
     - 26 of 30
     - 25 of 30
     - 26 of 30
   * - Mutants caught, control
     - 16 of 20
     - 16 of 20
     - 16 of 20
   * - Line coverage
     - 98.0% (1,639 of 1,673)
     - 98.0% (1,639 of 1,673)
     - 98.0% (1,639 of 1,673)
   * - Branch coverage
     - 96.9% (806 of 832)
     - 96.9% (806 of 832)
     - 96.9% (806 of 832)

The figures are from ``signoff run signoff/adwa_acq.toml --only
lock,design,bench`` and ``--only lock,design,bench,mutants,coverage``, each
in its own output folder. The twelve runs took 35 s together inside the bench
check on a loaded machine (27 s in the earlier call), under the 40 s that the
check allows. The gate-level runs (``gatesim``) were not run. The
four-state check and its bad input were run on ``3f29b96`` and both pass (the bad input still reports ``irq``, ``reg_ack``, ``reg_rdata``
and the compute-side request ports as unknown).

Hand-off with requests draining, and the scan queue
---------------------------------------------------

Two findings of the design review were worked on the bench at commits
``de2bc47`` and ``9525067``, with the RTL of ``4880e9c``.

For R13, ``detect`` now ends with a fourth pass. Slot 5 (G11, two bins) is
stopped once the replay request of its second bin has been accepted, so the
end of its first bin leaves that request to drain, and the capture memory
stalls it at beat 100. Slot 2 (G11) takes over, and its first request is
accepted behind the stalled one. The detection in slot 5's first bin then
aborts slot 2 with two requests outstanding. The frozen loader allowed no
third request, so slot 1's first request waited for the drain:

.. code-block:: text

   ERROR 3132702.8 ns detect: no replay request for slot 1 within 6 cycles of the detection

The loader now issues the next slot's first request while up to two aborted
requests drain. The same pass then reports ``hand-off: 3 cycles to slot 1``,
and HANDOFF_MAX reads 3. The bench allows three outstanding replay requests
only until the requests counted at an abort have delivered their last beat.

For R15, ``backpressure`` ends with a pass that places a bin end in the
cycle of a detection of another satellite. Slot 4 (G19) is run once with its
samples held until 16,000 cycles after its take, and its header is seen 25,383
cycles after the release. Slot 4 again fills the queue to six words, slot 1
(G03) detects and waits for room, and slot 4 runs a third time with the same
release. One result word is then taken so that the decision lands in the
cycle in which slot 4's bin ends. With the satellite compare stuck at 1,
applied by hand to a copy of the RTL, the bin was never reported:

.. code-block:: text

   ERROR 6326484.8 ns backpressure: watchdog: no result word for 150124 cycles (STATUS 00000200; ...)

In the draw of this RTL the same change is mutant 111 (control), which
``backpressure`` catches. The draw also held mutant 11, ``accept`` stuck at 1
where the scan queue shifts (``peak_scan.sv:120``), and it survived.
Coverage showed why: no run had ever put a bin into the queue's second entry
(``peak_scan.sv`` lines 129 and 149 unreached). ``backpressure_other``
released the results 30,000 cycles after the waiting slot's replay request,
before its bin had ended. It now waits for the setup bound and two transform
bounds plus 10,000 cycles, and mutant 11, applied by hand, then fails the run:

.. code-block:: text

   ERROR 3958734.2 ns backpressure: bin 0 of slot 4 was reported, but no open take expects it

.. list-table::
   :header-rows: 1

   * - Figure
     - ``de2bc47``
     - ``9525067``
   * - Mutants caught, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - Mutants caught, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Line coverage
     - 98.0% (1,639 of 1,673)
     - 99.0% (1,657 of 1,673)
   * - Branch coverage
     - 96.9% (806 of 832)
     - 97.1% (808 of 832)
   * - Bench runs, sum of CPU times
     - not summed
     - 24.1 s, with the machine under load

The figures of ``de2bc47`` come from two calls, ``--only
lock,design,bench,mutants`` and ``--only lock,design,bench,coverage``, and
those of ``9525067`` from one call with ``lock,design,bench,mutants,coverage``.
The two commits have the same RTL, so the draw of 30 and 20 mutants is the
same. Five of the six survivors are those of the table above (the
clock gate's test enable, the butterfly's negative saturation, the resets of
``engaged_satellite`` and of the compute-side ``ack``, and the ``cg0`` enable
register). The sixth, mutant 106 (``acq_scheduler.sv:563``, a slot write in
the cycle in which the engine takes that slot), was not analysed and has no
test yet. The gate-level runs (``gatesim``) and the flow were not run,
so the databases of ``5a6b1f1`` do not hold the loader change. The four-state
check passes on the new loader (``make xcheck``), and its bad input is still
rejected.

Satellite compares of the scan queue and the ``cg0`` enable
-----------------------------------------------------------

A registered detection is compared by satellite with three bins in the peak
scan: the bin that finishes in the detection cycle (``accept``,
``peak_scan.sv:109``) and the two queue entries (``keep``, line 104). Earlier
versions of the tool reported the compare of the finishing bin at line 103.
With ``signoff`` 1.6d, the default draw on the RTL and bench of ``6ae8100``
holds none of the three compares, and the bench meets both bars. The console
line, the two items of ``report.json`` and the survivor of interest read:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 459 s
   all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control   80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   note: survivor 95 (control): rtl/sram_512x64.sv:26: u_engine.cg0.enable_q stuck at 1

The compare of the finishing bin stuck at 1 is entry 112 of the control pool,
the next replacement after the 20 counted. You can run it through the check's
own mutated model by giving ``+signoff_mutant=112`` to
``mutants/bench0/test=backpressure.sh`` in the check's output folder. The run
fails in its same-cycle pass.
Slot 2 (G11) ends its bin in the cycle in which the detection of slot 1 (G03)
is registered, the bin is dropped, and no result word follows:

.. code-block:: text

   3966404.8 ns backpressure: slot 2 times its bin end against a detection of slot 1
   5191397.0 ns result: slot 1 bin 0, detection
   ERROR 6421164.8 ns backpressure: watchdog: no result word for 150126 cycles (STATUS 00000200; ...)

The gap listed for this mutant at ``bddfd99`` was therefore closed by the
same-cycle pass of ``de2bc47``, and it needs no new run. Its row has been
taken out of the table of survivors. In the draws of seeds 2 to 40 the change
is never among the first 30 or 20 drawn. The draw of ``--seed 2`` holds the
compare of the first queue entry stuck at 1, and ``backpressure`` catches it
in the pass in which a bin of another satellite waits behind a detection:

.. code-block:: text

   9,all,caught,test=backpressure,"rtl/peak_scan.sv:104: 'entry_satellite[i] == decision_satellite' stuck at 1 ..."
   95,control,survived,,"rtl/peak_scan.sv:104: 'dropping & (entry_satellite[i] == decision_satellite)' stuck at 0 ..."

Mutant 95 of the ``--seed 2`` draw acts on the second queue entry. No legal
input can show it, nor the same compare stuck at 1. The second entry is valid
in a detection cycle only if, in the cycle before, one bin was popped while a
second waited and a third finished. Each of the three would need its own
noncoherent store, and a store is released only once its decision is
registered, so the engine never finishes the third bin. A copy of the RTL with
the second entry's compare stuck at 1 passes ``backpressure``.

The ``cg0`` enable register stuck at 1 is explained in the table of survivors
above. The draw of ``--seed 2`` also holds the same change on ``nc1`` (mutant
14), which survives and was not analysed. That draw misses the bar for all
modules with 24 of 30, and its other survivors were not analysed either.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where it was run
     - Result
   * - ``accept`` compare stuck at 1 (line 109)
     - entry 112 of the default pool, ``backpressure`` on the check's model
     - caught
   * - first entry's compare stuck at 1 (line 104)
     - ``--seed 2``, mutant 9
     - caught by ``backpressure``
   * - ``accept`` compare stuck at 1, and apart from it the first entry's
       compare stuck at 1
     - copy of the RTL, ``backpressure``
     - each caught
   * - second entry's compare stuck at 1
     - copy of the RTL, ``backpressure``
     - passes, no input shows it
   * - second entry's term stuck at 0 (line 104)
     - ``--seed 2``, mutant 95
     - survives, no input shows it
   * - ``cg0.enable_q`` stuck at 1 (``sram_512x64.sv:26``)
     - default draw, mutant 95
     - survives, no input shows it

Neither the bench nor the RTL changed, so the figures of the default draw
stand:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``6ae8100``)
     - After (this record)
   * - Mutants caught, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - Mutants caught, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - Bench runs, sum of run times inside the check
     - 17.8 s
     - 17.9 s

The figures are from ``signoff run signoff/adwa_acq.toml --only
lock,design,bench,mutants -j 4``, each call with its own ``--out`` folder. The
bench check took 99 s in both calls with the machine under load, Verilator's
build included. ``make cases`` matched the committed vectors. Coverage, the
gate-level runs, the four-state check and the flow were not run.

A clear against a take, and the FFT gate's reset term
-----------------------------------------------------

The default draw of ``signoff`` 1.6d on the RTL of ``6ae8100`` left two
control survivors that no earlier section analysed:

.. code-block:: text

   note: survivor 105 (control): rtl/fft_engine.sv:166: u_engine.fft.butterfly.reset_n inverted in '!reset_n', in the logic of u_engine.fft.gate.enable
   note: survivor 107 (control): rtl/acq_scheduler.sv:563: 'access_index == take_loaded_slot' stuck at 0 in 'access_write && (access_index == take_loaded_slot)', in the logic of u_scheduler.take_written

Mutant 107 removes the only effective use of ``take_written``, which holds
the take off in the cycle in which a firmware write lands on the loaded slot.
(Its other use, in the ``access_read`` branch of ``take_fresh``, is never
reached, because a read and a write never land together.) With the mutant, a
write that lands in the take cycle meets a take of the old copy. If the write
clears the slot's enable, the take also wins over the clear in the state
update, and the stop request is lost because ``engaged`` is still low. The
slot then searches all its bins. Without the mutant the slot is not taken.
A clear one cycle later lands on the active slot and stops it after its first
bin. The interface has no row for a write in the take cycle, but either order
leaves the cleared slot with at most one bin, so more than one bin is wrong
under any reading.

A trial pass at the end of ``detect`` timed the clear against a hand-off.
Slot 5 (G11) detects in the first of its two bins and aborts the second.
Slot 0 (G03, three bins) is enabled once slot 5 has been taken, so it waits as
the pick. With its samples held until 16,000 cycles after the take and
sources that answer at once, slot 5's header comes a fixed time after the
release (25,383 cycles, measured in a first run of the slot alone). The clear
of slot 0's enable is raised at a fabric edge that falls 1.0 to 1.5 ns after a
compute edge, so that every write crosses in the same number of compute
cycles, and the release is placed so that the detection follows the raise by
a chosen lead. The lead is swept down from 7 cycles until the hand-off takes
slot 0, which must then report exactly one bin. The pass fails if the first
lead is already taken or if no lead is taken within six tries, so the cycle of
the take is always covered. On the RTL:

.. code-block:: text

   4826643.7 ns detect: enable of slot 0 cleared 5 cycles before the detection, the slot is not taken
   5173086.5 ns take: slot 0, satellite 03 (1 candidates)
   5173623.6 ns detect: enable of slot 0 cleared 4 cycles before the detection, the slot is taken and runs one bin

A lead of 5 cycles lands the write in the take cycle. The check's own mutated
model, built with the trial bench and run with ``+signoff_mutant=107``, takes
slot 0 at that lead and fails, from a zero start and from all ones:

.. code-block:: text

   4826643.7 ns detect: enable of slot 0 cleared 5 cycles before the detection, the slot is taken and runs one bin
   ERROR 5315281.8 ns detect: bin 1 of slot 0 was reported, but no open take expects it

Mutant 105 inverts the reset term of the FFT engine's root clock gate, so the
gate is always open out of reset and open in reset only while ``running``,
``start``, ``abort`` or ``done_q`` is high. Out of reset the extra edges
change nothing that is read. The pass and pair counters, the geometry
registers and the last-pass flags load only on a start or while running,
the read delay line shifts in zeros, and the operand selects are reloaded
before their first use in a transform. In reset, every flop behind the gate
is cleared by the falling edge of the synchronized reset, so the mutant acts
only on a reset that is low from time zero and only when all four terms start
low. The flops behind the gate then keep their start values until the reset
ends. Every one of them is cleared or reloaded at the first transform start,
which is the first slot's replica transform. Before that start, a random read
delay line can give the butterfly up to four operands, and random last-pass
flags can let the spectral and power units write a few words of garbage into
the replica, coherent and noncoherent stores. Each of these stores is written
in full by the pass that next reads it (the replica pass, the first
millisecond's product pass and the first interval's power pass, which does
not read the old sums). A random ``first_read_q`` starts the transform
counter, which restarts at the first read of the first transform. No input
can therefore show the mutant at the ports. As a check, ``reset_start`` was
run on the check's mutated model with ``+signoff_mutant=105`` from the random
starts of Verilator seeds 1 to 240, and every run passed. Whether those seeds
include starts with all four terms low was not probed.

The trial pass is not in the committed bench. With it, Verilator wrote one
12 MB C++ file for the bench and g++ at ``-O1`` took about 16 minutes on it,
against about 1.5 minutes before, most likely because the pass's waits are
inlined into the ``detect`` coroutine (not confirmed). That build time does
not suit CI or the sign-off bench check, so mutant 107 stays a survivor and a
gap in the bench until the pass is rewritten to build quickly. The mutants
and coverage figures with the trial pass were not measured.
