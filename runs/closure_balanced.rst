Closure flow with the balanced clock tree
=========================================

Run ``closure_balanced`` rebuilt the RTL of ``closure_merged_rtl`` (the same
netlist: synthesis, floorplan, pins, scan and grid gave the same databases)
from global placement to GDS and views in a separate checkout, with placement
and the tree at four threads and routing and the ECO at eight. Its stages
come from these commits, because the ECO changed while the run went on:

- global and detailed placement: ``7c22d42``;
- clock tree, global and detailed route: ``cadbabd``;
- first ECO round: ``35b2d45``;
- second and third ECO rounds: ``1bd7d3c`` (the third ran in a scratch
  folder with the same scripts, and ``0239b37`` added it to ``flow/flow.mk``);
- fourth ECO round: the scripts of ``1bd7d3c`` with 5% margins to the
  capacitance and slew limits in the ECO's design repair, in a scratch
  folder; ``6de5b42`` put both into the flow;
- final database, GDS and views: ``6de5b42``, at eight threads; views
  committed at ``675df37``, where sign-off ran.

``make`` on ``6de5b42`` or later runs four ECO rounds, each with the
weak-driver step of ``flow/weak_drivers.tcl`` and the repair margins, which
the earlier rounds of this run did not all have, so a rebuild can differ
from this run in the cells that those steps add.

What changed against ``closure_merged_rtl``, each for a cause that the run
records named:

- **Clock tree** (``flow/clock_balance.tcl``). The tree builder's 493 delay
  buffers were all ``buf_8``; those that drive one load within 25 µm are
  ``buf_4`` now (187 in this run). The 28 unit gates' branches are then
  balanced: each branch's mean register arrival is brought up to that of the
  latest branch of 100 registers or more, with ``buf_2`` stages in front of
  the gate (65 stages in front of 14 gates). At the tree stage, slow
  corner, the branches of 100 registers or more went from 3.63 to 4.69 ns
  to 4.63 to 4.72 ns; small branches later than the target stay as they
  are (up to 5.13 ns).
- **Spread leaves** (``flow/clock_sinks.tcl``). Leaves whose sinks spread
  300 µm or more are split by place (153 leaves); the worst clock slew of
  ``closure_merged_rtl`` was on such a leaf, 650 µm across.
- **Capture registers** (``flow/capture_place.tcl``). Each SRAM read-capture
  register and its test multiplexer stand under their own A_DOUT pin (1,440
  cells).
- **Repeaters and repair** (``flow/load.tcl``, stage scripts). Repair cuts
  wires at 1.4 mm; chains of single-load rebuffer cells are taken out after
  setup repair at the tree and global-route stages, and setup repair runs
  once more with sizing only; design repair runs again after setup repair at
  global route.
- **ECO** (``flow/eco.tcl``). Two rounds, the second on the extraction of
  the first; input-port hold paths under 0.12 ns get a delay cell
  (``flow/port_hold.tcl``); clock drivers of pins over 180 ps of slew at the
  slow corner go up a size (``flow/clock_slew.tcl``); a gate whose enable
  misses gets stages in front when its branch has the room
  (``flow/gate_skew.tcl``); weak drivers on failing paths get a ``buf_8``
  (``flow/weak_drivers.tcl``, second to fourth rounds only in this run).
  A third and a fourth round repair on the extraction of the round before;
  design repair keeps 5% of margin to the capacitance and slew limits
  (fourth round only in this run).

Trials that led here
--------------------

