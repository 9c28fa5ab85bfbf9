willet-xt floorplan and power grid
==================================

willet-xt is laid out as one top level, ``willet_xt``, that holds one ingest
partition, ``u_ingest``, and four copies of the superlayer partition,
``u_sl0`` to ``u_sl3``. Each partition is placed and routed once as a block
of its own, and the top places it from the views written from its routed
layout. This guide gives the sizes of the die and the partitions, where the
macros, pins and power straps go and why, and how you run and check the
layout flow.

The flow runs in the router's Tcl with OpenROAD's commands. Its scripts are
in ``flow/``: the stages common to all levels are in ``flow/lib/``, and each
level has ``setup.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl`` and
``eco.tcl`` in a folder of its own. The outlines and the die plan are in
``flow/lib/chip_plan.tcl``. The tools that run each step, and their
versions, are listed in ``tools/``.

Die plan
--------

The die is 360.720 um wide and 364.176 um tall. The superlayer copies form
a 2 x 2 grid in the east, and the ingest partition stands in the west
column beside the link pins. The south row of copies is placed R0 and the
north row MX, so that the north edge of the master, which carries all its
pins, faces the horizontal channel between the rows in all four copies.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
     - Size (um)
   * - ``u_ingest``
     - ``willet_ingest``
     - (2.160, 2.160)
     - R0
     - 53.568 x 205.200
   * - ``u_sl0``
     - ``willet_sl``
     - (66.096, 2.160)
     - R0
     - 133.056 x 170.640
   * - ``u_sl1``
     - ``willet_sl``
     - (209.520, 2.160)
     - R0
     - 133.056 x 170.640
   * - ``u_sl2``
     - ``willet_sl``
     - (66.096, 183.168)
     - MX
     - 133.056 x 170.640
   * - ``u_sl3``
     - ``willet_sl``
     - (209.520, 183.168)
     - MX
     - 133.056 x 170.640

Every corner lies on a 0.432 um step, which is a whole number of sites
(0.054 um) and of M4 and M5 tracks (0.048 um), so the partitions' pins stay
on the top's tracks. The positions follow from the outlines: a 2 um edge, the
ingest partition, a 10 um channel, two superlayer columns 10 um apart and an
18 um strip along the east edge. Rounding up to the 0.432 um step makes each
channel 10.368 um wide, inside the specification's limit of 12 um. Above the
north row a 10 um strip carries the AXI4-Lite and clock pins.

The register file, the loader and the status block are fenced above the ingest
partition, under the AXI4-Lite pins, in the box from (1.080, 217.728) to
(65.016, 363.096). The merger is fenced in the 18 um strip along the east
edge, on the 140 um of it beside the channel between the rows, where the
segment pins leave; a fence along the whole strip let the merger spread over
360 um and missed its own paths by 44 ps. The strip is 18 um wide, and not 12,
so that its rows are longer than 14 um beside the partitions. The port buffers
of ``seg_*`` join the merger fence and those of ``s_axi_*`` the register file
fence (see Placement).

The die's keep-out is 30 x 30 um with its lower-left corner at 40% of the die
width and 35% of its height, at (144.288, 127.462). It holds no cells and no
M1 to M4 wiring. It falls inside ``u_sl0``, so the superlayer master carries
a hole at the same place in its own coordinates, (78.192, 125.302), and the
other three copies carry it unused. The hole is computed from the die, so it
moves whenever an outline changes.

Partition outlines
------------------

Each partition is sized so that its routed layout reaches its target
utilization, counted as sign-off counts it: cells, taps and macros over the
core less the keep-out. At placement the layout must stay below the target by
the growth that the clock tree, the hold buffers and timing repair add later.

For a new netlist, ``make size-LEVEL`` estimates the outline in four steps:

1. The scan swap is counted exactly, as the area of ``SDFHx1`` less that of
   the ``DFFHQN`` flop it replaces.
