Integration notes
=================

Adwa-ACQ is delivered as one hard block, ``adwa_acq``, for IHP SG13G2. This
page lists what the chip top must provide and what it receives.

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``adwa_acq.gds``
   * - Abstract
     - ``adwa_acq.lef``
   * - Netlist (with scan)
     - ``adwa_acq.v``
   * - Parasitics
     - ``adwa_acq_<corner>.spef``
   * - Timing models
     - ``adwa_acq_slow.lib``, ``adwa_acq_typ.lib``, ``adwa_acq_fast.lib``
   * - Constraints
     - ``adwa_acq_func.sdc``, ``adwa_acq_scan.sdc``

Write each timing model in a session with one corner loaded. With several
corners loaded the fast view takes the slow clock-to-output, which hides hold
misses at the top.

Clocks and resets
-----------------

``compute_clk`` comes from the GNSS PLL at 122.88 MHz and ``fabric_clk`` from
the memory fabric at 100 MHz. They are asynchronous, and the block
synchronizes every crossing itself. Both resets are active low and may be
asserted asynchronously. Each must be held low for at least 160 ns with both
clocks running.

The block's clock trees are built inside it. After the tree stage of run
``flow_frozen_rtl`` the flow's own report put the insertion delay of
``compute_clk`` at the port registers at 4.2 to 4.7 ns at the slow corner and
2.0 to 2.2 ns at the fast one, and that of ``fabric_clk`` at 1.5 to 2.3 ns
and 0.7 to 1.2 ns. These are estimates from placement parasitics. The timing
models in ``build/views`` carry the routed latency in their arcs.

The replay source (capture memory) and the replica source (code generator)
must be reset with ``compute_rst_n``. A source that keeps a half-delivered
response across a compute reset shifts every later load, because the engine
counts beats from its own reset.

Both sources must sample request fields only at the edge at which valid and
ready are both high, because the engine replaces a request that was not yet
accepted when a detection aborts the bin that raised it.

Ports and budgets
-----------------

The external delays of every interface apply in both directions. Each port is
timed against the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Clock
     - External delay
   * - North
     - ``replay_*``, ``replica_*``
     - ``compute_clk``
     - 3.3 ns
   * - South
     - ``result_*``
     - ``compute_clk``
     - 4.1 ns
   * - South
     - ``reg_*``, ``irq``
     - ``fabric_clk``
     - 4.5 ns
   * - West, east
     - ``capture_in_*``, ``capture_out_*``
     - ``fabric_clk``
     - 5.0 ns

The capture path leaves the block exactly two fabric cycles after it enters.
It has no reset, so the chip's memory fabric sees every beat even while the
block is in reset.

Power
-----

The block's supply pins are TopMetal1 stripes, VDD and VSS. TopMetal2 belongs
to the chip, which feeds the block where its TopMetal2 straps cross these
stripes. The static IR-drop limit of 3% per rail is shared between the chip
and the block, so the block takes its part of the limit with feed points only
at the crossings of an assumed strap pitch. The pitch and the block's share
are given with the sign-off figures in the README.

Test
----

Scan has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, seven on
``compute_clk`` and one on ``fabric_clk``. In scan shift both clocks run at
25 MHz with ``scan_enable`` and ``test_mode`` at 1. ``test_mode`` holds every
SRAM disabled and passes the raw reset ports to the flops. SRAMs are not
scanned.
