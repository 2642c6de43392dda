Integration notes
=================

Adwa-ACQ is delivered as one hard block, ``adwa_acq``, for IHP SG13G2. It
has two clocks, two resets, three interfaces on its north and south edges and
the memory fabric's capture path, which crosses it from west to east. This
page gives what you need to place it, feed it and time it at the chip top.

Unless a figure names another run, it comes from run ``release_1_0``, the
database that ``make signoff`` built from an empty build folder and signed
off at commit ``3d3ae85`` (``runs/release_1_0.rst``). The committed views are
that run's.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views/``. Each timing model and its parasitics are written in an
OpenROAD session with that corner alone loaded.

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
   * - VDD
     - 0.145% (1.74 mV) at 59.9 mW
     - sign-off ``ir``, run ``release_1_0``
   * - VSS
     - 0.125% (1.50 mV)
     - the same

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
arrival), from the final database of run ``release_1_0``
(``build/views/block/``):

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
   * - ``compute_clk``
     - slow
     - 10,103
     - 3.894
     - 4.337
     - 5.098
     - 1.204
     - 4.293 to 4.745
   * - ``compute_clk``
     - typical
     - 10,103
     - 2.441
     - 2.714
     - 3.197
     - 0.756
     - 2.763 to 3.054
   * - ``compute_clk``
     - fast
     - 10,103
     - 1.605
     - 1.804
     - 2.148
     - 0.544
     - 1.789 to 1.978
   * - ``fabric_clk``
     - slow
     - 384
     - 0.925
     - 1.094
     - 1.337
     - 0.412
     - 1.256 to 1.389
   * - ``fabric_clk``
     - typical
     - 384
     - 0.612
     - 0.711
     - 0.850
     - 0.238
     - 0.800 to 0.884
   * - ``fabric_clk``
     - fast
     - 384
     - 0.430
     - 0.491
     - 0.582
     - 0.152
     - 0.539 to 0.596

The port registers of ``compute_clk`` lie within 0.245 ns of their mean
arrival (4.695 ns) at the slow corner and within 0.118 ns of 1.901 ns at the
fast one, those of ``fabric_clk`` within 0.256 ns of 1.445 ns and 0.094 ns of
0.591 ns (sign-off ``clocks``, port skew, run ``release_1_0``). The reference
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
   * - North
     - ``replay_*`` in, out
     - ``compute_clk``
     - 3.3
     - 1.058 / 0.404, 2.455 / 0.800
     - 3.163 / 0.135, 3.765 / 0.312
   * - North
     - ``replica_*`` in, out
     - ``compute_clk``
     - 3.3
     - 2.130 / 0.507, 2.720 / 0.532
     - 3.645 / 0.215, 3.960 / 0.137
   * - South
     - ``result_ready`` in, ``result_*`` out
     - ``compute_clk``
     - 4.1
     - 0.355 / 1.163, 1.166 / 0.569
     - 2.463 / 0.413, 2.820 / 0.173
   * - South
     - ``reg_*`` in, ``reg_*`` and ``irq`` out
     - ``fabric_clk``
     - 4.5
     - 2.897 / 0.450, 3.638 / 0.579
     - 4.312 / 0.130, 4.588 / 0.192
   * - West, east
     - ``capture_in_*``, ``capture_out_*``
     - ``fabric_clk``
     - 5.0
     - 2.197 / 0.966, 3.591 / 0.159
     - 3.732 / 0.329, 4.243 / 0.054

Each cell gives the input group's figures, then the output group's. The
slack is the block's own, on the final database of run ``release_1_0``
with its own parasitics, the budgets above, no driving cell and the test
controls free, as the views are written. The timing models give the same
figures within 22 ps, for every group and every port (run record
``views_readback``).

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
run ``release_1_0``):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - Of which leakage (mW)
     - SRAMs (mW, estimate)
     - Capture path (mW)
   * - Workload (sustained 1 ms bins)
     - 41.48
     - 0.019
     - 12.59
     - 6.00
   * - Partial (one search, FFT busy a third of the time)
     - 18.42
     - 0.019
     - 1.78
     - 6.00
   * - Idle (register port polled)
     - 4.69
     - 0.019
     - 0.005
     - 6.00

The SRAM figures rest on the kit's SRAM models, which give no leakage, and are
estimates. The capture path is counted apart because it belongs to the
fabric's data flow. Sign-off's own power figure for the workload, all parts
together, is 59.9 mW (run ``release_1_0``). For a chip-level estimate,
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
