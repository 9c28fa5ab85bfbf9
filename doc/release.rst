willet-xt release 1.0
=====================

Release 1.0 delivers willet-xt in two revisions: the base revision, and the
second stepping, whose one functional ECO changes the fitter's side rule in
the superlayer partition. Both are built from the same commit by ``make``,
and both were signed off at every level by the installed sign-off command
in its release mode, from a clean checkout with an empty build folder (run
``release-1``).

Commit
------

Release 1.0 is commit ``816b56b``; later commits add only this note, run
records and documents. The run record ``release-1`` gives the release run,
with the wall time and verdict of each step, and excerpts of each report.

What each revision contains
---------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Base revision
     - Second stepping
   * - RTL
     - ``rtl/``, frozen at commit ``82fc547``; only the top's AXI4-Lite
       slave changed since, at commit ``7975ffc`` (design review findings
       F3 and F9)
     - the base RTL with ``eco/second_stepping.patch`` applied by make to a
       copy: a hit whose predicted residual lies strictly within 16/1024 of
       the cell half-width of its wire keeps its previous side
       (*willet-xt specification*, Second stepping)
   * - ``willet_sl``
     - the routed layout of ``make final-willet_sl``
     - the ECO stage on that routed layout (``make eco``): 181 cells added,
       removed, resized or moved, with the clock tree, pins, pin order and
       outline frozen
   * - ``willet_ingest``
     - the routed layout of ``make final-willet_ingest``
     - the base layout
   * - ``willet_xt``
     - the routed top of ``make final-willet_xt`` with the partitions' GDS
       merged in
     - the base top's own layout, merged again with the ECO superlayer's
       GDS (``make eco-top``); ``make eco-top-compare`` shows that the top's
       own layout did not change
   * - hand-off views
     - ``make handoff-base`` (*willet-xt hand-off views*)
     - ``make handoff-eco``

Neither revision's layouts nor views are committed: make rebuilds them
byte for byte from the committed sources.

Sign-off
--------

The release run ``release-1`` ran ``make release`` once in one piece from a
clean checkout with an empty build folder, at four flow threads and eight
sign-off jobs. It rebuilt the three layouts byte for byte as recorded, and
every level's whole sign-off ran in the sign-off command's release mode,
which runs every check, allows no open item and holds each figure to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Time (s)
   * - ``willet_sl-base``
     - SIGNOFF PASS, 29 checks
     - +15.8 / +5.0
     - 933
   * - ``willet_ingest``
     - SIGNOFF PASS, 28 checks
     - +10.0 / +12.0
     - 812
   * - ``willet_xt-base``
     - SIGNOFF PASS, 31 checks (made again, see below)
     - +19.0 / +3.9
     - 1,967
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 30 checks
     - +16.2 / +5.0
     - 942
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 31 checks
     - +19.0 / +3.9
     - 1,826

The first release run of ``willet_xt-base`` in ``make release`` stopped
its drc and mutants checks with errno 28: the machine's disk had filled up
with the scratch runs of ``route-5``. Every other check of that run passed
and held its figures to the record. With the scratch runs removed, the
top's release run was made again in the same checkout (``make
signoff-run-willet_xt SIGNOFF_RECORD=--release``): SIGNOFF PASS, 31
checks, in 1,967 s. The hand-off step of ``make release`` had found that
run's report missing while it was being made, and ``make handoff`` was then
run again in the same checkout.

Flat timing of both revisions, in the same run, had no negative slack in
``func`` and ``shift`` at SS and FF (worst hold +3.9 ps, the top's
``s_axi_rdata`` output against the shift clock; worst ``func`` setup
+15.8 ps in the base and +16.2 ps in the second stepping). The project's
own checks on the final layouts passed: clock slew at every corner in both
modes (at most 59.5 ps at the slow corner), the routed layout checks,
scan flush, the four-state checks, the fitter loop at six registers in both
revisions, and each check's run on a bad input.

Open items
----------

These stand at release 1.0, and the README gives them too:

* Design review finding F1 is a known limitation of both revisions. At
  full link traffic, a table load holds a lane's links and can split
  tracks once it makes more than eight writes to that lane when every port
  receives one hit per cycle, or more than six when each track's hits
  arrive together on eight links. The tables are loaded with the traffic
  paused or thinned (*willet-xt integration notes*, Loading the tables).
* A release run leaves out the extra bench ``scan_tables`` (the sign-off
  command counts an extra bench for coverage and mutants, but not at a
  release), so the top's mutant score in ``release-1`` is 29 of 30
  (96.7%, against a bar of 85%), where the recorded runs with that bench
  score 30 of 30. The survivor is ``~scan_en`` stuck at 1 in the SRAM
  chip-enable of ``sl_xt_table``, which only ``scan_tables`` drives.
* Margins that hold but are thin: the top's clock-tree pins reach 59.5 ps
  at the slow corner (limit 60 ps), the levels' clock references stand
  27.3 and 29.3 ps apart at the slow and fast corners (limit 30 ps), and
  the top's worst hold is +3.9 ps, an AXI4-Lite read data output against
  the shift clock at FF (run ``route-5``).
