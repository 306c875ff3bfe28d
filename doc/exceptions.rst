===========================
Tailwind-RVE exception list
===========================

The block is timed in two modes, each with its own constraint file:
``constraints/func.sdc`` for functional mode and ``constraints/shift.sdc`` for
scan shift. Almost every path is an ordinary path of its clock. The
exceptions below are the few places where that is not true: the five
clock-domain crossings, the three asynchronous reset pins, the scan enable
and the two lockup latches. Every one has its reason written beside it in the
constraint file, and the reasons are repeated here in short. No path is made
false to hide a miss, and every crossing keeps a hold check (a zero minimum
delay) beside its maximum delay.

The counts come from ``scripts/exception_counts.tcl`` (``make
exception-counts``), which sources each mode's constraint file on the routed
database, records every exception command as it runs, and counts the objects
that each of its queries matched. For maximum and minimum delays it also
counts the endpoints that the exception covers and how many of those are
launched and captured by one clock. The script stops on an exception command
or option that it has no rule for, so a new kind of exception cannot slip
past it (``make exception-counts-selftest`` shows this on a
``-reset_path`` option). The figures below are from the routed database of
run ``full_pass_1`` (RTL 10f342d) with the constraint files of commit
8a9b656. The script's output is kept in
``runs/excerpts/views_exception_counts.txt``. On the final database of run
``release_5`` (RTL 145416c, constraint files of commit 81e3004) every
exception matched the same objects and endpoints
(``runs/release_5/exception_counts.txt``).


Functional mode
===============

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Exception
     - Objects matched by query
     - Count in full_pass_1 and release_5
     - Reason
   * - ``set_case_analysis 0``
     - ``scan_en`` port
     - 1 port
     - The chip holds scan enable low in functional mode, at every scan flop
       and clock gate.
   * - ``set_max_delay 800``, ``set_min_delay 0``, both
       ``-ignore_clock_latency``
     - From the reset ports ``core_rst_n``, ``host_rst_n``, ``ring_rst_n``
     - 3 ports, 6 endpoints, all 6 inside one clock
     - A reset pin reaches only the first two flops of its synchronizer,
       which catch it at once and release it on the second edge. The bound
       replaces their recovery and removal checks (see below).
   * - ``set_max_delay 800``, ``set_min_delay 0``, both
       ``-ignore_clock_latency``
     - To the first stage of every Gray pointer synchronizer,
       ``*u_sync_*pointer*u_stage1/D``
     - 46 pins, 46 endpoints, none inside one clock
     - Gray pointers of the two-clock FIFOs change one bit per write or
       read. The bound keeps every bit within one destination cycle.
   * - The same pair
     - To the first stage of every other synchronizer,
       ``*u_sync_*u_stage1/D`` without ``pointer``
     - 12 pins, 12 endpoints, 3 inside one clock
     - Toggles, link phases, reset statuses and caught reset pins are levels
       held for many cycles. The 3 paths inside one clock are the caught
       reset of each domain (see below).
   * - The same pair, ``-to host_clk``
     - From the ``core_clk`` registers named ``*_held*``
     - 1,208 instances, 163 endpoints in ``host_clk``, none inside one
       clock
     - AR and AW requests wait in ``core_clk`` entries until ``host_clk``
       sees the write pointer.
   * - The same pair, ``-to core_clk``
     - From the ``host_clk`` registers named ``*_held*``
     - 4 instances, 1 endpoint, none inside one clock
     - B responses wait in ``host_clk`` entries until ``core_clk`` sees the
       write pointer.
   * - The same pair, ``-to core_clk``
     - From the ``ring_clk`` registers named ``*_held*``
     - 49 instances, 47 endpoints, none inside one clock
     - Configuration requests stay stable in ``ring_clk`` until ``core_clk``
       sees the toggle.
   * - The same pair, ``-to ring_clk``
     - From the ``core_clk`` registers named ``*_held*``
     - 1,208 instances, 32 endpoints, none inside one clock
     - Configuration responses stay stable in ``core_clk`` until
       ``ring_clk`` sees the toggle.
   * - ``set_max_delay 800``, ``set_min_delay 0``, both
       ``-ignore_clock_latency``
     - Through the lockup latch outputs ``scan_lockup_*/Q``, to the three
       functional clocks
     - 3 clocks, 2 pins
     - A lockup latch drives only the scan input of the next segment of its
       chain, in another domain, and functional mode never selects a scan
       input. Under the functional clocks these paths are crossings that
       carry nothing, and they get the bound of every other crossing. Shift
       mode times them under its one clock.

The held registers are found by their launching clock and their name, so one
query serves both crossings that leave ``core_clk``. Each exception counts
only the paths that end in the clock it names, which is why 1,208 registers
give 163 endpoints towards ``host_clk`` and 32 towards ``ring_clk``.

