willet-xt sign-off
==================

willet-xt is signed off level by level. The installed ``signoff`` command
judges each level from its configuration in ``signoff/``: the testbench on
the RTL and the netlists, coverage and mutants, equivalence, crossings,
timing in both modes at every corner, the electrical limits, placement,
routing, the power grid, IR drop, DRC and LVS. The project's own scripts
cover what the command does not measure. The design is signed off when one
run of ``make signoff`` gives SIGNOFF PASS at every level and every own
check passes.

Running the sign-off
--------------------

Run it from a clean checkout, outside CI::

    make signoff

It rebuilds every level from the RTL: synthesis, both partitions to GDS
with their routed LEF and timing views, then the top on those views. It
then runs the sign-off command once on each level, one whole run at a time
and each with ``--record``, so that ``runs/signoff.csv`` takes its figures,
and the own checks below. The second stepping follows: the ECO stage on the
routed superlayer, its cell count and equivalence proof, the top's GDS
merged with it, the whole runs of both ``eco`` variants, the flat timing of
the second stepping, and the hand-off views of both revisions (``make
signoff SIGNOFF_REVISIONS=base`` leaves the second stepping out).

``make release`` runs the same steps with every sign-off run in the
sign-off command's release mode (``--release``), which runs every check,
allows no open item and compares each run's figures with
``runs/signoff.csv`` instead of writing them. A release run cannot record,
so the record comes first, from whole recording runs of the same layouts;
since the flow rebuilds the layouts byte for byte, the release run of a
clean checkout reads the layouts that were recorded. A release run leaves
out the extra bench (``scan_tables``), as the sign-off command counts an
extra bench for coverage and mutants but not at a release. The run ends with a count of the steps that passed,
are open and failed. A step that fails while ``signoff/pending`` lists it
under its own name counts as open, and a pending row of a check that
passes fails that check, so remove the rows that a run will close before
it starts. Logs go to ``build/signoff_all/``, and each level's sign-off
report to ``build/signoff/LEVEL/report.json``.

To run one level's sign-off alone, use ``make signoff-run-LEVEL``. The
whole run reads the final layout in ``build/LEVEL/pnr/``, so build it first
with ``make final-LEVEL`` (and ``make final-views-LEVEL`` for a partition
that the top reads).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Level
     - Modes
   * - ``signoff/willet_sl.toml``
     - superlayer partition
     - ``func``, ``shift``
   * - ``signoff/willet_ingest.toml``
     - ingest partition
     - ``func``, ``shift``
   * - ``signoff/willet_xt.toml``
     - top, with both partitions as hardened blocks
     - ``func``, ``shift``

Each configuration has a ``base`` and an ``eco`` variant (``-D
variant=eco``, with the paths that ``make signoff-run-eco-LEVEL`` gives).
The superlayer's ``eco`` variant adds the ``[frozen]`` table of
``signoff/variants/willet_sl.eco.toml``, which holds the base layers (the
same cells in the same places, fill included: a metal-only change), the
clock tree, pins, pin order and outline to the routed base layout, with no
exception.

The limits of each level are in ``signoff/LEVEL.limits.toml``, which are
locked and never edited here. The partitions' configurations add their port
budgets (*willet-xt constraints*, Partition budgets). The top's
configuration reads the bump sites from ``signoff/bumps/willet_xt.toml``,
which the top's power grid script writes and the sign-off's rebuilt check
holds equal to the flow's copy. If the power grid moves, copy
``build/willet_xt/pnr/power_sources.toml`` over it and commit both.

Own checks
----------

