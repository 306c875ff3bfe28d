# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of run `release_3` (run record release_3, commit d84ecba for the ECO, RTL 145416c),
drawn from its GDS with fill by `scripts/layout_picture.py` with the signal layers up to M4: the twelve FIFO register
files in a row under the AXI pins, the TX and RX staging pairs, the message table and chunk-state macro at the west,
and the keep-out in the north-east corner.

## Status

The design is **not signed off**. The last whole sign-off run is run `release_3` (run record release_3):
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 936616c into an empty build folder, with the ECO
run again in the same build from commit d84ecba after its first form (commit 064ecf7) ran out of memory in detailed
routing. It gave **SIGNOFF FAIL** with 25 checks passed; slack and clocks fail and electrical is open. The figures of
`runs/signoff.csv` are that run's.

What it closed against the previous run, `release_2`:

- Functional hold passes at SS, TT and FF (-68.5 ps at FF in `release_2`), and clock-pin slew passes (116.0 ps in
  `release_2`). Their pending rows are removed.
- The ECO now keeps the global routes of every net it does not change, clock nets included, and repairs on them;
  setup at SS went from -189.4 to -46.8 ps (225 endpoints), shift-mode hold from -68.5 ps at 421 endpoints to
  -2.1 ps at one, and slew misses from 162 pins to 2 pins 1.2 ps over. The tree step's hold repair now sweeps to
  convergence, and `flow/branch_move.tcl` moves core_clk tree buffers to their loads: core_clk port skew fell from
  144.3 to 65.1 ps at SS (met at FF), and core_clk insertion from 560.5 to 473.0 ps at SS (met at FF, 341.1 ps).

What is open, each row in `signoff/pending` with its figure, cause and attempts:

- Setup at SS, -46.8 ps at 225 endpoints: the read-align slot decode fans one register out over buffered nets of 75
  and 56 loads; the ECO repairs changed nets on placement estimates and then routes every net again in detail.
- Shift-mode hold at FF, -2.1 ps at `net_tx_ready` into `u_put_builder.out_valid`, whose clock arrives 44 ps after the
  register that the port budget refers to.
- Slew at two register inputs, 0.3212 and 0.3207 ns against 0.32 at SS.
- Clocks: core_clk port skew 65.1 / 56.8 ps at SS / TT against 53.3; core_clk skew 150.3 / 130.8 / 120.0 ps against
  80 and insertion 473.0 / 389.0 ps at SS / TT against 350; host_clk skew 82.9 ps at SS against 80.
- Hold buffers take 13.05% of the standard-cell area against 10% (26,573 buffers); 8.52% are needed by no corner's
  hold check on the final database. The tree step's converged repair took 11.56% on its own in minimum-size buffers.
  Freeing the HB delay cells for that repair took it to 8.26% in a trial on release_3's placement; the flow does so
  since commit 0dd7151, which no whole run has built yet.

The ECO's first form also kept the unchanged nets' wires; the detailed router then routed every net again on top of
them and ran out of memory (run record release_3). This is one flat level, so the sign-off run's timing is the flat
timing. Release 1.0 has not been made: the release run and `signoff run --release` wait for SIGNOFF PASS.

## RTL freeze

The RTL is frozen at commit 10f342d (`WINDOW = 8`): 83,067 cells after synthesis, 12,402 um2 of standard cells in
the scan netlist and 14,100 um2 of macros, which at the specification's starting utilization give a die of
336.96 x 168.48 um with a 56.16 um keep-out (51.3% utilization at the floorplan). The derivation is in
the plan, section RTL freeze. Later RTL changes need a reason from a report, a review or a failing test.

One RTL change was made after the freeze, at commit 145416c. A core reset forgets the transmit messages in progress,
and the peer's receive messages that they had started to feed then waited for good, each holding one of the peer's
256 table entries while its host waited for a completion. The engine now sends a notice put as its first put after
every core reset, and as a receiver it ends every started receive message on such a put (design review, row S7). The
change adds 266 flops (a 256-bit started vector, the walk counter and two state flops). Run `closure_1` was the first
to build it (84,962 cells at synthesis), and the figures in the table below are of that RTL unless a row says otherwise.

## Targets and measured results

