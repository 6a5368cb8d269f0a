# Lagan-BCU

Lagan-BCU is the RNS base-conversion unit of an FHE accelerator cluster (CKKS key switching, ModUp and ModDown). It streams the residues of a block of 16 coefficients in up to 32 source limbs through 16 hardened modular multiply-accumulate tiles (`bcu_tile`) under a control top (`bcu_top`) with four `fakeram7_64x256` SRAMs, and returns one 512-bit beat of 16 target residues for each coefficient. It is built on ASAP7 with a 1.0 GHz core clock and a 100 MHz configuration ring.

![Placed tile](runs/pictures/bcu_tile_place.png)

The placed tile (95.1 by 63.5 um, M5 supply straps in red), from `make tile-place` at commit 7840074.

**Status: not signed off.** Both levels are placed; neither is routed yet, and no whole `signoff run` has been made. The open items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Core clock, setup at SS (tile, placed, ideal clock) | 1.0 GHz, WNS >= -50 ps | +77.9 ps, TNS 0 | runs/bcu_tile-place-1.rst, run 2, RTL of commit 8275b53 |
| Accumulate loop, worst slack at SS (tile, placed) | one cycle | +375.9 ps | runs/bcu_tile-place-1.rst, run 2 |
| SLVT share, tile | at most 25% | 14.6% placed, 19.0% synthesized | runs/bcu_tile-place-1.rst, run 2 |
| Core clock, setup at SS (top, placed, estimated tile views) | WNS >= -50 ps | -379.5 ps, TNS -807.4 ps, all on the input and output handshakes | runs/bcu_top-place-2.rst, RTL of commit b5b8957 |
| Tile utilization | 62% final | 55.0% after placement, core sized for 62% after a 12% growth that is assumed, not measured | runs/bcu_tile-place-1.rst |
| Tile outline | about 86 x 57 um, 1.5:1 | 95.1 x 63.5 um, 1.50:1 | runs/bcu_tile-place-1.rst |
| Throughput | 1 residue per cycle | `FIGURE residues_per_cycle 1.0000` (workload run) | `signoff run --only bench`, commit b5b8957 |
| Latency | at most 20 cycles | 17 cycles by design, RTL assertion at 20 | doc/plan.rst, rtl/bcu_top.sv |
| Bench on the RTL | every run passes, under 40 s | 10 of 10 runs pass at both levels (the tile tested in place), 32.8 s of simulation | `signoff run --only bench`, this commit's bench |
| Mutants, top | 85% of 30 and 70% of 20 caught | 25 of 30 (83.3%), control logic passed | `signoff run --only mutants`, this commit's bench, signoff/pending |
| Mutants, tile | 85% of 30 and 70% of 20 caught | 26 of 30 (86.7%), 18 of 20 in control logic | `signoff run --only mutants`, this commit's bench |
| SLVT share, top | at most 25% | 7.5% placed | runs/bcu_top-place-2.rst |
| Top outline | about 750 x 167 um | 822.8 x 181.9 um | runs/bcu_top-place-2.rst |
| Cells, whole unit | about 385,000 | 16 x 22,204 + 26,732 = 381,996 at the first synthesis | runs/size.rst |
| Routing, GDS, IR drop, DRC, LVS, hold with a built tree | sign-off | not run | signoff/pending |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: the tile (`bcu_tile*.sv`), the top and the wrappers of the SRAM, clock gate and synchronizers |
| `tb/` | the self-checking top-level bench `bcu_top_tb` and the behavioural model of `fakeram7_64x256` |
| `model/` | the bit-exact Python model and `make_cases.py`, which writes the bench's vectors into `tests/cases/` |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review table |
| `flow/` | SDC by mode and the ORFS hook scripts of each level, shared procedures in `flow/common`, the floorplan check in `flow/checks` |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the record of each run that decided something, and the layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` installs the Debian packages it uses and stops when one of the EDA tools is missing.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test command: lock, design, bench and mutants at both levels, the tile through placement with the flow's checks, `signoff run --early` on both levels, and the floorplan and scan check |
| `make tile-place`, `make tile-check` | the tile from RTL to detailed placement, and its checks in both modes |
| `make tile-place-views` | estimated LEF and Liberty of the placed tile, one session a corner, for the top |
| `make top-synth`, `make top-place` | the top with the tile as a hardened block |
| `python3 model/make_cases.py` | writes the bench's vectors again |

`build/` holds every result. It is made empty by a clean checkout, and a link to a folder under `/var/cache` keeps long runs across sessions.

## Open

- Routing, GDS, the hand-off views of the routed tile, the whole sign-off run, flat timing and coverage are not done yet.
- The tile's clock tree step stalls in hold repair on the `term_*` input registers (runs/bcu_tile-cts-1.rst).
- The tile is 95.1 by 63.5 um against the planned 86 by 57 um, because its synthesized area (3,009 um2) already exceeds 62% of the planned core. The top grows with it.
- OpenROAD's drop analysis of the tile gave about 2% against the tile's share of 1% (runs/bcu_tile-ir-1.rst), not yet judged by sign-off.
- The two second stages of the reset synchronizers are asynchronous-reset flops with no scan twin and stay off the chains.
- The top misses setup by 380 ps after placement, on the handshakes behind the 400 ps port budgets: `in_ready` depends on `in_const` within the cycle, and `in_valid` reaches the sequencer's bank states across the spine. The RTL must register both handshakes at the edges (runs/bcu_top-place-2.rst).
- Mutants run in CI from commit fd7a8eb on, the first whose bench passed every run. The tile meets the bar; the top catches 25 of 30 against 26 (signoff/pending). Its survivors need better tests, chiefly a read-back of every tile's whole CORR table and a JOB address just past the register.
- The four-state reset simulation, the scan shift simulation, coverage and flat timing are not written yet.