Each check prints one line per item with PASS or FAIL and exits non-zero on
any failure, or when a file or report section it needs is missing. Each has
a target that runs it on a spoiled copy of its input and passes only when
the check fails there.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bar
     - Shown to fail by
   * - ``layout-check-LEVEL``
     - routed utilization of each partition (cells, taps and macros over
       the core less the keep-out, fill left out); SLVT share of the level
       and, at the top, of the chip with four superlayer copies; channels
       between partitions; cells and M1 to M4 wiring in the keep-out; pin
       sides; clock arrival at the port registers at the slow and fast
       corners
     - 52% and 54%; 32% of cells; 12 um; none; *willet-xt floorplan and
       power grid* (Top level pins); levels' clock references within 30 ps
     - ``layout-check-fails``
   * - ``clock-slew-LEVEL``
     - slew at every pin of the clock network in both modes at the slow,
       typical and fast corners, each read in a session of its own
     - 60 ps, the sign-off's limit, at every corner; any clock-path limit
       that an SDC sets
     - ``layout-check-fails``
   * - ``scan-flush-LEVEL``
     - traces every chain from its scan output back to its scan input,
       through the partitions at the top, and shifts a pattern through all
       chains of the final netlist at the shift clock
     - every flop on a chain, each chain's length as the flow stitched it,
       every bit out as shifted in
     - ``scan-flush-fails``
   * - ``xcheck``, ``xcheck-netlist``
     - four-state simulation of the top from an unknown start, on the RTL
       and on the final netlists: resets at their minimum length, 400
       cycles of idle inputs and register reads, then one bench case
     - no control output unknown in any cycle after reset, and data
       outputs known while their valid is high
     - ``xcheck-fails``
   * - top grid script (``final-willet_xt``)
     - width of every strap of the top's grid against the rule deck's
       maximum widths; an M6 pair on each superlayer row's mid-line
     - M6 and M7 at most 0.64 um and not an even multiple of 32 nm, M8 and
       M9 at most 2 um; each rail's strap within half the pair of the line
     - ``grid-width-fails``
   * - ``loop-check``
     - registers on the fitter's line loop in the final netlist
     - exactly six
     - ``loop-check-fails``
   * - ``check-willet_sl``, ``layout-check-willet_sl``,
       ``layout-check-eco``
     - the superlayer's spare cells: their area, counted from the plan on
       the placed layout (the spares go in after routing) and cluster by
       cluster on the routed base and ECO layouts; no spare register; on
       the placed layout, the placed cells and the spares to come against
       the utilization target
     - 45 um2; none; 52%
     - ``layout-check-fails`` (the base layout before its spares)
   * - ``eco-compare``
     - cells that the second stepping added, removed, resized or moved
       against the routed base, fill and taps included, and the spares that
       it put to use by function
     - none
     - ``eco-compare-fails`` (one cell moved by a site)
   * - ``eco-masks``
     - each GDS layer of the superlayer, base against ECO, XORed over the
       flattened cell
     - no change on a front-end, contact or marker layer
     - ``eco-masks-fails`` (one square micron more of active)
   * - ``flat-timing``
     - each level's final netlist and parasitics from its sign-off run,
       linked flat, ``func`` and ``shift`` at SS and FF, with 5% OCV and
       the SDC's uncertainty; ``flat-timing-1125`` and
       ``flat-timing-eco-1125`` the same at the 1.125 GHz part's 888.9 ps
     - no negative setup or hold slack, every driven net annotated
     - ``flat-timing-fails``

The control outputs of the four-state check are ``link_ready``,
``seg_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid``.

The clock arrival check compares, at the top, each level's clock reference:
the top's own mean register arrival, and for each partition copy the
arrival at its ``clk`` pin plus that partition's own mean. The port budgets
split each path between the levels as if all three were clocked at one
time, and the top wire keeps about 80 ps of its share spare, so the
references may differ by at most 30 ps.

Flat timing reads the top's SDC as it stands, with one addition in
``constraints/willet_xt.flat.sdc``: the 10% derate on the SRAMs, which only
the partitions' SDC files carry. The mean register arrival that the top's
port budgets count from is taken over the top's own registers, as at the
top's sign-off (*willet-xt constraints*, Flat timing).

Open items
----------

``signoff/pending`` lists every check that does not pass yet, one row each
with its figure and cause. Rows keyed ``LEVEL:CHECK`` are the sign-off
command's; rows keyed by a target name, such as ``flat-timing``, are the
project's own checks. A row under which nothing fails must be removed.

The list is empty: no sign-off item and no own check is open on the
repaired design (run ``repair-4``).
