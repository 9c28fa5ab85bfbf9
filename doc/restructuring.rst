willet-xt restructuring for timing
==================================

The fitter's side-assignment loop is the ring of six registers ``R1`` to
``R6`` in the superlayer partition (``r1_`` to ``r6_`` in ``sl_fitter``).
A slot goes round the ring three times, one iteration is exactly six
cycles, and the loop takes no multicycle exception. Timing on the loop can
therefore be won only by moving logic between its stages or by making that
logic faster, never by adding a register, and every such change must keep
each output cycle-exact against the reference model.

No RTL change after the first synthesis was made for timing. The ring's
RTL (``sl_fitter``, ``sl_product_sum`` and ``sl_carry_save_tree``) is still
that of commit ``48df837``, the first superlayer RTL. The stage 2 reserve
for the second stepping is held by a constraint rather than by a change of
RTL, and the later runs closed the partition through the floorplan and the
clock tree. This note gives every RTL change since the first synthesis with
the loop's worst slack before and after it, the structures that the first
RTL already had for the clock, and what the second stepping does to
stage 2. In every layout measured here the loop has positive slack.

Measuring the loop
------------------

The loop's worst slack is the worst setup slack at the data pins of the
ring registers, at the slow corner with on-chip variation, each pin against
its own constraint. From commit ``6d05ca0`` on, the stage 2 endpoints
(``r3_sides``, ``r3_x`` and ``r3_changed``) are held to 130 ps inside the
clock, 758.9 ps at release 1.1's 888.9 ps and 703.3 ps at the 1.2 GHz grade
(*willet-xt specification*, Fitter ring), so their slack against the clock
is the reported slack plus 130 ps. Placed figures use the
placement stage's wire estimate. Routed figures use the flow's own
extraction, read at both corners with propagated clocks as the final stage
reads it.

To measure a commit, check it out in a folder of its own and build its
superlayer partition through placement with its own make targets::

    make place-willet_sl TOOL_THREADS=4 FLOW_THREADS=4

Then open ``2_place.odb`` in a session of the layout tool as the placement
stage opens it, and report the ring's endpoints::

    estimate_parasitics -placement
    report_checks -path_delay max -to [get_pins {u_fit_path.u_fitter.r*/D}] -format end

Placement repeats its result only at the same thread count, so every figure
here was made at four threads. The reruns of ``place-2`` and ``place-3``
and the timing of the ``route-3`` database gave the figures of their
records again.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Cells after synthesis, recorded / measured
     - Setup WNS (ps), recorded / measured
     - Stage 2 against the clock (ps), recorded / measured
   * - ``48df837``, nearest to ``place-1``
     - ``place-1``
     - 45,297 / 46,332
     - -6.5 / 7.4
     - 14.2 / 46.0
   * - ``6d05ca0``
     - ``place-2``
     - 46,269 / 46,269
     - 5.6 / 5.6
     - 154.2 / 154.2
   * - ``5471e26``
     - ``place-3``
     - 46,210 / 46,210
     - 8.4 / 8.4
     - 154.2 / 154.2
   * - ``82fc547``, RTL freeze
     - ``route-3``, routed
     - not recorded / 46,210
     - 9.2 / 9.2
     - 142.9 / 142.9

Runs ``synth-1`` and ``place-1`` were made on RTL older than its first
commit, whose netlist did not yet keep the named ``residual``, so no commit
repeats them. Commit ``48df837`` has the same ring RTL and no stage 2
limit, and its placement stands in as the state before that limit. The
``route-3`` figures were read from that run's own routed database and
extraction, which were not rebuilt.

Changes since the first synthesis
---------------------------------

Every RTL change since the first synthesis is in the table, with the one
constraint change that moved the loop on purpose. A figure marked measured
was measured for this note as described above.

.. list-table::
   :header-rows: 1
   :widths: 18 9 31 14 14 14

   * - Change
     - Commit
     - Reason
     - Loop worst before
     - Loop worst after
     - Where measured
   * - Stage 2 endpoints held to 758.9 ps by a constraint, with no RTL
       change
     - ``6d05ca0``
     - Synthesis spends slack that no constraint asks for on area, and
       ``place-1`` left 14.2 ps at ``r3_x`` against the 130 ps reserve.
       Forming both positions in the builder instead would have cost
       about 1,900 registers.
     - 21.1 ps at ``r4_intercept_rows[30]``, stage 2 46.0 ps
     - 5.6 ps at ``r4_slope_rows[53]``, stage 2 154.2 ps
     - placed. Before on commit ``48df837``, measured. After in
       ``place-2``, and measured again on ``6d05ca0``.
   * - One frontier per superlayer, non-center hits retired at 19 stamps,
       no reset on the lane's x-t write registers
     - ``36e8917``
     - Functional. A superlayer flooded by six links held back the one
       frontier of all four, and a neighbour with clean tracks lost 128 of
       300 segments in the model. The fitter is not touched, so the loop moved
       only with the netlist around it.
     - 5.6 ps at ``r4_slope_rows[53]``
     - 14.8 ps at ``r5_intercept[19]``
     - placed. Before in ``place-2``. After in ``place-3``, measured on
       ``5471e26``.
   * - Second stepping, which keeps the previous side while the residual
       lies strictly within 16 units of the wire
     - patch in ``eco/``
     - Functional ECO of the second stepping (*willet-xt specification*,
       Second stepping).
     - 9.2 ps at ``r4_intercept_rows[10]``
     - 9.1 ps at ``r4_intercept_rows[10]``
     - routed. Before in ``route-3``. After on the ECO layout built on the
       ``route-3`` database, measured.