All from the placed database of ``closure_merged_rtl`` unless named, timed
with placement parasitics at the slow corner after the tree stage's repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Flow of ``closure_merged_rtl`` (reference)
     - −0.513 ns, TNS −7.8 ns, 2,301 hold buffers
   * - Balance stages behind the gates (``ctsA``)
     - −1.063 ns; enable of the sample loader's gate −4.25 ns before repair,
       and repair strung 25 ``buf_2`` rebuffer cells on one path. Rejected:
       the gate's clock stays early while its registers move later.
   * - Balance stages in front of the gates (``ctsB``)
     - −0.265 ns, TNS −3.1 ns, 2,166 hold buffers; 29 chained rebuffer cells
   * - ``ctsB`` with the chains removed and a sizing-only setup pass
     - −0.31 ns at the sample loader's gate enable alone, TNS −0.31 ns
   * - Leaf split measured from the driver over 150 µm (``ctsB``)
     - 366 leaves, 1,336 added buffers; the threshold became a sink spread
       of 300 µm
   * - Global placement with capture placement and 1.0 / 1.4 mm repeaters
       (``gpG1``, ``gpG3``)
     - 0 then 1,440 capture cells moved (the first version missed the test
       multiplexer); detailed-placement slack −0.02 ns; 1.0 mm drew RSZ-0065
       (under the resizer's 1,352 µm), so 1.4 mm was kept
   * - ``repair_design -buffer_gain 4`` (``gpG2``)
     - −0.05 ns at detailed placement, no violation; the option is
       deprecated (RSZ-0149), not adopted
   * - Third ECO round with ``-setup_margin 0.1`` on the first second-round
       database (``b_r3``)
     - estimates +0.102 ns, extracted −0.274 ns (was −0.110): the new worst
       path is another ``nand4_1`` multiplexer end. Not adopted; led to
       ``flow/weak_drivers.tcl``.

Flow, stage by stage
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (µm²)
   * - global placement, after repair
     - +0.02
     - 0.00
     - n/a
     - n/a
   * - detailed placement
     - −0.026
     - −0.03
     - −0.65 (no tree)
     - 2,323,546
   * - clock tree, after repair
     - −0.162
     - −0.16
     - +0.10
     - 2,455,959
   * - global route, after repair (no overflow)
     - −0.504
     - −0.61
     - −0.00
     - 2,467,807
   * - detailed route, extracted, before the ECO
     - −0.40
     - −2.24
     - −0.00
     - n/a
   * - first ECO round, extracted
     - −0.47
     - −2.72
     - −0.12
     - n/a
   * - second ECO round, extracted
     - −0.03
     - −0.09
     - +0.02
     - 2,473,211
   * - third ECO round, extracted
     - +0.247
     - 0.00
     - +0.05
     - 2,474,622
   * - fourth ECO round, final, extracted
     - +0.219
     - 0.00
     - +0.03
     - 2,475,060

The tree stage moved 107 registers from trunk nets onto 88 leaves, split 153
spread leaves, split 36 nets to the fanout limit (744 buffers added in all),
made 187 delay buffers ``buf_4`` and put 65 balance stages in front of 14
gates. Its only miss after repair was the sample loader's gate enable.
At global route the worst path was that enable again (−0.50 ns, from the
``replay_request_ready`` input through an ``sg13g2_nand4_1`` driving a long
wire), and the scheduler's and sequencer's gate enables missed by 0.04 and
0.02 ns.

The first ECO round moved the sample loader's gate 2 stages later, upsized 5
clock drivers, gave 3 input-port hold paths a delay cell, buffered 31 long
nets and rerouted 1,186 nets; extracted, it read −0.47 ns with the worst
paths in the scheduler's slot multiplexers. The second round put 4 stages in
front of the sequencer's gate (the scheduler's gate was left: its branch had
no room), buffered 39 weak drivers, gave 7 input-port hold paths a delay cell
and rerouted 532 nets:

.. code-block:: text

   flow: gate u_engine/sequencer/gate.latch_gate enable -0.257 ns, 4 stages in front, branch room 0.387 ns
   flow: gate u_scheduler/u_clock_gate.latch_gate enable -0.406 ns, its branch has -0.470643 ns of room: left
   flow: 39 weak drivers on paths under 0.3 ns given a buf_8 at their pin
   flow: 7 input-port hold paths under 0.12 ns given a delay cell
   flow: 532 nets rerouted
   flow: ECO leaves 0 route violations, 0 antenna nets, open pins none

