# Lagan-BCU

Lagan-BCU is the RNS base-conversion unit of an FHE accelerator cluster (CKKS key switching, ModUp and ModDown). It streams the residues of a block of 16 coefficients in up to 32 source limbs through 16 hardened modular multiply-accumulate tiles (`bcu_tile`) under a control top (`bcu_top`) with four `fakeram7_64x256` SRAMs, and returns one 512-bit beat of 16 target residues for each coefficient. It is built on ASAP7 with a 1.0 GHz core clock and a 100 MHz configuration ring, about 382,000 cells in all.

![Routed tile](runs/pictures/bcu_tile_route.png)

The routed tile of the third pass (93.15 by 62.1 um: cell outlines in blue, M4 wires in orange, M5 supply straps in red, signal pins in green, the spine's data, clocks, resets and scan on the north edge and the ring on the short edges), from runs/bcu_tile-route-2.rst. `make tile-picture` draws it again. The signed-off top of the current RTL (807.2 by 187.2 um: the 16 tiles and four SRAMs with their names, the spine with its input and output stages at the west and east ends, pins in green and the clock trunks' wires in red) is in runs/pictures/bcu_top_route.png, from run 3 of runs/make_signoff-3.rst; `make top-write-picture` draws it again.

**Status: both levels of the current RTL are signed off (SIGNOFF PASS), and the project's flat timing of the whole unit passes on them.** The top's RTL changed at commit 0513fa0 to close a reset defect: a write that entered at the first or second ring edge after `ring_rst_n` fell was still performed, at the entry node or at tile 0. The entry node now takes the ring reset synchronizer's output, and the bench's `ring_reset_entry` run fails before the change and passes after it (runs/bench-5.rst). The tile's RTL is unchanged. Both levels were built again from empty folders in a clean clone (run 3, runs/make_signoff-3.rst): the tile is signed off again there with the figures of the earlier signed-off tile (SIGNOFF PASS, 27 passed, runs/bcu_tile-signoff-5.txt), and the new top passes its whole sign-off with the lock compared (SIGNOFF PASS, 29 passed, runs/bcu_top-signoff-7.txt). On that top the project's final check passes 34 of 34, with the reset hold-off items of the ring entry node, flat timing passes 85 of 85, the floorplan check 144 of 144, and every scan chain shifts through at gate level. The top closed in two ECO rounds in the flow's mode, a shift-mode round that found nothing to mend, and an SLVT swap that found no pin to swap: its global routing stage now repairs timing on the global routes (commit fe7cb45), so the routed top started its ECO rounds at -0.0 ps of setup at SS and -8.7 ps of hold at FF. The second round, for hold, left 288 markers that its router could not clear, and the ECO stage now routes the marked nets once more (commit dd9e915). The steps of `make signoff` were run as separate shell jobs over two sessions while the flow changed, not as one command on one commit, and `make signoff` as one command takes more than a session (Open). Release 1.0 is not made (below). Each figure names its run and commit.

## Targets and results

