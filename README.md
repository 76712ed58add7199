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

Release 1.0.1 is commit c2e54db. The sign-off command signs off every level
of both revisions: its release runs (`--release`) of `cwa_bank`, `cwa_codec`
and `cwa_top` in the base revision and of `cwa_bank-final`, `cwa_codec-final`
and `cwa_top-final` in the final revision all end SIGNOFF PASS on that
commit (run 027). The design is not signed off in full. Four of the
project's own checks miss the specification's targets and stand in
`signoff/pending` with their figures and causes: the final bank's and
codec's starting utilization (51.24% and 49.80% against 54% and 51%), and
the top's register skew at SS (75.9 ps in the base revision and 105.7 ps in
the final one, against 60 ps). One `make signoff` of both revisions ran from
a fresh clone with an empty build folder, from start to end in 1 h 48 min
(run 026, commit 9b27ce9, which differs from c2e54db in records, documents
and analysis scripts only). Its verdict lines give SIGNOFF PASS at every
level, and its failed own checks are exactly the rows of `signoff/pending`.

The final revision returns a probe hit's buffered line on the forwarding bus
instead of draining the block. It is the base RTL, bench and model with the
patches of `eco/final/`, laid out anew in the base revision's outlines.

## Targets and results

Every figure comes from the runs of release 1.0.1: the whole runs and own
checks of `make signoff` in run 026 and the release runs of run 027, on the
same layouts. Each recorded figure equals that of run 021 (release 1.0).

| Target (specification) | Limit | Base revision | Final revision |
|---|---|---|---|
| core clock 888 ps at SS, 5% OCV, 3% setup uncertainty | setup slack >= 0 | bank +33.2 ps, codec +24.3 ps, top +12.3 ps | bank +34.7 ps, codec +24.3 ps, top +18.3 ps |
| hold at SS and FF, both modes | hold slack >= 0 | bank +11.9 ps, codec +5.6 ps, top +10.0 ps (FF) | bank +11.3 ps, codec +5.6 ps, top +8.9 ps (FF) |
| flat timing over the hierarchy (own check) | slack >= 0 | setup +12.4 ps at SS, hold +6.2 ps at FF | setup +6.9 ps at SS, hold +6.2 ps at FF |
| forwarding response out | 355 ps output budget | tied low | met in the top's whole run, whose worst output slack at SS is +56.7 ps (`m_axi_wvalid`) |
| block cycles at 2:1, 16 lanes | 4.0 | 4.000 | 4.000 |
| block cycles, raw | 8.0 | 8.000 | 8.000 |
| block cycles at 2:1 beyond 1 MB, dirty rows | 4 x 65/64 | 4.062 | 4.062 |
| write to byte-valid SRAM | at most 7 cycles | 5 cycles, RTL assertions in every run | 5 cycles |
| die area, every level | 7,092 / 16,643 / 83,286 um2 | met (goals) | met (goals), outlines and pins frozen against the base |
| starting utilization, bank / codec (own check) | base 50% / 50%, final 54% / 51% | 50.07% / 49.80% | 51.24% / 49.80%, **missed**, in `signoff/pending` |
| channels between partitions (own check) | at most 12 um | 11.862 um and 12.000 um | the same |
| SLVT share (own check) | at most 35% of cells | 4.21% flat | 3.86% flat |
| free third of partition M6 (own check) | a third of the tracks free | bank 320 of 937, codec 689 of 2,017 | the same |
| static IR drop, VDD / VSS | top 2%, partitions 1% | bank 0.59% / 0.58%, codec 0.45% / 0.37%, top 1.32% / 1.59% | bank 0.59% / 0.58%, codec as base, top 1.32% / 1.59% |
| power on the workload at TT | reported | top 397.9 mW with the partitions, of which each bank 86.7 mW (its nine SRAMs 82.7 mW) and the codec 13.7 mW (run 025) | top 401.5 mW |
| global route of the top | no overflow | 0 | 0 with the final netlist (R9) |
| coverage, lines / branches | 90% / 90% | bank 100 / 100, codec 98.7 / 98.5, top 99.6 / 98.9 | bank 100 / 100, codec as base, top 99.6 / 99.1 |
| mutants caught, all / control | 85% / 70% | bank 27/30, 17/20; codec 28/30, 18/20; top 27/30, 19/20 | bank 28/30, 19/20; codec as base; top 27/30, 19/20 |
| DRC, LVS | no error beyond a stock block's | PASS at every level | PASS at every level |
| skew over the top's registers at SS (own check) | at most 60 ps | 75.9 ps, **missed**, in `signoff/pending` | 105.7 ps, **missed**, in `signoff/pending` |
| whole sign-off run | SIGNOFF PASS | PASS at every level, with `--release` | PASS at every level, with `--release` |
| own checks of `make signoff` | every one passes | fail only on the rows of `signoff/pending` | fail only on the rows of `signoff/pending` |

