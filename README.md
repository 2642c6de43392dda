# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT
correlator: each Doppler bin of a slot's satellite is wiped off, transformed,
multiplied by the conjugate replica spectrum, transformed back and
accumulated, and a peak scan reports the four strongest code phases of every
bin. The block is closed as one flat level, `adwa_acq`, on IHP SG13G2 at
122.88 MHz, with eight SRAM macros.

![Adwa-ACQ release 1.2.1 placed and routed: eight SRAMs outlined in four rows at the west and east edges and the centre column, standard cells coloured by unit, the ECO's cells in black](runs/images/release_1_2_1_a.png)

*Release 1.2.1's final database, drawn by `make eco3-image` in run `release_1_2_1_a` (`6f363bf`) and drawn again with the same bytes in `release_1_2_1_b` (`474ebb1`), signed off in `release_1_2_1_signoff_b` at `474ebb1`: cells coloured by unit, the 37 cells of release 1.2.1's ECO black, routing hidden.*

## Status

**Signed off: release 1.2.1**, which the chip takes (views in
`views/release_1_2_1`, integration notes in `doc/integration.rst`): release
1.2 with the request fields held while their valid is low (specification,
Release 1.2.1). Its ECO on release 1.2's database (`make eco3-gds`, run
`release_1_2_1_b`, `474ebb1`) adds 37 cells and removes 2, and
`adwa_acq_eco3` reads SIGNOFF PASS with 32 checks in
`release_1_2_1_signoff_b` (`474ebb1`), with every project check
(`runs/release_1_2_1.rst`). A single `make signoff SIGNOFF_ARGS="--release
-j 8"` from an empty folder at `474ebb1` (`release_1_2_1_empty`, about
3 h 55 min) built releases 1.1, 1.2 and 1.2.1 with every committed view
byte-equal and passed all three levels (`adwa_acq` 31 checks, `adwa_acq_eco`
32, `adwa_acq_eco3` 32) and every project check.

**Signed off: release 1.2** (views in `views/release_1_2`), and release 1.1
(`views/`). Both pass again in `release_1_2_1_empty` (`474ebb1`).

**Stopped: release 1.3**, requirement 8 for every detection. Its bench passes
(`release_1_3_function_f`, `e4257ca`), but its ECO did not close: the best
database, `release_1_3_j` (`93a5dec`), misses setup by 0.377 ns, the clock
slew limit and the capacitance margin, and adds 1,968 cells
(`runs/release_1_3.rst`). Its patches and `make eco2-*` targets stay in the
tree, outside `make signoff` and CI; they were last part of the build at
`d24eed7`. Its patches do not hold release 1.2.1's mend.

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `71bbfcc` | `release_1_0` | SIGNOFF PASS, 31 checks (2026-12-25) |
| 1.1 | `6391c80` | `release_1_1`, `release_1_1_clean` (empty folder) | SIGNOFF PASS, 31 checks (2026-12-25) |
| 1.2 | `96164e8` (built from `8599dca`) | `release_1_2_clean` (empty folder), `release_1_2_signoff` | SIGNOFF PASS, `adwa_acq` 31 and `adwa_acq_eco` 32 checks (2026-12-26) |
| 1.2.1 | `474ebb1` | `release_1_2_1_a` (`6f363bf`, empty folder, with 1.1 and 1.2), `release_1_2_1_b` (ECO again on the grafted netlist), `release_1_2_1_signoff_b`, `release_1_2_1_empty` (empty folder, one `make signoff`) | SIGNOFF PASS, `adwa_acq_eco3` 32 checks (2026-12-27) |
| 1.3 | stopped | `release_1_3_function_f` (bench), `release_1_3_a` to `_n` (ECO) | not signed off |

Each release's story and figures are in its run record: `runs/release_1_0.rst`,
`runs/release_1_1.rst`, `runs/release_1_2.rst`, `runs/release_1_2_1.rst`,
`runs/release_1_3.rst`.

## Targets of release 1.2.1

Release 1.2.1's targets are release 1.2's, taken against release 1.2
(specification, Targets of release 1.2), with the requirements' targets that
its bench measures. The sign-off figures are those of `release_1_2_1_signoff_b`
(`474ebb1`), which equal those of `release_1_2_1_signoff` (`f42f2ff`) on the
same database and of `release_1_2_1_empty` (`474ebb1`, empty folder).

