clean-2: make signoff from a clean checkout, release 1.2
========================================================

This run ran ``make signoff`` once in one piece from a clean clone of the
repository at commit ``4f496b9``, with an empty build folder (a link to a
new folder under ``/var/cache``), at four flow threads and twelve sign-off
jobs (``SIGNOFF_JOBS=12 FLOW_THREADS=4 make signoff``). It built every
level of both release 1.2 revisions from the sources to GDS, ran every
level's whole sign-off with ``--record``, the project's own checks and
each check's run on a bad input, the metal-only second stepping and its
checks, flat timing of both revisions at 833.3 and 888.9 ps and the
hand-off views. It started when run ``release-3`` ended and took 6,259 s
(from 16:22 to 18:06 UTC); ``runs/clean-2/steps.txt`` gives each step's
verdict and time, as the script printed them. A run of CI on a clean clone (717 s) ran beside it
for twelve minutes; nothing else ran on the machine.

Commit ``4f496b9`` differs from ``22a34ab``, where release 1.2 is signed
off, in ``make eco-cases`` (the period passed to each case) and in the
constraints and testbench notes; the flow, constraints and sources are the same.

Result: 51 steps passed, 0 open, 0 failed; every whole sign-off run
SIGNOFF PASS. The recording runs left ``runs/signoff.csv`` unchanged byte
for byte: they recorded the figures that run ``grade-1`` had recorded and
that run ``release-3`` was held to.

Layouts
-------

The clean checkout rebuilt the working tree's layouts byte for byte, as in
run ``release-3``: ``6_final.odb`` and ``6_final.gds`` of ``willet_sl``,
``willet_ingest`` and ``willet_xt``, the ECO superlayer's ``6_final.def``
and ``6_final.gds`` and the second stepping's top GDS were compared with
``cmp``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Power (mW)
     - Time (s)
   * - ``willet_sl-base``
     - SIGNOFF PASS, 28 checks
     - +6.5 / +11.6
     - 40.89
     - 639
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +7.5 / +11.2
     - 12.99
     - 590
   * - ``willet_xt-base``
     - SIGNOFF PASS, 30 checks
     - +11.8 / +8.9
     - 183.48
     - 1,130
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 29 checks (``frozen`` on ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order``, ``outline``)
     - +6.7 / +11.6
     - 40.95
     - 632
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 30 checks
     - +11.8 / +8.9
     - 183.74
     - 1,037

All runs are at 833.3 ps. A recording run has no ``record`` check, so each
has one check fewer than in ``release-3``. The excerpts are in
``runs/clean-2/``.

Flat timing
-----------

The four flat timing steps gave the figures of run ``release-3`` in every
mode, corner and period, line for line apart from each session's time
(``runs/clean-2/flat_timing.txt``): no failing endpoint, ``func`` setup
+11.8 ps at 833.3 ps and +67.4 ps at 888.9 ps (SS), hold +8.9 ps (FF),
for both revisions.

Not run here
------------

A second draw of the drc deck's windows (``--seed``) was not made in this
run; the base's were made in run ``grade-1`` and the second stepping's
beside run ``release-3``, on the same GDS files.
