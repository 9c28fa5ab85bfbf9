willet-xt integration notes
===========================

willet-xt is one hard block of the trigger processor chip, placed twice,
once per azimuthal sector. It is built in ASAP7 for 1.2 GHz at SS,
0.63 V, 100 C, on a die 360.720 um wide and 364.176 um tall, as one top
level with one ingest partition and four copies of one superlayer
partition. This note gives what you need to place the block on the chip
and to connect it. The behaviour at its ports is in *willet-xt interface*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - core
     - ``clk``
     - 833.3 ps, or 888.9 ps for the 1.125 GHz part
     - functional
   * - AXI4-Lite
     - ``axi_clk``
     - 1666.7 ps, or 1777.8 ps
     - functional
   * - shift
     - ``clk`` and ``axi_clk``
     - 5 ns
     - scan shift

Release 1.2's layouts serve two parts: the 1.2 GHz grade, at the periods
above, and the 1.125 GHz part of releases 1.0 and 1.1, at 888.9 and
1777.8 ps. One layout of each level serves both, because the constraints
at 1.2 GHz are at least as tight at every port and register. The interface
timing is unchanged from release 1.1: every port delay, the drive and the
load are the same in ps (*willet-xt interface*), only the core runs
faster.

``axi_clk`` is ``clk`` divided by two, and the chip drives both. Their
rising edges must be aligned at the pins, because the block times every
path between the two domains as synchronous, with one core period, and has
no synchronizer between them except for the resets. The constraints carry
27 ps of setup and 8 ps of hold uncertainty on both clocks, so any skew
that the chip adds between the two pins must fit inside that. In the shift
mode the tester drives the same shift clock into both pins.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are
asynchronous and active low, and the block synchronizes their release on
its own clocks, so the chip can assert and release them at any time. The
only timing on them is a bound of one core period from the pin to the
synchronizers. ``rst_n`` must stay low for at least 8 cycles of ``clk``
and ``axi_rst_n`` for at least 4 cycles of ``axi_clk``. The order is free,
and either reset may come first, alone or overlapping the other. The tables
in the SRAMs survive both resets, so they must be loaded after power-up.

Loading the tables
------------------

Load the correction tables with the link traffic paused or thinned. This is
a known limitation of both revisions. Each table write takes one read
slot of its lane, and a lane that receives a hit in every cycle never gets
that slot back. Every write then adds one hit to the lane's backlog. While
the backlog stays inside the block, it only delays that superlayer's
segments. How many writes to one lane the block can absorb at full traffic
depends on how the hits arrive:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Writes with no link held
     - Longer loads
   * - every port receives one hit per cycle
     - up to 8
     - the links are held from the ninth write
   * - each track's eight hits arrive on eight links in one cycle
     - up to 6
     - 7 writes hold a link for 1 cycle, 8 for 4, 9 for 8, 10 for 12 and
       11 for 16

Hits held at a link take later stamps than the other hits of their tracks,
and tracks can split into incomplete segments. The register sequence of a
load is in *willet-xt interface* (Registers).

Pins
----

The pins on the west and east edges are on M4 and those on the north edge
on M5, within the stretches that *willet-xt floorplan and power grid* (Top
level pins) gives. Inside the block every port that switches has a
``BUFx4_ASAP7_75t_L`` of its own beside its pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``link_*``, ``evt_*``
   * - east
     - ``seg_*``, beside the channel between the superlayer rows
   * - north
     - ``s_axi_*``, then ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n`` and
       ``scan_*``
   * - south
     - none

The external delays that the block assumes at these pins, and the drivers
and loads it is timed with, are in *willet-xt constraints* (Ports and
drive, Top budgets).

Keep-out for the monitor
------------------------

The block leaves a 30 x 30 um area free for the chip's process and
temperature monitor. Its lower-left corner is at 40% of the die width and
35% of its height, (144.288, 127.462) um from the block's origin. The area
holds no cells of the block and no M1 to M4 wiring, rails included. The
block may use M5 and the layers above over it. The block reserves no
routing channel for the monitor's own signals.

Power
-----

The block is fed from bumps on its M9 columns. The chip must provide this
bump plan, given in the block's coordinates:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - VDD
     - 38.08 + 50 i, i = 0 to 6
     - 12.5 + 50 j, j = 0 to 6
   * - VSS
     - 13.08 + 50 i, i = 0 to 6
     - 37.5 + 50 j, j = 0 to 6

The two rails form a checkerboard with 35 um between neighbouring bumps.
Each bump is a pad of 12 x 12 um, and the analysis feeds each rail over that
square on the two 2 um M9 straps of its column. The chip's bump pads and
their vias to M9 must cover at least that square. Inside the block the mesh
reaches the partitions through M6 and M7 straps, and the partitions use
M1 to M5. The static IR-drop limit of 3% per rail is divided as 2.4% for the
top level and 0.6% for each partition, and the sign-off command analyses
each routed level against its share.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
enabled by ``scan_en`` and shifted at 200 MHz. Every functional flop is a
scan flop with only a ``QN`` output, so the chains invert. The reset
synchronizers are not scan flops and are not on the chains. Every clock
gate takes ``scan_en`` as its test enable. The chains are stitched in the
layout, and the RTL drives ``scan_out`` with 0.

``scan_en`` must be low in operation, because a high ``scan_en`` shifts
the chains and loses the hits, segments and settings inside the block. Only
the tables keep their words (*willet-xt interface*, Requests that meet).

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed layouts
and their sign-off runs: the merged GDS, the routed databases and DEF, the
netlists, SPEF at each corner, SDC for each mode, the partitions' LEF,
Liberty and pin order, and the top's own LEF and Liberty. *willet-xt
hand-off views* lists each file with the run that made it, and what the chip
must provide.

From release 1.1 the superlayer master carries 374 spare gates and 16 tie
cells (35.3 um2) in eight clusters, one beside each fitter layer's side
select, and the second stepping is wired from them in metal and via layers
alone (M2 to M5, V1 to V4; *willet-xt hand-off views*, Masks of the second
stepping). The spares change neither the partition's pins, outline and
abstract nor, beyond 0.01 ps, its timing views, and the top's layout is
release 1.0's (*willet-xt floorplan*, Spare cells).

Open items
----------

Both revisions are signed off at every level (*willet-xt release 1.0*), and
``signoff/pending`` lists no open check. ``runs/`` records each run of the
flow with its results, and *willet-xt sign-off* describes the whole
sign-off of each routed level and the project's own checks of the final
layouts. One known limitation stands: load the tables with the link traffic
paused or thinned (Loading the tables).
