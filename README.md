# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT correlator:
each Doppler bin of a slot's satellite is wiped off, transformed, multiplied
by the conjugate replica spectrum, transformed back and accumulated, and a
peak scan reports the four strongest code phases of every bin. The block is
closed as one flat level, `adwa_acq`, on IHP SG13G2 at 122.88 MHz, with eight
SRAM macros.

![Placed Adwa-ACQ: four rows of SRAMs at the west and east edges, the twiddle SRAM in the centre column, the capture corridor between rows 2 and 3](runs/images/placed.png)

*Detailed placement, run `place_first` (commit `cda0602`).*

**Status: not signed off.** The RTL of commit `56ec775` passes
its testbench, bit-exact against the reference model, with mutants and
coverage in CI. The flow's stages run from synthesis through clock tree and
global route to detailed route, fill, GDS and hand-off views. The first full
pass (run `flow_first_pass`, commit `d3e0ad6`) met the placement bound and
routed globally without overflow, but was stopped in detailed routing with
463 violations left, so there is no routed database, GDS or sign-off figure
yet. Setup at the slow corner is not met after the clock tree, the partial-load
power estimate misses, and the cell count is over the plan. Every open item
stands in `signoff/pending` with its figure.

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Transform | at most 11,600 cycles | 11,404 | bench `workload`, `ba2b02b` | met |
| Bin at 1 ms, after a slot's first | at most 26,000 cycles | 23,330 | bench `workload`, `ba2b02b` | met |
| Hand-off after a detection | at most 6 cycles | 3 | bench `detect`, `ba2b02b` | met |
| Slot setup | at most 12,400 cycles | 11,913 | bench `workload`, `ba2b02b` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), control 80% (16 of 20) | `make function`, `ba2b02b` | met |
| RTL coverage over all runs | 90% of lines and of branches | 97.9% of lines, 96.8% of branches | `make function`, `ba2b02b` | met |
| Four-state outputs after reset | no unknown output | none | `make xcheck`, `ba2b02b` | met |
| Size | about 31,000 cells (ceiling 62,000) | 58,673 (54,816 logic, 3,815 buffers, 42 ties) | `flow_first_pass` (`make cell-count`), `d3e0ad6` | over plan, within ceiling |
| Starting utilization | 54% | 54.0% | `flow_first_pass`, `d3e0ad6` | met |
| Aspect ratio | 1.5 to 1 | 1.50 (core 2,398.56 × 1,598.94 µm) | `flow_first_pass`, `d3e0ad6` | met |
| Setup at placement, `compute_clk` | at least −0.41 ns | −0.208 ns (TNS −1.38 ns) | `flow_first_pass`, `d3e0ad6` | met |
| Setup, `compute_clk` 8.138 ns, slow corner | slack ≥ 0 | −1.00 ns at global route (flow's estimate) | `flow_first_pass`, `d3e0ad6` | open |
| Setup, `fabric_clk` 10 ns, slow corner | slack ≥ 0 | +2.31 ns at global route (flow's estimate) | `flow_first_pass`, `d3e0ad6` | open until sign-off |
| Hold, both corners | slack ≥ 0 | +0.08 ns at global route (flow's estimate) | `flow_first_pass`, `d3e0ad6` | open until sign-off |
| Global route | no overflow | no congested edge | `flow_first_pass`, `d3e0ad6` | met |
| Idle standard-cell power | at most 15% of full load | 20.7% (estimate, before the SRAM gating) | `power_estimate` | open |
| Partial-load power | at most 45% of full load | 51.0% (estimate, before the SRAM gating) | `power_estimate` | open |
| Flops behind clock gates | at least 90% | 94.1% at placement | `netlist_checks`, `bddfd99` | met at placement |
| Scan shift through every chain | every chain shifts through its length | 8 of 8 chains at placement | `netlist_checks`, `bddfd99` | met at placement |
| Static IR drop | at most 3% per rail | not run | | open |
| Detailed route | no violation | 463 left after pass 11, stopped | `flow_first_pass`, `d3e0ad6` | open |
| DRC, LVS, antennas | no violation | not run (no routed database) | | open |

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
| `make gds` | the flow on through clock tree, global and detailed route to `build/flow/final.odb` and `final.gds` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, a Liberty model and parasitics at each corner, netlist and constraints |
| `make netlist-checks` | scan shift simulation, clock-gate share and cell count, each with its failing case (`flow/checks.mk`) |
| `make power-ratio` | idle and partial-load standard-cell power against the workload, from each run's own activity on the routed netlist (`flow/power.mk`) |
| `make signoff` | everything above to GDS and views, then the full `signoff run` and the project's own checks |

Placement runs at four threads (`FLOW_THREADS`), because its result depends on
the thread count, and detailed routing at eight (`ROUTE_THREADS`).

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
