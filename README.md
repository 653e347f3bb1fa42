# Wellington-KVC

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator, in ASAP7 at
1.0 GHz. It stores one attention head's keys and values for 128 token slots. The eight
channels with the largest recent magnitude are kept as exact BF16 values in a side store, and
the other channels are rounded to INT4 with a power-of-two scale per 32 channels, in eleven
SRAM macros. Reads return dequantized BF16 vectors with the outliers merged back. The slice
also carries the neighbouring collective engine's 256-bit pass-through bus, and its own
production test: 16 scan chains ordered by placement, March C memory BIST on all macros, and
an IEEE 1149.1 TAP that starts BIST and reads its result.

![Routed kvc_slice](doc/layout.png)

The routed block (240.6 x 150.4 um core): the lower macro row holds dense banks D0 to D3, the
scale store and the outlier index, the upper row D4 to D7, and the outlier value macro stands
upright at the east end across the pass-through channel, which carries the bus on M6.

## Targets and results

The design is not signed off: the whole sign-off run (`signoff run signoff/kvc_slice.toml`,
through `make signoff SIGNOFF_FLAGS=--record`) on the layout of commit `5ef4733` passed 28
checks in all four modes, and its one open item is the pair of throughput goals below, which
stand in `signoff/pending` because the specification's figure assumes 64 lanes. Its figures are
recorded in `runs/signoff.csv` by that run, and short excerpts are in `runs/004-recorded-signoff.rst`.
The figures below come from that run unless the last column says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C, hold at FF, OCV 5%, uncertainty 30/8 ps | setup +44.7 ps (SS), hold +9.7 ps (FF), all four modes | sign-off `slack` |
| clock tree | clock-pin slew at most 60 ps, port registers near the mean | slew 27.6 ps, clk port skew 47.2 ps (window 50) | sign-off `clocks` |
| size | about 50,000 cells, 11 macros | 49,687 cells at synthesis, 64,133 placed with scan, tree, hold and fill | sign-off `size`, `placement` |
| write throughput | 495 vectors per 1,000 cycles (written for 64 lanes) | 250 (32 lanes: one vector every four cycles) | bench `+test=workload` |
| read throughput | 495 vectors per 1,000 cycles (written for 64 lanes) | 250 | bench `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | bench `+test=workload` |
| read after write | at most 12 cycles | 4 | bench `+test=raw` |
| BIST | under 12,000 cycles, reports macro and address | 11,271 cycles; faults in each of the 11 macros reported with macro and address, on RTL and both netlists | bench `+test=bist`, `+test=bist_fault`, sign-off `gatesim` |
| scan | 16 chains, longest at most 2% over the shortest | 16 chains of 1,046 to 1,047 cells (0.10%); shift simulation passes through every chain | `scripts/check_chains.py`, `scripts/scan_shift_sim.py` on the final netlist |
| Vt mix | SLVT on at most 25% of cells | 2.1% | `scripts/vt_mix.tcl` on the final DEF |
| IR drop | 2.4% at the workload's power (3% at 1.25 times) | 2.31% VDD, 1.57% VSS (SRAM power from the specification's figures, an estimate) | sign-off `ir` |
| power | | 97.7 mW at TT on the workload, 65.2 mW of it in the SRAMs (an estimate) | sign-off `power` |
| utilization | 53%, 1.6:1 outline | 52.7%, 1.600 | sign-off `placement`, floorplan check |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.85% lines, 99.7% branches; 29 of 30 and 19 of 20 caught | sign-off `coverage`, `mutants` (`--only` run on commit `03d172f`) |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`),
  integration and test notes (`doc/integration.rst`, `doc/test.rst`)
- reference model (`model/`) and its golden vectors (`tests/cases/`)
- the whole RTL at full size (`rtl/`), with `LANES` = 32 after the first synthesis; RTL frozen
  after the first full pass (see the plan)
- the self-checking testbench (`tb/`), twelve runs, passing in Verilator and in the four-state
  simulator, on RTL and on the synthesized and final netlists
- the flow from synthesis to GDS and the hand-off views (`make handoff`), and CI (`make ci`)
- the project's own checks on the final layout (`make project-checks`): Vt mix, chains, scan
  shift simulation, four-state reset check on RTL and final netlist
- a whole sign-off run in all four modes at SS and FF on the layout of `5ef4733`, recorded in
  `runs/signoff.csv` (written by `signoff run --record`); every check passed but the throughput
  goals below and the record check, which failed only on the pending row that the run made stale
- the outline, held by goals in `signoff/kvc_slice.toml` since RTL freeze

Open:
- the specification's throughput goals of 495 vectors per 1,000 cycles assume 64 lanes; the
  requirements accept 32 lanes with the throughput halved, so the locked limit misstates them and
  they stay pending
- mutants 12 and 92 of the sign-off's default draw survive: they change only outputs that the
  interface leaves free, as `doc/test.rst` explains
- the clk port registers lie 47.2 ps from the mean arrival at SS, inside the 50 ps window by
  only 2.8 ps, because the write port's input registers are clocked 30 ps early for hold
- DRC runs on sampled windows: the recorded run and four more draws (`--seed` 2 to 5) of 80 of
  the 400 windows each passed, which does not cover the whole die
- the SRAMs have only typical timing views and no layout in the kit, so their paths, power and
  drop are estimates and they stand in the GDS as empty cells of their LEF's size

## Building

The tools are listed with their versions in `tools/README.rst`. The project also needs the
machine's `signoff` command, which is the sign-off, OpenROAD (pictures and the floorplan check),
Verilator and the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, model checks, synthesis, layout through placement with its checks, equivalence, the early sign-off run, the floorplan check |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make sim TEST=raw` | one bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement and scan stitch into `build/pnr/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make handoff` | clock tree, routing, ECO, finish, GDS and Liberty views into `build/pnr/results/` |
| `make project-checks` | the project's own checks on the final layout |
| `make signoff` | the whole flow, `signoff run signoff/kvc_slice.toml` and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make routed-picture` | draws the final layout into `doc/layout.png` |

`build/` is best made a link to a scratch folder before the first run. Every stage reruns
when the content of its inputs changes.
