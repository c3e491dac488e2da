# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Placement density of isoe with the macros and the M7 bands, run 07](runs/place.png)

The block is **not signed off**. The RTL is frozen at commit 29f1817 (see the specification,
section RTL freeze) and its top-level testbench passes. The flow has taken the design through
the clock tree and global route with every register path meeting setup at SS and hold at both
corners (run 07). Detailed routing of that run had not finished when this record was written
(runs/08-first-detailed-route.rst), so extraction, GDS, the full `signoff` run, power and IR
drop, the stage margins and the RC fit have not been run on the block yet.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV | placement WNS +41.7 ps; after global route every register path meets, and the only misses (-179.8 ps) are `scan_en` into the `pclk` registers, a flow-SDC bound corrected since; not yet extracted | runs/07-clock-tree-and-global-route.rst |
| Hold | at FF | +9.1 ps at FF and +18.6 ps at SS after global route | runs/07-clock-tree-and-global-route.rst |
| Transmit header rate | 8.0 cycles or less (16 at one builder) | 9.51 cycles | bench workload, runs/03-first-bench.rst |
| Receive header rate | 8.0 cycles or less | 8.00 cycles | bench workload, runs/03-first-bench.rst |
| Size | about 50,000 cells, 16 macros | 123,120 cells at synthesis, 16 macros; 146,538 instances after global route, taps, clock tree and hold buffers included | runs/01-first-synthesis.rst, runs/07-clock-tree-and-global-route.rst |
| Outline | 1.6:1 at 52% | core 164.592 x 263.520 um, 1.601, 52.07%, fixed at RTL freeze | runs/07-clock-tree-and-global-route.rst |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 832, east 307, south 122 | runs/07-clock-tree-and-global-route.rst |
| M7 reservation | a third of the tracks | 864 of 2,572 tracks (33.6%) | runs/07-clock-tree-and-global-route.rst |
| SLVT share | 35% or less | 14.1% of cells after global route | runs/07-clock-tree-and-global-route.rst |
| Static IR drop | 2.5% per rail | not yet run | |
| Scan | 16 chains in clk and one in pclk, balanced | 16 x 1,844 or 1,845 flops and 89, restitched by clock leaf after the tree; all 17 shift in simulation on the placed netlist | runs/07-clock-tree-and-global-route.rst |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | runs/08-first-detailed-route.rst |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | runs/04-mutants.rst |
| Setup margins and RC fit | by stage, within 10% on 90% of nets | not yet run on the block | |

Open items stand in `signoff/pending` with their figures, and the run records in `runs/` give the
causes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `isoe.sv` is the top |
| `macros/` | simulation models of the regfile and SRAM macros |
| `tb/` | top-level testbench and the transaction-level reference model |
| `tests/unit/` | unit testbenches; `tests/reset/`, `tests/scan/` the reset and scan checks |
| `model/` | Murphi models of the DAU pipeline and the iSCSI exchange |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | technology set-up, ORFS synthesis and the project's Tcl stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout for the GDS and, outside CI, Rumur for
`make model`.

## Building

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/isoe.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, the constraint and floorplan checks (each also on a damaged copy, where it
must fail) and `signoff run --early` on the placed database. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make cts`, `make groute`, `make droute` | clock tree with the scan restitch, global route, detailed route with fill |
| `make final` | extraction, final timing, netlist, DEF and GDS, and a picture of the routed block |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/isoe.toml` in both modes and the project's own checks on the final database (scan shift through every chain, the four-state reset simulation, floorplan, pin, M7 and SLVT targets, stage margins, hand-off views) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC |
| `make rc-fit`, `make margins` | the per-layer RC fit against extraction, and the setup margin of each stage |
| `make unit` | every unit testbench |
| `make model` | both Murphi models, about six minutes |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
