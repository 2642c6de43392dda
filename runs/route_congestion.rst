Global route of the first clock-tree database
=============================================

The first database with a clock tree (flow of commit ``06f4b3a`` on the RTL of
``bddfd99``) was taken to global route three times. The router's congestion
report (``global_route -congestion_report_file``) was binned into 80 µm tiles
to see where the overflow lay.

First attempt
-------------

With the reserves of the first flow (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) and the clock tree's default non-default rule (doubled
spacing on the clock nets), the router was still in its maze passes after
40 minutes and was stopped. It had printed nothing but its resource table:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       671996        219764          67.30%
   Metal3     Horizontal     903083        433447          52.00%
   Metal4     Vertical       678330        545152          19.63%
   Metal5     Horizontal     886194        725718          18.11%

Diagnosis
---------

One pass with reserves of 0.45, 0.35 and 0.1 and the rule kept left 7,340
congested edges, with 14,069 tracks of vertical overflow against 2,193
horizontal. The vertical overflow lay over the SRAM rows of the west and east
columns (cg0, cg1, rep and nc0) and in the scheduler at the bottom of the centre
column. Over an SRAM only Metal5 is free, and it runs horizontally, so every
vertical wire between the logic bands of a side column has to pass through the
centre column. With two thirds of Metal2 reserved and the clock nets at double
spacing, the centre column's vertical tracks ran out, and the router spilled
wires over the macros.

Fix
---

Reserves of 0.3, 0.2 and 0.05, and a clock tree built with
``-apply_ndr none``. Ten passes then ended in 16 minutes with 95 congested
edges (122 tracks horizontal, 3 vertical), all in the scheduler's corner of the
centre column, where placement left the cells densest (over 90% in some 80 µm
tiles).

.. list-table::
   :header-rows: 1

   * - Setting
     - Passes
     - Congested edges
     - Overflow, vertical / horizontal
     - Time
   * - 0.65, 0.5, 0.15, clock rule
     - 100 (stopped)
     - not reported
     - not reported
     - over 40 min
   * - 0.45, 0.35, 0.1, clock rule
     - 1
     - 7,340
     - 14,069 / 2,193
     - 4 min
   * - 0.3, 0.2, 0.05, no clock rule
     - 10
     - 95
     - 3 / 122
     - 16 min

Not done
--------

Placement was not changed. Per-instance placement padding on the scheduler was
tried and dropped: the global placer ignored it (the same placement came out),
and the detailed placer crashed in its padding check (signal 11 in
``dpl::PlacementDRC::checkPadding``), as it did with global padding after the
clock tree.
