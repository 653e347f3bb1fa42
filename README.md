# Wellington-KVC

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator, in ASAP7 at
1.0 GHz. It stores one attention head's keys and values for 128 token slots. The eight
channels with the largest recent magnitude are kept as exact BF16 values in a side store, and
the other channels are rounded to INT4 with a power-of-two scale per 32 channels, in eleven
SRAM macros. Reads return dequantized BF16 vectors with the outliers merged back. The slice
also carries the neighbouring collective engine's 256-bit pass-through bus, and its own
production test: 16 scan chains ordered by placement, March C memory BIST on all macros, and
an IEEE 1149.1 TAP that starts BIST and reads its result.

![Placed kvc_slice](doc/layout.png)

The placed design (240.6 x 150.4 um core): the lower macro row holds dense banks D0 to D3, the
scale store and the outlier index, the upper row D4 to D7, and the outlier value macro stands
upright at the east end across the pass-through channel.

## Targets and results

Figures come from commit `bccc5b4` (the RTL and flow as of that commit), from the runs named
in the last column. The design is not signed off: the layout stops after placement (see
Status).

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C, OCV 5%, 30 ps setup uncertainty | +52.5 ps worst setup slack after placement (no tree, estimated wires) | placement, `make place` |
| size | about 50,000 cells, 11 macros | 49,807 cells after synthesis, 58,190 placed with scan, taps and port buffers | `make synth`, placement |
| write throughput | 495 vectors per 1,000 cycles (written for 64 lanes) | 250 (32 lanes: one vector every four cycles) | bench `+test=workload` |
| read throughput | 495 vectors per 1,000 cycles (written for 64 lanes) | 250 | bench `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | bench `+test=workload` |
| read after write | at most 12 cycles | 4 | bench `+test=raw` |
| BIST | under 12,000 cycles, reports macro and address | 11,271 cycles; each of the 11 macros' faults reported with macro and address | bench `+test=bist`, `+test=bist_fault` |
| scan | 16 chains, longest at most 2% over the shortest | 16 chains of 1,046 to 1,047 cells (0.10%) | chain check on the placed netlist |
| Vt mix | SLVT on at most 25% of cells | 5.6% | `scripts/vt_mix.tcl` on the placed DEF |
| IR drop | 2.4% at the workload's power (3% at 1.25 times) | 0.87% VDD, 1.04% VSS on the floorplan at an assumed 80 mW | grid stage, `make pdn` |
| utilization | 53% at the end, 1.6:1 outline | 51.16% after placement, 1.600 | floorplan check |

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table (`doc/design_review.rst`)
- reference model (`model/`) and its golden vectors (`tests/cases/`)
- the whole RTL at full size (`rtl/`), with `LANES` = 32 after the first synthesis
- the self-checking testbench (`tb/`), twelve runs, passing in Verilator and in the four-state
  simulator, with mutants and coverage under the sign-off command
- synthesis, constraints for the four modes, floorplan, power grid, scan swap and stitch, and
  placement, with the checks that CI runs
- equivalence of the placed, scan-stitched netlist with the RTL
- the four-state reset check on the RTL and the placed netlist

Open:
- clock tree, routing, GDS and the full sign-off run; until then every layout and timing
  check of the sign-off command stands in `signoff/pending`
- the throughput goals of the specification's limits assume 64 lanes; the requirements
  accept 32 lanes with the throughput halved, so the locked limit misstates them and stays
  pending
- gate-level runs on the final netlist, the hand-off views (GDS, LEF, Liberty, SPEF), and
  the scan shift simulation on the routed netlist

## Building

The tools are listed with their versions in `tools/README.rst`. The project also needs the
machine's `signoff` command, which is the sign-off, OpenROAD (pictures and the floorplan check),
Verilator and the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants, model checks, synthesis, layout through placement with its checks, equivalence, the early sign-off run, the floorplan check |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make sim TEST=raw` | one bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement and scan stitch into `build/pnr/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff` | the whole flow and `signoff run signoff/kvc_slice.toml` |

`build/` is best made a link to a scratch folder before the first run. Every stage reruns
when the content of its inputs changes.