Commits ``82fc547``, ``1ef399a`` and ``5f5cd54`` change only comment lines
(a port group label in the ingest link and the header line of the
reciprocal table). They change no netlist and were not timed.

In every layout measured here the loop's worst endpoint is in ``R4`` or
``R5``, at the carry-save product rows or the final adders. The table gives the worst
slack at each ring register against the clock, with 130 ps added at the
stage 2 endpoints wherever the 758.9 ps limit applies.

.. list-table::
   :header-rows: 1

   * - Register (work that ends there)
     - ``48df837`` placed
     - ``place-2``
     - ``place-3``
     - ``route-3`` placed
     - ``route-3`` routed
     - Second stepping, routed
   * - ``R1`` (stage 6, slot entry)
     - 178.8
     - 153.3
     - 235.5
     - 185.9
     - 216.8
     - 215.5
   * - ``R2`` (stage 1, predictions)
     - 42.7
     - 30.3
     - 38.0
     - 24.2
     - 30.5
     - 30.2
   * - ``R3`` (stage 2, sides and positions)
     - 46.0
     - 154.2
     - 154.2
     - 154.7
     - 142.9
     - 17.0
   * - ``R4`` (stage 3, products in carry-save form)
     - 21.1
     - 5.6
     - 16.7
     - 17.1
     - 9.2
     - 9.1
   * - ``R5`` (stage 4, final adders)
     - 25.6
     - 31.8
     - 14.8
     - 6.7
     - 33.1
     - 32.6
   * - ``R6`` (stage 5, line carried)
     - 304.4
     - 276.7
     - 278.8
     - 419.7
     - 267.3
     - 267.1

All figures are in ps. The specification's stage table spreads the sums
over stages 4 to 6, while the RTL finishes them in stage 4. Stages 5 and 6
only carry the line and choose the slot that enters ``R1``, and each keeps
more than 150 ps. If the loop ever needs slack, the final adders can move
one stage on without changing the number of registers around the line.
The loop check finds six registers around the line in each placed netlist
measured here and in the second stepping's routed netlist.

Structures in the first RTL
---------------------------

The first RTL was pipelined for the clock before it was synthesized. No
netlist without these structures was ever built, so they have no before
figure.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - Structure
     - Reason
   * - fitter, stage 1
     - predictions from shifted and added copies of the slope
     - keeps a multiplier out of the first stage of the loop
   * - fitter, stages 3 and 4
     - radix-4 Booth digits with inverted sign bits, summed in carry-save
       form to four rows per sum in stage 3, then two rows and one
       carry-propagate adder in stage 4
     - the sixteen products and both eight-way sums of every iteration
       fit in two cycles
   * - fitter, stage 2
     - ``xl``, ``xr`` and ``hd`` formed beside the residual, the position
       selected behind the side compare
     - saves about 1,900 registers, at the cost of the stage 2 slack that
       the 758.9 ps limit now holds
   * - layer queues
     - a window table for each center slot, refreshed at every write
     - the builder's select needs one AND-OR after it picks the center
   * - superlayer frontier
     - the oldest of 32 stamps found in three compare levels, registered,
       and finished in the next cycle
     - splits the 32-way minimum over two cycles
   * - lanes
     - each SRAM word registered in its wrapper before any logic
     - the x-t read into interpolation is a macro path
   * - ingest link
     - ``link_ready`` chosen between two compares counted before the
       cycle's transfer, and the next head's port requests registered
     - the late ``link_valid`` input only selects, and the crossbar starts
       from flops rather than from the buffer read
   * - ingest mask
     - mask bits read in the cycle before they are used, with a write that
       lands in the read cycle forwarded
     - splits the lookup in the 1,024-bit mask over two cycles
   * - crossbar
     - the number of grants taken from the requests alone, ahead of the
       scan that picks the links
     - keeps the count off the scan's path
   * - ingest frontier
     - oldest-of-four compares in two registered levels
     - splits the minimum over every queue and link into two cycles

Commit ``36e8917`` kept the ingest frontier at two compare levels a cycle
when it added the per-superlayer stamps of each link. The link ranks its
buffer entries in place by their distance from the read pointer, so that
the pointer only gates the matches and never steers the stamps.

Second stepping and stage 2
---------------------------