2. The clock tree, the hold buffers and repair add 12% of the cell area with
   scan (``repair_growth`` in the level's ``setup.tcl``). This assumes a
   netlist that meets its clock at placement. A level that misses by more
   needs a larger share.
3. Taps take 1.2% of the cell area, and the macros their own area.
4. The sum over the target, plus the keep-out, is the core. The outline adds
   the 1.08 um core margin on each side, rounded up to 0.432 um in width and
   2.16 um (eight rows) in height.

The first outlines came from the first synthesis in this way. That netlist
gave both partitions far more cells than the plan's 25,000 and 18,000.

The estimate is only a start, because the growth in step 2 differs between
the levels. Once a level is routed, its routed area is measured and the
outline is set from it. Run ``route-2``, on outlines 135.648 um (superlayer)
and 51.840 um (ingest) wide, routed the superlayer partition at 50.7% and the
ingest partition at 55.4%, over its 54% target. The widths were set again
from those routed layouts, and the heights were kept. Run ``route-3`` on the
present outlines gives these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
   * - outline (um)
     - 133.056 x 170.640
     - 53.568 x 205.200
   * - core (um)
     - 130.896 x 168.480
     - 51.408 x 203.040
   * - core area (um2)
     - 22,053
     - 10,438
   * - keep-out (um2)
     - 900
     - 0
   * - core less keep-out (um2)
     - 21,153
     - 10,438
   * - cells after routing (um2)
     - 8,732
     - 5,536
   * - taps (um2)
     - 91
     - 66
   * - macros (um2)
     - 2,127
     - 0
   * - routed utilization
     - 51.8%
     - 53.7%
   * - target utilization
     - 52%
     - 54%

Fill is not counted. These figures are run ``route-3``'s. With every layer
queue of five entries (run ``repair-5``) the superlayer routed at 53.1% in
this outline, which the die-area goal does not let grow. Its core now keeps
the 1.08 um margin on the west and north, where the SRAM columns, the pin
strip and the M5 straps are anchored, and one row (0.27 um) on the east and
south (``core_margin_far`` in its ``setup.tcl``): a core of 131.706 x
169.290 um, 21,396.5 um2 less the hole. The top keeps its own cells 1.08 um
east and west and 0.54 um north and south of each copy. Run ``repair-6``
routes it at 51.6%.

The superlayer partition is 1.28 times as tall as it is
wide. The ingest partition is made tall and narrow instead, so that the die
stays near-square and the west column is no wider than the hit pins need.
Its north edge lies 24 um above the channel between the superlayer rows, so
the channel meets the north half of its east edge, where the hit ports
leave.

Redo the outlines when the netlist changes by more than a few percent, and
again at RTL freeze. Change ``outline`` in ``flow/lib/chip_plan.tcl``. The
die, the partition positions and the hole follow from it.

Superlayer partition
--------------------

SRAM block
~~~~~~~~~~

The four SRAMs stand in the north-west corner, beside the hit pins. Each
lane's wire table sits on its x-t table in one column 64.7 um tall, flush
with the west edge of the core. All SRAM pins are on the macro's west edge
on M4, so lane 1's column is mirrored (MY) and placed on the west, and lane
0's column is placed R0 east of it. Both pin edges then face one channel
between the columns.

The columns stop 10.8 um (``sram_north_strip``) below the north edge of the
core, and that strip holds rows. A hit or configuration pin over a column
reaches the channel on M2 to M4 through the strip. In run ``route-1`` the
columns reached the north edge, so such a pin could leave only on M5, down
the whole column, and the partition missed setup by 6 ps at those inputs.

The two tables of a column stand one halo apart (``sram_stack_gap``,
1.08 um, which the 0.048 um grid makes 1.104 um). Stacked flush, a wire
table's pins lay against the x-t table's obstruction, and run ``route-1``
left two M4 spacing markers there.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``u_wire_table1``
     - ``fakeram7_128x64``
     - (1.080, 137.136)
     - MY
   * - ``u_xt_table1``
     - ``fakeram_256x64``
     - (1.080, 94.032)
     - MY
   * - ``u_wire_table0``
     - ``fakeram7_128x64``
     - (35.802, 137.136)
     - R0
   * - ``u_xt_table0``
     - ``fakeram_256x64``
     - (35.802, 94.032)
     - R0

The channel is 18.0 um wide. Rows keep 1.08 um from each macro, so the rows
in the channel are 15.8 um long, which leaves room for the address, data and
output flops of both lanes and about five hold buffers on each SRAM input.
The macros are found by their class and the names of their wrappers.

Pins
~~~~

All pins are on the north edge, on M5. They are held to stretches of the
edge, and the router orders them within each stretch for the shortest wires.

.. list-table::
   :header-rows: 1

   * - Ports
     - Stretch of the north edge (um)
     - Reason
   * - ``hit_*``
     - 2.0 to 56.5
     - over the SRAM block, where the lanes start
   * - ``cfg_*``
     - 56.5 to 78.2
     - beside the hit pins, because table writes go to the lanes
   * - ``seg_*``, ``stat_*``
     - 78.2 to 119.1
     - over the hole and the fitter
   * - ``clk``, ``rst_n``, ``scan_*``
     - 119.1 to 131.1
     - the rest of the edge

Hole
~~~~

The rows over the hole are cut out to whole rows, one rail width beyond the
hole, so that no M1 or M2 rail enters it and the cells on either side keep
both rails. A hard placement blockage and routing obstructions on M1 to M4
cover the hole. The M5 straps cross it, which the keep-out allows.

Ingest partition
----------------

The ingest partition holds no macros. Links come in on the west edge, each
link's 34 bits held to one eighth of the edge in link order from south to
north, so that the eight link pipelines stack in rows. The event time takes
the north end of the west edge. The hit ports leave on the north half of the
east edge, toward the channel between the superlayer rows, and ``cfg_*`` and
``stat_*`` leave on the north edge toward the register file. ``clk``,
``rst_n`` and the scan ports take the east end of the north edge.

Top level pins
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``link_*``
     - west
     - 4.2 to 195.4, beside the ingest partition
   * - ``evt_*``
     - west
     - 195.4 to 207.4
   * - ``seg_*``
     - east
     - 143.0 to 213.0, beside the channel between the rows
   * - ``s_axi_*``
     - north
     - 2.0 to 64.1, over the register file
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``
     - north
     - 66.1 to 96.1

Power grid
----------

The specification allows a static drop of 3% on each rail, divided as 2.4% for
the top and 0.6% for each partition, since the drops add.

Partitions
~~~~~~~~~~

Each partition has M1 and M2 rails along its rows and vertical M5 straps,
0.12 um wide, with a VDD and a VSS strap in each 5.4 um. The rails are joined
to the straps by stacked vias, so no rail segment is longer than 2.7 um from
a via. The M5 straps are the partition's supply pins, which the top joins
from M6 over the whole partition. The SRAMs' supply pins run east to west on
M4 under the same straps, which are joined to them by M4 to M5 vias. No
partition wire is above M5.

Top level
~~~~~~~~~

The top's rows have their own rails and M5 straps like the partitions. Above
them the grid is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Arrangement
   * - M6
     - horizontal
     - 0.608
     - a VDD and a VSS strap 0.072 um apart, pairs every 5.324 um
   * - M7
     - vertical
     - 0.544
     - a VDD and a VSS strap in every 2.7 um
   * - M8
     - horizontal
     - 1.5
     - a VDD and a VSS strap in every 5 um
   * - M9
     - vertical
     - 2.0
     - two straps 6 um apart under each bump column, a column of each rail
       every 50 um

The rule deck allows at most 0.64 um on M6 and M7 and 2 um on M8 and M9
(rules M6.W.2, M7.W.2, M8.W.5 and M9.W.5), and forbids M6 and M7 widths that
are an even multiple of 32 nm up to 0.64 um. The technology LEF states only
the M8 limit, so the grid script checks every strap width against the deck's
figures and stops on a wider one (``make grid-width-fails`` shows it
stopping on a 12 um M9 strap).

The four superlayer copies draw 155 mW of the top's 173 mW. The sign-off's
grid analysis feeds a partition at the middle of each of its supply pins,
and these are full-height M5 straps, so a partition's whole current enters
along its mid-line. The M6 pairs are therefore placed so that one pair lies
on the mid-line of each row of superlayer copies (87.480 um and 268.488 um),
and their pitch is the distance between the two mid-lines divided into 34
steps. The script finds the mid-lines from the placed partitions and stops
if a pair misses one. The ingest partition's mid-line (104.760 um) lies
1.3 um from the nearest pair.

The vias between M6 and M7 are spaced 0.078 um and those between M8 and M9
0.114 um, as the rule deck asks above M6. M8 and M9 get the resistance of
the extraction rules, which the platform leaves out.

The drop before and after this arrangement, on the same placed top:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - Run ``route-3``: M7 1.088 um, M9 12 um, M6 pairs spread evenly
     - 2.13%
     - 2.17%
     - ``u_sl0`` mid-line, 0.9 um from the nearest M6 via
   * - Widths within the deck, same arrangement
     - 2.28%
     - 2.26%
     - ``u_sl0`` and ``u_sl1`` mid-line
   * - Widths within the deck, M6 pairs on the mid-lines
     - 1.30%
     - 1.63%
     - ``u_ingest`` mid-line, 1.3 um from its nearest pair

The figures come from the sign-off's own analysis script run on the grid of
each row (run ``grid-1``). What limits the drop after the change is the
last segment of each partition's M5 strap between the nearest M6 via and the
strap's middle, so the ingest partition, whose mid-line misses the pairs,
now has the worst drop.

The bump plan is given in *willet-xt integration notes*, Power. The flow
writes the bump sites to ``build/willet_xt/pnr/power_sources.toml`` as
``sources.VDD`` and ``sources.VSS`` in a ``[power]`` table, and the top's
sign-off reads a committed copy of that file, so the copy must be renewed
whenever the die or the grid moves (*willet-xt sign-off*, Running the
sign-off).

The sign-off command analyses the drop on each routed level with the power
of the workload, against the shares above.

Taps
----

Taps are inserted with a 25 um distance and a tap at each end of every row
piece, so that every cell lies within the kit's 30 um of a tap.
The stock tap insertion can skip row pieces shorter than 14 um beside a
macro, which occur in the top's 10.4 um channels. After it, the flow looks
at every row and places a tap at the west end of each row piece that holds
none. In the present layouts the stock insertion tapped every piece, and the
flow's own pass found none to add.

Scan
----

After the floorplan every functional flop (``DFFHQN``) is replaced by
``SDFHx1`` with the same name and nets. ``SDFHx1`` has only ``QN``, so the
chains invert. The reset synchronizers' ``DFFASRHQNx1`` stay as they are and
off the chains, so no chain ends on a synchronizer's first stage. The test
enable of every clock gate is tied to ``scan_en``.

After a first global placement the flops of a partition are split by x into
four strips of equal count. Each strip's chain runs south along the west half
of the strip and back north along its east half, so that it starts and ends
near the scan ports on the north edge. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. The top joins the partitions' chains in its netlist as the
specification's section *Partition ports* gives, and its own flops go at the
end of chains 4 to 7.

``scan_en`` gets a buffer tree after the second global placement. Its loads
are halved by location until no group has more than 32, each group gets a
``BUFx4`` at its centre, and the same is done to the buffers until the port
drives no more than 32. The tree's nets are kept from the repair steps
until the detailed route, where the routed repair may buffer its upper
nets, which span the level. No mode of the flow times these nets, since
every mode holds ``scan_en`` by case analysis, so only the slew limit
judges them. With the delay cells free, the routed repair once took an
``HB1xp67`` for the buffer that it put at the top's ``scan_en`` port, and
the tree's first level read 395 ps at the slow corner (run ``repair-1``).
The top therefore repairs the limits in one routed round before the delay
cells are free, and then holds the whole tree, the buffers of that round
among them (``scan_en_limits_first``).

The finish stage then reads the tree with the case analysis lifted and
gives each driver whose net reads over 300 ps at any load its SLVT twin,
which needs no placement or routing change (``final_enable_slew_aim``):
sign-off read ``load_slew8505/A``, behind a ``BUFx2`` RVT of the tree, at
331.6 ps at the slow corner (run ``repair-3``).

Spare cells
-----------

The superlayer master carries spare gates, so that the second stepping
(*willet-xt specification*, Second stepping) can be made in metal and via
layers alone, on the base's front-end masks.

Plan, repaired superlayer. The plan comes from the second stepping's patch
on the repaired base (run ``repair-3``, ``runs/repair-3/eco.patch``): 192
gates, among them one ``MAJx2`` that no earlier plan held, where a copy's
top gate that takes over a base net gets the old driver's drive as the
inverters do. The same script gives 416 spares and 16 ties, 40.04 um2
against the 45 um2 budget. Placement, tree and routing do not read the
plan, so the routed layout before the spares (``5_fill``) is the same with
either plan. The plan of the base before (run ``eco-3``,
``runs/eco-3/eco.patch``, 436 spares) has no ``MAJx2``, and the patch
failed on it. A group of new gates that
reads no residual bit goes to the layer that it shares the most nets
with, the lowest on a tie, in the plan and in the ECO stage alike. Each
cluster now sits at the mean place of its layer's residual drivers alone,
because the window detect reads every residual bit at least twice.

Plan, release 1.2. The plan is derived again from the second stepping's
patch on the 1.2 GHz base (run ``grade-1``, ``runs/grade-1/eco.patch``):
197 gates, with every inverter that takes over a base net at the old
driver's drive or more, drive 3 from six loads and 4 from twelve. The
same script and rule give 426 spares and 16 ties, 41.67 um2 against the
45 um2 budget. The cluster places below are release 1.1's; the grade's
clusters sit by the same rule on the grade's placement (``make
spare-picture``, ``runs/grade-1/spares.png``).