## Status

Closed in release 1.0.1:

- the sign-off record: `signoff/pending` lists every own check that misses its target, under a key of run and check (`cwa_bank-final.utilization`), and `make signoff` fails when a failed own check has no row or a row names a check that passed (`checks/pending_agrees.py`, seen to fail on a missing row, a stale row and a step without a result); the specification states the final revision's measured starting utilization beside its targets (Floorplan, Final RTL drop)
- the top's register skew is an own check (`checks/clock_skew.py`) that fails above 60 ps at SS; it fails on both tops and on a report cut short, and passes on the bank's 26.0 ps
- the final bench (run 022): the memory check at a hit is skipped only for the forwarding model's finding FM4, and was seen to fail on two faults that the old exemption let through; the random traffic probes lines behind writes in flight, and fails on a probe that overtakes an older write; the directed cases are timed by the ports and still exercise their cases with a pipeline one edge longer; their conditions are confirmed from the ports, so they hold in the sign-off command's Verilator runs too
- the PROBES counter: run `probe_count` takes it past both carries of its upper half and catches top mutant #25 on both revisions (run 023); CI and `make signoff` run it
- the bank's compare point `u_entries.in_stop_q`, which the command's rtl check leaves to 20,000 random cycles: its next-state logic is equal to the RTL for every register value, and the solver's conflict limit leaves it open (run 024)
- the power breakdown of every level on the workload at TT, with the bank's SRAM accesses, clock gate enables and ungated registers and the top's hold buffers in both revisions (run 025), the baseline of later power and area work
- `make signoff` runs the partitions of both revisions side by side and then the two tops, within the machine's cores and memory, and ran once from a fresh clone in 1 h 48 min (run 026)
- CI: a dry run of commit a3a6e39 (the release commit with the record of run 026) on a clean clone with an empty HOME passed 18 of 18 checks

Open:

- the four rows of `signoff/pending`: the final revision's starting utilization in the bank and the codec, which no logic is added to reach, and the top's register skew at SS in both revisions, for which the next work is the clock structure (clock gates on the final return path's registers)
- the Clock tree section's last target, the partitions' registers within 60 ps of the top's mean, has no own check
- top mutant #25 still counts as a survivor in the command's mutant check, which runs only the design's bench list; the other survivors are argued in runs/015_mutant_tests.rst and runs/021_release.rst
- the final bench: a retire that also takes the entry a later write opens is caught only by the simulator's check of the retire edge through the taps, and passes every run without them, so the command's Verilator runs would not catch it (runs/022_final_bench.rst); a forwarded newer copy from that retire is caught only by `fwd_newer_copy`
- WRITES, BLOCKS and FILLS are not taken past 65,535 by any run
- the project's own equivalence run proves the placed bank netlist with its registers free, so it neither names a register nor covers repairs after placement (run 024)
- the long 2:1 stream on dirty rows measures 4.0622 against a bound of 4.0625
- the top's drop counts each partition's current at the partition's centre line; a partition's real current, spread over its pins, is not analysed

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench, the scan shift bench and chain tracer (`tb/scan/`), the four-state bench (`tb/four_state/`) and the entry table's property check (`tb/formal/`) |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `eco/` | the final revision's patches to `rtl/`, `tb/` and `model/`, and its forwarding model (`eco/final/`) |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, final stage, GDS merge, pictures and layout checks |
| `checks/` | the project's own layout checks (utilization, SLVT share, channels, M6 band, routing layers, the top's register skew, the unchanged final codec), the comparison of failed own checks with `signoff/pending`, and the power breakdown's readers |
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
| `make signoff` | every level of both revisions from a clean checkout to GDS, then the whole sign-off runs (figures into `runs/signoff.csv`) with the partitions of both revisions side by side and then the two tops, each run followed by its level's own checks (layout checks, clock reports and the top's skew, scan shift, at the top the flat checks, the four-state simulation and the probe count, and for the final codec its identity with the base codec); ends with one verdict line a revision and level (`build/signoff/verdicts.txt`) that names the failed own checks, compares them with `signoff/pending`, and fails if any run or check failed |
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
