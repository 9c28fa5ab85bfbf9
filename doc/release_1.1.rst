willet-xt release 1.1
=====================

Release 1.1 puts spare cells into the superlayer master's base layout and
takes release 1.0's second stepping to a change that alters only metal and
via layers. Requirement 7 holds the second stepping back until the tracking
group approves it from beam-test data; a change that arrives that late is
cheapest and quickest to silicon as a metal-only stepping, which reuses the
base's front-end masks. The RTL, ``eco/second_stepping.patch``, the ingest
partition and the top's own logic and layout are release 1.0's.

Status: released at commit ``1435a61``. ``make release`` from a clean
checkout at commit ``1435a61`` signed off every level of both revisions in
the sign-off command's release mode (run ``release-2``), held to the
figures that ``make signoff`` from a clean checkout recorded (run
``clean-1``). The metal-only second stepping replaces release 1.0's
all-layer one.

Building either release
-----------------------

Release 1.0 is commit ``816b56b``; ``git checkout 816b56b`` and ``make
release`` rebuild and sign it off, as *willet-xt release 1.0* describes.
Nothing that it reads has moved since. Release 1.1 is commit ``1435a61``,
and ``git checkout 1435a61`` and ``make release`` rebuild and sign it off
(release runs against ``runs/signoff.csv``); ``make signoff`` runs the
same steps as recording runs. The commits after it add its run records and
documents.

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
* ``release-2``: ``make release`` once in one piece from a clean checkout
  with an empty build folder, at commit ``1435a61``, four flow threads and
  eight sign-off jobs, 13,235 s. It rebuilt the layouts of ``clean-1`` byte
  for byte, and every whole sign-off run passed in release mode with its
  figures held to ``clean-1``'s record.

Sign-off
--------

Runs ``clean-1`` (recording) and ``release-2`` (release mode, with the
``record`` check that holds each run's figures) gave SIGNOFF PASS in every
whole sign-off run, with the same figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
   * - ``willet_sl-base``
     - SIGNOFF PASS, 28 checks (release: 29)
     - +15.8 / +5.0
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks (release: 28)
     - +10.0 / +12.0
   * - ``willet_xt-base``
     - SIGNOFF PASS, 30 checks (release: 31)
     - +19.0 / +3.9
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 29 checks (release: 30), ``frozen`` on ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order`` and ``outline``
     - +16.0 / +5.0
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 30 checks (release: 31)
     - +19.0 / +3.9

Flat timing of both revisions, in each run, had no negative slack in
``func`` and ``shift`` at SS and FF (worst ``func`` setup +15.8 ps in the
base and +16.0 ps in the second stepping, worst hold +3.9 ps, the top's
``s_axi_rdata`` output against the shift clock at FF). The top's drc check passed on three draws of 274 of its 1,369
windows in each revision (the default, ``--seed 2`` and ``--seed 3``). The
project's own checks passed, each seen to fail on a bad input.

What is closed
--------------

* Spare cells in the superlayer's base, within the 45 um2 budget (35.31)
  and the 52% utilization (51.9%) in release 1.0's outline; no spare flop.
* The trial on the accepted base meets the full period at every stage 2
  endpoint (worst +42.8 ps).
* The second stepping adds, removes, moves and resizes no cell, fill
  included; the frozen check on ``base_layers`` passes; only M2 to M5 and
  V1 to V4 change.
* Both revisions: zero mismatches against the model (the ECO netlists
  against its ECO revision), six registers in the loop, latency 46 cycles;
  the scan flush passes on the ECO netlist.
* Design review findings R15 to R17 (*willet-xt design review*, Release
  1.1 review).

Open items
----------

* The ingest partition's mutant score is 26 of 30 over all modules,
  exactly its bar, in ``release-2`` as in release 1.0's ``release-1``. The
  four survivors show what no bench run does: a mask write that lands in
  the cycle that a hit reads the same word, whose forwarded bits were
  never compared (survivors 4 and 23, ``ingest_mask.v``), a hit on link 3
  between a window upper bound with bit 7 set and that bound with bit 7
  cleared (25, ``ingest_link.v``), and link 3's offer tracking in the
  cycles after a core reset with the event time changed across it (26).
  Phases of ``config`` and ``reset_core`` added after the release (run
  ``bench-1``) catch 23, 25 and 26 on the RTL, for 29 of 30; survivor 4
  behaves as the RTL in the mutant check's simulator. The phases passed
  the gatesim check of the top in both revisions and of both partitions'
  base, but the whole sign-off runs with them have not been made, so
  release 1.1 stays signed off on the cases of commit ``1435a61``.
* The ECO's nets were routed again on all of the partition's signal
  layers, so M4, M5, V3 and V4 change as well as M2, M3, V1 and V2.
  Holding the upper layers would need the rerouted nets' old wiring kept,
  which the metal-only stage does not do.
* No sparse spread of spares over the rest of the partition: none of its
  area was recovered to pay for one.
* As in release 1.0: design review finding F1 (table loads at full link
  traffic), the extra bench ``scan_tables`` left out of a release run (the
  top's mutant score 29 of 30 there), and the thin margins of the top's
  clock slew (59.5 ps against 60), the levels' clock references (27.3 and
  29.3 ps apart against 30) and the top's hold (+3.9 ps).