Plan, release 1.1. The second stepping's patch, as run ``eco-1`` made it for release 1.0,
added 171 gates: each of the fitter's eight layers got a window detect and a
new side select of 16 to 22 gates of its own (19 to 24 counting the
inverters for rewired inputs). ``scripts/spare_plan.py`` reads that patch
(``runs/eco-1/eco.patch``), groups its gates by layer (gates that share a new
net, and the residual bits that they read) and writes
``flow/willet_sl/spares.tcl``: each layer's cluster holds twice each function
and drive that the patch added to that layer, in the SLVT flavour that
stage 2's paths need, and two ``BUFx2`` and two ``HB1xp67`` for hold. The
functions are AND2 to AND5, OR2 to OR5, INV at two drives, NAND2, NOR2,
AO21, AOI21, AO22, AO221, AO32, OA21, OA22, OA33, OAI21, OAI22, XNOR2 and
FA, as the layer needs them. That is 374 spares and 16 tie cells,
35.3 um2, 0.17% of the core less the hole. There are no spare flops, so
every scan flop stays on a chain.

Places. A layer's cluster is centred on the mean place of the cells that
drive its 21 residual bits and of its side and 19 position registers, which
is where the layer's side select sits:

.. list-table::
   :header-rows: 1

   * - Layer
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - centre (um)
     - 87.4, 74.5
     - 107.7, 70.3
     - 112.3, 61.0
     - 100.2, 70.0
     - 61.1, 69.0
     - 56.3, 49.2
     - 53.5, 42.2
     - 58.5, 60.3
   * - spares and ties
     - 46
     - 46
     - 50
     - 44
     - 48
     - 52
     - 50
     - 54

