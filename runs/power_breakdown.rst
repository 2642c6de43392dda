Power by unit and part on the clean-checkout database
=====================================================

Both power ratios miss by little (idle 15.3% against 15%, partial load 48.4%
against 45%), so this run splits each run's power into the parts of the clock
and the logic to find what to take off. The database is that of run
``clean_checkout`` (commit ``7b445fc``, RTL ``5a6b1f1``): its routed
``final.odb``, the final netlist and the final SPEF, copied into a build
folder of their own. You get the same figures with these commands, at three
threads:

.. code-block:: text

   make power-ratio POWER_THREADS=3
   make power-breakdown

``make power-ratio`` simulated the three bench runs on the netlist again and
reported each one's per-instance power at the typical corner from its own
activity. The figures equal those of ``flow_frozen_rtl`` to the last digit.
``make power-breakdown`` then walked the clock network from the two clock
ports of the database and split every instance's power into parts:

- the ungated compute and fabric trees: buffers that no clock gate stands
  ahead of, and the internal power of the gates whose clock pins they feed,
- gated clock nets: everything behind a gate, and the gates' output nets,
- registers and combinational data, without leakage,
- leakage of all standard cells,
- SRAM macros and the capture path, which the ratios leave out.

The partial load kept the transform busy 33.33% of its window, inside the
32.33% to 34.33% that the check now requires.

Results
-------

.. code-block:: text

   part                                 idle    partial   workload
   compute clock tree, ungated         5.453      5.460      5.470
   fabric clock tree, ungated          0.529      0.527      0.527
   gated clock nets                    0.502      7.817     17.272
   registers                           0.579      6.571     16.520
   combinational data                  0.409      3.360      9.263
   leakage                             0.020      0.020      0.020
   sum, standard cells                 7.491     23.756     49.072
   SRAMs (outside the ratio)           0.005      1.780     12.587
   capture path (outside the ratio)    5.911      5.912      5.912

   clock and side                 buffers       idle    partial   workload
   compute_clk, behind gates          413      0.099      2.056      3.107
   compute_clk, ungated               186      4.305      4.305      4.305
   fabric_clk, behind gates             7      0.095      0.001      0.003

All figures are in mW. The ungated compute tree is the largest part at idle
(73%) and costs the same in every run. Of its 5.45 mW, 4.31 mW are drawn by
186 ``sg13g2_buf_16`` delay buffers (``delaybuf_*``) that the tree builder
adds to balance latency, and only 1.09 mW by the 50 buffers that distribute
the clock. Counted over all three runs, the 599 delay buffers of
``compute_clk`` are the largest single item: 4.40 mW at idle, 6.36 mW at
partial load and 7.41 mW at full load.

Earlier records gave 3.3 mW for this tree, because they grouped cells by
name and counted delay buffers named after a unit (``u_engine/delaybuf_147``)
in that unit. The walk from the port counts each cell by its place in the
tree.

The units that lead at partial load are the transform (9.96 mW), the
sequencer (2.65 mW) and the two working-store wrappers (1.61 and 1.51 mW,
SRAMs included). The sequencer's gate is open for 97.4% of the partial load's
window and 98.7% of the workload's, and its gated tree draws 2.01 and
2.04 mW. The sample loader's gate is open for 87.9% of the partial load's window,
more than in the workload (68.1%), because it stays open while a replay
request waits for the source.

Cause
-----

The tree builder balances every branch to the deepest one. A register behind
the scheduler sees 22 buffers and two gates from the port: five trunk levels,
``u_scheduler/u_clock_gate``, eight levels across its 133 register-group gates
(spread over 1,470 by 472 µm), a register-group gate and nine more levels. The
SRAM wrappers' gates and the 32 registers that stay on the ungated clock (the
wrappers' ``enable_q``, ``write_q`` and ``capture_q``, the compute reset
synchronizer, ``engine_busy``, ``twiddle_read_delay`` and the bridge's request
synchronizer) are reached in five to ten buffer levels. The builder closes that gap with
delay buffers ahead of the gate, on the ungated side: up to 29 in series
ahead of a macro gate and 32 ahead of the tree of the 32 ungated registers.

The tree was rebuilt from the clean checkout's placed database
(``7_detail_place.odb``) with the options of ``flow/clock_tree.tcl``, once as
they are and once with ``-no_insertion_delay`` added, and timed with
placement parasitics at the slow corner before any repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Compute register clock arrival (ns)
   * - as in the flow
     - 606 (599 compute, 7 fabric)
     - 4.35 to 5.13
   * - ``-no_insertion_delay``
     - 0
     - 1.91 to 4.78

The first row repeats the flow's count exactly. Without balancing, the
wrappers and the ungated registers arrive at 1.9 to 2.0 ns and the deep units
at up to 4.8 ns, so the balancing cannot simply be turned off.
``-delay_buffer_derate 0`` had already given the unchanged tree (run
``clock_tree_spacing``).

Proposed fix
------------

