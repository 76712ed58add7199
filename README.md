# Sinter-CWA

Sinter-CWA is the compressed-line write assembler of a mobile SoC's system
cache. It gathers 64-byte cache-line writes into 256-byte blocks in four bank
partitions, compresses each full block (zero, constant, 8-bit or 16-bit deltas
from its first word, or raw) in a codec partition, and writes the sectors and
a 4-bit code per block to memory over an AXI4 port. Partial blocks are filled
from memory first. It is built in ASAP7 at a 1.125 GHz core clock (888 ps),
with AHB-Lite registers on a 400 MHz fabric clock, as one hierarchical block:
`cwa_top` with four `cwa_bank` and one `cwa_codec`.

![cwa_top routed, banks and codec as macros](doc/images/cwa_top_routed.png)

Release 1.1 is commit bc266bd. It gates every SRAM clock pin with its port's
enable (18 gates in each bank, 2 at the top) and the final top's forwarding
port flops with a gate of their own, and it levels the top's clock leaves on
the routed wires. On the workload at TT the design takes 212.5 mW in the base
revision and 211.6 mW in the final one, against 397.9 and 401.5 mW in
release 1.0.1 (estimates on the SRAMs' abstract Liberty). The top's register
skew at SS is 52.9 and 55.9 ps, within the specification's 60 ps.

One `make signoff` of both revisions ran from a fresh clone of cf5d7f5 with
an empty build folder in 2 h 0 min (run 033; cf5d7f5 differs from bc266bd in
records, documents, an analysis script and the equivalence run's Liberty
list only). Every level of both revisions ends SIGNOFF PASS, and the own
checks fail only on the two rows of `signoff/pending`: the final bank's and
codec's starting utilization (51.31% and 49.80% against 54% and 51%), which
no logic is added to reach. The design is therefore not signed off in full.
The release runs (`--release`) of all six levels end SIGNOFF PASS on bc266bd, with every record check passing (run 034).

Release 1.0.1 (commit c2e54db) stays buildable from its commit.

The final revision returns a probe hit's buffered line on the forwarding bus
instead of draining the block. It is the base RTL, bench and model with the
patches of `eco/final/`, laid out anew in the base revision's outlines.

## Targets and results

Every figure comes from run 033, the whole runs and own checks of one
`make signoff`, on the layouts that the release runs of run 034 read, whose
record checks find the same figures.

| Target (specification) | Limit | Base revision | Final revision |
|---|---|---|---|
| workload power at TT, design (own check, estimate) | at most 215 / 219 mW | 212.5 mW (397.9 in 1.0.1) | 211.6 mW (401.5 in 1.0.1) |
| workload power at TT, each bank (own check, estimate) | at most 41.5 mW | 41.44 mW (86.66) | 40.65 mW (86.71) |
| skew over the top's registers at SS (own check) | at most 60 ps | 52.9 ps (75.9 in 1.0.1) | 55.9 ps (105.7 in 1.0.1) |
| core clock 888 ps at SS, 5% OCV, 3% setup uncertainty | setup slack >= 0 | bank +36.5 ps, codec +24.3 ps, top +20.8 ps | bank +17.4 ps, codec +24.3 ps, top +23.2 ps |
| hold at SS and FF, both modes | hold slack >= 0 | bank +10.8 ps, codec +5.6 ps, top +11.1 ps (FF) | bank +9.4 ps, codec +5.6 ps, top +11.3 ps (FF) |
| flat timing over the hierarchy (own check) | slack >= 0 | setup +12.3 ps at SS, hold +6.2 ps at FF | setup +8.3 ps at SS, hold +6.2 ps at FF |
| SRAM clock pins behind their own gate (own check) | 18 a bank, 2 at the top | 18 and 2 | 18 and 2 |
| forwarding response out | 355 ps output budget | tied low | met in the top's whole run |
| block cycles at 2:1, 16 lanes / raw / beyond 1 MB on dirty rows | 4.0 / 8.0 / 4 x 65/64 | 4.000 / 8.000 / 4.062 | 4.000 / 8.000 / 4.062 |
| write to byte-valid SRAM | at most 7 cycles | 5 cycles, RTL assertions in every run | 5 cycles |
| die area, every level | 7,092 / 16,643 / 83,286 um2 | met (goals) | met (goals), outlines and pins frozen against the base |
| starting utilization, bank / codec (own check) | base 50% / 50%, final 54% / 51% | 50.25% / 49.80% | 51.31% / 49.80%, **missed**, in `signoff/pending` |
| channels between partitions (own check) | at most 12 um | 12.000 um at most | the same |
| SLVT share (own check) | at most 35% of cells | 4.51% flat | 3.79% flat |
| static IR drop, VDD / VSS | top 2%, partitions 1% | bank 0.30% / 0.34%, codec 0.45% / 0.37%, top 0.63% / 0.78% | bank 0.26% / 0.32%, codec as base, top 0.74% / 0.74% |
| coverage, lines / branches | 90% / 90% | bank 100 / 100, codec 98.7 / 98.5, top 99.6 / 98.9 | bank 100 / 100, codec as base, top 99.6 / 99.1 |
| mutants caught, all / control | 85% / 70% | bank 27/30, 17/20; codec 28/30, 18/20; top 26/30, 19/20 | bank 28/30, 19/20; codec as base; top 26/30, 19/20 |
| DRC, LVS | no error beyond a stock block's | PASS at every level | PASS at every level |
| whole sign-off run | SIGNOFF PASS | PASS at every level, with `--release` | PASS at every level, with `--release` |
| own checks of `make signoff` | every one passes | PASS | fail only on the rows of `signoff/pending` |

## Status

Closed in release 1.1:

- the SRAM clock gates: `cwa_clock_gate` (an instance of the kit's integrated clock gate, test enable on `scan_en`) gates `rclk` and `wclk` of every register file and `clk` of the top's two RAMs; the tree stage swaps these gates to the x8 size, stands each beside its pin and balances the tree at the macro pin, 35 ps ahead of the registers in the bank for the files' hold (runs/028); the SRAM pins' slew is at most 41.4 ps at SS and 26.7 ps at TT, and the enables' setup slack at least 78.0 ps routed at SS
- `checks/gated_macros.py` counts the gated SRAM pins of every bank and top netlist, and CI sees it fail on a file pin moved to the clock port
- the final top's forwarding port flops have a gate enabled in reset, on an answer and while `fwd_valid` is 1, so they are 0 whenever `fwd_valid` is 0; `pair_data` and `pair_mask` keep their load multiplexers, because their enable comes from the partitions' pins, which synthesis does not time (runs/030)
- the top's register skew, third attempt on the base netlist and second on the final one: the clock reports showed whole leaves 40 to 60 ps apart once routed and gated branches a buffer level ahead, and the route stage now delays each leaf that leads the registers' mean by more than 10 ps, on the extracted wires (runs/029); both tops pass the skew check, so its pending rows are gone
- the power budget is an own check of `make signoff` (`checks/power_budget.py`), seen to fail on release 1.0.1's runs
- the power breakdown on the new layouts with the share of cycles with a read and a write together (11.5% of cycles in a bank) and the codec's and top's registers split into gated and ungated (runs/032)
- the top's hold buffers placed by class, cause and step at every level before and after (runs/031)
- a slew repair on the routed bank at SS, where a setup repair buffer had come out of routing at 0.332 ns against 0.32 ns, and a 10 ps hold margin on the top's routes, where the input budgets' reference register differs by 7.8 ps between the flow's and sign-off's extraction
- one `make signoff` from a fresh clone in 2 h 0 min (run 033)
- CI: a dry run of commit bc266bd on a clean clone with an empty HOME passed 19 of 19 checks; the one before it, of cf5d7f5, failed the bank's own equivalence run on the gate cell, which 4c2e019 mends

Open:

- the two rows of `signoff/pending`, the final revision's starting utilization in the bank and the codec
- the top's hold buffers grew from 8,684 to 13,138 (base) and from 9,411 to 10,955 (final); the largest class is now the scan shift paths within the top, whose chains are stitched before the tree and cross leaves that the levelling moved apart; ordering the chains by clock arrival is the fix the cause points to and is not done (runs/031); the shallower codec tree was tried and not taken
- the base bank's tree came out one level deeper than the final bank's (162 clock buffers against 122), which leaves the base bank 0.06 mW under its budget
- top mutants #28 (base) and #29 (final), the SRAM read gate's test enable stuck at 1, survive: the gate then opens every cycle, which no port shows; no test of the gates' clock edges exists
- the Clock tree section's last target, the partitions' registers within 60 ps of the top's mean, has no own check
- top mutant #25 still counts as a survivor in the command's mutant check, which runs only the design's bench list; the other survivors are argued in runs/015_mutant_tests.rst and runs/021_release.rst
- the final bench: a retire that also takes the entry a later write opens is caught only by the simulator's check of the retire edge through the taps (runs/022_final_bench.rst)
- WRITES, BLOCKS and FILLS are not taken past 65,535 by any run
- the project's own equivalence run proves the placed bank netlist with its registers free
- the long 2:1 stream on dirty rows measures 4.0622 against a bound of 4.0625
- the top's drop counts each partition's current at the partition's centre line

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench, the scan shift bench and chain tracer (`tb/scan/`), the four-state bench (`tb/four_state/`) and the entry table's property check (`tb/formal/`) |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `eco/` | the final revision's patches to `rtl/`, `tb/` and `model/`, and its forwarding model (`eco/final/`) |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, final stage, GDS merge, pictures and layout checks |
| `checks/` | the project's own layout checks (utilization, SLVT share, channels, M6 band, routing layers, the gated SRAM clock pins, the top's register skew, the power budget, the unchanged final codec), the comparison of failed own checks with `signoff/pending`, the power breakdown's readers and the analysis scripts of the hold buffers and the SRAM gates' timing |
| `mk/` | make includes of each stage group, CI and `make signoff` |
| `tools/` | the synthesis script, the tools' command lines and their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of the base revision, of the final revision (`signoff/final/`), the locked limits and the pending list |
| `designs/` | design descriptions of each level for the sign-off command |
| `doc/` | specification, interface, integration notes, design review, protocol models, own checks, pictures |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |

## Required tools

The sign-off command `signoff` (1.6d) judges the design; nothing in this
repository repeats its checks. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`. OpenROAD, KLayout's Python module,
Verilator, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`) are needed too, rumur for `make model`, and SymbiYosys with Yosys's slang reader for `tb/formal/`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`mk/ci.sh`, which ends on a line `ci: N passed, N failed`): sign-off lock, design and bench at every level with mutants at the top; the bank and the codec through detailed placement with their constraint and floorplan checks, their equivalence with the RTL and their early sign-off; the floorplan check shown to reject a flipped register file; both partitions routed to their abstracts, with their own checks and scan shift simulations; the four-state simulation; the final revision's twelve bench runs on its patched sources; the probe count on both revisions' sources; the top's placement with its check and early sign-off |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then the whole sign-off runs (figures into `runs/signoff.csv`) with the partitions of both revisions side by side and then the two tops, each run followed by its level's own checks (layout checks, the gated SRAM pins, clock reports and the top's skew, the top's power budget, scan shift, at the top the flat checks, the four-state simulation and the probe count, and for the final codec its identity with the base codec); ends with one verdict line a revision and level (`build/signoff/verdicts.txt`) that names the failed own checks, compares them with `signoff/pending`, and fails if any run or check failed |
| `make bank-gds`, `make codec-gds`, `make top-gds` | one level from RTL to its filled, routed layout and GDS (the top builds the partitions and their views first) |
| `make own-checks` | the own layout checks, the top's skew check and flat timing on the final layouts |
| `make probe-count-sim`, `make final-probe-count-sim` | the run that takes PROBES past both carries of its upper half, on either revision's sources |
| `make power-breakdown` | each level's workload power by group of cells, the bank's SRAM accesses with its reads and writes in the same cycle, and every level's clock gate enables and gated and ungated registers, from whole or `--only power` sign-off runs made beforehand (run 025) |
| `make handoff` | the hand-off views of every level of both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode, in `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of each file's view, corner, mode, maker, commit and SHA-256 (`doc/integration.rst`); `handoff-base` and `handoff-final` make one revision |
| `make top-congestion` | global routes of the placed top, with and without the final revision's spine demand |
| `make model` | the three Murphi protocol models, the final revision's forwarding model first (outside CI) |
| `make final-sources` | the final revision's sources in `build/final/`: a copy of `rtl/`, `tb/` and `model/` with the patches of `eco/final/` applied |
| `make final-bench` | the final revision's twelve bench runs on its patched sources |
| `make final-codec-unchanged` | the final codec's synthesised netlist, DEF, netlist and parasitics compared with the base codec's |
| `make final-layouts`, `make final-own-checks` | every level of the final revision laid out in `build/final/` with the base flow and outlines, and its own checks against the final targets |

Each level's synthesis and layout run at a pinned thread count (bank 4,
codec 8, top 8), since their results repeat exactly only at the same count.
