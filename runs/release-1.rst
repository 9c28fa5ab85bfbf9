release-1: make release from a clean checkout, both revisions
=============================================================

``make release`` ran once in one piece from a clean checkout of commit
``816b56b`` with an empty build folder, at four flow threads and eight
sign-off jobs (``SIGNOFF_JOBS=8 FLOW_THREADS=4 make release``), in
8,814 s. It runs the steps of ``make signoff`` with every sign-off run in
the sign-off command's release mode (``--release``): every check runs, no
item may be open, and each run's figures are held to ``runs/signoff.csv``,
which the runs ``route-4``, ``eco-1`` and ``route-5`` recorded on the same
layouts. The three layouts came out byte for byte as in the working tree
of ``route-5`` (``6_final.def`` and ``6_final.gds`` of each level compared).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``synth``
     - passed
     - 17
   * - ``final-willet_sl``
     - passed
     - 103
   * - ``final-willet_ingest``
     - passed
     - 102
   * - ``final-views-willet_sl``
     - passed
     - 13
   * - ``final-views-willet_ingest``
     - passed
     - 10
   * - ``final-willet_xt``
     - passed
     - 103
   * - ``signoff-willet_sl``
     - SIGNOFF PASS
     - 933
   * - ``signoff-willet_ingest``
     - SIGNOFF PASS
     - 812
   * - ``signoff-willet_xt``
     - FAILED: drc and mutants stopped with errno 28, no space left on device; every other check passed and matched the record
     - 831
   * - ``clock-slew-willet_sl``
     - passed
     - 12
   * - ``layout-check-willet_sl``
     - passed
     - 7
   * - ``scan-flush-willet_sl``
     - passed
     - 5
   * - ``clock-slew-willet_ingest``
     - passed
     - 9
   * - ``layout-check-willet_ingest``
     - passed
     - 4
   * - ``scan-flush-willet_ingest``
     - passed
     - 3
   * - ``clock-slew-willet_xt``
     - passed
     - 7
   * - ``layout-check-willet_xt``
     - passed
     - 14
   * - ``scan-flush-willet_xt``
     - passed
     - 10
   * - ``loop-check``
     - passed
     - 1
   * - ``xcheck``
     - passed
     - 1
   * - ``xcheck-netlist``
     - passed
     - 6
   * - ``flat-timing``
     - passed
     - 1,033
   * - ``layout-check-fails``
     - passed
     - 30
   * - ``scan-flush-fails``
     - passed
     - 9
   * - ``xcheck-fails``
     - passed
     - 1
   * - ``flat-timing-fails``
     - passed
     - 324
   * - ``loop-check-fails``
     - passed
     - 1
   * - ``grid-width-fails``
     - passed
     - 1
   * - ``eco``
     - passed
     - 95
   * - ``eco-top``
     - passed
     - 24
   * - ``eq-eco``
     - passed
     - 27
   * - ``loop-check-eco``
     - passed
     - 1
   * - ``clock-slew-eco``
     - passed
     - 13
   * - ``eco-top-compare``
     - passed
     - 16
   * - ``signoff-eco-willet_sl``
     - SIGNOFF PASS
     - 942
   * - ``signoff-eco-willet_xt``
     - SIGNOFF PASS
     - 1,826
   * - ``flat-timing-eco``
     - passed
     - 1,347
   * - ``eco-compare-fails``
     - passed
     - 5
   * - ``eq-eco-fails``
     - passed
     - 87
   * - ``eco-top-compare-fails``
     - passed
     - 25
   * - ``eco-window-fails``
     - passed
     - 4
   * - ``handoff``
     - FAILED: the top's report was missing, since its release run was being made again beside it
     - 0

The first release run of ``willet_xt-base`` in ``make release`` stopped
its drc and mutants checks with errno 28: the machine's disk had filled up
with the scratch runs of ``route-5``. Every other check of that run passed
and held its figures to the record. With the scratch runs removed, the
top's release run was made again in the same checkout (``make
signoff-run-willet_xt SIGNOFF_RECORD=--release``): SIGNOFF PASS, 31
checks, in 1,967 s. The hand-off step of ``make release`` had found that
run's report missing while it was being made, and ``make handoff`` was then
run again in the same checkout.

.. list-table::
   :header-rows: 1

   * - Run again in the same checkout
     - Result
     - Time (s)
   * - ``make signoff-run-willet_xt SIGNOFF_RECORD=--release``
     - SIGNOFF PASS, 31 checks
     - 1,967
   * - ``make handoff``
     - passed: 44 views of each revision (1,804 and 1,813 MB), every run in the manifests SIGNOFF PASS
     - 43

Excerpts of each release run's report are in ``runs/release-1/``, with the
step list of the whole run (``make_release.txt``) and the flat timing of
both revisions.

Not run here
------------

A second draw of the DRC deck's windows (``--seed``): every DRC figure
covers the deck's default draw of 274 of the top's 1,369 windows. A
release run leaves out the extra bench ``scan_tables``, so the top's
mutant score there is by the twelve bench runs alone.