All lie well clear of the hole at (78.192, 125.302) and of the SRAM
column's pin channel. No sparse spread over the rest of the partition goes
in: it may be funded only by area recovered in the partition, and none was
recovered, so the spares keep to the clusters.

How. The finish stage adds them to the routed layout (``add_spares_to_routed``
in ``flow/lib/spares.tcl``). It first saves the routed and filled layout as
``5_fill`` with its parasitics, then takes the fill out, creates each
cluster in a square of rows about its centre, legalizes the spares into free
sites with every other cell locked (within 2.43 um of their places), routes
only their tie nets, globally and in detail, and fills the rows again. Each
cluster's inputs are tied through one ``TIEHIx1`` and one ``TIELOx1``,
alternately; outputs stay open; spares, ties and tie nets are
``dont_touch``. Spares put in after global placement moved the clock tree
(mean register latency 287.4 ps against 296.7 at slow) and the top's level
skew past its limit, so they go in after routing instead: placement, tree
and routing stay as in release 1.0. ``5_fill`` is that layout byte for byte,
and the views written from it (``build/willet_sl/pnr/impl/``) are the views
that the top is laid out against. The final layout's views differ from them
by at most 0.01 ps on a few arcs and by the spares' area, and the top is
signed off against those.

Room. 52% of the core less the hole is 10,999.6 um2. Release 1.0's routed
superlayer used 10,949.7 um2 of cells, taps and macros; with the spares the
1.1 base uses 10,985 um2 (51.9%, run ``spare-1``). The layout checks measure
the spares against a fixed budget of 45 um2 and find no spare register: on
the placed layout, which has none yet, the floorplan check counts the
plan's 35.31 um2 (``spare_area``) and holds the placed cells and the spares
to come to 52% (``utilization_spares``, 50.0%); on the routed layout the
layout check counts the spares in place, cluster by cluster.

