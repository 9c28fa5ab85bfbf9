willet-xt release 1.1
=====================

Release 1.1 puts spare cells into the superlayer master's base layout and
takes release 1.0's second stepping to a change that alters only metal and
via layers. Requirement 7 holds the second stepping back until the tracking
group approves it from beam-test data; a change that arrives that late is
cheapest and quickest to silicon as a metal-only stepping, which reuses the
base's front-end masks. The RTL, ``eco/second_stepping.patch``, the ingest
partition and the top's own logic and layout are release 1.0's.

Status: candidate. Every level of both revisions has been built and the
superlayer's two revisions signed off in the working tree; the
clean-checkout runs that the release needs are listed under Open items.
Until they pass, release 1.0's all-layer second stepping is the one that
ships.

Building either release
-----------------------

Release 1.0 is the tag ``v1.0`` (commit ``816b56b``); ``git checkout
v1.0`` and ``make release`` rebuild and sign it off, as *willet-xt release
1.0* describes. Nothing that it reads has moved since. Release 1.1 is built
from this branch by ``make signoff`` (recording runs) or ``make release``
(release runs against ``runs/signoff.csv``).

What each revision contains
---------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Base revision
     - Second stepping
   * - RTL
     - release 1.0's
     - release 1.0's, with ``eco/second_stepping.patch`` applied by make to
       a copy
   * - ``willet_sl``
     - release 1.0's routed layout (``5_fill``, byte for byte) with 374
       spare gates and 16 ties in eight clusters in its free sites, their
       tie nets routed (*willet-xt floorplan*, Spare cells; run
       ``spare-1``)
     - the patch mapped onto 171 of the spares (``make eco``, stage
       ``eco_spares``): no cell added, removed, moved or resized, fill
       included; M2 to M5 and V1 to V4 change (run ``eco-2``)
   * - ``willet_ingest``
     - release 1.0's layout, byte for byte
     - the base layout
   * - ``willet_xt``
     - release 1.0's top layout, byte for byte (laid out against the
       superlayer's views before the spares, which equal release 1.0's),
       merged with the 1.1 superlayer's GDS
     - the base top's own layout, merged again with the ECO superlayer's
       GDS (``make eco-top``)
   * - hand-off views
     - ``make handoff-base``
     - ``make handoff-eco``

Neither revision's layouts nor views are committed: make rebuilds them
byte for byte from the committed sources.

Runs
----

* ``spare-1``: the 1.1 base, its two candidates and their trials, and the
  superlayer's whole sign-off (SIGNOFF PASS, 28 checks).
* ``eco-2``: the metal-only second stepping on the accepted base, its
  per-endpoint stage 2 table, masks, checks and the superlayer's ``eco``
  sign-off (SIGNOFF PASS, 29 checks, ``frozen`` on ``base_layers``).
* ``clean-1``: ``make signoff`` once in one piece from a clean checkout
  with an empty build folder, at commit ``e893278``, four flow threads and
  eight sign-off jobs: every level of both revisions from the sources to
  GDS, every whole sign-off run recording its figures, the project's own
  checks and each check's run on a bad input, flat timing of both
  revisions and the hand-off views.
* The top's drc check on three draws of its windows for each revision (the
  default draw in ``clean-1``, and ``--seed 2`` and ``--seed 3`` in the
  working tree on the same GDS files).

Sign-off
--------

