# Adwa-ACQ

Adwa-ACQ is the GNSS acquisition engine of an automotive positioning
receiver. A search scheduler with 16 slots feeds a 2,048-point FFT
correlator: each Doppler bin of a slot's satellite is wiped off, transformed,
multiplied by the conjugate replica spectrum, transformed back and
accumulated, and a peak scan reports the four strongest code phases of every
bin. The block is closed as one flat level, `adwa_acq`, on IHP SG13G2 at
122.88 MHz, with eight SRAM macros.

![Adwa-ACQ release 1.2 placed and routed: eight SRAMs outlined in four rows at the west and east edges and the centre column, standard cells coloured by unit, the ECO's cells in black](runs/images/release_1_2_a.png)

*Release 1.2's final database, run `release_1_2_a` (`94f0c4a`), byte-equal to `release_1_2_clean` (`8599dca`), signed off in `release_1_2_signoff` at `96164e8`: cells coloured by unit, the ECO's cells black, routing hidden.*

## Status

**Signed off: release 1.2**, which the chip takes (views in
`views/release_1_2`, integration notes in `doc/integration.rst`).

**In work: release 1.3**, requirement 8 for every detection (specification,
Release 1.3; ID 0xADA0_0103). Its plan was reviewed independently (R55 to
R62 in `doc/design_review.rst`), and its RTL and testbench patches
(`eco/rtl_1_3.patch`, `eco/tb_1_3.patch`) pass the bench, mutants and
coverage (runs `release_1_3_function`, `07550b6`, and
`release_1_3_function_f`, `e4257ca`). Its ECO on release 1.2's database
(`make eco2-gds`) is not closed. Its best build, `release_1_3_j`
(`93a5dec`), passes `equiv`, `[frozen]`, electrical, hold and power in
`release_1_3_j_signoff`, and misses setup by 0.377 ns (a new leaf one
level too deep), the clock slew limit on 8 pins (a gate copy driving its
registers itself) and the 5% capacitance target (286.6 fF). The rounds now
carry a fix for each (`1072b4c`, `c263df7`, `db38595`); their build
`release_1_3_n` repairs round 1 to +0.040 ns on its estimates
(`release_1_3_n` tries 1 to 4, `c263df7`), and was held in round 1 by a
route violation that only the router's state kept (`release_1_3_n_fresh`,
`77dbd22`); with `b29bf73` (such a round routed again in a process of its
own) its round 1 routed clean and reads −0.73 ns setup on the flow's
extraction (`release_1_3_n` try 5, `b29bf73`), not a sign-off figure.
Closed for release 1.3: the RTL, bench, `equiv` and `[frozen]`. Open:
rounds 2 and 3, setup, clock slew, capacitance, the cell count and the
whole sign-off. Release 1.3 is not signed off (`runs/release_1_3.rst`).

## Releases

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `71bbfcc` | `release_1_0` | SIGNOFF PASS, 31 checks (2026-12-25) |
| 1.1 | `6391c80` | `release_1_1`, `release_1_1_clean` (empty folder) | SIGNOFF PASS, 31 checks (2026-12-25) |
| 1.2 | `96164e8` (built from `8599dca`) | `release_1_2_clean` (empty folder), `release_1_2_signoff` | SIGNOFF PASS, `adwa_acq` 31 and `adwa_acq_eco` 32 checks (2026-12-26) |
| 1.3 | not released | `release_1_3_function`, `_function_f` (bench), `release_1_3_a` to `_n` (ECO) | not signed off |

Each release's story and figures are in its run record: `runs/release_1_0.rst`,
`runs/release_1_1.rst`, `runs/release_1_2.rst`, `runs/release_1_3.rst`.

## Targets of release 1.3

Release 1.3's own targets and the requirements' targets that its bench
measures. Layout figures are those of release 1.3's best database so far,
which is not signed off; release 1.2's are in `runs/release_1_2.rst`.

| Target | Limit | Release 1.3 | Run, commit | State |
|---|---|---|---|---|
| Detection hand-off (requirement 8), every case | at most 6 cycles | 6 (a clear of the settled slot presented in D + 1); 3 in the usual case | `release_1_3_function_f`, `e4257ca` | met |
| Cleared-enable hand-off, stated conditions | at most 6 cycles | 5 | `release_1_3_function_f`, `e4257ca` | met |
| Transform, bin, slot setup (requirements 3, 8) | 11,600, 26,000, 12,400 cycles | 11,404, 23,330, 11,913 | `release_1_3_function_f`, `e4257ca` | met |
| Mutants caught, default draw | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | `release_1_3_function_f`, `e4257ca` | met |
| RTL coverage | 90% of lines and of branches | 99.08%, 97.19% | `release_1_3_function_f`, `e4257ca` | met |
| Cells added, removed and resized against release 1.2 | under 1% of 59,499 | 1,968 added, 48 removed, 2 resized | `release_1_3_j_signoff`, `93a5dec` | missed, listed |
| Start cells moved | none | none | `release_1_3_j_signoff`, `93a5dec` | met |
| ECO netlist equal to the patched synthesis (`equiv`) | no difference, no loop | all 10,548 registers, 276 outputs, 2,142 macro inputs proved | `release_1_3_j_signoff`, `93a5dec` | met |
| `[frozen]`: only listed changes | ports, pins, outline, placement, clock tree | passes, 48 removed cells and 98 clock-tree changes listed | `release_1_3_j_signoff`, `93a5dec` | met |
| Setup and hold, every corner and mode | at least 0 | −0.37737 ns setup (16 endpoints), +0.051772 ns hold | `release_1_3_j_signoff`, `93a5dec` | setup missed, listed |
| Capacitance and slew, every net and corner | 5% under the limit | slew 2.376 of 2.507 ns (5.2%); capacitance 286.6 of 300 fF (4.5%) | `release_1_3_j_signoff`, `93a5dec` | capacitance missed, listed |
| Clock slew, typical corner | at most 150 ps | 223.6 ps on 8 pins | `release_1_3_j_signoff`, `93a5dec` | missed, listed |
| Full-load standard-cell power; idle and partial shares | within 2% of 34.497 mW; 10%, 43% | 34.867 mW (+1.07%); 8.1%, 41.9% | `release_1_3_j_power`, `93a5dec` | met |
| Power, insertion, IR, routing, antenna, DRC, LVS, views | as release 1.2 | `power`, `ir`, `routing`, `antenna` pass; mean insertion 2.7855 ns (slow); DRC, LVS and views not run | `release_1_3_j_signoff`, `_j_signoff2`, `93a5dec` | open |

