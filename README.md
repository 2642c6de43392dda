# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT correlator:
each Doppler bin of a slot's satellite is wiped off, transformed, multiplied
by the conjugate replica spectrum, transformed back and accumulated, and a
peak scan reports the four strongest code phases of every bin. The block is
closed as one flat level, `adwa_acq`, on IHP SG13G2 at 122.88 MHz, with eight
SRAM macros.

![Adwa-ACQ release 1.2 placed and routed: eight SRAMs outlined in four rows at the west and east edges and the centre column, standard cells coloured by unit, the ECO's cells in black](runs/images/release_1_2_a.png)

*Final database of release 1.2's ECO, run `release_1_2_a` (`94f0c4a`), byte-equal to that of `release_1_2_clean` (`8599dca`) and signed off in `release_1_2_signoff` at `96164e8`: cells coloured by unit, the ECO's cells black, routing hidden. Release 1.1's picture is `runs/images/release_1_1.png`.*

**Status: signed off, release 1.2.** Release 1.2 makes a cleared
`SLOT_CONTROL.enable` abort the active slot's bin in flight (specification,
Release 1.2; ID 0xADA0_0102). It is an ECO on release 1.1's routed database:
`rtl/` and `tb/` stay at release 1.1, `eco/rtl.patch` and `eco/tb.patch`
patch copies in the build folder, and the stages of `flow/eco.mk` bring the
changed logic into release 1.1's final database, which they leave in place
(258 cells added, 27 removed, none moved). It is signed off at its own
level `adwa_acq_eco` (`signoff/adwa_acq_eco.toml`). `make signoff
SIGNOFF_ARGS="-j 10 --release"` in a clean clone of `8599dca` with an empty
build folder (run `release_1_2_clean`, 10,877 s) rebuilt release 1.1's
database, byte-equal to `release_1_1`'s, and the ECO, byte-equal to
`release_1_2_a`'s, and every project check of both releases passed; sign-off
passed `adwa_acq` and failed `adwa_acq_eco` on `rebuilt` only, because the
committed LEF named the run `release_1_2_a` in its header line. With the
views of that run committed (`96164e8`), the same `make signoff` in the same
checkout redid no stage and gave SIGNOFF PASS for both levels with every
project check passing (run `release_1_2_signoff`, `runs/release_1_2.rst`).
The chip takes release 1.2's hand-off views, committed in
`views/release_1_2`; `views/` holds release 1.1's, which the level
`adwa_acq` compares. The story of each release is in its run record
(`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`).
Open items, among them a limit of requirement 8 with three aborted requests
draining (R39), are listed at the end. To build release 1.1 alone, check out
`6391c80`; release 1.0, `71bbfcc`; then run `make signoff`.

## Releases

