# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT correlator:
each Doppler bin of a slot's satellite is wiped off, transformed, multiplied
by the conjugate replica spectrum, transformed back and accumulated, and a
peak scan reports the four strongest code phases of every bin. The block is
closed as one flat level, `adwa_acq`, on IHP SG13G2 at 122.88 MHz, with eight
SRAM macros.

![Adwa-ACQ placed and routed: eight SRAMs outlined in four rows at the west and east edges and the centre column, standard cells coloured by unit](runs/images/closure_merged_rtl.png)

*Final database of run `closure_merged_rtl` (commit `999add8`), cells coloured by unit, routing hidden (`make flow-image-routed`).*

**Status: not signed off.** The last full pass, run `closure_merged_rtl`,
took the RTL with the review fixes R13 and R14 from synthesis through the
clock tree, global and detailed route, the timing ECO, GDS and the hand-off
views, and `signoff run` checked it in both modes at every corner. The flow's
timing now agrees with sign-off's (the same setup slack to the picosecond),
routing, LVS, equivalence, gate-level simulation, crossings, power, IR drop at
the chip's strap crossings, mutants and coverage pass, and no antenna or open
is left. Still open: setup −0.667 ns at 35 endpoints and hold −0.016 ns at 6,
slew at 11 pins and capacitance at 18 SRAM data outputs, clock slew at
typical (275 ps at 32 pins), compute port skew (0.507 ns against 0.5), and
the partial-load power ratio (45.5% against 45%). The idle ratio is now met. The flow of run `closure_frozen_rtl`, on the frozen RTL
with the `buf_16` tree, came closer on setup (−0.231 ns at 6 endpoints). Every
open item stands in `signoff/pending` with its figure and cause, and the
runs that gave them are recorded in `runs/`. `make signoff` has not been run
from a clean checkout of the current commit. Since the run, the ECO places
its long-net buffers at the driver pin (`5651f3e`); an ECO-only trial of that
on the run's routed database read −0.782 ns, and its database was not used.

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Transform | at most 11,600 cycles | 11,404 | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Bin at 1 ms, after a slot's first | at most 26,000 cycles | 23,330 | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Hand-off after a detection | at most 6 cycles | 3, also with two requests draining behind a stalled source (R13) | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Slot setup | at most 12,400 cycles | 11,913 | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 80% (16 of 20) | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| RTL coverage over all runs | 90% of lines and of branches | 99.04% of lines, 97.12% of branches | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Four-state outputs after reset | no unknown output | none | `make xcheck` and `make xcheck-bad` in `make ci`, clean clone of `be53237` | met |
| Gate-level simulation | every bench run passes on the final netlist | 24 of 24 items | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Equivalence with the RTL | every register paired and proved | 10,552 of 10,565 next states proved, the rest equal in 64 random runs | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Size, first estimate | about 31,000 cells | 59,475 | `make cell-count`, `closure_merged_rtl`, `999add8` | exceeded; plan corrected below |
| Size, corrected plan (specification, Size) | about 60,000 cells (ceiling 93,000 logic cells) | 59,475 (55,732 logic, 3,701 buffers, 42 ties) | `make cell-count`, `closure_merged_rtl`, `999add8` | met |
| Die | 2,444.64 × 1,648.08 µm, at most 4,029,000 µm² | 2,444.64 × 1,648.08 µm (4,028,962 µm²) | `make check-floorplan`, `closure_merged_rtl`, `999add8` | met |
| Starting utilization, aspect | 54%, 1.5 to 1 | 54.1%, 1.50 | `make check-floorplan`, `closure_merged_rtl`, `999add8` | met |
| Setup, slow corner, both clocks | slack ≥ 0 | −0.667 ns, 35 of 21,828 endpoints (TNS −10.98 ns) | `signoff run`, `closure_merged_rtl`, `999add8` | missed |
| Hold, every corner | slack ≥ 0 | −0.016 ns at 6 endpoints (scan input into the register bridge, fast corner) | `signoff run`, `closure_merged_rtl`, `999add8` | missed |
| Flow's final slack against sign-off's | within 2% of the period | the same −0.667 ns; −0.231 against −0.23066 ns on `closure_frozen_rtl` | `closure_merged_rtl`, `999add8`; `closure_frozen_rtl`, `25e9c96` (`runs/correlation.rst`) | met |
| Slew and capacitance limits | none over | 11 pins over slew, 18 over capacitance (slow corner) | `signoff run`, `closure_merged_rtl`, `999add8` | missed |
| Clock slew at typical | at most 150 ps | 275.2 ps at 32 of 10,487 clock pins | `signoff run`, `closure_merged_rtl`, `999add8` | missed |
| Port skew | at most 0.5 ns | compute 0.507 ns, fabric within | `signoff run`, `closure_merged_rtl`, `999add8` | missed |
| Clock fanout | at most 8 | 0 pins over | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| SRAM clock against its capture registers | within 90 ps | within 61 ps at the tree stage (placement parasitics) | tree trial of `runs/clock_tree_power.rst` (root `buf_8`), `cd502b1` | met at the tree stage (estimate); not measured routed |
| Global route | no overflow | no overflow | `closure_merged_rtl`, `999add8` | met |
| Detailed route and ECO | no violation, no open | 0 violations, 0 opens, 0 antenna nets | `signoff run` routing, `closure_merged_rtl`, `999add8` | met |
| DRC | no violation | 3 of 3 items pass: main rules and all six extra decks, no marker (density not checked, SRAMs as the kit's black boxes) | `signoff run --only drc`, `closure_merged_rtl`, `999add8` | met |
| LVS | match | match (the SRAMs as black boxes) | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Static IR drop at the chip's strap crossings | at most 3% per rail | 0.162% on VDD, 0.073% on VSS at 58.8 mW, fed at 200 µm TopMetal2 straps | `signoff run`, `closure_merged_rtl`, `999add8` | met |
| Idle standard-cell power | at most 15% of full load | 13.1% (5.38 of 41.22 mW, typical corner, extracted parasitics; 15.3% in `flow_frozen_rtl`) | `make power-ratio`, `closure_merged_rtl`, `999add8` | met |
| Partial-load power | at most 45% of full load | 45.5% (18.73 of 41.22 mW) with the transform busy 33.33% of the window; 48.4% in `flow_frozen_rtl` | `make power-ratio`, `closure_merged_rtl`, `999add8` | missed |
| Flops behind clock gates | at least 90% | 99.6% of flops in the synthesized and the routed netlist (capture path left out) | `make clock-gate-share`, `closure_merged_rtl`, `999add8` | met |
| Scan shift through every chain | every chain shifts through its length | 8 of 8 chains on the routed netlist | `make scan-shift`, `closure_merged_rtl`, `999add8` | met |
| Hand-off views read back | each port group's setup and hold within 40 ps of the block | 72 of 72 figures agree | `make views-readback`, `closure_merged_rtl`, `999add8` | met |

DRC on the final database of `closure_merged_rtl` ran in a sign-off run of
its own (`--only drc`, 7,668 s with the kit's extra decks) and passed.

## Open items

Each stands in `signoff/pending` with its figure:

- **Setup.** The FFT's registers are clocked about 0.5 ns after the spectral
  unit's, because the tree builder balances the gated branches only coarsely,
  and a control net of the FFT fans out through five small buffers, so the
  paths from the FFT into the spectral unit miss by up to 0.667 ns.
- **Hold.** Six endpoints fed from a scan input miss by at most 16 ps at the
  fast corner.
- **Slew and capacitance.** The ECO's long-net buffers stood at their driver
  cell's origin instead of its pin, so 18 SRAM data outputs drive long wires
  (fixed in `5651f3e`, not yet run); 11 pins of the power unit are over slew.
- **Clocks.** Clock slew at typical on 32 pins of long leaves, and the result
  port's registers are clocked 7 ps beyond the port-skew limit.
- **Partial-load power.** 45.5% of the workload's against 45%. The idle
  ratio is met since the tree's branch roots and delay buffers became
  `buf_8` (13.1%).

Placement fences for the large units (`ADWA_REGIONS=1`) held each unit in its
band but cost 1.2 ns of placed slack, so the flow places without them
(`runs/placement_regions.rst`).

## Using the repository

The project needs the tools installed on this machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with pytest runs the reference model's tests.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, testbench with mutants and coverage through `signoff`, the four-state check, flow through placement, early sign-off and the floorplan check |
| `make model` | reference model self-tests |
| `make cases` | regenerates `tests/cases/` and compares it with the committed vectors |
| `make bench` | `signoff run signoff/adwa_acq.toml --only lock,design,bench` |
| `make function` | the same with mutants and coverage, as CI runs it |
| `make xcheck` | Icarus four-state simulation after both resets (`scripts/xcheck.py`); `make xcheck-bad` must see it fail |
| `make detail_place` | synthesis and the flow stages up to detailed placement, in `build/flow/` |
| `make gds` | the flow on through clock tree, global and detailed route and the timing ECO to `build/flow/final.odb` and `final.gds` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, a Liberty model and parasitics at each corner, netlist and constraints |
| `make netlist-checks` | scan shift simulation, clock-gate share and cell count, each with its failing case (`flow/checks.mk`) |
| `make power-ratio` | idle and partial-load standard-cell power against the workload, from each run's own activity on the routed netlist and the partial load's transform busy share (`flow/power.mk`); `make power-ratio-bad` and `make power-busy-bad` must see it miss |
| `make power-breakdown` | each run's power by unit and by part (ungated and gated clock, registers, logic, leakage, SRAMs), after `make power-ratio` |
| `make views-readback` | reads the views back in a fresh session and compares each port group with the block's own timing; `make views-readback-bad` must see it fail on a view with an arc removed |
| `make check-routed` | every pin of the final database on its net's wires (`scripts/check_routed.py`, also run by the ECO stage); `make check-routed-bad` must see it fail |
| `make ir-sources` | checks the IR feed points of the sign-off configuration against `scripts/ir_sources.py`; `make ir-sources-bad` must see it fail |
| `make signoff` | everything above to GDS and views, then the full `signoff run` and the project's own checks |

Placement runs at four threads (`FLOW_THREADS`), because its result depends on
the thread count, and detailed routing and the ECO at eight (`ROUTE_THREADS`).
`ADWA_REGIONS=1` places the large units in fences (`runs/placement_regions.rst`);
the default is 0.

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
