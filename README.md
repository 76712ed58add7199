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

The base revision is signed off. One clean `make signoff` on a fresh clone
of commit 00e2f5c (run 020, `runs/020_clean_signoff.rst`, figures in
`runs/signoff.csv`) ended SIGNOFF PASS on the bank and the codec, every own
check passed, and the top failed only its gate-level simulation (20 of 24
items). That miss came from the testbench's bus master, which drove an
address in the same time step as an edge in a way that the netlist's
simulation did not settle on. With the bench mended (commit 4266b31), the
top's whole run on the same layouts ends SIGNOFF PASS (28 passed). The final
revision, which returns a probe hit's line on the forwarding bus, is
specified, modelled, patched onto the base sources (`eco/final/`) and laid
out at every level (run 019), but has no whole sign-off run yet, and release
1.0 is not made.

## Targets and results

Base revision figures come from run 020, the final revision's from run 019
(flow figures and the sign-off command's partial runs). Commits after
00e2f5c leave the base revision's RTL and layouts as they were (the
port-buffer change of commit 761df08 leaves every base database byte for
byte the same) and change the bench only in commit 4266b31. The CI dry run
of commit 4266b31 passed (17 passed, 0 failed); later commits change only
records and documents.

| Target (specification) | Limit | Base revision (run 020) | Final revision (run 019) |
|---|---|---|---|
| core clock 888 ps, SS, 5% OCV, 3% setup uncertainty | setup slack >= 0 | bank +33.2 ps, codec +24.3 ps, top +12.3 ps | bank +34.7 ps, top +18.3 ps (sign-off, partial); codec as base |
| hold at SS and FF, both modes | hold slack >= 0 | bank +11.9 ps, codec +5.6 ps, top +10.0 ps | bank +11.3 ps, top +8.9 ps (sign-off, partial) |
| flat timing over the hierarchy | slack >= 0 | setup +12.4 ps at SS, hold +6.2 ps at FF | setup +12.3 ps at SS, hold +6.2 ps at FF |
| forwarding response out | 355 ps | tied low | setup +48.8 ps at SS (flow's timing) |
| block cycles at 2:1, 16 lanes | 4.0 | 4.000 | 4.000 (final bench) |
| block cycles, raw | 8.0 | 8.000 | 8.000 (final bench) |
| block cycles at 2:1 beyond 1 MB, dirty rows | 4 x 65/64 | 4.062 | 4.062 (final bench) |
| write to byte-valid SRAM | at most 7 cycles | 5, RTL assertions in every run | 5 (final bench) |
| die area, every level | 7,092 / 16,643 / 83,286 um2 | met (goals) | same outlines (frozen check, bank and top) |
| starting utilization, bank / codec | base 50% / 50%, final 54% / 51% | 50.07% / 49.80% | 51.24% / 49.80%, both missed (run 019) |
| channels between partitions | at most 12 um | 11.862 um and 12.000 um | the same |
| SLVT share | at most 35% of cells | 4.21% flat | 3.97% flat |
| free third of partition M6 | a third of the tracks free | bank 320 of 937, codec 689 of 2,017 | bank 320 of 937 |
| static IR drop | top 2%, partitions 1% | bank 0.59%, codec 0.45%, top 1.32% / 1.59% | not run |
| global route of the top | no overflow | 0 | 0 with the final netlist (R9 closed) |
| coverage, lines / branches | 90% / 90% | bank 100 / 100, codec 98.7 / 98.5, top 99.6 / 98.9 | not run |
| mutants caught, all / control | 85% / 70% | bank 26/30, 16/20; codec 28/30, 18/20; top 27/30, 19/20 | not run |
| DRC | none beyond a stock block's | 0 judged markers at every level | not run |
| top clock skew, specification | at most 60 ps at SS | 75.9 ps (own clock report), missed | 103.6 ps, missed |
| whole sign-off run | SIGNOFF PASS | bank PASS, codec PASS (00e2f5c); top PASS (4266b31, after FAIL on gatesim at 00e2f5c) | none yet |

## Status

Closed:

- the base revision's clean `make signoff` (run 020): every level routed to GDS, every level's whole run SIGNOFF PASS (the top's after the bench fix), every own check passing
- the fill of full blocks: the in-stop eviction no longer takes the block being written (runs/016_fill_diagnosis.rst), with a port-level check that no block written as four full lines is ever filled
- the metadata write-back that could reach memory ahead of a block's sectors (runs/018_metadata_order.rst)
- a core without configuration asks for one, so the shortest `rst_n` pulse in test mode no longer leaves it disabled; power-up in both orders, the shortest pulse of each reset and resets in test mode are in the bench (doc/simulation_checks.rst)
- the long 2:1 stream on dirty rows measures 4.062 against 4 x 65/64
- surviving mutants: new checks or equivalence arguments for the survivors of run 014 (runs/015_mutant_tests.rst), and checks for the two that the in-stop change exposed
- the top's clock tree studied and a floorplan trunk tried, then taken out because its regions drift apart between SS and FF (runs/017_top_clock_tree.rst)
- the final revision's specification, review findings F1 to F5, reference model, forwarding protocol model, RTL and bench patches, and first layouts at every level; R9 closed by the final netlist's global route (run 019)
- `make handoff` and the integration notes (doc/integration.rst)

Open:

- the bank's and the codec's whole runs predate the bus master's 10 ps change of commit 4266b31, which their partial bench runs pass
- the top's clock skew (75.9 ps base, 103.6 ps final) misses the specification's 60 ps target; its depth is bound by the codec's own 356 ps tree
- surviving mutants of run 020 that no check or argument covers yet: bank #19 and control #96 (queue tail and requeue in cwa_bank_stream.sv), and a PROBES counter bit above 2^16 at the top, which needs 786,552 cycles of probes
- the final revision: no whole sign-off run at any level; its bank and codec miss their starting utilization targets (51.24% and 49.80% against 54% and 51%) because the drop adds less logic there than planned; cases fwd_empty_strobe and fwd_newer_copy of F1 and F2 are not in its bench yet; `make signoff` builds only the base revision
- release 1.0 is not made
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
| `checks/` | the project's own layout checks (utilization, SLVT share, channels, M6 band, routing layers) |
| `mk/` | make includes of each stage group, CI and `make signoff` |
| `tools/` | the synthesis script, the tools' command lines and their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level (partitions first, figures into `runs/signoff.csv`), then the own checks, the flat timing, the four-state simulation and the scan shift of every level; fails at the end if any of them failed |
| `make bank-gds`, `make codec-gds`, `make top-gds` | one level from RTL to its filled, routed layout and GDS (the top builds the partitions and their views first) |
| `make own-checks` | the own layout checks and flat timing on the final layouts |
| `make handoff` | the hand-off views of every level of both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode, in `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of each file's view, corner, mode, maker, commit and SHA-256 (`doc/integration.rst`); `handoff-base` and `handoff-final` make one revision |
| `make top-congestion` | global routes of the placed top, with and without the final revision's spine demand |
| `make model` | the three Murphi protocol models, the final revision's forwarding model first (outside CI) |
| `make final-sources` | the final revision's sources in `build/final/`: a copy of `rtl/`, `tb/` and `model/` with the patches of `eco/final/` applied |
| `make final-bench` | the final revision's twelve bench runs on its patched sources |
| `make final-layouts`, `make final-own-checks` | every level of the final revision laid out in `build/final/` with the base flow and outlines, and its own checks against the final targets |

Each level's synthesis and layout run at a pinned thread count (bank 4,
codec 8, top 8), since their results repeat exactly only at the same count.
