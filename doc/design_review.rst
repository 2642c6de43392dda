Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. A second reading of the plan added the cases C1 to C5.
R13 was found later by working a case through the frozen RTL, and R15 by the
mutants check. R20 to R22 were raised against release 1.0. R23 to R30 come
from an independent review of release 1.1's clocking plan (specification,
Release 1.1) against the requirements, made apart from its design, which
worked cases through trial ``clock_a``'s tree-stage database at the slow,
fast and typical corners. R31 to R38 were raised against release 1.1 and the
release 1.2 plan, and R39 to R49 come from an independent review of release
1.2's specification, made apart from its design, which worked cases cycle by
cycle through the release 1.1 RTL and a model of the patch. R50 to R54 were
raised against release 1.2, and R55 to R58 against the first plan of release
1.3. R59 to R62 come from an independent review of release 1.3's
specification, made apart from its design, which worked cases cycle by cycle
through release 1.2's RTL and the release 1.3 patch.
Each row gives the failing case, its severity, the fix (or the reason for
none) and the testbench run or flow run that covers it. The runs are those of
``tb/adwa_acq_tb.sv`` and the flow stages in ``flow/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Forward pass 11 gives two spectrum points a cycle. With one product
       lane it takes about 2,048 cycles, and a transform about 12,600, over
       the limit of 11,600.
     - serious
     - Two conjugate-product lanes in ``spectral_multiply``.
     - ``workload`` (``transform_cycles``, results against the model)
   * - R2
     - A 2 ms sum of products with forward exponents 9 and 8 weights the two
       milliseconds unequally, and two near-full-scale products saturate.
     - serious
     - E1 is kept with CG. The smaller-exponent term is aligned with RNE, the
       sum is halved and the interval carries max(E1, E2) + 1.
     - ``coherent2``, with a burst that gives the milliseconds different
       exponents
   * - R3
     - A slot's first bin takes about 35,200 cycles (load, replica transform,
       forward and inverse transform on one butterfly).
     - serious
     - No change to the engine, because the replica spectrum is an input of a
       bin's processing. Its computation is slot setup, with its own bound of
       12,400 cycles, and ``bin_cycles`` counts bins after a slot's first.
     - ``workload`` (``bin_cycles``, ``slot_setup_cycles``)
   * - R4
     - (A) A slot of G05 ends, a slot of G12 starts, and the late scan of G05
       aborted G12. (B) Under backpressure a second bin of G05 is scanned
       after the first detected and aborts the next slot. (C) A slot ends
       normally while a higher-priority slot of the same satellite waits, and
       the pick skipped it.
     - serious
     - Bins carry their slot and satellite. A detection retires that
       satellite's slots, drops its bin waiting for a scan, and aborts only a
       bin in flight of the same satellite. The pick excludes only the active
       slot's satellite.
     - ``detect`` (A, C), ``backpressure`` (B)
   * - R5
     - The twiddle octant needs 257 values with W^0. With entries 0 to 255 an
       8-bit index wraps at 45° and nine passes of every transform are wrong.
     - serious
     - Store W^1 to W^256, bypass W^0, and make 90° a swap with saturating
       negation.
     - ``extremes`` (0°, 45°, 90°, 135°), ``workload``
   * - R6
     - A hand-off figure taken at the result port passes a design that waits
       for the detecting word to be taken.
     - moderate
     - The detection is the scan's registered decision. The figure is the
       larger of the port measurement and the HANDOFF_MAX counter.
     - ``detect``, with ``result_ready`` high and held low
   * - R7
     - A compute reset after beat 100 of a replay leaves beat 101 waiting in
       the source, and every later load is shifted.
     - serious
     - Loaders count beats and drain an aborted request. The sources are
       reset with ``compute_rst_n``.
     - ``reset_compute``, ``detect`` with the replay source stalled
       mid-load, and with a replica load stalled when a detection aborts
       a slot in its setup
   * - R8
     - A fabric reset clears a held crossing register while the compute side
       samples it, and a torn write lands in a slot.
     - serious
     - The held address, write-data and read-data registers take no reset and
       load only for a new request. Only handshake flops reset.
     - ``reset_fabric``, ``reset_compute``, ``reset_both`` (reset in each
       cycle of a transfer), sign-off's crossings check
   * - R9
     - The capture path has no ready, so beats during a fabric reset are lost
       if its stages reset.
     - serious
     - Its two stages take no reset and forward every beat two fabric cycles
       later.
     - ``reset_fabric`` with continuous capture traffic
   * - R10
     - The half-scale rule lets a 45° butterfly saturate
       (16,384 + 0.7071 × 32,767 is over full scale).
     - moderate
     - No change, because it is the requirement's rule and sums saturate.
     - ``extremes``, bit-exact against the model
   * - R11
     - Metal1 and Metal5 both run horizontally, so Metal5 stripes reach only
       the rail beneath them.
     - serious
     - Followpins join TopMetal1 through via stacks at every crossing. Metal5
       stripes run only over the macros.
     - CI flow's unconnected-supply check, sign-off grid and ir
   * - R12
     - 24 slots of about 129 bits are some 240,000 µm² with their select
       logic, against 150,100 µm² in the west column's fourth row.
     - moderate
     - Flops are estimated at 63.5 µm², the scheduler also takes band B west,
       and the outline is recomputed from the first synthesis.
     - first synthesis and placement density, recorded in ``runs/``
   * - C1
     - The NCO phase at the start of a 2 ms interval's second millisecond was
       undefined. Restarting it at zero cancels a satellite 500 Hz off a whole
       kilohertz.
     - serious
     - The phase is zero at the start of each interval and runs on into the
       second millisecond.
     - ``coherent2`` at 500 Hz Doppler
   * - C2
     - The pick left out every slot whose satellite had a bin waiting for its
       scan, so a lower-priority slot of another satellite ran 7.7 ms ahead.
     - serious
     - Only the active slot's satellite is excluded. After a normal slot end
       the pick resettles over all ready slots.
     - ``detect``
   * - C3
     - A detection met a replay request that the capture memory had not yet
       accepted. Holding it breaks the 6-cycle hand-off, changing it breaks
       valid/ready.
     - serious
     - The sources sample request fields only at acceptance. An unaccepted
       request is withdrawn and replaced, and an accepted one is drained.
     - ``detect`` with ``replay_request_ready`` held low
   * - C4
     - A slot rewritten while its last bin waits for the scan changed the
       threshold and window used to judge that bin.
     - serious
     - Every bin carries its own threshold, window, Doppler index and epoch.
     - ``backpressure``
   * - C5
     - Nothing supplied the epoch that a replay request must name.
     - serious
     - Each slot holds a start epoch. Every bin replays epochs E0 onwards, and
       the result header carries it.
     - ``workload``, ``coherent2``
   * - R13
     - A detection aborts a slot while a drained request of the slot before it
       and the slot's own first request are both accepted and the capture
       memory stalls the drained one. The next slot's request waits for a
       free place, so the hand-off misses 6 cycles (the frozen RTL sent no
       request within 6 cycles).
     - serious
     - Fixed. The loader issues the next slot's first request while up to two
       aborted requests drain, so up to three are outstanding.
     - ``detect`` (stopped slot, follower aborted with two requests
       outstanding, source stalled at beat 100), hand-off 3 cycles
   * - R14
     - Both resets are low from time zero, as in many chip-level
       simulations. The reset synchronizers start low and never fall, and the
       unit clock gates stay closed, so the flops behind them are never
       cleared. From a zero start the first search gives no result. From a
       random start ``reg_rdata`` moves while ``reg_ack`` is low, or a
       replica request field is not 0 during the reset.
     - moderate
     - Each unit's root clock gate also opens while its domain's reset is
       asserted. The SRAM wrappers' gates and every test enable are
       unchanged.
     - ``reset_start`` (both resets low from time zero, random start state)
   * - R15
     - A bin of another satellite that finishes in the cycle in which a
       detection is registered is dropped if the scan compares no satellite.
       No run placed the two in one cycle, so the mutant survived.
     - moderate
     - Already handled by the RTL. The bench now times a bin end against a
       detection that waits for room in the result queue.
     - ``backpressure`` (bin end and detection in one cycle, and a bin of
       another satellite waiting behind a detection)
   * - R16
     - The layout picture shows neither the macros nor the units, so a
       placement fault such as a unit split by an SRAM row cannot be seen.
     - moderate
     - ``flow/image.py`` outlines the die, the macros and the fences, colours
       every cell by its unit with a legend, and leaves the routing out.
     - ``make flow-image``, pictures of run ``placement_regions``; the
       README's picture is ``make flow-image-routed`` of run
       ``release_1_0`` (``3d3ae85``)
   * - R17
     - The flow timed nominal capacitance while sign-off scales it by 1.12
       at the slow corner and 0.88 at the fast one, which hid 0.7 ns of
       setup at run ``flow_frozen_rtl``.
     - serious
     - Every stage that estimates or reads parasitics uses sign-off's scale
       for each corner.
     - ``runs/correlation.rst``: the flow's final slack and sign-off's agree
       within 0.3 ps on run ``closure_frozen_rtl`` and within 1 ps on runs
       ``closure_balanced`` (+0.219 against +0.219479 ns, ``675df37``) and
       ``release_1_0`` (+0.128 against +0.128267 ns, ``3d3ae85``)
   * - R18
     - The power unit's registers and unit clock gate stand on both sides of
       an SRAM row, so its clock branch and its register-to-register paths
       detour round the macro.
     - serious
     - Still open. A fence for each large unit in the band that its data
       flow calls for (``flow/regions.tcl``) kept the power unit off the
       rows but cost 1.2 ns of placed slack, so it stands behind
       ``ADWA_REGIONS=1``. Without fences, the gate moves to the centre of
       its registers and a strong buffer drives its branch; the unit's paths
       then missed by 0.231 ns at sign-off (``closure_frozen_rtl``) and were
       not among the worst paths of sign-off's report in
       ``closure_merged_rtl``, whose worst paths run from the FFT into the
       spectral unit. In ``closure_balanced`` and ``release_1_0`` (no fences,
       balanced tree) setup is met everywhere (+0.219 and +0.128 ns), so the
       detour costs no slack there. With fences the current flow stops at
       the clock tree (``DPL-0036``, 593 cells, 555 of them tree cells
       inside the fences), so the fences have not been routed.
     - ``make check-floorplan`` and ``check-floorplan-bad``, runs
       ``placement_regions``, ``closure_frozen_rtl``,
       ``closure_merged_rtl`` and ``closure_balanced``
   * - R19
     - The IR drop was fed over the whole length of every TopMetal1 stripe,
       which is more even than the chip's TopMetal2 straps feed it, so the
       figure was optimistic.
     - moderate
     - Sign-off feeds both nets only where assumed TopMetal2 straps at a
       200 µm pitch a net cross the stripes (``scripts/ir_sources.py``). The
       drop rose from 0.17% to 0.173% on VDD and from 0.08% to 0.089% on VSS.
     - sign-off ``ir`` on the ``clean_checkout`` database
       (``runs/ir_feed_points.rst``), ``make ir-sources`` and ``ir-sources-bad``
   * - R20
     - Release 1.0 balances the compute tree to its deepest branch: mean
       insertion 4.34 ns, latest register 5.10 ns at the slow corner, with
       157 delay buffers on the ungated side drawing 1.66 mW in every
       condition.
     - serious
     - The tree is built by structure (``flow/clock_structure.tcl``): an
       H-tree trunk to 8 taps, unit gates at the taps, unit trunks behind
       the gates, register-group gates copied by region, and tiers of fixed
       depth. No delay is added to balance branches.
     - trials in ``runs/clock_tree_trials.rst`` (tree stage and global
       route); run ``release_1_1``: insertion 2.023 / 2.714 / 3.196 ns
       (minimum, mean, latest; slow corner, extracted) against 3.894 /
       4.337 / 5.098 ns, ungated compute tree 1.19 mW against 3.00 mW
       (``make power-breakdown``)
   * - R21
     - The README names release 1.0 by the tag ``v1.0``, but a clone of the
       repository as delivered carries no tags.
     - moderate
     - The README's releases table names each release by its commit, run,
       verdict and the date of the run.
     - README, Releases
   * - R22
     - Release 1.0's worst setup path starts at the late-clocked compute
       reset synchronizer, crosses ten levels of ``buf_2`` that repair built
       on the reset (3.9 ns) and ends at the spectral unit's gate enable.
     - moderate
     - ``flow/reset_tree.tcl`` builds each synchronized reset at global
       placement as a tree of the fanout limit with ``buf_4``, ``buf_8`` and
       ``buf_16``; the synchronizer is clocked at the registers' depth,
       about 1.3 ns after the unit gates.
     - ``clock_a_reset``: five levels, 2.1 ns from the synchronizer's output
       to the last pin, 4.1 ns of recovery slack at global route; run
       ``release_1_1`` (flow's final report): recovery slack 4.34 ns, the
       reset into the gate enables 3.70 ns, and the worst setup path runs
       from ``u_engine/spectral/quantize_valid`` to the enable of the FFT's
       register-group gate copy ``_4072_`` (+0.13 ns), whose clock leads the
       launching register by 0.97 ns
   * - R23
     - In ``clock_a`` every unit gate was copied into each region, so the
       ungated tree reached 107 gate copies through 31 H-tree buffers and a
       level of ``buf_8`` in every region: about 2.3 mW estimated against a
       target of 1.50 mW.
     - serious
     - Unit gates are not copied. They stand at the taps of an 8-tap trunk
       and drive their unit trunks behind the gate (``clock_b`` onward).
     - ``clock_b5`` estimate; ``make power-breakdown`` on runs
       ``release_1_1_a`` (1.200 mW) and ``release_1_1`` (1.19 mW), against
       3.004 mW for ``release_1_0``
   * - R24
     - Each SRAM's 64 capture registers were split across two regions and
       two gate copies, so the macro clock followed the earliest capture
       register by up to 210 ps (``rep``), against 90 ps.
     - serious
     - A unit gate's own registers are grouped by trunk box, so the capture
       registers hang on one unit branch, and the macro's pin goes to the
       capture leaf whose arrival, with the pin's own load, falls mid-way in
       the capture registers' spread.
     - flow clock report of ``clock_b6`` (within 50 ps at the tree stage);
       ``release_1_1_a`` missed (up to 130 ps, the pin on a capture leaf);
       ``release_1_1``, with the pin on a leaf of its own: within 81 ps
       (extracted, slow corner)
   * - R25
     - Copies of a unit gate across the die must all take the gate's
       enable: a ``samples`` copy's clock led its launching register by
       1.51 ns, not the plan's 0.8 ns, and its enable slack was −0.01 ns at
       global route.
     - moderate
     - Unit gates are no longer copied (R23), and the plan gives the lead
       of a unit gate as about 1.3 ns and of a register-group gate as about
       0.5 ns. ``flow/gate_skew.tcl`` stays in the ECO.
     - run ``release_1_1``: setup met at sign-off everywhere, gate enables
       included; the ECO's gate-skew step moved no gate (in its first round
       the sequencer's gate missed by 0.079 ns with too little room in its
       branch, and setup repair closed it)
   * - R26
     - The fabric nets given to the tree builder on their own spread the
       fabric registers 0.586 ns, and ``irq`` stood 302 ps above the fabric
       mean, over sign-off's port-skew bound of 300 ps.
     - serious
     - The tree builder runs with the compute pin taken off its loads, as in
       release 1.0, and the structural fixes of ``flow/clock_sinks.tcl``
       apply to the fabric clock (``clock_b4``).
     - ``clock_b4``: fabric registers 1.464 to 1.880 ns (``irq`` 1.880 ns,
       0.32 ns above the mean at the tree stage); run ``release_1_1``:
       sign-off ``clocks`` passed, port skew included
   * - R27
     - Tiers 2 and 3 had no bound on their reach: 171 tier-3 buffers drove
       sinks over more than 300 µm, and 52 register clock pins exceeded
       150 ps of slew at typical.
     - moderate
     - Tier-3 leaves reach at most 150 µm (half perimeter) where the level
       above keeps its fanout, and a tier that would need a third level stops
       the stage with an error.
     - run ``release_1_1``: sign-off ``clocks`` passed (clock slew at
       typical at most 150 ps)
   * - R28
     - The derivation of the expected arrival left out wire delay, and the
       scripts did not route the trunk on Metal4 and Metal5 as the plan said.
     - minor
     - Clock nets that drive only buffers route on Metal4 and Metal5
       (``set_routing_layers -clock``), and the derivation counts the wires.
     - specification, Release 1.1; run ``release_1_1``'s final clock
       report (mean 2.714 ns against the derived 2.6 ns)
   * - R29
     - Trunk points moved up to 102 µm off their centres for the SRAM halos,
       and the spine's third buffer depended on 0.7 µm of length.
     - minor
     - The spine has a buffer every 500 µm (two over about 900 µm). The
       8-tap trunk's points fall on no SRAM halo: after legalization its 15
       H-tree buffers stand within 12 µm of their points.
     - ``clock_b5`` tree-stage database (two spine buffers, 8 taps)
   * - R30
     - The reset tree had not run in the reviewed trial, and nothing kept
       repair from restructuring it.
     - minor
     - ``clock_a_reset`` and every later run from global placement build it.
       Repair may resize its buffers; the recovery and removal checks of
       sign-off judge the result.
     - ``clock_a_reset`` log (five levels); run ``release_1_1``: sign-off
       ``slack`` passed, recovery and removal included
   * - R31
     - The floorplan section said that each large unit is fenced into its
       band and that the floorplan check holds every fence, while the flow
       places without fences by default (``ADWA_REGIONS=0``) and the check
       then asserts that there are none.
     - moderate
     - The section describes the floorplan as built, with the unit grouping
       that placement gives and the picture shows, and the fences as an
       option with their measured cost and run.
     - ``make check-floorplan`` (no unit fence)
   * - R32
     - ``u_engine/cg1/enable_q`` loads 299.3 fF against 300 fF at the slow
       corner in run ``release_1_1``, 0.7 fF of margin, and the chip's own
       extraction can put it over.
     - moderate
     - Capacitance and slew at least 5% under the limit on every net at
       every corner, a target of release 1.2 on the ECO's database.
     - run ``release_1_2_a``: worst capacitance 284 of 300 fF and worst
       slew 2.357 of 2.507 ns at the slow corner (5.3% and 6.0% under),
       sign-off ``electrical`` in ``release_1_2_a_release`` (SIGNOFF PASS)
   * - R33
     - The README ran to about 17,600 characters, most of them release
       narratives that the run records already hold.
     - minor
     - The README is cut to the design, the picture, the status, the
       releases and the targets, and each release points to its run record.
     - README: design, picture, status, releases, release 1.2 targets,
       release 1.1 figures, open items and use, about 19,100 characters, of
       which the two target tables hold about half; release 1.1's targets
       against release 1.0 moved to ``runs/release_1_1.rst``
   * - R34
     - Kept with the satellite's exclusion, the pick after an abort by a
       cleared enable puts a ready slot of the aborted satellite at priority
       14 behind a slot of another satellite at priority 2.
     - serious
     - Nothing was detected, so the pick is made without the exclusion, as
       after a slot end without a detection.
     - ``detect`` (``make eco-bench`` at ``7a90627``): slots of the aborted satellite at priorities 14
       and 6 and one of another at 2 are taken in that order
   * - R35
     - The register file applies a write two registers after it accepts it,
       and a resettled pick needs four registered stages, so a hand-off
       counted from the acceptance takes 8 cycles, over 6.
     - serious
     - The hand-off is counted from T0 = A + 3, the first cycle in which
       ``u_scheduler.slot_state`` holds the slot idle, and derived through
       the pick's stages (5 cycles).
     - ``abort_handoff_cycles`` 5 in ``detect``, ``coherent2``,
       ``extremes`` and ``backpressure`` (``make eco-bench`` at ``7a90627``), and the specification's
       derivation
   * - R36
     - A second abort while the first slot's requests still drain behind a
       stalled source leaves three aborted replay requests outstanding, one
       more than the loader allows beside a new slot's request.
     - serious
     - The specification gives the outcome. The next slot's first request
       waits for the oldest drained request's last beat, and the 6-cycle
       bound holds only while at most two drain (see R39).
     - ``detect`` (``make eco-bench`` at ``7a90627``): three aborts by cleared enables behind a stalled
       replay source, the next request two cycles after the oldest drain's
       last beat
   * - R37
     - The bench already has twelve runs, the most that ``signoff`` takes, so
       the abort's cases can't get runs of their own. Two register writes
       can't land in adjacent compute cycles, so a case that writes again
       during the hand-off needs the next access.
     - moderate
     - The cases join existing runs other than ``workload``, ``idle`` and
       ``partial``, whose activity the power targets compare. A second write
       uses the next register access, in A + 12 at the earliest.
     - the cases in ``detect``, ``coherent2``, ``extremes``,
       ``backpressure``, ``registers``, ``reset_compute`` and
       ``reset_fabric``, 16 of 16 items in 39 s (``make eco-bench`` at ``7a90627``); ``.ci/run`` with
       both configurations 879 s in a clean clone of ``8599dca``
   * - R38
     - Release 1.1's own bound (setup no less than release 1.0's +0.128 ns)
       leaves 6.4 ps of its +0.13464 ns for the abort's logic and any
       electrical repair, which cost 27 ps of setup in run ``release_1_1_a``.
     - moderate
     - Setup and hold of at least 0 at sign-off replace the bound, and the
       setup given up is recorded with its cause (see R48).
     - sign-off ``slack`` on the ECO's database, run ``release_1_2_a``
       (``release_1_2_a_release``, SIGNOFF PASS): setup +0.166703 ns, hold
       +0.052671 ns, no setup given up
   * - R39
     - With the replay source stalled in slot 0's load, the enables of slots
       0 and 1 (both of satellite S) are cleared 14 cycles apart, so two
       aborted requests drain and slot 2 of S is taken with its first request
       accepted beside them. A detection of S in cycle 339 aborts slot 2,
       three requests drain, and slot 3's first request waits for the oldest
       drained request's last beat, high in cycle 551, 212 cycles after the
       detection against requirement 8's 6.
     - serious
     - No RTL change. The loader's 2-bit counts hold three requests only
       while draining, and widening them would add registers, which the ECO
       does not. The specification states that three aborts within one stall
       (three detections in release 1.1, also cleared enables in release
       1.2) make the request wait for the oldest drain's last beat, which
       misses requirement 8 for that detection, a known limit of release 1.2
       listed in the README.
     - ``detect`` (``make eco-bench`` at ``7a90627``) checks the wait with three aborts by cleared
       enables. The review's own case, two cleared enables and then a
       detection, is not in the testbench.
   * - R40
     - Slot 0 of S is aborted by a cleared enable while slot 3 of U at
       priority 15 and slot 1 of S at priority 2 are ready, and T0's pick
       names slot 3. A detection of U in T0 + 4 retires slot 3, slot 1 is
       taken in T0 + 9 and the request is high in T0 + 10. With three aborted
       requests draining there is no bound, yet the target and the
       hand-off's "must" sentence carried no conditions.
     - serious
     - Both hold only with at most two aborted replay requests draining at
       T0 and no detection registered in A + 2 to T0 + 4. Otherwise the
       request follows a detection in T0 to T0 + 4 within 6 cycles (T0 + 10
       at the latest), and with three draining it follows the oldest drain's
       last beat.
     - ``abort_handoff_cycles`` (``make eco-bench`` at ``7a90627``) and detections in A + 2 in
       ``backpressure``. Detections in T0 to T0 + 4 are not in the
       testbench.
   * - R41
     - HANDOFF_MAX also counts cleared-enable hand-offs in release 1.2, so
       ``handoff_cycles`` (limit 6), the larger of the port measurement and
       HANDOFF_MAX, reads 10 after the cleared enable of R40, in which no
       detection aborts a bin. A run that covers the abort's cases then fails
       the detection figure even when every detection hands off in 3 cycles,
       and the figure can't tell a detection miss from an enable miss.
     - moderate
     - The counters count both kinds, as the patch does. Release 1.2's
       ``handoff_cycles`` is the larger of the port measurement and
       HANDOFF_MAX over both kinds, leaving out only a wait for the oldest
       of three aborted requests, which the testbench checks on its own, so
       it reads 5, the cleared enables' hand-off, against release 1.1's 3.
       The counters are checked against the port measurement case by case.
     - ``handoff_cycles`` 5 (``make eco-bench`` at ``7a90627``)
   * - R42
     - A detection of S registered in A + 2 aborts the bin at T0, and the
       request is high in T0 + 2 while HANDOFF_LAST reads 3, counted from
       the detection. A one-bin slot whose inverse transform ends with
       ``fft_done`` in cycle 758 and whose write is accepted in 755 to 757
       has its slot end reach the scheduler in A + 2 to T0 + 1. It is not
       aborted, the request is high in T0 + 5, and HANDOFF_LAST keeps its old
       value. Both fell inside ``abort_handoff_cycles``, whose check against
       HANDOFF_LAST then fails.
     - moderate
     - The figure covers only cleared-enable aborts with no detection
       registered in A + 2 to T0 + 4, no slot end reaching the scheduler in
       A + 2 to T0 + 1 and at most two aborted replay requests draining at
       T0, and the HANDOFF_LAST check applies there only. The specification
       gives the expected HANDOFF_LAST of the other cases.
     - ``abort_handoff_cycles`` (``make eco-bench`` at ``7a90627``), with HANDOFF_LAST 3 after a
       detection in A + 2 (``backpressure``) and unchanged after a last
       inverse write in T0 − 1 (``extremes``)
   * - R43
     - A detection of S registered at T0, with T0's pick naming a slot of S,
       retires that slot in T0 + 1, the take is in T0 + 5 and the request
       high in T0 + 6. One of S in A + 2 gives T0 + 2. The interface gave 5
       cycles with an open delay, and its concurrent-requests row did not say
       whether the detection was in A + 2 or T0.
     - moderate
     - The interface's Release 1.2 section gives the request's cycle for each
       detection timing and for three drains, and the concurrent-requests
       row names A + 2.
     - ``backpressure`` (``make eco-bench`` at ``7a90627``), detections of the same and of another
       satellite in A + 2. Detections registered in T0 are not in the
       testbench.
   * - R44
     - The target is counted from T0, but its reason said that re-planning
       firmware waits no longer than after a detection. Worked from the
       acceptance A, the slot is idle in A + 3, the abort acts in A + 4, the
       take is in A + 7 and the request high in A + 8, so the firmware waits
       8 cycles.
     - moderate
     - The target is stated as the block's latency from T0, the slot table's
       clear, with the firmware's view of 8 cycles from A, and the reason
       makes no claim about the firmware's wait.
     - specification
   * - R45
     - A one-bin slot's inverse transform ends with ``fft_done`` in cycle
       758. With the write accepted in 756 the bin is complete, is reported,
       and its slot end reaches the scheduler in T0, but the phase table
       pointed to the row of an aborted last bin, which gives no result and
       no slot end.
     - moderate
     - The row points to "The write reaches a slot whose last bin has already
       ended", and "The slot's last bin" covers only an aborted last bin.
     - specification
   * - R46
     - The Scheduler section still said that clearing enable lets an active
       slot finish its bin, that a slot ending without a detection has no
       latency limit, and that the next slot's first replay request does not
       wait for a drain, against the Release 1.2 section.
     - moderate
     - The first two are marked as release 1.1's and refer to the Release 1.2
       section. The drain rule holds while at most two aborted requests
       drain, and refers to the three-drain case.
     - specification
   * - R47
     - The register accesses' spacing was derived as more than 82 ns, 10.1
       compute cycles, which supports only A + 11. An access in A + 11 would
       clear CONTROL.enable in T0 + 9 and stop the latest take after a
       detection in the window.
     - minor
     - The spacing is derived from the bridge's registered stages, more than
       5 compute and 5 fabric cycles (90.7 ns, 11.1 compute cycles), so
       A + 12 at the earliest, and 12 to 14 cycles over the clocks' phases.
     - specification
   * - R48
     - The setup row's reason said that release 1.1's bound left 6.4 ps for
       the abort's logic on the control critical path and the repair margin
       step, which cost 27 ps in run ``release_1_1_a``. Release 1.1's worst
       path runs from ``u_engine/spectral/quantize_valid`` to an FFT gate
       enable (+0.13464 ns), the scheduler's paths had +0.20 ns, and the
       27 ps came from the electrical ECO trial, while the margin step raised
       setup from +0.077 to +0.135 ns.
     - minor
     - The reason names the 5% capacitance margin as what costs setup, with
       the trial's figures (1.1 times the slow corner's capacitance,
       ``buf_8`` at 14 drivers, setup from +0.077 to +0.050 ns).
     - specification; run ``release_1_2_a`` gave up no setup (+0.1667
       against +0.13464 ns)
   * - R49
     - The result-backpressure and stalled-source rows said that the next
       slot's first request is issued at T0 + 5, where it is issued in T0 + 4
       and high in T0 + 5. The text also had a slot aborted with two accepted
       requests, but a running slot has at most one replay request of its
       own outstanding, so two draining requests need an earlier abort and
       three need three aborts in one stall.
     - minor
     - Reworded, and the three-drain case is described as three aborts
       within one stall.
     - specification
   * - R50
     - Requirement 8 missed after three aborts within one stall, listed as a
       limit in release 1.2 (R39).
     - serious
     - Release 1.3: while aborted replay requests drain, the pick leaves out
       every slot whose satellite has a bin waiting for its scan, so at most
       two requests drain at a detection and the next slot's first request
       goes out at the take.
     - ``detect`` and ``backpressure`` (R39's and R55's cases), detection
       figure ``handoff_cycles`` (run ``release_1_3_function``)
   * - R51
     - Abort cases left out of release 1.2's bench: detections in T0 to
       T0 + 4, a slot end in A + 2 to T0 + 1, the abort of a second
       millisecond's sum, and R39's own case.
     - moderate
     - Cases added to existing runs.
     - ``backpressure`` (ten detections in T0 to T0 + 4, own and other
       satellite), ``extremes`` (slot ends in A + 2, T0, T0 + 1, a bin
       entering the queue in A + 2, and a slot end in T0 + 1 with a request
       draining), ``coherent2`` (second millisecond),
       ``detect`` (R39) in run ``release_1_3_function``
   * - R52
     - The README grew to 20,600 characters, with two full target tables.
     - minor
     - The README keeps the design, the picture, the releases, the status,
       one target table of the current release and the open items, under
       10,000 characters. Older releases' figures are in their run records.
     - ``README.md``
   * - R53
     - The empty-folder build and its sign-off took two commits, because the
       views named their run in a header line.
     - moderate
     - Release 1.3's views name the release (``ECO_VIEWS_RUN`` is
       ``release_1_3`` in every run that builds them), so their content does
       not depend on the run, and one empty-folder run is made at the release
       commit.
     - open: release 1.3's database does not close yet, so no views and no
       empty-folder run exist (README, open items)
   * - R54
     - The ECO picture was not made by the build, and its legend counted 265
       cells against 258 added (seven antenna diodes, which ``[frozen]``
       leaves out).
     - minor
     - ``make eco-image`` and ``make eco2-image`` draw the final layout with
       the cells that ``scripts/eco_added.py`` finds added, fill and diodes
       left out as ``[frozen]`` counts them. On release 1.2 it gives 258
       added, 27 removed and 0 resized, the record run's figures.
     - ``scripts/eco_added.py`` on release 1.2 (258, 27, 0); on release
       1.3's best database so far, ``release_1_3_j`` (``93a5dec``, not signed
       off), ``make eco2-image`` draws 1,968 cells, equal to ``[frozen]``'s
       ``cells_added`` in ``release_1_3_j_signoff``; the released picture
       waits for a signed-off database
   * - R55
     - Detections chain aborts within one stall: with ``result_ready`` low,
       bins X (S) and Y (T) of two ended slots wait, two cleared enables leave
       two requests draining, and a slot of S is taken beside them. X's
       detection aborts it (three drain), a slot of T raises its request, and
       Y's detection aborts that slot: four drain.
     - serious
     - Slots of S and T are left out while the requests drain.
     - ``backpressure`` (R55's case: no slot of S or T taken during the
       drains, the later detection hands off in 3), run
       ``release_1_3_function``
   * - R56
     - A detection in T0 shares one abort with a cleared enable: ``engaged``
       is already low, so ``abort_q`` rises in T0 + 1 from both causes and
       the loader sees a cleared enable's abort.
     - moderate
     - The specification counts the shared abort as a detection hand-off
       from D, in T0 + 5 (T0 + 6 when T0's pick is retired by it).
     - ``backpressure`` (detections in T0 to T0 + 4 with HANDOFF_LAST), run
       ``release_1_3_function``
   * - R57
     - A clear of the settled pick's enable reaching the scheduler in D + 1 or
       D + 2 after a detection in D put the next slot's first request in
       D + 7 or D + 8.
     - serious
     - A clearing SLOT_CONTROL write, or a SLOT_SATELLITE write, leaves its
       slot out of the candidates from the cycle in which the register file
       presents it (A + 1).
     - ``detect`` (clear presented in D + 1: 6 cycles; in D + 2: 3 cycles,
       then a cleared-enable abort; SLOT_SATELLITE writes in D and D + 1: 4
       and 5 cycles), run ``release_1_3_function``
   * - R58
     - ``handoff_cycles`` took the larger of the port measurement and
       HANDOFF_MAX over both kinds of hand-off, and left out the three-drain
       wait.
     - moderate
     - ``handoff_cycles`` covers detection hand-offs only, with nothing left
       out, and ``abort_handoff_cycles`` the cleared-enable ones.
     - figures of run ``release_1_3_function``
   * - R59
     - A pick that always leaves out slots of a satellite with a waiting bin
       inverts priority after every ordinary slot end: the slot's last bin
       waits for its scan, so the next slot of the same satellite is skipped
       and a lower-priority slot runs its whole search first (``detect``:
       slot 4 at priority 6 before slot 3 at priority 8).
     - serious
     - The slots are left out only while aborted replay requests drain.
       Without drains the pick is release 1.2's, as requirement 1 asks.
     - ``detect``, ``coherent2``, ``extremes`` with release 1.2's orders of
       takes, run ``release_1_3_function``
   * - R60
     - A detection registered in the cycle in which the active slot's last
       bin completes ends the slot without an abort, and the slot end's
       ``settle`` put the next slot's first request in D + 7. No hand-off
       counter started.
     - moderate
     - ``settle`` is loaded by a slot end only while ``engaged`` is high, and
       the hand-off counters start on that detection too, from D.
     - ``detect`` (a detection placed in the cycle in which the active slot's
       last bin completes: first request in D + 3, HANDOFF_LAST 3, the slot
       retired), run ``release_1_3_function``
   * - R61
     - A detection of another satellite during a cleared-enable abort could
       give D + 7 with a bin of the aborted slot entering the queue in A + 2,
       while the plan counted such detections in ``handoff_cycles``.
     - moderate
     - A detection that aborts nothing hands nothing off. The tables give
       its cycles, T0 + 5 to T0 + 10, and ``handoff_cycles`` leaves it out.
     - ``backpressure`` (detections of another satellite in T0 to T0 + 4,
       checked against their cycles), run ``release_1_3_function``
   * - R62
     - The reset value of ``bin_waiting`` was not stated.
     - minor
     - Cleared by a compute reset, in the register table.
     - ``reset_compute``, run ``release_1_3_function``

