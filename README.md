# Tailwind-RVE

Tailwind-RVE is the GPU-direct rendezvous staging engine of one port of a dual-port 200 Gb/s NIC. It moves large
messages between host memory (a 256-bit AXI4 manager port on the PCIe controller's 1 GHz clock) and the network put
streams (256-bit, 937.5 MHz core clock) without host copies: doorbells post 128-bit descriptors, the read engine
fetches transmit messages in 512-byte chunks through 16 KB of staging and sends them as puts, and the write engine
lands incoming puts in posted host buffers. Configuration arrives over a 32-bit register ring at 200 MHz. The block
is `tailwind_rve`, one flat hard block on ASAP7 with 22 SRAM macros, built with OpenROAD-flow-scripts.

![Floorplan of run release_11](doc/layout_release_11.png)

The picture is release 1.2's routed design (run `release_11`, stages to commit 3af9f78, RTL c25ab58), drawn without
fill from its final database by `make layout-picture` (`scripts/layout_floorplan.py`; release 1.1's, run `release_6`, is
`doc/layout_release_6.png`): the twelve FIFO register files in a row
under the AXI pins, the TX and RX staging banks, the message table and chunk-state macro at the west, the keep-out in
the north-east corner, the pins of each interface on their edge, and the routed core_clk tree from the west pin, its
first four levels drawn dark.

## Status

Main holds repairs of nine faults that release 1.1 has against the interface document. Each has a directed run in
the testbench that fails on the RTL before the repair and passes after it (run `repairs` runs them all in a row, and
each also runs alone by its name):

| Fault (interface document section) | Repair | Directed run |
|---|---|---|
| A frame that straddles the end of a ring reset broke the ring (Ring reset) | ring node follows the frame phase through its reset | `ring_straddle` |
| A stale acknowledgment or the peer's reset notice freed a slot of the new life after a core reset (Core reset) | chunk state acts on a slot only once its open event has written it (live vector) | `stale_ack`, `stale_notice` |
| A read or write taken from a crossing as the host phase left RUN was never drained (Core reset) | no phase leaves RUN in the cycle after a crossing load, on both sides | `crossing_read`, `crossing_write` |
| Clearing rx_enable stopped a receive put in the middle (Receive puts) | the stream stops only between puts | `rx_disable_put` |
| A ring write taken just before a short core reset was performed after it (Core reset) | the core reloads its response toggle for 9 cycles after a core reset | `ring_write_reset` |
| A receive put cut by a new sop was written and acknowledged (Receive puts) | the cut put's table entry is dropped | `rx_cut_put` |
| `drain_cycles` 2,080 when page-crossing chunks start 32 bytes before a page (Rates and latency) | the aligner holds two finished bursts | `split_bubble` |

With them, `make bench` passes all 12 runs (`bench_drain_cycles` 2,048). The RTL before the repairs (commit a578878)
fails every directed run alone. The run `repairs` also holds `notice_ends_started` (the peer's notice over receive
messages started at eight numbers), because the mutant draw on the repaired RTL left the started bit of message 33
alive; that case fails on the mutant. `make ci` in a fresh clone of commit 936680e passed: mutants 90% (95% in control
logic), coverage 99.1% of lines and 97.4% of branches, the four-state reset check, `signoff run --early` on the placed
database and the floorplan check. The constraints now also put 10% on the setup and hold checks of the typical-only SRAM
and register-file views in both modes, not only on their delays, and the abstract leaves the monitor's keep-out out of
the block (an L-shaped outline on the OVERLAP layer, no obstruction in the square; see the integration notes, Floorplan
and power).

Open weaknesses of the repairs, found while making them and not yet closed:

- The core tells a ring request pending at a core reset from one sent after it by a fixed window of 9 core cycles,
  with about 2 ns of margin at the stated clock frequencies; it does not hold with the clocks 15% away from them
  (interface document, Core reset).
- A ring node forwards a lone header that an upstream node's reset cut from its data word; downstream nodes
  resynchronize at the next idle cycle. The bench drives the node from the ring master directly and does not reach it.
- The bound of five host cycles for the last strobed W beat after a core reset holds by derivation with about 0.13 ns
  to spare at the last edge; the bound of 150 core cycles for the link to come up was not measured.
- `stale_notice` starts the new life from slots 0 to 7 holding sent or ready words left by real traffic, which is the
  state that power-up with such words gives, but not from arbitrary words: the bench may not write inside the design,
  and the simulated register file starts at zero. On the RTL before the repair it fails only at notice offset 63, one
  cycle of its offset list, and the pass with ready words passes there too.
- `crossing_read` holds the new chunk's read back by 1.6 us when old read data is still owed at link-up, so that its
  data check can fail; that happens only once its own link-up check has already failed.

### Release 1.2

Release 1.2 is run `release_11` (run record release_11) of main's RTL (c25ab58), with stages to commit 3af9f78. It
is release_10's database (synthesis to the slew touch-up, run at commits 714b2d6 to b15e280, whose files for those
stages have the content of 3af9f78's but for one comment of the electrical stage's script), taken on through the
threshold-voltage step of 3af9f78, finish and GDS in release_10's build folder (`make final NUM_CORES=8`, then `make
signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12`). Release_10 had missed core_clk's skew at SS in the
clock-tree report (81.9 ps against 80), bound by two write FIFO register files' clock pins that their own buffers
could not make later without macro hold under the step's 10 ps floor; the step now gives the tree buffer above them
the slower flavours as well, with the hold paths under it repaired by the hold pass's own swaps (78 registers and 35
buffers one flavour slower), and keeps that only where sinks, slews, setup and hold under the buffer hold their terms.
The repairs went into this new layout of the whole flow, not into an ECO on release 1.1's database, so there is no ECO
script or metal patch on that database to keep. On that build:

- the sign-off command gave **SIGNOFF PASS** (28 checks passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record; `runs/release_11/signoff_lines.txt`), and the release run, `signoff run signoff/tailwind_rve.toml
  --release` into its own output folder, gave **SIGNOFF PASS** with 29, its record check comparing the figures of
  `runs/signoff.csv`, which that sign-off run's `--record` wrote (`runs/release_11/release_run.txt`);
- every one of the project's own scripts passed and `make signoff` ended without an error: core_clk's skew over every
  sink is 67.6 / 58.3 / 60.9 ps at SS / TT / FF against 80, and its worst insertion 342.6 / 279.4 / 250.6 ps against
  350 (`runs/release_11/clock_tree.txt`); hold buffers 9.44% of standard-cell area, SLVT 5.88% of cells, utilization
  52.02%, the four-state reset check and scan shift through all 16 chains;
- `make views` built every hand-off view and each read back, `make views-selftest` saw the read-backs fail on all
  three broken views, and `make exception-counts` passed (`runs/release_11/views_readback.txt`,
  `views_selftest.txt`, `exception_counts.txt`).

Setup +11.5 ps (functional mode, SS) and hold +8.9 ps (FF, both modes), both estimates as they rest on the
typical-only macro views with their delays and checks derated by 10%; clock-pin slew 52.2 ps at worst; DRC, LVS, IR
drop (0.83%), power (153.8 mW, an estimate), gate-level simulation and every function check pass. Nothing is open in
`signoff/pending`. The commit that records the release carries the tag `v1.2` where tags were fetched. A fresh clone
of that commit rebuilds release 1.2 from synthesis with the command below; that whole rebuild was not run for this
release, whose stages before the threshold-voltage step are release_10's as said above. Later commits share the step's
hold repair between its hold pass and its new step; the step run again with that text on release_11's input gave the
same log lines and the same cell for each of the 259,629 instances (`runs/release_11/refactor_check.txt`).

    make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12

Detailed routing, the trunk stage, the ECO, the electrical repair and the touch-up peak at about 39 to 45 GB on 12
threads, so the machine needs about 48 GB and these stages run alone. Release_10, the layout before it, passed the
sign-off command too but missed the skew; release 1.1 met the skew (70.3 ps) but has the faults above.

Open beyond the targets, in the flow that built release 1.2 (run records release_10 and release_11): 6.69% of the
standard-cell area is hold buffers that no corner's hold check needs (12,369 buffers,
`runs/release_11/hold_buffers.txt`), within the 10% limit for all hold buffers; the ECO's leaf split runs after the
ECO's extraction, where it belongs before it (in the trunk stage), so that the ECO repairs hold on extracted clock
nets; the slew touch-up routes every net again (76.5 minutes at 12 threads, 44.9 GB in release_10), since an
incremental route stopped at scan-enable pins without access points; the touch-up repeats about 60 lines of the
electrical stage (net signatures, cell locking, global and detailed routing; the `duplicates` tool lists them), left
unshared until a run can check a shared form; the threshold-voltage step's new step walks the clock tree below a buffer
as the balancing's tree walk does and steps its buffer as the macro step does (two more pairs that the tool lists),
since sharing the walk would change the ECO's script and its stamp; and in release_11 the threshold-voltage step's report read the
design's worst setup slack as -4289.64 ps right after its new step, between readings of +4.70 ps before the setup
pass and +11.43 ps after the hold pass; a probe at that point found +11.43 ps at worst in a path search over every
path group while the timer's worst-slack figure still read -4289.64 ps (`runs/release_11/probe_transient.txt`), so
the figure matches no reported path, for a cause not found (the sign-off run times the result on its own). The
sign-off report also records `clock_skew_ns` as 84.5 ps (as in release_10), a figure that none of the command's checks
judges and that the project's clock-tree report does not reproduce over the registers (67.6 ps at SS); the
difference is not explained.

### Release 1.1

Release 1.1 is run `release_6` (run record release_6), built from commit c1e43d4 (RTL 145416c): one
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12` in a fresh clone into an empty build folder, with
nothing pulled between stages (the run spanned two sessions of the machine; the second ran the same command in the
same clone and redid the ECO, which the first had not finished, and every later stage). On that build:

