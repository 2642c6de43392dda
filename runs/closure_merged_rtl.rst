Closure flow on the merged RTL
==============================

Run ``closure_merged_rtl`` built the RTL with the review fixes (R13, R14, the
sample loader's busy-cycle gate enable and the word-by-word side pipe of the
``rtl`` item) from synthesis to GDS and views in a separate checkout of commit
``9f0085b``, with placement at four threads and routing at eight. Its flow
adds to that of ``closure_frozen_rtl`` the ``buf_8`` root buffer of the tree
(``runs/clock_tree_power.rst``), the trunk-leaf fix of
``flow/clock_sinks.tcl`` and the long-net buffers of the ECO
(``flow/long_nets.tcl``). The views were committed at ``999add8``, and
sign-off ran on that commit with ``--record`` and every check but ``drc``
(``build/signoff/adwa_acq`` of that checkout); ``drc`` ran in a run of its own
(``build/signoff/drc``).

Flow, stage by stage
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (µm²)
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 59,475 cells (55,732 logic)
   * - global placement, after repair
     - 0.00
     - 0.00
     - n/a
     - n/a
   * - detailed placement
     - −0.044
     - −0.07
     - −0.65 (no tree)
     - 2,314,418
   * - clock tree, after repair
     - −0.503
     - −0.50
     - +0.10
     - 2,443,797
   * - global route, after repair (no overflow)
     - −0.069
     - −0.21
     - +0.08
     - 2,454,756
   * - detailed route, extracted, before the ECO
     - −0.62
     - −8.26
     - −0.02
     - n/a
   * - final, extracted
     - −0.667
     - −10.98
     - +0.02
     - 2,460,833

The tree stage reported 17 gates behind a strong buffer, 113 registers moved
from trunk nets onto 94 leaves and 42 nets split to the fanout limit. The ECO
repaired setup to +0.012 ns on its estimates, then buffered 107 nets over a
limit, rerouted 1,611 nets and inserted 150 diodes in two antenna rounds:

.. code-block:: text

   flow: 107 nets over the slew or capacitance limit buffered beside their driver
   flow: 1611 nets rerouted
   [INFO ANT-0002] Found 70 net violations.
   [INFO GRT-0015] Inserted 144 diodes.
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 6 diodes.
   check_routed: 78442 nets, 0 with open pins, 0 pins
   flow: ECO leaves 0 route violations, 0 antenna nets, open pins none

Sign-off
--------

.. code-block:: text

   PASS  rebuilt, design, size, structure, equiv, rtl, crossings, coverage, bench,
         parasitics, corners, placement, grid, power, constrained, exceptions, sdc,
         macros, routing, gatesim (24 of 24), ir, mutants, lvs, goals
   FAIL  antenna      only its pending row, which nothing fails now
   OPEN  slack        setup/func/slow -0.66726 ns, u_engine/fft/pass_replica to
                      u_engine/spectral/align_pair[6]; 35 of 21828 endpoints, 10.98 ns in all
                      hold/func/fast -0.01619 ns, scan_in[7] to u_register_port.u_bridge/reg_ack SCD;
                      6 of 21773 endpoints
   OPEN  clocks       slew/typ 275.24 ps at u_engine/nc0/write_q CLK, 32 of 10487 pins;
                      port_skew/slow/compute_clk 0.50749 ns, 15 of 229 port registers
   OPEN  electrical   slew/slow 11 pins (worst u_engine/power/value[0][23] D 2.766 ns);
                      capacitance/slow 18 pins (worst u_engine/cg1/memory/A_DOUT[48] 139.2 fF, at most 64)
   rtl                10552 of 10565 next states proved, 0 differences in 64 random runs
   mutants            27 of 30 (90%), control 16 of 20 (80%); coverage 99.04% lines, 97.12% branches
   ir                 VDD 0.16158% (1.94 mV), VSS 0.072917% at the 200 um strap crossings
   figures            power_mw 58.82 (workload, typical), clock_latency_ns 4.077, clock_slew_ps 275.24

The ``drc`` run on the same GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7668 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

Its ``--record`` wrote no figure (``record``: the checks that ran gave no
figure), so ``runs/signoff.csv`` holds the figures of the main run only.

The flow's final report and sign-off read the same setup slack (−0.667 ns).

