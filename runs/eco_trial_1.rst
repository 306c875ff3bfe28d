============================================================
eco_trial_1: the ECO stage on full_pass_1's routed database
============================================================

The first run of ``flow/eco.tcl`` (commit f3a102b) took the routed database
of full_pass_1 (RTL 10f342d, ``base/5_route.odb``) as its input, in a build
folder of its own, on four threads. Its purpose was to see the stage work
end to end before the closure run, and to see how far repair with extracted
parasitics takes the misses of full_pass_1.

The stage extracts the routed design with the platform's RC rules (the
cut resistances of ``setRC.tcl`` set on the technology first, as the
extractor otherwise counts every via as a short), reads the result at both
flow corners and loads ``constraints/flow.sdc``, so that the functional
clocks and the shift clock are timed together. Its first figures agree with
the flow's final report of full_pass_1 (-74.6 ps) and with sign-off's worst
shift-mode hold (-84 ps at FF):

::

    eco before
    worst slack max -74.55
    worst slack min -84.49
    tns max -13584.83

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design``
     - 27 slew misses, 34 buffers (the gate clones' SE pins, 0.62 ns)
   * - ``repair_timing -setup``
     - 449 endpoints, WNS -74.6 ps to +0.1 ps, 109 cells resized (87 by
       threshold voltage), 4 cloned, 152 s
   * - ``repair_timing -hold`` (10 ps margin)
     - 5,143 endpoints in both modes, WNS to +10.0 ps with 5,775 hold
       buffers (+2.1% area), 185 s
   * - legalization of the new and resized cells only
     - 5,906 cells, average move 0.1 um, worst 22.1 um
   * - nets to route again
     - 11,850

Repair timed new nets by wire-load models (EST-0027), since the extracted
parasitics cover only the nets that existed. Hold buffers are short nets,
and the after-routing extraction of the stage reports what they really do.

Routing
-------

Detailed routing of the patched design did not finish. Twice the kernel
stopped it (exit 137) in its first iteration, when the router had grown past
36 GB beside about 10 GB of other runs on the machine. The full detailed
route of full_pass_1 peaked at 35.6 GB on 14 threads; the ECO's route on four
threads grew as fast, so its memory follows the design, not the thread
count. In the closure run the ECO's routing runs alone on the machine.

The later stages of the variant were checked separately: ``make`` built the
final report and the GDS of the ``eco`` variant from a copy of the routed
database (``do-finish`` and ``do-gds`` with ``FLOW_VARIANT=eco``) without an
error.

Not done in this trial: routing of the patch, extraction after it, and
sign-off on its result.
