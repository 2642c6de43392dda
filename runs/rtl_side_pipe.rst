Equivalence of the butterfly's side pipe
========================================

The ``rtl`` item of the full sign-off in ``flow_frozen_rtl`` failed on the
butterfly's side pipe, the replica point that travels beside the multiply in
``fft_butterfly`` (``side``, eight words of 16 bits):

.. code-block:: text

   registers  36 of 10661 registers' next states differ from the RTL:
              u_engine.fft.butterfly.side[1][0], ... and 31 more
   note: 85 registers of the RTL have no partner: ... u_engine.fft.butterfly.side[2][14] ...
   note: 80 registers of the final netlist have no partner: u_engine.fft.butterfly.side[0][16] ...

Cause
-----

Nothing was merged, and the RTL holds no duplicate register. Yosys reads
``side`` as a memory, and ``memory_share`` joined its eight write ports into
two 64-bit words, so the netlist's flops are named ``side[0][0..63]`` and
``side[1][0..63]``. In the netlist of ``flow_frozen_rtl``, ``side[1][0]``
takes ``side[0][48]`` (it is the RTL's ``side[4][0]``), and ``side[1][48..63]``
drive ``side_out``, which is the RTL's ``side[7]`` and appears at the engine as
``result_side``. The check pairs registers by name, so the netlist's
``side[1][*]`` met the RTL's ``side[1]`` and differed, and the RTL's
``side[2..6]`` and ``result_side`` found no partner.

Fix
---

``flow/synth.tcl`` maps that memory to flops word by word before the
synthesis script (``memory_collect``, then ``memory_map c:side``). The netlist
now holds ``side[0][0..15]`` to ``side[7][0..15]``, as the RTL does. The same
synthesis also carries the RTL change of R14 (unit clock gates open in reset),
commit ``3f29b96``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_frozen_rtl`` (RTL ``5a6b1f1``)
     - This run (``dcf2489``)
   * - Synthesized cells, macros included
     - 59,523
     - 59,505
   * - Synthesized area (µm²)
     - 2,068,301
     - 2,070,231
   * - ``rtl`` registers
     - 36 of 10,661 differ
     - 10,553 of 10,565 proved, 12 on random cycles
   * - Registers without a partner (RTL, netlist)
     - 85, 80
     - 1 (``u_engine.samples.step3[1]``), 0
   * - ``rtl`` random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles

The run was ``signoff run signoff/adwa_acq.toml --only lock,design,rtl`` on
the new synthesis, read from the floorplan database
(``build/flow/2_floorplan.odb``, linked in the build folder as the
``files.odb`` that the item reads), because the routed database was not
rebuilt:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 524 s
         fail pending/*: nothing fails under the pending row adwa_acq:rtl: remove the row
         note: not a full proof: 12 of 34033 compare points rest on 20000 random cycles
               (u_engine.power.added[0][33], u_engine.power.added[0][67],
               u_engine.scan.entry_slot[0][4] and 9 more)

The only failing item was the pending row itself, which has been removed.

Not checked
-----------

The netlist compared here has no scan chains and has not been through
placement, routing or the ECO, so ``rtl``, ``equiv`` and ``gatesim`` on a
routed netlist of this RTL were not run. The final netlist of
``flow_frozen_rtl`` also left ``cg0`` and ``cg1`` ``data_q[14]`` and
``data_q[46]`` without a partner. They are paired on the floorplan database,
and whether they stay paired after scan insertion and the ECO is not known.

Global placement of this netlist was tried with one and with three threads
(the flow pins four, which this run could not use), and both attempts
stopped with the same divergence at the flow's step coefficient of 1.02:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

Placement with four threads, and so the CI flow on this commit, was not run.
