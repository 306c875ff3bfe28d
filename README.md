# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Floorplan of release 1.0](doc/layout_release_5.png)

The picture is release 1.0's routed design (run `release_5`, commit 3622ac1, RTL 145416c), drawn without fill from its
final database by `make layout-picture` (`scripts/layout_floorplan.py`): the twelve FIFO register files in a row
under the AXI pins, the TX and RX staging banks, the message table and chunk-state macro at the west, the keep-out in
the north-east corner, the pins of each interface on their edge, and the routed core_clk tree from the west pin, its
first four levels drawn dark.

## Status

Release 1.0 is commit 81e3004, built by run `release_5` (run record release_5): `make route` and then
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone into an empty build folder, every stage from the files of commit
3622ac1 (RTL 145416c). On that build the sign-off command gave **SIGNOFF PASS** (28 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record), and `signoff run signoff/tailwind_rve.toml --release` gave
**SIGNOFF PASS** with 29 (`runs/release_5/release_summary.txt`). Setup +10.42 ps and hold +9.07 ps over both modes
and all corners, port skew, clock-pin slew, slew and capacitance, IR drop, DRC and LVS all pass. `runs/signoff.csv`
holds that run's figures.

The project's own scripts are part of sign-off too, and on release 1.0 one of them fails. The clock-tree report
(`scripts/clock_tree_report.tcl`) reads core_clk's worst insertion at SS as 362.7 ps against 350, and, now that it
counts the macro clock pins as sinks, core_clk's skew at SS as 86.0 ps against 80 (77.3 ps over the registers alone).
Both are met at TT and FF, and both stand in `signoff/pending` with their figures, cause and attempts. So `make
signoff` on release 1.0 ends with SIGNOFF PASS from the command and exits 2 on the clock-tree report. The other own
checks pass (hold buffers, SLVT share, utilization, reset, scan shift).

To build release 1.0 from a clone, check out its commit and run the whole flow:

    git checkout 81e3004
    make signoff NUM_CORES=8 SIGNOFF_CORES=12

The commit carries the tag `v1.0` where tags were fetched; a clone of the branch alone has no tag, so the commit is
the name to use. Detailed routing and the ECO's routing peaked at 45.3 GB on 12 threads in release_5, so the
machine needs about 48 GB.

What release_5 closed against `eco_trial_2` and `release_4`:

- Hold at FF and TT on the AXI read-data inputs: the ECO now reads the constraints after its extraction, so that the
  port budgets count from the same reference register that sign-off chooses (`flow/eco.tcl`).
- core_clk register skew: 77.3 / 76.8 / 79.5 ps at SS / TT / FF against 80 (121.2 / 100.9 / 94.3 in eco_trial_2). The
  ECO gives the core tree's cells threshold voltages by arrival (`flow/clock_vt.tcl`); core_clk port skew followed.
- Slew: no pin over the limit (19 in eco_trial_2); hold buffers are sized against slew as well as hold.
- Hold buffers 9.31% of the standard-cell area (9.81% in eco_trial_2), SLVT 5.44% of cells.

The clock-tree misses need a faster path from the west clock pin to the registers beside it. The latest register
sits at x = 16 um, and its clock crosses to the tree's centre at x = 145 um and back, through seven cells (244 ps) and
111 ps of wire. Run `trunk_trial_1` (run record trunk_trial_1, commit 3e45aa1) routed the tree's 30 longest inner nets
again at twice the width on M6 and M7 in the ECO. The clock-tree report then passed at every corner (core_clk 341.9 ps
at SS, 70.2 ps of skew over every sink), but the run read SIGNOFF FAIL, with hold -11.37 ps at FF at the FIFO
register files' inputs and 90 DRC markers of a rule that bars even multiples of the minimum width on M6 and M7. The
wide trunk is now a flow stage of its own, routed before the ECO at three times the width (`make trunk`,
`flow/trunk.tcl`); its settings are those of run `trunk_trial_3` by default (`CLOCK_TRUNK_MIN_PS=8`,
`CLOCK_TRUNK_ROUTE_ITERATIONS=2`, 12 threads), and `CLOCK_TRUNK_MIN_PS=` on make's command line builds without it. The ECO's balancing now also judges the fast corner and counts the macro clock pins as
sinks, so the flow on main no longer builds release 1.0's design; release 1.0 is built from its commit as above.