The top's layout, timing, power and flat timing rows come from run 3's top of the current RTL (RTL of commit 0513fa0, flow of commit dd9e915, runs/make_signoff-3.rst). The tile's rows come from the signed-off tile, which run 3 built again and signed off with the same figures (runs/bcu_tile-signoff-5.txt).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, figures in runs/signoff.csv; again in run 3 (27 passed) | runs/bcu_tile-signoff-3.txt, runs/bcu_tile-signoff-5.txt | flow 0ff5e51, dd9e915 |
| Core clock, setup at SS, tile | 1.0 GHz, WNS >= 0 | +43.0 ps, TNS 0 | runs/bcu_tile-signoff-3.txt | 0ff5e51 |
| Hold at FF, tile | WNS >= 0 (6 ps kept for flat timing) | +8.4 ps | runs/bcu_tile-signoff-3.txt | 0ff5e51 |
| Tile utilization | 62% final | 62.20% | `make final-check-tile`, runs/bcu_tile-route-2.rst | 0ff5e51 |
| Tile outline | at most 5,800 um2, 1.5:1 | 93.15 x 62.1 um, 5,784.6 um2, 1.50:1 | runs/bcu_tile-signoff-3.txt | 0ff5e51 |
| Accumulate loop, tile, SS | one cycle | +353.6 ps on the final tile; +353.6 ps in each of the 16 copies in flat timing of the final tile and top (+9,353.6 ps in the shift mode) | `make final-check-tile`, `make flat-timing`, runs/bcu_top-signoff-7.txt | 0ff5e51, dd9e915 |
| SLVT share, tile | at most 25% | 13.5% (3,358 of 24,815 cells), the same in each of the 16 copies of the flat netlist; the top outside the tiles 6.6% (2,878 of 43,316) on the final top | `make final-check-tile`, `make flat-timing`, `make final-check-top`, runs/bcu_top-signoff-7.txt | 0ff5e51, dd9e915 |
| Flat timing, whole unit | setup and hold met at SS and FF in both modes | final tile and top: 85 passed, 0 failed; setup +8.1 ps and hold +14.7 ps at SS, setup +203.4 ps and hold +6.5 ps at FF in the functional mode (hold +14.7 ps at SS and +6.5 ps at FF in the shift mode); worst hold path across a tile boundary +10.1 ps; every one of the 2,719 boundary nets carries both levels' wire | `make flat-timing`, runs/bcu_top-signoff-7.txt, runs/views-2.rst | dd9e915 |
| Tile drop | 1% of 3% | 0.20% (1.39 mV) | runs/bcu_tile-signoff-3.txt | 0ff5e51 |
| Tile power | (workload) | 4.88 mW at TT | runs/signoff.csv | 0ff5e51 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (lock, DRC with 0 violations outside the stock blocks' 19 rules, LVS, routing, clocks and the die-area goal among them) and 5 not applicable (frozen, antenna, rebuilt, faults, and record, since the run wrote runs/signoff.csv) | runs/bcu_top-signoff-7.txt | RTL 0513fa0, flow dd9e915 |
| Core clock, setup at SS, top | WNS >= 0 | +23.7 ps at SS in the functional mode (+148.0 ps at TT, +213.9 ps at FF, +716.4 ps at SS in the shift mode), on the tiles' Liberty views; flat timing reads +8.1 ps on the same path, whose input delay it counts from a tile register's clock pin at the mean arrival, 15.6 ps later than sign-off's reference (runs/make_signoff-3.rst) | runs/bcu_top-signoff-7.txt | dd9e915 |
| Hold at FF, top | WNS >= 0 | +6.5 ps at FF and +14.7 ps at SS in both modes, on the tile views with the tiles' own on-chip variation in their constraints and the earliest clock-to-output arrival in the fast view (runs/views-1.rst, runs/views-2.rst) | runs/bcu_top-signoff-7.txt | dd9e915 |
| Top clock groups | within the 50 ps port-skew bar | sign-off's clocks check passes (16 of 16: port skew of clk 29.0 to 34.1 ps over the corners, clock-pin slew at every corner and mode) | runs/bcu_top-signoff-7.txt | dd9e915 |
| Clock-pin slew, top | at most 60 ps at TT | 57.4 ps worst (clock-pin slew at TT); sign-off's clocks check passes | runs/bcu_top-signoff-7.txt | dd9e915 |
| Slew, capacitance and fanout, top | at most 320 ps of slew | met at every corner in both modes, worst 291.3 ps at SS; the second ECO round split the routed wires of the four pins that the first left over the limit, and the SLVT swap after the shift round found none | runs/bcu_top-signoff-7.txt, runs/make_signoff-3.rst | dd9e915 |
| Hold buffers of the top's tree step | few, on long paths | 1,816, 58 of them on scan inputs (6,110 and 3,426 in the second pass) | `make hold-classes`, runs/bcu_top-route-5.rst | 14d5834 |
| Top global and detailed routing | no overflow, no marker | global routing with its timing repair in two passes ends with 130 tracks of overflow in 129 gcells (its congestion report), left to detailed routing; detailed routing 0 markers after seven iterations (1 h 39 min at seven threads); the first ECO round 0 markers, the second 0 after the 288 markers that its router left were routed again; sign-off's routing check reads 0 rule violations, opens and shorts, and LVS passes | runs/make_signoff-3.rst, runs/bcu_top-signoff-7.txt | dd9e915 |
| Top drop | 2% of 3% | 1.56% (10.9 mV) fed at the assumed bumps on the final top | runs/bcu_top-signoff-7.txt | dd9e915 |
| Top outline | at most 154,100 um2, about 5:1 | 807.2 x 187.2 um, 151,108 um2 (sign-off's goals check passes on the final top), 4.3:1; the spine stays 60 um for the routing demand across it (doc/plan.rst) | runs/bcu_top-signoff-7.txt, runs/bcu_top-route-5.rst | dd9e915, 14d5834 |
| Unit power | (workload) | 131.5 mW at TT on the final top, with the 16 tiles at their own run's 4.88 mW and the four SRAMs at an estimated 5 mW each | runs/bcu_top-signoff-7.txt | dd9e915 |
| Throughput | 1 residue per cycle | `FIGURE residues_per_cycle 1.0000` (workload run) | `signoff run --only bench`, runs/bench-3.rst | 4c5e791 |
| Latency | at most 20 cycles | 17 cycles from the limb buffer's read of a coefficient's last residue to its output beat, without backpressure | runs/bench-3.rst | 4c5e791 |
| Bench on the RTL | every run passes, under 40 s | top 16 of 16 checks pass with the `ring_reset_entry` run, tile 14 of 14, every reset requirement mapped to a run; the top's runs took 47 s with the new run (46 s, 41.6 s and 32.3 s before it, under changing load), so the 40 s is not met | runs/bench-5.rst, runs/bench-3.rst, runs/bench-4.rst | 8741b17, bench cases of f42715c |
| Mutants | 85% of 30 and 70% of 20 caught | top 29 of 30 and 20 of 20 on the current RTL, with the same survivor as before (proven equivalent in the functional mode), tile 29 of 30 and 18 of 20 (two survivors proven equivalent after the minimum reset, one open) | runs/bench-4.rst, runs/mutant_proof-1.rst, runs/mutant_proof-2.rst, `signoff run --only mutants`, CI | top 8741b17, tile RTL 826c943, bench cases of f42715c |
| Coverage | 90% of lines and branches | top and tile pass with no exclusions (top 100% and 99.5%, tile 100% and 100% at 826c943) | `signoff run --only coverage`, CI | top 8741b17, tile 826c943 |
| Reset behaviour, four-state | no control output unknown after reset | passes in three reset orders | runs/four_state-1.rst, `scripts/four_state.sh` | 826c943, 8741b17 |
| Scan chains | every flop on a chain, none over about 1,000 | 76 chains, 38,061 flops, longest 662; every chain shifts through at gate level on run 3's final tile and top | runs/scan_shift-2.rst, `make signoff-scan-shift`, runs/bcu_top-signoff-7.txt | 14d5834, dd9e915 |
| Cells, whole unit | about 385,000 | 16 x 22,204 + 26,732 = 381,996 at the first synthesis | runs/size.rst | 826c943 |

Commits name the flow or RTL that a run used; a figure from a second-pass database says so.

## Closed

- The tile: SIGNOFF PASS at 62.20% utilization within its die-area goal, with the project's final check (utilization, SLVT share, clock skew, insertion and slew, accumulate loop slack) passing.
- The top of the current RTL: SIGNOFF PASS on run 3's final top (runs/bcu_top-signoff-7.txt): lock, setup and hold at every corner in both modes, slew, clocks (port skew and clock-pin slew), DRC, LVS, routing, the drop at the assumed bump array, power, crossings, equivalence, bench, gate-level simulation, mutants and the die-area goal; `make final-check-top` (34 of 34, with the ring reset's hold-off of the entry node) and the floorplan check (144 of 144) pass on it, and every chain shifts through at gate level.
- Flat timing of the whole unit on run 3's tile and top: 85 of 85 (runs/bcu_top-signoff-7.txt).
- The ring reset defect of the entry node (commit 0513fa0): the bench's `ring_reset_entry` run, the final check's hold-off items and the sign-off of the new top.
- Function: the bench on the RTL, mutants at both levels, coverage, the four-state reset simulation, the reset requirements mapped to bench runs, latency and throughput.
- The tile's timing views: written without input drivers or loads, and with the tile's own on-chip variation in their setup and hold constraints, so that the top's sign-off reads hold at the tiles' inputs as flat timing does (runs/views-1.rst).
- The tile's clock-to-output arcs: the fast view takes the earliest arrival and the slow and typical views the latest, where `write_timing_model` takes the latest for every view (runs/views-2.rst).
- Hand-off tooling: `make handoff` writes both levels' views, the SDC of each mode and a manifest of each level into `build/handoff`.

## Release 1.0

Release 1.0 is not made. A release needs SIGNOFF PASS at both levels from one `make signoff` run on a clean checkout of the release commit, followed by `signoff run --release` at both levels.

- **Release bars.** `signoff run --release` passes at both levels on run 3's signed-off databases in its clean clone: the tile with 28 checks passed, the top with 30, lock and record among them (runs/bcu_tile-release-probe-2.txt, runs/bcu_top-release-probe-2.txt). Those databases come from run 3's separate jobs, not from one `make signoff` of the release commit, so these runs only show that sign-off has no further release bar left open on them.
- **The clean-checkout runs.** The first two `make signoff` runs on a clean checkout (commits bb21d36 and 99b5d32, on the RTL before the ring entry change) did not finish; runs/make_signoff-1.rst records them. Run 2 (runs/make_signoff-2.rst) rebuilt both levels of the current RTL in a clean clone and was lost with its machine during the top's ECO rounds. Run 3 (runs/make_signoff-3.rst) built both levels from empty folders in a clean clone of 5a58a1d, which took the later flow commits as they landed (fe7cb45, 545abfb, 4177f7e, a35aeef, dd9e915), and every step of `make signoff` passed there: the tile's sign-off (27 passed) and its floorplan and final checks, the four-state simulation and both mutant proofs (runs/bcu_tile-signoff-5.txt), then the top's sign-off (29 passed), its final check, flat timing, its floorplan check and the scan shift simulation (runs/bcu_top-signoff-7.txt). The steps ran as separate shell jobs over two sessions, the chain of ECO rounds was changed while it ran, and one stale routed database had to be set aside and its stages run again, so run 3 is not a `make signoff` of one commit and makes no release.
- **Why it runs across sessions.** Run 3's critical path took about 9 h 20 min at 7 to 14 threads, about 8 h without the second ECO round's router restarts and stuck markers, and a session is 8 h (signoff/pending, bcu_top_make_signoff). `make signoff-continue` picks a run up where it stopped.
- **What a release would hand off** is what `make handoff` writes. For each level: GDS, abstract LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of each mode and MANIFEST.rst. The integration notes are in doc/integration.rst and the interface in doc/interface.rst.
- **Known limitations:** see Open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: the tile (`bcu_tile*.sv`), the top and the wrappers of the SRAM, clock gate and synchronizers |
| `tb/` | the self-checking top-level bench `bcu_top_tb`, the behavioural model of `fakeram7_64x256`, and the benches and harness of the four-state, scan shift and mutant proof scripts |
| `model/` | the bit-exact Python model and `make_cases.py`, which writes the bench's vectors into `tests/cases/` |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review table |
| `flow/` | SDC by mode and the ORFS hook scripts of each level, shared procedures in `flow/common`, the floorplan check in `flow/checks` |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the record of each run that decided something, and the layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, SymbiYosys (`sby`, for the mutant proof), Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` installs the Debian packages it uses and stops when one of the EDA tools is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test command: lock, design, bench, mutants and coverage at both levels, the proof of the top's surviving mutant, the checks of the tile's surviving mutants, the four-state reset simulation, the tile through placement with the flow's checks, `signoff run --early` on both levels, and the floorplan and scan check |
| `make`, `make handoff` | both levels to their final databases, then the hand-off in `build/handoff`: for each level GDS, LEF, Liberty at SS, FF and TT (one session a corner, no driver or load on the inputs, the level's own on-chip variation in the input constraints), netlist, SPEF, the SDC of each mode (`flow/common/mode_sdc.tcl`) and MANIFEST.rst (`scripts/manifest.py`) |
| `make handoff-write` | the hand-off folders from the final databases and views as they stand, without running their stages |
| `make tile-place`, `make tile-check` | the tile from RTL to detailed placement, and its checks in both modes |
| `make tile-final`, `make tile-views` | the tile through clock tree, routing, the ECO stage and GDS, then its LEF, Liberty at SS, FF and TT (one session a corner), netlist, SPEF and SDC in `build/views` |
| `make tile-place-views`, `make tile-cts-views` | estimated LEF and Liberty of the placed tile or of its tree step (one session a corner, no driver or load on the inputs), for starting the top before the tile is routed |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top with the tile as a hardened block, from synthesis to placement, clock trees, routing (its own global routing stage with the clock balance and a timing repair in two passes on the global routes, then the flow's detailed routing), an ECO round in the flow's mode (the tile's final abstract, clock-pin slew, the clock balance and the slow and long wires split where they are routed, then slew, setup and hold repaired on the extraction), a second round in the flow's mode for hold that edits no clock net, a shift-mode round, the tile master and an SLVT swap of the last slow drivers, and GDS. A round routes the nets in the router's leftover markers once more, up to twice, and stops if markers remain. The ECO edits of the layouts before the ring entry change lie in `flow/bcu_top/eco_5a58a1d`, outside the build; they run at commit 5a58a1d |
| `make top-write-views`, `make top-write-picture` | the top's views, or its layout picture, from its final database as it stands, without running its stages again |
| `make final-check-tile`, `make final-check-top`, `make flat-timing` | the project's own checks of a level's final database (SLVT share, utilization, clock skew, insertion and slew, accumulate loop slack) and the flat timing of the whole unit |
| `make hold-classes` | the hold buffers of the top's tree step counted by the class of their endpoints (scan inputs, SRAM, tile and port inputs, functional D pins) |
| `make signoff` | rebuilds both levels from empty folders to GDS, in the order that built the signed-off databases (`scripts/build_levels.sh`: the top on the tile's estimated views up to its detailed routing, beside the tile's routing, then its ECO rounds on the routed tile's views). It then runs `signoff run` on the tile and the top and the project's own scripts, and fails at the end if any of them failed |
| `make signoff-continue` | the same, but it does not clear the folders. It picks up a build that stopped at its first missing stage; the stages that it skips are not run again |
| `scripts/four_state.sh`, `scripts/scan_shift.sh` | the four-state reset simulation (Icarus) and the scan shift simulation of every chain at gate level |
| `scripts/mutant_proof.sh` | the proof that the surviving top mutant is equivalent in the functional mode, and the same proof on a known-bad spine port, which must fail (SymbiYosys, in CI and in `make signoff`) |
| `scripts/tile_mutant_proof.sh` | the tile's four surviving mutants: a vector that kills one in the tile alone, proofs that the two reset mutants are equivalent after the minimum reset, and for the fourth the steps that do not rest on the multipliers' products, each beside a bad input that must fail (SymbiYosys, z3, Icarus; in CI and in `make signoff`) |
| `python3 model/make_cases.py` | writes the bench's vectors again |
| `openroad -python -exit scripts/bumps.py DB signoff/bcu_top.bumps.toml` | writes the drop analysis's feed points at the assumed bump array from the top's M9 straps (a generated file) |

`build/` holds every result. It is made empty by a clean checkout, and a link to a folder under `/var/cache` keeps long runs across sessions.

## RTL freeze

The RTL of both levels was frozen at commit 826c943. After the freeze, an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`. Coverage runs in CI from the freeze on.

One change has been made since, to the top only (commit 0513fa0): the ring's entry node takes the ring reset synchronizer's output on its frame valid bit and its write gates' enables, so that no frame that enters after `ring_rst_n` falls is performed (runs/bench-5.rst, design review row P17). The tile's RTL is unchanged. The top's new layout is signed off (runs/bcu_top-signoff-7.txt).

## Open

- The tile's views read hold at SS at the tiles' outputs late by the early-late spread at SS (up to 21.6 ps, on `scan_out`), since the slow view keeps the latest arrival for setup; flat timing covers those paths and passes (runs/views-2.rst, doc/integration.rst).
- `make signoff` has not run to its end as one command on one commit. Run 3 passed every one of its steps in a clean clone, as shell jobs over two sessions while the flow changed (runs/make_signoff-3.rst). Its critical path at 7 to 14 threads:
  - the top to detailed routing, 3 h 40 min, beside the tile's build to its views (3 h 35 min), whose detailed routing is mostly iterations on a few markers, almost on one thread;
  - the top's two ECO rounds in the flow's mode, 1 h 26 min and 2 h 41 min (of which 1 h 45 min to a router stuck at 288 markers after two restarts, and 53 min to route the marked nets again), most of it detailed routing over the whole die; the shift round, tile masters and SLVT swap 4 min, the finish 17 min;
  - the top's sign-off, 68 min at eight jobs, with flat timing (37 min) beside it.

  In all about 9 h 20 min, or about 8 h without the restarts and stuck markers, against a session of 8 h. For one session it would need an ECO routing that stays near the nets it changed (open, below) and a tile placement that spreads the ring's correction-word clock gates, where the tile's last markers gather. Until then, `make signoff-continue` carries the run over sessions, stage by stage.
- `make signoff-continue` (`scripts/build_levels.sh`) skips a step whose output exists, even when a stage before it has been run again since. In run 3 a lane script with the same rule skipped the top's shift round and finished a routed database older than the second ECO round's new one; it was found from the times of the files, set aside and built again (runs/make_signoff-3.rst). A step is not redone when its inputs' content changes.
- ECO routing time. A round's detailed routing goes over the whole die in its first two iterations (23 to 34 minutes each on the top), however few nets it changes, and a pin that loses its access points restarts it. In run 3's second round one routing stayed at 288 markers for its last 60 iterations; `flow/common/eco.tcl` now routes the nets in leftover markers once more, up to twice, and stops the round if markers remain. Sign-off's routing check on a database with those markers found no violation, and why is not settled (runs/make_signoff-3.rst). A trial that held the untouched nets as special wiring stalled at 289 markers, so it is not in the flow (runs/eco_route-1.rst).
- The slew repair of three ECO rounds in a row met the limit on estimated wires and missed it on the routed ones; the fifth round's split of each slow wire where it is routed, and the SLVT swap after it, closed it (runs/bcu_top-route-8.rst).
- The top's clock on routed wires. Clock nets detour round the spine's centre, so the groups spread once routed (55.3 ps in the third pass) and the ECO's balance lines them up again (18.3 ps, about 11 ps more latency). A tree whose trunk and branches avoid the congested centre is the open fix.
- The core scan chains keep their order: chain 8 starts at the output buffer's east end, 805 um from its scan-in pin, and its wire is buffered every 58 um (signoff/pending).
- The bumps are assumed (doc/plan.rst); the chip team's bump map replaces them.
- Synthesis merges the reset trees' level-1 registers despite their `(* keep *)`, so one register drives the reset of all 16 tiles; the static buffer tree carries it and its timing passes (signoff/pending).
- The bench's runs took 44 s, 47 s, 46 s, 41.6 s and 32.3 s in the last five measurements under changing load, against the 40 s aimed at (signoff/pending).
- A planted fault in the reset of STATUS.const_error fails the bench's reset runs from one random-reset seed only (seed 3 of 1 to 4). The four-state reset simulation, which starts from X and runs in CI, fails it in all three scenarios (runs/four_state-2.rst), so it is the check for a missing reset on the registers that it lists; the bench alone still depends on the seed.
- The reset synchronizers' flops (four synchronizers, eight flops) are asynchronous-reset flops with no scan twin and stay off the chains, as do the first stages of the three data synchronizers.
- One top mutant survives (term_last of the spine register beside tile 7 stuck at 1). `scripts/mutant_proof.sh` proves it equivalent in the functional mode with SymbiYosys (abc pdr), on a miter of tile 7's path with the RTL's spine port and the mutant, and the same proof fails on a spine port that is known to differ (runs/mutant_proof-1.rst). The scan shift mode is not covered. The script runs in CI and in `make signoff`. Debian has no package of SymbiYosys, so `.ci/run` stops when the machine image lacks `sby`, as it does for the other EDA tools. The tile's sign-off left four survivors (runs/mutant_proof-2.rst, `scripts/tile_mutant_proof.sh`): the two that hold the tile's core reset off are proven equivalent in the functional mode after the interface's 16-cycle reset; one node of the quotient's carry-save tree stuck at 0 is killed by a product at p = 2^30 + 3, which case `single` now holds, so sign-off catches it (tile 29 of 30, runs/bench-4.rst); another node stuck at 1 adds exactly 2 to the quotient product, and the Barrett bounds and the remainder stage that absorb it are proven, but its equivalence rests on the two multipliers' products, which SAT did not decide, so it stays open. The bar is met at both levels.
