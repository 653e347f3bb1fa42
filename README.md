# Wellington-KVC

Wellington-KVC is one slice of the key-value cache of an LLM inference accelerator, in ASAP7 at
1.0 GHz. It stores one attention head's keys and values for 128 token slots. The eight
channels with the largest recent magnitude are kept as exact BF16 values in a side store, and
the other channels are rounded to INT4 with a power-of-two scale per 32 channels, in eleven
SRAM macros. Reads return dequantized BF16 vectors with the outliers merged back. The slice
also carries the neighbouring collective engine's 256-bit pass-through bus, and its own
production test: 16 scan chains ordered by placement, March C memory BIST on all macros, and
an IEEE 1149.1 TAP that starts BIST and reads its result.

**Release 1.1** is release 1.0 with one metal-only ECO: Update-DR of USER_BIST starts BIST from
bit 23 instead of bit 0, so a status read of any length never starts a run (`doc/eco.rst`). No
cell was added, removed or moved, and two nets were rerouted. `make signoff` rebuilds the 1.0
layout, applies the ECO and judges it with `signoff/kvc_slice_eco.toml`. Its whole run at commit
`0d09e6b` gave SIGNOFF PASS with the frozen comparison against 1.0 passing
(`runs/006-eco-signoff.rst`), and the release run in a fresh clone of `a23a592` gave SIGNOFF PASS
with nothing open. The figures below come from commit `0d09e6b`, and later commits change
documents, run records and the scripts around the hand-off list.

**Release 1.0** is the layout built by the scripts of commit `12db949`, with the sources in
`rtl/` and `tb/`, which release 1.1 leaves as they are. `make signoff-1.0` builds and judges it
with `signoff/kvc_slice.toml` and writes its views to `build/handoff-1.0/`. Its whole run (commit
`5c06492`), its release run (a fresh clone of `c2e6b4d`) and `make signoff-1.0` at `a82de2d`, after
its configuration was split into a shared file, gave SIGNOFF PASS.

![Floorplan of kvc_slice](doc/layout.png)

The block's floorplan (240.6 x 150.4 um core): the lower macro row holds dense banks D0 to D3,
the scale store and the outlier index, the upper row D4 to D7, and the outlier value macro
stands upright at the east end across the pass-through channel. The bus (green) enters on M6 at
the west edge and leaves at the east edge. The routed picture is `runs/layout_routed.png`. Both
pictures hold for 1.0 and 1.1, since the ECO changed only two short nets in the TAP.

## Targets and results

Every figure below comes from the whole sign-off run of release 1.1 (`make signoff
SIGNOFF_FLAGS=--record` at commit `0d09e6b`), unless the last column says otherwise. Each figure
is the same as in the 1.0 run of `5c06492` to the rounding shown. The run's figures are in
`runs/signoff.csv` under `kvc_slice-eco`, and excerpts of its report are in
`runs/006-eco-signoff.rst` (1.0: `runs/005-release-signoff.rst`).

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.0 ns at SS 0.63 V 100 C, hold at FF, OCV 5%, uncertainty 30/8 ps | setup +51.2 ps (SS), hold +10.9 ps (FF), in all four modes | sign-off `slack` |
| clock tree | clock-pin slew at most 60 ps at TT; port registers within 50 ps of the mean arrival | slew 42.7 ps; clk port registers 27.1 ps from the mean at SS | sign-off `clocks` |
| size | about 50,000 cells, 11 macros | 49,939 logic cells at synthesis of the patched RTL (1.0: 49,687), 64,313 placed with scan, tree, hold cells, taps and fill | sign-off `size`, `placement` |
| outline | die at most 37,900 um2, 53% utilization, 1.6:1 | 37,895 um2 (244.94 x 154.71 um), 52.9%, core 240.62 x 150.39 um | sign-off `goals` |
| write throughput | at least 247 vectors per 1,000 cycles (32 lanes) | 250 | sign-off `goals`, bench `+test=workload` |
| read throughput | at least 247 vectors per 1,000 cycles (32 lanes) | 250 | sign-off `goals`, bench `+test=workload` |
| pass-through latency | exactly 2 cycles | 2 | sign-off `goals`, bench `+test=workload` |
| read after write | at most 12 cycles | 4 | sign-off `goals`, bench `+test=raw` |
| BIST | under 12,000 cycles, reports macro and address | 11,271 cycles; a fault in each of the 11 macros reported with its macro and address; status reads of 0 to 40 bits start nothing | sign-off `goals`, `gatesim` (`+test=bist`, `+test=bist_fault`, `+test=bist_read`) |
| ECO | metal only on the 1.0 layout | no cell added, removed, resized or moved; 2 nets rerouted; ports, pins, outline, placement, base layers and clock tree unchanged | sign-off `frozen`, `goals` |
| scan | 16 chains, longest at most 2% over the shortest | 16 chains of 1,046 or 1,047 cells (0.10%); shift simulation passes through every chain | `scripts/check_chains.py`, `scripts/scan_shift_sim.py` on the final netlist |
| Vt mix | SLVT on at most 25% of cells | 3.3% | `scripts/vt_mix.tcl` on the final DEF |
| IR drop | 2.4% at the workload's power (3% at 1.25 times) | 1.46% VDD, 1.31% VSS (SRAM power from the specification's figures, an estimate) | sign-off `ir` |
| power | | 98.1 mW at TT on the workload, 65.2 mW of it in the SRAMs (an estimate) | sign-off `power` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.85% lines, 99.7% branches; 29 of 30 and 19 of 20 caught | sign-off `coverage`, `mutants` |
| layout | DRC, LVS, equivalence | 0 markers on 80 of 400 windows; LVS clean; final netlist equal to the RTL | sign-off `drc`, `lvs`, `equiv` |

