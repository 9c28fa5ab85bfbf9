willet-xt release 1.2
=====================

Release 1.2 is a 1.2 GHz speed grade of the same function in the chip's
existing floorplan: ``clk`` at 833.3 ps and ``axi_clk`` at 1666.7 ps, for
both revisions, with every level in release 1.0's outline, pins and pin
order. One layout per level serves the 1.2 GHz part and the 1.125 GHz part,
because the grade's constraints are at least as tight at every port and
register; the interface timing at the ports is release 1.1's, in ps.

Status: released at commit ``22a34ab``. ``make release`` from a clean
checkout with an empty build folder rebuilt every layout of both revisions
byte for byte and gave SIGNOFF PASS in the sign-off command's release mode
at every level of both revisions, held to the figures that the recording
runs of ``grade-1`` wrote (run ``release-3``, 7,893 s). ``git checkout
22a34ab`` and ``make release`` rebuild and sign it off; ``make signoff``
runs the same steps with recording runs, and did so once in one piece
from a clean checkout at commit ``4f496b9`` (run ``clean-2``, 6,259 s,
every recording run SIGNOFF PASS with the same figures and layouts).
Release 1.2 ships; releases 1.0 and 1.1 stay buildable from their commits
(``816b56b`` and ``1435a61``).

What changed against release 1.1
--------------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - constraints
     - the core period is one variable of each level's functional
       constraints, 833.3 ps; the partition budgets are redone from the
       routed 1.1 paths (234.1 ps in each partition, 572 ps outside;
       ``link_ready`` 620 ps, the link inputs 470 ps) (*willet-xt
       constraints*, Partition budgets; run ``trial-1``)
   * - RTL
     - the top's merger only: ``seg_ready`` selects between next values
       formed from flops, the same 2,062 registers, cycle-exact
       (*willet-xt restructuring for timing*, The 1.2 GHz grade). The ring,
       lanes and ingest are release 1.1's; the loop keeps six registers.
   * - synthesis
     - the high effort, for area; the second stepping's synthesis builds like
       the base's choices
   * - layout
     - hold repair may take delay cells; the finish stage swaps the data
       cells of the last setup misses to SLVT; the top's clock tree has
       leaves of at most 50 um and repeaters beside their way (run
       ``grade-1``)
   * - second stepping
     - ``eco/second_stepping.patch`` rebased on the superlayer's changed
       constraints, the same rule; the spare plan re-derived from its patch
       on the grade's base (426 spares, 41.0 um2); metal-only as in release
       1.1
   * - testbench and model
     - unchanged; ``tb/`` is locked for this release

What each revision contains
---------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Base revision
     - Second stepping
   * - RTL
     - release 1.1's, with the merger change
     - the same, with ``eco/second_stepping.patch`` applied by make to a
       copy
   * - ``willet_sl``
     - synthesized and laid out at 833.3 ps in release 1.0's outline, with
       426 spare gates and 16 ties in eight clusters (run ``grade-1``)
     - the patch mapped onto 197 of the spares (``make eco``): no cell
       added, removed, moved or resized, fill included; metal and via layers
       change only
   * - ``willet_ingest``
     - synthesized and laid out at 833.3 ps in release 1.0's outline
     - the base layout
   * - ``willet_xt``
     - laid out at 833.3 ps against the grade's partition views, merged with
       both partitions' GDS
     - the base top's own layout, merged again with the ECO superlayer's
       GDS (``make eco-top``)
   * - hand-off views
     - ``make handoff`` from the 1.2 layouts (*willet-xt hand-off views*)
     - the same

Neither revision's layouts nor views are committed: make rebuilds them
from the committed sources.

Runs
----

* ``trial-1``: the release 1.1 RTL at 833.3 ps, routed 1.1 layouts timed
  at the grade, a placed trial of every level and a first routing, with the
  worst slack of every unit, the flat shares of the partition crossings and
  each level's area.
* ``grade-1``: the changes that the trial called for, the per-level area
  tables, the trial mapping of the second stepping, the top's clock tree,
  and every whole sign-off run of both revisions at 833.3 ps, with flat
  timing at 833.3 and 888.9 ps.
* ``release-3``: ``make release`` once in one piece from a clean checkout
  at commit ``22a34ab``, every release run SIGNOFF PASS; beside it, the
  top's drc on two more draws of the second stepping's GDS and the
  four-state runs of every case on the patched RTL.
* ``clean-2``: ``make signoff`` once in one piece from a clean checkout at
  commit ``4f496b9``, every recording run SIGNOFF PASS, the layouts and
  ``runs/signoff.csv`` the same byte for byte.

Sign-off
--------

