release-2: make release from a clean checkout, release 1.1
=========================================================

This run ran ``make release`` once in one piece from a clean clone of the
repository at commit ``1435a61``, with an empty build folder (a link to a
new folder under ``/var/cache``), at four flow threads and eight sign-off
jobs (``SIGNOFF_JOBS=8 FLOW_THREADS=4 make release``). It takes the steps
of ``make signoff`` with every whole sign-off run in the sign-off command's
release mode (``--release``): every check runs, no item may be open, and
each run's figures are held to ``runs/signoff.csv``, which run ``clean-1``
recorded. Nothing else ran on the machine beside it. It took 13,235 s
(from 01:56 to 05:37 UTC); ``runs/release-2/steps.txt`` gives each step's
verdict and time, as the script printed them.

Result: 49 steps passed, 0 open, 0 failed; every release run SIGNOFF PASS,
with its ``record`` check passed.

Layouts
-------

The clean checkout rebuilt the layouts of the working tree byte for byte.
``6_final.def`` and ``6_final.gds`` of ``willet_sl``, ``willet_ingest`` and
``willet_xt``, the ECO superlayer's ``6_final.def`` and ``6_final.gds`` and
the second stepping's top GDS were compared. They are the layouts that run
``clean-1`` signed off.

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
     - SIGNOFF PASS, 29 checks
     - +15.8 / +5.0
     - 38.62
     - 1,367
   * - ``willet_ingest``
     - SIGNOFF PASS, 28 checks
     - +10.0 / +12.0
     - 11.96
     - 1,056
   * - ``willet_xt-base``
     - SIGNOFF PASS, 31 checks
     - +19.0 / +3.9
     - 172.78
     - 2,476
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 30 checks (``frozen`` on ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order``, ``outline``)
     - +16.0 / +5.0
     - 38.66
     - 1,186
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 31 checks
     - +19.0 / +3.9
     - 172.97
     - 2,226

Each run has one check more than in ``clean-1``, the ``record`` check,
which held its 21 or 22 figures to the record and passed. The excerpts are
in ``runs/release-2/``. The top's drc ran on the deck's default draw of 274
of its 1,369 windows in each revision, and the superlayer's on 51 of 252.

The mutant check's survivors, as the reports list them:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ``willet_sl-base``, ``willet_sl-eco``
     - 30 of 30
     - 20 of 20 (2 equivalent)
     -
   * - ``willet_ingest``
     - 26 of 30
     - 20 of 20
     - 4, 23: ``ingest_mask.v`` line 48, the forwarded word of a mask
       write that lands as a hit reads it (shift bit 5 inverted; bit 2
       stuck at 0); 25: ``ingest_link.v`` line 94, ``win_hi[7]`` stuck at
       0 in link 3's window compare; 26: ``ingest_link.v`` line 49, link
       3's ``held`` set by reset
   * - ``willet_xt-base``, ``willet_xt-eco``
     - 29 of 30
     - 20 of 20 (1 equivalent)
     - 8: ``sl_xt_table.v`` line 18, ``~scan_en`` stuck at 1 in the
       chip enable, which only the extra bench ``scan_tables`` drives
       and a release run leaves out

Every score meets its bar, and the ingest partition's meets it exactly
(26). The ingest survivors are the same four in release 1.0's release run
``release-1``. No committed case makes a mask write land in the cycle
that a hit reads the same word, sets bit 7 of the window's upper bound
with link 3 carrying a hit between the two bounds, or offers hits on link
3 in the cycles after a core reset with the event time changed across
it; they are a known weakness of the bench (*willet-xt release 1.1*, Open
items).

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-eco`` gave the figures of run
``clean-1`` in every mode and corner (``runs/release-2/flat_timing.txt``
and ``flat_timing_eco.txt``). No endpoint failed in either revision:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base: setup / hold (ps)
     - Second stepping: setup / hold (ps)
   * - ``func`` SS
     - +15.8 / +19.6
     - +16.0 / +19.6
   * - ``func`` FF
     - +195.6 / +5.0 (inside ``u_sl1``)
     - +195.6 / +5.0 (inside ``u_sl1``)
   * - ``shift`` SS
     - +584.6 / +19.6
     - +584.6 / +19.6
   * - ``shift`` FF
     - +722.9 / +3.9 (the top)
     - +722.9 / +3.9 (the top)

