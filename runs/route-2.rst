route-2: the floorplan fixes of route-1 on the current RTL
=========================================================

Both partitions were synthesized again from the RTL with one frontier per
superlayer and taken to GDS with the two floorplan fixes that run
``route-1`` called for. A strip of 10.8 um of rows now stays free above the
superlayer's SRAM columns, and the wire and x-t tables of a column stand
1.08 um apart. The ingest and superlayer partitions then closed on their own
extraction, and the superlayer's first sign-off of slack on this layout
passed. Its electrical check found 14 ports with no buffer, and the top's
global route overflowed once the ports were buffered. Both led to fixes
below. The run also measured the routed utilization from which the outlines
of run ``route-3`` were set.

Every stage ran at four or five threads; the superlayer partition took
about five minutes from the floorplan to GDS. Setup is at the slow corner
and hold at the fast corner, both with on-chip variation, on the flow's own
extraction after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
   * - setup WNS after the tree (ps)
     - 8.4
     - 26.5
   * - setup WNS, final (ps)
     - 14.8
     - 19.2
   * - hold WNS, final (ps)
     - 10.9
     - 11.4
   * - router violations
     - 0
     - 0
   * - routed utilization (target)
     - 50.7% (52%)
     - 55.4% (54%)
   * - outline (um)
     - 135.648 x 170.640
     - 51.840 x 205.200

Superlayer pins over the SRAM columns
-------------------------------------

With the strip above the columns, no input wire runs down a column. The
worst setup path of the superlayer partition moved from the hit inputs of
``route-1`` (-6.0 ps) into the frontier logic, 24 gates from a receive queue
entry to a partial minimum, which the final extraction of a first pass
without port buffers read at -4.9 ps::

    u_rx_queue1.entry[4][29]$_DFFE_PP_/CLK -> u_frontier.partial[29]$_DFF_P_/D
        logic 694.6 ps, wire 37.9 ps, skew -47.3 ps, slack -4.9 ps

The sign-off's own timing of that layout (``--only slack,electrical``)
passed with 6.3 ps of setup and 3.1 ps of hold slack, so the flow's
extraction is the more pessimistic of the two here. The two M4 markers
between stacked tables are gone.

Port buffers
------------

The same sign-off run failed its electrical check::

    fail port_buffers: 14 ports meet logic with no buffer or pad between:
        cfg_valid, hit_frontier[0], hit_frontier[1], hit_frontier[2], hit_frontier[3] and 9 more

The flow buffered no port of its own, and only the ports that a repair had
buffered had one. Every port that switches now gets a ``BUFx4`` after
global placement (166 inputs and 133 outputs in the superlayer, 334 and 380
in the ingest partition). The figures in the table are with these buffers.

At the top the buffers of the segment and AXI4-Lite ports were pushed out
of the merger and register file fences, which are exclusive, into the mouth
of the channel between the superlayer rows. Global routing then overflowed
there::

    [INFO GRT-9011] Tightest area (338.6, 246.2) (340.9, 248.5) um: 127% of what detailed routing can fill
    Total         10928557        738655            6.76%             0 /  1 /  2
    violation type: Vertical congestion ... net:seg_data[19] net:seg_data[9] net:u_merger._4416_ ...
        bbox = (340.8600, 182.4000) - (341.4300, 182.9700)

The buffers of ``seg_*`` now join the merger fence and those of
``s_axi_*`` the register file fence, and the next global route of the top
had no overflow. The top was not taken further in this run, because the
outlines changed.

Routed utilization
------------------

The ingest partition routed above its 54% target and the superlayer below
its 52%. The outlines were set again from these layouts, keeping each
height: the superlayer width from 135.648 to 133.056 um and the ingest
width from 51.840 to 53.568 um, each a whole number of 0.432 um steps. Run
``route-3`` reached 51.8% and 53.7% with them.

What failed or was not checked
------------------------------

The routed superlayer's clock gate pins reached 69.7 ps of slew at the slow
corner, over the 60 ps limit, on leaves of 15 to 17 clock gates that the
tree builder had sized for register pins; run ``route-3`` fixes this. No
whole sign-off ran on this run's layouts, and the top was not routed.