- the sign-off command gave **SIGNOFF PASS** (28 checks passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record; `runs/release_6/signoff_summary.txt`), and `signoff run signoff/tailwind_rve.toml --release`
  gave **SIGNOFF PASS** with 29 (`runs/release_6/release_summary.txt`);
- every one of the project's own scripts passed, the clock-tree report included: core_clk's worst insertion is
  344.7 / 285.5 / 256.4 ps at SS / TT / FF against 350, and its skew over every sink, the macro clock pins included,
  70.3 / 61.4 / 64.4 ps against 80 (`runs/release_6/clock_tree.txt`); `make signoff` ended without an error;
- `make views` built every hand-off view and each read back (`runs/release_6/views_readback.txt`), `make
  views-selftest` showed both read-backs failing on their broken views (`runs/release_6/views_selftest.txt`), and
  `make exception-counts` passed with release_5's counts (`runs/release_6/exception_counts.txt`).

Setup +10.61 ps and hold +6.07 ps over both modes and all corners; port skew, clock-pin slew, slew and capacitance,
IR drop, DRC and LVS pass. The timing, IR-drop and power figures of release 1.1 are estimates, because they rest on
the typical-only SRAM and register-file views, and release 1.1 derated those views' delays but not their setup and
hold checks. `runs/signoff.csv` at commit 86d595d holds this run's figures. Main no longer builds this design, because its RTL and
constraints changed after it. To build release 1.1 exactly:

    git checkout c1e43d4
    make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12

