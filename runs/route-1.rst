route-1: clock tree, routing and GDS of the partitions
=====================================================

Both partitions were taken from their placed databases through the clock
tree, global and detailed routing, fill, extraction and GDS, and their
LEF and Liberty views were written again from the routed databases. The
ingest partition closes with 16.4 ps of setup and 11.5 ps of hold slack.
The superlayer partition misses setup by 6.0 ps at input ports whose wires
run round the SRAM columns, a fault of the floorplan described below.
The top was taken through the same stages on the routed views and reached
GDS with 3.8 ps of setup slack on the partitions' timing views.

The run started from the databases of run ``place-2``, whose netlists
come from commit ``6d05ca0``: the RTL before one frontier per superlayer.
Every stage ran at four threads, the top at eight. Setup is at the slow
corner, hold at the fast corner, both with on-chip variation. The figures
up to global routing rest on estimated wires, those of the final stage on
extracted ones. Figures on SRAM paths are estimates.

.. list-table:: ``willet_sl``
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Run time (s)
     - Memory (MB)
   * - placement (place-2)
     - 5.6
     - 0
     - -6.6
     - 
     - 
     - 48.8%
     - 
     - 
   * - clock tree
     - 14.7
     - 0
     - 10.0
     - 
     - 
     - 50.1%
     - 18
     - 1,149
   * - global route
     - -186.9
     - -2,739
     - 2.0
     - 0
     - 
     - 50.5%
     - 7
     - 1,006
   * - detailed route
     - 2.2 (repair's estimate)
     - 0
     - 6.5
     - 
     - 2
     - 
     - 254
     - 1,835
   * - final, extracted
     - -6.0
     - -39.9
     - 9.5
     - 
     - 2
     - 50.8%
     - 5
     - 1,005

.. list-table:: ``willet_ingest``
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Run time (s)
     - Memory (MB)
   * - placement (place-1)
     - 42.7
     - 0
     - -9.7
     - 
     - 
     - 49.7%
     - 
     - 
   * - clock tree
     - 25.2
     - 0
     - 10.1
     - 
     - 
     - 51.7%
     - 
     - 
   * - global route
     - -2.4
     - -2.4
     - 10.9
     - 0
     - 
     - 52.0%
     - 5
     - 827
   * - detailed route
     - 16.4 (repair's estimate)
     - 0
     - 11.5
     - 
     - 0
     - 
     - 18
     - 1,309
   * - final, extracted
     - 16.4
     - 0
     - 11.5
     - 
     - 0
     - 52.4%
     - 4
     - 821

Clock trees
-----------

Each tree is built from the partition's ``clk`` pin, aims at 45 ps of slew
at the slow corner and is estimated on M5. The superlayer tree uses LVT
buffers and the ingest tree RVT buffers. The SRAM clock
pins are taken off the net before the tree and each is driven afterwards by
a ``BUFx12`` on the parent net of the nearest register leaf. These figures
are on the final extracted layouts, each corner read in a session of its
own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
   * - mean insertion delay, slow / typical / fast (ps)
     - 280.2 / 209.2 / 168.6
     - 300.9 / 216.5 / 168.2
   * - worst clock pin slew, typical (limit 60 ps)
     - 56.4
     - 32.1
   * - worst clock pin slew, slow / fast (ps)
     - 75.9 / 50.3
     - 47.6 / 29.0
   * - tree skew from the tree builder, estimated (ps)
     - 24.0
     - 13.1

In the superlayer partition the worst slews are at clock gate inputs,
which the tree builder does not count as register pins.

Causes and fixes
----------------

*SRAM clock pins.* Hung straight on the nearest leaf, each SRAM clock pin
(25 fF) loaded a ``BUFx4`` leaf, and the flops on that leaf saw 142.8 ps of
slew. A ``BUFx12`` of its own on the leaf's parent net keeps the SRAM in
step with the flops beside it, and the worst slew in the tree fell to
62.8 ps at the slow corner.

*Insertion delay.* With RVT buffers the tree took 439 to 455 ps. Every port
path loses the 5% derate on the whole insertion delay at both ends, so the
input ports lost 46 ps of setup before any wire. LVT buffers brought the
tree to 299 to 323 ps and the setup slack after the tree from 3.3 to 14.7
ps.

*Reference register.* The port budgets count from the register nearest the
mean clock arrival, which the constraints pick when they are read. Read
before any wire was estimated, the pick suited the bare tree only, and setup
repair on global routes then took hold buffers off the ports, which hold
repair put back. The flow now reads the constraints again once each stage's
wires are estimated or extracted.

*Wires round the SRAM columns.* Global routing has no overflow, but its
setup figure falls to -187 ps::

    u_wire_table1.u_ram/addr_in[2] (fakeram7_128x64) 1221.47 1408.41 -186.94 (VIOLATED)
    cfg_data_in[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1155.98 1258.88 -102.90 (VIOLATED)

The hit pins sit on the north edge over the SRAM block, and the SRAM
columns reach the north edge of the core, where they block M1 to M4. A pin
over a column can leave only on M5, down the whole 64 um of the column, and
a configuration pin east of the block reaches its flop in the channel only
round a column. ``hit_data[4]`` on the edge at x = 52.0 um spent 135 ps in
its first wire. Setup repair on global routes counted -41 ps on these paths
where the routes gave -103 ps, and took its moves back, so setup is repaired
after detailed routing on extracted wires. That repair added 38 repeaters
where the wires went round and reached 2.2 ps on its own extraction; the
full extraction of the final stage reads -6.0 ps at the input ports. An
exact extraction inside the repair ended at -39.8 ps, with a typical clock
slew of 61.8 ps, and was dropped.

The cure is in the floorplan: leave a strip of rows between the SRAM block
and the north edge, or keep the hit and configuration pins off the SRAM
columns. The global route's tightest place, at (50.2, 102.6) um, lies just
south of the block.

*Clock leaf across an SRAM column.* The tree builder grouped three clock
gates in the channel with gates east of the block, and their leaf net ran
168 um round the column. The typical clock slew at ``u_lane1.clockgate$_16``
was 153.8 ps. The flow now moves every clock sink that a macro separates
from its driver to the nearest leaf on its own side (three sinks here), and
the worst typical slew is 56.4 ps.

*Scan enable tree.* Placement keeps the repair steps off the ``scan_en``
tree, whose upper nets span the partition. Routed, its second-level buffers
broke the 320 ps slew limit (355.8 ps in the ingest partition). The routed
repair may now buffer those nets, and the flow's own extraction finds no
``scan_en`` pin over a limit.

Sign-off of the superlayer partition
------------------------------------

The whole sign-off ran once on the routed superlayer partition. Its summary::

    SIGNOFF FAIL willet_sl-base (not signed off): 6 passed; failed: equiv, structure,
    crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics,
    clocks, sdc, constrained, exceptions; open: gatesim, rtl, routing, slack, electrical, record
    figures: ... power_mw=38.221 period_ns=0.8889 setup_slack_ns=-0.006599 hold_slack_ns=0.006842

Every failed check fails only because its pending row no longer matches a
failure (``nothing fails under the pending row``). The open ones are these::

    fail setup/func/SS: -0.006599 ns (at least 0), hit_data[65] to hit_data_in[65]$_DFF_P_/D;
        11 of 24456 endpoints miss, by 0.04388 ns in all
    fail slew/func/SS: 21 pins over; worst scan_en_buffer_2_10/A 0.4654 ns (at most 0.32),
        cfg_data_in[27]$_DFF_P_/SE 0.3676 ns (at most 0.32)
    fail port_buffers: 13 ports meet logic with no buffer or pad between: cfg_valid,
        hit_frontier[0], hit_frontier[1], hit_frontier[2], hit_frontier[3] and 8 more
    fail rules/Metal_Spacing/M4: 2 ..., inst:u_xt_table0.u_ram and u_wire_table0._001_ at
        35.814 147.960 um, inst:u_xt_table1.u_ram and u_wire_table1._001_ at 17.788 147.960 um
    fail registers: 1796 of 11218 registers' next states differ from the RTL

The register check and the gate-level simulations (8 of 24 pass, on the
synthesized netlist too) compare the netlist with RTL and bench files that
changed after this netlist was synthesized, so they say nothing of the
layout. Sign-off's extraction reads the slew of the ``scan_en`` tree higher
than the flow's (465 ps where the flow read under 320 ps).

A second round buffered the 13 inputs and repaired slew with a 20% margin.
It ended worse (setup -16.2 ps, hold -2.6 ps, 159 ps of slew into an SRAM's
clock buffer after the tree repair), and was dropped.

Superlayer checks
-----------------

The stage 2 endpoints keep 18.6 ps under their 758.9 ps constraint, which
holds the 130 ps reserve against the clock (``r3_x[74]`` is the worst of
161). The loop check on the final netlist passes::

    loop: 53140 instances, 40 line registers
    loop: 48 side-bit registers in the ring
    loop: the shortest path around the line holds 6 registers
    loop: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-2``
     - ``route-1``
   * - ``willet_sl`` setup WNS
     - 5.6 ps, ideal clock, estimated wires
     - -6.0 ps, extracted
   * - ``willet_sl`` hold WNS
     - -6.6 ps
     - 9.5 ps
   * - ``willet_sl`` utilization
     - 48.8%
     - 50.8%
   * - ``willet_sl`` stage 2 worst
     - 24.2 ps
     - 18.6 ps
   * - ``willet_ingest`` setup WNS
     - 42.7 ps (place-1)
     - 16.4 ps, extracted
   * - ``willet_ingest`` hold WNS
     - -9.7 ps (place-1)
     - 11.5 ps
   * - ``willet_ingest`` utilization
     - 49.7% (place-1)
     - 52.4%

What failed or was not checked
------------------------------

The superlayer partition misses setup by 6.0 ps in the flow's extraction
and 6.6 ps in sign-off's, at input ports whose wires run round the SRAM
columns. Sign-off finds 21 pins over the 320 ps slew limit, most on the
``scan_en`` tree, and 13 inputs without a buffer. The router leaves two
markers in the superlayer partition, each between the pin of a wire table
and the obstruction of the x-t table under it, where the stacked SRAMs meet.
The router does not count them, and sign-off's routing check does. The ASAP7
technology LEF has no antenna rules, so the antenna check passes without
meaning.

The kit has no GDS for either SRAM, so both stay as empty cells in the
superlayer GDS. The ingest partition was not signed off. The top reached GDS
(setup 3.8 ps, hold 9.4 ps, no overflow, no router violation) on the
partitions' Liberty views, so its slack leaves out paths inside them, and
flat timing was not run. Its merger strip is the most crowded place on the
die (124% at (343.1, 175.6) um on global routes), and 172 pins there stay
over the 320 ps slew limit after 32 rounds of the routed repair (the routing
stage took 633 s). The routed skew of ``clk`` at the top is 153 ps, and its
worst clock slew at the slow corner is 104.8 ps at a trunk buffer. The top's
clock slew was not read at the typical corner, since its setup names no
typical view of the partitions. The top was not signed off.