The lockup-latch exception has stood in ``constraints/func.sdc`` since
commit c071996. The sign-off run of ``full_pass_1`` was made before it and
reported the path from ``scan_lockup_14_941`` as a setup miss of 423 ps in
functional mode, timed as a single-cycle path between the two clocks. At
first the exception was a false path. Sign-off's crossing check then found
these two crossings without a bound, since a false path overrides a max
delay, so the exception is now the crossings' own bound. Both latches cross
domains (in ``closure_1``, ``scan_lockup_14_974`` from ``core_clk`` to a
``host_clk`` flop, ``scan_lockup_15_964`` from ``host_clk`` to a
``ring_clk`` flop), so the bound covers no path inside one clock. Each
latch output ends at exactly one pin, the ``SI`` of
``u_host_axi.axi_araddr[24]`` and of ``u_ring_node.ring_out_data[30]`` in
the scan chain listing of ``closure_1``.


Shift mode
==========

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Exception
     - Objects matched by query
     - Count in full_pass_1 and release_5
     - Reason
   * - ``set_case_analysis 1``
     - ``scan_en`` port
     - 1 port
     - Shift holds scan enable high at every scan flop and clock gate.
   * - ``set_max_delay 800``, ``set_min_delay 0``, both
       ``-ignore_clock_latency``
     - From the reset ports
     - 3 ports, 6 endpoints, all 6 inside one clock
     - As in functional mode.

In shift mode one clock, ``shift_clk``, drives all three trees, and the
crossings are timed as ordinary paths of it. They therefore need no
exception there, and the lockup latches are timed like any other scan path.


Implementation constraints
==========================

The flow reads ``constraints/flow.sdc`` after the clock tree. It is no
sign-off mode. It sources ``constraints/func.sdc`` with ``scan_en`` left
free, so the case analysis of functional mode is not applied, and it adds
``shift_clk`` on the three clock pins beside the functional clocks, so that
repair sees shift-mode hold between the trees. Its own exception is one
``set_clock_groups -physically_exclusive`` between the group of the three
functional clocks and ``shift_clk`` (4 clocks), because the two sets never
run together. The other 15 exceptions are those of functional mode with the
same counts.

Since commit 7bfe353 it adds two more, for shift mode's hold between the
trees. The functional zero minimum delays on the synchronizer inputs (the
gray pointers' and the levels' first stages) name no launch clock, so in this
file they also covered the paths of ``shift_clk`` into those inputs, which
then met hold without clock latency, and no repair saw the shift-mode misses
that sign-off reported there (-78 to -82 ps in run release_1).
``set_min_delay 0 -from [get_clocks shift_clk]`` to the same two groups of
inputs, with clock latency, is the more specific exception for those paths
and gives the same required time as shift mode's ordinary hold check: on one
gray-pointer bit, with 50 ps of latency set at the launch flop and 120 ps at
the capture flop, both read -39.41 ps of slack (run record release_2). These
two are no exceptions of a sign-off mode; they make the flow's view of shift
mode equal to sign-off's. The file also gives the functional pins shift
mode's input and output delays, as ``constraints/shift.sdc`` does.


Exceptions inside one clock
===========================

Two exceptions cover paths that start and end in one clock. Both concern the
reset synchronizer ``rve_reset_sync``, which has four flops per domain: two
``DFFASRHQNx1`` flops whose asynchronous set and clear take the pin, and a
two-flop ``rve_sync`` behind them.

The reset pins (6 endpoints in each mode). Each reset pin drives only the
``SETN`` of ``u_stage1`` and the ``RESETN`` of ``u_stage2`` of its own
synchronizer. Assertion is asynchronous by design, and release passes
``u_stage1`` and ``u_stage2`` before anything else sees it, so the two flops
act as a synchronizer for the release edge. A recovery or removal miss there
can only make the release one edge early or late at ``u_stage2``, which the
interface document allows for (section Clocks and resets: each figure is one
edge later when the pin changes within a setup time of an edge). The
remaining risk would be a reset that reaches the logic between clock edges.
The assertion in ``rve_reset_sync`` (``reset changed while the clock was
low``) checks that the domain's reset only moves while its clock is high, and
every testbench run exercises it at start-up and each reset run at its own
phases.

The caught reset into ``rve_sync`` (3 endpoints in functional mode). The
output of ``u_stage2`` rises at any point of the cycle when the pin falls,
which is why it passes two more flops. Its fall, the release, comes from a
clock edge. The bound of 800 ps is tighter than the setup check of any of
the three periods, and the zero minimum delay drops the
clock skew from the hold check between two flops that sit side by side in
one synchronizer. A hold miss there would move the release one edge early
and cannot corrupt a value, because the input is a level held for at least
four cycles (the interface document's minimum reset width). The assertion
above covers the output of this ``rve_sync``, which is the domain's reset.
In shift mode these paths are ordinary paths of ``shift_clk``.
