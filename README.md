# Wellington-KVC

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator, in ASAP7 at
1.15 GHz and 1.0 GHz. It stores one attention head's keys and values for 128 token slots. The eight
channels with the largest recent magnitude are kept as exact BF16 values in a side store, and
the other channels are rounded to INT4 with a power-of-two scale per 32 channels, in eleven
SRAM macros. Reads return dequantized BF16 vectors with the outliers merged back. The slice
also carries the neighbouring collective engine's 256-bit pass-through bus, and its own
production test: 16 scan chains ordered by placement, March C memory BIST on all macros, and
an IEEE 1149.1 TAP that starts BIST and reads its result.

**Release 1.5** is release 1.4's function with the USER_BIST start taken at the falling edge of
TCK in Update-DR, as IEEE 1149.1 updates a data register, so BIST starts with TCK stopped there.
It is laid out again from its RTL, with 1.4's outline, ports, pins and pin order, its 54 groups of
spare cells and its derated Liberty views, and its hand-off set carries each mode's SDC at both
grades, 1.15 GHz (869 ps) and 1.0 GHz. `make signoff` builds the layout, rebuilds 1.3 from its
release commit for the `[frozen]` tables, and runs `signoff/kvc_slice_1150.toml` and
`signoff/kvc_slice.toml` side by side beside the project's own checks
(`doc/plan.rst`, release 1.5; `doc/release.rst`; `runs/010-tap-update.rst`,
`runs/011-whole-signoff.rst`).

**1.5 is signed off at both grades.** The recorded whole runs of both configurations
(`signoff run --record`, started at `a0767ad`, whose sign-off inputs later commits leave
unchanged) gave SIGNOFF PASS, 31 checks each, with `patience = 2`, under which the constraint
audit of each mode ran for 77 to 117 minutes of the 120 it allows. The project's checks, the
Liberty check and the hand-off set passed beside them. The release run from a fresh clone has
not been made. The figures below come from those runs unless the last column names another.

| release | commit | how to build it |
|---|---|---|
| 1.5 | this checkout (recorded at `a0767ad`) | `make signoff` |
| 1.4 | `721d2b7` (recorded at `4f51c0e`) | `git worktree add ../kvc-1.4 721d2b7`, then `make signoff` in it; the 1.4 ECO's scripts and patches (`eco/`, `flow/eco_function.tcl`, `flow/eco_patch.py`, `scripts/eco_sources.py`, `scripts/eco_paths.tcl`, `tools/eco.mk`) stay in this tree outside the build and run there |
| 1.3 | `a80dd01` (recorded at `1e3e02b`) | `make release-1.3` for its layout, or `git worktree add ../kvc-1.3 a80dd01`, then `make signoff` in it |
| 1.2 | `47d4e9a` | `git worktree add ../kvc-1.2 47d4e9a`, then `make signoff` in it |
| 1.1 | `a23a592` | `git worktree add ../kvc-1.1 a23a592`, then `make signoff` in it |
| 1.0 | `c2e6b4d` | `git worktree add ../kvc-1.0 c2e6b4d`, then `make signoff` in it |

Releases 1.0 to 1.4 are built from their release commits, so this needs the repository's
history. `make release-1.3` rebuilds 1.3's layout into `build/release-1.3/` and holds it to the
SHA-256 of the 1.3 release run; `make release-1.2` does the same for 1.2.

![Floorplan of kvc_slice](doc/layout.png)

The block's floorplan (240.6 x 150.4 um core): the lower macro row holds dense banks D0 to D3,
the scale store and the outlier index, the upper row D4 to D7, and the outlier value macro
stands upright at the east end across the pass-through channel. The bus (green) enters on M6 at
the west edge and leaves at the east edge. The routed picture is `runs/layout_routed.png`.

## Targets and results

Every figure below comes from the recorded sign-off runs of release 1.5 (`signoff run --record` of
both configurations at commit `a0767ad`), one for each grade, unless the last column says
otherwise, with 1.4's figure (its record runs at `4f51c0e`) in brackets where it differs. The runs'
figures are in `runs/signoff.csv` under `kvc_slice-1.5` and `kvc_slice_1150-1.5`, and excerpts of
their reports are in `runs/011-whole-signoff.rst`.

