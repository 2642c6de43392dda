Netlist checks on the first placement
=====================================

The project's own netlist checks (``flow/checks.mk``) ran on the netlists of
the flow of commit ``bddfd99``: the synthesized netlist ``1_synth.v`` with its
stat report, and a Verilog netlist that OpenROAD wrote from
``7_detail_place.odb`` (``read_db``, ``write_verilog``), which has the chains
stitched. The routed netlist ``build/flow/final/adwa_acq.v`` does not exist
yet, so every figure below is from placement, and ``make scan-shift`` and
``make clock-gate-share`` fail on their default paths until routing writes it.
The commands were the Make targets with the paths given on the command line:

.. code-block:: text

   make scan-shift scan-shift-bad FINAL_NETLIST=<placed netlist>
   make clock-gate-share clock-gate-share-bad cell-count cell-count-bad \
     SYNTH_NETLIST=<1_synth.v> SYNTH_STAT=<1_synth_stat.txt> FINAL_NETLIST=<placed netlist>

Scan shift
----------

The script traces each chain from its ``scan_in`` port along the scan data
pins (``SCD``), through buffers and inverters, to ``scan_out``. Verilator then
simulates the netlist with ``scan_enable`` and ``test_mode`` at 1, both resets
released and both clocks at 40 ns, with the kit's cells from its typical
Liberty, a model of the clock gate cells and the kit's functional SRAM models.
A random pattern of three times the longest chain goes into every
``scan_in``. Every ``scan_out`` must repeat its own chain's input after
exactly the traced length, over at least twice that length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Result
   * - 0 to 5
     - ``compute_clk``
     - 1,244
     - 2,504 bits after exactly 1,244 cycles
   * - 6
     - ``compute_clk``
     - 1,240
     - 2,508 bits after exactly 1,240 cycles
   * - 7
     - ``fabric_clk``
     - 386
     - 3,362 bits after exactly 386 cycles

All 9,090 scan flops are on the chains. The build and the 3,748-cycle run took
3 minutes with two threads. With the scan enable of the middle flop of chain 3
tied low (``tests/cases/flow/scan_chain_broken.txt``), the check fails on that
chain alone:

.. code-block:: text

   scan_shift: chain 3: FAIL 1253 of 2504 bits wrong, first in cycle 1244; expected after 1244 cycles, no delay matches
   scan_shift: FAIL 1 of 8 chains miss: chain 3

The simulation has no delays, and both clocks run in phase, so it shows the
chains' order and connections but neither shift timing nor a chain that
crosses clocks. The floorplan check covers the clocks of the chains.

Both the shift and the clock-gate share were also run on a netlist written
from a trial clock-tree database built on the same placement, whose clock
nets pass through the tree's buffers. The results were the same: all eight
chains shift through exactly their length, and 94.1% of the flops are gated.

Clock-gate share
----------------

Each flop's clock pin is traced back through buffers, inverters and clock
gates to a clock port. A gate whose enable is tied high counts as no gate. The
capture path's 290 flops (``u_capture_pipe``) are left out, as for power.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops counted
     - Behind a gate
     - Share
   * - synthesized
     - 8,800
     - 8,280
     - 94.1%
   * - detailed placement
     - 8,800
     - 8,280
     - 94.1%

The target of 90% is met. The 520 ungated flops are these:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Reason
   * - ``read_data`` of the eight memory wrappers
     - 480
     - kept on the macro's own clock branch, because the 6.6 ns read leaves no
       room for a gate's skew (``flow/synth.tcl`` leaves them out of gating)
   * - ``enable_q``, ``write_q``, ``capture_q`` of the wrappers
     - 24
     - load every cycle, so that a request ends one cycle later
   * - four two-stage synchronizers and the ``irq`` register in
       ``u_register_port.u_bridge``
     - 9
     - sample every edge
   * - reset synchronizers
     - 4
     - sample every edge
   * - ``u_engine`` ``twiddle_read_delay``
     - 3
     - an enabled group of three, and synthesis gives a gate only to groups
       of four or more (``CLOCK_GATE_MIN_FLOPS``)

With the enable of one of two gates tied high
(``tests/cases/flow/clock_gate_bypassed.v``), the share of that case falls
from 90% to 70% and the check fails.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - logic (flops and clock gates included)
     - 54,699
   * - buffers
     - 3,832
   * - tie cells
     - 39
   * - total
     - 58,570
   * - SRAM macros, not counted
     - 8

The netlist and the stat report agree on all 48 cell types. The total is 189%
of the planned 31,000 cells, so ``make cell-count`` fails and the miss stands
in ``signoff/pending``. It is within the locked ceiling of 62,000. The case
netlists at exactly 31,000 cells and at 31,001 pass and fail.