| Target | Limit | Release 1.2.1 | Run, commit | State |
|---|---|---|---|---|
| Qualified fields held while their valid is low | every compute edge, every run | held; both abort cases fail without the mend | `release_1_2_1_function`, `release_1_2_1_unmended`, `543447e` | met |
| Detection hand-off (requirement 8) | at most 6 cycles | 3 in the usual case, as each of the four detection hand-offs measured at the ports in `detect` and `backpressure` (the bench's `handoff_cycles`, 5, also counts cleared-enable hand-offs); three cases missed, listed below | `release_1_2_1_signoff_b`, `474ebb1` | missed, listed |
| Cleared-enable hand-off, stated conditions | at most 6 cycles | 5 | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Transform, bin, slot setup (requirements 3, 8) | 11,600, 26,000, 12,400 cycles | 11,404, 23,330, 11,913 | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Mutants caught, default draw | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | `release_1_2_1_function`, `543447e` | met |
| RTL coverage | 90% of lines and of branches | 99.04%, 97.12% | `release_1_2_1_function`, `543447e` | met |
| Cells added, removed and resized against release 1.2 | under 1% of 59,499 | 37 added, 2 removed, none resized | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Start cells moved; `[frozen]` | none; only listed changes | none; passes, 2 removed cells and 8 clock-tree changes listed | `release_1_2_1_signoff_b`, `474ebb1` | met |
| ECO netlist equal to the patched synthesis (`equiv`) | no difference, nothing undecided | 6 of 6 items pass; `rtl` passes (13 of 34,033 points on random runs) | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Setup and hold, every corner and mode | at least 0 | +0.150556 ns, +0.053373 ns | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Capacitance and slew, every net and corner | 5% under the limit | 284 of 300 fF (5.3%); slew 2.357 of 2.507 ns (6.0%) | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Clock slew at typical; port skew | 150 ps; 500 ps | 101.2 ps; 0.461 ns | `release_1_2_1_signoff_b`, `474ebb1` | met |
| Full-load standard-cell power; idle and partial shares | within 2% of 34.497 mW; 10%, 43% | 34.505 mW (+0.02%); 8.1%, 41.7% | `release_1_2_1_signoff_b` (`make eco3-power-ratio`), `474ebb1` | met |
| Power, IR, DRC, LVS, antenna, routing | as release 1.2 | 52.73 mW, IR 0.142%; all pass | `release_1_2_1_signoff_b`, `474ebb1` | met |

## Open items

- **Release 1.2.1's port skew**, 0.461 ns of 0.5, has 39 ps of margin
  (`release_1_2_1_signoff_b`, `474ebb1`): the replica loader's clock gate
  sits behind seven gate-skew buffers.
- **Not run for release 1.2.1**: other mutant draws than the default, and the
  kit's extra DRC decks (sign-off leaves them out for a block of over 10,000
  cells). The last self-comparison of `scripts/eco_graft.py`, which guards
  its own copying, has not been seen to fail (`runs/release_1_2_1.rst`).
- **Requirement 8 is missed by releases 1.2 and 1.2.1 in three cases**,
  listed in `signoff/pending`: three aborted replay requests draining (R39,
  no bound), a clear of the settled pick's enable presented in D or D + 1
  after a detection in D (R57, D + 7 or D + 8), and a detection in the cycle
  in which the active slot's last bin completes (R60, D + 7). Their benches
  have no case of R57 or R60, so their `handoff_cycles` leaves them out.
  Release 1.3's bench shows all three removed (`release_1_3_function_f`,
  `e4257ca`), but release 1.3 is stopped.
- **Release 1.3's misses** stay listed in `signoff/pending` with their
  figures (cells, setup, clock slew, capacitance, mutants of other draws).
- **Density rules** are not run: the block carries no metal fill.
- **Release 1.1's capacitance margin** is thin (299.3 of 300 fF, `release_1_1`,
  `6391c80`); release 1.2 has 5.3% (`release_1_2_signoff`, `96164e8`).

## Using the repository

The project needs the tools on this machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`, with Python 3.11 and pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vectors, the benches of releases 1.1, 1.2 and 1.2.1 with mutants and coverage, the four-state check, the flow through placement, early sign-off of the three levels |
| `make signoff` | releases 1.1, 1.2 and 1.2.1 to GDS and views, `signoff run` of `adwa_acq`, `adwa_acq_eco` and `adwa_acq_eco3`, and the project's own checks (`SIGNOFF_ARGS` passes options) |
| `make function`, `make eco-function`, `make eco3-function` | a release's bench with mutants and coverage |
| `make gds`, `make eco-gds`, `make eco3-gds` | release 1.1's flow, release 1.2's ECO on it, release 1.2.1's ECO on release 1.2's database |
| `make views`, `make eco-views`, `make eco3-views` | hand-off views of each release |
| `make eco-image`, `make eco3-image` | an ECO's layout picture with its added cells marked |

Releases 1.2, 1.2.1 and 1.3 patch copies of `rtl/` and `tb/` in `build/eco/src`,
`build/eco3/src` and `build/eco2/src`; their checks are the `eco-`, `eco3-`
and `eco2-` forms of the release 1.1 checks in `flow/checks.mk`
(`flow/eco_checks.mk`). Placement runs at four threads and routing and the
ECOs at eight. The documents are in
`doc/`: specification, interface, design review and integration notes. Run
records are in `runs/`.
