route-5: the top's clock tree within 60 ps at every corner, the ingest's hold margin
====================================================================================

This run closed the two items of the base revision that ``route-4`` left
open: the top's own clock-slew check (82.2 ps at typical,
93.3 ps at slow, against 60 ps) and the ingest partition's hold inside the
block (2.2 ps at FF, under the 5 ps that a partition keeps for flat timing).
The superlayer partition and its ECO layout came out byte for byte as in
``route-4`` and ``eco-1`` (``6_final.def``, ``6_final.gds`` and the
Liberty views compared with those of the ``route-4`` clean checkout), so
their whole sign-off runs and records stand. The ingest partition and the
top were rebuilt, at four flow threads.

Ingest hold
-----------

The routed repair first mends setup, hold and limits on extracted wires,
and then evens out the routed tree. The tree's rounds keep a round while
hold stays positive, and on the ingest partition one took the fast-corner
hold from 11.7 ps to 3.4 ps (the sign-off read 2.2 ps) on scan shift paths
into ``g_port[7].u_port.g_queue[4].valid`` and ``g_port[5].u_port.credit``,
whose launching flops sit behind a clock gate. The routed repair now takes
one more round at the hold margin after the tree's rounds, on the levels
that ask for it (``hold_after_tree``: the ingest partition and the top).

.. list-table::
   :header-rows: 1

   * - ``willet_ingest``
     - ``route-4``
     - ``route-5``
   * - setup WNS, flow / sign-off (ps)
     - 9.5 / 9.7
     - 9.4 / 10.0
   * - hold WNS at FF, flow / sign-off (ps)
     - 3.4 / 2.2
     - 12.2 / 12.0
   * - cell area (um2)
     - 5,536.3
     - 5,570.3
   * - worst clock-tree pin slew, slow / typical (ps)
     - 59.1 / 41.3
     - 59.1 / 41.3

The ingest's whole sign-off gave SIGNOFF PASS (27 checks) and was recorded.

Top clock tree: cause
---------------------

The new ingest views alone moved the top's tree to 121.5 ps at typical,
because the tree builder's result moves far on small changes of its inputs.
Reading the routed slew at every tree pin (a script of the scratch area
that lists each net over a slew with its driver, loads and routed length)
gave two causes:

* The tree builder meets the partitions' insertion delay with levels that
  run along the channel between the superlayer rows and down from the clock
  ports on the north edge, over the register file. It left nets of one to
  three loads 140 to 245 um long, for example ``clknet_2_0_0_clk`` from
  (108, 182) to (39, 208) and (249, 182), 242 um routed, 121.5 ps at its
  far pin. Their wire alone, at 12 to 20 ohm/um on M4 to M7, makes that
  slew, whatever drives it. The builder's own spacing option
  (``-distance_between_buffers``) left these nets as they were, since the
  way between their ends lies over a partition or in a fence.
* The leaf strengthening splits a leaf that is still over the aim with the
  strongest cell, and the twin hangs on the same parent net. At the top,
  twins of twins piled up to 25 ``BUFx12`` inputs on one parent, whose pins
  read 80 to 90 ps routed.

A third cause showed once the first two were mended: the routed tree's
rounds size tree cells for skew and read slew at register pins alone. In
one layout they took a ``BUFx16f`` that drives ten ``ICGx5`` gates of the
AXI4-Lite slave down to ``BUFx4``, whose gate pins then read 90.8 ps at
slow.

Top clock tree: experiments
---------------------------

Each row is a scratch run of the top from the placement of this run
(``2_place``, the same in every row) to the routed, extracted layout, with
the project's clock-slew check at slow and typical in ``func``, and for the
last rows the routed layout check's clock references. "Repeat" is the
distance over which a clock sink gets a repeater, "trunks" the cell that
every trunk buffer takes, "ladder" the leaf sizing by ``BUFx12``,
``BUFx16f`` and ``BUFx24``.

