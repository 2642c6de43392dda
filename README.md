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
| Size | about 31,000 cells (ceiling 62,000) | 57,083 at 16 slots | `synth_trial` | over plan, within ceiling |
| Starting utilization | 54% | 54.0% | `place_first` | met |
| Aspect ratio | 1.5 to 1 | 1.50 (core 2,364.5 × 1,576.3 µm) | `place_first` | met |
| Setup, `compute_clk` 8.138 ns, slow corner | slack ≥ 0 (≥ −0.41 ns at placement) | −0.374 ns at placement (`0ed3c55`); `bce95fe` not placed | `place_rtl_timing` | open |
| Setup, `fabric_clk` 10 ns, slow corner | slack ≥ 0 | +2.22 ns at placement (`reg_rdata` bound +4.17 ns) | `place_rtl_timing` | open |
| Hold, both corners | slack ≥ 0 | not run (no clock tree) | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Idle standard-cell power | at most 15% of full load | not run | | open |
| Partial-load power | at most 45% of full load | not run | | open |
| Flops behind clock gates | at least 90% | not measured | | open |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), control 16 of 20 | `make mutants` | open |
| DRC, LVS, antennas | no violation | not run | | open |


## Using the repository

The project needs the tools installed on this machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3.11 with pytest runs the reference model's tests.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, testbench through `signoff`, flow through placement, early sign-off and the floorplan check |
| `make model` | reference model self-tests |
| `make cases` | regenerates `tests/cases/` and compares it with the committed vectors |
| `make bench` | `signoff run signoff/adwa_acq.toml --only lock,design,bench` |
| `make detail_place` | synthesis and the flow stages up to detailed placement, in `build/flow/` |

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
