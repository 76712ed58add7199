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

Release 1.0 is commit 73dad7d. Both revisions are signed off at every
level: the sign-off command's release runs (`--release`) of `cwa_bank`,
`cwa_codec` and `cwa_top` in the base revision and of `cwa_bank-final`,
`cwa_codec-final` and `cwa_top-final` in the final revision, made one after
another on a clone of that commit, all end SIGNOFF PASS (run 021,
`runs/021_release.rst`). The final revision returns a probe hit's buffered
line on the forwarding bus instead of draining the block. It is the base
RTL, bench and model with the patches of `eco/final/`, laid out anew in the
base revision's outlines. Two of the project's own targets are missed and
stay open below: the top's clock skew, and the final revision's starting
utilization, which is lower than planned.

## Targets and results

Every figure comes from run 021 at commit 73dad7d: the sign-off command's
release runs, and the own checks (marked) made in the same clone on the same
layouts. The figures of both revisions' layouts equal those of runs 019 and
020, whose layouts run 021 signs off unchanged, except for the final flat
timing that run 019 took from an earlier top.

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
| starting utilization, bank / codec (own check) | base 50% / 50%, final 54% / 51% | 50.07% / 49.80% | 51.24% / 49.80%, **missed** |
| channels between partitions (own check) | at most 12 um | 11.862 um and 12.000 um | the same |
| SLVT share (own check) | at most 35% of cells | 4.21% flat | 3.86% flat |
| free third of partition M6 (own check) | a third of the tracks free | bank 320 of 937, codec 689 of 2,017 | the same |
| static IR drop, VDD / VSS | top 2%, partitions 1% | bank 0.59% / 0.58%, codec 0.45% / 0.37%, top 1.32% / 1.59% | bank 0.59% / 0.58%, codec as base, top 1.32% / 1.59% |
| power on the workload at TT | reported | top 397.9 mW with the partitions | top 401.5 mW |
| global route of the top | no overflow | 0 | 0 with the final netlist (R9) |
| coverage, lines / branches | 90% / 90% | bank 100 / 100, codec 98.7 / 98.5, top 99.6 / 98.9 | bank 100 / 100, codec as base, top 99.6 / 99.1 |
| mutants caught, all / control | 85% / 70% | bank 27/30, 17/20; codec 28/30, 18/20; top 27/30, 19/20 | bank 28/30, 19/20; codec as base; top 27/30, 19/20 |
| DRC, LVS | no error beyond a stock block's | PASS at every level | PASS at every level |
| top clock skew at SS (own check) | at most 60 ps | 75.9 ps, **missed** | 103.6 ps, **missed** |
| whole sign-off run | SIGNOFF PASS | PASS at every level, with `--release` | PASS at every level, with `--release` |

## Status

Closed:

- both revisions signed off at every level: the release runs of run 021 end SIGNOFF PASS on `cwa_bank`, `cwa_codec` and `cwa_top` and on their final counterparts, at commit 73dad7d
- the final revision: forwarding specified in doc/specification.rst (Final RTL drop) and doc/interface.rst (Forwarding response, final revision); review findings F1 to F5 each with its bench cases and status (doc/design_review.rst, Final revision); the reference model's patch; the forwarding model (`eco/final/forwarding.m`) with its findings FM1 to FM4, each a bench case; RTL, bench and model as patches in `eco/final/`; layouts at every level in the base outlines, with ports, pins, pin order and outline frozen against the base (runs 019 and 021); R9 closed by the final netlist's global route
- `make signoff` builds and judges both revisions and ends with one verdict line a revision and level; `make handoff` takes each level's parasitics from its own sign-off run in both revisions
- the final codec equals the base codec byte for byte (`make final-codec-unchanged`), which stands in for a frozen table that would compare the layout with itself
- surviving mutants: base bank #19 and #96 caught by the fill run's requeue part, final bank #8 by `fwd_hold_every_entry`; the others are argued in runs/015_mutant_tests.rst and runs/021_release.rst
- CI: the dry runs of commits 73dad7d and bbf2364 on clean clones with an empty HOME passed 17 of 17 checks; later commits change only records and documents
- from earlier runs: the base revision's clean `make signoff` (run 020), the fill of full blocks (run 016), the metadata write-back order (run 018), the configuration resend after a short reset, power-up in both orders and resets in test mode, the long 2:1 stream on dirty rows, and the top's clock tree study (run 017)

