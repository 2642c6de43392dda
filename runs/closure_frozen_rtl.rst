Closure flow on the frozen RTL
==============================

Run ``closure_frozen_rtl`` took the RTL of ``5a6b1f1`` through the flow of
commit ``25e9c96`` in the working checkout, from global placement to the final
database and GDS: sign-off's capacitance scale in every estimate, ``buf_1``
barred from repair, clock gates at the centre of their registers, the 400 µm
tree with ``buf_16`` as its root buffer and ``flow/clock_sinks.tcl`` (strong
drive behind gates, trunk registers on leaves, the fanout limit on every
clock net), setup repair and an antenna round without detailed placement in
the ECO, and the routed-pin check. Placement ran at four threads, routing and
the ECO at eight. Sign-off ran on the final database without ``drc``,
``mutants`` and the simulation checks (the checkout's bench was already that
of the merged RTL): ``--out build/signoff/s5_oldrtl``.

Flow, stage by stage
--------------------

Slacks are the flow's own at the slow corner with sign-off's capacitance
scale; hold is at the fast corner, scaled.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (µm²)
   * - global placement, after repair
     - 0.00
     - 0.00
     - n/a
     - n/a
   * - detailed placement
     - −0.010
     - −0.01
     - −0.65 (no tree)
     - 2,314,235
   * - clock tree, after repair
     - −0.281
     - −0.28
     - +0.10
     - 2,501,378
   * - global route, after repair (no overflow)
     - −0.148
     - −0.24
     - −0.09
     - 2,512,611
   * - detailed route, extracted, before the ECO
     - −0.62
     - −5.37
     - −0.02
     - n/a
   * - final, extracted
     - −0.231
     - −0.43
     - +0.03
     - 2,516,261

The detailed route ended with no violation, and its antenna round left 7
nets. The ECO stage printed:

.. code-block:: text

   [INFO RSZ-0094] Found 32 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   flow: 934 nets rerouted
   [INFO ANT-0002] Found 43 net violations.
   flow: antenna round 1
   [INFO GRT-0015] Inserted 79 diodes.
   [INFO ANT-0002] Found 7 net violations.
   flow: antenna round 2
   [INFO GRT-0015] Inserted 22 diodes.
   [INFO ANT-0002] Found 0 net violations.
   check_routed: 78033 nets, 0 with open pins, 0 pins
   check_routed: PASS
   flow: ECO leaves 0 route violations, 0 antenna nets, open pins none

Sign-off
--------

.. code-block:: text

   FAIL  antenna      1 of 2 items passed  (only the pending row, which nothing fails now)
   OPEN  electrical   9 of 19 items passed
   OPEN  slack        38 of 39 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   setup/func/slow    -0.23066 ns, u_engine/power/lane_power[0][0] to added[0][30];
                      6 of 21828 endpoints miss, by 0.4269 ns in all
   hold/func/fast     +0.034526 ns (worst of all corners and modes)
   output_setup/slow  +0.31081 ns, decision_valid to result_valid
   port_skew          fabric_clk 0.364 ns, compute_clk 0.446 ns (at most 0.5)
   slew/typ (clocks)  226.6 ps at u_capture_pipe/first_stage_data[13]/CLK; 26 of 10487 pins
   slew/slow          41 pins; worst u_engine/power/gate.latch_gate/GATE 3.908 ns (at most 2.507)
   capacitance/slow   25 pins; worst u_engine/spectral/_12699_/Y 384.3 fF (at most 300)
   fanout             0 pins over
   routing opens      0 of 78033 signal nets open

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - ``flow_frozen_rtl``
     - ``closure_trial`` (``gate_placement``)
     - ``closure_frozen_rtl``
   * - Setup, slow (ns)
     - −2.171 at 259 endpoints
     - −1.480 at 13
     - −0.231 at 6
   * - Setup TNS (ns)
     - −85.1
     - −6.26
     - −0.43
   * - Hold, worst (ns)
     - −0.041
     - −0.100
     - +0.035
   * - ``result_valid`` output setup (ns)
     - −0.198
     - not read
     - +0.311
   * - Slew / capacitance pins over (slow)
     - 108 / 49
     - 31 / 21
     - 41 / 25
   * - Clock slew at typical
     - 298 ps at 48 pins
     - 198 ps at 33 pins
     - 226.6 ps at 26 pins
   * - Clock fanout over 8
     - 0
     - 39
     - 0
   * - Antenna nets
     - 3
     - 3
     - 0
   * - Opens
     - 0
     - 7
     - 0

Causes of what remains
----------------------

- **Setup.** All six endpoints are the power unit's ``added`` sums, launched
  from ``lane_power``; the unit stands on both sides of the ``nc0`` row (R18).
- **Slew and capacitance.** The worst net is the power unit's gate enable: a
  ``nand4_1`` at (1821, 441) µm drives the gate at (1950, 769) µm over a wire
  that detours round the row, 0.22 pF routed, which repair had judged by its
  Steiner estimate. The ECO now buffers every net still over a limit on the
  extracted wires beside its driver (``flow/long_nets.tcl``, commit
  ``1f8097a``), measured in the next run.
- **Clock slew.** The 26 pins hang on leaves that the trunk-register step of
  ``flow/clock_sinks.tcl`` built for a register and a dummy load of the tree
  builder together: ``clkbuf_trunk_leaf_82`` (``buf_4``) at (1834, 758) µm
  drove ``first_stage_data[13]`` at (1724, 871) and ``clkload424`` at
  (1949, 520), 0.203 pF of wire. The step now leaves dummy loads where they
  are and keeps a leaf within 60 µm (commit ``9f0085b``).
