Integration notes
=================

Adwa-ACQ is delivered as one hard block, ``adwa_acq``, for IHP SG13G2. It
has two clocks, two resets, three interfaces on its north and south edges and
the memory fabric's capture path, which crosses it from west to east. This
page gives what you need to place it, feed it and time it at the chip top.

Three releases are signed off. Release 1.2.1 (release 1.2 with the request
fields held while their valid is low, ID 0xADA0_0102, :doc:`interface`,
Release 1.2.1) is the one that the chip takes: its hand-off views are those
in ``views/release_1_2_1/``, written from the final database of its ECO by
``make eco3-views`` (runs ``release_1_2_1_a`` and ``release_1_2_1_b``, whose
views are byte-equal) and signed off at the level ``adwa_acq_eco3`` in run
``release_1_2_1_signoff_b``, and again in ``release_1_2_1_empty``, one
``make signoff`` from an empty folder (``runs/release_1_2_1.rst``). It is an ECO on
release 1.2's layout that changes the enables of two clock gates, and keeps
release 1.2's ports, pins, supplies, resets and scan. Against release 1.2,
its replica loader's registers, ``replica_request_valid`` and
``replica_request_satellite`` among them, are clocked about 0.53 ns later at
the slow corner, and the views' reference register for the compute clock's
port budgets is another one (late arrival 3.124 ns at the slow corner,
against 2.814 ns), so take its port timing from its own Liberty models, which
agree with its routed timing within 19 ps at every port (``make
eco3-views-readback``, run ``release_1_2_1_signoff_b``). Its power is
release 1.2's within 0.02% (52.73 mW against 52.72 mW at sign-off). Release
1.3 (requirement 8 for every detection, ID 0xADA0_0103) is stopped without a
closed ECO (``runs/release_1_3.rst``).

Release 1.2 (the abort of the active slot, ID 0xADA0_0102) has its
hand-off views in ``views/release_1_2/``, written from the final
database of its ECO by ``make eco-views`` in run ``release_1_2_clean`` (an
empty-folder rebuild whose database is byte-equal to that of the first
build, ``release_1_2_a``) and signed off at the level ``adwa_acq_eco`` in
run ``release_1_2_signoff``; it leaves the next request's fields behind a
low valid when an abort meets an issue (:doc:`interface`, Release 1.2.1),
so take it only for a chip that keeps release 1.2. The views in ``views/``
are release 1.1's (ID 0xADA0_0100), which ``make views`` writes and the
level ``adwa_acq`` signs off; take them only for a chip that keeps release
1.1. Unless a figure names release 1.2.1, the figures below are release
1.2's and release 1.1's, as stated.

Release 1.2 is an ECO on release 1.1's layout. It keeps the ports, pins, pin
order, outline, placement and clock tree of release 1.1, which sign-off's
``frozen`` check holds, and changes 285 cells of the control logic
(``runs/release_1_2.rst``). Pins, supplies, port budgets, resets and scan
below are the same for both releases. The tables of this section give
release 1.2's figures with release 1.1's beside them. Unless a figure names
another run, the rest of the page comes from run ``release_1_1``, the
database that ``make signoff`` signed off at commit ``6391c80``
(``runs/release_1_1.rst``), with release 1.0's (run ``release_1_0``) beside
it where the two differ.

.. list-table:: Release 1.2 against release 1.1 (sign-off, runs ``release_1_2_signoff`` and ``release_1_1``)
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release_1_2_signoff``)
     - Release 1.1 (``release_1_1``)
   * - Setup slack, slow corner
     - +0.166703 ns
     - +0.134641 ns
   * - Hold slack, fast corner
     - +0.052671 ns
     - +0.052685 ns
   * - Port skew, ``compute_clk``, slow / typical / fast
     - 0.386 ns of 2.760 / 0.245 of 1.791 / 0.154 of 1.231 ns
     - 0.395 ns of 2.769 / n/a / 0.158 of 1.235 ns
   * - Port skew, ``fabric_clk``, slow / fast
     - 0.277 ns of 1.371 / 0.103 of 0.568 ns
     - the same
   * - Clock slew at typical
     - 101.2 ps
     - 101.2 ps
   * - Worst capacitance, slow corner
     - 284 of 300 fF
     - 299.3 of 300 fF
   * - Static IR drop, VDD / VSS, at the strap crossings
     - 0.142% / 0.118% at 52.72 mW
     - 0.142% / 0.118% at 52.7 mW
   * - Synthesized cells
     - 59,499
     - 59,475