The commit that records the release carries the tag `v1.1` where tags were fetched; a clone of the branch alone has
no tag, so the commit is the name to use. Detailed routing, the trunk stage, the ECO and the electrical repair peaked
at 39.0, 42.6, 45.1 and 42.9 GB on 12 threads, so the machine needs about 48 GB and these stages run alone; the
stages took about 5 h 30 min in release_6.

Nothing was open in `signoff/pending` for release 1.1. Open beyond the targets: 6.40% of the standard-cell area is hold
buffers that no corner's hold check needs (11,743 buffers, `runs/release_6/hold_buffers.txt`), within the 10% limit for all hold
buffers; recovering them is later work.

Release 1.0 is commit 81e3004, run `release_5` (`git checkout 81e3004`, then `make signoff`). Its sign-off command
gave SIGNOFF PASS, and the project's clock-tree report missed two targets on it: core_clk's worst insertion at SS,
362.7 ps, and its skew over every sink at SS, 86.0 ps.

How release 1.1 closed the clock-tree targets (run records trunk_trial_1 to trunk_trial_3 and release_6):

- The latest core_clk registers of release_5 sat beside the west pin, and their clock crossed to the tree's centre
  and back over about 320 um of minimum-width wire (111 ps at SS). A flow stage before the ECO (`make trunk`,
  `flow/trunk.tcl`) routes the tree's inner nets of 8 ps or more of wire delay (in release 1.1 all but the root net;
  since release_9 the root net too) again at three times the minimum width on M6 and M7 (an even multiple breaks the deck's M6.W.3 / M7.W.3 rules, as
  `trunk_trial_1` found), and the ECO balances and repairs on the extraction of that routed trunk (in
  `trunk_trial_1` it had balanced on an estimate and missed hold at FF by 11.37 ps). `CLOCK_TRUNK_MIN_PS=` on make's
  command line builds without it.