## Exit criteria

Each exit criterion was judged on the final netlist and layout of the 1.1 record run (commit
`0d09e6b`), as it was for 1.0 on `5c06492`.

| criterion | run | figure |
|---|---|---|
| BIST passes on all 11 macros within 12,000 cycles | sign-off `gatesim`, `final/test=bist` from four start states | 11,271 cycles |
| BIST reports an injected failure's macro and address | sign-off `gatesim`, `final/test=bist_fault` | every macro, with its number and failing address |
| TAP: IDCODE, BYPASS, IR capture, USER_BIST | sign-off `gatesim`, `final/test=tap` and `final/test=tap_reset` | pass |
| a USER_BIST read never starts BIST (release 1.1) | sign-off `gatesim`, `final/test=bist_read`; `make netlist-run` on the 1.0 netlist | pass on the ECO netlist; fails on 1.0's at the first read after a fail |
| pass-through latency of exactly two cycles | sign-off `goals` and `gatesim`, `final/test=workload` | 2 |
| read after write within 12 cycles | sign-off `goals` and `gatesim`, `final/test=raw` | 4 |
| chain balance | `scripts/check_chains.py` in `make signoff` | 1,046 to 1,047 cells, 0.10% |
| Vt mix | `scripts/vt_mix.tcl` in `make signoff` | 3.3% SLVT |
| IR drop | sign-off `ir` | 1.46% VDD, 1.31% VSS |
| hand-off views | `make handoff-set` in `make signoff`, `build/handoff/views.txt` | 14 views, each with its SHA-256 |

## Status

Closed:
- release 1.1, the ECO of the USER_BIST start: the RTL and bench patches in `eco/`, the ECO plan
  (`doc/eco.rst`) and its review (`doc/design_review.rst`), the ECO stage
  (`flow/eco_start.tcl`), the configuration `signoff/kvc_slice_eco.toml` with `[frozen]` and goals
  on the frozen figures, the new bench run `bist_read` (fails on the 1.0 netlist, passes on the
  patched RTL and the ECO netlist), the interface and test description for 1.1 with the replayed
  TAP examples (`make tap-example`), and the whole recorded run (SIGNOFF PASS, 31 checks)
