# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Routed isoe, run 09: cells, macros and signal routing on M1 to M7](runs/final.png)

The block is **not signed off**. The RTL is frozen at commit 259a1ea, after the second design review (see
the specification, section RTL freeze). Run 09 took the first-freeze RTL from an empty build folder to
GDS and through `make signoff`: `SIGNOFF FAIL`, with 22 checks passed (setup and hold in both modes
at every corner, DRC, LVS, routing, gate simulation, equivalence among them) and five failed:
`rtl`, `ir`, `clocks`, `electrical` and `record` (runs/09-first-signoff.rst). Each miss stands in
`signoff/pending` with its figure. The frozen RTL has been synthesized and placed, but not yet
routed.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV | run 09 (first-freeze RTL): sign-off setup slack +8.0 ps, every setup and hold item in both modes passed; frozen RTL: placement WNS -33.5 ps, on the port gate of the core reset | runs/09-first-signoff.rst, runs/10-frozen-rtl.rst |
| Hold | at FF | run 09: sign-off hold slack +0.3 ps | runs/09-first-signoff.rst |
| Transmit header rate | 8.0 cycles or less (16 at one builder) | 9.7 cycles (frozen RTL) | runs/10-frozen-rtl.rst |
| Receive header rate | 8.0 cycles or less | 8.0 cycles (frozen RTL) | runs/10-frozen-rtl.rst |
| One beat a cycle at long SG lists | one beat a cycle each way | 1.000 receive and 1.000 transmit beats a cycle (frozen RTL, bench run `read_sg`) | runs/10-frozen-rtl.rst |
| Size | about 50,000 cells, 16 macros | frozen RTL: 135,723 cells at synthesis, 16 macros; run 09: 122,110 at synthesis | runs/10-frozen-rtl.rst, runs/09-first-signoff.rst |
| Outline | 1.6:1 at 52% | core 171.072 x 274.320 um, aspect 1.604, 51.87%, fixed at RTL freeze | runs/10-frozen-rtl.rst |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 833, east 307, south 122 | runs/10-frozen-rtl.rst |
| M7 reservation | a third of the tracks | 896 of 2,673 tracks (33.5%) | runs/10-frozen-rtl.rst |
| SLVT share | 35% or less | 14.2% of cells at placement of the frozen RTL | runs/10-frozen-rtl.rst |
| Static IR drop | 2.5% per rail | run 09: 8.78% on VDD, 8.42% on VSS (miss) | runs/09-first-signoff.rst |
| Power | from the sustained workload | run 09: 156.5 mW at TT, macros at the specification's figures (estimate) | runs/09-first-signoff.rst |
| Scan | 16 chains in clk and one in pclk, balanced | frozen RTL: 16 x 1,975 or 1,976 flops and 91; run 09: all 17 chains shift in simulation of the final netlist | runs/10-frozen-rtl.rst, runs/09-first-signoff.rst |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.3% of branches (frozen RTL) | runs/10-frozen-rtl.rst |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (frozen RTL, with the bench phases for three survivors) | runs/04-mutants.rst |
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
`make model` (Debian package `rumur`, which the machine image may lack).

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
| `make cts`, `make groute`, `make droute`, `make eco` | clock tree with the scan restitch, global route, detailed route with fill, and the post-route ECO on the routed database |
| `make final` | extraction, final timing, netlist, DEF and GDS, and a picture of the routed block |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/isoe.toml` in both modes and the project's own checks on the final database (scan shift through every chain, the four-state reset simulation, floorplan, pin, M7 and SLVT targets, stage margins, hand-off views); `RECORD=1` also renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC |
| `make rc-fit`, `make margins` | the per-layer RC fit against extraction, and the setup margin of each stage |
| `make unit` | every unit testbench |
| `make model` | both Murphi models, about six minutes |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
