Hand-off views read back
========================

The views were built by ``make views`` from the final database of run
``clean_checkout`` (commit ``7b445fc``), copied into this build unchanged, and
then read back by ``make views-readback``. Each corner's read-back is a fresh
OpenROAD session with the technology LEF, ``adwa_acq.lef``, that corner's
timing model and ``adwa_acq_func.sdc`` alone. It links a top with one
``adwa_acq``, checks the outline, the edge of every pin, the supply pins and
the obstructed layers, checks that every input has setup and hold arcs and
every output a clock-to-output arc to its own clock, and compares the worst
setup and hold slack of twelve port groups with the block's own timing of the
routed database. The block's figures are written by ``flow/views.tcl`` in the
session that writes the model, with the same constraints. The tolerance is
40 ps.

Cause and fix
-------------

The first read-back missed every figure by up to 7 ns. The top's clocks were
ideal, and the model then leaves its own clock tree out of the setup and
clock-to-output arcs. The boundary constraints now propagate both clocks.

The port budgets count from the clock at a reference register inside the
block. The boundary constraints now add that register's routed arrival to
every external delay, the late arrival for setup and the early one for hold,
as OpenSTA takes a reference pin.

``write_timing_model`` leaves the derates out. Every input's check arcs were
therefore optimistic by 5% of the data path and the clock tree behind it, up
to 0.34 ns at the slow corner (``replica_in`` setup). ``flow/views.tcl`` now
times every input with and without the derates and moves the setup and hold
arcs by the difference. The clock-to-output arcs stay nominal, and the chip
top derates them as it derates its own cells, as the boundary constraints do.

The model gives each output pin its own wire's capacitance, which its delay
tables already hold, so the top counted the wire twice (45 ps later at every
output). Output pins now carry no capacitance.

.. list-table:: Largest difference from the block's slack, slow corner (ns)
   :header-rows: 1

   * - Step
     - Inputs
     - Outputs
   * - First read-back, ideal clocks at the top
     - 7.075
     - 6.737
   * - Clocks propagated, reference arrival added
     - 0.338
     - 0.156
   * - Late arrival for setup, early for hold
     - 0.338
     - 0.052
   * - Check arcs moved by the derates
     - 0.000
     - 0.052
   * - Output pin capacitance cleared
     - 0.000
     - 0.033

Result
------

Every corner passes. At the slow corner:

.. code-block:: text

   readback: slow corner, build/views/adwa_acq_slow.lib
   readback: 594 signal pins on their edges
   readback: arcs of 592 ports checked
   readback: slow  replay_in     setup block    1.888  model    1.888  difference  -0.000  ok
   readback: slow  replay_in     hold  block    0.543  model    0.543  difference  -0.000  ok
   readback: slow  replay_out    setup block    2.322  model    2.339  difference   0.017  ok
   readback: slow  replay_out    hold  block    0.453  model    0.475  difference   0.022  ok
   readback: slow  result_out    setup block   -0.102  model   -0.089  difference   0.013  ok
   readback: slow  capture_out   hold  block    0.277  model    0.244  difference  -0.033  ok
   readback: slow  scan_out      setup block    2.161  model    2.131  difference  -0.030  ok
   readback: slow passed

.. list-table:: Largest output difference (model minus block, ns)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold, pessimistic
     - Hold, optimistic
   * - slow
     - −0.030 (``scan_out``)
     - −0.033 (``capture_out``)
     - +0.022 (``replay_out``)
   * - typical
     - −0.019 (``scan_out``)
     - −0.020 (``capture_out``)
     - +0.014 (``replay_out``)
   * - fast
     - −0.012 (``scan_out``)
     - −0.011 (``capture_out``)
     - +0.009 (``replay_out``)

The inputs agree to the picosecond at every corner. The outputs differ because
one clock-to-output table serves both the late and the early path of a pin,
and because the table is sampled at 1 and 23.4 fF around the 10 fF port load.
The model can therefore read an output's hold slack up to 22 ps high. (A
comparison of each port later showed much larger differences on single
outputs, see the last section.)

``make views-readback-bad`` removes the hold arc of ``replay_valid`` from a
copy of the slow model (``tests/cases/views/dropped_arc.txt``), and the
read-back fails on it:

.. code-block:: text

   drop_arc: removed the hold_rising arc of replay_valid, lines 466 to 475
   readback: MISS replay_valid has no hold:compute_clk arc
   readback: slow FAILED, 1 misses
   views-readback-bad: the read-back failed as it must

What was not checked
--------------------

The input comparison is not independent of the block, since the check arcs
were moved by the block's own derated timing. It shows that the arcs, the
reference arrivals and the boundary constraints carry the budgets to the
block's pins. Only the functional constraints were read back, not those of
scan shift. The GDS, the netlist and the parasitics were not read back, no
router has connected to the LEF at a top, and the three parasitics files are
one extraction, since the kit gives one rule set. The block's slack here is
taken with no driving cell and with the test controls free, so it is not the
sign-off figure (which has ``sg13g2_buf_4`` on every input). The views come
from the ``clean_checkout`` database and will be rebuilt from the final one.