| Release | Commit | Run | Verdict | Date of the run |
|---|---|---|---|---|
| 1.0 | `71bbfcc` (built from `6ae8100`, signed off at `3d3ae85` and again at `71bbfcc`) | `release_1_0` | SIGNOFF PASS, 31 checks passed; every project check passes | 2026-12-25 |
| 1.1 | `6391c80` (built from `3ca43e5`, ECO stages up to `137eacf`, signed off at `6391c80`) | `release_1_1` | SIGNOFF PASS, 31 checks passed; every project check passes | 2026-12-25 |
| 1.1 | `6391c80` (clean clone, empty build folder, `make signoff SIGNOFF_ARGS="--release"`) | `release_1_1_clean` | SIGNOFF PASS, 31 checks passed; every project check passes; the same database as `release_1_1` | 2026-12-25 |
| 1.2 | `8599dca` (ECO scripts of `94f0c4a`, record rows and the cell-count report of the spliced netlist in `8599dca`) | `release_1_2_a_release` | SIGNOFF PASS, 32 checks passed, on `release_1_2_a`'s database; every project check passes | 2026-12-26 |
| 1.2 | `96164e8` (built from `8599dca` in a clean clone with an empty build folder, run `release_1_2_clean`: `adwa_acq` passed, `adwa_acq_eco` failed `rebuilt` on the committed LEF's header line; views committed in `96164e8`, no stage input changed) | `release_1_2_signoff` | SIGNOFF PASS for `adwa_acq` (31 checks) and `adwa_acq_eco` (32 checks); every project check passes | 2026-12-26 |

## Release 1.2 targets

Release 1.2's own targets, and those carried over from release 1.1, on the
ECO's routed database, rebuilt byte-equal from an empty folder in
`release_1_2_clean` (`8599dca`). Sign-off figures and the project's checks
are from `release_1_2_signoff` (`make signoff` at `96164e8`); the reports
that the flow writes are from `release_1_2_clean`, whose build it used. The release 1.1 figures beside them are from
`release_1_1`.

| Release 1.2 target | Target | Release 1.2 | Run, commit | Release 1.1 (`release_1_1`, `6391c80`) | State |
|---|---|---|---|---|---|
| Abort hand-off, from the slot table's clear to the next slot's first replay request | at most 6 cycles, with at most two aborted requests draining | 5 (sign-off `bench` and `goals`) | `release_1_2_signoff`, `96164e8` | n/a | met |
| Cells added, removed and resized | under 1% of 59,475 | 258 + 27 + 0 = 285 (0.48%) | `release_1_2_signoff`, `96164e8`, sign-off `frozen` | n/a | met |
| Start cells moved | none | 0 | `release_1_2_signoff`, `96164e8`, sign-off `frozen` | n/a | met |
| Setup and hold slack, every corner and mode | at least 0 | setup +0.166703 ns, hold +0.052671 ns; no setup given up | `release_1_2_signoff`, `96164e8`, sign-off `slack` | +0.134641, +0.052685 ns | met |
| Capacitance and slew, worst pin (R32) | at least 5% under the limit | 284 of 300 fF (5.3%), 2.357 of 2.507 ns (6.0%), slow corner | `release_1_2_signoff`, `96164e8`, sign-off `electrical` | 299.3 of 300 fF | met |
| Full-load standard-cell power | within 2% of 34.49 mW | 34.497 mW (+0.02%) | `make eco-power-ratio` in `release_1_2_signoff`, `96164e8` | 34.49 mW | met |
| Idle and partial-load shares | at most 10% and 43% | 8.1% and 41.7% | `make eco-power-ratio` in `release_1_2_signoff`, `96164e8` | 8.1%, 41.7% | met |
| `compute_clk` insertion, mean and latest register, slow corner | at most 3.0 and 3.6 ns | 2.705 and 3.170 ns | views' block report (`build/eco/views/block/`), `release_1_2_clean`, `8599dca` | 2.714, 3.196 ns | met |
| Ungated `compute_clk` tree power, idle | at most 1.50 mW | 1.192 mW | `make eco-power-breakdown` in `release_1_2_signoff`, `96164e8` | 1.195 mW | met |
| Clock slew at typical | at most 150 ps | 101.2 ps | sign-off `clocks`, `release_1_2_signoff`, `96164e8` | 101.2 ps | met |
| SRAM clock against its capture registers | within 90 ps | within 81 ps at the slow corner | ECO's final clock report (`build/eco/flow/reports/11_final_clock_arrivals.txt`), `release_1_2_clean`, `8599dca` | 81 ps | met |
| Port skew | at most 0.5 ns | compute 0.386 ns, fabric 0.277 ns | sign-off `clocks`, `release_1_2_signoff`, `96164e8` | 0.395, 0.277 ns | met |
| Scan, clock-gate share, cell count | 8 chains shift; at least 90%; about 60,000 | 8 of 8 chains; 99.6%; 59,499 cells | `make eco-netlist-checks` in `release_1_2_signoff`, `96164e8` | 8 of 8, 99.6%, 59,475 | met |
| Static IR drop at the strap crossings | at most 3% per rail | 0.142% VDD, 0.118% VSS | sign-off `ir`, `release_1_2_signoff`, `96164e8` | the same | met |
| DRC and LVS | no violation, match | main rules passed, LVS match (SRAMs as black boxes) | sign-off `drc`, `lvs`, `release_1_2_signoff`, `96164e8` | the same | met |
| DRC with the kit's extra decks | no violation | 3 of 3 items, 862 rules, 0 markers, 6,235 s; density not checked, SRAMs as black boxes | `signoff run --only drc`, `release_1_2_drc`, content of `8599dca`, on `release_1_2_a`'s GDS (equal to `release_1_2_clean`'s) | 862 rules, 0 markers (`release_1_1_drc`) | met |
| Views read back | each port figure within 40 ps | 0 misses of 1,176 a corner, largest 19 ps | `make eco-views-readback` in `release_1_2_signoff`, `96164e8` | 0 misses, 19 ps | met |
| Detection hand-off (requirement 8) with three aborted requests draining | at most 6 cycles | waits for the oldest drain (212 cycles in the review's scratch model) | the review's scratch model of the patch, not a project run (R39); the bench's three-enable case in `make eco-bench` at `7a90627` | the same limit | missed, listed |
| SIGNOFF PASS from an empty folder, both levels | pass | rebuilt in 10,877 s (`release_1_2_clean`, `8599dca`: `adwa_acq` passed, `adwa_acq_eco` failed `rebuilt` on the committed LEF's header line); SIGNOFF PASS for both once the views were committed, no stage redone | `release_1_2_signoff`, `96164e8` | pass (`release_1_1_clean`) | met |
| CI time with both configurations | within 20 minutes | 879 s (14 min 39 s) at `8599dca`, 924 s (15 min 24 s) at `3ecabca` | `.ci/run` in a clean clone of each commit | n/a | met |

## Release 1.1 figures

The specification's targets on release 1.1. Every figure below comes from release 1.1's run `release_1_1`, signed off at `6391c80`, unless the row names another run; release 1.1's targets against release 1.0 are in `runs/release_1_1.rst`. Release 1.2 carries these over (table above).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Transform | at most 11,600 cycles | 11,404 | `make signoff`, `release_1_1`, `6391c80` | met |
| Bin at 1 ms, after a slot's first | at most 26,000 cycles | 23,330 | `make signoff`, `release_1_1`, `6391c80` | met |
| Hand-off after a detection | at most 6 cycles | 3, also with two requests draining behind a stalled source (R13) | `make signoff`, `release_1_1`, `6391c80` | met |
| Slot setup | at most 12,400 cycles | 11,913 | `make signoff`, `release_1_1`, `6391c80` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 80% (16 of 20) | `make signoff`, `release_1_1`, `6391c80` | met |
| RTL coverage over all runs | 90% of lines and of branches | 99.04% of lines, 97.12% of branches | `make signoff`, `release_1_1`, `6391c80` | met |
| Four-state outputs after reset | no unknown output | none | `make xcheck` and `make xcheck-bad` in the CI run (`make ci`) of a clean clone of `6391c80` | met |
| Gate-level simulation | every bench run passes on the final netlist | 24 of 24 items | `make signoff`, `release_1_1`, `6391c80` | met |
| Equivalence with the RTL | every register paired and proved | 10,552 of 10,565 next states proved, the rest equal in 64 random runs | `make signoff`, `release_1_1`, `6391c80` | met |
| Size, first estimate | about 31,000 cells | 59,475 | `make signoff`, `release_1_1`, `6391c80` | exceeded; plan corrected below |
| Size, corrected plan (specification, Size) | about 60,000 cells (ceiling 93,000 logic cells) | 59,475 (55,732 logic, 3,701 buffers, 42 ties) | `make signoff`, `release_1_1`, `6391c80` | met |
| Die | 2,444.64 × 1,648.08 µm, at most 4,029,000 µm² | 2,444.64 × 1,648.08 µm (4,028,962 µm²) | `make check-floorplan` in `make signoff`, `release_1_1`, `6391c80` | met |
| Starting utilization, aspect | 54%, 1.5 to 1 | 54.1%, 1.50 | `make check-floorplan` in `make signoff`, `release_1_1`, `6391c80` | met |
| Setup, slow corner, both clocks | slack ≥ 0 | +0.134641 ns (release 1.0: +0.128267 ns) | `make signoff`, `release_1_1`, `6391c80` | met |
| Hold, every corner | slack ≥ 0 | +0.052685 ns (fast corner) | `make signoff`, `release_1_1`, `6391c80` | met |
| Flow's final slack against sign-off's | within 2% of the period | +0.135 against +0.134641 ns | `release_1_1`, flow of `137eacf`, sign-off at `6391c80`; earlier runs in `runs/correlation.rst` | met |
| Slew and capacitance limits | none over | none over (worst capacitance 299.3 of 300 fF at `u_engine/cg1/enable_q`, slow corner) | `make signoff`, `release_1_1`, `6391c80` | met |
| Clock slew at typical | at most 150 ps | 101.2 ps | `make signoff`, `release_1_1`, `6391c80` | met |
| Port skew | at most 0.5 ns | compute 0.395 ns, fabric 0.277 ns (slow corner) | `make signoff`, `release_1_1`, `6391c80` | met |
| Clock fanout | at most 8 | 0 pins over | `make signoff`, `release_1_1`, `6391c80` | met |
| SRAM clock against its capture registers | within 90 ps | within 81 ps at the slow corner on the routed database (flow's final clock report, extracted) | `release_1_1`, flow of `137eacf` (`build/flow/reports/11_final_clock_arrivals.txt`) | met |
| Global route | no overflow | no overflow (the router wrote no congestion report, before or after repair) | `release_1_1`, flow of `3ca43e5` | met |
| Detailed route and ECO | no violation, no open | 0 violations, 0 opens, 0 antenna nets | `make signoff`, `release_1_1`, `6391c80` | met |
| DRC | no violation | 3 of 3 items passed, main rules (590); the kit's extra decks left out by the release run, density not checked, SRAMs as the kit's black boxes | `make signoff`, `release_1_1`, `6391c80` | met |
| DRC with the kit's extra decks | no violation | 3 of 3 items passed, 862 rules (main and all six extra decks), 0 markers, density not checked, SRAMs as black boxes, 7,192 s | `signoff run --only drc`, `release_1_1_drc`, `6391c80` | met |
| Release run from an empty folder | SIGNOFF PASS at the release commit | SIGNOFF PASS, 31 checks passed, every project check passes, 8,123 s; stage databases equal to `release_1_1`'s | `make signoff SIGNOFF_ARGS="--release"`, `release_1_1_clean`, clean clone of `6391c80` | met |
| LVS | match | match (the SRAMs as black boxes) | `make signoff`, `release_1_1`, `6391c80` | met |
| Static IR drop at the chip's strap crossings | at most 3% per rail | 0.142% on VDD, 0.118% on VSS at 52.7 mW, fed at 200 µm TopMetal2 straps | `make signoff`, `release_1_1`, `6391c80` | met |
| Idle standard-cell power | at most 15% of full load | 8.1% (2.79 of 34.49 mW, typical corner, extracted parasitics) | `make power-ratio` in `make signoff`, `release_1_1`, `6391c80` | met |
| Partial-load power | at most 45% of full load | 41.7% (14.39 of 34.49 mW) with the transform busy 33.33% of the window | `make power-ratio` in `make signoff`, `release_1_1`, `6391c80` | met |
| Flops behind clock gates | at least 90% | 99.6% of flops in the synthesized and the routed netlist (capture path left out) | `make netlist-checks` in `make signoff`, `release_1_1`, `6391c80` | met |
| Scan shift through every chain | every chain shifts through its length | 8 of 8 chains on the routed netlist | `make netlist-checks` in `make signoff`, `release_1_1`, `6391c80` | met |
| Hand-off views read back | each port group's and each port's setup and hold within 40 ps of the block | 72 of 72 group figures and 1,176 of 1,176 port figures a corner agree, largest difference 19 ps (`replay_request_valid` setup, slow corner) | `make views-readback` in `make signoff`, `release_1_1`, `6391c80` | met |

## Open items

- **Requirement 8 with three aborted requests draining** (R39). When three
  aborts fall within one stall of the capture memory (three detections in
  release 1.1, also cleared enables in release 1.2), the next slot's first
  replay request waits for the oldest drain's last beat, and a detection's
  hand-off then exceeds 6 cycles. The loader's 2-bit counts can't hold a
  fourth request, and the ECO adds no register. The testbench holds the
  three-enable case, not the review's two-enables-and-a-detection case.
- **Abort cases not in the testbench**: detections registered in T0 to
  T0 + 4, a slot end reaching the scheduler in A + 2 or T0, and the abort of
  a second millisecond's sum in WS.
- **Empty-folder build and sign-off in two steps.** The empty-folder build
  ran at `8599dca` (`release_1_2_clean`), where `adwa_acq_eco` failed
  `rebuilt` on the committed LEF's header line; SIGNOFF PASS of both levels
  came at `96164e8` on that build (`release_1_2_signoff`), after only the
  committed views and records changed. No empty-folder run was made at
  `96164e8` itself (about three hours).
- **Density rules** were not run on either release: the block carries no
  metal fill, which the chip adds.
- **Capacitance margin of release 1.1.** Release 1.1's worst output
  capacitance is 299.3 fF against 300 fF (`u_engine/cg1/enable_q`, slow
  corner). Release 1.2 has 5.3% of margin (284 fF, R32); release 1.1's
  views keep the thin margin.
- **Mutants.** The `--seed 2` draw catches 24 of 30, under the bar of 85%,
  and survivor 107 of the default draw (the scheduler's `take_written`
  compare) is a gap of release 1.1's bench (`runs/bench_mutants.rst`).
  Release 1.2's bench catches it (17 of 20 in control, `make eco-function`).
- **Placement fences** (R18). Fenced placement (`ADWA_REGIONS=1`) cost
  1.2 ns of placed slack and stops at the clock tree, so the fences were
  never routed (`runs/placement_regions.rst`).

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
| `make gds` | the flow on through clock tree, global and detailed route and four timing-ECO rounds to `build/flow/final.odb` and `final.gds` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, a late and an early Liberty model and parasitics at each corner, netlist and constraints |
| `make netlist-checks` | scan shift simulation, clock-gate share and cell count, each with its failing case (`flow/checks.mk`) |
| `make power-ratio` | idle and partial-load standard-cell power against the workload, from each run's own activity on the routed netlist and the partial load's transform busy share (`flow/power.mk`); `make power-ratio-bad` and `make power-busy-bad` must see it miss |
| `make power-breakdown` | each run's power by unit and by part (ungated and gated clock, registers, logic, leakage, SRAMs), after `make power-ratio` |
| `make views-readback` | reads the views back in a fresh session and compares each port group and each port with the block's own timing; `make views-readback-bad` must see it fail on a view with an arc removed and with the late model read for hold |
| `make check-routed` | every pin of the final database on its net's wires (`scripts/check_routed.py`, also run by the ECO stage); `make check-routed-bad` must see it fail |
| `python3 scripts/gds_same.py A.gds B.gds` | compares two GDS streams record by record apart from the date fields, to show that two builds gave the same layout; exits 1 when a record differs |
| `make ir-sources` | checks the IR feed points of the sign-off configuration against `scripts/ir_sources.py`; `make ir-sources-bad` must see it fail |
| `make eco-bench`, `make eco-function` | release 1.2's testbench (patched copies in `build/eco/src`), alone or with mutants and coverage |
| `make eco-gds`, `make eco-views` | release 1.2's ECO on release 1.1's final database (`flow/eco.mk`) to `build/eco/flow/final.gds`, and its views in `build/eco/views` |
| `make eco-netlist-checks`, `make eco-power-ratio`, `make eco-power-breakdown`, `make eco-ir-sources`, `make eco-check-routed`, `make eco-views-readback` | release 1.2's project checks on the ECO's database (`flow/eco_checks.mk`), with their failing cases (`eco-power-full-bad`, `eco-check-routed-bad`, `eco-views-readback-bad`); `make eco-views-commit` copies release 1.2's views into `views/release_1_2` |
| `make signoff` | everything above to GDS and views for both releases, then the full `signoff run` of both levels and, beside them, the project's own checks (`SIGNOFF_ARGS` passes options such as `--record` to `signoff run`) |

Placement runs at four threads (`FLOW_THREADS`), because its result depends on
the thread count, and detailed routing and the ECO at eight (`ROUTE_THREADS`).
`ADWA_REGIONS=1` places the large units in fences (`runs/placement_regions.rst`);
the default is 0.

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
