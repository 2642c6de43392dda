Clock-gate placement, estimate scaling and tree spacing
=======================================================

Run ``flow_frozen_rtl`` failed sign-off by −2.171 ns of setup, and its flow
read −1.48 ns on the same database. This record gives the causes that its
reports showed and the trials that decided the flow changes made after it.
Every trial started from the RTL of ``5a6b1f1`` and ran in the working
checkout or in scratch folders with copies of one stage's database; the
thread count was four for placement and two or three for the tree trials.
The flow changes are not on ``main``: they stand on branch
``flow-closure-trial`` (commit ``1a5f6ab``), because the routed trial below
left opens that the flow of ``main`` does not have.

Causes read from the reports
----------------------------

- **Corner scaling.** Sign-off extracts the routed layout once with the
  kit's rules and writes the slow corner's SPEF with ``C_UNIT 1.12 PF`` and
  the fast corner's with ``0.88`` (resistance unchanged); its typical SPEF
  equals the flow's own extraction net for net. The flow timed the slow
  corner with the nominal capacitance. Read with the scaled capacitance, the
  routed database of ``flow_frozen_rtl`` before its ECO gives −2.07 ns in
  the flow (−1.38 ns nominal), which accounts for most of the gap.
- **Clock gates far from their registers.** On the placed database of
  ``flow_frozen_rtl`` the 280 clock gates stood beside their enable logic, up
  to 1,163 µm from the centre of the pins that they clock (summed over all
  gates: 64,173 µm). A gate comes in one weak size (``sg13g2_slgcp_1``); the
  power unit's gate drove 250 fF to the root of its branch with 1.43 ns of
  delay and 1.57 ns of slew at sign-off.
