Power ratios on the clock-tree netlist (estimate)
==================================================

``scripts/power_ratio.py`` ran the bench's ``idle``, ``partial`` and
``workload`` runs on a netlist that OpenROAD wrote from a trial clock-tree
database (``8_clock_tree.odb``, 69,005 instances with the clock tree's buffers
and the hold delay cells). Its RTL is that of commit ``bddfd99``, which the
later commits up to ``62bc1d6`` leave unchanged, and its clock-tree script was
a working version, not the one that commit ``06f4b3a`` adds. The bench is that
of ``62bc1d6``. The routed database and its
extraction do not exist yet, so the parasitics were estimated from placement
(``estimate_parasitics -placement``) and every figure below is an estimate.
The corner is the typical one (1.20 V, 25 C). The command was:

.. code-block:: text

   python3 scripts/power_ratio.py --netlist <netlist of 8_clock_tree.odb> \
     --odb 8_clock_tree.odb --parasitics placement --threads 4

All three runs passed the bench on the netlist, both when run for their
window and when run again to record the activity, and all 242,854 pins of
the block received simulated activity.

Results
-------

.. code-block:: text

   run                   window (ns)  switching   internal    leakage      total  of full  limit  state
   idle                522 to 39,912      1.283      7.193      0.019      8.495    20.7%    15%  MISSED
   partial       28,960 to 1,977,300      5.640     15.304      0.019     20.964    51.0%    45%  MISSED
   workload      30,592 to 1,848,202     13.455     27.630      0.019     41.104   100.0%         full load

Left out are the SRAM macros (0.35, 6.69 and 17.90 mW in the three runs) and
the capture path (4.80 mW in every run: its 290 flops and the 420 buffers,
delay cells and clock-tree leaves that serve it alone). Both ratios miss their
limits.

Where the idle power goes
-------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Idle (mW)
     - Workload (mW)
   * - clock-tree cells of ``compute_clk`` (trunk, register subtrees, 301 delay buffers)
     - 3.02
     - 5.01
   * - read-capture registers of the eight SRAM wrappers
     - 2.71
     - 5.05
   * - ``u_engine`` glue logic
     - 0.63
     - 2.45
   * - clock-tree cells of ``fabric_clk``
     - 0.60
     - 0.53
   * - register port (file and bridge)
     - 0.54
     - 0.36
   * - top-level buffers and hold delay cells
     - 0.42
     - 0.41
   * - sample and replica loaders
     - 0.28
     - 0.52
   * - everything else
     - 0.30
     - 26.77

Two groups draw two thirds of the idle power, and neither is behind a
clock gate. Each 512x64 wrapper holds 64 read-capture flops, and the twiddle
wrapper 32, on the macro's ungated clock branch, because the wrapper keeps
that register on the macro's branch for the 6.6 ns access. They see every
clock edge with no read pending. The ungated part of the ``compute_clk`` tree
feeds those registers, the SRAM clock pins and every clock gate's clock
input, and toggles in every cycle whatever the engine does. The units behind
their gates (the transform, the power and spectral units, the sequencer and
the scheduler) draw less than 0.05 mW together at idle, so the gating itself
works.

If a saving comes off all three runs alike, idle needs 2.7 mW less and
partial load 4.5 mW less. A gate that stops each macro and its read-capture
register together when no request or capture is pending keeps them on one
branch. It could take most of the 2.7 mW that the wrappers draw at idle and
most of the macros' own idle clock power, and the ungated trunk that feeds
them would shrink with it. Partial load would still miss on that change
alone, so the busy units must also draw less there. No RTL was changed in this
run. Commit ``028e065`` then put each SRAM and its read-capture register behind
one clock gate, which these figures predate.

SRAM gating of commit 028e065
-----------------------------

To see what the gate of ``028e065`` changes, the script ran on two netlists
written from the power-grid stage (``5_grid.odb``) of the same flow scripts,
one synthesized from the RTL of ``028e065`` and one with the two SRAM wrappers
of ``62bc1d6`` in its place, with ``--parasitics none``. At that stage there is
no clock tree and no placement, so only pin loads count and the clock
distribution is missing from every run. The figures compare the two RTLs and
say nothing about the final ratios.

.. list-table::
   :header-rows: 1

   * - RTL
     - Idle (mW)
     - Partial (mW)
     - Workload (mW)
     - Idle share
     - Partial share
   * - ``62bc1d6`` wrappers
     - 3.223
     - 8.740
     - 18.124
     - 17.8%
     - 48.2%
   * - ``028e065``
     - 0.661
     - 6.737
     - 16.834
     - 3.9%
     - 40.0%

Each 512x64 wrapper now draws 0.020 mW at idle instead of 0.362, and the SRAM
macros, which are left out of the sums, 0.005 mW instead of 0.346. The gate
saves 2.56 mW at idle, 2.00 mW at partial load and 1.29 mW at full load.
Taken off the clock-tree figures above, that gives about 5.9 of 39.8 mW at
idle (14.9%) and 19.0 of 39.8 mW at partial load (47.6%), before any saving in
the clock tree that now feeds the wrappers through their gates. That is a
subtraction, not a run, and the routed netlist decides.

What was not checked
--------------------

The netlist is the clock-tree stage's, not the routed one, and the wire
loads are the placement estimate, so switching power will move with routing.
The simulation has no delays, so glitches are not counted, in any run. The
activity recording starts with one count for every net that is high at the
window's start, which adds at most one toggle per net over each window. Giving
every net exactly one toggle in the idle window costs 0.07 mW against none
(7.49 against 7.42 mW), so the idle figure is at most 0.8% high and its ratio
at most 0.2 points, and the longer runs far less. The same comparison shows
that 7.42 mW of the 8.50 mW at idle is drawn by the ungated clocks alone,
their tree and the clock pins they reach, with every other net held still.
The SRAM macros are simulated with the kit's functional model and left out of
the sums. The runs took 16 minutes with four
threads: about 2.5 minutes to read the design into Verilator, 3 to compile
it, 10 seconds to run the three windows without recording and 8 minutes to
record them (the workload run is the longest), then 1.5 minutes in OpenROAD.
That build compiled the model at ``-O1``. A second build at ``-O2``, now the
script's default, compiled in the same 3 minutes, recorded the workload in 6
minutes on an equally loaded machine and gave the same figures to the last
digit.
