willet-xt design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through
the plan later. Each row gives the failing case, its severity, what the
plan or the specification does about it, and the test or run that covers
it. A bench run is named by its plusarg (``test=NAME``); a run record is
named by its folder in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits that arrive before their center hit had no age limit. A noise
       hit could stay queued and join an unrelated segment much later, and
       the earliest hit of a track ran over the latency budget.
     - serious
     - Hits carry an arrival stamp. The builder takes only hits within
       three stamps of the center, and the queues retire a hit as soon as
       no center can take it. Latency counts from the earliest hit.
     - ``test=latency`` (center first and center last),
       ``test=candidates`` (noise hits)
   * - R2
     - A lone center hit gave a one-hit candidate whose fit determinant
       is zero.
     - serious
     - Candidates with fewer hits than ``MIN_HITS`` (at least 3) are
       dropped and counted.
     - ``test=candidates`` (one-hit and two-hit candidates, counter read)
   * - R3
     - With ``seg_ready`` low for a long time and a full ring, a segment
       leaving the ring had nowhere to go and was lost.
     - serious
     - A candidate enters the ring only with a credit for the exit
       buffer of six segments.
     - ``test=stalls``
   * - R4
     - A builder that waited for ring entry gave 3.5 cycles per segment.
     - minor
     - A candidate register sits between the builder and the ring.
     - ``test=overload`` (``sl_cycles_per_segment``)
   * - R5
     - Three bench figures could not be measured at the ports.
     - serious
     - The figures are defined at the ports. The six-cycle loop is shown
       by the model comparison and by a netlist script that counts the
       registers on the line's feedback path.
     - ``test=workload``, ``test=overload``, ``test=latency``; ``make
       loop-check`` on the placed netlist, seen to fail by ``make
       loop-check-fails``
   * - R6
     - The previous side bits had no reader in the base and would be
       removed by synthesis, so the ECO would need new flops.
     - serious
     - Every iteration compares the new sides with the old ones to form
       the changed flag, and the segment carries a converged bit.
     - the model comparison of the converged bit in every run; ``make
       loop-check``, which counts the 48 side-bit registers of the ring
   * - R7
     - A loader on ``axi_clk`` gave a write strobe that the faster clock
       sampled twice.
     - serious
     - The loader's last stage runs on ``clk`` and issues one strobe per
       transfer.
     - ``test=table_writes`` (``WRITE_COUNT`` against the transfers)
   * - R8
     - Reset assertion through the synchronizers left the ready and valid
       outputs high for several cycles.
     - serious
     - The synchronizers assert asynchronously and force the port ready
       and valid signals low at once. Ports open only after the reset
       pipeline has released.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
   * - R9
     - A four-cycle ready round trip overran a one-entry skid buffer.
     - serious
     - Every partition channel uses credits (hits: 8, segments: 4).
     - ``test=table_writes``, ``test=contention``
   * - R10
     - A crossbar with head-of-line blocking saturates near 0.62 hits per
       port per cycle under uniform traffic.
     - serious
     - Per-port output queues take two hits per cycle.
     - ``test=workload`` (``sl_hits_per_cycle``), ``test=uniform``
   * - R11
     - Short row segments beside macros got no taps from the stock tap
       insertion.
     - serious
     - The east strip is 18 um and the flow taps every short row segment
       by script.
     - the floorplan check's tap item on every placed level
       (``place-2``); the early sign-off's tap rule
   * - R12
     - Four SRAMs along one edge left too little row beside the pins for
       flops and hold buffers.
     - serious
     - Each lane's two tables are stacked, one column mirrored, both
       facing one channel of at least 18 um between them.
     - run ``place-2`` and its picture; the floorplan check's macro item;
       run ``route-3``, whose superlayer partition passes the whole
       sign-off with the tables stacked one halo apart
   * - R13
     - The first outline gave 53 to 58% utilization once growth was
       counted.
     - minor
     - Utilization is counted as sign-off counts it and the outline is
       redone from the first synthesis and at RTL freeze.
     - the floorplan check's utilization item on every placed partition
       (``place-2``: 48.8% and 49.7% before routing); the routed layout
       check (``route-3``: 51.8% and 53.7% routed, outlines set from
       ``route-2``)
   * - R14
     - A 60 ps reserve at the side endpoints covered only the ECO's
       multiplexer.
     - minor
     - The window detect runs from the named residual beside the
       compare, and stage 2 keeps 130 ps of slack.
     - the placed timing report of the stage 2 endpoints (``place-2``:
       154 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the links at full rate a table write delays one lane for
       good. A fixed gather window then closes before the late lane's
       hits arrive, and every later track loses half its hits.
     - serious
     - Hits are stamped at their link transfer and matched on the stamp.
       The builder waits until the delivery frontier (the oldest stamp
       still in the ingest or in either lane) has passed the center's
       stamp by three, so a late lane extends the wait and an idle one
       does not.
     - ``test=contention`` (a run of table writes to one lane under full
       traffic)
   * - S2
     - A hit held by ``link_ready`` could be corrected with the next
       event's time.
     - serious
     - The ingest takes the event time that is newest when the link first
       offers the hit and keeps it through the hold.
     - ``test=contention`` (event time changed during a hold)
   * - S3
     - The ECO's reserve covered only the side bits, not the selected
       positions and the changed flag that follow the same decision.
     - serious
     - The 130 ps reserve applies to every stage 2 endpoint that depends
       on the side decision.
     - the functional constraints hold all stage 2 endpoints to 758.9 ps;
       the placed timing report of those endpoints (``place-2``: 154 ps,
       where ``place-1`` had 14 ps)
   * - S4
     - Asynchronous reset assertion reached synchronous reset inputs
       without setup, so a table write could go to a wrong address and
       survive the reset.
     - serious
     - The asynchronously asserted synchronizer output only gates the
       ports. Logic is reset from a copy that passes two more flops.
     - ``test=reset_core`` with resets in each cycle of a write's
       crossing
   * - S5
     - AXI4-Lite accepted table writes while the core logic behind it was
       in reset.
     - serious
     - The core reset also holds the AXI4-Lite readies low, and a
       partition write that the core reset interrupts completes with
       ``SLVERR``.
     - ``test=reset_core``

Review of the frontier change
-----------------------------

The change that replaced the fixed gather window with arrival stamps and a
frontier was reviewed the same way, from the requirements and the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A long table load to one lane at full traffic never gives the lane
       its slots back. The backlog stays inside the block, and the frontier
       covers it, for up to eight writes when every port receives one hit
       per cycle and up to six when each track's eight hits arrive on eight
       links in one cycle. Beyond that the lane's links are held, its hits
       get later stamps than the other lane's, and tracks split across the
       three-stamp window.
     - serious
     - A known limitation of the base revision, with no RTL change before
       release 1.0. The specification keeps the rule that tables are loaded
       with the traffic paused or thinned, and the interface guide, the
       integration notes and the README state it. Stalling both lanes of a
       superlayer for every write, or pacing the writes by the lane
       backlog, are the candidate fixes.
     - ``test=contention``, whose burst of six table writes to one lane,
       made while every port of its superlayer receives one hit per cycle,
       stays within the bound. The finding stays open.
   * - F2
     - One frontier served all four superlayers, so one
       superlayer flooded by six links delayed every other superlayer's
       centers by about 21 cycles and made their queues overflow.
     - serious
     - One frontier per superlayer, formed from the hits of that
       superlayer alone.
     - ``test=contention``, whose last phase floods one superlayer's
       port beside complete tracks in another; the design before the fix
       fails it with 190 mismatches
   * - F3
     - The core reset forces the AXI4-Lite readies low asynchronously
       while the AXI4-Lite slave keeps running, so a core reset that
       falls just before an ``axi_clk`` edge can remove a ready inside
       the master's sampling window.
     - serious
     - The readies now close through ``core_up``, an ``axi_clk`` register
       that samples the first stage of the core reset's synchronous copy,
       so they change only on ``axi_clk`` edges and are low no later than
       the top's core logic enters reset. Only ``axi_rst_n`` still forces
       them asynchronously. The interface guide gives the cycle counts and
       the response of a transfer that the reset interrupts.
     - ``test=reset_both``, whose sweep lets ``rst_n`` fall early in and
       just before the end of every ``clk`` cycle of an AXI write and
       read, with an access in the first open cycle; ``test=reset_core``;
       the design before the fix fails the sweep with 279 mismatches
   * - F4
     - "The front end may send the next event's time at any time" holds
       only for the hit at the head of each link. A second queued hit of
       the same event is first offered after the new time arrives.
     - serious
     - The specification states the front end's rule: an event time is
       sent only after every link has first offered its last hit of the
       previous event.
     - ``test=contention`` (a held hit across an event-time change)
   * - F5
     - A non-center hit could retire three cycles before the center that
       needs it.
     - minor
     - Non-center entries retire at 19 stamps behind the frontier, the
       center layer at 16.
     - the model comparison in every run
   * - F6
     - The exit credit margin is one credit, not two.
     - minor
     - The specification's text was corrected.
     - ``test=overload``
   * - F7
     - The second stepping's constraints must not keep the 758.9 ps limit
       on the stage 2 endpoints, which its multiplexer uses up.
     - minor
     - The specification says the second stepping times those endpoints
       at the full period.
     - the second stepping's sign-off
   * - F8
     - Requirement 2 says throughput holds over queue depths 3 to 6, but
       the model's overload case gives 4.23 cycles per segment at depth 3.
     - minor
     - The builder's stages now move on one by one and drop a candidate
       under ``MIN_HITS`` from ``B2``, and hits of other layers retire as
       soon as no center can take them, so the ring finds a candidate at
       every entry slot. In the overload window of 1,800 cycles each
       superlayer sends 599 or 600 segments at depth 3 and 600 at depths 4
       to 6. Depth changes only the burst loss. Depth 4 is kept, and the
       specification gives the figures.
     - ``test=overload``; ``python3 model/gen_cases.py --out
       build/model/cases --case overload``, which fails under 599
       segments at any depth from 3 to 6
   * - F9
     - The AXI4-Lite slave ignored ``s_axi_wstrb`` and wrote every register
       whole, so a master's partial write changed bytes that it did not
       write.
     - serious
     - A write whose four byte strobes are not all set gets ``SLVERR`` and
       changes nothing, as the interface guide states. Per-lane writes
       were not taken, since the write-only mask words would need a shadow
       copy.
     - ``test=config``, which makes partial writes to every writable
       register with every single lane, no lane and two- and three-lane
       patterns, and reads them back

Release 1.1 review
------------------

These findings come from the review of the plan's section for release
1.1, spare cells in the superlayer master and a metal-only second stepping,
made with only the requirements, the plan and the released project at
hand. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The plan took stage 2's 130 ps reserve as the change's budget. In run
       ``eco-1`` the 1.0 change cost 198.6 ps at ``r3_x[98]``, 179.8 ps at
       ``r3_sides[5]`` and over 130 ps at 62 of 161 endpoints, with freely
       placed and upsized cells; a base that keeps only 130 ps there ends
       near -56 to -69 ps, and fixed, unsized spares cost more.
     - serious
     - The budget is per endpoint. A base is accepted only after a trial
       that maps the patch onto its spares, routes and extracts it, and
       meets the full period at every stage 2 endpoint; a layer that
       misses gets a tighter stage 2 limit or a moved cluster, and the base
       is rebuilt.
     - run ``spare-1`` (the trials on each candidate base); run ``eco-2``:
       the trial on the accepted base, ``runs/eco-2/stage2.txt`` (each
       endpoint's slack in the base, the 1.0 change and the metal-only
       change; worst 42.8 ps), and the second stepping's whole sign-off
   * - R16
     - Spare scan flops with tied inputs and open outputs lie on no chain,
       so the chain item and the scan flush fail on both 1.1 revisions, and
       a tied clock leaves an unconstrained endpoint.
     - serious
     - No spare flops in release 1.1; every scan flop stays on a chain.
       The layout check's ``spare_flops`` item fails on a spare register.
     - the floorplan check's ``scan_chains`` item (``make check-willet_sl``)
       and ``make scan-flush-willet_sl`` on the base, ``make
       scan-flush-eco`` on the second stepping (runs ``spare-1``,
       ``eco-2``)
   * - R17
     - 52% of the core less the keep-out is 10,999.6 um2 and the 1.0
       superlayer uses 10,950 um2, leaving 49.6 um2. Clusters at twice the
       patch's 15.4 um2 take 30.8 um2, and one tie cell per spare (about
       342 at 0.0437 um2) adds 14.9 um2.
     - minor
     - One shared tie pair per cluster, a fixed spare budget of about
       45 um2 measured by the layout check, and a spread only from
       recovered area; the outline does not grow.
     - the layout check's ``utilization`` and ``spare_area`` items on the
       1.1 base, placed and routed (``make check-willet_sl``, ``make
       layout-check-willet_sl``; run ``spare-1``), and on the second
       stepping (``make layout-check-eco``; run ``eco-2``)

