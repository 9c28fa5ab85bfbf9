clean-1: make signoff from a clean checkout, release 1.1 candidate
==================================================================

This run ran ``make signoff`` once in one piece from a clean clone of the
repository at commit ``e893278``, with an empty build folder (a link to a
new folder under ``/var/cache``), at four flow threads and eight sign-off
jobs (``SIGNOFF_JOBS=8 FLOW_THREADS=4 make signoff``). It built every level
of both release 1.1 revisions from the sources to GDS, ran every level's
whole sign-off with ``--record``, the project's own checks and each check's
run on a bad input, the metal-only second stepping and its checks, flat
timing of both revisions and the hand-off views. It took 12,891 s (from 22:04 to 01:39 UTC), slowed by the top's extra drc draws that ran beside it in the working tree at three or four jobs; ``runs/clean-1/steps.txt`` gives each step's verdict
and time, as the script printed them.

Result: 49 steps passed, 0 open, 0 failed; every whole sign-off run SIGNOFF PASS.

Layouts
-------

The clean checkout rebuilt the working tree's layouts byte for byte
(``6_final.def`` and ``6_final.gds`` of ``willet_sl`` and ``willet_xt``
compared), and so release 1.0's top layout and, before its spares, release
1.0's superlayer (run ``spare-1``). The ingest partition's layout is
release 1.0's.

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
     - +15.8 / +5.0
     - 38.62
     - 1,013
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +10.0 / +12.0
     - 11.96
     - 986
   * - ``willet_xt-base``
     - SIGNOFF PASS, 30 checks
     - +19.0 / +3.9
     - 172.78
     - 2,129
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 29 checks (``frozen`` on ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order``, ``outline``)
     - +16.0 / +5.0
     - 38.66
     - 1,234
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 30 checks
     - +19.0 / +3.9
     - 172.97
     - 2,447

Each run wrote its figures to the clean checkout's ``runs/signoff.csv``,
which equals the record committed before it but for the top's power in
both revisions (172.78 mW for 172.762 in the base, 172.97 for 172.895 in
the second stepping), the superlayer's spares and ECO being new; it is now
the committed ``runs/signoff.csv``. The excerpts are in ``runs/clean-1/``. The worst IR drop is
0.51% in the superlayer, 0.24% in the ingest partition and 1.69% at the
top, in both revisions. The top's drc ran on the default draw of 274 of
its 1,369 windows in each revision; ``runs/clean-1/drc_seeds.txt`` gives
the two other draws.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-eco`` linked each level's final
netlist and the parasitics of its sign-off run, one session a mode and
corner (``runs/clean-1/flat_timing.txt`` and ``flat_timing_eco.txt``). No
endpoint failed in either revision:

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

Own checks
----------

Every own check passed, and each check's run on a bad input failed as it
should: the routed layout checks (utilization 51.9% and 54.0%, the
superlayer's 390 spares and ties of 35.31 um2 in eight clusters, the
levels' clock references 27.3 and 29.3 ps apart), the floorplan check on
the placed superlayer (50.0% with the spares to come, four chains of 2,806
flops), clock slew at every corner in both modes (at most 59.5 ps at the
slow corner, the top), scan flush of every level and of the ECO netlist,
the four-state checks, the fitter loop at six registers in both revisions,
the ECO's proof against the patched RTL, its cell count (0 added,
removed, resized or moved; 171 spares put to use) and its masks (M2 to
M5 and V1 to V4 only).
