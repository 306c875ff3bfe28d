# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of run `release_4` (run record release_4, commit 81e84e7, RTL 145416c), drawn from
its GDS with fill by `scripts/layout_picture.py` with the signal layers up to M4: the twelve FIFO register files in a
row under the AXI pins, the TX and RX staging pairs, the message table and chunk-state macro at the west, and the
keep-out in the north-east corner.

## Status

Latest run, `eco_trial_2` (run record eco_trial_2; ECO onward from release_4's routed database at commits fc6f64f and 0deb33e, not a release run): SIGNOFF FAIL, 25 passed. Setup now passes (+10.07 ps), clock-pin slew passes and hold buffers pass (9.81%), but hold fails in func at FF (-7.2 ps, 131 AXI read-data input paths) and TT (-2.1 ps), core_clk port skew is 54.2 ps (two late registers), slew is over at 19 pins (0.3252 ns) and core_clk skew / SS insertion still miss (121.2 ps, 400.7 ps). The layout picture is now from eco_trial_2's GDS. The figures below are release_4's unless named; `signoff/pending` and `runs/signoff.csv` are eco_trial_2's.

The design is **not signed off**. The last whole sign-off run is run `release_4` (run record release_4):
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone into an empty build folder, every stage from the files of
commit 81e84e7 (RTL 145416c). It gave **SIGNOFF FAIL** with 25 checks passed; slack and clocks fail and electrical is
open. The figures of `runs/signoff.csv` are that run's.

What it closed against the previous run, `release_3`:

- Hold passes in both modes at SS, TT and FF (worst +4.5 ps): the shift-mode miss at `net_tx_ready` is gone, and its
  pending row is removed.
- core_clk's worst insertion is met at TT and FF (334.4 and 289.7 ps against 350), and host_clk's skew at every corner
  (73.5 ps at SS against 80). Their pending rows are removed.
- Hold buffers fell from 13.05% to 11.27% of the standard-cell area (16,703 buffers, mostly HB delay cells).
- Setup at SS went from -46.8 ps at 225 endpoints to -19.4 ps at 11, core_clk port skew from 65.1 / 56.8 ps at SS /
  TT to 53.7 ps at SS (one register 0.4 ps over, met at TT and FF), and slew from two pins 1.2 ps over to one pin
  0.04 ps over. The changes were the HB delay cells for the tree step's hold repair (commit 0dd7151) and the ECO's
  margins taken from release_3's losses (commit 81e84e7).

What is open, each row in `signoff/pending` with its figure, cause and attempts:

- Setup at SS, -19.4 ps at 11 endpoints (`u_put_builder.apply_entry[0]` into `next_put_beats[4]`), of which the core
  tree's spread costs that path 87 ps.
- core_clk port skew at SS, 53.7 ps against 53.3 at one register.
- Clock-pin slew at TT, 65.1 ps against 60 at 13 pins of host_clk, new in this run (met in `release_3`).
- Slew at one clock-gate enable, 0.32004 ns against 0.32 at SS.
- core_clk skew 124.4 / 106.8 / 97.5 ps at SS / TT / FF against 80, and its worst insertion at SS, 413.4 ps against
  350.
- Hold buffers take 11.27% of the standard-cell area against 10%; 8.43% are needed by no corner's hold check on the
  final database, most of them put in by the tree step's hold repair for clock arrivals that the routed tree does not
  keep.

Commit bce31f6 adds an optional tree-step move of late core_clk port registers one tree level up
(`flow/port_retap.tcl`, off unless `PORT_RETAP_PS` is set). In its tree-step trial (run record release_4) the hold
repair stopped at -32.3 ps, so it stays off; no whole run has built it. This is one flat level, so the sign-off run's timing is the flat timing. Release 1.0 has not
been made: the release run and `signoff run --release` wait for SIGNOFF PASS.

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

Figures of the routed design are from run `release_4` (every stage from commit 81e84e7, RTL 145416c) and its whole
sign-off run, unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`); 52 cycles from first read data to first put beat | sign-off `bench`, `release_4` |
| Line rate, 24 long messages, 490 ns host latency | 25 GB/s at the put port | 28.2 GB/s at WINDOW 8 (and at 16 and 24 in a local build) | bench `test=workload`, d2f6142 |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs, d2f6142 |
| Size | about 50,000 cells, WINDOW 8 to 24 | 84,940 at synthesis with WINDOW 8, the smallest accepted; the planned size is corrected, not met | sign-off `size`, `release_4` |
| Starting utilization | 52% | 51.3% at the floorplan (core less keep-out) | freeze, 10f342d |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | missed: -19.4 ps in func at SS, 11 endpoints (`u_put_builder`, 87 ps of it the core tree's spread) | sign-off `slack`, `release_4` |
| Hold at SS, TT and FF | WNS >= 0 | met in func and shift at SS, TT and FF (worst +4.5 ps) | sign-off `slack`, `release_4` |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | missed by core_clk: 124.4 / 413.4 ps at SS, 106.8 / 334.4 at TT, 97.5 / 289.7 at FF (skew missed at every corner, insertion at SS only); met by host_clk (73.5 / 329.6 ps at SS) and ring_clk (9.6 / 315.2 ps at SS) | `clock_tree_report`, `release_4` (sign-off parasitics) |
| Global routing | no overflow, signals on M2 to M7 | 0 overflow (849,624 um); detailed routing and the ECO's routing ended with 0 violations (681,453 um) | `release_4` |
| Routing, DRC, LVS, antennas | clean | `routing`, `drc` and `lvs` pass; the kit has no antenna rules | sign-off, `release_4` |
| Clock-domain crossings, structure, equivalence, RTL | every crossing listed and of its scheme | pass | sign-off, `release_4` |
| Port skew, clock-pin slew | registers on port paths within 5% of the period of the mean; 60 ps | port skew missed by core_clk at SS: 53.7 ps against 53.3 (1 of 873 port registers), met at TT and FF; clock-pin slew missed at TT: 65.1 ps at 13 host_clk pins | sign-off `clocks`, `release_4` |
| Slew, capacitance | Liberty's limits | slew missed at 1 pin at SS, 0.32004 ns against 0.32; capacitance met | sign-off `electrical`, `release_4` |
| Hold buffers | under 10% of standard-cell area | missed: 11.27% (16,703 buffers, 1,704.6 um2 of 15,123.9 um2); core 1,487.6, host 135.5, ring 8.7 um2; only 0.33 / 0.78 / 2.85% are needed by the hold checks at SS / TT / FF, 0.02% by shift mode alone, and 8.43% by none | `hold_buffers`, `release_4` |
| SLVT share | at most 32% of cells | 3.71% (3,844 of 103,522) | `vt_share`, `release_4` |
| Static IR drop | within 2% per rail | 0.83% on VDD, 0.79% on VSS | sign-off `ir`, `release_4` |
| Power, workload at TT | reported, no limit | 151.9 mW (105.4 mW internal) | sign-off `power`, `release_4` |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 runs pass on the synthesized and final netlists | sign-off `gatesim`, `release_4` |
| Scan shift through every chain | every chain | 16 chains of 1,164 to 1,165 (18,633 flops, 2 lockup latches), no failing chain | `scan_shift_sim`, `release_4` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%); control logic 19 of 20 (95%); the survivors and their reasons are in `tb/mutant_survivors` | sign-off `mutants`, `release_4` |
| Coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | sign-off `coverage`, `release_4` |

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