Own checks and views
--------------------

Every own check passed with the figures of ``clean-1``, and each check's
run on a bad input failed as it should: utilization 51.9% with 390 spares
and ties of 35.31 um2 in eight clusters, clock slew at most 59.5 ps at
the slow corner (the top, limit 60 ps), the ECO's cell count (0 added,
removed, resized or moved) and masks (M2 to M5 and V1 to V4, 8 of 31
layers). ``make handoff`` collected 44 views of each revision (1,811.9 and
1,808.3 MB), every run in the manifests SIGNOFF PASS.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``synth``
     - passed
     - 23
   * - ``final-willet_sl``
     - passed
     - 134
   * - ``final-willet_ingest``
     - passed
     - 132
   * - ``final-views-willet_sl``
     - passed
     - 16
   * - ``final-views-willet_ingest``
     - passed
     - 13
   * - ``impl-views-willet_sl``
     - passed
     - 17
   * - ``final-willet_xt``
     - passed
     - 147
   * - ``signoff-willet_sl``
     - SIGNOFF PASS, 29 checks
     - 1,367
   * - ``signoff-willet_ingest``
     - SIGNOFF PASS, 28 checks
     - 1,056
   * - ``signoff-willet_xt``
     - SIGNOFF PASS, 31 checks
     - 2,476
   * - ``check-willet_sl``
     - passed
     - 8
   * - ``clock-slew-willet_sl``
     - passed
     - 18
   * - ``layout-check-willet_sl``
     - passed
     - 10
   * - ``scan-flush-willet_sl``
     - passed
     - 8
   * - ``clock-slew-willet_ingest``
     - passed
     - 15
   * - ``layout-check-willet_ingest``
     - passed
     - 6
   * - ``scan-flush-willet_ingest``
     - passed
     - 4
   * - ``clock-slew-willet_xt``
     - passed
     - 11
   * - ``layout-check-willet_xt``
     - passed
     - 23
   * - ``scan-flush-willet_xt``
     - passed
     - 15
   * - ``loop-check``
     - passed
     - 2
   * - ``xcheck``
     - passed
     - 0
   * - ``xcheck-netlist``
     - passed
     - 8
   * - ``flat-timing``
     - passed
     - 1,340
   * - ``layout-check-fails``
     - passed
     - 38
   * - ``scan-flush-fails``
     - passed
     - 11
   * - ``xcheck-fails``
     - passed
     - 1
   * - ``flat-timing-fails``
     - passed
     - 394
   * - ``loop-check-fails``
     - passed
     - 2
   * - ``grid-width-fails``
     - passed
     - 2
   * - ``eco``
     - passed
     - 130
   * - ``eco-top``
     - passed
     - 38
   * - ``eq-eco``
     - passed
     - 37
   * - ``loop-check-eco``
     - passed
     - 1
   * - ``clock-slew-eco``
     - passed
     - 18
   * - ``layout-check-eco``
     - passed
     - 11
   * - ``scan-flush-eco``
     - passed
     - 6
   * - ``eco-masks``
     - passed
     - 206
   * - ``spare-picture``
     - passed
     - 4
   * - ``eco-top-compare``
     - passed
     - 27
   * - ``signoff-eco-willet_sl``
     - SIGNOFF PASS, 30 checks
     - 1,186
   * - ``signoff-eco-willet_xt``
     - SIGNOFF PASS, 31 checks
     - 2,226
   * - ``flat-timing-eco``
     - passed
     - 1,591
   * - ``eco-compare-fails``
     - passed
     - 16
   * - ``eco-masks-fails``
     - passed
     - 251
   * - ``eq-eco-fails``
     - passed
     - 104
   * - ``eco-top-compare-fails``
     - passed
     - 32
   * - ``eco-window-fails``
     - passed
     - 4
   * - ``handoff``
     - passed
     - 50

Not run here
------------

A second draw of the drc deck's windows (``--seed``) was not made in this
run; run ``clean-1`` ran ``--seed 2`` and ``--seed 3`` on the same GDS
files. The extra bench ``scan_tables`` is left out of a release run, so
the top's mutant score is by the twelve bench runs alone.