The change. ``make eco`` maps the patch onto the spares (stage
``eco_spares``): each new gate takes a free spare of its function in its
layer's cluster, the nearest to the mean place of the base pins and assigned
spares on its nets; only where its cluster has none left does it take one
from another. The spares' tie connections give way to the patch's nets, the
old select drivers stay in place with their outputs open, and only the
changed nets are routed again. Where a full adder's output gets three or
more new loads, a free spare buffer of the cluster takes them. Once the
changed nets are routed and extracted, each whose pins read over 90% of
the 320 ps slew limit at the slow corner (``eco_slew_aim``) hands its new
loads to the free spare buffer, of any cluster, that lies best on the way
from its driver to them, and those nets are routed again: a register's
output that the change joined to a spare 122 um away read the limit in
sign-off (run ``repair-1``). Where a new gate under x4 takes over a base
net of nine loads or more, whose old driver the base's repair had often
sized up, the loads are cut by place into one group per nine, and each
group hangs on the free spare that lies best on the way from the gate to
it; free ``AND2``, ``OR2``, ``AO21``, ``OA21`` and ``OA22`` spares of x2
or more serve as buffers with their inputs joined, and the
regular-threshold ``BUFx2`` spares count 20 um farther. On the
leaf-ordered base, an ``AO32x1`` spare that took over a 26-load net from
an ``AND2x6`` left stage 2 at -50.1 ps; split, stage 2 ends at +4.6 ps
(run ``repair-6``). No cell is added, removed, moved or resized, fill
included. Run ``eco-2`` gives the figures.

Placement
---------

Global placement is timing driven at the real clock with the functional
constraints, at a target density of 0.62 in the superlayer partition, 0.64
in the ingest partition and 0.60 at the top. A density below 1 spreads every
unit, so the fitter keeps free sites for the second stepping; the flow
reports the free area in the box that holds 90% of the fitter's cells. After
the chains are stitched, a second, incremental pass places them, and the
cells are legalized. Every port that switches then gets a
``BUFx4_ASAP7_75t_L`` of its own beside its pin (``port_buffer``), while the
clock and ``scan_en`` keep their own trees. ``repair_design`` fixes slew,
load and fanout, and detailed placement finishes.

