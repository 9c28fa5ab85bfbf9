trial-1: the release 1.1 RTL at 833.3 ps
=========================================

This run asked, before any RTL change, where the 1.2 GHz grade (``clk`` at
833.3 ps, ``axi_clk`` at 1666.7 ps) leaves each unit of each level short.
It has three parts, all on the release 1.1 RTL (commit ``1435a61``'s
``rtl/``) with the grade's constraints (commit ``6170cba``: the period as
one variable and the redone partition budgets, *willet-xt constraints*,
Partition budgets):

* the routed release 1.1 layouts (run ``release-2``'s build, unchanged)
  timed at 833.3 ps: each level alone with the flow's unit report on its
  sign-off parasitics (``scripts/unit_slack.tcl``), and the top flat with
  the flow's flat timing, which splits the worst path through each
  partition pin group into its levels' shares;
* a placed trial: each partition synthesized at 833.3 ps and placed, the
  top placed against release 1.1's partition views;
* a first routing of each level at 833.3 ps from that synthesis, with no
  other change of the flow.

Every layout step ran at four flow threads (the top's routing at eight).
The unit tables are in ``runs/trial-1/`` (``routed11_*``, ``place_*``,
``routed_*``), written by the flow's unit report, and the flat split in
``runs/trial-1/crossings11_func_SS.txt``. Placement repairs slew, load and
fan-out only; timing repair starts after the clock tree, so placed figures
are before any timing repair and routed ones after it.

Routed release 1.1 at 833.3 ps
------------------------------

The routed 1.1 layouts lose 55.6 ps at every register path. Worst setup
slack of each unit, slow corner, against each level's own constraints at
833.3 ps (stage 2 endpoints against the period less 130 ps; the last
column adds the 130 ps back):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing
     - Worst (ps)
     - Where
   * - ring ``R1`` (stage 6, slot entry)
     - 623
     - 0
     - 169.9
     - ``r1_fixed[114]``
   * - ring ``R2`` (stage 1, predictions)
     - 743
     - 5
     - -16.7
     - ``r2_prediction[139]``
   * - ring ``R3`` (stage 2, sides)
     - 736
     - 23
     - -39.8 (90.2 against the clock)
     - ``r3_x[150]``
   * - ring ``R4`` (stage 3, product rows)
     - 786
     - 88
     - -38.3
     - ``r4_intercept_rows[10]``
   * - ring ``R5`` (stage 4, final adders)
     - 624
     - 2
     - -15.7
     - ``r5_slope[19]``
   * - ring ``R6`` (stage 5, line carried)
     - 624
     - 0
     - 221.2
     - ``r6_valid``
   * - lane 0, lane 1
     - 662, 602
     - 20, 31
     - -28.4, -40.2
     - ``stage7_left_step[15]``, ``stage7_right_step[9]``
   * - layer queues
     - 2,192
     - 19
     - -38.7
     - ``retired_hits[8]``
   * - builder
     - 2,028
     - 21
     - -24.7
     - ``b3_cb[12]``
   * - superlayer frontier
     - 48
     - 28
     - -28.4
     - ``frontier[7]``
   * - exit buffer, receive queues, tables, configuration
     - 711, 636, 218, 7
     - 0
     - 172.6, 121.3, 490.9, 235.4
     -
   * - superlayer ports (hit and configuration inputs)
     - 
     - 2
     - -3.7, -4.8
     - ``hit_data[38]``, ``cfg_data[27]``
   * - ingest links
     - 2,931
     - 3
     - -7.8
     - ``subtract_mask_bits[3]``
   * - ingest crossbar ports
     - 2,926
     - 185
     - -18.3
     - ``g_queue[7].entry[10]``
   * - ingest frontier
     - 272
     - 39
     - -23.1
     - ``g_group[0].stamp[5]``
   * - ingest mask, configuration, drop counters
     - 1,025, 69, 40
     - 0
     - 207.8, 277.7, 34.3
     -
   * - ingest ports (``link_ready``, configuration, credits)
     -
     - 3
     - -29.1, -18.7, -1.6
     -
   * - top merger from ``seg_ready``
     - 1
     - 1
     - -37.8
     - ``receive[0].read_pointer[1]``
   * - top ``seg_valid`` through the reset gate
     - 1
     - 1
     - -53.2
     - from ``u_core_reset_sync.stage2``
   * - top ``link_ready`` through the reset gate
     - 1
     - 1
     - -54.1
     - ``u_ingest/link_ready[7]``
   * - top loader, status
     - 129, 224
     - 16, 18
     - -27.7, -32.3
     -
   * - top crossings (ingest to superlayers, superlayers to merger)
     - 
     - 
     - -6.6, -5.0
     - ``u_sl1/hit_data[28]``, ``u_sl3/seg_valid``

Flat, at SS in ``func``, the routed 1.1 layouts miss by 39.8 ps with 1,032
failing endpoints, the worst inside ``u_sl0``. The worst paths across a
partition edge and their shares (launching level from its register's clock
pin, wire across an edge counted to the level it enters):

.. list-table::
   :header-rows: 1

   * - Pin group
     - Slack (ps)
     - Shares (ps)
   * - ``u_ingest/hit_data`` to ``u_sl1``
     - -7.6
     - ingest 104.5, top 345.6, superlayer 196.0
   * - ``u_sl3/seg_valid`` to the merger
     - -1.6
     - superlayer 64.5, top 572.2
   * - ``cfg_data`` to ``u_sl3``
     - 6.3
     - top 412.9, superlayer 178.7
   * - ``u_ingest/link_ready`` to the port
     - 7.9
     - ingest 66.5, top 250.6
   * - ``link_valid`` into the ingest
     - 11.4
     - top 90.8, ingest 254.8
   * - ``u_ingest/hit_valid`` to ``u_sl3``
     - 14.5
     - ingest 79.7, top 297.1, superlayer 212.3

The top's hit wire to the far copies (345.6 ps) is the release 1.1 budget's
338.1 ps; ``link_ready`` takes 251 ps of the top against the 200 ps that its
budget gave, and ``link_valid`` 91 ps against 150. The budgets of commit
``6170cba`` follow these paths.

Placed trial
------------

Each partition was synthesized at 833.3 ps (synthesis then at its medium
effort) and placed; the top was placed against release 1.1's routed
partition views. No level fails by more than 8.3 ps before timing repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
     - ``willet_xt``
   * - setup WNS, placed (ps)
     - 1.4
     - -8.3 (6 ``hit_data`` outputs)
     - 1.3
   * - worst ring register
     - ``R4`` 10.2 (``R1`` 126.9, ``R2`` 34.8, ``R3`` 28.4 or 158.4 against
       the clock, ``R5`` 24.7, ``R6`` 425.2)
     -
     -
   * - lanes, layer queues, builder, frontier, exit buffer
     - 22.2 and 29.2, 26.7, 1.4, 12.6, 124.5
     -
     -
   * - links, crossbar, mask, frontier
     -
     - 33.2, 45.3, 305.5, 35.0
     -
   * - merger, ``seg_ready``, loader, register file
     -
     -
     - 53.8, 72.7, 71.8, 368.7
   * - crossings (hits, credits, segments, configuration)
     -
     -
     - 137.3, 172.8, 113.6, 111.3
   * - SLVT share
     - 25.3%
     - 11.2%
     - 0.5%
   * - cell area placed (um2)
     - 8,478.0
     - 5,330.9
     - 1,432.2
   * - cell area that the utilization limit allows (um2)
     - 8,782.0 (52%, less taps and SRAMs)
     - 5,570.7 (54%, less taps)
     - no limit; the outline is fixed

First routing at 833.3 ps
-------------------------

The same synthesis taken through the whole flow, with nothing else
changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
     - ``willet_xt``
   * - setup WNS, flow (ps)
     - 1.6
     - -0.9
     - -0.6 (``seg_ready`` into the merger's read pointers)
   * - hold WNS at FF, flow (ps)
     - 10.9
     - 12.3
     - 3.6
   * - cell area routed (um2)
     - 8,889.5
     - 5,607.9
     - 1,814.4
   * - against the limit
     - 107.5 um2 over (52.5%)
     - 37.2 um2 over (54.4%)
     -
   * - SLVT share
     - 24.8%
     - 9.3%
     - 3.4%

Findings
--------

* At 833.3 ps the paths are closed by synthesis and the flow's repair on
  the 1.1 RTL in every unit of both partitions: every ring register, both
  lanes, the queues, builder, frontier and exit buffer keep 16 to 24 ps
  routed. No ring, lane or ingest RTL change is called for.
* The top's merger is the one unit whose path stays at the limit after
  repair: ``seg_ready`` through the taken, load, take and pop terms into
  the receive read pointers (-37.8 ps on the 1.1 layout, -0.6 ps routed at
  the grade). It takes the RTL change that the plan names (run
  ``grade-1``).
* The outlines bind, not the clock. Synthesis at 833.3 ps adds 126.6 um2 to
  the superlayer's netlist (9,467.1 against 9,340.5) and the routed cells
  come to 8,889.5 um2, 107.5 um2 over the 52% of the locked outline; the
  ingest is 37.2 um2 over its 54%. Half of the superlayer's 3,392 hold
  buffers sit on scan inputs. Run ``grade-1`` recovers the area.