Against ``closure_frozen_rtl``
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - ``closure_frozen_rtl``
     - ``closure_merged_rtl``
   * - Setup, slow (ns)
     - −0.231 at 6 endpoints
     - −0.667 at 35
   * - Hold, worst (ns)
     - +0.035
     - −0.016 at 6
   * - Slew / capacitance pins over (slow)
     - 41 / 25
     - 11 / 18
   * - Clock slew at typical
     - 226.6 ps at 26 pins
     - 275.2 ps at 32 pins
   * - Compute port skew (ns)
     - 0.446
     - 0.507
   * - Antenna nets, opens
     - 0, 0
     - 0, 0
   * - Workload power, typical (mW)
     - not run
     - 58.82
   * - Idle / partial-load ratio (``make power-ratio``)
     - not run
     - 13.1% / 45.5%

Power ratios
------------

``make power-ratio`` on the routed netlist with the run's extraction, at the
typical corner, standard cells without the SRAMs and the capture path:

.. code-block:: text

   idle                532 to 42,962      2.167      3.194      0.018      5.379    13.1%    15%  met
   partial       28,960 to 1,978,000      6.987     11.727      0.018     18.733    45.5%    45%  MISSED
   workload      30,592 to 1,851,672     15.654     25.545      0.018     41.217   100.0%         full load
   partial: transform busy 33.33% of its window (u_engine/fft_busy high), must be 32.33% to 34.33%: met

Against ``flow_frozen_rtl`` (idle 7.49, partial 23.76, workload 49.07 mW)
every condition fell, the idle one most: the tree's branch roots and delay
buffers are ``buf_8`` in place of ``buf_16``, and the sample loader's gate
opens only in cycles that change a register behind it.

``make power-breakdown`` of the same runs:

.. code-block:: text

   part                                 idle    partial   workload
   compute clock tree, ungated         3.294      3.299      3.310
   gated clock nets                    0.276      4.707     11.285
   registers                           0.582      6.508     16.445
   combinational data                  0.749      3.741      9.700
   compute_clk delay buffers, ungated (175)      2.263      2.263      2.263

The 175 delay buffers ahead of the gates still draw 2.26 mW in every
condition (4.31 mW as ``buf_16`` in ``power_breakdown``). Moving them behind
their gates, as ``runs/power_breakdown.rst`` proposes, is the next step for
the partial load, together with the sequencer's gate, which its enable keeps
open 97% of the partial window.

Causes
------

- **Setup.** The worst paths run from the FFT's ``pass_replica`` into the
  spectral unit's alignment registers. The FFT registers are clocked 4.94 ns
  after the clock edge and the spectral ones 3.83 ns; the routed unit means
  are 4.40 and 3.91 ns, and were 4.36 and 3.96 ns already at the tree stage.
  The tree builder balances the gated branches only coarsely, and the
  ``buf_8`` tree leaves more of the spread than the ``buf_16`` one did. The
  net also fans out through five ``buf_2`` stages that repair built. The ECO
  reached +0.012 ns on its estimates, and the rerouted nets took it back to
  −0.667 ns.
- **Capacitance.** The long-net step of the ECO placed each buffer at its
  driver cell's origin. For an SRAM output that is the macro's corner, up to
  780 µm from the pin, so 18 SRAM data outputs drove that wire. Commit
  ``5651f3e`` places the buffer at the pin; it has not been run.
- **Clock slew and port skew.** The worst clock pins are SRAM write-side
  registers on long leaves, and the result port's registers are clocked
  0.5 ns after the mean of the compute port registers.
- **Hold.** Six scan-input and register-bridge endpoints at the fast corner,
  by 16 ps at most; the ECO's hold repair read them as met on its estimates.

ECO-only trial
--------------

``flow/eco.tcl`` and ``flow/final.tcl`` of commit ``5651f3e`` (long-net
buffers at the driver pin) ran on this run's routed database in a scratch
folder, six threads for the ECO. Sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, extracted, scaled)
     - ``closure_merged_rtl``
     - ECO trial of ``5651f3e``
   * - Setup WNS / TNS (ns)
     - −0.667 / −10.98
     - −0.782 / −13.96
   * - Hold (ns)
     - +0.02
     - +0.04
   * - Nets rerouted, diodes, opens
     - 1,611, 150, 0
     - 1,689, see log, 0
   * - Slew / capacitance violations (flow, all corners)
     - not counted
     - 8 / 17

The worst paths stay those of the FFT into the spectral unit, 0.1 ns worse
after the second reroute, and the capacitance misses did not clear, so the
buffer place alone is not their whole cause. The trial's database was not
used. The pin placement stays in the flow because it is correct for a macro
driver; the make flow now runs the ECO of ``5651f3e``, not the one that made
this run's database.
