willet-xt floorplan and power grid
==================================

willet-xt is laid out as one top level, ``willet_xt``, that holds one ingest
partition, ``u_ingest``, and four copies of the superlayer partition,
``u_sl0`` to ``u_sl3``. Each partition is placed and routed once as a block
of its own, and the top places it from the views written from its placed
layout. This guide gives the sizes of the die and the partitions, where the
macros, pins and power straps go and why, and how you run and check the
layout flow through placement.

The flow runs in the router's Tcl with OpenROAD's commands. Its scripts are
in ``flow/``: the stages common to all levels are in ``flow/lib/``, and each
level has ``setup.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl`` and
``eco.tcl`` in a folder of its own. The outlines and the die plan are in
``flow/lib/chip_plan.tcl``. The tools that run each step, and their
versions, are listed in ``tools/``.

Die plan
--------

The die is 364.176 um square. The superlayer copies form a 2 x 2 grid in
the east, and the ingest partition stands in the west column beside the link
pins. The south row of copies is placed R0 and the north row MX, so that the
north edge of the master, which carries all its pins, faces the horizontal
channel between the rows in all four copies.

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
     - 51.840 x 205.200
   * - ``u_sl0``
     - ``willet_sl``
     - (64.368, 2.160)
     - R0
     - 135.648 x 170.640
   * - ``u_sl1``
     - ``willet_sl``
     - (210.384, 2.160)
     - R0
     - 135.648 x 170.640
   * - ``u_sl2``
     - ``willet_sl``
     - (64.368, 183.168)
     - MX
     - 135.648 x 170.640
   * - ``u_sl3``
     - ``willet_sl``
     - (210.384, 183.168)
     - MX
     - 135.648 x 170.640

Every corner lies on a 0.432 um step, which is a whole number of sites
(0.054 um) and of M4 and M5 tracks (0.048 um), so the partitions' pins stay
on the top's tracks. The positions follow from the outlines: a 2 um edge, the
ingest partition, a 10 um channel, two superlayer columns 10 um apart and an
18 um strip along the east edge. Rounding up to the 0.432 um step makes each
channel 10.368 um wide, inside the specification's limit of 12 um. Above the
north row a 10 um strip carries the AXI4-Lite and clock pins.

The register file, the loader and the status block are fenced above the
ingest partition, under the AXI4-Lite pins, in the box from (1.080, 217.728)
to (63.288, 363.096). The merger is fenced in the 18 um strip along the east
edge, on the 140 um of it beside the channel between the rows, where the
segment pins leave; a fence along the whole strip let the merger spread over
360 um and missed its own paths by 44 ps. The strip is 18 um wide, and not 12, so
that its rows are longer than 14 um beside the partitions.

The die's keep-out is 30 x 30 um with its lower-left corner at 40% of the die
width and 35% of its height, at (145.670, 127.462). It holds no cells and no
M1 to M4 wiring. It falls inside ``u_sl0``, so the superlayer master carries
a hole at the same place in its own coordinates, (81.302, 125.302), and the
other three copies carry it unused. The hole is computed from the die, so it
moves whenever an outline changes.

Partition outlines
------------------

Each partition is sized so that its routed layout reaches its target
utilization, counted as sign-off counts it: cells, taps and macros over the
core less the keep-out. At placement the layout must stay below the target by
the growth that the clock tree, the hold buffers and timing repair add later.

The outline is derived from the synthesized netlist in four steps:

1. The scan swap is counted exactly, as the area of ``SDFHx1`` less that of
   the ``DFFHQN`` flop it replaces.
2. The clock tree, the hold buffers and repair add 12% of the cell area with
   scan. This assumes a netlist that meets its clock at placement; a level
   that misses by more needs a larger share.
3. Taps take 1.2% of the cell area, and the macros their own area.
4. The sum over the target, plus the keep-out, is the core. The outline adds
   the 1.08 um core margin on each side, rounded up to 0.432 um in width and
   2.16 um (eight rows) in height.

``make size-LEVEL`` prints these figures for the present netlist. The
outlines below come from the first synthesis of the RTL, which gave both
partitions far more cells than planned (25,000 and 18,000).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
   * - cells after synthesis
     - 45,255
     - 26,803
   * - cell area (um2)
     - 7,152
     - 4,326
   * - flops swapped for scan
     - 10,986
     - 6,329
   * - scan growth (um2)
     - 799
     - 461
   * - cell area after repair (um2)
     - 8,905
     - 5,362
   * - taps (um2)
     - 107
     - 64
   * - macros (um2)
     - 2,127
     - 0
   * - keep-out (um2)
     - 900
     - 0
   * - target utilization
     - 52%
     - 54%
   * - core needed (um2)
     - 22,321
     - 10,048
   * - outline (um)
     - 135.648 x 170.640
     - 51.840 x 205.200

The superlayer partition keeps the plan's aspect of about 1.26. The ingest
partition is made tall and narrow instead, so that the die stays square and
the west column is no wider than the hit pins need. Its north edge then ends
20 um below the channel between the superlayer rows.

Redo the outlines when the netlist changes by more than a few percent, and
again at RTL freeze. Change ``outline`` in ``flow/lib/chip_plan.tcl``; the
die, the partition positions and the hole follow from it.

Superlayer partition
--------------------

SRAM block
~~~~~~~~~~