.. list-table::
   :header-rows: 1

   * - Settings
     - Slow / typical (ps)
     - Setup, flow (ps)
     - Result
   * - as ``route-4``, on the new ingest views (builder alone, leaves split)
     - 133.0 / 121.5
     - 2.0
     - the long trunks and the twins
   * - builder spacing 45, 60 um
     - 94.6 / 74.0, 90.3 / 81.7
     - 0.6, -1.4
     - trunks over partitions and fences stay long
   * - repeat 100 um; with builder spacing 45 um; repeat 80 um
     - 107.0 / 100.8; 94.6 / 70.2; 92.9 / 85.9
     - -1.5; 5.8; 2.3
     - trunks mended, the twins' parents now worst
   * - repeat 80 um, ladder with splits
     - 119.5 / 113.0
     - -0.6
     - more twins
   * - repeat 80 um, ladder without splits
     - 77.4 / 56.8
     - 7.4
     - weak trunk drivers (``BUFx4``, ``BUFx8``) on 80 to 140 um nets left
   * - the same, trunks strengthened by the estimate
     - 79.4 / 65.7
     - 5.1
     - the estimate reads these nets 15 to 30 ps under their routed slew
   * - repeat 80 um, ladder without splits, trunks ``BUFx16f``
     - 68.8 / 58.3
     - 1.4
     -
   * - repeat 60 um, the same
     - 56.1 / 48.7
     - -1.1
     -
   * - repeat 80 um, ladder without splits, trunks ``BUFx24``
     - 56.3 / 52.6
     - 16.5
     - the ingest's clock reference 45.6 ps behind the top's at fast
   * - the same, trunks ``BUFx24`` in RVT
     - 62.2 / 56.9
     - 4.7
     - latency up by 130 ps; references 44.2 ps apart at slow
   * - the same in LVT, two buffers more ahead of the ingest's pin
     - 90.8 / 67.3
     - -9.2
     - references within 25.4 and 24.6 ps, but the routed rounds took the
       AXI gates' driver down to ``BUFx4``
   * - and the trunks and gate drivers held through the routed repair
     - 59.5 / 56.2
     - 3.0
     - every check passes; taken
   * - the same with one buffer ahead of the ingest and one ahead of each
       superlayer, or the trunks sized again after the repair
     - 61.3 / 57.9, 57.7 / 54.2
     - 1.8, 4.2
     - references 36.3 ps apart at fast, or 31.7 ps at slow
   * - the same with two buffers ahead of the ingest and one ahead of each
       superlayer, without and with the trunks sized again
     - 59.5 / 56.1, 57.9 / 54.3
     - 10.5, 4.1
     - references 30.8 and 33.0 ps apart at slow

The clock references are the top's mean register arrival, and each
partition copy's clock pin arrival plus that partition's own mean. They
scale differently from the slow to the fast corner: the ingest's RVT tree
by 1.67, the superlayer's LVT tree by 1.58 and the top's wire-heavy tree by
1.51. Balanced at the slow corner alone, the ingest falls behind at the
fast one; two buffers more ahead of its pin trade the two corners' gaps.

Top clock tree: what was taken
------------------------------

* Every clock sink over 80 um from its net's driver gets a repeater halfway
  along an L-shaped way to it and the far sinks near it, at the first place
  clear of the partitions, outside the fences where the way allows, else in
  the fence that it then joins; passes repeat until no net is that long.
* Every trunk buffer takes ``BUFx24``; leaves climb the ladder and are never
  split.
* The trunk buffers and the drivers of clock gates are held through the
  routed repair.
* Two buffers more ahead of the ingest's clock pin.