The base revision keeps at least 130 ps at every stage 2 endpoint. The
second stepping's window detect and multiplexer use that reserve, and its
constraints time these endpoints at the full period. The figures are
against the clock, on the flow's extraction at the slow corner. Release
1.0's second stepping places and sizes new cells (all layers, run
``eco-1`` on the ``route-3`` database); release 1.1's maps the same patch
onto the base's spare cells and changes only metal and via layers (run
``eco-2`` on the 1.1 base, whose logic, placement and routing are those of
release 1.0 with the spares added).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Base, ``route-3``
     - All-layer second stepping, ``eco-1``
     - Base 1.1, ``spare-1``
     - Metal-only second stepping, ``eco-2``
   * - selected positions ``r3_x`` (152)
     - 142.9 ps at ``r3_x[150]``
     - 17.0 ps at ``r3_x[127]``
     - 142.9 ps at ``r3_x[150]``
     - 42.8 ps at ``r3_x[90]``
   * - changed flag ``r3_changed``
     - 176.8 ps
     - 34.9 ps
     - 176.8 ps
     - 54.7 ps
   * - sides ``r3_sides`` (8)
     - 188.2 ps at ``r3_sides[6]``
     - 57.4 ps at ``r3_sides[7]``
     - 187.9 ps at ``r3_sides[6]``
     - 58.9 ps at ``r3_sides[7]``
   * - loop's worst endpoint
     - 9.2 ps at ``r4_intercept_rows[10]``
     - 9.1 ps at ``r4_intercept_rows[10]``
     - 9.2 ps at ``r4_intercept_rows[10]``
     - 8.5 ps at ``r4_intercept_rows[10]``

The worst selected position falls from 142.9 to 17.0 ps in the all-layer
change and to 42.8 ps in the metal-only one, so both leave every stage 2
endpoint with positive slack. The all-layer change costs up to 198.6 ps at
one endpoint (``r3_x[98]``) and over 130 ps at 62 of the 161; the
metal-only change costs up to 156.1 ps (``r3_sides[5]``) and over 130 ps at
27, with every spare in SLVT. ``runs/eco-2/stage2.txt`` gives each
endpoint's slack in the four layouts. The loop's worst endpoint stays in
``R4`` and loses 0.1 and 0.7 ps. These figures come from the flow's
extraction of the second steppings' layouts, read before their sign-off.

The 1.2 GHz grade
-----------------

Release 1.2 closes the same function at 833.3 ps in the same outlines.
The placed trial and the first routing at 833.3 ps on the release 1.1 RTL
(run ``trial-1``) gave every unit's worst slack before any RTL move. The
ring, the lanes, the queues, builder, frontier and exit buffer, and every
ingest unit closed through synthesis at 833.3 ps and the flow's repair,
with 16 to 24 ps routed in every ring register and lane, so their RTL is
unchanged and the ring's moves that the plan foresaw (final adders towards
stage 5, carry-save rows into stage 4, the position select into stage 3)
were not made: each would have added registers or logic to outlines with
almost no free area, for slack that no report asked for. The loop keeps
its six registers.

The one RTL change is the top's merger. Each change is costed in
registers before it is made; this one keeps the register count.

.. list-table::
   :header-rows: 1
   :widths: 18 9 31 14 14 14

   * - Change
     - Commit
     - Reason
     - Worst before
     - Worst after
     - Registers
   * - Merger: ``seg_ready`` selects between next values that are formed
       from flops for both of its values, at every register that a pop
       moves (read pointers, not-empty flags, output valid, served flag,
       credits, data enable); the port's open state comes in apart from
       ``seg_ready``
     - ``d84dc3d``
     - ``seg_ready`` ran through the taken, load, take and pop terms into
       the receive read pointers, the top's worst path at 833.3 ps
     - -37.8 ps on the routed 1.1 layout, -0.6 ps at the first routing at
       the grade (``trial-1``)
     - 15.5 ps routed (``grade-1``)
     - 2,062 before and after; none added or retired

The bench's twelve tests pass on the changed top with 0 mismatches,
latency 46 cycles, 2.000 hits a cycle and 3.000 cycles a segment.

At the grade the stage 2 endpoints are held to the period less 130 ps
(703.3 ps), from the same one variable as the clock. The base keeps 132.7
ps at the worst of them against the clock, and the metal-only second
stepping mapped onto its spares keeps 9.6 ps at 833.3 ps (run ``grade-1``).
A reserve of 150 ps cost 76.6 um2 of routed cells in the superlayer, more
than its outline has, and was not taken.

What was not measured
---------------------

The ``place-1`` figures cannot be repeated on any commit, as described
above. The before figures of the first two changes are placed only. No
routed layout was built on commit ``48df837`` or ``6d05ca0`` for this
note, and run ``route-1``, which routed the ``place-2`` netlists, recorded
no loop figure. The sign-off's own timing of the loop was not read, and
the second steppings' sign-off figures are not in this note. No SRAM path
lies in the loop, so no figure here rests on the typical-only SRAM views.
