# Wellington-KVC

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator, in ASAP7 at
1.15 GHz and 1.0 GHz. It stores one attention head's keys and values for 128 token slots. The eight
channels with the largest recent magnitude are kept as exact BF16 values in a side store, and
the other channels are rounded to INT4 with a power-of-two scale per 32 channels, in eleven
SRAM macros. Reads return dequantized BF16 vectors with the outliers merged back. The slice
also carries the neighbouring collective engine's 256-bit pass-through bus, and its own
production test: 16 scan chains ordered by placement, March C memory BIST on all macros, and
an IEEE 1149.1 TAP that starts BIST and reads its result.

**Release 1.4** is a functional ECO of the test access on the routed layout of release 1.3, signed
off at both of 1.3's speed grades, 1.15 GHz (869 ps) and 1.0 GHz. USER_BIST starts BIST only on
a four-bit start code, so an undriven `tdi` or a status read never starts it, the IDCODE carries
version 2, and the SRAMs stay quiet in scan shift. 54 groups of spare cells stand ready for
metal-only changes, and the Liberty views carry the block's derates on every arc. Every 1.3 cell
that the ECO keeps is where it was, so 1.4 drops in for 1.3 (`doc/plan.rst`, functional ECO;
`doc/release.rst`). `make signoff` rebuilds 1.3 from its release commit, applies the ECO and runs
`signoff/kvc_slice_1150.toml` and `signoff/kvc_slice.toml` side by side beside the project's own
checks. Its recorded runs at `4f51c0e` gave SIGNOFF PASS at both grades, and **Release 1.4 is at
`721d2b7`**: the release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that
commit, gave SIGNOFF PASS with release true at both grades, on a DEF and GDS equal to the
recorded runs' layout, with the project's checks passing beside and after it
(`runs/009-functional-eco.rst`, release run). The figures below come from the recorded runs of
1.4 at `4f51c0e`; the release run gave the same.

| release | commit | how to build it |
|---|---|---|
| 1.4 | `721d2b7` (recorded at `4f51c0e`) | `make signoff` on this checkout, or `git worktree add ../kvc-1.4 721d2b7`, then `make signoff` in it |
| 1.3 | `a80dd01` (recorded at `1e3e02b`) | `make release-1.3` for its layout, or `git worktree add ../kvc-1.3 a80dd01`, then `make signoff` in it |
| 1.2 | `47d4e9a` | `git worktree add ../kvc-1.2 47d4e9a`, then `make signoff` in it |
| 1.1 | `a23a592` | `git worktree add ../kvc-1.1 a23a592`, then `make signoff` in it |
| 1.0 | `c2e6b4d` | `git worktree add ../kvc-1.0 c2e6b4d`, then `make signoff` in it |

Releases 1.0 to 1.3 are built from their release commits, so this needs the repository's
history. `make release-1.3` rebuilds 1.3's layout into `build/release-1.3/` and holds it to the
SHA-256 of the 1.3 release run; `make release-1.2` does the same for 1.2.

![Floorplan of kvc_slice](doc/layout.png)

The block's floorplan (240.6 x 150.4 um core): the lower macro row holds dense banks D0 to D3,
the scale store and the outlier index, the upper row D4 to D7, and the outlier value macro
stands upright at the east end across the pass-through channel. The bus (green) enters on M6 at
the west edge and leaves at the east edge. The routed picture is `runs/layout_routed.png`.

## Targets and results

Every figure below comes from the recorded whole sign-off runs of release 1.4 (`signoff run
--record` of both configurations at commit `4f51c0e`), one for each grade, unless the last
column says otherwise, with 1.3's figure (its record runs at `1e3e02b`) in brackets where it
differs. The runs' figures are in `runs/signoff.csv` under `kvc_slice-1.4` and
`kvc_slice_1150-1.4`, and excerpts of their reports are in `runs/009-functional-eco.rst`.