- The ECO's balancing judges SS and FF and counts the macro clock pins as sinks.
- A stage after the ECO (`flow/eco_slew.tcl`) repairs slew and capacitance on the routed extraction, places its new
  cells with every other cell locked and routes every net again in detail along its global route: in
  `trunk_trial_3`, which met every clock-tree target, one net that the ECO's repair had judged on placement
  estimates stood at 337 ps of slew at SS once routed (limit 320) and failed sign-off. In release_6 it repaired the
  same 26 pins, and the threshold-voltage step closed setup after it.

This is one flat level, so the sign-off run's timing is the flat timing. The views of `make views` from release_6's
build read back in full (`runs/release_6/views_readback.txt`).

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

Figures of the routed design are from run `release_11` (release 1.2: RTL c25ab58, stages to commit 3af9f78) and its
sign-off run, unless the row says otherwise; the Run column names the run and commit of each figure. Release 1.1's
figures (run `release_6`, commit c1e43d4) are in its run record.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| 64 KB message drain, first to last put beat | at most 2,048 core cycles | 2,048 (`bench_drain_cycles`); 52 cycles from first read data to first put beat | sign-off `bench`, `release_11`, 3af9f78 |
| Line rate, 24 long messages, 490 ns host latency | 25 GB/s at the put port | 28.2 GB/s at WINDOW 8 (and at 16 and 24 in a local build) | bench `test=workload`, d2f6142 |
| Doorbell to first read request | at most 8 core cycles | at the pins at most 9.28 ns, against 12.53 ns (8 core cycles plus 4 host cycles for the crossing and the AR port register) | bench, seven runs, d2f6142 |
| Size | about 50,000 cells, WINDOW 8 to 24 | 85,567 at synthesis with WINDOW 8, the smallest accepted; the planned size is corrected, not met | sign-off `size`, `release_11`, 3af9f78 |
| Starting utilization | 52% | 52.02% at the floorplan (core less keep-out) | `utilization`, floorplan database of `release_11` (from release_7's synthesis of c25ab58) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | WNS >= 0 | met: +11.5 ps (functional mode, SS; worst over both modes); an estimate (typical-only macro views, their delays and checks derated by 10%) | sign-off `slack`, `release_11`, 3af9f78 |
| Hold at SS, TT and FF | WNS >= 0 | met in func and shift at SS, TT and FF (worst +8.9 ps, at FF; +16.0 ps at TT); an estimate (typical-only macro views, derated by 10%) | sign-off `slack`, `release_11`, 3af9f78 |
| Skew / insertion per domain, functional mode | 80 ps / 350 ps | core_clk skew over every sink (registers and macro clock pins) 67.6 / 58.3 / 60.9 ps at SS / TT / FF, worst insertion 342.6 / 279.4 / 250.6 ps, met; host_clk 78.5 / 74.7 / 72.3 ps and 333.5 / 280.3 / 249.6 ps, met; ring_clk 7.6 / 5.3 / 6.0 ps and 312.9 / 233.7 / 188.7 ps, met | `clock_tree_report` (sign-off parasitics), `release_11`, 3af9f78 |
| Global routing | no overflow, signals on M2 to M7 | 0 overflow (871,828 um, `release_8`'s global route, which release_10 and release_11 keep); detailed routing, the trunk stage, the ECO, the electrical repair and the touch-up (release_10's) ended with 0 violations (699,401 um) | `release_8`, 9bc85cc; `release_10`, b15e280 |
| Routing, DRC, LVS, antennas | clean | `routing`, `drc` and `lvs` pass; the kit has no antenna rules | sign-off, `release_11`, 3af9f78 |
| Clock-domain crossings, structure, equivalence, RTL | every crossing listed and of its scheme | pass | sign-off, `release_11`, 3af9f78 |
| Port skew, clock-pin slew | registers on port paths within 5% of the period of the mean; 60 ps | met at every corner, in both modes (port registers within 40.0 ps of the mean in the functional mode and 48.0 ps in shift mode; clock-pin slew 52.2 ps at worst) | sign-off `clocks`, `release_11`, 3af9f78 |
| Slew, capacitance | Liberty's limits | met (worst slew 288.0 ps at FF against 320) | sign-off `electrical`, `release_11`, 3af9f78 |
| Hold buffers | under 10% of standard-cell area | met: 9.44% (17,265 buffers, 1,407.8 um2 of 14,915.2 um2); core 1,246.7, host 121.0, ring 10.8 um2; 0.23 / 0.92 / 2.74% are needed by the hold checks at SS / TT / FF, and 6.69% by none | `hold_buffers`, `release_11`, 3af9f78 |
| SLVT share | at most 32% of cells | 5.88% (6,150 of 104,655) | `vt_share`, `release_11`, 3af9f78 |
| Static IR drop | within 2% per rail | 0.83% (5.80 mV at 0.70 V, the worse rail); an estimate (typical-only macro views) | sign-off `ir`, `release_11`, 3af9f78 |
| Power, workload at TT | reported, no limit | 153.8 mW, an estimate (typical-only macro views) | sign-off `power`, `release_11`, 3af9f78 |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 runs pass on the synthesized and final netlists | sign-off `gatesim`, `release_11`, 3af9f78 |
| Scan shift through every chain | every chain | 16 chains of 1,172 to 1,173 (18,756 flops, 2 lockup latches), no failing chain | `scan_shift_sim`, `release_11`, 3af9f78 |
| Mutants caught | 85% over all modules, 70% in control logic | 90%; control logic 95%; the survivors and their reasons are in `tb/mutant_survivors` | sign-off `mutants`, `release_11`, 3af9f78 |
| Coverage | 90% of lines and branches | 99.1% lines, 97.4% branches | sign-off `coverage`, `release_11`, 3af9f78 |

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
project's own scripts stand in `signoff/pending` with their figures; on `release_11` there are none.

## Documents

| Title | Contents | File |
|---|---|---|
| Tailwind-RVE plan | the specification of the design, with the floorplan, clocking and the derived budgets | `doc/plan.rst` |
| Tailwind-RVE interface | ports, formats, registers and the outcome of every conflict and reset | `doc/interface.rst` |
| Tailwind-RVE design review | the review findings and the run that covers each | `doc/design_review.rst` |
| Tailwind-RVE integration notes | what chip integration must provide, and the hand-off views | `doc/integration.rst` |
| Tailwind-RVE exception list | every timing exception and case analysis, with its reason and count | `doc/exceptions.rst` |
| Runs | the table of runs and a record of each run that decided something | `runs/README.rst` |
