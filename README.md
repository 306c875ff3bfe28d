# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of run `full_pass_1` (`runs/full_pass_1.rst`, RTL of commit 10f342d, with the power
grid of that run), drawn from
its GDS by `scripts/layout_picture.py` with the signal layers up to M4: the twelve FIFO register files in a row
under the AXI pins, the TX and RX staging pairs, the message table and chunk-state macro at the west, and the
keep-out in the north-east corner.

## Status

The design is **not signed off**. The last whole sign-off run is run `release_1` (run record release_1):
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 9a6e768 (RTL 145416c), which gave
**SIGNOFF FAIL** with 21 checks passed. It failed routing, drc and lvs, because the ECO wrote its database after an
extraction that drops the router's patches (fixed in commit 685dac6); slack (setup -106.6 ps at SS, functional hold
-14.4 ps at FF, shift hold -82.4 ps at FF); electrical (60 slew pins at SS); and clocks (core_clk port skew
95.9 ps against 53.3). Every miss stands in `signoff/pending` with its figure, cause and the attempts made on it.
The figures of `runs/signoff.csv` are that run's. This is one flat level, so the sign-off run's timing is the flat
timing.

Since `release_1`, two causes were found and fixed, and run `release_2` builds them from an empty folder:

- Shift-mode hold between the trees was never repaired: the functional zero min delays on the synchronizer inputs
  name no launch clock, so in the flow's constraints they also covered the tester clock's paths. A min delay of
  zero from `shift_clk`, with clock latency, now restores the hold check there (commit 7bfe353).
- The ECO's repair timed the nets it changed without wire, and lost 107 ps of setup when they were routed. The
  extracted parasitics are now read again over a placement estimate, and the ECO repairs with margins (commit
  045a62e).

## RTL freeze

The RTL is frozen at commit 10f342d (`WINDOW = 8`): 83,067 cells after synthesis, 12,402 um2 of standard cells in
the scan netlist and 14,100 um2 of macros, which at the specification's starting utilization give a die of
336.96 x 168.48 um with a 56.16 um keep-out (51.3% utilization at the floorplan). The derivation is in
`doc/plan.rst`, section RTL freeze. Later RTL changes need a reason from a report, a review or a failing test.

One RTL change was made after the freeze, at commit 145416c. A core reset forgets the transmit messages in progress,
and the peer's receive messages that they had started to feed then waited for good, each holding one of the peer's
256 table entries while its host waited for a completion. The engine now sends a notice put as its first put after
every core reset, and as a receiver it ends every started receive message on such a put (design review, row S7). The
change adds 266 flops (a 256-bit started vector, the walk counter and two state flops). Run `closure_1` is the first
to build it (84,962 cells at synthesis); the sign-off figures in the table below are still those of the frozen RTL.

## Targets and measured results

Figures of the routed design are from run `full_pass_1` (RTL 10f342d) and the whole sign-off run of commit 17a4e16
on it, unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`); 52 cycles from first read data to first put beat | sign-off `bench`, 17a4e16 |
| Line rate, 24 long messages, 490 ns host latency | 25 GB/s at the put port | 28.2 GB/s at WINDOW 8 (and at 16 and 24 in a local build) | bench `test=workload`, d2f6142 |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs |
| Size | about 50,000 cells, WINDOW 8 to 24 | 83,067 at synthesis with WINDOW 8, the smallest accepted; the planned size is corrected, not met | freeze, 10f342d |
| Starting utilization | 52% | 51.3% at the floorplan (core less keep-out) | freeze, 10f342d |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | missed: -423 ps in func at SS (a lockup latch into a host flop's scan input, which functional mode never selects; its exception now stands in `constraints/func.sdc`); the ORFS final report gives -74.6 ps over the other paths | sign-off `slack`, `full_pass_1` |
| Hold at SS, TT and FF | WNS >= 0 | missed: func -61 / -63 / -74 ps, shift -78 / -73 / -84 ps | sign-off `slack`, `full_pass_1` |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | core 130 / 421 ps, host 87 / 342 ps, ring 11 / 317 ps at SS (met at TT and FF except core skew); `closure_1`'s tree step, placement estimates: core 166 / 503, host 85 / 376, ring 7 / 319 ps at SS | `clock_tree_report`, `full_pass_1` (extracted) and `closure_1` |
| Global routing | no overflow, signals on M2 to M7 | 0 overflow; detailed routing ended with 0 violations | `full_pass_1` |
| Routing, LVS, antennas | clean | `routing` and `lvs` pass; the kit has no antenna rules | sign-off, `full_pass_1` |
| Clock-domain crossings, structure, equivalence, RTL | every crossing listed and of its scheme | pass | sign-off, `full_pass_1` |
| Port skew, clock-pin slew | registers on port paths within 5% of the period of the mean; 60 ps | missed: 54.8 ps against 53.3 at 2 of 875 core port registers; 64.8 ps at 11 clock pins at TT | sign-off `clocks` (run again alone), `full_pass_1` |
| Slew, capacitance | Liberty's limits | missed: 489 pins at SS, worst 0.57 ns at the gate clones' SE pins against 0.32 | sign-off `electrical`, `full_pass_1` |
| Hold buffers | under 10% of standard-cell area | 6.95% (13,468 buffers, 982 um2 of 14,121 um2); core 842, host 104, ring 6 um2 | `hold_buffers`, `full_pass_1` |
| SLVT share | at most 32% of cells | 2.8% (2,778 of 98,340) | `vt_share`, `full_pass_1` |
| Static IR drop | within 2% per rail | missed at sign-off: 4.56% VDD, 4.76% VSS at the FIFO register files (`full_pass_1`); with the new grid on that routed database 0.83% / 0.79% (sign-off `--only ir`, `power_grid`, 5859597) | sign-off `ir`, `full_pass_1` |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 runs pass on the synthesized and final netlists, after a bench fix for the cycles before the start-up reset takes effect (the whole run, made before the fix, failed them) | sign-off `--only gatesim`, `full_pass_1` |
| Scan shift through every chain | every chain | 16 chains of 1,147 to 1,148 (18,367 flops, 2 lockup latches), no failing chain | `scan_shift_sim`, `full_pass_1` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%); control logic 19 of 20; the four survivors and their reasons are in `tb/mutant_survivors` | sign-off `mutants`, 3c0081d |
| Coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | sign-off `coverage`, 683b540 |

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

- `doc/plan.rst`: the specification of the design, with the floorplan, clocking and the derived budgets.
- `doc/interface.rst`: ports, formats, registers and the outcome of every conflict and reset.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/integration.rst`: what chip integration must provide.
- `runs/`: the table of runs and a record of each run that decided something.