| target | 1.15 GHz grade | measured at 1.15 GHz | 1.0 GHz grade | measured at 1.0 GHz | from |
|---|---|---|---|---|---|
| clock | 869 ps at SS 0.63 V 100 C, hold at FF, OCV 5%, uncertainty 30/8 ps; setup at least 10 ps, hold at least 5 ps | setup +29.1 ps at SS, hold +12.3 ps at FF, in all four modes | 1.0 ns, the same conditions; setup at least 20 ps, hold at least 5 ps | setup +102.1 ps (1.3: the same), hold +12.3 ps | sign-off `slack`, `goals` |
| ports | write 348 ps, read 392 ps, bus 435 ps outside the block; TAP 10 ns | met | write 400 ps, read 450 ps, bus 500 ps; TAP 10 ns | met | sign-off `slack`, `sdc` |
| power | at most 92.0 mW on the workload at TT | 91.22 mW (91.29), 56.45 mW of it in the SRAMs (an estimate) | at most 80.0 mW | 79.52 mW (79.58), 49.29 mW in the SRAMs | sign-off `power`, `goals` |
| leakage | | the same layout | at most 1.606 mW at TT; at most 1.966 mW at SS | 1.474 mW at TT (1.487), 1.883 mW at SS (1.958) | sign-off `goals`; `make leakage-ss` |
| drop-in for 1.3 | same ports, pins, pin order, outline, placement and clock tree as the 1.3 layout | no change; 726 cells added (648 of them spares), 7 removed, 1,887 resized, 0 moved, 327 nets rerouted | the same | the same | sign-off `frozen` against the rebuilt 1.3 layout |
| clock tree | clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean arrival (43.5 ps) | slew 35.6 ps; clk port registers within 39.0 ps of the mean at SS | the same, with 50 ps | the same | sign-off `clocks` |
| IR drop | 2.4% at the workload's power | 1.50% worst rail (1.50%) | 2.4% | 1.31% worst rail (1.31%) | sign-off `ir` (SRAM power from the specification's figures, an estimate) |
| size | about 50,000 cells, 11 macros | the same layout | | 70,485 cells placed with scan, tree, hold cells, spares, taps and fill (69,766) | sign-off `size`, `placement` |
| outline | die at most 37,900 um2; utilization at most 55% of the fixed core | the same layout | | 37,895 um2 (244.94 x 154.71 um), 54.0% (53.8%), core 240.62 x 150.39 um | sign-off `goals` |
| throughput, latency | at least 247 vectors per 1,000 cycles on each port, pass-through exactly 2 cycles, read after write at most 12 cycles, BIST under 12,000 cycles | 250 and 250 vectors, 2 cycles, 4 cycles, 11,271 cycles at 869 ps | the same | the same at 1.0 ns | sign-off `goals`, bench at each grade's period |
| test access | start only on the code `1011`, never on a fill or a read; IDCODE version 2; TLR with a start pending taken once or dropped; no macro enabled at a shift edge | bench `bist_read`, `tap,start_pending`, `bist,scan_quiet` pass on RTL and both netlists | the same | the same | sign-off `bench`, `gatesim` |
| quiet SRAMs in shift | no macro clock edge with `ce_in` or `we_in` high while `scan_en` is high | the same layout | | 3,152 shift edges a macro, none enabled (1.3: 20,122 enabled) | `scripts/scan_shift_sim.py` on the final netlist |
| scan | 16 chains, longest at most 2% over the shortest; chain description 1.3's | the same layout | | 16 chains of 1,047 or 1,048 cells (0.10%); description equal to 1.3's below its header | `scripts/check_chains.py`, `scripts/chain_description.py` |
| spare cells | every point of the standard-cell area within 30 um of a group | the same layout | | 54 groups, worst reach 27.89 um | `scripts/check_spares.py` |
| Vt mix | SLVT on at most 25% of cells | the same layout | | 2,866 (4.1%) (5.8%) | `scripts/vt_mix.tcl` on the final DEF |
| Liberty views | every port within 3 ps of a timing session of the netlist, at SS, TT and FF, at both periods | 62,184 figures within 3 ps, worst -2.7 ps | the same | the same | `make liberty-check` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.85% lines, 99.7% branches; 29 of 30, 19 of 20 (18 of 20) | the same | the same | sign-off `coverage`, `mutants` |
| layout | DRC, LVS, equivalence | the same | the same | 0 DRC markers in the drawn windows; LVS clean; final netlist equal to the patched RTL's | sign-off `drc`, `lvs`, `equiv` |

