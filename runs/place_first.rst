First placement of the full design
==================================

The flow of commit ``cda0602`` ran from synthesis to detailed placement with
eight threads: floorplan and macros, pins, scan insertion (eight chains),
power grid, global and detailed placement. The placement picture is
``images/placed.png``.

Floorplan
---------

The die is 2,404.8 × 1,621.6 µm and the core 2,364.5 × 1,576.3 µm
(1.50 to 1), at 54.0% starting utilization with cells and macros over the
core. After placement and the placer's buffering the utilization is 59%
(``Design area 2214319 um^2 59% utilization``). The macros stand in four
rows as planned, with ``tw`` in the centre column, and the capture path's
pins sit at the corridor's height on the west and east edges.

The scan stage stitched seven chains of 1,240 to 1,244 flops on
``compute_clk`` and one of 386 on ``fabric_clk``.

Timing at placement
-------------------

.. code-block:: text

   flow: compute_clk worst setup slack -2.617 ns
   flow: fabric_clk worst setup slack 2.224 ns
   worst slack min -0.66
   tns max -872.21

The compute clock misses the placement bound of −0.41 ns by 2.2 ns. The
worst path runs from the transform's exponent register
(``u_engine/fft/exponent[0]``) through the sequencer's sum of the interval's
exponents and the subtraction from the power shift into the power unit's
rounding-mask decoder (``u_engine/power/round_mask[28]``), 10.10 ns against
7.48 ns. The shift amount s = σ − 2E is constant for a whole inverse pass 11,
so it can be computed and registered before the pass starts, which takes the
subtraction and the fanout of the exponent bits out of the cycle. The next
paths end at the twiddle SRAM's write register (``u_engine/tw/write_q``,
fed by the register file's decode) and at the scheduler's ``slot_left``
flag, both decodes that can be registered in the same way.

The fabric clock meets its period. The register read data (``reg_rdata``)
miss their output bound by up to 0.43 ns, because they are gated with the
synchronized compute reset in the output cycle. Moving that gate ahead of the
output register would leave a register at the port.

Global placement reported 25.6% of its routing tiles over capacity at the
end (``Total routing overflow: 713.4``). That is the placer's estimate, not a
global route. It is to be read against a congestion map once global routing
runs.

What was not run
----------------

No clock tree, global route or timing repair beyond the placer's own
buffering. The fixes named above are RTL changes for the next run.
