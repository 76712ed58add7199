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

This revision closes the first full pass of the base revision. Every level
is routed to GDS, and the last whole run of the sign-off command at each
level ends SIGNOFF PASS, on the layouts that commit ff1248b builds
(runs/014_closure.rst, figures in runs/signoff.csv). The project's own
checks pass on the same layouts. The RTL is frozen from here on, but for one
change to the configuration crossing (see Open). What stays
open is listed below.

## Targets and results

Sign-off figures come from the whole runs of run 014
(`runs/014_closure.rst`, which names the commit of each run, with the
figures in `runs/signoff.csv`). Own-check and flow figures name their run.
The CI dry run of commit 1e442c2 passed (16 passed, 0 failed); later commits
change only the run records, the pictures and the documents.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core clock 888 ps, SS, 5% OCV, 3% setup uncertainty | setup slack >= 0 | bank +29.8 ps, codec +24.3 ps, top +16.1 ps | sign-off, run 014 |
| hold at SS and FF, both modes | hold slack >= 0 | bank +9.6 ps, codec +5.6 ps, top +6.7 ps | sign-off, run 014 |
| flat timing over the hierarchy, SS and FF | slack >= 0 | setup +12.4 ps at SS, hold +21.3 ps at SS and +6.2 ps at FF, in both modes | own check, run 014 |
| block cycles at 2:1, 16 lanes | 4.0 | 4.000 | bench, run 014 |
| block cycles, raw | 8.0 | 8.000 | bench, run 014 |
| block cycles at 2:1 beyond 1 MB | 4 x 65/64 over dirty rows | 4.062 | sign-off bench check, commit 91f19c1 |
| write to byte-valid SRAM | at most 7 cycles | 5, RTL assertions in every run | specification, Write bound |
| planned cells | about 110,000 | 109,926 flat at synthesis | run 001 |
| starting utilization, bank and codec | 50% | 49.90% and 49.80% | own check, run 014 |
| channels between partitions | at most 12 um | 11.862 um and 12.000 um | own check, run 014 |
| SLVT share | at most 35% of cells | 4.35% flat (bank 4.10%, codec 5.99%, top 3.22%) | own check, run 014 |
| free third of partition M6 | a third of the tracks free | bank 320 of 937 tracks, codec 689 of 2,017 | own check, run 014 |
| routing layers | partitions M1 to M6, top M1 to M7 | met at every level | own check, run 014 |
| static IR drop | top 2%, partitions 1% | bank 0.59%, codec 0.46%, top 1.32% and 1.58% with the partitions' power | sign-off, run 014 |
| global route of the top | no overflow | 0; with the final revision's spine demand modelled, 1 track on one M4 gcell edge | run 014 |
| coverage, lines / branches | 90% / 90% | bank 100% / 100%, codec 98.7% / 98.5%, top 99.6% / 98.9% | sign-off, run 014 |
| mutants caught, all / control | 85% / 70% | bank 26 of 30 / 17 of 20; codec 27 of 30 / 18 of 20; top 26 of 30 / 19 of 20 | sign-off, run 014 |
| DRC | none beyond a stock block's | 0 judged markers at every level | sign-off, run 014 |
| whole sign-off run | SIGNOFF PASS | bank PASS, codec PASS, top PASS | run 014 |

## Status

Closed in this revision:

- every level routed to GDS with its abstract and timing views, and a whole sign-off run of each level that ends SIGNOFF PASS (run 014)
- the misses of run 012, each with the change that its report called for (runs/014_closure.rst): the bank's drop (M2 rails), the top's setup (port budgets read after parasitics, the W buffer's and the fill path's enables off the codec's valids, setup repair to 20 ps), the top's drop (an M7 grid on each partition's centre line, a denser M8 and M9 mesh), the V1.S.3 markers (M2 rails) and the reset synchronizers' bypass
- the second review's five cases (doc/design_review.rst, Second review), each with its check in a bench run
- the 7-cycle write bound, asserted in the RTL of the bank and the top in every bench run
- the project's own checks (doc/own_checks.rst, doc/simulation_checks.rst): utilization, SLVT share, channels, the free M6 band, routing layers, clock latency and skew, flat timing, the scan shift through every chain and the four-state simulation, each seen to fail once; `make signoff` runs them after the three sign-off runs
- coverage at every level above 98%, and mutants at their bars at every level
- R5 (shift hold at FF), R10 (starting utilization) and R11 (bank drop) have their runs; R9's run is on record with one track of overflow in the modelled final demand

Open:

- commit f406186 changes the top's RTL: the core keeps a flag of its own until it holds a configuration, so that an `rst_n` pulse that the fabric side misses in `test_mode` still gets a configuration sent (specification.rst, AXI4 master and registers). The top's netlists, layout and whole sign-off run (run 014) are of the RTL before it and must be made again
- of the mutants that survive the whole runs' draws (runs/014_closure.rst, Surviving mutants), run 015 catches two with new bench checks and argues the others to be equivalent at the top's ports, and the `test_mode` part of the core_reset run catches the reset bypass's test term; a bit of the PROBES counter above 2^16 stays, since it needs 786,552 cycles of probes and would take the bench check over its 40 s; a few white-box checks of the bench run only in the simulator, since the sign-off bench may not reach inside the design
- the final revision (forwarding bus) has its specification, review findings F1 to F5, reference model, forwarding protocol model, RTL and bench patches (`eco/final/`), but no whole sign-off run yet
- the top's drop counts each partition's current where sign-off draws it, at the partition's centre line; the grid is built for that model, and a partition's real current, spread over its pins, is not analysed
- the top's clock tree is 505 to 564 ps deep at SS; the input ports' paths into the 512-bit slots have the least setup slack (+16.1 ps in the whole run)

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

Each level's synthesis and layout run at a pinned thread count (bank 4,
codec 8, top 8), since their results repeat exactly only at the same count.
