# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT correlator:
each Doppler bin of a slot's satellite is wiped off, transformed, multiplied
by the conjugate replica spectrum, transformed back and accumulated, and a
peak scan reports the four strongest code phases of every bin. The block is
closed as one flat level, `adwa_acq`, on IHP SG13G2 at 122.88 MHz, with eight
SRAM macros.

![Adwa-ACQ placed and routed: eight SRAMs outlined in four rows at the west and east edges and the centre column, standard cells coloured by unit](runs/images/release_1_1.png)

*Final database of run `release_1_1` (signed off at commit `6391c80`), cells coloured by unit, routing hidden (`make flow-image-routed`).*

**Status: signed off, release 1.1.** This commit builds release 1.1
(`6391c80`), whose compute clock tree is built by structure
(`flow/clock_structure.tcl`). Its release run `release_1_1` and a clean-clone
rebuild `release_1_1_clean` gave SIGNOFF PASS with every project check
passing, and the kit's extra DRC decks passed on its GDS (`release_1_1_drc`).
Release 1.2 makes a cleared `SLOT_CONTROL.enable` abort the active slot's
bin in flight (specification, Release 1.2). It is an ECO on release 1.1's
routed database (`eco/rtl.patch`, `eco/tb.patch`, `flow/eco.mk`), signed off
at its own level `adwa_acq_eco` (`signoff/adwa_acq_eco.toml`). **Release 1.2
is not signed off.** Its first build, `release_1_2_a`
(`runs/release_1_2.rst`), changed 285 cells, and a whole `signoff run
--release` on it passed 30 checks and failed only `rebuilt` and `record`.
Its views have since been written, read back and committed in
`views/release_1_2` (`rebuilt` passes on them), but its `runs/signoff.csv`
rows are not written, the project's checks have not run on it, and no `make
signoff` from an empty folder has run. The hand-off views in `views/` are
release 1.1's, the ones that the chip takes until release 1.2 is signed off. Open items are listed at
the end. To build release 1.0, check out `71bbfcc` and run
`make signoff`.

## Releases

| Release | Commit | Run | Verdict | Date of the run |
|---|---|---|---|---|
| 1.0 | `71bbfcc` (built from `6ae8100`, signed off at `3d3ae85` and again at `71bbfcc`) | `release_1_0` | SIGNOFF PASS, 31 checks passed; every project check passes | 2026-12-25 |
| 1.1 | `6391c80` (built from `3ca43e5`, ECO stages up to `137eacf`, signed off at `6391c80`) | `release_1_1` | SIGNOFF PASS, 31 checks passed; every project check passes | 2026-12-25 |
| 1.1 | `6391c80` (clean clone, empty build folder, `make signoff SIGNOFF_ARGS="--release"`) | `release_1_1_clean` | SIGNOFF PASS, 31 checks passed; every project check passes; the same database as `release_1_1` | 2026-12-25 |
| 1.2 | not released; first build at `9dd0979` with the ECO scripts of that time, signed at `086dcfe` | `release_1_2_a` | SIGNOFF FAIL: 30 checks passed, `rebuilt` and `record` failed (no views or record rows yet) | 2026-12-25 |

## Release 1.2 targets

Measured on the ECO's routed database of `release_1_2_a` by `signoff run
--release` at `086dcfe`, and by the testbench (`make eco-bench` at
`7a90627`). The release 1.1 figures beside them are from `release_1_1`.

| Release 1.2 target | Target | Release 1.2 | Run, commit | Release 1.1 (`release_1_1`, `6391c80`) | State |
|---|---|---|---|---|---|
| Abort hand-off, from the slot table's clear to the next slot's first replay request | at most 6 cycles, with at most two aborted requests draining | 5 | `make eco-bench`, `7a90627` | n/a | met |
| Cells added, removed and resized | under 1% of 59,475 | 258 + 27 + 0 = 285 (0.48%) | `release_1_2_a`, sign-off `frozen` at `086dcfe` | n/a | met |
| Start cells moved | none | 0 | `release_1_2_a`, `086dcfe` | n/a | met |
| Setup and hold slack, every corner and mode | at least 0 | setup +0.1667 ns, hold +0.052671 ns | `release_1_2_a`, `086dcfe` | +0.13464, +0.052685 ns | met |
| Capacitance and slew, worst pin | at least 5% under the limit | 284 of 300 fF (5.3%), 2.357 of 2.507 ns (6.0%) | `release_1_2_a`, `086dcfe` | 299.3 of 300 fF | met |
| Views read back | each port figure within 40 ps | 0 misses of 1,176 a corner, largest 19 ps | `release_1_2_a` views, `36629cc` | 0 misses, 19 ps | met |
| Full-load standard-cell power | within 2% of 34.49 mW | not measured (sign-off's total with SRAMs 52.72 mW) | `release_1_2_a`, `086dcfe` | 34.49 mW | open, not run |
| Idle and partial-load shares | at most 10% and 43% | not measured | none | 8.1%, 41.7% | open, not run |
| Detection hand-off (requirement 8) with three aborted requests draining | at most 6 cycles | waits for the oldest drain (212 cycles in the review's scratch model) | not a project run (R39) | the same limit | missed, listed |
| SIGNOFF PASS from an empty folder, both levels | pass | not run; `release_1_2_a` gave 30 passed, `rebuilt` and `record` failed | `release_1_2_a`, `086dcfe` | pass (`release_1_1_clean`) | open |

## Release 1.1 targets

Release 1.1's own targets, against release 1.0. The story of each release is in its run record: `runs/release_1_0.rst`, `runs/release_1_1_a.rst` and `runs/release_1_1.rst`.

| Release 1.1 target | Target | Release 1.1 (run `release_1_1`, signed off at `6391c80`) | Release 1.0 (run `release_1_0`, signed off at `3d3ae85`) | State |
|---|---|---|---|---|
| `compute_clk` insertion delay, mean over all its registers, slow corner | at most 3.0 ns | 2.714 ns (`make views`) | 4.337 ns | met |
| `compute_clk` insertion delay, latest register, slow corner | at most 3.6 ns | 3.196 ns (the same) | 5.098 ns | met |
| Ungated `compute_clk` tree power, idle run, typical corner | at most half of release 1.0's (1.502 mW) | 1.195 mW (`make power-breakdown` in `make signoff`) | 3.004 mW | met |
| Idle and partial-load standard-cell power, share of full load | at most 10% and 43% | 8.1% and 41.7% (`make power-ratio` in `make signoff`) | 11.3% and 44.4% | met |
| Full-load standard-cell power | no more than release 1.0's | 34.49 mW | 41.48 mW | met |
| Setup slack at sign-off, slow corner | no less than release 1.0's | +0.134641 ns | +0.128267 ns | met |
| Hold slack at sign-off, every corner | at least 0 | +0.052685 ns (fast corner) | +0.054901 ns | met |

## Release 1.0

Release 1.0 is commit `71bbfcc`. Its release run, `release_1_0`
(`runs/release_1_0.rst`), began in a clean checkout of `6ae8100` with an
empty build folder, and `make signoff SIGNOFF_ARGS="-j 10 --release"` gave
SIGNOFF PASS at `3d3ae85`. The commits from `6ae8100` to `3d3ae85` changed
the views script, the committed views, `runs/signoff.csv` and documents, and
those from `3d3ae85` to `71bbfcc` documents only, so no input of a flow stage
changed and `make` redid no stage. `make gds` took 6,261 s, the views 211 s,
and `make signoff` 1,470 s. The same `make signoff` ran again at `71bbfcc`
and gave the same verdict and figures (1,161 s).

## Targets

Every figure below comes from release 1.1's run `release_1_1`, signed off at `6391c80`, unless the row names another run.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Transform | at most 11,600 cycles | 11,404 | `make signoff` | met |
| Bin at 1 ms, after a slot's first | at most 26,000 cycles | 23,330 | `make signoff` | met |
| Hand-off after a detection | at most 6 cycles | 3, also with two requests draining behind a stalled source (R13) | `make signoff` | met |
| Slot setup | at most 12,400 cycles | 11,913 | `make signoff` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 80% (16 of 20) | `make signoff` | met |
| RTL coverage over all runs | 90% of lines and of branches | 99.04% of lines, 97.12% of branches | `make signoff` | met |
| Four-state outputs after reset | no unknown output | none | `make xcheck` and `make xcheck-bad` in the CI run (`make ci`) of a clean clone of `6391c80` | met |
| Gate-level simulation | every bench run passes on the final netlist | 24 of 24 items | `make signoff` | met |
| Equivalence with the RTL | every register paired and proved | 10,552 of 10,565 next states proved, the rest equal in 64 random runs | `make signoff` | met |
| Size, first estimate | about 31,000 cells | 59,475 | `make signoff` | exceeded; plan corrected below |
| Size, corrected plan (specification, Size) | about 60,000 cells (ceiling 93,000 logic cells) | 59,475 (55,732 logic, 3,701 buffers, 42 ties) | `make signoff` | met |
| Die | 2,444.64 × 1,648.08 µm, at most 4,029,000 µm² | 2,444.64 × 1,648.08 µm (4,028,962 µm²) | `make check-floorplan` in `make signoff` | met |
| Starting utilization, aspect | 54%, 1.5 to 1 | 54.1%, 1.50 | `make check-floorplan` in `make signoff` | met |
| Setup, slow corner, both clocks | slack ≥ 0 | +0.134641 ns (release 1.0: +0.128267 ns) | `make signoff` | met |
| Hold, every corner | slack ≥ 0 | +0.052685 ns (fast corner) | `make signoff` | met |
| Flow's final slack against sign-off's | within 2% of the period | +0.135 against +0.134641 ns | `release_1_1`, flow of `137eacf`, sign-off at `6391c80`; earlier runs in `runs/correlation.rst` | met |
| Slew and capacitance limits | none over | none over (worst capacitance 299.3 of 300 fF at `u_engine/cg1/enable_q`, slow corner) | `make signoff` | met |
| Clock slew at typical | at most 150 ps | 101.2 ps | `make signoff` | met |
| Port skew | at most 0.5 ns | compute 0.395 ns, fabric 0.277 ns (slow corner) | `make signoff` | met |
| Clock fanout | at most 8 | 0 pins over | `make signoff` | met |
| SRAM clock against its capture registers | within 90 ps | within 81 ps at the slow corner on the routed database (flow's final clock report, extracted) | `release_1_1`, flow of `137eacf` (`build/flow/reports/11_final_clock_arrivals.txt`) | met |
| Global route | no overflow | no overflow (the router wrote no congestion report, before or after repair) | `release_1_1`, flow of `3ca43e5` | met |
| Detailed route and ECO | no violation, no open | 0 violations, 0 opens, 0 antenna nets | `make signoff` | met |
| DRC | no violation | 3 of 3 items passed, main rules (590); the kit's extra decks left out by the release run, density not checked, SRAMs as the kit's black boxes | `make signoff` | met |
| DRC with the kit's extra decks | no violation | 3 of 3 items passed, 862 rules (main and all six extra decks), 0 markers, density not checked, SRAMs as black boxes, 7,192 s | `signoff run --only drc`, `release_1_1_drc`, `6391c80` | met |
| Release run from an empty folder | SIGNOFF PASS at the release commit | SIGNOFF PASS, 31 checks passed, every project check passes, 8,123 s; stage databases equal to `release_1_1`'s | `make signoff SIGNOFF_ARGS="--release"`, `release_1_1_clean`, clean clone of `6391c80` | met |
| LVS | match | match (the SRAMs as black boxes) | `make signoff` | met |
| Static IR drop at the chip's strap crossings | at most 3% per rail | 0.142% on VDD, 0.118% on VSS at 52.7 mW, fed at 200 µm TopMetal2 straps | `make signoff` | met |
| Idle standard-cell power | at most 15% of full load | 8.1% (2.79 of 34.49 mW, typical corner, extracted parasitics) | `make power-ratio` in `make signoff` | met |
| Partial-load power | at most 45% of full load | 41.7% (14.39 of 34.49 mW) with the transform busy 33.33% of the window | `make power-ratio` in `make signoff` | met |
| Flops behind clock gates | at least 90% | 99.6% of flops in the synthesized and the routed netlist (capture path left out) | `make netlist-checks` in `make signoff` | met |
| Scan shift through every chain | every chain shifts through its length | 8 of 8 chains on the routed netlist | `make netlist-checks` in `make signoff` | met |
| Hand-off views read back | each port group's and each port's setup and hold within 40 ps of the block | 72 of 72 group figures and 1,176 of 1,176 port figures a corner agree, largest difference 19 ps (`replay_request_valid` setup, slow corner) | `make views-readback` in `make signoff` | met |

## Open items

- **Release 1.2 is not signed off.** `make signoff` from an empty build
  folder has not run. On `release_1_2_a` sign-off passed 30 checks and
  failed `rebuilt` and `record`; its views are now committed, but its record
  rows and the project's checks are not (`runs/release_1_2.rst`).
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
- **Density rules** were not run on either release: the block carries no
  metal fill, which the chip adds.
- **Capacitance margin.** Release 1.1's worst output capacitance is 299.3 fF
  against 300 fF (`u_engine/cg1/enable_q`, slow corner). An electrical ECO
  that fixed it cost 27 ps of setup and was not kept
  (`runs/release_1_1_a.rst`).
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
| `make signoff` | everything above to GDS and views for both releases, then the full `signoff run` of both levels and, beside them, the project's own checks (`SIGNOFF_ARGS` passes options such as `--record` to `signoff run`) |

Placement runs at four threads (`FLOW_THREADS`), because its result depends on
the thread count, and detailed routing and the ECO at eight (`ROUTE_THREADS`).
`ADWA_REGIONS=1` places the large units in fences (`runs/placement_regions.rst`);
the default is 0.

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`). Run
records are in `runs/`.
