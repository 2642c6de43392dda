First full pass through the flow
================================

``make signoff`` ran from a clean clone of commit ``d3e0ad6``, which holds the
RTL of ``56ec775``, with the default thread counts (four for the
placement stages, eight for detailed routing). This record follows the run
stage by stage. Slacks are the flow's own at the slow corner, with 5% derates
and the clock uncertainty, from estimated parasitics. The run did not reach
sign-off (see the last sections).

Placement
---------

Synthesis gave 58,673 cells (54,816 logic cells, 3,815 buffers, 42 tie cells).
The floorplan sized the core to 2,398.56 × 1,598.94 µm at 54.0% and 1.5 to 1.
Scan insertion stitched seven chains of 1,408 to 1,414 flops on
``compute_clk`` and one of 384 on ``fabric_clk``. Global placement estimated
26.3% of its routing tiles over capacity, which the global route below did
not bear out.

.. code-block:: text

   flow: compute_clk worst setup slack -0.208 ns
   flow: fabric_clk worst setup slack 2.247 ns
   worst slack min -0.68
   tns max -1.38
   Design area 2279455 um^2 59% utilization.

The placement bound of −0.41 ns is met. The worst endpoints are the
butterfly's product register and the power unit's cross-term squarer.

Clock tree
----------

The tree was built with leaves of at most seven sinks, without the default
non-default rule, and with each SRAM's clock pin moved onto a leaf of its
read-capture register after the build (``flow/clock_tree.tcl``). The flow's
own arrival report (``flow/clock_report.tcl``) gave, at the slow corner:

.. code-block:: text

   group                        corner  pins   min_ns  mean_ns   max_ns spread_ns
   compute_clk input registers  slow    119    4.018    4.259    4.594    0.576
   compute_clk output registers slow    116    4.005    4.116    4.594    0.589
   fabric_clk input registers   slow    196    1.418    1.585    1.691    0.273
   fabric_clk output registers  slow    179    1.445    1.576    1.677    0.232
   ws0 macro clock              slow      1    4.198    4.198    4.198    0.000
   ws0 capture registers        slow     64    4.175    4.184    4.195    0.020
   tw macro clock               slow      1    4.669    4.669    4.669    0.000
   tw capture registers         slow     32    4.653    4.658    4.665    0.012

Every SRAM and its capture register lie within 56 ps of each other. The
insertion delay of ``compute_clk`` is 4.0 to 4.7 ns, because the tree builder
balanced the branches behind two levels of clock gates (a unit's gate and the
register groups' gates inside it) with 590 delay buffers. The clock gates'
own clock pins sit near the root (1.17 ns), so a gate's enable, launched from a
register clocked at about 4.5 ns, loses some 3 ns of its cycle.

After the tree, setup repair and hold repair (3,166 hold buffers, margin
0.1 ns):

.. code-block:: text

   flow: compute_clk worst setup slack -1.080 ns
   worst slack min 0.09
   tns max -21.09
   Design area 2496314 um^2 65% utilization.

Global route
------------

With reserves of 0.3, 0.2 and 0.05 (see ``route_congestion``) the router
finished without a congested edge and wrote no congestion report. Setup and
hold repair on the routed estimates, then antenna repair (649 diodes and
314 jumpers in the first round, none left after the fifth):

.. code-block:: text

   flow: compute_clk worst setup slack -1.003 ns
   flow: fabric_clk worst setup slack 2.313 ns
   worst slack min 0.08
   tns max -12.43
   Design area 2514911 um^2 66% utilization.

The worst endpoints are the sequencer's load frequency register and the
spectral unit's sum register.

Power ratios on the global-route database (estimate)
----------------------------------------------------

``scripts/power_ratio.py`` ran the ``idle``, ``partial`` and ``workload``
runs on a netlist written from the global-route database, with placement
parasitics at the typical corner, so the figures are estimates. Every pin had
simulated activity.

.. code-block:: text

   run                   window (ns)  switching   internal    leakage      total  of full  limit  state
   idle                532 to 42,962      1.071      5.200      0.020      6.292    14.1%    15%  met
   partial       28,960 to 1,978,000      5.024     15.664      0.021     20.709    46.5%    45%  MISSED
   workload      30,592 to 1,851,672     12.301     32.255      0.021     44.577   100.0%         full load

Gating the SRAMs with their read-capture registers (commit ``028e065``) took
idle from 20.7% (``power_estimate``) to 14.1%. Partial load misses by 1.5
points. Of its 20.7 mW, the ungated part of the compute clock tree draws
3.2 mW, most of it in the 590 delay buffers that balance the two levels of
gating. One level of gates, each at the register groups, would remove most of
those buffers and the 3 ns that the gate enables lose; that is an RTL and
synthesis change for after this pass.

Netlist checks on the global-route database
-------------------------------------------

``make scan-shift clock-gate-share`` on a netlist written from the
global-route database: all eight chains shift a pattern through exactly their
traced length (seven of 1,408 to 1,414 flops, one of 384), and 9,945 of the
9,986 flops outside the capture path (99.6%) sit behind clock gates, up from
94.1% before the SRAM wrappers gated their read-capture registers.

Detailed route (not finished in this run)
-----------------------------------------

Plain fill cells went in before routing, and the router ran with eight
threads. Its violation count fell quickly for eight passes and then slowly,
while each pass took longer on fewer threads' worth of work, which points to
a few tiles that do not clear:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 45,926
     - 9.1
   * - 1
     - 21,135
     - 7.9
   * - 2
     - 18,578
     - 7.1
   * - 3
     - 4,093
     - 7.1
   * - 4
     - 2,635
     - 6.6
   * - 5
     - 1,919
     - 5.5
   * - 6
     - 1,628
     - 5.0
   * - 7
     - 1,499
     - 3.8
   * - 8
     - 785
     - 7.2
   * - 9
     - 758
     - 10.4
   * - 10
     - 506
     - 15.8
   * - 11
     - 463
     - 17.2

The run was still in pass 12, over 20 minutes into it, when it was stopped, so this pass has
no final database, GDS, extraction, views or sign-off figures. The router's
violation report is written only at its end, so the places of the last
violations are not known. The likely place is the scheduler's corner of the
centre column, where placement left the cells densest and where the only
overflow of the earlier global route trials lay (``route_congestion``). The
next run spreads those cells before routing.

What was not run
----------------

Detailed route to its end, antenna repair after routing, the final database
and GDS, ``make views``, the full ``signoff run`` in both modes, DRC, LVS,
IR drop, gate-level simulation, equivalence, and the power ratios, scan shift
and clock-gate share on the routed netlist.
