First synthesis and the slot count
==================================

The first synthesis of the full RTL ran in OpenROAD-flow-scripts with the
project's script (``flow/synth.tcl``: hierarchy kept for counting, Yosys
``clockgate`` onto ``sg13g2_slgcp_1``, ABC area script, ABC buffers removed),
the slow-corner Liberty, at an 8.138 ns target. Both runs are from commit
``e8b5e02`` and its parent RTL, differing only in ``SLOTS``.

.. list-table:: Cells by unit (Yosys ``stat``)
   :header-rows: 1

   * - Unit
     - SLOTS = 24
     - SLOTS = 16
   * - ``acq_scheduler``
     - 13,962
     - 9,643
   * - ``fft_butterfly``
     - 10,632
     - 10,632
   * - ``power_accumulate``
     - 8,357
     - 8,264
   * - ``spectral_multiply``
     - 7,597
     - 7,543
   * - ``sample_loader``
     - 5,962
     - 5,984
   * - ``result_port``
     - 3,760
     - 3,772
   * - ``acq_sequencer``
     - 2,681
     - 2,689
   * - ``fft_engine`` and ``twiddle_expand``
     - 2,899
     - 2,918
   * - ``peak_scan``
     - 2,013
     - 2,037
   * - memory wrappers (eight)
     - 1,151
     - 1,151
   * - ``register_file`` and ``register_bridge``
     - 1,144
     - 1,169
   * - ``replica_loader``, ``capture_pipe``, top, ``acq_engine`` glue
     - 1,281
     - 1,281
   * - Total
     - 61,439
     - 57,083
   * - Chip area, macros included
     - 2,093,937 µm²
     - 1,994,957 µm²

At 16 slots the netlist holds 9,090 flops (``sg13g2_dfrbpq_1``), 264 clock
gates, 3,725 buffers and 39 tie cells, so about 53,300 logic cells. A slot
costs about 540 cells, about twice the plan's 300 (166 bits of settings and
state a slot, plus the read and take multiplexers).

``SLOTS`` is set to 16, the value in the accepted range that comes nearest
the planned 31,000 cells. Even at 16 the design is 1.8 times the plan. The
excess lies in the datapath units, whose estimates assumed denser multipliers
than the kit's cells give: the butterfly's four 17x16 products, the product
lanes' eight 16x8 products, four squarers and four barrel shifters in the
power unit, and sixteen 4x8 wipe-off products. Nothing was padded or cut.
The locked ceiling is 62,000 cells, so the netlist stays within it.

With the standard cells at about 895,000 µm² before scan and about
1,030,000 µm² once 9,090 flops become scan flops, and the macros at
1,100,200 µm², a starting utilization of 54% gives a core of about
3.95 mm², or about 2,430 × 1,620 µm at 1.5 to 1.
