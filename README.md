# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Placement density of isoe with the macros and the M7 bands, run 05](runs/place.png)

The block is **not signed off**. The RTL is complete and its top-level testbench passes; the flow
reaches global placement. Routing, extraction and the full `signoff` run come next.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.943 ns at SS, 0.63 V, 100 C | placed WNS -9.8 ps, TNS -18.9 ps (two handshake outputs); not yet routed or extracted | runs/05-second-placement.rst |
| Transmit header rate | 8.0 cycles or less (16 at one builder) | 9.51 cycles | bench workload, runs/03-first-bench.rst |
| Receive header rate | 8.0 cycles or less | 8.00 cycles | bench workload, runs/03-first-bench.rst |
| Size | about 50,000 cells, 16 macros | 123,120 cells, 16 macros | runs/01-first-synthesis.rst |
| Outline | 1.6:1 at 52% | 165.0 x 263.5 um core, 1.597, 52.25% | runs/05-second-placement.rst |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 832, east 307, south 122 | runs/05-second-placement.rst |
| M7 reservation | a third of the tracks | 864 of 2,579 tracks (33.5%) | runs/05-second-placement.rst |
| SLVT share | 35% or less | 15.4% of cells at placement | runs/05-second-placement.rst |
| Static IR drop | 2.5% per rail | not yet run | |
| Scan | 16 chains in clk and one in pclk, balanced | 16 x 1,844 or 1,845 flops and 89; all 17 shift in simulation | runs/05-second-placement.rst |
| Setup margins and RC fit | by stage, within 10% on 90% of nets | not yet run | |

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
`read_slang`, Verilator, Icarus Verilog and, outside CI, Rumur for `make model`.

## Building

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/isoe.toml --only lock,design,bench,mutants`, the flow
through global placement, the constraint and floorplan checks (each also on a damaged copy, where it
must fail) and `signoff run --early` on the placed database. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make unit` | every unit testbench |
| `make model` | both Murphi models, about six minutes |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