Open:

- the top's clock skew at SS, 75.9 ps in the base revision and 103.6 ps in the final one, misses the specification's 60 ps target (Clock tree); the final tree is about 170 ps deeper, with 1,728 new ungated registers in the return path; sign-off's port skew check passes
- the final revision's starting utilization, 51.24% in the bank and 49.80% in the codec against 54% and 51%: the drop adds 2.3% of cells to the bank (F4 reuses its `ev_` flops) and none to the codec; no cells were added to reach the targets
- `make signoff` in its form for both revisions has not been run from start to end; run 021 ran each of its parts
- surviving mutant at the top without a test: a bit of the PROBES counter above 2^16, which needs 786,552 cycles of probes
- bench weaknesses: the scoreboard stops checking a block's memory and answer once a write made after a probe reaches memory, which is wider than the one exemption that `fwd_newer_copy` needs; in random traffic only the directed case would catch a newer copy being forwarded; the directed cases rest on fixed pipeline timing and fail, not pass, when it moves; the internal taps that confirm their conditions are bound in the simulator only, not in the sign-off command's Verilator runs
- the long 2:1 stream on dirty rows measures 4.0622 against a bound of 4.0625, which leaves almost no headroom
- the top's drop counts each partition's current where sign-off draws it, at the partition's centre line; a partition's real current, spread over its pins, is not analysed

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench, the scan shift bench and chain tracer (`tb/scan/`), the four-state bench (`tb/four_state/`) and the entry table's property check (`tb/formal/`) |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `eco/` | the final revision's patches to `rtl/`, `tb/` and `model/`, and its forwarding model (`eco/final/`) |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, final stage, GDS merge, pictures and layout checks |
| `checks/` | the project's own layout checks (utilization, SLVT share, channels, M6 band, routing layers, the unchanged final codec) |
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
| `make ci` | the test command (`mk/ci.sh`, which ends on a line `ci: N passed, N failed`): sign-off lock, design and bench at every level with mutants at the top; the bank and the codec through detailed placement with their constraint and floorplan checks, their equivalence with the RTL and their early sign-off; the floorplan check shown to reject a flipped register file; both partitions routed to their abstracts, with their own checks and scan shift simulations; the four-state simulation; the final revision's twelve bench runs on its patched sources; the top's placement with its check and early sign-off |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then for each revision and level (partitions first) the whole sign-off run (figures into `runs/signoff.csv`) and the own checks, with the scan shift, at the top the flat timing and the four-state simulation, and for the final codec its identity with the base codec; ends with one verdict line a revision and level (`build/signoff/verdicts.txt`) and fails if any run or check failed |
| `make bank-gds`, `make codec-gds`, `make top-gds` | one level from RTL to its filled, routed layout and GDS (the top builds the partitions and their views first) |
| `make own-checks` | the own layout checks and flat timing on the final layouts |
| `make handoff` | the hand-off views of every level of both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode, in `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of each file's view, corner, mode, maker, commit and SHA-256 (`doc/integration.rst`); `handoff-base` and `handoff-final` make one revision |
| `make top-congestion` | global routes of the placed top, with and without the final revision's spine demand |
| `make model` | the three Murphi protocol models, the final revision's forwarding model first (outside CI) |
| `make final-sources` | the final revision's sources in `build/final/`: a copy of `rtl/`, `tb/` and `model/` with the patches of `eco/final/` applied |
| `make final-bench` | the final revision's twelve bench runs on its patched sources |
| `make final-codec-unchanged` | the final codec's synthesised netlist, DEF, netlist and parasitics compared with the base codec's |
| `make final-layouts`, `make final-own-checks` | every level of the final revision laid out in `build/final/` with the base flow and outlines, and its own checks against the final targets |

Each level's synthesis and layout run at a pinned thread count (bank 4,
codec 8, top 8), since their results repeat exactly only at the same count.