Views of run closure_merged_rtl
-------------------------------

``make views`` and ``make views-readback`` ran again on the final database of
run ``closure_merged_rtl`` (commit ``999add8``, whose ``views/`` holds the
LEF and timing models they wrote). All 72 figures agreed, the largest
difference 24 ps:

.. code-block:: text

   readback: slow passed
   readback: typ passed
   readback: fast passed
   views-readback: every corner agrees

``make views-readback-bad`` failed as it must:

.. code-block:: text

   readback: MISS replay_valid has no hold:compute_clk arc
   views-readback-bad: the read-back failed as it must

Sign-off's ``rebuilt`` passed 4 of 4 items on the same commit.

Early models and a comparison for each port (closure_balanced)
--------------------------------------------------------------

On the final database of run ``closure_balanced`` the read-back missed the
replay outputs' hold by 40 to 63 ps (commit ``675df37``). The block's worst
hold path to that group ends at ``replay_ready``, which a ``nand2_1`` drives
from ``samples/discard[1]`` and other registers. ``write_timing_model`` writes
one clock-to-output arc for each output, from the longest path, so the model's
``replay_ready`` arrived 0.585 ns later than the block's shortest path at the
typical corner:

.. code-block:: text

   block  u_engine/samples/discard[1]$_DFFE_PN0P_ ... ^ replay_ready (out)   3.3346 data arrival time   0.6502 slack
   model  u_acq/replay_ready (adwa_acq)                                     3.9197 data arrival time   1.2354 slack

The group comparison hid most of it, because the model's worst hold in the
group then came from ``replay_request_valid``. A first comparison of each port
found three outputs whose hold the single model read 0.58 to 0.87 ns high
(``replay_ready``, ``replica_ready``, ``result_valid``), and, at the slow
corner, 21 outputs whose clock-to-output tables were 40 to 65 ps early against
the block. At 1 fF the table of ``replay_request_channel[0]`` gave 5.757 ns
where the block arrives at 5.819 ns, because ``write_timing_model`` takes the
output wire as a lumped load.

``flow/views.tcl`` now measures every output's longest and shortest arrival on
the routed block at each load of its table, without derates. The late model
(``adwa_acq_CORNER.lib``) gets the longest arrivals, and a second, early model
(``adwa_acq_CORNER_min.lib``) the shortest. The chip top reads them with
``read_liberty -max`` and ``-min``. The read-back reads both, and then
compares the worst setup and hold slack of every signal port as well as of
every group.

.. list-table:: Largest difference from the block's slack (model minus block, ns)
   :header-rows: 1

   * - Corner
     - ``replay_out`` hold, before
     - ``replay_out`` hold, after
     - Any group, after
     - Any port, after
   * - slow
     - +0.061
     - +0.012
     - −0.022 (``scan_out`` setup)
     - −0.022 (``scan_out[5]`` setup)
   * - typical
     - +0.063
     - +0.008
     - −0.014 (``scan_out`` setup)
     - −0.014 (``scan_out[5]`` setup)
   * - fast
     - +0.040
     - +0.005
     - −0.008 (``scan_out`` setup)
     - −0.008 (``scan_out[5]`` setup)

.. code-block:: text

   readback: slow  1176 port figures compared, 8 without a path in the block, 0 misses, largest difference -0.022 ns (scan_out[5] setup)
   readback: slow passed
   readback: typ   1176 port figures compared, 8 without a path in the block, 0 misses, largest difference -0.014 ns (scan_out[5] setup)
   readback: typ passed
   readback: fast  1176 port figures compared, 8 without a path in the block, 0 misses, largest difference -0.008 ns (scan_out[5] setup)
   readback: fast passed
   views-readback: every corner agrees

The eight figures without a path are the setup of the two reset ports, which
the block's constraints leave without an input delay, and six figures with no
path in block or model. ``make views-readback-bad`` now also reads the late
typical model in place of the early one, and the read-back must then miss the
hold of ``replay_ready``:

.. code-block:: text

   readback: typ   port replay_ready                 hold  block    0.650  model    1.243  difference   0.593  MISS
   readback: typ   port replica_ready                hold  block    0.438  model    1.017  difference   0.578  MISS
   readback: typ   port result_valid                 hold  block    0.593  model    1.463  difference   0.870  MISS
   readback: typ FAILED, 4 misses
   views-readback-bad: the read-back failed with the late model read for hold as it must

The dropped-arc case still fails (``readback: MISS port replay_valid hold:
block 0.4939, model none``). Since the output tables are now measured on the
block, the output comparison at the 10 fF port load shows only the tables'
interpolation between their loads (1 and 46.8 fF), and no longer an
independent model error. The transition tables are still those of
``write_timing_model``. The views, built by ``make views`` in this form from
the final database of ``closure_balanced``, are committed in ``views/``.
