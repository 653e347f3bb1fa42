# Wellington-KVC

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator, in ASAP7 at
1.0 GHz. It stores one attention head's keys and values for 128 token slots. The eight
channels with the largest recent magnitude are kept as exact BF16 values in a side store, and
the other channels are rounded to INT4 with a power-of-two scale per 32 channels, in eleven
SRAM macros. Reads return dequantized BF16 vectors with the outliers merged back. The slice
also carries the neighbouring collective engine's 256-bit pass-through bus, and its own
production test: 16 scan chains ordered by placement, March C memory BIST on all macros, and
an IEEE 1149.1 TAP that starts BIST and reads its result.

**Release 1.2** is a new layout of release 1.1's function that takes 78.0 mW on the peak workload
at TT against 98.1 mW, with the same outline, ports and pins, so it drops in for 1.1. Each SRAM is
clocked only in cycles in which it is enabled, and registers that hold on most cycles sit behind
clock gates (`doc/plan.rst`, power recovery). `make signoff` builds it and the 1.1 layout that its
`[frozen]` table starts from, and judges it with `signoff/kvc_slice.toml`. Its recorded whole run
at commit `0a873f9` passed 30 checks, with the power, slack, leakage and frozen goals met, and
failed only the project faults, because two fault patches no longer applied; rebuilt, they passed
in a run of that check alone (`runs/007-power-recovery.rst`). The release run, `make signoff
SIGNOFF_FLAGS=--release` once in a fresh clone of `47d4e9a` with an empty home, gave SIGNOFF PASS
with release true, 31 checks, the record's figures matched and nothing open. The figures below come
from the recorded run at `0a873f9`.

| release | commit | how to build it |
|---|---|---|
| 1.2 | `47d4e9a` | `make signoff` on this checkout |
| 1.1 | `a23a592` | `git worktree add ../kvc-1.1 a23a592`, then `make signoff` in it |
| 1.0 | `c2e6b4d` | `git worktree add ../kvc-1.0 c2e6b4d`, then `make signoff` in it |

Releases 1.0 and 1.1 are built from their release commits, so this needs the repository's
history. `make release-1.1` does the same for 1.1's layout alone, into `build/release-1.1/`, and
holds it to the SHA-256 of the 1.1 release run.

![Floorplan of kvc_slice](doc/layout.png)

The block's floorplan (240.6 x 150.4 um core): the lower macro row holds dense banks D0 to D3,
the scale store and the outlier index, the upper row D4 to D7, and the outlier value macro
stands upright at the east end across the pass-through channel. The bus (green) enters on M6 at
the west edge and leaves at the east edge. The routed picture is `runs/layout_routed.png`.

## Targets and results

Every figure below comes from the whole sign-off run of release 1.2 (`make signoff
SIGNOFF_FLAGS=--record` at commit `0a873f9`), unless the last column says otherwise, with 1.1's
figure (commit `0d09e6b`) in brackets where it differs. The run's figures are in
`runs/signoff.csv` under `kvc_slice-1.2`, and excerpts of its report are in
`runs/007-power-recovery.rst` (1.1: `runs/006-eco-signoff.rst`).

