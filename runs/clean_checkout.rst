Full build and sign-off from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``7b445fc`` (RTL ``5a6b1f1``,
flow of ``c2c919a``), with an empty build folder, four threads for the
placement stages and eight for detailed routing and the ECO. It rebuilt
everything from synthesis to GDS and views, then ran the full sign-off
(both modes, every corner, every check, with the kit's extra DRC rules) and
the project's own checks. Wall time 217 minutes, of which DRC took 117.

Flow
----

Every stage's slack equals that of ``flow_frozen_rtl``, so the flow repeats
at these thread counts:

.. code-block:: text

   global placement, after repair:  worst slack max 0.02
   detailed placement:              worst slack max -0.04, min -0.66
   clock tree:                      worst slack max -0.36, min 0.09
   global route:                    worst slack max -0.35, min -0.22
   detailed route, extracted:       worst slack max -1.38, min -0.36
   ECO:                             worst slack max -1.48, min 0.02

Sign-off
--------

.. code-block:: text

   PASS  design size structure placement bench crossings parasitics corners coverage
         equiv grid exceptions constrained sdc macros gatesim routing power mutants
         ir lvs goals
   PASS  drc          3 of 3 items passed, 7014 s (main, extra rules; density not checked)
   OPEN  electrical   9 of 19 items passed
   OPEN  antenna      0 of 1 items passed
   OPEN  slack        31 of 39 items passed (setup -2.1712 ns, hold -0.040714 ns)
   OPEN  clocks       14 of 16 items passed (clock slew 298.41 ps at typical, 48 pins)
   OPEN  rtl          5 of 6 items passed
   ERROR record       runs/signoff.csv has no row for adwa_acq
   N/A   lock (no locked limits beside the clone), frozen, rebuilt, levels, faults
   SIGNOFF FAIL adwa_acq (not signed off)

The figures equal those of the sign-off run of ``flow_frozen_rtl``
(power 67.445 mW at the workload). DRC now has a verdict: the main rules and
all six extra decks, including the LBE and latch-up decks that had not ended
in that run, report no marker. ``record`` fails because no run with
``--record`` has had its ``runs/signoff.csv`` committed.

Own checks
----------

.. code-block:: text

   check_floorplan: PASS (each bad floorplan case fails as required)
   scan_shift: PASS 8 chains shift through exactly their length (1444/1444/1444/1444/1444/1444/1439/384 flops)
   clock_gate_share: PASS (target 90%): 1_synth.v 99.6%, adwa_acq.v 99.6%
   cell_count: FAIL 59,515 cells, 28,515 over the planned 31,000
   idle     532 to 42,962 ns        7.491 mW  15.3%  limit 15%  MISSED
   partial  28,960 to 1,978,000 ns  23.756 mW 48.4%  limit 45%  MISSED

``make signoff`` exits with an error, as it must while sign-off and these
checks miss: ``signoff: failed: signoff netlist-checks power-ratio``.