## Exit criteria

Each exit criterion was judged on the final netlist and layout of the 1.4 record runs (commit
`4f51c0e`), at both grades.

| criterion | run | figure |
|---|---|---|
| BIST passes on all 11 macros within 12,000 cycles | sign-off `gatesim`, `final/test=bist,scan_quiet` from four start states, at 869 ps and 1.0 ns | 11,271 cycles |
| BIST reports an injected failure's macro and address | sign-off `gatesim`, `final/test=bist_fault` | every macro, with its number and failing address |
| TAP: IDCODE, BYPASS, IR capture, USER_BIST | sign-off `gatesim`, `final/test=tap,start_pending` and `final/test=tap_reset` | pass, IDCODE `0x24B56001` |
| no fill, read or short scan starts BIST | sign-off `gatesim`, `final/test=bist_read` | pass |
| pass-through latency of exactly two cycles | sign-off `goals` and `gatesim`, `final/test=workload` | 2 |
| read after write within 12 cycles | sign-off `goals` and `gatesim`, `final/test=raw,special` | 4 |
| chain balance | `scripts/check_chains.py` in `make project-checks` | 1,047 to 1,048 cells, 0.10% |
| Vt mix | `scripts/vt_mix.tcl` in `make project-checks` | 2,866 (4.1%) SLVT |
| IR drop | sign-off `ir` | 1.50% worst rail at 1.15 GHz, 1.31% worst rail at 1.0 GHz |
| power and leakage | sign-off `power` and `goals`, `make leakage-ss` | 91.22 mW at 1.15 GHz, 79.52 mW at 1.0 GHz; 1.474 mW at TT, 1.883 mW at SS |
| hand-off views | `make handoff-set` after the record runs, `build/handoff/views.txt` | 14 views, each with its SHA-256 |

## Status

Closed:
- release 1.4, the functional ECO of the test access: the specification of the start code, the
  IDCODE of each release, the Test-Logic-Reset outcome and the quiet SRAMs in shift
  (`doc/interface.rst`), the ECO plan and its review (`doc/plan.rst`, `doc/design_review.rst`),
  the RTL and bench patches in `eco/`, the ECO stage on the rebuilt 1.3 layout
  (`flow/eco_patch.py`, `flow/eco_function.tcl`), the spare cells and their check, the derated
  Liberty views and their check on every port, and both sign-off configurations with `[frozen]`
  tables from the 1.3 layout
- the release run of 1.4 at `721d2b7`, from a fresh clone with an empty build folder and home:
  SIGNOFF PASS with release true at both grades, 31 checks each, faults 9 of 9, with every
  project check, the leakage check at SS, the Liberty check, the planted faults of the project's
  checks and the hand-off set (`runs/009-functional-eco.rst`, release run)
- the recorded runs of 1.4 at `4f51c0e`: SIGNOFF PASS at 1.15 GHz and at 1.0 GHz, 31 checks
  each, faults 9 of 9, with the project's checks, the leakage check at SS, the Liberty check,
  the quiet-macro fault and the shift power beside them (`runs/009-functional-eco.rst`)
- CI (`make ci`, 15 steps) passed in a clean clone at `0055cff` (19 min), as it did at `c0d5cff`
  and `530b736`; the commits after `0055cff` change only documents