| target | specification | measured | from |
|---|---|---|---|
| power (release 1.2) | at most 80.0 mW on the peak workload at TT; leakage no higher than 1.1's at TT and at SS | 78.0 mW (98.1), 49.3 mW of it in the SRAMs (an estimate); leakage 1.460 mW at TT (1.462), 1.787 mW at SS (1.797) | sign-off `power`, `goals`; `make leakage-ss` |
| drop-in for 1.1 | same ports, pins, pin order and outline as the 1.1 layout | no change in any of the four | sign-off `frozen` against the rebuilt 1.1 layout |
| clock | 1.0 ns at SS 0.63 V 100 C, hold at FF, OCV 5%, uncertainty 30/8 ps; 1.2: setup at least 20 ps, hold at least 5 ps | setup +50.2 ps (+51.2) at SS, hold +16.1 ps (+10.9) at FF, in all four modes | sign-off `slack`, `goals` |
| clock tree | clock-pin slew at most 60 ps at TT; port registers within 50 ps of the mean arrival | slew 29.3 ps (42.7); clk port registers 15.9 ps (27.1) from the mean at SS | sign-off `clocks` |
| size | about 50,000 cells, 11 macros | 51,704 logic cells at synthesis (49,939), 68,381 placed with scan, tree, hold cells, taps and fill (64,313) | sign-off `size`, `placement` |
| outline | die at most 37,900 um2, 53% utilization, 1.6:1 | 37,895 um2 (244.94 x 154.71 um), 53.4% (52.9%), core 240.62 x 150.39 um | sign-off `goals` |
| write throughput | at least 247 vectors per 1,000 cycles (32 lanes) | 250 | sign-off `goals`, bench `+test=workload` |
| read throughput | at least 247 vectors per 1,000 cycles (32 lanes) | 250 | sign-off `goals`, bench `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | sign-off `goals`, bench `+test=workload` |
| read after write | at most 12 cycles | 4 | sign-off `goals`, bench `+test=raw` |
| BIST | under 12,000 cycles, reports macro and address | 11,271 cycles; a fault in each of the 11 macros reported with its macro and address; status reads of 0 to 40 bits start nothing | sign-off `goals`, `gatesim` (`+test=bist`, `+test=bist_fault`, `+test=bist_read`) |
| scan | 16 chains, longest at most 2% over the shortest | 16 chains of 1,047 or 1,048 cells (0.10%); shift simulation passes through every chain | `scripts/check_chains.py`, `scripts/scan_shift_sim.py` on the final netlist |
| Vt mix | SLVT on at most 25% of cells | 2.8% (3.3%) | `scripts/vt_mix.tcl` on the final DEF |
| IR drop | 2.4% at the workload's power (3% at 1.25 times) | 1.30% VDD (1.46%), 1.08% VSS (1.31%) (SRAM power from the specification's figures, an estimate) | sign-off `ir` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.85% lines, 99.7% branches; 29 of 30 and 18 of 20 (19 of 20) caught | sign-off `coverage`, `mutants` |
| layout | DRC, LVS, equivalence | 0 markers on 80 of 400 windows; LVS clean; final netlist equal to the RTL | sign-off `drc`, `lvs`, `equiv` |

## Exit criteria

Each exit criterion was judged on the final netlist and layout of the 1.2 record run (commit
`0a873f9`).

| criterion | run | figure |
|---|---|---|
| BIST passes on all 11 macros within 12,000 cycles | sign-off `gatesim`, `final/test=bist` from four start states | 11,271 cycles |
| BIST reports an injected failure's macro and address | sign-off `gatesim`, `final/test=bist_fault` | every macro, with its number and failing address |
| TAP: IDCODE, BYPASS, IR capture, USER_BIST | sign-off `gatesim`, `final/test=tap` and `final/test=tap_reset` | pass |
| a USER_BIST read never starts BIST | sign-off `gatesim`, `final/test=bist_read` | pass |
| pass-through latency of exactly two cycles | sign-off `goals` and `gatesim`, `final/test=workload` | 2 |
| read after write within 12 cycles | sign-off `goals` and `gatesim`, `final/test=raw` | 4 |
| chain balance | `scripts/check_chains.py` in `make project-checks` | 1,047 to 1,048 cells, 0.10% |
| Vt mix | `scripts/vt_mix.tcl` in `make project-checks` | 2.8% SLVT |
| IR drop | sign-off `ir` | 1.30% VDD, 1.08% VSS |
| power and leakage of 1.2 | sign-off `power` and `goals`, `make leakage-ss` | 78.0 mW; 1.460 mW at TT, 1.787 mW at SS |
| hand-off views | `make handoff-set` in `make signoff`, `build/handoff/views.txt` | 14 views, each with its SHA-256 |

## Status

Closed:
- release 1.2, the power recovery: the power breakdown of 1.1 by part, unit and clock gate
  (`scripts/power_breakdown.py`, the plan's power section, `runs/007-power-recovery.rst`), the
  leakage check at SS (`make leakage-ss`, shown to fail on an all-SLVT layout), the power plan and
  its review (`doc/design_review.rst`), the clock gates in front of the SRAMs and on the capture,
  expected-word, high-half and rest registers, the clock tree stage for the SRAM gates, the fixed
  outline and the pin table traced from 1.1, and `signoff/kvc_slice.toml` with its power, slack,
  leakage and `[frozen]` goals, all met in the recorded run
- 1.1 folded into the sources: the locked bench in `tb/`, the USER_BIST start of bit 23 in
  `rtl/kvc_tap.sv` and the run list in `design.json`; `eco/` and the 1.0 and 1.1 configurations
  left main, and `make release-1.1` rebuilds 1.1 from its release commit
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`), test description
  (`doc/test.rst`) and release notes (`doc/release.rst`)