The four SRAMs stand in the north-west corner, beside the hit pins. Each
lane's wire table sits on its x-t table in one column 63.6 um tall, flush
with the north and west edges of the core. All SRAM pins are on the macro's
west edge on M4, so lane 1's column is mirrored (MY) and placed on the west,
and lane 0's column is placed R0 east of it. Both pin edges then face one
channel between the columns.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``u_wire_table1``
     - ``fakeram7_128x64``
     - (1.080, 147.936)
     - MY
   * - ``u_xt_table1``
     - ``fakeram_256x64``
     - (1.080, 105.936)
     - MY
   * - ``u_wire_table0``
     - ``fakeram7_128x64``
     - (35.802, 147.936)
     - R0
   * - ``u_xt_table0``
     - ``fakeram_256x64``
     - (35.802, 105.936)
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
     - 56.5 to 81.3
     - beside the hit pins, because table writes go to the lanes
   * - ``seg_*``, ``stat_*``
     - 81.3 to 121.6
     - over the hole and the fitter
   * - ``clk``, ``rst_n``, ``scan_*``
     - 121.6 to 133.6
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
     - 2.0 to 62.4, over the register file
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``
     - north
     - 64.4 to 94.4

Power grid
----------

The specification allows a static drop of 3% on each rail, divided as 2% for
the top and 1% for each partition, since the drops add.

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
     - Pitch of a VDD and VSS pair (um)
   * - M6
     - horizontal
     - 0.288
     - 10.8
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 25
   * - M9
     - vertical
     - 1.6
     - 50

M6 crosses every partition and joins its M5 straps, so each partition is fed
at a point every 10.8 um along each strap. The VDD and VSS straps on M9 stand
25 um apart, so that each rail has a strap under a column of bumps every
50 um. The bumps of each rail sit every 50 um along those straps, VSS offset
by 25 um from VDD. The flow writes the bump sites to
``build/willet_xt/pnr/power_sources.toml`` as ``sources.VDD`` and
``sources.VSS`` for the sign-off's ``[power]`` table. The vias between M6 and
M7 are spaced 0.078 um and those between M8 and M9 0.114 um, as the rule deck
asks above M6. M8 and M9 get the resistance of the extraction rules, which
the platform leaves out.

The drop has not been analysed yet. It needs the power of the workload, which
comes after routing.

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
drives no more than 32. The tree's nets are kept from the repair steps.

Placement
---------

Global placement is timing driven at the real clock with the functional
constraints, at a target density of 0.62 in the superlayer partition, 0.64
in the ingest partition and 0.60 at the top. A density below 1 spreads every
unit, so the fitter keeps free sites for the second stepping; the flow
reports the free area in the box that holds 90% of the fitter's cells. After
the chains are stitched, a second, incremental pass places them, then the
cells are legalized, ``repair_design`` fixes slew, load and fanout, and
detailed placement finishes.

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
   * - ``make views-LEVEL``
     - ``LEVEL.lef`` and ``LEVEL_slow.lib``, ``LEVEL_fast.lib`` for the top
   * - ``make check-LEVEL``, ``make check-gpl-LEVEL``
     - the floorplan check on ``2_place.def`` or ``2_1_gpl.def``
   * - ``make flow-ci``
     - the superlayer partition through global placement and its check
   * - ``make cts-LEVEL``, ``grt-LEVEL``, ``route-LEVEL``
     - ``3_cts``, ``4_grt`` and ``5_route``: the clock tree, global and
       detailed routing with their repairs
   * - ``make final-LEVEL``
     - ``6_final``: fill, extraction, ``6_final.spef`` and the merged
       ``6_final.gds``
   * - ``make clock-slew-LEVEL``
     - the slew at every clock-tree pin at each corner, each in a session
       of its own; it fails above 60 ps at the typical corner
   * - ``make final-views-LEVEL``
     - the partition's LEF and Liberty again, from the routed layout

You must run ``views-willet_sl`` and ``views-willet_ingest`` before the top,
which they feed. The reports of a placed level are ``2_place.summary`` (the
figures below), the worst setup endpoints at the slow corner, the three worst
setup paths, hold endpoints at the fast corner, limit violations, and for the
superlayer partition ``2_place.stage2.rpt``, the slack of every side endpoint
of the fitter's stage 2.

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
       top, stands at its planned place; the SRAM columns are stacked and
       face each other across at least 18 um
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

These figures are from the first synthesis of the RTL, at the slow corner
with on-chip variation and uncertainty for setup and at the fast corner for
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
fanout only; setup repair follows the clock tree. The top misses only at ``scan_out[3]``: its chain
ends in ``u_sl1``, 430 um from the scan pins on the north edge, and the
constraints give the scan outputs a functional budget of 177.8 ps.

The fitter's stage 2 misses its 130 ps reserve. The side registers
``r3_sides`` keep 207 ps, but the changed flag ``r3_changed`` keeps 95 ps and
the selected positions ``r3_x``, which the side decision also drives, keep
14.2 ps. The side is known about halfway through the cycle, and the select
is followed by a 19-bit adder, because the fitter forms the
two positions ``xl`` and ``xr`` in stage 2, behind the select, rather than
in the builder's ``B2``. The netlist does not keep the named signal
``residual``, so the flow measures stage 2 at its registers, and says so in
its log.
