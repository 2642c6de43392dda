# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT correlator:
each Doppler bin of a slot's satellite is wiped off, transformed, multiplied
by the conjugate replica spectrum, transformed back and accumulated, and a
peak scan reports the four strongest code phases of every bin. The block is
closed as one flat level, `adwa_acq`, on IHP SG13G2 at 122.88 MHz, with eight
SRAM macros.

![Routed Adwa-ACQ: four rows of SRAMs at the west and east edges, the twiddle SRAM in the centre column, the logic bands between them](runs/images/routed.png)

*Routed layout after the timing ECO, run `flow_frozen_rtl` (commit `c2c919a`).*

**Status: not signed off.** The RTL is frozen at commit `5a6b1f1` (see the
specification). It passes its testbench, bit-exact against the reference
model, with mutants and coverage in CI. The full pass of the frozen RTL (run
`flow_frozen_rtl`) went from synthesis through clock tree, global and detailed
route, a timing ECO, fill, GDS and the hand-off views, and the full `signoff
run` ran on it in both modes at every corner. `make signoff` then ran from a
clean checkout of commit `7b445fc` (run `clean_checkout`, 217 minutes) and
gave the same figures. The detailed route is clean, DRC passes with the kit's
extra rules, LVS and IR drop pass, and the gate-level simulation passes every
bench run. The `record` check fails, since no `runs/signoff.csv` row has been
committed. Closure trials (run `gate_placement`, on branch
`flow-closure-trial`) took setup at sign-off to -1.48 ns but left opens, and
are not on this branch. Setup at the slow corner misses by 2.17 ns, slew and capacitance
limits are broken on long nets across the SRAM rows, three nets break the
antenna rule, and both power ratios miss. Every open item stands in
`signoff/pending` with its figure.

## Targets

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Transform | at most 11,600 cycles | 11,404 | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Bin at 1 ms, after a slot's first | at most 26,000 cycles | 23,330 | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Hand-off after a detection | at most 6 cycles | 3 | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Slot setup | at most 12,400 cycles | 11,913 | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), control 80% (16 of 20) | `make function`, `5a6b1f1` | met |
| RTL coverage over all runs | 90% of lines and of branches | 97.97% of lines, 96.88% of branches | `make function`, `5a6b1f1` | met |
| Four-state outputs after reset | no unknown output | none | `make xcheck`, `5a6b1f1` | met |
| Gate-level simulation | every bench run passes on the final netlist | 22 of 22 items | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Size | about 31,000 cells (ceiling 93,000 logic cells) | 59,515 (55,705 logic, 3,768 buffers, 42 ties) | `make cell-count`, `flow_frozen_rtl`, `c2c919a` | over plan, within ceiling |
| Starting utilization | 54% | 54.1% | `flow_frozen_rtl`, `c2c919a` | met |
| Aspect ratio | 1.5 to 1 | 1.50 (core 2,404.32 × 1,602.72 µm) | `flow_frozen_rtl`, `c2c919a` | met |
| Setup at placement, `compute_clk` | at least −0.41 ns | −0.041 ns (TNS −0.30 ns) | `flow_frozen_rtl`, `c2c919a` | met |
| Setup, slow corner, both clocks | slack ≥ 0 | −2.171 ns, 259 of 21,828 endpoints (TNS −85.1 ns) | `signoff run`, `flow_frozen_rtl`, `c2c919a` | missed |
| Hold, every corner | slack ≥ 0 | −0.041 ns at the register-port inputs (8 to 13 endpoints) | `signoff run`, `flow_frozen_rtl`, `c2c919a` | missed |
| Slew and capacitance limits | none over | 108 pins over slew, 49 over capacitance (slow corner) | `signoff run`, `flow_frozen_rtl`, `c2c919a` | missed |
| Global route | no overflow | no overflow | `flow_frozen_rtl`, `c2c919a` | met |
| Detailed route | no violation | 0 after pass 4, and 0 after the ECO | `flow_frozen_rtl`, `c2c919a` | met |
| Antennas | no violation | 3 nets over the ratio | `signoff run`, `flow_frozen_rtl`, `c2c919a` | missed |
| DRC | no violation | 3 of 3 items pass: main rules and all six extra decks, no marker (density not checked) | `make signoff`, `clean_checkout`, `7b445fc` | met |
| LVS | match | match (the SRAMs as black boxes) | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Static IR drop | at most 3% per rail | 0.17% on VDD, 0.08% on VSS at 67.4 mW, fed over every top strap (no pad or bump sources given) | `signoff run`, `flow_frozen_rtl`, `c2c919a` | met |
| Idle standard-cell power | at most 15% of full load | 15.3% (7.49 of 49.07 mW, typical corner, extracted parasitics) | `make power-ratio`, `flow_frozen_rtl`, `c2c919a` | missed |
| Partial-load power | at most 45% of full load | 48.4% (23.76 of 49.07 mW) | `make power-ratio`, `flow_frozen_rtl`, `c2c919a` | missed |
| Flops behind clock gates | at least 90% | 99.6% (10,156 of 10,197, the capture path left out) | `make clock-gate-share`, `flow_frozen_rtl`, `c2c919a` | met |
| Scan shift through every chain | every chain shifts through its length | 8 of 8 chains on the routed netlist | `make scan-shift`, `flow_frozen_rtl`, `c2c919a` | met |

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
| `make signoff` | everything above to GDS and views, then the full `signoff run` and the project's own checks |

Placement runs at four threads (`FLOW_THREADS`), because its result depends on
the thread count, and detailed routing and the ECO at eight (`ROUTE_THREADS`).

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
