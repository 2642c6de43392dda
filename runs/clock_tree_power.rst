Clock-tree structure and buffer size
====================================

The clock tree of run ``flow_frozen_rtl`` had three faults that sign-off and
the power runs showed: gated branches whose root buffer drove 16 to 32 leaf
buffers (39 fanout misses once the buffer spacing went to 400 µm), registers
hung on trunk nets (the worst clock slew, 298 ps at typical), and clock gates
that come in one weak size driving long branches. The power breakdown
(``runs/power_breakdown.rst``) added a fourth: the tree builder uses its root
buffer, ``sg13g2_buf_16``, for every branch root and every delay buffer that
balances the gated branches, and 186 such delay buffers ahead of the clock
gates drew 4.31 of the 7.49 mW of idle power.

Fixes in the tree stage
-----------------------

``flow/clock_sinks.tcl`` runs after ``clock_tree_synthesis`` and before the
SRAM clock pins are hung on their capture leaves:

1. A ``sg13g2_buf_16`` stands beside every clock gate whose loads lie more
   than 60 µm away or number more than four, and drives the gate's branch.
2. Registers and gates on a net that also feeds clock buffers move onto new
   ``sg13g2_buf_4`` leaves of at most seven, grouped by place.
3. Every clock net with more than eight loads is split into groups of at most
   eight by place, each behind a ``sg13g2_buf_16``; this repeats until every
   net keeps the fanout limit.

On the detailed placement of commit ``cd502b1`` the script reported:

.. code-block:: text

   flow: 23 clock gates drive their branch through a buffer
   flow: 112 registers moved from trunk nets onto 86 new leaves
   flow: 39 clock nets split to the fanout limit, 193 buffers added in all

Tree trials
-----------

Each trial rebuilt the tree from the same ``7_detail_place.odb`` (commit
``cd502b1``, RTL of ``5a6b1f1``) with ``flow/clock_tree.tcl`` and one option
changed, four threads, and the stage's own repair. Slacks use placement
parasitics at the slow corner with sign-off's capacitance scale. Port spread
is the spread of mean clock arrival over the 121 compute input-port registers
(``8_clock_tree_arrivals.txt``).

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (µm²)
     - Compute port registers, mean / spread (ns)
   * - root buffer ``buf_16`` (as in ``cd502b1``)
     - −0.281
     - −0.28
     - +0.10
     - 2,501,378
     - 3.592 / 0.782
   * - ``-tree_buf buf_8 -sink_clustering_buffer buf_4``
     - −0.674
     - −0.67
     - +0.09
     - 2,500,416
     - not read
   * - ``-delay_buffer_derate`` 0.0 and 0.5
     - −0.281
     - −0.28
     - +0.10
     - 2,501,378
     - no change
   * - ``-balance_levels``
     - −0.281
     - −0.28
     - +0.10
     - 2,501,378
     - no change
   * - ``-no_insertion_delay``
     - −0.347
     - −0.35
     - +0.09
     - 2,466,370
     - 2.617 / 0.700, fabric input registers spread 1.619
   * - root buffer ``buf_8`` (kept)
     - −0.311
     - −0.31
     - +0.10
     - 2,437,901
     - 3.700 / 0.597
   * - root buffer ``buf_4``
     - −0.778
     - −1.09
     - +0.09
     - 2,414,165
     - not read

With the root buffer at ``buf_8`` the tree holds 107 ``buf_16`` in place of
2,559, and its 265 delay buffers are ``buf_8``. Slack is 30 ps lower than with
``buf_16`` and the compute port registers spread 0.19 ns less. Turning the
latency balancing off (``-no_insertion_delay``) removes the delay buffers but
spreads the registers of one unit by up to 1.6 ns, which the port-skew limit
of 0.5 ns does not allow.

Two further ideas were tried on the ``buf_16`` tree and dropped. Swapping
every delay buffer for ``buf_2`` after the tree moved units' mean arrival by
up to 0.6 ns, because the chains then no longer balance. Moving each delay
chain from behind a clock gate to ahead of it, so that the gate's clock pin
arrives later and its enable gains the time, found no chain to move: each
gate's output feeds both its registers' chain and its sub-gates' tree.

SRAM clocks
-----------

Every SRAM's clock pin stays on a leaf of its read-capture registers. On the
``buf_8`` tree at the slow corner, with placement parasitics, each pin arrives
within 61 ps of the mean of its capture registers (worst ``cg1``: 3.823 ns
against 3.762 ns; ``ws1`` 58 ps), against the limit of 90 ps.

Not measured here
-----------------

The power figures of the ``buf_8`` tree come from the full run of the new RTL
and are given in its record. The clock-slew and fanout figures at sign-off are
given there too.