| target | 1.15 GHz grade | measured at 1.15 GHz | 1.0 GHz grade | measured at 1.0 GHz | from |
|---|---|---|---|---|---|
| clock | 869 ps at SS 0.63 V 100 C, hold at FF, OCV 5%, uncertainty 30/8 ps; setup at least 10 ps, hold at least 5 ps | setup +32.9 ps at SS (+29.1), hold +14.1 ps at FF (+12.3), in all four modes | 1.0 ns, the same conditions; setup at least 20 ps, hold at least 5 ps | setup +119.7 ps (+102.1), hold +14.1 ps | sign-off `slack`, `goals` |
| ports | write 348 ps, read 392 ps, bus 435 ps outside the block; TAP 10 ns | met | write 400 ps, read 450 ps, bus 500 ps; TAP 10 ns | met | sign-off `slack`, `sdc` |
| power | at most 92.0 mW on the workload at TT | 90.33 mW (91.22), 56.45 mW of it in the SRAMs (an estimate) | at most 80.0 mW | 78.75 mW (79.52), 49.29 mW in the SRAMs | sign-off `power`, `goals` |
| leakage | | the same layout | at most 1.606 mW at TT; at most 1.966 mW at SS | 1.479 mW at TT (1.474), 1.911 mW at SS (1.883) | sign-off `goals`; `make leakage-ss` |
| drop-in for 1.4 | same ports, pins, pin order and outline as the 1.3 and 1.4 layouts | no change; placement, clock tree and chain order are new | the same | the same | sign-off `frozen` against the rebuilt 1.3 layout |
| clock tree | clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean arrival (43.5 ps) | slew at most 35.0 ps at TT; port registers at most 21.6 ps from the mean at SS, 23.7 at TT, 26.1 at FF | the same, with 50 ps | the same layout | sign-off `clocks` |
| IR drop | 2.4% at the workload's power | 1.41% worst rail (1.50%) | 2.4% | 1.23% worst rail (1.31%) | sign-off `ir` (SRAM power from the specification's figures, an estimate) |
| size | about 50,000 cells, 11 macros | the same layout | | 50,644 cells at synthesis; 72,114 placed with scan, tree, hold cells, spares, taps and fill (70,485) | sign-off `size`, `placement` |
| outline | die at most 37,900 um2; utilization at most 55% of the fixed core | the same layout | | 37,895 um2 (244.94 x 154.71 um), 54.3% (54.0%), core 240.62 x 150.39 um | sign-off `goals` |
| throughput, latency | at least 247 vectors per 1,000 cycles on each port, pass-through exactly 2 cycles, read after write at most 12 cycles, BIST under 12,000 cycles | 250 and 250 vectors, 2 cycles, 4 cycles, 11,271 cycles at 869 ps | the same | the same at 1.0 ns | sign-off `goals`, bench at each grade's period |
| test access | start at the falling edge of TCK in Update-DR, readies low within 5 `clk` cycles after it, also with TCK stopped; start only on the code `1011`; IDCODE version 2 | bench `tap,start_pending,tap_stop` passes on RTL and both netlists, readies low at the 4th edge | the same | the same | sign-off `bench`, `gatesim` |
| quiet SRAMs in shift | no macro clock edge with `ce_in` or `we_in` high while `scan_en` is high | the same layout | | 3,152 shift edges a macro, none enabled; 22 of 22 enable pins proved 0 with `scan_en` at 1 | `scripts/scan_shift_sim.py`, `scripts/scan_quiet_proof.tcl` on the final netlist |
| scan | 16 chains, longest at most 2% over the shortest | the same layout | | 16 chains of 1,047 or 1,048 cells (0.10%), 66 lockups | `scripts/check_chains.py`, `scripts/chain_description.py` |
| spare cells | every point of the standard-cell area within 30 um of a group | the same layout | | 54 groups, worst reach 27.54 um (27.89) | `scripts/check_spares.py` |
| Vt mix | SLVT on at most 25% of cells | the same layout | | 3,297 (4.6%) (4.1%) | `scripts/vt_mix.tcl` on the final DEF |
| Liberty views | every port within 3 ps of a timing session of the netlist, at SS, TT and FF, at both periods, each input driven by a ramp of its driving cell's slew | 62,184 figures within 1.0 ps, worst +1.0 ps (`rd_data[625]` clock to output, min, at SS), run at `2871b11` | the same | the same | `make liberty-check` |
| hand-off SDC | each mode's constraints at each grade, each reference register clocked in its mode | 4 files at 869 ps | | 4 files at 1000 ps | `make handoff-sdc`, `scripts/handoff_views.py` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.85% lines, 99.7% branches; 29 of 30, 19 of 20 | the same | the same | sign-off `coverage`, `mutants` |
| layout | DRC, LVS, equivalence | the same | the same | 0 DRC markers in the drawn windows; LVS clean; final netlist equal to the RTL | sign-off `drc`, `lvs`, `equiv` |

