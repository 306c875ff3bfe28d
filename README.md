# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Placed layout](doc/layout_placed.png)

The picture is the placed database of run `place_w8` (see `runs/`), commit given there.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the flow through global placement
exist; scan stitching, clock trees, routing and GDS do not yet. Every open item is listed below and, for the
checks that the sign-off command makes, in `signoff/pending`.

## Targets and measured results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`) | bench `test=workload`, see table below |
| Line rate at port rate, unaligned 16 KB messages, 500 ns latency | no put bubble beyond the ready pattern | 0 bubbles in 24,576 beats | bench `test=workload` |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs |
| Size | about 50,000 cells, WINDOW 8 to 24 | 80,947 cells at synthesis with WINDOW 8 (the smallest accepted); planned size corrected | `runs/first_synthesis.rst` |
| Starting utilization | 52% | see `runs/` | placement run |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | open: placement only | `runs/` |
| Hold at SS, TT and FF | WNS >= 0 | not yet measured after the tree | - |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | not yet built | - |
| Hold buffers | under 10% of standard-cell area | not yet built | - |
| SLVT share | at most 32% of cells | not yet measured on a routed design | - |
| Static IR drop | within 2% per rail | not yet measured | - |
| Mutants caught | 85% over all modules, 70% in control logic | 25 of 30 (83%), control passes | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.2% lines, 97.5% branches | sign-off `coverage` |

## Building and testing

The tools are those installed on the machine: Verilator, Yosys (with read_slang), Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform in `$PDK_ROOT`, rumur for the models, and the `signoff`
command, which is the project's sign-off and is required.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/tailwind_rve.toml --only lock,design,bench`, the mutants, the four-state reset
simulation, synthesis, floorplan and global placement, `signoff run --early` on the placed database and the
floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow` |
| `make check-floorplan` | the placed design against the floorplan plan |
| `make checks-selftest` | each of the project's own measurement scripts on its own bad input |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification of the design, with the floorplan, clocking and the derived budgets.
- `doc/interface.rst`: ports, formats, registers and the outcome of every conflict and reset.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/integration.rst`: what chip integration must provide.
- `runs/`: the table of runs and a record of each run that decided something.

This is one flat level, so there is no hierarchy for flat timing to cross.