- **Weak fanout buffers.** The worst sign-off path (register-port write data
  to the scheduler's ``slot_state``) went through four ``sg13g2_buf_1``
  fanout buffers that placement repair had inserted; routed, they drove 170
  to 368 fF at 1.1 to 2.3 ns of slew.
- **Registers on trunk nets.** The 48 clock pins over the clock-slew limit
  (298 ps at typical) were capture-pipe registers that the tree builder left
  on a third-level ``fabric_clk`` net running from y = 521 to y = 888 µm.

Flow changes tried
------------------

1. The estimates take sign-off's scale: ``set_layer_rc`` and ``set_wire_rc``
   per corner at 1.12 (slow) and 0.88 (fast) times the platform's values, and
   every SPEF that the flow reads (ECO, final report, views) carries the
   corner's ``C_UNIT``.
2. ``sg13g2_buf_1`` is barred from repair.
3. After global placement each clock gate moves to the centre of the pins it
   clocks (three passes, so that a unit gate follows its register-group
   gates); detailed placement legalizes them (``flow/gate_place.tcl``).
4. Timing-driven global placement was tried as well, in a second worktree. It
   stopped in its own repair with ``RSZ-2008`` (buffering pin
   ``fanout14690/X``: wire step options empty) and was dropped.

With 1 to 3, global placement repair ended at 0.00 ns at the scaled slow
corner (7,174 fanout and slew buffers, 29 timing buffers).

Tree trials
-----------

Each trial rebuilt the tree from the same detailed-placement database of
changes 1 to 3 with ``flow/clock_tree.tcl`` and only the option named
changed, then repaired setup and hold as the flow does. Slacks use placement
parasitics at the scaled slow corner; insertion is the mean arrival at the
compute input-port registers.

.. list-table::
   :header-rows: 1

   * - Buffer spacing
     - Insertion, slow (ns)
     - Delay buffers
     - Hold buffers
     - WNS (ns)
     - TNS (ns)
   * - 100 µm
     - 4.570
     - 622
     - 2,278
     - −1.03
     - −1.96
   * - 100 µm, setup repair without buffering
     - 4.570
     - 622
     - 2,279
     - −1.51
     - −2.91
   * - 250 µm
     - 3.278
     - 444
     - 1,843
     - −0.93
     - −0.93
   * - 400 µm
     - 3.398
     - 422
     - 2,050
     - −0.48
     - −0.48
   * - 600 µm
     - 3.398
     - 422
     - 2,111
     - −0.75
     - −0.75

At 100 µm the worst path was the sequencer's register-group gate enable,
through a series chain of 40 ``sg13g2_buf_2`` rebuffers that setup repair had
strung on the enable net of a gate that now stood far from its enable logic
(4.4 ns of buffers). At 250 µm and wider the worst path is the sample
loader's unit-gate enable, launched from a register about 3 ns behind the
gate's own clock pin. 400 µm was taken. In the 250, 400 and 600 µm trials
every SRAM's clock pin lay within 60 ps of the mean arrival at its capture
registers (``8_clock_tree_arrivals.txt``).

The 100 µm tree went on to global route in the working checkout:
−0.84 ns, TNS −4.58 ns, hold +0.04 ns, no overflow.

Registers on trunk nets
-----------------------

``flow/clock_sinks.tcl`` moves each register that the tree left on a net
that also drives clock buffers onto the nearest such buffer's output with room
under the fanout limit. On the 400 µm tree it moved 9 and found no room for
104. The capture-pipe pins left the worst list; the worst clock-pin slew at
the slow corner with placement parasitics is then 0.315 ns at the compute
reset synchronizer, so the limit of 150 ps at typical may still be missed
there.

ECO with setup repair
---------------------

The ECO stage of ``flow_frozen_rtl`` left setup repair out. Run again on that
run's routed database with the scaled parasitics and ``repair_timing -setup``
ahead of hold repair, it took the slack from −2.07 to −1.24 ns before
rerouting and to −1.72 ns (TNS −67.0 to −8.55 ns, hold −0.06 ns) after the
1,699 touched nets were routed again (flow's final extraction, scaled). On the
branch, setup repair is part of ``flow/eco.tcl``.

Routed trial (run ``closure_trial``)
------------------------------------

Changes 1 to 3, the 400 µm tree, the first form of ``flow/clock_sinks.tcl``
(moves onto leaves with room only) and setup repair in the ECO went from
global placement to GDS and views in the working checkout (eight threads for
detailed routing). The flow read −0.825 ns (TNS −4.15, hold −0.03) at global
route, −1.84 ns (TNS −10.07, hold −0.23) on the routed database before the
ECO, and −1.48 ns (TNS −6.26, hold −0.10) after it. A sign-off run of every
check but ``drc`` and ``mutants`` (``--out build/signoff/v3``) on that
database gave:

.. code-block:: text

   setup/func/slow   -1.4804 ns, lane_power[0][3] to added[0][30] in the power unit;
                     13 of 21828 endpoints miss, by 6.264 ns in all
   hold/func/fast    -0.10011 ns, 1 of 21773 endpoints
   slew/func/slow    31 pins over (worst: the power unit's gate enable, 3.798 ns)
   capacitance/slow  21 pins over
   fanout            39 pins over: clkbuf_0 roots of gated branches driving 16 to 32
                     sinks, which the 400 um tree builds with one level
   clocks            slew at typical 198 ps at 33 of 10,487 pins (power unit);
                     port skew 0.559 ns against 0.5 at compute_clk
   antenna           3 nets
   routing, lvs,     7 opens: antenna diodes that the ECO's antenna round inserted
   parasitics        were left unrouted (for example ANTENNA_407/A on net10138)
   ir, power, gatesim, equiv, sdc, constrained, grid, macros: pass

Against ``flow_frozen_rtl`` (−2.171 ns at 259 endpoints, TNS −85.1 ns) the
setup miss fell to 13 endpoints, but the ECO's antenna round broke routing
and LVS, and the one-level gated branches broke the fanout limit. The
remaining worst path is the power unit's: its unit gate stands at the centre
of register groups on both sides of an SRAM row, drives 0.26 pF with 1.42 ns,
and its registers are clocked 1.8 ns after those they feed. The branch adds a
``sg13g2_buf_16`` beside each gate with a far branch (18 gates) and new leaves
for registers over 400 µm from their driver (196 registers); on the tree
stage's database these took the slack before repair from −0.48 to −0.31 ns.
A routed run with them was started and stopped at global route for want of
time, so they are not measured after routing.
