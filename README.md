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

**Status: not signed off.** The RTL is complete at full size and passes its
testbench against the bit-exact reference model; the flow runs through
placement. Routing, the clock tree and the full sign-off are the next work
(see `signoff/pending`).

## Targets

Figures from the testbench are from `signoff run signoff/adwa_acq.toml --only lock,design,bench` at commit `73e8072`; layout figures from run `place_first` (commit `cda0602`, `runs/place_first.rst`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Transform | at most 11,600 cycles | 11,404 | bench `workload` at `bce95fe` | met |
| Bin at 1 ms, after a slot's first | at most 26,000 cycles | 23,330 | bench `workload` at `bce95fe` | met |
| Hand-off after a detection | at most 6 cycles | 3 | bench `detect` at `bce95fe` | met |
| Slot setup | at most 12,400 cycles | 11,913 | bench `workload` at `bce95fe` | met |
| Size | about 31,000 cells (ceiling 62,000) | 58,570 at 16 slots | `netlist_checks` (`make cell-count`) | over plan, within ceiling |
| Starting utilization | 54% | 54.0% | `place_first` | met |
| Aspect ratio | 1.5 to 1 | 1.50 (core 2,364.5 × 1,576.3 µm) | `place_first` | met |
| Setup, `compute_clk` 8.138 ns, slow corner | slack ≥ 0 (≥ −0.41 ns at placement) | −0.374 ns at placement (`0ed3c55`); `bce95fe` not placed | `place_rtl_timing` | open |
| Setup, `fabric_clk` 10 ns, slow corner | slack ≥ 0 | +2.22 ns at placement (`reg_rdata` bound +4.17 ns) | `place_rtl_timing` | open |
| Hold, both corners | slack ≥ 0 | not run (no clock tree) | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Idle standard-cell power | at most 15% of full load | 20.7% before the SRAM gating of `028e065`, about 14.9% with it (estimates: clock-tree netlist, placement parasitics, typical corner) | `power_estimate` | open |
| Partial-load power | at most 45% of full load | 51.0% before the SRAM gating, about 47.6% with it (same estimates) | `power_estimate` | open |
| Flops behind clock gates | at least 90% | 94.1% at synthesis and placement | `netlist_checks` | met at placement, routed netlist not built |
| Scan shift through every chain | every chain shifts through its length | 8 of 8 chains at placement | `netlist_checks` | met at placement, routed netlist not built |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), control 85% (17 of 20) | `make function`, commit `1bbd78e` | met |
| RTL coverage over all runs | 90% of lines and of branches | 98.0% of lines, 96.9% of branches | `make function`, commit `1bbd78e` | met |
| Four-state outputs after reset | no unknown output | none in 2,132 compute and 1,735 fabric cycles | `make xcheck` | met |
| DRC, LVS, antennas | no violation | not run | | open |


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
| `make netlist-checks` | scan shift simulation, clock-gate share and cell count, each with its failing case (`flow/checks.mk`) |
| `make power-ratio` | idle and partial-load standard-cell power against the workload, from each bench run on the final netlist (`scripts/power_ratio.py`, report in `build/power/power/report.txt`) |
| `make power-ratio-bad` | the same check on a case that gives the idle window the workload's activity, which must be reported as a miss |

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
