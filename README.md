# Sinter-CWA

Sinter-CWA is the compressed-line write assembler of a mobile SoC's system
cache. It gathers 64-byte cache-line writes into 256-byte blocks in four bank
partitions, compresses each full block (zero, constant, 8-bit or 16-bit deltas
from its first word, or raw) in a codec partition, and writes the sectors and
a 4-bit code per block to memory over an AXI4 port. Partial blocks are filled
from memory first. It is built in ASAP7 at a 1.125 GHz core clock (888 ps),
with AHB-Lite registers on a 400 MHz fabric clock, as one hierarchical block:
`cwa_top` with four `cwa_bank` and one `cwa_codec`.

![cwa_bank placed](doc/images/cwa_bank_placed.png)

The design is not signed off. This revision is the trial netlist: the full
RTL at full size, its testbench and models, constraints, and the bank
partition taken through global placement on its designed floorplan.

## Targets and results

FIGURES

## Status

STATUS

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement and checks |
| `tools/` | the synthesis script, the tools' command lines and their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of each level for the sign-off command |
| `doc/` | specification, interface, design-review table, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Required tools

The sign-off command `signoff` (1.6d) judges the design; nothing in this
repository repeats its checks. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`. OpenROAD, Verilator, Python 3,
GNU make and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) are
needed too, and rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design and bench at every level, mutants at the top, the bank through global placement with its checks, equivalence of the placed bank with its RTL, early sign-off of every level, and the floorplan check with its self-test |
| `make bank-place` | the bank from RTL through detailed placement |
| `make model` | the two Murphi protocol models (outside CI) |