Review of the 1.2 GHz grade
---------------------------

The plan for release 1.2 (the same function at 833.3 ps in the 1.0
outlines) was worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The plan took the fitter ring as the grade's limit and asked the
       first trial only for each ring register's slack. The superlayer's
       worst sign-off endpoint at 1.125 GHz is in a lane
       (``u_lane1.stage6_fraction`` to ``stage7_right_step``), and the top's
       worst is ``seg_ready`` into the merger's read pointers; neither is
       helped by a ring move or a partition budget, and both would first
       show at routing or sign-off.
     - serious
     - The placed trial reports the worst slack of every unit at every level
       before any RTL move. A lane would be rebalanced among its own nine
       stages, and the merger shortens ``seg_ready``'s path to its first
       register, both cycle-exact at the ports.
     - the per-unit tables at 833.3 ps on the 1.1 RTL, routed, placed and
       routed again (run ``trial-1``) and on the grade's base (run
       ``grade-1``); the whole sign-off runs at 833.3 ps (run ``grade-1``)
       and the release runs from a clean checkout (run ``release-3``); the
       bench with 0 mismatches. The lanes closed by synthesis and repair,
       so no lane move was made.
   * - R19
     - The outlines are locked, and the 1.1 superlayer leaves 14.6 um2 under
       52% and the ingest 0.2 um2 under 54%. Ring moves add 126 to 388
       flops, and the plan's recovered area had no source. The base would
       fail the utilization check and the die-area goals, or eat the
       spares.
     - serious
     - Speed first from SLVT, every RTL move costed in flops first, and
       what remains paid by area recovered in the same level, reported at
       placement and routing; a shortfall is listed with its cause and the
       outline does not grow.
     - the per-level area tables (run ``grade-1``: synthesis at the high
       effort and delay cells for hold recover 112.2 um2 in the
       superlayer and 106.9 um2 in the ingest); the layout check's
       ``utilization`` and ``spare_area`` items on both revisions; the
       sign-off's die-area goals
   * - R20
     - The plan's figures for stage 2 were loose (the largest metal-only
       cost in ``eco-2`` is 156.1 ps at ``r3_sides[5]``; eco-2's layout would
       miss at eight stage 2 endpoints at 833.3 ps), and the second
       stepping's patch carries the stage 2 limit and the partition budget
       as context, so a constraint change breaks ``make eco``.
     - minor
     - Budgets sized from the routed 1.1 paths; the patch rebased on the
       changed constraints (commit ``6170cba``); a trial mapping on the
       grade's base before it is accepted.
     - the per-endpoint stage 2 table at 833.3 ps beside run ``eco-2``'s
       (``runs/grade-1/stage2.txt``); ``make eco`` on the grade's base (run
       ``grade-1``, and again from a clean checkout in run ``release-3``)