After the second round the worst paths were the FFT's ``pass_replica``
into the spectral unit's ``align_pair`` again, at −0.03 ns (−0.667 ns in
``closure_merged_rtl``). The third round found the enables met, buffered 1
weak driver, gave 44 input-port hold paths a delay cell and rerouted 608
nets; its final report read +0.247 ns setup and +0.05 ns hold, and sign-off
on it (``23a2980``) passed every check it ran but ``electrical``: one output,
``u_engine/engine_busy`` Q, drove 304.9 fF against 300 fF, which the flow's
own extraction read under the limit. The fourth round keeps 5% of margin to
the limits in design repair: it repaired 13 nets near the capacitance limit
and 2 near the slew limit, gave 11 input-port hold paths a delay cell and
rerouted 337 nets:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 13 capacitance violations.
   [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
   flow: 11 input-port hold paths under 0.12 ns given a delay cell
   flow: 337 nets rerouted
   flow: ECO leaves 0 route violations, 0 antenna nets, open pins none

Its final report reads +0.219 ns setup and +0.03 ns hold.

A first pass of the two ECO rounds, with round one of ``8eb2e2a`` and round
two of ``35b2d45`` (no weak-driver step), read −0.110 ns with hold +0.04 ns;
its database was kept aside and used only for the third-round trial above.


Sign-off
--------

``signoff run signoff/adwa_acq.toml --record`` with every check but ``drc``,
twelve cores, on ``675df37`` in the run's checkout (about 900 s):

.. code-block:: text

   PASS  rebuilt, design, size, structure, bench, antenna, equiv, placement,
         coverage, crossings, grid, electrical, parasitics, slack, corners,
         macros, exceptions, clocks, constrained, gatesim, sdc, power,
         routing, mutants, ir, rtl, lvs, goals
   SIGNOFF PARTIAL adwa_acq (not signed off): 28 passed; not applicable: lock,
         frozen, levels, faults, record; not run: drc

   slack       setup 0.219479 ns (func, slow), hold 0.03236 ns
   electrical  no pin over; worst capacitance 293.5 fF of 300
               (u_engine/power/lane_power[0][47] Q), worst slew 0.5869 of 0.5952 ns
   clocks      clock slew 132.91 ps at typical (at most 150); port skew
               compute_clk 0.260 ns, fabric_clk 0.257 ns (at most 0.5)
   ir          VDD 0.14475%, VSS 0.12517% at the 200 um strap crossings
   mutants     27 of 30 (90%), control 16 of 20 (80%); coverage 99.04% lines,
               97.12% branches; gatesim 24 of 24; rtl 10552 of 10565 next
               states proved, 0 differences in 64 random runs
   figures     power_mw 59.93 (workload, typical), clock_latency_ns 4.865,
               cell_area_um2 1,374,854, utilisation 64.2%, wire 5,806,742 um

``drc`` ran afterwards on the same GDS, in a run of its own
(``signoff run signoff/adwa_acq.toml --only drc -j 8``, same checkout), and
passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7016 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL adwa_acq (not signed off): 1 passed; not run: lock, design, ...

Every check of ``signoff run`` has therefore passed on this database, but in
two runs, so no single run gave SIGNOFF PASS. An earlier ``drc`` run on the
third round's GDS (``23a2980``) was stopped when the fourth round replaced
the database.

The sign-off on the third round's database (``23a2980``, every check but
``drc``) had passed 27 checks with ``electrical`` open at one pin
(``u_engine/engine_busy`` Q, 304.9 fF against 300), setup +0.24694 ns and
hold +0.051241 ns; the fourth round cleared that pin.

The project's own checks on the final database (``675df37``):

.. code-block:: text

   power-ratio       idle 11.6% (4.817 of 41.545 mW), partial 44.6% (18.545 mW),
                     transform busy 33.33% of the partial window: PASS
   check-routed      PASS; check-floorplan PASS; ir-sources PASS
   netlist-checks    scan shift: 8 chains shift through exactly their length;
                     clock-gate share 99.6%; cell count 59,475; each failing
                     case fails
   views-readback    FAIL at every corner on one group: replay_out hold, model
                     above the block by 0.040 (fast), 0.061 (slow) and 0.063 ns
                     (typical), tolerance 0.040; 69 of 72 figures agree

On the third round's database (``23a2980``) the rest of the own checks ran
too:

.. code-block:: text

   power-breakdown   ungated compute tree 3.02 mW, of which 157 ungated delay
                     buffers 1.66 mW (2.26 mW in closure_merged_rtl)
   check-floorplan   PASS, and its failing case fails (check-floorplan-bad)
   netlist-checks    scan shift: 8 chains shift through exactly their length;
                     clock-gate share 99.6% (10,156 of 10,197 flops); cell count
                     59,475 within the planned 60,000; each failing case fails
   ir-sources        PASS, and its failing case fails
   check-routed      79,102 nets, 0 with open pins: PASS; failing case fails
   views-readback    replay_out hold at typical 43 ps apart, the only miss;
                     views-readback-bad fails as it must
   power-ratio-bad   the idle check misses (100.0%) on the workload's activity
   power-busy-bad    the busy check misses (96.8% of the window) on the
                     workload's activity

Against ``closure_merged_rtl``
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - ``closure_merged_rtl``
     - ``closure_balanced``
   * - Setup, slow (ns)
     - −0.667 at 35 endpoints
     - +0.219
   * - Hold, worst (ns)
     - −0.016 at 6
     - +0.032
   * - Slew / capacitance pins over (slow)
     - 11 / 18
     - 0 / 0
   * - Clock slew at typical
     - 275.2 ps at 32 pins
     - 132.9 ps, none over
   * - Compute port skew (ns)
     - 0.507
     - 0.260
   * - Workload power, typical (mW)
     - 58.82
     - 59.93
   * - Idle / partial-load ratio
     - 13.1% / 45.5%
     - 11.6% / 44.6%

Causes of what stays open
-------------------------

- **DRC.** Passed on the final database in a run of its own (above).
- **Views.** The replay outputs' hold figure of the Liberty model was 40 to
  63 ps above the block's at the three corners (tolerance 40 ps). The derate
  was not the cause: ``write_timing_model`` gives each output one arc, from its
  longest path, and ``replay_ready`` has a path 0.585 ns shorter. The views
  now carry an early model for hold, and were rebuilt from this database with
  it; the read-back then passes at every port (``runs/views_readback.rst``).
- **Rebuild.** The run's stages came from several commits (listed above); a
  ``make`` from a clean checkout of the current commit was not run.