Figures of the routed design are from run `release_3` (commit 936616c to detailed routing, d84ecba for the ECO, RTL
145416c) and its whole sign-off run, unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`); 52 cycles from first read data to first put beat | sign-off `bench`, `release_3` |
| Line rate, 24 long messages, 490 ns host latency | 25 GB/s at the put port | 28.2 GB/s at WINDOW 8 (and at 16 and 24 in a local build) | bench `test=workload`, d2f6142 |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs, d2f6142 |
| Size | about 50,000 cells, WINDOW 8 to 24 | 84,940 at synthesis with WINDOW 8, the smallest accepted; the planned size is corrected, not met | sign-off `size`, `release_3` |
| Starting utilization | 52% | 51.3% at the floorplan (core less keep-out) | freeze, 10f342d |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | missed: -46.8 ps in func at SS, 225 endpoints (the read-align slot decode) | sign-off `slack`, `release_3` |
| Hold at SS, TT and FF | WNS >= 0 | met in func at SS, TT and FF, and in shift at SS and TT; missed in shift at FF: -2.1 ps at one endpoint (`net_tx_ready`) | sign-off `slack`, `release_3` |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | missed by core_clk: 150.3 / 473.0 ps at SS, 130.8 / 389.0 at TT, 120.0 / 341.1 at FF (insertion met at FF); host_clk skew missed at SS (82.9 / 348.4 ps), met at TT and FF (71.9, 67.2 ps); met by ring_clk (9.9 / 315.1 ps at SS) | `clock_tree_report`, `release_3` (sign-off parasitics) |
| Global routing | no overflow, signals on M2 to M7 | 0 overflow (914,228 um); detailed routing and the ECO's routing ended with 0 violations | `release_3` |
| Routing, DRC, LVS, antennas | clean | `routing`, `drc` and `lvs` pass; the kit has no antenna rules | sign-off, `release_3` |
| Clock-domain crossings, structure, equivalence, RTL | every crossing listed and of its scheme | pass | sign-off, `release_3` |
| Port skew, clock-pin slew | registers on port paths within 5% of the period of the mean; 60 ps | port skew missed by core_clk: 65.1 / 56.8 ps at SS / TT against 53.3 (150 / 56 of 873 port registers), met at FF; clock-pin slew met | sign-off `clocks`, `release_3` |
| Slew, capacitance | Liberty's limits | slew missed at 2 pins at SS, 0.3212 and 0.3207 ns against 0.32; capacitance met | sign-off `electrical`, `release_3` |
| Hold buffers | under 10% of standard-cell area | missed: 13.05% (26,573 buffers, 2,011.7 um2 of 15,420 um2); core 1,659.5, host 242.8, ring 9.4 um2; only 0.53 / 1.46 / 4.52% are needed by the hold checks at SS / TT / FF, 0.08% by shift mode alone, and 8.52% by none | `hold_buffers`, `release_3` |
| SLVT share | at most 32% of cells | 2.72% (3,079 of 113,327) | `vt_share`, `release_3` |
| Static IR drop | within 2% per rail | 0.83% on VDD, 0.79% on VSS | sign-off `ir`, `release_3` |
| Power, workload at TT | reported, no limit | 153.1 mW (106.2 mW internal) | sign-off `power`, `release_3` |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 runs pass on the synthesized and final netlists | sign-off `gatesim`, `release_3` |
| Scan shift through every chain | every chain | 16 chains of 1,164 to 1,165 (18,633 flops, 2 lockup latches), no failing chain | `scan_shift_sim`, `release_3` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%); control logic 19 of 20 (95%); the survivors and their reasons are in `tb/mutant_survivors` | sign-off `mutants`, `release_3` |
| Coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | sign-off `coverage`, `release_3` |

## Building and testing

The tools are those installed on the machine: Verilator, Yosys (with read_slang), Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform in `$PDK_ROOT`, rumur for the models, and the `signoff`
command, which is the project's sign-off and is required.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/tailwind_rve.toml --only lock,design,bench`, the mutants, coverage, the four-state
reset simulation, synthesis, floorplan and global placement, `signoff run --early` on the placed database and the
floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages into `build/flow` (the ECO and the final stages in the variant `eco`); each is redone when the content of its inputs changes |
| `make views` | the hand-off views from the routed database and the sign-off run, each read back |
| `make exception-counts` | the exceptions of each mode, counted by query on the routed database |
| `make check-floorplan` | the placed design against the floorplan plan |
| `make checks-selftest` | each of the project's own measurement scripts on its own bad input |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own scripts |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files. Open misses of the
project's own scripts stand in `signoff/pending` with their figures.

## Documents

| Title | Contents | File |
|---|---|---|
| Tailwind-RVE plan | the specification of the design, with the floorplan, clocking and the derived budgets | `doc/plan.rst` |
| Tailwind-RVE interface | ports, formats, registers and the outcome of every conflict and reset | `doc/interface.rst` |
| Tailwind-RVE design review | the review findings and the run that covers each | `doc/design_review.rst` |
| Tailwind-RVE integration notes | what chip integration must provide, and the hand-off views | `doc/integration.rst` |
| Tailwind-RVE exception list | every timing exception and case analysis, with its reason and count | `doc/exceptions.rst` |
| Runs | the table of runs and a record of each run that decided something | `runs/README.rst` |
