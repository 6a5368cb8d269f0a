# Lagan-BCU

Lagan-BCU is the RNS base-conversion unit of an FHE accelerator cluster (CKKS key switching, ModUp and ModDown). It streams the residues of a block of 16 coefficients in up to 32 source limbs through 16 hardened modular multiply-accumulate tiles (`bcu_tile`) under a control top (`bcu_top`) with four `fakeram7_64x256` SRAMs, and returns one 512-bit beat of 16 target residues for each coefficient. It is built on ASAP7 with a 1.0 GHz core clock and a 100 MHz configuration ring.

![Routed tile](runs/pictures/bcu_tile_route.png)

The routed tile of the third pass (93.15 by 62.1 um, cell outlines in blue, M4 wires in orange, M5 supply straps in red, signal pins in green: the spine's data, clocks, resets and scan on the north edge, the ring on the short edges), from the tile of runs/bcu_tile-route-2.rst. `make tile-picture` draws it again.

![Routed top](runs/pictures/bcu_top_pass2_trunk.png)

The routed top of the second pass (822.8 by 189.9 um): the sixteen tiles and four SRAMs with their names, the spine with the input stage and output buffer at its ends, the signal pins in green and the clock trunk's routed wires in red, which detour round the SRAMs at the spine's centre (runs/bcu_top-route-5.rst). `make top-picture` draws it again from the top's final DEF.

**Status: not signed off.** The third pass is under way. It shrinks the tile to 93.15 by 62.1 um (5,785 um2, under its new 5,800 um2 goal), sized from the area growth that the first routed tile measured, and builds the top again on it (807.2 by 187.2 um, 151,108 um2, under its 154,100 um2 goal), with a wire model fitted to the extracted routed top, static nets built as buffer trees, leaf clock buffers kept near their registers, scan chains ordered along the clock tree, and the clock balanced on global routes before detailed routing (runs/bcu_top-route-5.rst). The tile of the third pass is routed and signed off: SIGNOFF PASS with its die-area goal met, 62.20% utilization and the project's final check passing (runs/bcu_tile-signoff-3.txt, runs/bcu_tile-route-2.rst). The top of the third pass is routed clean (962,356 um, runs/bcu_top-route-5.rst), and on its extracted wires in the flow's mode it misses setup by 95.6 ps at SS and hold by 94.4 ps at FF before any ECO, with the groups of `clk` within 55 ps (172 ps in the second pass). Its ECO rounds and sign-off have not run, so its latest sign-off runs are the second pass's: the top on the second pass's tile gave SIGNOFF OPEN before its ECO (runs/bcu_top-signoff-2.txt) and, after its first ECO round, setup -51.0 ps at SS and hold -8.6 ps at FF in a partial run (runs/bcu_top-signoff-3.txt). Figures below name their run, and the commit of each pass is given in `runs/index.rst`. **RTL freeze: commit 826c943** (the RTL of both levels is unchanged since then).

## Targets and results

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Core clock, setup at SS (tile, routed, extracted) | 1.0 GHz, WNS >= 0 | +43.0 ps, TNS 0 (third pass; +51.2 ps in the second) | runs/bcu_tile-signoff-3.txt |
| Hold at FF (tile, routed, extracted) | WNS >= 0 | +8.4 ps | runs/bcu_tile-signoff-3.txt |
| Accumulate loop, worst slack at SS (tile) | one cycle | +353.6 ps on the final tile of the third pass | `make final-check-tile`, runs/bcu_tile-route-2.rst |
| SLVT share, tile | at most 25% | 13.5% routed | `make final-check-tile` |
| Whole sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed with the die-area goal met (its DRC judges 36 of the tile's 70 windows, as the command does), figures recorded in runs/signoff.csv | `signoff run signoff/bcu_tile.toml --record` (signoff 1.6d) on the tile of flow commit 0ff5e51, runs/bcu_tile-signoff-3.txt |
| Core clock, setup at SS (top, placed, routed tile's views, ideal clock) | WNS >= -50 ps after placement | +100.9 ps, TNS 0 | runs/bcu_top-route-2.rst, placement run 10 |
| Top clock tree | trunk along the spine, balanced against the tiles | third pass, run 8: groups within 609.3 to 627.7 ps at SS after the tree step; on its global routes they spread again to 657.1-814.2 ps (clock nets detour round the spine's centre) and the balance there takes them within 26 ps (879.1 to 905.1 ps); routed and extracted they lie within 55 ps (819.8 to 875.1 ps). Second pass, run 7: 612.2-630.6 ps at the tree step, 584.9-756.7 ps routed, balanced after routing by its ECO | runs/bcu_top-route-5.rst, runs/bcu_top-route-4.rst |
| Hold buffers of the top's tree step | (plan: few, on long paths) | 1,816, 58 of them on scan inputs (6,110 and 3,426 in run 7), with the scan chains ordered along the tree | `make hold-classes`, runs/bcu_top-route-5.rst |
| Top global routing | no overflow | 505 tracks of overflow, 425 on M6 around the spine's centre (third pass; 587 in the second, which detailed routing resolved) | runs/bcu_top-route-5.rst |
| Top detailed routing | no violation | 0 after seven iterations (third pass, 2 h 14 min under load); 0 in the second pass's route 2 and its first ECO round | runs/bcu_top-route-5.rst, runs/bcu_top-route-4.rst |
| Core clock, setup at SS (top, routed, run 7 after its first ECO round) | WNS >= 0 | -51.0 ps, 2 of 18,924 endpoints miss (sign-off's figure, partial run; -76.1 ps before the ECO, -382.6 ps after the first pass's) | runs/bcu_top-signoff-3.txt, runs/bcu_top-signoff-2.txt |
| Hold at FF (top, routed, run 7 after its first ECO round) | WNS >= 0 | -8.6 ps, 39 endpoints miss (sign-off's figure, partial run; -83.7 ps before the ECO); removal -40.3 ps at SS in the shift mode on `rst_n` | runs/bcu_top-signoff-3.txt |
| Whole sign-off, top | SIGNOFF PASS | before its ECO, SIGNOFF OPEN: 26 checks passed (DRC, LVS, routing, drop, crossings, levels, gate-level simulation among them); slack, electrical, clocks and record open on their pending rows. No whole run after the ECO yet | `signoff run signoff/bcu_top.toml` on the routed top of clock tree run 7 before its ECO, runs/bcu_top-signoff-2.txt |
| Tile utilization | 62% final | 62.20% routed (third pass; 59.7% in the second) | `make final-check-tile`, runs/bcu_tile-route-2.rst |
| Tile outline | at most 5,800 um2 (goal), 1.5:1 | 93.15 x 62.1 um, 5,784.6 um2, 1.50:1 (third pass; 95.1 x 63.5 um in the second) | runs/bcu_tile-signoff-3.txt |
| Throughput | 1 residue per cycle | `FIGURE residues_per_cycle 1.0000` (workload run) | `signoff run --only bench` |
| Latency | at most 20 cycles | 17 cycles measured by the bench without backpressure (`LATENCY cycles 17`), RTL assertion at 20 | runs/bench-3.rst |
| Bench on the RTL | every run passes, under 40 s | 15 of 15 checks pass, every reset requirement mapped to a run; the runs take 46 s on this machine under load, over the 40 s | `signoff run --only bench`, runs/bench-3.rst |
| Mutants, top | 85% of 30 and 70% of 20 caught | 29 of 30, 20 of 20 in control logic, the survivor proven equivalent in the functional mode | runs/bench-1.rst, CI, runs/mutant_proof-1.rst |
| Mutants, tile | 85% of 30 and 70% of 20 caught | 28 of 30, 18 of 20 in control logic | runs/bench-1.rst, CI |
| Coverage | 90% of lines and branches | top 100% and 99.5%, tile 100% and 100%, no exclusions | `signoff run --only coverage` at both levels, in CI |
| SLVT share, top | at most 25% | 6.3% after the third pass's tree step (5.7% after run 7) | the tree step's log, runs/bcu_top-route-5.rst |
| Top outline | at most 154,100 um2 (goal), about 5:1 | 807.2 x 187.2 um, 151,108 um2, 4.3:1 (third pass; 822.8 x 189.9 um in the second); the spine stays 60 um for the routing demand across it | doc/plan.rst, runs/bcu_top-route-5.rst |
| Cells, whole unit | about 385,000 | 16 x 22,204 + 26,732 = 381,996 at the first synthesis | runs/size.rst |
| Reset behaviour, four-state | no control output unknown after reset | passes in three reset orders | `scripts/four_state.sh`, runs/four_state-1.rst |
| Scan chains | every flop on a chain, none over about 1,000 | 76 chains, 38,061 flops, longest 662, all shift through | `scripts/scan_shift.sh` on the routed tile and the top after its clock tree, runs/scan_shift-2.rst |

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
| `make test` | the CI test command: lock, design, bench, mutants and coverage at both levels, the proof of the top's surviving mutant, the four-state reset simulation, the tile through placement with the flow's checks, `signoff run --early` on both levels, and the floorplan and scan check |
| `make` | the hand-off views of both levels (`make tile-views`, `make top-views`): GDS, LEF, Liberty at SS, FF and TT (one session a corner), netlist, SPEF and SDC |
| `make tile-place`, `make tile-check` | the tile from RTL to detailed placement, and its checks in both modes |
| `make tile-final`, `make tile-views` | the tile through clock tree, routing, the ECO stage and GDS, then its LEF, Liberty at SS, FF and TT (one session a corner), netlist, SPEF and SDC in `build/views` |
| `make tile-place-views`, `make tile-cts-views` | estimated LEF and Liberty of the placed tile or of its tree step (one session a corner, no driving cell on the clocks), for starting the top before the tile is routed |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top with the tile as a hardened block, from synthesis to placement, clock trees, routing (its own global routing stage, then the flow's detailed routing) with two ECO rounds (the flow's mode with the clock balance on extracted wires, then the shift mode), and GDS |
| `make top-write-views` | the top's views from its final database as it stands, without running its stages again |
| `make final-check-tile`, `make final-check-top`, `make flat-timing` | the project's own checks of a level's final database (SLVT share, utilization, clock skew, insertion and slew, accumulate loop slack) and the flat timing of the whole unit |
| `make hold-classes` | the hold buffers of the top's tree step counted by the class of their endpoints (scan inputs, SRAM, tile and port inputs, functional D pins) |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs `signoff run` on the tile and the top and the project's own scripts, failing at the end if any failed |
| `scripts/four_state.sh`, `scripts/scan_shift.sh` | the four-state reset simulation (Icarus) and the scan shift simulation of every chain at gate level |
| `scripts/mutant_proof.sh` | the proof that the surviving top mutant is equivalent in the functional mode, and the same proof on a known-bad spine port, which must fail (SymbiYosys, in CI and in `make signoff`) |
| `python3 model/make_cases.py` | writes the bench's vectors again |

`build/` holds every result. It is made empty by a clean checkout, and a link to a folder under `/var/cache` keeps long runs across sessions.

## RTL freeze

The RTL of both levels is frozen at commit 826c943. The runs of this pass (the top's clock trees, global routing and the review of the revised floorplan) called for no RTL change, and the bench's new `constant_reset` run found no fault. Coverage runs in CI from the freeze on. After the freeze, an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Open

- The third pass's top is routed but not yet through its ECO rounds. On its extracted wires, in the flow's mode, setup misses by 95.6 ps at SS (the spine registers beside tiles 0 and 15, and `sequencer.ack`) and hold by 94.4 ps at FF (`quarter[2].registers.factor`), and slew reaches 722.7 ps on placement buffers (runs/bcu_top-route-5.rst). It was routed on the tile's estimated LEF, whose obstructions differ from the routed tile's by 0.73 um at the lower edge (signoff/pending). Its ECO stage on the routed tile's views, finish, whole sign-off, flat timing and final checks are still to run.
- The top's clock on routed wires. The wire model fitted to the extracted routed top did not take away the spread that routing adds, since clock nets detour round the spine's centre; the balance on global routes lines the groups up at about 260 ps more latency. A tree whose trunk and branches avoid the congested centre, or routed first, is the open fix.
- The top's timing. In the second pass the first ECO round left setup -51.0 ps at SS on 2 endpoints (`input_stage.head_const` to `sequencer.ack`, launched from a gated branch 105 ps after the capture branch once the ECO had balanced the clock), hold -8.6 ps at FF and 45 pins over the slew limit (runs/bcu_top-signoff-3.txt). The third pass's tree step no longer shows that path among its worst.
- ECO routing. The first ECO round's detailed routing took 99 minutes, as long as the first routing, since the router's first two iterations go over the whole die. A trial that held the untouched nets as special wiring cut the first iteration from 45 to 33 minutes but stalled at 289 markers, so it is not in the flow (runs/eco_route-1.rst).
- Clock-pin slew on the routed top (152.2 ps at TT on 90 pins in the second pass). The third pass moves leaf buffers that end far from their registers and gives each tile pin its own buffer; its routed figure is not measured yet.
- Flat timing of the whole unit exists only for the second pass (setup -76.1 ps at SS, hold -83.7 ps at FF, build/checks/flat/flat_timing.txt, runs/bcu_top-route-4.rst).
- The top has no row in `runs/signoff.csv` yet, so sign-off's record check fails.
- `make signoff` has not run end to end. It builds the tile and then the top one after the other, which on this machine under load takes longer than a session.
- Synthesis merges the reset trees' level-1 registers despite their `(* keep *)`, so one register drives the reset of all 16 tiles; the static buffer tree carries it and its timing passes (signoff/pending).
- The bench's runs take 46 s under load against the 40 s aimed at, and a planted fault in the reset of STATUS.const_error shows only with one random-reset seed (signoff/pending).
- The reset synchronizers' flops (four synchronizers, eight flops) are asynchronous-reset flops with no scan twin and stay off the chains, as do the first stages of the three data synchronizers.
- One top mutant survives (term_last of the spine register beside tile 7 stuck at 1). `scripts/mutant_proof.sh` proves it equivalent in the functional mode with SymbiYosys (abc pdr), on a miter of tile 7's path with the RTL's spine port and the mutant, and the same proof fails on a spine port that is known to differ (runs/mutant_proof-1.rst). The scan shift mode is not covered. The script runs in CI and in `make signoff`. Debian has no package of SymbiYosys, so `.ci/run` stops when the machine image lacks `sby`, as it does for the other EDA tools. Two of the tile's mutants survive (two nodes of the quotient's carry-save tree that the correction absorbs, and the tile's reset register stuck at 1). The bar is met at both levels.