- reference model (`model/`) and its golden vectors (`tests/cases/`)
- the whole RTL at full size (`rtl/`), with `LANES` = 32 after the first synthesis
- the self-checking testbench (`tb/`, the specification's locked copy), twelve runs, passing in
  Verilator and in the four-state simulator, on RTL and on the synthesized and final netlists
- the flow from synthesis to GDS and the hand-off set (`make handoff`), and CI (`make ci`)
- the project's own checks on the final layout (`make project-checks`, `make leakage-ss`,
  `make pin-table-check`), each shown to fail on a planted fault
- the release run of 1.2 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
  `47d4e9a`, empty home): SIGNOFF PASS with release true, 31 checks, the record's 20 figures
  matched, nothing opened; it rebuilt the 1.1 layout to its released SHA-256 and the 1.2 layout
  to the recorded DEF, and its `views.txt` names that commit and verdict
- releases 1.0 and 1.1, each signed off whole and in a release run from a fresh clone

Open:
- nothing stands in `signoff/pending`; the items below are known limits, each written down in
  `doc/release.rst` or `doc/test.rst`
- the recorded run of 1.2 failed its faults check on two fault patches that no longer applied;
  they were rebuilt and passed in a run of that check alone, and the release run is the whole
  passing run of 1.2
- the project checks did not run beside the recorded run, because the rules had been lost from
  the Makefile; they ran by hand on the same layout and passed, and the rules are back
- mutants 12, 91 and 93 of the sign-off's draw survive; they change only what the interface
  leaves free, as `doc/test.rst` explains, and the bench is locked for this release
- the SRAMs have only typical timing and power views and no layout in the kit, so their paths,
  power and drop are estimates, and they stand in the GDS as empty cells of their LEF's size
- DRC runs on windows that the sign-off command draws (80 of 400 in each run), so the whole die
  has not been shown clean
- the Liberty's clock-to-output arcs carry no on-chip derate (about 30 ps at SS), so the chip must
  derate the block's cells (`doc/integration.rst`)
- any USER_BIST scan whose last bit is 1 starts BIST, so a tester must shift zeros while reading
  (an undriven `tdi` reads 1), and every release reads the same IDCODE
- a Test-Logic-Reset by TMS with a BIST start pending is not run in the bench
- the three SRAM wrappers repeat their collar code, one module per macro size

## Building

The tools are listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The project also needs the machine's `signoff` command, which is the sign-off,
OpenROAD (pictures and the floorplan check), Verilator and the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, model checks, synthesis, layout through placement with its checks, equivalence, the early sign-off run, the floorplan check, the four-state reset check and the TAP examples |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make sim TEST=raw` | one bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement and scan stitch into `build/pnr/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make handoff` | clock tree, routing, timing ECO, finish, GDS and Liberty views, then the hand-off set in `build/handoff/` |
| `make project-checks` | the project's own checks on the final layout |
| `make release-1.1` | the 1.1 layout from its release commit into `build/release-1.1/`, held to the SHA-256 of its release run |
| `make signoff` | release 1.2: the 1.1 layout, the flow, the pin table check, `signoff run signoff/kvc_slice.toml` beside the project's own checks, the leakage check at SS and its planted fault, then the hand-off set (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make power-breakdown` | power of the signed-off layout by part, unit and clock gate |
| `make pin-table` | the pin table from the rebuilt 1.1 layout |
| `make tap-example` | the test description's TAP examples on the RTL |
| `make netlist-run NETLIST_RUN_NETLIST=... NETLIST_RUN_ARGS=+test=bist_read` | one bench run on a netlist |
| `make floorplan-picture`, `make routed-picture` | draw the final layout into `doc/layout.png` and `runs/layout_routed.png` |

`build/` is best made a link to a scratch folder before the first run. Every stage reruns
when the content of its inputs changes, and the layout repeats exactly from the same inputs.