Superlayer repair review
------------------------

These findings come from a review of the changed sections of the
specification (Frontier in the superlayer, Layer queues, Candidate
builder), made with only the requirements, the specification and the
reference model at hand, after the repair of two superlayer faults: a
complete track retired without a segment when its hits reached the
superlayer late, and fewer than one segment every three cycles under
overload.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - A load of exactly two hits per cycle, one center a cycle on lane 0
       and one hit on lane 1, in the pattern good, short, short, good,
       short, gives 477 segments in 1,800 cycles at depth 4 and 174 at
       depth 3. A center spends at least five cycles in its queue before
       it is eligible, so a queue of depth *D* admits at most *D* centers
       in six cycles. The former design gave 279 at depth 4 in the same
       load. A center queue of four with bare centers replaced still gave
       538 to 557 at depth 3 and 562 to 571 at depth 4 once every short
       center had one partner layer.
     - serious
     - The center queue has at least five entries, one for each cycle
       from a center's write until it is due. A center that finds it full
       replaces a bare one if it has a partner; a hit that finds its queue
       full replaces one that no queued center is near, else one that no
       center still needs; hits of other layers stay while a queued center
       is near them, and due centers under ``MIN_HITS`` leave the queue at
       once. Each superlayer then sends 599 to 601 segments at every depth
       from 3 to 6 in both loads.
     - ``test=overload`` (its second and third windows); ``python3
       model/gen_cases.py --out build/model/cases --case overload``,
       which fails under 599; ``python3 model/center_rate.py`` with and
       without ``--short-partner``
   * - R22
     - The specification said that a short candidate never holds a stage
       while ``CR`` waits. Its count is first known in ``B2``, so a short
       candidate in ``B1`` waits behind a full ``B2``.
     - minor
     - The specification names ``B2`` and ``B3`` as the stages that fill
       with full candidates, and says that a short one can wait in ``B1``.
     - ``test=overload``