.. list-table:: ``compute_clk`` insertion delay over its 10,103 registers (views' block reports of ``release_1_2_clean`` and ``release_1_1``, minimum / mean / maximum)
   :header-rows: 1

   * - Corner
     - Release 1.2 (ns)
     - Release 1.1 (ns)
     - Reference, early to late (ns), both releases
   * - slow
     - 2.007 / 2.705 / 3.170
     - 2.023 / 2.714 / 3.196
     - 2.546 to 2.814
   * - typical
     - 1.309 / 1.758 / 2.048
     - 1.321 / 1.764 / 2.064
     - 1.612 to 1.782
   * - fast
     - 0.921 / 1.211 / 1.400
     - 0.930 / 1.216 / 1.410
     - 1.125 to 1.243

``fabric_clk``'s insertion and reference are the same in both releases.

.. list-table:: Standard-cell power at the typical corner (``make eco-power-ratio`` in ``release_1_2_signoff``, ``make power-ratio`` in ``release_1_1``)
   :header-rows: 1

   * - Run
     - Release 1.2 (mW)
     - Release 1.1 (mW)
   * - Workload (full load)
     - 34.50
     - 34.49
   * - Partial
     - 14.39 (41.7%)
     - 14.39 (41.7%)
   * - Idle
     - 2.78 (8.1%)
     - 2.79 (8.1%)
   * - Compute clock tree ahead of the gates, idle
     - 1.192
     - 1.195

Views
-----

``make views`` writes release 1.1's hand-off views from its final database
into ``build/views/``, and ``make eco-views`` writes release 1.2's from the
ECO's final database into ``build/eco/views/``, with the same script and the
same files. Each timing model and its parasitics are written in an OpenROAD
session with that corner alone loaded. The committed copies are in
``views/`` (release 1.1), ``views/release_1_2/`` (release 1.2) and
``views/release_1_2_1/`` (release 1.2.1, the ones that the chip takes, from
``make eco3-views``); the examples below name ``views/``, so read
``views/release_1_2_1/`` in their place for release 1.2.1.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``adwa_acq.gds``
     - with the kit's cell and SRAM layouts merged in
   * - Abstract
     - ``adwa_acq.lef``
     - also committed in ``views/``
   * - Netlist
     - ``adwa_acq.v``
     - with scan, no supply pins
   * - Parasitics
     - ``adwa_acq_slow.spef``, ``adwa_acq_typ.spef``, ``adwa_acq_fast.spef``
     - one extraction, written once per corner
   * - Timing models, late
     - ``adwa_acq_slow.lib``, ``adwa_acq_typ.lib``, ``adwa_acq_fast.lib``
     - also committed in ``views/``
   * - Timing models, early
     - ``adwa_acq_slow_min.lib``, ``adwa_acq_typ_min.lib``, ``adwa_acq_fast_min.lib``
     - clock to output from the shortest paths, also committed in ``views/``
   * - Constraints
     - ``adwa_acq_func.sdc``, ``adwa_acq_scan.sdc``
     - the port budgets, referred to the block's clock pins

The corners are those of the kit's libraries: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, −40 C, with the SRAMs at −55 C).

Each corner has two models. The late one gives every output the clock-to-output
delay of its longest path, as ``write_timing_model`` writes it. The early one
gives the shortest path instead, and is otherwise the same. The two differ by
up to 0.9 ns on outputs that several registers drive through logic
(``result_valid``, ``replay_ready`` and ``replica_ready``). Read both, so that hold at the top sees the short
paths::

   read_liberty -corner typ -max views/adwa_acq_typ.lib
   read_liberty -corner typ -min views/adwa_acq_typ_min.lib

``make views-readback`` reads the views back as you would. In a fresh
OpenROAD session per corner it reads the technology LEF, ``adwa_acq.lef``, the
corner's two models and ``adwa_acq_func.sdc``, links a top with one
``adwa_acq``, and compares the worst setup and hold slack of each port group,
and then of each signal port, with the block's own routed timing. The comparison is recorded in the run record
``views_readback``.

Outline and pins
----------------

The block is 2,444.64 × 1,648.08 µm (4.029 mm²), with its origin at the lower
left corner. Its core sits 20.16 µm inside the west and east edges and
22.68 µm inside the south and north edges, so nothing but pin wires lies in
that margin. You may place cells up to the outline.

Every signal pin is a 0.20 × 0.72 µm rectangle on the outline, on Metal2 on
the north and south edges and on Metal3 on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (µm)
     - Ports
   * - North
     - Metal2
     - 134
     - x 1,117.9 to 1,245.6
     - ``replay_*``, ``replica_*``, ``compute_clk``, ``compute_rst_n``
   * - South
     - Metal2
     - 170
     - x 815.5 to 1,346.4
     - ``result_*``, ``reg_*``, ``irq``, ``fabric_clk``, ``fabric_rst_n``,
       ``scan_enable``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - West
     - Metal3
     - 145
     - y 772.4 to 893.3
     - ``capture_in_valid``, ``capture_in_byte_enable[15:0]``,
       ``capture_in_data[127:0]``
   * - East
     - Metal3
     - 145
     - y 754.7 to 875.7
     - ``capture_out_valid``, ``capture_out_byte_enable[15:0]``,
       ``capture_out_data[127:0]``

The capture pins are in the same order on both edges, from
``capture_*_valid`` at the bottom up to ``capture_*_data[0]`` at the top.
Each east pin lies 17.64 µm below its west partner.

Keep-out
~~~~~~~~

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline,
except for a cut-out of one track pitch around every pin, so that you reach
each pin from outside the block on its own layer. TopMetal2 is left to the
chip. Do not route over the block on any other layer.

Supply
------

The block's supply pins are its TopMetal1 stripes, 4.0 µm wide and running
the full height of the block. A VDD stripe and a VSS stripe 25.2 µm apart
repeat every 50.4 µm: 47 VDD stripes from x = 55.96 µm to 2,374.36 µm and 48
VSS stripes from x = 30.76 µm to 2,399.56 µm (left edges). They carry the
cells' and the SRAMs' supplies. VDDARRAY of every SRAM is joined to VDD
inside the block.

Feed the block from TopMetal2 straps that run east to west across these
stripes, with a TopVia2 array at every crossing of a strap with a stripe of
its own net. The block's IR drop is computed with the feed points at those
crossings only, for straps of each net at a pitch of 200 µm: VDD straps at
y = 100 + 200k µm and VSS straps at y = 200 + 200k µm, which gives 8 straps
of each net over the block's height, 376 VDD and 384 VSS feed points
(``scripts/ir_sources.py`` writes them into ``[power] sources`` of
``signoff/adwa_acq.toml``). If your straps lie elsewhere or further apart,
the block's figure below no longer holds. The limit is 3% per rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block IR drop at the strap crossings
     - Run
     - Release 1.0
   * - VDD
     - 0.142% (1.71 mV) at 52.7 mW
     - sign-off ``ir``, run ``release_1_1``
     - 0.145% (1.74 mV) at 59.9 mW
   * - VSS
     - 0.118% (1.41 mV)
     - the same
     - 0.125% (1.50 mV)

On the database of ``clean_checkout`` the same feed gave 0.173% on VDD and
fed over every TopMetal1 stripe along its whole length 0.17%, so the 4 µm
stripes spread the current well between straps 200 µm apart
(``runs/ir_feed_points.rst``).

Clocks
------

``compute_clk`` comes from the GNSS PLL at 122.88 MHz and ``fabric_clk`` from
the memory fabric at 100 MHz. They are asynchronous, and the block
synchronizes every crossing itself. Both clock trees are built inside the
block, so drive each clock pin from your own tree as you would a single
register, and balance your registers that talk to the block against the
reference arrival below.

Insertion delay over all the registers of each clock, from the clock pin,
with extracted parasitics and 5% derate (mid-point of early and late
arrival), from the final database of run ``release_1_1``
(``build/views/block/``), with release 1.0's figures (run ``release_1_0``)
beside them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
     - Spread (ns)
     - Reference, early to late (ns)
     - Release 1.0, minimum / mean / maximum (ns)
   * - ``compute_clk``
     - slow
     - 10,103
     - 2.023
     - 2.714
     - 3.196
     - 1.173
     - 2.546 to 2.814
     - 3.894 / 4.337 / 5.098
   * - ``compute_clk``
     - typical
     - 10,103
     - 1.321
     - 1.764
     - 2.064
     - 0.743
     - 1.612 to 1.782
     - 2.441 / 2.714 / 3.197
   * - ``compute_clk``
     - fast
     - 10,103
     - 0.930
     - 1.216
     - 1.410
     - 0.481
     - 1.125 to 1.243
     - 1.605 / 1.804 / 2.148
   * - ``fabric_clk``
     - slow
     - 384
     - 0.920
     - 1.035
     - 1.308
     - 0.388
     - 1.077 to 1.191
     - 0.925 / 1.094 / 1.337
   * - ``fabric_clk``
     - typical
     - 384
     - 0.600
     - 0.674
     - 0.837
     - 0.237
     - 0.694 to 0.767
     - 0.612 / 0.711 / 0.850
   * - ``fabric_clk``
     - fast
     - 384
     - 0.418
     - 0.469
     - 0.570
     - 0.152
     - 0.476 to 0.526
     - 0.430 / 0.491 / 0.582

Release 1.1 builds the compute tree by structure (specification, Release
1.1): every register is reached through the same stages, without the delay
buffers that release 1.0 used to balance its branches, so the compute clock
arrives about 1.6 ns earlier at the slow corner and 0.6 ns earlier at the
fast one. Clock your interface registers that much earlier than for release
1.0. The fabric tree is built as in release 1.0.

The port registers of ``compute_clk`` lie within 0.395 ns of their mean
arrival (2.769 ns) at the slow corner and within 0.158 ns of 1.235 ns at the
fast one, those of ``fabric_clk`` within 0.277 ns of 1.371 ns and 0.103 ns of
0.568 ns (sign-off ``clocks``, port skew, run ``release_1_1``). In release
1.0 the same figures were 0.245 ns of 4.695 ns and 0.118 ns of 1.901 ns, and
0.256 ns of 1.445 ns and 0.094 ns of 0.591 ns. The reference
is the register nearest the mean arrival, and every port budget below counts
from its clock.

Resets
------

``compute_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. Hold each low for at least 160 ns (16 fabric cycles, 20 compute
cycles) with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What you see at the ports
   * - ``compute_rst_n``
     - ``replay_request_valid``, ``replay_ready``, ``replica_request_valid``,
       ``replica_ready`` and ``result_valid`` are low. The register port
       acknowledges nothing, except an access that the compute side had
       completed, within three fabric cycles of the assertion. An access that
       is pending or arrives during the reset completes exactly once after it.
       The interrupt status is cleared, and ``irq`` falls once that has
       crossed to the fabric side.
   * - ``fabric_rst_n``
     - ``reg_ack`` and ``irq`` are low. An interrupted access is never
       acknowledged, and takes effect once if its request had crossed to the
       compute side, else not at all. The search goes on, and the compute
       ports keep working.
   * - Either
     - The capture path takes no reset and forwards every beat two fabric
       cycles later.

Reset the replay source (capture memory) and the replica source (code
generator) with ``compute_rst_n``. A source that keeps a half-delivered
response across a compute reset shifts every later load, because the engine
counts beats from its own reset. Both sources must sample request fields only
at the edge at which valid and ready are both high, because the engine
replaces a request that was not yet accepted when a detection aborts the bin
that raised it.

Timing at the ports
-------------------

Every port is budgeted against the clock at the block's reference register.
For an input, your launch and wire may take up to the external delay after
that clock edge. For an output, your wire and capture register, setup
included, must fit in the external delay before the next edge there. Hold
counts from 0 ns in both directions. The clock uncertainty is 0.25 ns
(``compute_clk``) and 0.30 ns (``fabric_clk``) for setup and 0.05 ns for hold.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Clock
     - External delay (ns)
     - Block slack, slow, setup / hold (ns)
     - Block slack, fast, setup / hold (ns)
     - Release 1.0, slow
     - Release 1.0, fast
   * - North
     - ``replay_*`` in, out
     - ``compute_clk``
     - 3.3
     - 1.027 / 0.501, 1.914 / 0.813
     - 3.180 / 0.132, 3.677 / 0.312
     - 1.058 / 0.404, 2.455 / 0.800
     - 3.163 / 0.135, 3.765 / 0.312
   * - North
     - ``replica_*`` in, out
     - ``compute_clk``
     - 3.3
     - 2.188 / 0.493, 2.610 / 0.410
     - 3.710 / 0.146, 3.891 / 0.137
     - 2.130 / 0.507, 2.720 / 0.532
     - 3.645 / 0.215, 3.960 / 0.137
   * - South
     - ``result_ready`` in, ``result_*`` out
     - ``compute_clk``
     - 4.1
     - 0.649 / 0.815, 1.160 / 0.345
     - 2.663 / 0.247, 2.817 / 0.119
     - 0.355 / 1.163, 1.166 / 0.569
     - 2.463 / 0.413, 2.820 / 0.173
   * - South
     - ``reg_*`` in, ``reg_*`` and ``irq`` out
     - ``fabric_clk``
     - 4.5
     - 2.555 / 0.526, 3.778 / 0.611
     - 4.152 / 0.196, 4.624 / 0.213
     - 2.897 / 0.450, 3.638 / 0.579
     - 4.312 / 0.130, 4.588 / 0.192
   * - West, east
     - ``capture_in_*``, ``capture_out_*``
     - ``fabric_clk``
     - 5.0
     - 2.400 / 0.959, 3.605 / 0.263
     - 3.787 / 0.336, 4.244 / 0.083
     - 2.197 / 0.966, 3.591 / 0.159
     - 3.732 / 0.329, 4.243 / 0.054

Each cell gives the input group's figures, then the output group's. The
slack is the block's own, on the final database of run ``release_1_1``
(release 1.0's on that of run ``release_1_0``) with its own parasitics,
the budgets above, no driving cell and the test controls free, as the views
are written. The timing models of release 1.1 give the same figures within
19 ps, for every group and every port (``make views-readback``, run
``release_1_1``), and those of release 1.2 within 19 ps of release 1.2's own
routed timing (``make eco-views-readback``, run ``release_1_2_signoff``).

The capture path leaves the block exactly two fabric cycles after it enters.
The block's part of it is a register at each end, so the chip's memory fabric
must budget the path from its own launch to ``capture_in_*`` and from
``capture_out_*`` to its capture register in 5.0 ns each, and count the two
cycles in its pipeline. It has no ready, and it sees every beat even while the
block is in reset.

``adwa_acq_func.sdc`` and ``adwa_acq_scan.sdc`` state these budgets for a
session that times the block by its models. They add the reference arrival of
the loaded corner to every external delay, so that the delays count from the
block's clock pins. Read one with a single corner loaded, named ``slow``,
``typ`` or ``fast``, or set ``adwa_corner`` to one of these names first.

The models' setup and hold arcs include the block's 5% derate. Their delay
arcs (clock to output) are nominal, so derate them at the top as the block
does (``set_timing_derate -cell_delay``, 0.95 early and 1.05 late), and apply
no ``-cell_check`` derate to ``adwa_acq``. The output pins carry no
capacitance in the models, because their tables already hold the block's own
output wires. Write no driving cell into a session that builds timing models
of your own from this block: it would be counted into every arc.

Power
-----

Power at the typical corner (1.20 V, 25 C), from the activity of each bench
run on the routed netlist with extracted parasitics (``make power-ratio``,
run ``release_1_1``, and run ``release_1_0`` for release 1.0):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Of which leakage (mW)
     - SRAMs (mW, estimate)
     - Capture path (mW)
     - Release 1.0, standard cells (mW)
   * - Workload (sustained 1 ms bins)
     - 34.49
     - 0.017
     - 12.59
     - 5.83
     - 41.48
   * - Partial (one search, FFT busy a third of the time)
     - 14.39
     - 0.017
     - 1.78
     - 5.83
     - 18.42
   * - Idle (register port polled)
     - 2.79
     - 0.017
     - 0.005
     - 5.83
     - 4.69

Of the idle power, the compute clock tree ahead of the gates draws 1.195 mW
in release 1.1 and 3.004 mW in release 1.0 (``make power-breakdown``).

The SRAM figures rest on the kit's SRAM models, which give no leakage, and are
estimates. The capture path is counted apart because it belongs to the
fabric's data flow. Sign-off's own power figure for the workload, all parts
together, is 52.7 mW (run ``release_1_1``; 59.9 mW for release 1.0). For a chip-level estimate,
use each run's activity as the bench gives it: the workload for sustained
search, the partial load for one search at a time.

Scan
----

Scan shifts at 25 MHz on both clocks, with ``scan_enable`` and ``test_mode``
at 1. ``test_mode`` holds every SRAM disabled and passes the raw reset ports
to the flops, so hold both resets high while you shift. In functional mode
tie ``scan_enable`` and ``test_mode`` to 0. SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_out[0]``, and chains 1 to 5
     - ``compute_clk``
     - 1,444 each
   * - ``scan_in[6]`` to ``scan_out[6]``
     - ``compute_clk``
     - 1,439
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``fabric_clk``
     - 384

A full load of the longest chain takes 1,444 shift cycles, 57.8 µs. In shift,
every port is budgeted at a fifth of the 40 ns period (8 ns) for input and
output delay. In functional mode the scan ports are budgeted at a fifth of
their chain's clock period.
``make scan-shift`` flushes every chain on the routed netlist.