## Exit criteria

Each exit criterion was judged on the final netlist and layout of the 1.5 record runs (commit
`a0767ad`), at both grades.

| criterion | run | figure |
|---|---|---|
| BIST passes on all 11 macros within 12,000 cycles | sign-off `gatesim`, `final/test=bist,scan_quiet` from four start states, at 869 ps and 1.0 ns | 11,271 cycles |
| BIST reports an injected failure's macro and address | sign-off `gatesim`, `final/test=bist_fault` | every macro, with its number and failing address |
| TAP: IDCODE, BYPASS, IR capture, USER_BIST, TCK stopped in Update-DR | sign-off `gatesim`, `final/test=tap,start_pending,tap_stop` and `final/test=tap_reset` | pass, IDCODE `0x24B56001`, readies low at the 4th `clk` edge |
| no fill, read or short scan starts BIST | sign-off `gatesim`, `final/test=bist_read` | pass |
| pass-through latency of exactly two cycles | sign-off `goals` and `gatesim`, `final/test=workload` | 2 |
| read after write within 12 cycles | sign-off `goals` and `gatesim`, `final/test=raw,special` | 4 |
| chain balance | `scripts/check_chains.py` in `make project-checks` | 1,047 to 1,048 cells, 0.10% |
| Vt mix | `scripts/vt_mix.tcl` in `make project-checks` | 3,297 (4.6%) SLVT |
| IR drop | sign-off `ir` | 1.41% worst rail at 1.15 GHz, 1.23% worst rail at 1.0 GHz |
| power and leakage | sign-off `power` and `goals`, `make leakage-ss` | 90.33 mW at 1.15 GHz, 78.75 mW at 1.0 GHz; 1.479 mW at TT, 1.911 mW at SS |
| hand-off views | `make handoff-set` after the record runs, `build/handoff/views.txt` | 18 views, each with its SHA-256; both grades' reports (PASS) read this set's DEF and GDS |

## Status

Closed:
- release 1.5: the start request on the falling edge of TCK in Update-DR (`rtl/kvc_tap_bridge.sv`),
  its bound in the specification (`doc/interface.rst`, resets), the bench's `tap_stop` run, which
  fails on the RTL before the change and passes on the RTL and both final netlists, the new
  layout with the 1.4 changes folded into `rtl/` and `tb/`, the spare groups placed before the
  clock tree, and the hand-off set with each mode's SDC at both grades (`make handoff-sdc`,
  `make handoff-set-fault`, `make handoff-sdc-fault`)
- the specification's reset rules for dropped vectors and responses, and the rules of the
  capture delay, what BIST keeps, the pass-through data, the readies, the idle judgment of a
  start and bit 15 of a configuration packet (`doc/interface.rst`, `doc/test.rst`)
- the recorded whole runs of 1.5 at `a0767ad`: SIGNOFF PASS at both grades, 31 checks each,
  faults 9 of 9, goals all met; the project's checks (`make project-checks`) passed beside them,
  and after them the leakage check at SS, the planted faults of the project's checks, shift power
  and the hand-off set (`runs/011-whole-signoff.rst`)
- the Liberty check (`make liberty-check`): each input is now driven by a ramp of its driving
  cell's slew, the one drive a view can carry, and all 62,184 figures agree within 1.0 ps
  (`2871b11`; the cause of the earlier -4.2 ps is in `runs/011-whole-signoff.rst`)
- CI (`make ci`, 14 steps) passed in a clean clone at `6d57850` (29 min), as at `9efdbea`
  (31 min); the commits after `6d57850` change only documents
