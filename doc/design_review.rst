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
       three stamps of the center, and queues retire hits more than 16
       stamps behind the frontier. Latency counts from the earliest hit.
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
       facing a shared channel of at least 18 um.
     - run ``place-2`` and its picture; the floorplan check's macro item
   * - R13
     - The first outline gave 53 to 58% utilization once growth was
       counted.
     - minor
     - Utilization is counted as sign-off counts it and the outline is
       redone from the first synthesis and at RTL freeze.
     - the floorplan check's utilization item on every placed partition
       (``place-2``: 48.8% and 49.7% before routing)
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