- the release run of 1.1 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
  `a23a592`, empty home): SIGNOFF PASS with release true, 31 checks, the record's figures matched,
  nothing opened; it rebuilt the 1.0 layout to the released SHA-256 and the ECO layout to the
  recorded one, and its `views.txt` names that commit and verdict
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`), test description
  (`doc/test.rst`) and release notes (`doc/release.rst`)
- reference model (`model/`) and its golden vectors (`tests/cases/`)
- the whole RTL at full size (`rtl/`), with `LANES` = 32 after the first synthesis, frozen after
  the first full pass
- the self-checking testbench (`tb/`, patched for 1.1 by `eco/tb.patch`), twelve runs, passing in
  Verilator and in the four-state simulator, on RTL and on the synthesized and final netlists
- the flow from synthesis to GDS and the hand-off set (`make handoff`), and CI (`make ci`)
- the project's own checks on the final layout (`make project-checks`), each shown to fail on a
  planted fault
- issue of the margins: the clk port registers are 27.1 ps from the mean arrival at SS (47.2 ps
  before, window 50), with a 12 ps lead on the input registers and hold cells behind the port
  buffers; the worst drop fell from 2.31% to 1.46% on VDD with M5 straps at the row ends beside
  the macros; the write pins stay where they are after a trial with them further east (the plan
  says why); `runs/005-release-signoff.rst` has the before-and-after table and the drop maps
- release 1.0: the whole sign-off run from a clean build folder (SIGNOFF PASS, 30 checks in all
  four modes, with the project's own checks, recorded in `runs/signoff.csv` as `kvc_slice`), and
  the release run in a fresh clone (SIGNOFF PASS); its hand-off set (GDS, LEF, Liberty at SS, TT
  and FF, final netlist, SPEF, SDC per mode, the chain description and `views.txt`, which names
  the run and its commit) is now written by `make signoff-1.0`

Open:
- nothing stands in `signoff/pending`; the items below are known limits of the release, each
  written down in `doc/release.rst`
- the DRC windows of the 1.1 run did not reach the two rerouted nets; the router and `check_drc`
  over the whole die found no violation on them
- any USER_BIST scan whose last bit is 1 starts BIST, so a tester must shift zeros while reading
  (an undriven `tdi` reads 1), and both releases read the same IDCODE
- a Test-Logic-Reset by TMS with a BIST start pending is not run in the bench
- DRC runs on windows that the sign-off command draws: the 1.0 record run and four more draws
  (`--seed` 2 to 5) and the 1.1 record run each passed on 80 of the 400 windows, and draws may
  overlap, so the whole die has not been shown clean
- the SRAMs have only typical timing and power views and no layout in the kit, so their paths,
  power and drop are estimates, and they stand in the GDS as empty cells of their LEF's size
- mutants 12 and 92 of the sign-off's draw survive; they change only outputs that the interface
  leaves free, as `doc/test.rst` explains
- the Liberty's clock-to-output arcs carry no on-chip derate (about 30 ps at SS), so the chip must
  derate the block's cells (`doc/integration.rst`)
- the clock-pin slew at TT rose from 27.6 to 42.7 ps with the new tree (limit 60 ps), at a read
  capture register behind D3

## Building

The tools are listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The project also needs the machine's `signoff` command, which is the sign-off,
OpenROAD (pictures, the floorplan check and the port timing session), Verilator and the ASAP7
platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, model checks, synthesis, layout through placement with its checks, equivalence, the early sign-off run, the floorplan check, and for 1.1 the patched bench, its four-state reset check and the TAP examples |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make sim TEST=raw` | one bench run in the four-state simulator |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement and scan stitch into `build/pnr/` |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make handoff` | clock tree, routing, timing ECO, finish, the 1.1 ECO, GDS and Liberty views, then the hand-off set of 1.1 in `build/handoff/` |
| `make project-checks` | the project's own checks on the final layout |
| `make signoff` | release 1.1: the 1.0 flow and its check against the 1.0 release, the ECO, `signoff run signoff/kvc_slice_eco.toml` beside the project's own checks on the ECO layout, then the hand-off set (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make signoff-1.0` | the same for release 1.0 with `signoff/kvc_slice.toml`, its set in `build/handoff-1.0/` |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-equiv` | the patched sources, their synthesis, the ECO stage on the 1.0 layout, and equivalence of the ECO netlist with the patched RTL |
| `make eco-bench`, `make tap-example` | the patched bench as sign-off runs it, and the test description's TAP examples on the patched RTL |
| `make netlist-run NETLIST_RUN_NETLIST=... NETLIST_RUN_DESIGN=build/eco/design.json NETLIST_RUN_ARGS=+test=bist_read` | one bench run on a netlist |
| `make floorplan-picture`, `make routed-picture` | draw the final layout into `doc/layout.png` and `runs/layout_routed.png` |

`build/` is best made a link to a scratch folder before the first run. Every stage reruns
when the content of its inputs changes, and the layout repeats exactly from the same inputs.