- releases 1.0 to 1.4, each signed off whole and in a release run from a fresh clone (1.4 at
  `721d2b7`)
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`), test description
  (`doc/test.rst`) and release notes (`doc/release.rst`)
- reference model (`model/`) and its golden vectors (`tests/cases/`)
- the whole RTL at full size (`rtl/`, with `LANES` = 32), and the self-checking testbench (`tb/`),
  twelve entries, passing in Verilator and in the four-state simulator, on RTL and on the
  synthesized and final netlists, at both grades' periods

Open (each a row of `signoff/pending` with its figure):

- the release run of 1.5 from a fresh clone has not been made; the constraint audits of func and
  capture took 113 to 117 of their 120 minutes with both grades side by side, so that run should
  give the grades their turns or more patience
- mutants 13 and 94 of the sign-off's draw survive; they change only what the interface leaves
  free, as `doc/test.rst` explains
- `scan_en` reaches the macro enable gates untimed, since case analysis holds it in every mode,
  and the specification has it change only while the clocks are low; the gating itself is proved
  by `make scan-quiet-proof` (every macro enable pin 0 with `scan_en` at 1)
- shift power barely moves (12.128 to 12.022 mW at TT from 1.3 to 1.5), because the SRAMs'
  Liberty charges every clock edge alike whether or not the macro is enabled
- the SRAMs have only typical timing and power views and no layout in the kit, so their paths,
  power and drop are estimates, and they stand in the GDS as empty cells of their LEF's size
- DRC runs on windows that the sign-off command draws, so the whole die has not been shown clean
- the three SRAM wrappers repeat their collar code, one module per macro size

A limit of the views, not a row of `signoff/pending`: behind a driver on `clk` such as a BUFx4,
the Liberty views place the slice's clock 1 to 4 ps later than flat timing of the block does,
since a view carries only a ramp at its pin; a chip that times the slice from them keeps 3 ps of
margin on hold from its outputs and setup into its inputs (`doc/integration.rst`, driving the
clock pin).

Weaknesses of the bench and the flow, listed in `runs/010-tap-update.rst`: the bench allows a
core reset to drop a vector from further back than the specification does, it would take a start
that meets the end of a run as a second run, and the flow's own BIST figures after a fresh load
count the port budgets from a register that BIST mode gates off.

## Building

The tools are listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The project also needs the machine's `signoff` command, which is the sign-off,
OpenROAD (pictures and the floorplan check), Verilator and the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, model checks, synthesis, layout through placement with its checks, equivalence, the early sign-off runs of both grades, the floorplan check, the four-state reset check of the RTL, the TAP examples and the quantizer's equivalence with 1.2 and its planted fault |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make sim TEST=raw` | one bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement and scan stitch into `build/pnr/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make handoff` | clock tree with the spare cells, routing, timing ECO, finish, GDS, Liberty views and each grade's SDC in `build/pnr/` |
| `make handoff-set` | the hand-off set in `build/handoff/`; `make handoff-set-fault` shows it refusing a 1.0 GHz SDC at 869 ps, and `make handoff-sdc-fault` the SDC step refusing a reference register that its mode does not clock |
| `make release-1.3` | the 1.3 layout from its release commit into `build/release-1.3/`, held to `signoff/release-1.3.sha256` |
| `make project-checks` | the project's own checks on the final layout: Vt mix, chains, scan shift with quiet macros, spares, the proof that every macro enable is 0 while `scan_en` is high (`make scan-quiet-proof`; `make scan-quiet-proof-fault` shows it failing on the 1.3 layout), the four-state reset check of the RTL and the final netlist |
| `make liberty-check`, `make liberty-check-fault` | the Liberty views against timing sessions on every port, and the check refusing the nominal 1.3 views |
| `make shift-power`, `make scan-quiet-fault` | shift power from the shift simulation's activity; the quiet-macro check on an enabled macro |
| `make release-1.2` | the 1.2 layout from its release commit into `build/release-1.2/`, held to the SHA-256 of its release run |
| `make signoff` | the layout to GDS with its views and SDC files, the 1.3 layout from its release commit, `signoff run` on `signoff/kvc_slice.toml` and `signoff/kvc_slice_1150.toml` side by side beside the project's own checks, the leakage check at SS, the Liberty check, the quiet-macro faults of the shift simulation and the proof, shift power of 1.3 and 1.5, then the hand-off set and its faults (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars; `make -n signoff` shows it all without running it) |
| `make power-breakdown` | power of the signed-off layout by part, unit and clock gate |
| `make pin-table` | the pin table from the rebuilt 1.2 layout |
| `make timing-classes` | setup timing of a routed layout by path class and by unit (`TIMING_CLASSES_DEF`, `TIMING_CLASSES_SPEF`, `TIMING_CLASSES_GRADE`) |
| `make quantizer-equiv` | the quantizer's RTL proved equal to release 1.2's |
| `make tap-example` | the test description's TAP examples on the RTL |
| `make netlist-run NETLIST_RUN_NETLIST=... NETLIST_RUN_ARGS=+test=bist_read` | one bench run on a netlist |
| `make floorplan-picture routed-picture` | draw the final layout into `doc/layout.png` and `runs/layout_routed.png` |

`build/` is best made a link to a scratch folder before the first run. Every stage reruns
when the content of its inputs changes, and the layout repeats exactly from the same inputs.