The port buffers are there because the sign-off's electrical check asks for
a buffer between every port and the logic behind it. In run ``route-1`` it
found 13 superlayer inputs without one. At the top the buffers of the
``seg_*`` ports join the merger fence and those of the ``s_axi_*`` ports the
register file fence (``port_buffer_fences`` in the top's ``setup.tcl``).
The fences are exclusive, so in run ``route-2`` the buffers left out of them
were pushed off their pins into the mouth of the channel between the
superlayer rows. Global routing overflowed there by two tracks on M5, at x
339 to 341 um and y 172 to 183 um.

Clock tree
----------

Each level's tree is built from its ``clk`` pin and aims at 45 ps of slew at
the slow corner (``cts_max_slew`` in the level's ``clock.tcl``). The
sign-off's limit is 60 ps at the typical corner; ``make clock-slew-LEVEL``
holds every pin of the clock network to 60 ps at the slow, typical and fast
corners in both modes.

The tree builder aims its slew at register pins only. In run ``route-2`` it
left the leaves that drive the fitter's clock gates at up to 69.7 ps at the
slow corner after routing. The flow therefore reads the slew at the load
pins of every tree buffer and clock gate after the tree is built, and again
after the timing repair, which sizes up registers behind the leaves:

* A tree buffer whose loads are over the aim takes the next cell of the
  level's ladder (``BUFx12`` alone in the partitions; ``BUFx12``,
  ``BUFx16f`` and ``BUFx24`` at the top). In the partitions one that has
  the strongest cell already is split in two, with its loads halved by
  position, if it drives more than one load. The top splits nothing: the
  twin hangs on the same parent net, and in run ``route-5`` such twins had
  piled up to 25 buffer inputs on one parent, whose pins read 80 to 120 ps
  routed.
* A clock gate whose registers are over the aim takes the next drive
  strength, up to ``ICGx5``.

This repeats until a round changes nothing, for at most two rounds more
than the ladder has cells.

Stitched by location before the tree, a chain crosses from one clock net to
another at most hops, and each such hop carries the skew between the two
nets into the shift path's hold check: in run ``repair-5`` 2,177 of the
superlayer's 7,674 hops between clock nets took 2,939 hold cells, against
48 cells on its 3,536 hops inside one net. Once the superlayer's tree is
built, each chain is ordered again leaf by leaf (``scan_order_by_leaf``):
it keeps its flops and its ports, visits each leaf, with the gated nets
under it, in the order in which it first reached that leaf, and inside a
net goes from each flop to the nearest one left. About 1,300 hops then
join two clock nets. Buffers and inverters that fed only a scan input are
taken out. After routing, run ``route-3`` reads a worst
clock pin slew of 58.5 ps in the superlayer partition and 59.1 ps in the
ingest partition at the slow corner.

The top's tree spans the die. Its ports stand on the north edge over the
register file, its sinks are the register file, the merger strip along the
east edge, the registers in the channel between the rows and the five
partition clock pins, and the tree builder meets the partitions' insertion
delay with levels that run along the channel and down from the ports. It
left trunk nets of one to three loads up to 245 um long, whose far pins
read 82 to 121 ps routed at the typical corner (runs ``route-4`` and
``route-5``). Before the leaves are strengthened, the top therefore:

* gives every clock sink that lies over 80 um from its net's driver a
  repeater halfway along an L-shaped way to it and the far sinks near it,
  at the first place clear of the partitions and, where the way allows,
  outside the fences (in the register file's fence where nothing else is
  clear, the repeater joining the fence); passes repeat until no net is
  that long (``cts_repeat_distance``);
* legalizes, and places each repeater whose input net legalizing stretched
  past that distance halfway to its loads again, 3 um clear of the
  macros and fences, or inside a fence by 2 um and joining it where it
  must stand in one: a repeater placed in the 1 um between the register
  file fence and a superlayer copy was legalized to the die's north row,
  140 um from its driver on the AXI4-Lite tree (run ``repair-3``);
* sizes every trunk buffer, one that drives other tree cells, to
  ``BUFx24`` (``cts_trunk_cell``), because the placement estimate that the
  strengthening judges by reads these nets 15 to 30 ps under their routed
  slew.

Run ``route-5`` gives the experiments that led there. Each leaf takes at
most 40 sinks (``cts_cluster_size``), since the merger's leaves of 45 to 58
registers on one ``BUFx24`` read 62 to 68 ps at the slow corner. Once the
tree is built, the top:

* lets each AXI4-Lite clock gate whose own tree ends on at most eight
  pins drive them itself (``cts_gate_direct``): a read data gate placed
  58 um south of five of its six registers got a tree that ran north and
  back, and put those registers 94 and 125 ps after the AXI4-Lite mean at
  the slow corner, over its 83.3 ps (run ``repair-4``);
* hangs the gate of each AXI4-Lite port register more than 40 ps after
  the mean, by the placement estimate, on the net of its branch whose
  driver lies within 40 um and that clocks it nearest the mean, within 40
  ps either way (``cts_port_clock_detour``): the tree builder had hung the
  read data gates on leaves by the clock port, 61 to 77 um past their
  branch, and sign-off read them 89.6 ps after the mean; afterwards the
  latest AXI4-Lite register stands 42.8 ps after it in the flow's
  extraction (run ``repair-6``);
* hangs port registers that the tree clocks more than 40 ps before the
  mean register clock on a buffer of their own, one for each clock net
  that feeds them, in one round (``cts_port_clock_early``), and takes out
  light buffers above those more than 10 ps after it
  (``cts_port_clock_aim``). The placement estimate reads these registers
  early: at an aim of 20 ps the core reset synchronizer's second stage
  stayed behind its own ``BUFx4`` and routed 45.8 ps after the mean (run
  ``repair-4``);
* puts a twin of every register leaf's driver in front of its registers,
  in rounds, while a partition's mean register arrival stands more than
  12 ps after the top's (``cts_delay_register_leaves``), because the tree
  reaches the far partitions late and a buffer ahead of a pin only adds
  delay;
* moves each port register still more than 25 ps after the mean register
  clock, or its clock gate where it has one, ahead of its leaf's delay
  buffer (``cts_port_clock_late_aim``): the leaf delays put the merger's
  output registers behind their clock gates up to 50.1 ps after the mean
  at the slow corner, over the 5% of the period that sign-off allows (run
  ``repair-1``). A port register or clock gate whose own clock net comes
  from a buffer moves ahead of it too, if it then stands no more than the
  aim before the mean and within 30 um of the net that it joins; the
  AXI4-Lite tree gets the same at twice the aim, as its period is twice
  the core clock's: the read data registers stood up to 101.4 ps after
  the AXI4-Lite mean, over its 83.3 ps (run ``repair-3``);
* delays the partitions' clock pins until their mean register arrival
  meets the top's, with one buffer more ahead of each superlayer pin
  (``cts_block_extra``), because the superlayer's tree shrinks more from
  the slow to the fast corner than the top's and its clock reference stood
  31 to 36 ps before the top's at the fast corner without it (run
  ``repair-4``), and delays the AXI4-Lite tree until it meets the core
  clock's.