Run `trunk_trial_2` (run record trunk_trial_2) is the first run of that stage, on release_5's routed database. It missed, judged at
the ECO's balancing on the extraction of the routed trunk: 27 of the 30 wide nets were faster, but the root net from
the west pin, held to M6 and M7, took a longer route (26.7 to 48.8 ps of wire delay at SS), and the latest core_clk
sink stood at 372.6 ps at SS after balancing (360.2 ps in release_5's ECO). The skew over every sink was met there
(69.6 ps at SS), and the trial was not carried to sign-off. Its record also holds tree-step trials of one gate-tree
level fewer on release_5's placement: at best they took 9.3 ps off the worst core_clk sink on placement estimates, and
that variant put 221 clock pins over the 60 ps slew limit at TT, so the tree step is unchanged. A probe with the root
net's parasitics taken from release_5 put the balanced latest sink at 344.4 ps, so the trunk stage now leaves the root
net out of the wide rule. Run `trunk_trial_3` (run record trunk_trial_3) is that form, with the trunk stage's routing
cut to two passes, carried through the ECO to sign-off. The clock-tree report passed at every corner for the first
time in a run that also met setup and hold: core_clk 341.6 / 283.2 / 255.0 ps of insertion and 69.1 / 61.2 / 64.1 ps
of skew over every sink at SS / TT / FF, setup +11.01 ps, hold +8.23 ps, and every own script passed (hold buffers
9.14%). The sign-off `drc` check, run alone on its GDS first, passed with the wide trunk in 73 of its 116 windows. But
the command gave SIGNOFF FAIL on slew: 20 to 26 pins of one net that the ECO's own repair had made and judged on
placement estimates (225 ps there) stood at 337 ps at SS against 320 once routed. A stage after the ECO now repairs
slew and capacitance on the routed extraction, places its new cells with every other cell locked and routes every
net again in detail along its global route, as the ECO does (`flow/eco_slew.tcl`; routing only the changed nets stopped
on DRT-1231 in its first test).

This is one flat level, so the sign-off run's timing is the flat timing. The views of `make views` from release_5's
build read back in full (`runs/release_5/views_readback.txt`), and `make views-selftest` on it showed both read-backs
failing on their broken views (`runs/release_5/views_selftest.txt`).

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

Figures of the routed design are from run `release_5` (every stage from commit 3622ac1, RTL 145416c) and its
sign-off runs, unless the row says otherwise.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`); 52 cycles from first read data to first put beat | sign-off `bench`, `release_5` |
| Line rate, 24 long messages, 490 ns host latency | 25 GB/s at the put port | 28.2 GB/s at WINDOW 8 (and at 16 and 24 in a local build) | bench `test=workload`, d2f6142 |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs, d2f6142 |
| Size | about 50,000 cells, WINDOW 8 to 24 | 84,940 at synthesis with WINDOW 8, the smallest accepted; the planned size is corrected, not met | sign-off `size`, `release_5` |
| Starting utilization | 52% | 51.3% at the floorplan (core less keep-out) | freeze, 10f342d |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | met: +10.42 ps (worst over both modes) | sign-off `slack`, `release_5` |
| Hold at SS, TT and FF | WNS >= 0 | met in func and shift at SS, TT and FF (worst +9.07 ps) | sign-off `slack`, `release_5` |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | skew over every sink (registers and macro clock pins) missed by core_clk at SS, 86.0 ps (76.8 / 79.5 ps at TT / FF; 77.3 ps at SS over the registers alone), met by host_clk (74.6 ps) and ring_clk (9.9 ps) at every corner; insertion missed by core_clk at SS only, 362.7 ps (302.9 at TT, 273.5 at FF); host_clk 330.4 ps and ring_clk 315.3 ps at SS | `clock_tree_report`, `release_5` (sign-off parasitics; skew over every sink from the report of commit f884e0b, `runs/release_5/clock_tree_all_sinks.txt`) |
| Global routing | no overflow, signals on M2 to M7 | 0 overflow (849,624 um); detailed routing and the ECO's routing ended with 0 violations (680,676 um) | `release_5` |
| Routing, DRC, LVS, antennas | clean | `routing`, `drc` and `lvs` pass; the kit has no antenna rules | sign-off, `release_5` |
| Clock-domain crossings, structure, equivalence, RTL | every crossing listed and of its scheme | pass | sign-off, `release_5` |
| Port skew, clock-pin slew | registers on port paths within 5% of the period of the mean; 60 ps | met at every corner, in both modes | sign-off `clocks`, `release_5` |
| Slew, capacitance | Liberty's limits | met | sign-off `electrical`, `release_5` |
| Hold buffers | under 10% of standard-cell area | met: 9.31% (16,934 buffers, 1,377.3 um2 of 14,794.8 um2); core 1,193.4, host 125.2, ring 9.1 um2; 0.37 / 1.14 / 3.30% are needed by the hold checks at SS / TT / FF, 0.06% by shift mode alone at SS, and 6.00% by none | `hold_buffers`, `release_5` |
| SLVT share | at most 32% of cells | 5.44% (5,646 of 103,739) | `vt_share`, `release_5` |
| Static IR drop | within 2% per rail | 0.83% on VDD, 0.79% on VSS (5.84 and 5.55 mV at 0.70 V) | sign-off `ir`, `release_5` |
| Power, workload at TT | reported, no limit | 153.5 mW | sign-off `power`, `release_5` |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 runs pass on the synthesized and final netlists | sign-off `gatesim`, `release_5` |
| Scan shift through every chain | every chain | 16 chains of 1,164 to 1,165 (18,633 flops, 2 lockup latches), no failing chain | `scan_shift_sim`, `release_5` |
| Mutants caught | 85% over all modules, 70% in control logic | 27 of 30 (90%); control logic 19 of 20 (95%); the survivors and their reasons are in `tb/mutant_survivors` | sign-off `mutants`, `release_5` |
| Coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | sign-off `coverage`, `release_5` |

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
| `make layout-picture` | the floorplan picture above, from the final database |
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