The fix belongs to ``flow/clock_tree.tcl``, which was not changed here. The
balance stays as it is, and the delay moves behind the gates:

1. After ``clock_tree_synthesis``, and before the SRAM clock pins are hung
   back on their leaves, take every ``delaybuf_*`` cell off the path from
   ``compute_clk`` to each of the 28 gates that the ungated tree feeds, and put
   the same number of ``sg13g2_buf_16`` between that gate's ``GCLK`` and the
   root buffer of its branch, placed beside the gate. A chain shared by several
   gates is copied once for each gate. The gates (their ``latch_gate``
   cells) and the delay buffers ahead of each today are:

   .. list-table::
      :header-rows: 1

      * - Delay buffers
        - Gates
      * - 26 to 29
        - ``macro_gate`` of ``u_engine/tw`` (29), ``cg1`` (28), ``ws0``,
          ``ws1``, ``cg0``, ``nc0``, ``nc1`` (27) and ``rep`` (26)
      * - 14 to 20
        - ``gate`` of ``u_engine/replica`` and ``cg1`` (20), ``nc0``,
          ``nc1`` and ``ws1`` (19), ``fft`` (18), ``tw`` (16) and ``rep``
          (14); ``u_register_port.u_file/u_clock_gate`` (18),
          ``u_register_port.u_bridge/u_compute_clock_gate`` (17),
          ``u_result_port/u_clock_gate`` (15)
      * - 3 to 10
        - ``gate`` of ``u_engine/power`` (10), ``scan``, ``cg0`` and
          ``samples`` (9), ``ws0`` (8), ``fft/butterfly`` (7), ``spectral``
          (5) and ``sequencer`` (3)
      * - 0
        - ``u_scheduler/u_clock_gate``, the deepest branch

2. Leave the 32-buffer chain ahead of ``clkbuf_regs_0_compute_clk``, which
   feeds the 32 ungated registers (0.72 mW in every run).

That takes 473 delay buffers behind the gates in place of 186 ahead of them.
Each then toggles only while its gate is open, and the gates' open shares,
read from the runs' activity of their output nets, give the estimate below.

Sample loader gate
------------------

The sample loader's gate took ``replay_request_valid`` and ``loading`` into
its enable, and both stay high while a request waits for the source (87% and
69% of the partial load's window). Its enable is now the set of conditions
under which a register behind it changes: an issue taken, a request accepted
or withdrawn, a beat taken, a full half-beat buffer, and the valid flags of the
wipe-off pipeline. The bench passes (``signoff run signoff/adwa_acq.toml
--only lock,design,bench``, 15 of 15 items, the same bin, transform and
hand-off cycles). The bench was also run on the RTL before and after the
change with the activity recorded over the power windows:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate open before
     - Gate open after
     - Gated clock pulses before
     - Gated clock pulses after
   * - partial
     - 87.9%
     - 0.65%
     - 210,522
     - 1,561
   * - workload
     - 68.1%
     - 1.86%
     - 152,398
     - 4,163

The routed netlist predates the change, so its effect on power is an
estimate. Scaling the loader's gated clock nets of this run by the open
shares takes 0.76 mW off the partial load and 0.58 mW off the workload, and
the registers behind the gate draw less as well. The sequencer's gate holds
``active`` for the whole search and draws 2.01 mW behind it at partial load.
If it were open about a third of that window, as the transform is, the
partial load would lose roughly 1.3 mW more. That change was not made.

.. list-table::
   :header-rows: 1

   * - Design
     - Idle (mW)
     - Partial (mW)
     - Workload (mW)
     - Idle share
     - Partial share
   * - as built (this run)
     - 7.491
     - 23.756
     - 49.072
     - 15.3%
     - 48.4%
   * - sample loader gate (made, estimate)
     - 7.491
     - 22.993
     - 48.493
     - 15.4%
     - 47.4%
   * - and the delay moved behind the gates (estimate)
     - 4.149
     - 20.617
     - 48.293
     - 8.6%
     - 42.7%
   * - and the sequencer's gate closed while waiting (rough estimate)
     - 4.149
     - 19.3
     - 48.3
     - 8.6%
     - 40.0%

Note that the loader's saving lowers the workload too, so on its own it moves
the idle share up by 0.1 point.

The estimates are subtractions from this run's per-instance power, at the
mean power of an ungated delay buffer (23.1 µW) times each gate's open share,
not runs. Moving the delay will change each gate's own delay and the slew at
its output, so the tree must be timed again.

What was not checked
--------------------

No tree was changed and routed, and the sample loader's change has not been
through synthesis and the flow, so every figure in the last table is an
estimate. After that change only the bench ran; mutants, coverage, gate-level
simulation and timing were not run, and the new enable takes the
``replay_valid`` and ``replay_request_ready`` inputs into a gate's enable
path, which sign-off timing must confirm. The two tree rebuilds were timed
with placement parasitics and without repair. The simulation has no delays,
so glitches are not counted. The SRAM macros are simulated with the kit's
functional model and left out of the ratios.