Release runs from a clean checkout at 833.3 ps (run ``release-3``, excerpts
in ``runs/release-3/``), each with the ``record`` check, which held its
figures to the whole recording runs of run ``grade-1`` in
``runs/signoff.csv``; the figures are the same in both runs. The check
counts are the release runs':

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Power at 1.2 GHz (mW), IR drop
   * - ``willet_sl-base``
     - SIGNOFF PASS, 29 checks
     - +6.5 / +11.6
     - 40.9, 0.56%
   * - ``willet_ingest``
     - SIGNOFF PASS, 28 checks
     - +7.5 / +11.2
     - 13.0, 0.25%
   * - ``willet_xt-base``
     - SIGNOFF PASS, 31 checks
     - +11.8 / +8.9
     - 183.5 (the whole block), 1.83%
   * - ``willet_sl-eco``
     - SIGNOFF PASS, 30 checks, ``frozen`` on ``base_layers``,
       ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` with 0
       changes each
     - +6.7 / +11.6
     - 40.9, 0.56%
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 31 checks
     - +11.8 / +8.9
     - 183.7 (the whole block), 1.83%

One earlier whole run of ``willet_sl`` and two of ``willet_xt`` failed, and
what they found was mended before the runs above (run ``grade-1``): a hit
input 0.05 ps short in the superlayer, a scan enable buffer sized to a
delay cell at the top (574.5 ps of slew at SS), and 13 of the top's port
registers clocked over 41.7 ps after the mean.

Flat timing across the hierarchy, from those runs' netlists and
parasitics (``runs/release-3/flat_timing.txt``; the same figures in
``runs/grade-1/flat_timing.txt`` and ``flat_timing_eco.txt``):
no failing endpoint in ``func`` or ``shift`` at SS or FF, at 833.3 ps and
at the 1.125 GHz part's 888.9 ps, for the base (``func`` setup +11.8 ps at
833.3 ps and +67.4 ps at 888.9 ps, hold +8.9 ps) and for the second
stepping (the same figures: its superlayer's paths are not among the
worst).

The top's drc check ran on three draws of its windows in each revision:
the default draw in the whole runs, ``--seed 2`` and ``--seed 3``, each
PASS on 274 of the die's 1,369 windows (``runs/grade-1/drc_seeds.txt`` for
the base, ``runs/release-3/drc_seeds_eco.txt`` for the second stepping).

Every case ran on the patched RTL in the four-state simulator at 0.8333 ns
(``make eco-cases``): 13 of 13 BENCH PASS with 0 mismatches
(``runs/release-3/eco_cases.txt``).

Open items
----------

* The superlayer's routed cells stand 4.7 um2 under the 52% of its outline
  (51.98%); any growth of the netlist or the repair misses it.
* Margins against the plan's aims: the levels' clock references lie within
  24.7 ps at slow and 24.0 ps at fast (aim 27 ps, met); every clock-tree
  pin is within 57 ps (worst 55.2 ps, the ingest at slow); hold is at least
  +5 ps at every level (superlayer +11.6, ingest +11.2, top +8.9 ps at
  sign-off), all met. Thin: the top's ``axi_clk`` port registers lie within
  75.1 ps of their mean against 83.3 ps.
* The top's mutant draw catches 29 of 30 by the design's own bench alone
  (30 of 30 with the ``scan_tables`` run), as in release 1.1; the survivor
  is the ``scan_en`` gating of an x-t table's chip enable (*willet-xt
  testbench*). The ingest partition's draw catches 29 of 30; its survivor,
  bit 5 of a forwarded mask bit offset, behaves as the RTL in the mutant
  check's simulator and is listed there.
* With the delay cells free, hold repair also resizes existing buffers to
  ``HB1xp67`` to ``HB4xp67`` (about 90 port buffers in the superlayer and
  250 in the ingest became delay cells); only the top's scan enable tree
  is kept from it. The electrical checks pass, but the port paths lose
  setup to those cells.
* The flow's own port clock check reports the spread of the port
  registers' clock arrivals but does not judge it against the sign-off's
  port skew rule; the top's miss there (13 port registers, run
  ``grade-1``) was first seen at sign-off.
* As in release 1.1: the ECO routes again on M4 and M5 as well; the
  superlayer's impl views for the top's layout come from its layout before
  the spares and the threshold swaps, which only make its paths faster.
* The table load at full traffic, as in every release (*willet-xt
  integration notes*, Loading the tables).
* Two faults of the superlayer partition, in every release up to this
  one and in both revisions. A complete track is retired without a segment
  when its last hits reach the superlayer five or more cycles late (from a
  busy port or a lane backlog of table writes) and the links then go quiet:
  of 80 tracks in pairs behind 0 to 10 stray hits, 26 lose their segment.
  Under overload a superlayer sends 580 to 593 segments in 1,800 cycles at
  depth 4, not 600. The repaired RTL and its layouts are described in
  *willet-xt specification* (Layer queues, Candidate builder) and the README.