## Open items

- **Release 1.3's ECO is not closed.** Builds `release_1_3_a` to `_j`
  took it from −12.72 ns (`release_1_3_a`, `e7f90ad`) and a wrong netlist
  to `release_1_3_j` (`release_1_3_j_signoff`, `93a5dec`): netlist proved
  equal, `[frozen]` passing, −0.377 ns setup, 223.6 ps of clock slew on
  8 pins and 286.6 fF of capacitance, each change read from the paths, the
  clock tree and the route of the build before (`runs/release_1_3.rst`,
  pending rows in `signoff/pending`). Builds `release_1_3_l` to `_n`
  stopped in round 1's route: `_l` on 32 violations in the sequencer's
  corner and a fault of `flow/spread_violations.tcl` (corrected in
  `c263df7`), `_m` and `_n` on one VSS short under a supply stripe that
  the router's own state kept after the layout had lost it (run
  `release_1_3_n_fresh`, `77dbd22`); round 1 of `_n` routed clean with
  `b29bf73` (try 5); rounds 2 and 3 of `_n` and its sign-off are open.
- **Release 1.3's cell count** is far above 1% of 59,499. Three attempts at
  the patch's size are recorded: a plain rebuild of the pick tree (1,515 new
  cells, `release_1_3_match_plain`, `b19c011`), the tree kept by net substitution with
  exact marks (634, `release_1_3_c`, `84b7f44`), and marks without compares (242,
  `release_1_3_match_marks`, `867d962`, wrong in function in
  `release_1_3_marks_bench`).
  The timing and clock fixes then added registers and buffers (1,968
  added, `release_1_3_j_signoff`, `93a5dec`).
- **No empty-folder build of release 1.3**, and no record run for
  `adwa_acq_eco2`; both wait for a closed database.
- **Mutants, other draws.** `--seed 2` of release 1.3's bench (content of
  `07550b6`) catches 24 of 30, under 85%; `--seed 3` catches 27 (runs
  `release_1_3_mutants_seed2`, `_seed3`). The
  decision compare that clears the marks is now tested; `stop_pending` never
  reset and the drop term of the scan queue's second entry survive, and are
  argued unobservable at the ports from the RTL, without a proof.
- **Requirement 8 is missed by release 1.2 in three cases**, listed in
  `signoff/pending`: three aborted replay requests draining (R39, no bound),
  a clear of the settled pick's enable presented in D or D + 1 after a
  detection in D (R57, D + 7 or D + 8), and a detection in the cycle in which
  the active slot's last bin completes (R60, D + 7). Release 1.2's bench has
  no case of R57 or R60, so its `handoff_cycles` of 6 or less leaves them
  out. Release 1.3's bench shows all three removed
  (`release_1_3_function_f`, `e4257ca`).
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
| `make ci` | the test command: model tests, vectors, the three releases' benches with mutants and coverage, the four-state check, the flow through placement, early sign-off of the three levels |
| `make signoff` | every release to GDS and views, `signoff run` of `adwa_acq`, `adwa_acq_eco` and `adwa_acq_eco2`, and the project's own checks (`SIGNOFF_ARGS` passes options) |
| `make function`, `make eco-function`, `make eco2-function` | a release's bench with mutants and coverage |
| `make gds`, `make eco-gds`, `make eco2-gds` | release 1.1's flow, release 1.2's ECO on it, release 1.3's ECO on release 1.2's database |
| `make views`, `make eco-views`, `make eco2-views` | hand-off views of each release |
| `make eco-image`, `make eco2-image` | an ECO's layout picture with its added cells marked |

Release 1.2 and 1.3 patch copies of `rtl/` and `tb/` in `build/eco/src` and
`build/eco2/src`; their checks are the `eco-` and `eco2-` forms of the
release 1.1 checks in `flow/checks.mk` (`flow/eco_checks.mk`). Placement runs
at four threads and routing and the ECOs at eight. The documents are in
`doc/`: specification, interface, design review and integration notes. Run
records are in `runs/`.