.. list-table::
   :header-rows: 1

   * - ``willet_xt``
     - ``route-4``
     - ``route-5``
   * - setup WNS, flow / sign-off (ps)
     - 6.4 / 10.0
     - 3.0 / 19.0
   * - hold WNS, flow / sign-off (ps)
     - 10.4 / 10.1
     - 10.6 / 3.9 (``s_axi_rdata[17]`` against the shift clock at FF;
       10.7 in ``func``)
   * - worst clock-tree pin slew, slow / typical / fast (ps)
     - 93.3 / 82.2 / not read
     - 59.5 / 56.2 / 56.9, both modes
   * - clock trunk repeaters; trunk cells
     - none; as the tree builder sized them, leaves split
     - 13 repeaters, 67 trunk buffers at ``BUFx24``
   * - top register clock arrival at slow, min / mean / max (ps)
     - 634.5 / 662.5 / 691.0
     - 664.9 / 689.1 / 747.6
   * - partition clock pin arrival at slow: ingest, superlayer copies (ps)
     - 322.4; 344.2 to 367.7
     - 368.8; 375.4 to 379.2
   * - AXI4-Lite register clock arrival at slow, mean (ps)
     - 652.2
     - 634.1
   * - levels' clock references apart, slow / fast (ps, limit 30)
     - 22.2 / 22.3
     - 27.3 / 29.3
   * - cell area (um2, sign-off)
     - 1,709.6
     - 1,798.1
   * - power on the workload (mW)
     - 172.5
     - 172.8
   * - IR drop, VDD and VSS (limit 2.4%)
     - 1.33%, 1.68%
     - 1.33%, 1.69%, worst at ``u_ingest``
   * - DRC markers beyond a stock block's
     - none
     - none

The top's own registers now spread over 82.7 ps at slow (56.5 ps in
``route-4``), because the repeaters and the stronger trunks shorten some
branches and the routed tree's rounds may no longer resize the held trunk
cells to even them out. The data paths absorbed it: the sign-off's setup
rose from 10.0 to 19.0 ps. The partition pins and the register figures are
read by the router's timer on the flow's extraction, one corner a session,
with the partitions' own figures taken out of the register list.

Sign-off
--------

Every whole run below read the layouts of this run in the working tree,
at eight sign-off jobs, with ``--record`` (the time is that of the last
check to end):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Time (s)
   * - ``willet_ingest``
     - SIGNOFF PASS, 27 checks
     - +10.0 / +12.0
     - 976
   * - ``willet_xt-eco``
     - SIGNOFF PASS, 30 checks
     - +19.0 / +3.9
     - 1,807
   * - ``willet_xt-base``
     - SIGNOFF PASS, 30 checks
     - +19.0 / +3.9
     - 1,675

The first top run of this run failed its levels check, and only that: the
working tree's superlayer report had been made on an earlier GDS of the
same layout, written with time stamps, so no run of the superlayer had
judged the GDS that the top merged, and the power and grid checks then
took the superlayer copies at their Liberty power alone (18.3 mW for the
chip). Its record was dropped. The superlayer's and the second stepping's
reports of the ``route-4`` clean checkout, made on byte-identical files,
were then put in the working tree, and the two top runs above read them.
The ingest's whole run was made twice, since its first record was lost
from the working tree before it was committed; both gave the same figures.

Flat timing on these runs' extraction (``make flat-timing``, ``make
flat-timing-eco``), each session at one corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Base setup / hold (ps)
     - Second stepping setup / hold (ps)
   * - ``func`` SS
     - +15.8 / +19.6
     - +16.2 / +19.6
   * - ``func`` FF
     - +195.6 / +5.0
     - +195.6 / +5.0
   * - ``shift`` SS
     - +584.6 / +19.6
     - +584.6 / +19.6
   * - ``shift`` FF
     - +722.9 / +3.9
     - +722.9 / +3.9

The worst flat hold in ``func`` is the superlayer's own 5.0 ps; the
ingest's paths now keep 12 ps and more. The ``shift`` FF hold is the top's
``s_axi_rdata`` output against the shift clock, as in the top's sign-off.
The project's own checks on the final layouts passed: clock slew at every
corner in both modes on all three levels and on the ECO superlayer
(58.5 ps at slow, as its base), the routed layout checks, scan flush of the
top (eight chains, 62,645 bits).

Not run here
------------

A second draw of the DRC deck's windows (``--seed``). The scratch runs of
the experiments table were judged by the clock-slew check, the flow's
timing and the port clock check only, not by sign-off.
