Placement regions by unit
=========================

The worst setup paths of the last routed runs lie in the power unit
(``power_accumulate``). Its registers and its unit clock gate stood on both
sides of an SRAM row, so its clock branch and its register-to-register paths
detoured round the macro. On the placed database of the flow without regions,
5,937 of the unit's 7,826 cells stand north of the south edge of the ``nc0``
row (y = 552.70 µm), spread from y = 265 to 1,383 µm across bands B and A.
This record gives the trials of placement regions (fences) per unit and what
was kept.

Every trial ran ``make global_place`` and ``make detail_place`` in one
worktree from the same ``5_grid.odb`` (RTL of ``5a6b1f1``, flow of
``cd502b1`` plus the changes named), with four threads. The reference ran the
same two stages with the ``flow/global_place.tcl`` of ``cd502b1`` (no
regions). Slacks are the flow's own: global placement after its repair at the
slow corner with sign-off's capacitance scale, detailed placement from
placement parasitics, ideal clocks. The power unit's worst path comes from a
short session on ``7_detail_place.odb``:

.. code-block:: tcl

   source flow/load.tcl
   load_stage 7_detail_place.odb
   estimate_parasitics -placement
   set registers {}
   foreach cell [all_registers -cells] {
     if {[string match u_engine/power/* [get_full_name $cell]]} { lappend registers $cell }
   }
   report_checks -scenes slow -path_delay max -to $registers -format end -group_path_count 5

Placer traps
------------

OpenROAD's placers have no soft guide. Global placement places each region's
group on its own and keeps other cells out of every region, and detailed
placement gives a site inside a region only to a cell of its group, whatever
the region type. The fences are therefore exclusive regions, and three traps
followed:

- **Divergence.** With fences added, global placement stopped with
  ``GPL-0307`` after 620 to 1,470 iterations in five of six trials (step
  coefficient 1.02 and 1.01, one to five fences); the sixth ended on a
  revert to an iteration at overflow 0.249. The divergence check runs per region
  against the total wirelength. The read-capture strips settle within a few
  hundred iterations, and the wirelength then grows by more than a fifth
  while the fences spread. The strips are now lifted for global placement
  and put back with the same boxes and registers afterwards
  (``restore_strips``). Global placement then converged in both later runs.
- **Density.** Fences filled above the target density are raised to their
  own fill by the placer (``GPL-0302``), and converge slowly. The target
  density is now a tenth above the fullest fence's fill, counted with the
  placement padding.
- **Legalization.** Repair buffers join no group, so those that repair placed
  inside a fence could not be legalized (``DPL-0036``: 164 buffers on
  ``nc1``'s read data with fences abutting the strips, then 37 port buffers
  on the pin edges). A channel of four rows now runs along every strip, and
  every new cell inside a fence, port buffers brought into the core first,
  joins that fence before detailed placement (``join_regions``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - No regions
     - Five fences
   * - Density target
     - 0.54 (placer raised the rest to 0.58)
     - 0.69
     - 0.55
   * - Global placement, worst slack / TNS after repair (ns)
     - 0.00 / 0.00
     - −0.23 / −1.58
   * - HPWL after global placement and repair (µm)
     - 4,489,496
     - 4,250,020
   * - Detailed placement, compute_clk worst slack / TNS (ns)
     - −0.010 / −0.01
     - −1.222 / −19.13
   * - HPWL after detailed placement (µm)
     - 4,579,537
     - 4,586,995
   * - Largest legalizing move (µm)
     - 116.7
     - 278.9
   * - Power unit's worst path at its registers (ns)
     - +0.10 (``hold[7]``)
     - +0.16 (``nc_wdata[20]``)
   * - Power unit cells north of the ``nc0`` row's south edge
     - 5,937 of 7,826
     - 0
   * - Hold, worst (ns)
     - −0.65
     - −0.67
   * - Design area (µm²)
     - 2,314,235
     - 2,322,039

The detailed-placement stage printed, without and with the fences:

.. code-block:: text

   flow: compute_clk worst setup slack -0.010 ns      flow: compute_clk worst setup slack -1.222 ns
   flow: fabric_clk worst setup slack 2.091 ns        flow: fabric_clk worst setup slack 2.314 ns
   tns max -0.01                                      tns max -19.13
   Design area 2314235 um^2 60% utilization.          Design area 2322039 um^2 60% utilization.

.. figure:: images/placement_no_regions.png

   Detailed placement without regions (``make flow-image``): the power unit
   (blue) runs from band B east over ``cg1`` into band A.

.. figure:: images/placement_regions.png

   Detailed placement with the five fences, outlined in grey.

The five fences are those of the specification: ``fft``
across band A, the sample loader above it in the centre column, the power
unit in band B east, the result port and the scheduler on the south edge.
They held every unit in its band, but the units left outside them (the
sequencer, the spectral multiply, the peak scan and the wrappers' input
registers) were squeezed into the corridor and the centre column:

.. code-block:: text

   -1.222 u_engine/fft/inverse_q$_DFFE_PN0N_/Q -> u_engine/cg0/address_q[2]$_DFF_P_/D
   -0.986 u_engine/sequencer/load_frequency[2]$_DFFE_PN0P_/Q -> u_engine/sequencer/frequency_low[14]$_DFF_P_/D
   -0.968 u_engine/sequencer/load_frequency[4]$_DFFE_PN0P_/Q -> u_engine/sequencer/frequency_low[16]$_DFF_P_/D

A last trial kept only the power fence, with the strips lifted and the
channels. Global placement converged but its repair ended at −0.69 ns
(TNS −19.19 ns), starting from −3.937 ns at the sample loader's unit gate
and ending at ``u_engine/ws0/read_data[2]``, a read-capture register moved
into its strip after placement. Detailed placement then stopped:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_engine/cg0/read_data\[58\]$_DFFE_PP_.

The flow of this branch therefore carries the five fences, with placed
timing 1.2 ns worse than without them and the power unit held in band B.
Whether the fences stay depends on the clock tree and routed timing, which
were not run. Lifting the strips also costs the SRAM read paths at global
placement, because the registers are moved into their strips after the
placer and the repair has to work from there.

Floorplan check
---------------

``make check-floorplan check-floorplan-bad`` rebuilt global and detailed
placement with the five fences (same figures as above) and then ran the
check. It passed, with every fence in its band and every cell of its unit
inside, repair buffers named after the unit aside:

.. code-block:: text

   check_floorplan: ok   u_engine/power cells inside power_region (8984 cells)
   check_floorplan: ok   u_engine/samples cells inside samples_region (6516 cells, 15 repair buffers outside)
   check_floorplan: PASS

With the bad case, whose new edit gives the power fence a box 400 µm
further north across the ``nc0`` row, it failed 12 checks, among them:

.. code-block:: text

   check_floorplan: FAIL power_region in band B, from the centre column to the nc0 and nc1 pin edges (box 1122.72 657.04 2424.48 910.30 um)
   check_floorplan: FAIL u_engine/power cells inside power_region (8984 cells, 8984 outside)

What was not run
----------------

No trial went through the clock tree or routing, so the effect on the power
unit's clock branch, which was the cause, is not yet measured. The clock
tree stage inserts buffers after this stage and legalizes them; those that
it places inside the power fence join no group and will be moved out of it
unless that stage calls ``join_regions`` before its own detailed placement.

Fenced run past placement
-------------------------

The fences were taken on through the current flow once, in a separate build
(``make ADWA_REGIONS=1 detail_route`` from the ``5_grid.odb`` of run
``release_1_0``, flow of ``8868b1e``). Detailed placement ended at
−1.487 ns (TNS −14.78 ns), against −0.026 ns without fences in
``release_1_0``. The clock-tree stage then stopped in its detailed placement:

.. code-block:: text

   Total Placement Failures:        593
   [ERROR DPL-0036] Detailed placement failed.
   Error: clock_tree.tcl, 61 DPL-0036

Of the 593 cells, 555 are clock-tree cells (``clkload``, ``delaybuf``,
``clkbuf`` and balance stages) that the tree builder puts inside the fences,
and 37 are ``nc1`` wrapper cells. ``flow/clock_tree.tcl`` doesn't add new
cells to their fence as detailed placement does (``join_regions``), so with
fences the flow can't pass the clock tree. The fences were therefore never
routed, and R18 stays open.