- releases 1.0 to 1.3, each signed off whole and in a release run from a fresh clone (1.3 at
  `a80dd01`)
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`), test description
  (`doc/test.rst`) and release notes (`doc/release.rst`)
- reference model (`model/`) and its golden vectors (`tests/cases/`)
- the whole RTL at full size (`rtl/`, with `LANES` = 32), and the self-checking testbench (`tb/`),
  twelve runs, passing in Verilator and in the four-state simulator, on RTL and on the
  synthesized and final netlists, at both grades' periods

Open (each a row of `signoff/pending` with its figure; the rows were added after the release run,
whose bars allow nothing open, so the list was empty at `721d2b7`):

- mutants 13 and 94 of the sign-off's draw survive (1.3's 12 and 93); they change only what the
  interface leaves free, as `doc/test.rst` explains
- `scan_en` reaches the new gates at the macro pins untimed, since case analysis holds it in every
  mode, and the specification has it change only while the clocks are low; the gating itself is
  proved by `make scan-quiet-proof` (every macro enable pin 0 with `scan_en` at 1), since the
  equivalence check compares with `scan_en` at 0
- shift power barely moves (12.128 to 12.093 mW at TT), because the SRAMs' Liberty charges every
  clock edge alike whether or not the macro is enabled
- the SRAMs have only typical timing and power views and no layout in the kit, so their paths,
  power and drop are estimates, and they stand in the GDS as empty cells of their LEF's size
- DRC runs on windows that the sign-off command draws, so the whole die has not been shown clean
- the three SRAM wrappers repeat their collar code, one module per macro size

## Building

The tools are listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The project also needs the machine's `signoff` command, which is the sign-off,
OpenROAD (pictures and the floorplan check), Verilator and the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, model checks, synthesis, layout through placement with its checks, equivalence, the early sign-off runs of both grades, the floorplan check, the four-state reset check of the 1.3 and 1.4 RTL, the TAP examples and the quantizer's equivalence with 1.2 and its planted fault |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on release 1.4's patched sources |
| `make sim TEST=raw` | one bench run in the four-state simulator |
| `make synth` | synthesis of the 1.3 sources into `build/synth/`; `make eco-synth` synthesizes the patched 1.4 sources into `build/eco/synth/` |
| `make place` | floorplan, scan swap, grid, placement and scan stitch into `build/pnr/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make handoff` | clock tree, routing, timing ECO, finish, GDS and Liberty views of the 1.3 sources in `build/pnr/` |
| `make release-1.3` | the 1.3 layout from its release commit into `build/release-1.3/`, held to `signoff/release-1.3.sha256` |
| `make eco-finish eco-gds eco-views` | release 1.4: the ECO on the rebuilt 1.3 layout, fill, GDS and Liberty views in `build/eco/pnr/` |
| `make handoff-set` | the hand-off set of release 1.4 in `build/handoff/` |
| `make project-checks` | the project's own checks on the final layout: Vt mix, chains, scan shift with quiet macros, spares, the proof that every macro enable is 0 while `scan_en` is high (`make scan-quiet-proof`; `make scan-quiet-proof-fault` shows it failing on the 1.3 layout), the chain description against 1.3's, the four-state reset check |
| `make liberty-check`, `make liberty-check-fault` | the Liberty views against timing sessions on every port, and the check refusing the nominal 1.3 views |
| `make shift-power`, `make scan-quiet-fault`, `make eco-paths` | shift power from the shift simulation's activity; the quiet-macro check on an enabled macro; the worst paths through the ECO's cells |
| `make release-1.2` | the 1.2 layout from its release commit into `build/release-1.2/`, held to the SHA-256 of its release run |
| `make signoff` | release 1.4: the 1.3 layout from its release commit, the patched RTL's synthesis, the ECO, fill, GDS and views, `signoff run` on `signoff/kvc_slice.toml` and `signoff/kvc_slice_1150.toml` side by side beside the project's own checks, the leakage check at SS, the Liberty check, the quiet-macro faults of the shift simulation and the proof, shift power of 1.3 and 1.4, the ECO's paths and their planted faults, then the hand-off set (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars; `make -n signoff` shows it all without running it) |
| `make power-breakdown` | power of the signed-off layout by part, unit and clock gate |
| `make pin-table` | the pin table from the rebuilt 1.2 layout |
| `make timing-classes` | setup timing of a routed layout by path class and by unit (`TIMING_CLASSES_DEF`, `TIMING_CLASSES_SPEF`, `TIMING_CLASSES_GRADE`) |
| `make quantizer-equiv` | the quantizer's RTL proved equal to release 1.2's |
| `make tap-example` | the test description's TAP examples on the 1.4 RTL |
| `make netlist-run NETLIST_RUN_NETLIST=... NETLIST_RUN_ARGS=+test=bist_read` | one bench run on a netlist |
| `make eco-pictures` | draw the 1.4 layout into `doc/layout.png` and `runs/layout_routed.png` |

`build/` is best made a link to a scratch folder before the first run. Every stage reruns
when the content of its inputs changes, and the layout repeats exactly from the same inputs.
