release-3: make release from a clean checkout, release 1.2
=========================================================

This run ran ``make release`` once in one piece from a clean clone of the
repository at commit ``22a34ab``, with an empty build folder (a link to a
new folder under ``/var/cache``), at four flow threads and eleven sign-off
jobs (``SIGNOFF_JOBS=11 FLOW_THREADS=4 make release``). It takes the steps
of ``make signoff`` with every whole sign-off run in the sign-off command's
release mode (``--release``): every check runs, no item may be open, and
each run's figures are held to ``runs/signoff.csv``, which run ``grade-1``
recorded in the working tree. It took 7,893 s (from 14:10 to 16:21 UTC);
``runs/release-3/steps.txt`` gives each step's verdict and time, as the
script printed them.

A first start of the same run at eight sign-off jobs was stopped after ten
minutes, in its first sign-off run, and started again from an empty build
folder at eleven jobs, to leave three cores for the top's drc draws below.
Those drc runs (three jobs) and ``make eco-cases`` (one thread, 23 s)
ran on the machine beside this run; nothing else did.

Commit ``22a34ab`` differs from ``38b9617``, the last commit of run
``grade-1``, only in the flat timing recipe: its four sessions run side by
side at three threads each. Release 1.2 is signed off at this commit.

Result: 51 steps passed, 0 open, 0 failed; every release run SIGNOFF PASS,
with its ``record`` check passed.

Layouts
-------

The clean checkout rebuilt the layouts of the working tree byte for byte.
``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``6_final.v`` of
``willet_sl``, ``willet_ingest`` and ``willet_xt``, the ECO superlayer's
``6_final.def`` and ``6_final.gds`` and the second stepping's top GDS were
compared with ``cmp``. They are the layouts that run ``grade-1`` signed
off, which were built there stage by stage.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Power (mW), IR drop
     - Time (s)
   * - ``willet_sl-base``
     - SIGNOFF PASS, 29 checks
     - +6.5 / +11.6
     - 40.89, 0.56%
     - 975
   * - ``willet_ingest``
     - SIGNOFF PASS, 28 checks
     - +7.5 / +11.2
     - 12.99, 0.25%
     - 698
   * - ``willet_xt-base``
     - SIGNOFF PASS, 31 checks
     - +11.8 / +8.9
     - 183.48, 1.83%
     - 1,467
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 30 checks (``frozen`` on ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order``, ``outline``)
     - +6.7 / +11.6
     - 40.95, 0.56%
     - 753
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 31 checks
     - +11.8 / +8.9
     - 183.74, 1.83%
     - 1,206

All runs are at 833.3 ps (``period_ns`` 0.8333). Each has one check more
than in ``grade-1``, the ``record`` check, which held its figures to the
record (22 of 22 at the top) and passed. The excerpts are in
``runs/release-3/``. The top's drc ran on the deck's default draw of 274
of its 1,369 windows in each revision.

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
     - 29 of 30
     - 20 of 20
     - 4: ``ingest_mask.v`` line 48, bit 5 of a constant inverted in the
       forwarded word's shift
   * - ``willet_xt-base``, ``willet_xt-eco``
     - 29 of 30
     - 20 of 20 (1 equivalent)
     - 9: ``sl_xt_table.v`` line 18, ``~scan_en`` stuck at 1 in the
       chip enable, which only the extra bench ``scan_tables`` drives
       and a release run leaves out

Flat timing
-----------

``make flat-timing``, ``flat-timing-1125``, ``flat-timing-eco`` and
``flat-timing-eco-1125`` gave the figures of run ``grade-1`` in every mode
and corner (``runs/release-3/flat_timing.txt``), each step 244 to 333 s
with its four sessions side by side. No endpoint failed in either revision
at either period:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 833.3 ps: setup / hold (ps)
     - 888.9 ps: setup / hold (ps)
   * - ``func`` SS
     - +11.8 / +28.1
     - +67.4 / +28.1
   * - ``func`` FF
     - +162.0 / +8.9
     - +217.6 / +8.9
   * - ``shift`` SS
     - +168.4 / +13.6
     - +224.0 / +13.6
   * - ``shift`` FF
     - +478.2 / +9.0
     - +533.8 / +9.0

The second stepping's figures are the base's in every cell of the table.

Own checks and views
--------------------

Every own check passed, and each check's run on a bad input failed as it
should: superlayer utilization 52.0% against 52% (8,777 um2 of cells),
ingest 53.3% against 54%, 442 spares and ties of 41.67 um2 in eight
clusters against 45 um2, SLVT 24.7%, 9.0% and 8.1% of the superlayer's,
ingest's and top's cells and 21.9% over the chip against 32%, channels at
most 10.368 um against 12 um, the levels' clock references 24.0 ps apart
at fast against 30 ps, clock slew at most 55.2 ps (the ingest at slow,
limit 60 ps), the fitter loop at six registers in both revisions, the
scan flush of every level's chains, the ECO's cell count (0 added,
removed, resized or moved) and masks (M2 to M5 and V1 to V4, 8 of 31
layers), and the equivalence of the ECO netlist with the patched RTL.
``make handoff`` collected 44 views of each revision (1,792.9 and
1,789.6 MB).

Beside the run
--------------

* The top's drc check on ``--seed 2`` and ``--seed 3`` of the second
  stepping's GDS, on the working tree's files of run ``grade-1``, which
  this run rebuilt byte for byte: PASS on 274 windows each (3,710 s and
  2,906 s at three jobs; ``runs/release-3/drc_seeds_eco.txt``). With the
  default draw of the whole runs and run ``grade-1``'s base draws, both
  revisions passed all three draws.
* ``make eco-cases`` at commit ``5987ef8``, which passes the design
  description's period (0.8333 ns) to each case: 13 of 13 cases BENCH
  PASS with 0 mismatches on the patched RTL in the four-state simulator
  (``runs/release-3/eco_cases.txt``).

Not run here
------------

The extra bench ``scan_tables`` is left out of a release run, so the top's
mutant score is by the twelve bench runs alone. ``make signoff`` from a
clean checkout is a run of its own (``clean-2``).
