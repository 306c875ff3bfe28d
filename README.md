# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of run `release_2` (run record release_2, commit f0ceaec, RTL 145416c), drawn
from its GDS with fill by `scripts/layout_picture.py` with the signal layers up to M4: the twelve FIFO register
files in a row under the AXI pins, the TX and RX staging pairs, the message table and chunk-state macro at the west,
and the keep-out in the north-east corner.

## Status

The design is **not signed off**. The last whole sign-off run is run `release_2` (run record release_2):
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone into an empty build folder, synthesis to placement from commit
685dac6, the tree step and routing from commit 7bfe353 and the ECO from commit f0ceaec. It gave **SIGNOFF FAIL**
with 22 checks passed. The figures of `runs/signoff.csv` are that run's.

What it closed against the previous run, `release_1`:

- Routing, DRC and LVS pass. `release_1` lost the router's patches because its ECO wrote the database after the
  closing extraction. These three checks failed in `release_2` only because their pending rows had nothing left under
  them, and the rows are removed.
- Shift-mode hold between the three trees passes (-82.4 ps at FF in `release_1`). The functional zero min delays on
  the synchronizer inputs had hidden those paths from repair in the flow's view of shift mode.
- Output hold in shift mode passes, hold at SS passes in both modes, and host_clk's skew is within 80 ps at every
  corner (74.5 ps at SS).

What is open, each row in `signoff/pending` with its figure, cause and attempts:

- Setup at SS, -189.4 ps at 297 endpoints, and hold at TT and FF, -31.8 and -68.5 ps in both modes. The ECO repairs
  setup to +20.3 ps and hold to -4.1 ps, then routes the whole design again, and the new routes differ from those it
  repaired on. Its reroute also moved core_clk's insertion at SS from 471.5 to 560.5 ps and its skew from 175.7 to
  261.2 ps. The next ECO must keep the routes of the nets it does not change.
- Slew at 162 pins at SS (0.80 ns against 0.32) and one pin of capacitance, on nets that the reroute made long.
- Hold buffers take 13.46% of the standard-cell area against 10%. 9.39% are needed by no corner's hold check on the
  final database, because they were inserted for the clock arrivals before the reroute.
- Clocks: core_clk port skew 144.3 ps against 53.3, clock-pin slew 116.0 ps against 60 at 11 pins, core_clk insertion
  and skew against 350 and 80 ps at every corner. The register tree's last-level buffers stand on the die's centre line
  and drive leaves up to 146 um away (run record release_2, section The core tree).

The tree step's hold repair stopped after one sweep in every run so far, because `repair_timing` counts its passes
by the endpoints it works on. It now sweeps to convergence, as the ECO does, and `flow/branch_move.tcl` moves the
core_clk tree buffers that stand far from their loads. Run to global route on release_2's placement, the two took
hold at the tree step from -131.1 to +6.5 ps and the core_clk arrival spread from 182.7 to 144.5 ps, with setup
at -104.1 ps at global route (run record release_2, section Tree step and global route with both fixes). No run
has taken them through detailed routing and sign-off yet. The ECO reads its libraries without the flow's dont-use list, so its repair placed 10,654 `HB4xp67` delay cells
that the earlier stages bar (they route and pass DRC). This is one flat level, so the sign-off run's timing is the flat timing. Release 1.0 has not been made: the
release run and `signoff run --release` wait for SIGNOFF PASS.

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

Figures of the routed design are from run `release_2` (commit f0ceaec for the ECO, RTL 145416c) and its whole
sign-off run, unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`); 52 cycles from first read data to first put beat | sign-off `bench`, `release_2` |
| Line rate, 24 long messages, 490 ns host latency | 25 GB/s at the put port | 28.2 GB/s at WINDOW 8 (and at 16 and 24 in a local build) | bench `test=workload`, d2f6142 |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs, d2f6142 |
| Size | about 50,000 cells, WINDOW 8 to 24 | 84,940 at synthesis with WINDOW 8, the smallest accepted; the planned size is corrected, not met | sign-off `size`, `release_2` |
| Starting utilization | 52% | 51.3% at the floorplan (core less keep-out) | freeze, 10f342d |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | missed: -189.4 ps in func at SS, 297 endpoints (a completion-gate clone's enable) | sign-off `slack`, `release_2` |
| Hold at SS, TT and FF | WNS >= 0 | met at SS in both modes; missed at TT and FF: -31.8 / -68.5 ps in func and in shift | sign-off `slack`, `release_2` |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | missed by core_clk: 261.2 / 560.5 ps at SS, 240.6 / 479.7 at TT, 232.3 / 436.6 at FF; met by host_clk (74.5 / 331.1 ps at SS) and ring_clk (9.5 / 315.0 ps at SS) | `clock_tree_report`, `release_2` (sign-off parasitics) |
| Global routing | no overflow, signals on M2 to M7 | 0 overflow; detailed routing and the ECO's routing ended with 0 violations | `release_2` |
| Routing, DRC, LVS, antennas | clean | `routing`, `drc` and `lvs` pass; the kit has no antenna rules | sign-off, `release_2` |
| Clock-domain crossings, structure, equivalence, RTL | every crossing listed and of its scheme | pass | sign-off, `release_2` |
| Port skew, clock-pin slew | registers on port paths within 5% of the period of the mean; 60 ps | missed: core_clk 144.3 ps against 53.3 at 151 of 873 port registers; 116.0 ps at 11 clock pins at TT | sign-off `clocks`, `release_2` |
| Slew, capacitance | Liberty's limits | missed: 162 pins at SS, worst 0.80 ns against 0.32; 23.17 fF against 23.04 at one pin | sign-off `electrical`, `release_2` |
| Hold buffers | under 10% of standard-cell area | missed: 13.46% (24,357 buffers, 2,086 um2 of 15,498 um2); core 1,810, host 176, ring 13 um2; only 0.98 / 2.10 / 4.07% are needed by the hold checks at SS / TT / FF, and 9.39% by none | `hold_buffers`, `release_2` |
| SLVT share | at most 32% of cells | 2.87% (3,191 of 111,124) | `vt_share`, `release_2` |
| Static IR drop | within 2% per rail | 0.83% on VDD, 0.79% on VSS | sign-off `ir`, `release_2` |
| Power, workload at TT | reported, no limit | 153.1 mW (106.2 mW internal) | sign-off `power`, `release_2` |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 runs pass on the synthesized and final netlists | sign-off `gatesim`, `release_2` |
| Scan shift through every chain | every chain | 16 chains of 1,164 to 1,165 (18,633 flops, 2 lockup latches), no failing chain | `scan_shift_sim`, `release_2` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%); control logic 19 of 20 (95%); the survivors and their reasons are in `tb/mutant_survivors` | sign-off `mutants`, `release_2` |
| Coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | sign-off `coverage`, `release_2` |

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
