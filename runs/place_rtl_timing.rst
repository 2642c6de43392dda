Placed timing after the RTL pipelining
======================================

The run ``place_first`` ended detailed placement with ``compute_clk`` at
−2.62 ns and a TNS of −872 ns. The worst paths were only partly arithmetic.
Most of them carried a control signal that one unit formed combinationally
and that fanned out across the engine, through buffer trees of
``sg13g2_buf_1`` at about 0.7 ns a level under the fanout limit of 8. The
detection's satellite compare reached every unit through the abort, the
engine's busy summary reached the twiddle SRAM's port through the register
decode, and the butterfly's outputs reached the product lanes and the
squarers a millimetre away before any multiplication began.

Each path was fixed in the RTL, from the tool's endpoint list and not from the
tool's settings. The flow, the constraints and the floorplan are those of
``place_first``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path at ``place_first``
     - Change
   * - ``fft/exponent`` to ``power/round_mask`` (−2.62 ns)
     - The sequencer registers the power shift. The power unit takes it and
       decodes the rounding mask in the two cycles after inverse pass 11
       starts.
   * - ``replica_request_valid`` through the busy summary to ``tw/write_q``
       and ``rdata_held`` (−2.53 ns)
     - The busy summary is registered. Twiddle and slot accesses are issued
       from registers a cycle after the decode, and global registers are read
       from a register.
   * - ``take_slot`` to ``slot_left`` (−2.30 ns), pick tree stage 1
       (−1.96 ns), slot read (−1.87 ns)
     - ``slot_left`` is formed from the registered slot states. The tree runs
       pairs, pairs and a last stage of up to eight, still three stages. A
       slot access is applied a cycle later from registers holding its slot
       and field decoded. No take is offered in a detection cycle.
   * - ``butterfly/x_out`` to ``spectral/part_*`` (−2.29 ns) and
       ``power/square_*`` (−1.83 ns)
     - The product lanes and the squarers load their operands into registers
       of their own, only with a valid operand.
   * - ``decision_valid`` to ``result_port/storage`` (−2.24 ns) and
       ``result_data`` (−1.74 ns)
     - The write places are one-hot registers. The port is driven by a
       register that takes the header a cycle ahead when the queue is empty,
       and ``result_ready`` only enables it.
   * - ``spectral/align_shift`` to ``aligned_*`` (−2.19 ns)
     - The alignment is split into truncation with round and sticky bits, and
       the rounding add.
   * - ``butterfly/multiplicand`` to ``part`` (−2.06 ns)
     - Six 3-bit slices, pair sums and a sum of three, and the final add
       apart from the saturation. The butterfly has 9 stages. Its latency
       stays odd, so that the writes of a pass fall between its reads.
   * - ``decision_satellite`` through the abort to every unit (−1.79 ns)
     - The abort is registered and acts a cycle after the detection. The
       transform end also comes from a register, so a bin that ends in the
       detection cycle is still aborted.
   * - ``compute_rst_n`` to ``reg_rdata`` (−0.43 ns on the output bound)
     - ``reg_ack`` and ``reg_rdata`` come from registers. The compute reset,
       as the fabric side sees it through its synchronizer, gates ahead of
       them.
   * - later runs: request counters, loader start, wipe-off, pass geometry
     - The take only selects between the request counters' two next values.
       The loader starts from a register, the wipe-off products have a stage
       of their own, and the pass geometry is held in registers.

The bench figures moved as follows (``signoff run signoff/adwa_acq.toml
--only lock,design,bench``, 15 of 15 items passed at each commit):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bddfd99``
     - ``bce95fe``
     - Limit
   * - ``transform_cycles``
     - 11,380
     - 11,404
     - 11,600
   * - ``bin_cycles``
     - 23,279
     - 23,330
     - 26,000
   * - ``slot_setup_cycles``
     - 11,891
     - 11,913
     - 12,400
   * - ``handoff_cycles``
     - 2
     - 3
     - 6

Timing at placement
-------------------

Each run is ``make detail_place FLOW_THREADS=4`` on the named commit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - ``compute_clk`` WNS
     - TNS
     - ``fabric_clk`` WNS
     - Hold WNS
     - Overflowed tiles
   * - ``cda0602`` (``place_first``)
     - 57,083
     - −2.617 ns
     - −872.2 ns
     - +2.224 ns
     - −0.66 ns
     - 26.7%
   * - ``0ed3c55``
     - 58,774
     - −0.374 ns
     - −3.73 ns
     - +2.222 ns
     - −0.66 ns
     - 26.0%
   * - ``a424905``
     - 58,614
     - −0.513 ns
     - −1.45 ns
     - +2.254 ns
     - −0.67 ns
     - 25.6%

.. code-block:: text

   flow: compute_clk worst setup slack -0.374 ns     (0ed3c55)
   flow: fabric_clk worst setup slack 2.222 ns
   flow: compute_clk worst setup slack -0.513 ns     (a424905)
   flow: fabric_clk worst setup slack 2.254 ns
   tns max -1.45

At ``a424905`` the two worst endpoints were the slot state, reached from the
access field decode (−0.51 ns), and the result register, reached from
``result_ready`` through a 1.7 ns wire (−0.43 ns). Commit ``bce95fe``
registers the field decode and takes ``result_ready`` off the register's data
inputs. The ``reg_rdata`` output bound, −0.43 ns at ``place_first``, has
+4.17 ns at ``0ed3c55``.

What failed or was not checked
------------------------------

Global placement stops on the netlist of ``bce95fe`` with
``[ERROR GPL-0307] RePlAce divergence detected``, after the routability
iterations revert to their least congested snapshot. It stopped the same way
once on an intermediate netlist of ``0ed3c55``. The stop repeats with three
and four threads. Trial runs of the stage outside the repository, with a
smaller ``-max_phi_coef`` (1.04, 1.02), with ``-disable_revert_if_diverge`` and
with ``-routability_use_grt``, stopped the same way. With ``-overflow 0.15``
the placer reverted to an iteration at overflow 0.249, and detailed placement
then failed (``DPL-0036``). The flow is not changed here, so
``make detail_place`` does not complete on ``bce95fe`` and its placed timing
is not measured.

Hold is not judged before the clock tree. No mutants, coverage, gate-level
runs or sign-off checks beyond ``lock``, ``design`` and ``bench`` were run.