Every level's tree uses LVT buffers. The ingest partition's tree was RVT,
which shrinks from the slow to the fast corner faster than the top's, and
its clock reference then stood 43 to 48 ps before the top's at the fast
corner (run ``repair-1``).

Running the flow
----------------

The top ``Makefile`` includes ``flow/flow.mk``. Each level reads its netlist
from ``build/LEVEL/synth/LEVEL.v`` and its constraints from
``constraints/LEVEL.func.sdc``; set ``NETLIST_LEVEL`` or ``SDC_LEVEL`` to use
other files. Every stage writes a database, a DEF and a netlist under
``build/LEVEL/pnr/`` and starts from the database of the stage before it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/LEVEL/pnr/``
   * - ``make size-LEVEL``
     - the outline that the netlist needs, printed
   * - ``make floorplan-LEVEL``
     - ``1_floorplan.odb``, ``.def``, ``.v``, ``pins.txt``
   * - ``make gpl-LEVEL``
     - ``2_1_gpl``: placed twice, chains stitched, ``scan_en`` buffered,
       legalized
   * - ``make place-LEVEL``
     - ``2_place``, the reports in ``reports/`` and ``LEVEL.png``
   * - ``make check-LEVEL``, ``make check-gpl-LEVEL``
     - the floorplan check on ``2_place.def`` or ``2_1_gpl.def``
   * - ``make flow-ci``
     - the superlayer partition through global placement and its check
   * - ``make cts-LEVEL``, ``grt-LEVEL``, ``route-LEVEL``
     - ``3_cts``, ``4_grt`` and ``5_route``: the clock tree, global and
       detailed routing with their repairs. On extracted wires the routed
       repair mends setup, hold and limits, then evens out the routed tree;
       the tree's rounds keep a round while hold stays positive, so the
       ingest partition and the top (``hold_after_tree``) take one more
       round of routed repair at their hold margin after them
   * - ``make final-LEVEL``
     - ``6_final``: fill, extraction, ``6_final.spef`` and the merged
       ``6_final.gds``; in the superlayer also ``5_fill`` (the layout
       routed and filled, with its parasitics) and then the spare cells
       in free sites, their tie nets routed, and fill again
   * - ``make views-LEVEL``, ``make final-views-LEVEL``
     - a partition's ``LEVEL.lef`` and ``LEVEL_slow.lib``,
       ``LEVEL_typical.lib``, ``LEVEL_fast.lib`` for the top, from
       ``6_final``
   * - ``make clock-slew-LEVEL``
     - ``reports/6_final.clock_slew.rpt``: the slew at every clock-tree pin
       in both modes at each corner, each read in a session of its own. It
       fails above 60 ps at any corner, and above any clock-path limit that
       the level's SDC sets
   * - ``make layout-check-LEVEL``
     - the routed layout check of ``6_final.def``, with its log in
       ``build/layoutcheck/LEVEL/``

The partitions' views are written from the routed layout only, and the
top's floorplan depends on them (the ingest partition's
``views_final.stamp``, and the superlayer's ``impl/views.stamp``, written
from its layout before the spares by ``make impl-views-willet_sl``), so make
takes both partitions to their final layouts before it starts the top. No views are
made from the placed layout any more. They took the same file names as the
routed views, and a rebuilt placement wrote over those. The placed views
gave a partition's ``clk`` pin the whole ideal clock network, 2.5 to
4.2 pF, and the top's clock tree broke on it.

The routed layout check holds each level's final layout to the
specification's targets. *willet-xt sign-off* (Own checks) describes it,
the project's other checks of the final layouts and ``make signoff``.

The reports of a placed level are ``2_place.summary`` (the figures below),
the worst setup endpoints at the slow corner, the three worst setup paths,
hold endpoints at the fast corner, limit violations, and for the superlayer
partition ``2_place.stage2.rpt``, the slack of every side endpoint of the
fitter's stage 2.

Checking the floorplan
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` reads a placed DEF with the views it was
made from, and holds it and the level's ``setup.tcl`` to the floorplan and
scan targets. It prints one line for each item and exits 1 on any miss.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``outline``
     - the die is the chip plan's outline
   * - ``utilization``
     - cells, taps and macros over the core less the keep-out stay at or
       below the target
   * - ``keepout_cells``
     - no instance overlaps the keep-out, but for a superlayer copy whose
       hole lies over it
   * - ``keepout_supply``, ``keepout_signal``
     - no supply shape on M1 to M4 lies in the keep-out, and no signal net
       is routed yet
   * - ``keepout_guards``
     - a hard placement blockage and M1 to M4 obstructions cover the keep-out
   * - ``pin_sides``
     - every port is on its edge
   * - ``macros``
     - each macro has its orientation, is fixed inside the core and, at the
       top, stands at its planned place; in each SRAM column the two tables
       stand one ``sram_stack_gap`` apart, and the columns face each other
       across at least 18 um
   * - ``taps``
     - every row holds a tap and every cell is within 30 um of one in its
       row or a row beside it
   * - ``scan_swap``, ``scan_chains``
     - no ``DFFHQN`` is left, and each chain traces from ``scan_in[i]`` to
       ``scan_out[i]`` with every scan flop on exactly one chain; at the top
       each chain passes the partition chains in the specification's order
   * - ``scan_gates``
     - every clock gate's test enable comes from ``scan_en``
   * - ``routing_layers``
     - signals end on M5 in a partition and M7 at the top, and the supply
       pins are on M5 and M9

To see the check fail, move one cell of ``2_1_gpl.def`` into the hole and
check the copy::

    mkdir -p build/flow/bad
    awk '/^COMPONENTS/ {on = 1}
         on && !done && /PLACED/ && !/TAP/ {sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 95000 140000 )"); done = 1}
         {print}' build/willet_sl/pnr/2_1_gpl.def > build/flow/bad/2_1_gpl.def
    CHECK_LEVEL=willet_sl CHECK_DEF=build/flow/bad/2_1_gpl.def openroad -exit scripts/check_floorplan.tcl

The items ``keepout_cells`` and ``taps`` then fail, and the script exits 1.

Results after placement
-----------------------

These figures are from run ``place-1``, on the first synthesis of the RTL
and the first outlines, at the slow corner with on-chip variation and uncertainty for setup and at the fast corner for
hold, with ideal clocks and estimated wires. Hold before the clock tree only
shows that no path is far off. The SRAM views are typical only, so every
figure on an SRAM path is an estimate. Two runs of the superlayer
partition's global placement gave the same DEF, byte for byte, and two runs of
all levels gave the same figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Run time to placement
   * - ``willet_sl``
     - 48.2%
     - -6.5
     - -12.5
     - -7.6
     - 28 s
   * - ``willet_ingest``
     - 49.7%
     - 42.7
     - 0
     - -9.7
     - 25 s
   * - ``willet_xt``
     - 80.7%, partitions included
     - -32.1
     - -32.1
     - -9.3
     - 20 s

The superlayer partition misses on four endpoints, by at most 6.5 ps: the
fitter's ``r4_intercept_rows``, the builder's coefficient registers
(``b3_ca``, ``b3_cb``) and the frontier. This stage repairs slew, load and
fanout only, and setup repair follows the clock tree. The top misses only at
``scan_out[3]``. Its chain ends in ``u_sl1``, 430 um from the scan pins on the
north edge, and the constraints give the scan outputs a functional budget of
177.8 ps.

In this run the fitter's stage 2 misses its 130 ps reserve. The side registers
``r3_sides`` keep 207 ps, but the changed flag ``r3_changed`` keeps 95 ps and
the selected positions ``r3_x``, which the side decision also drives, keep
14.2 ps. The side is known about halfway through the cycle, and the select
is followed by a 19-bit adder, because the fitter forms the
two positions ``xl`` and ``xr`` in stage 2, behind the select, rather than
in the builder's ``B2``. The netlist does not keep the named signal
``residual``, so the flow measures stage 2 at its registers, and says so in
its log.

Run ``place-3``, on the RTL with one frontier per superlayer, placed every
level with positive setup slack (8.4 ps in the superlayer partition,
29.2 ps in the ingest partition and 24.7 ps at the top), and its worst
stage 2 endpoint keeps 154.2 ps against the clock. The table of runs in
``runs/`` gives the figures of every run, the routed ones included.
