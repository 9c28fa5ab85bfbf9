willet-xt specification
=======================

willet-xt turns raw drift-chamber hits into track segments for the track
trigger. Eight front-end links deliver one hit each per cycle. The block
subtracts the event time, corrects each hit's drift time and wire position
from per-wire tables, converts time to distance on both sides of the wire,
and fits a straight line through the eight layers of each superlayer. The
fit resolves the left-right ambiguity in a fixed loop of three iterations.
The block runs at 1.2 GHz in ASAP7 (release 1.2; the same layouts serve
the 1.125 GHz part of releases 1.0 and 1.1) and is timed for sign-off at
SS, 0.63 V, 100 C.

This specification is the plan of record. What is visible at the ports,
with the register map, is collected in *willet-xt interface*, and the
review of this plan is in *willet-xt design review*.

Levels and units
----------------

The design has one top level and two hardened partition masters. The
superlayer partition is laid out once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Contents
   * - top
     - ``willet_xt``
     - 1
     - 10,000 of its own (7,000 at first synthesis)
     - AXI4-Lite register file, table loader, segment merger, reset
       synchronizers
   * - ingest partition
     - ``willet_ingest``
     - ``u_ingest``
     - 18,000 (27,000 at first synthesis)
     - event-time subtract, drift window, wire mask, 8x8 crossbar with
       per-port output queues, frontier
   * - superlayer partition
     - ``willet_sl``
     - ``u_sl0`` to ``u_sl3``
     - 25,000 each (45,000 at first synthesis)
     - two hit lanes with four SRAMs, eight layer queues, candidate
       builder, fitter ring, exit buffer

The layer queue depth ``QUEUE_DEPTH`` is the only sizing parameter. It is
4. Every layer queue holds at least five entries (Layer queues), so depths
3 to 5 build the same partition, and depth 6 has one more entry in every
queue. The first synthesis gave 43,005 to 49,150 cells for depths 3 to 6,
all far from the planned 25,000, so the planned size was corrected.

The overload case holds one segment every three cycles at every accepted
depth, and depth changes only which hits are lost. It has five windows of
1,800 cycles, 100 periods of the ring. In the first, whole three-hit
candidates come to each superlayer every other cycle; in the second, a
center comes in every cycle, in the pattern good, short, short, good,
short, where a good center makes a three-hit candidate and a short one
stays under ``MIN_HITS``; the third is the second with a partner layer for
every short center. In the fourth and fifth, whole candidates come at
random, about 0.44 and 0.41 a cycle, on links shared between
superlayers, so that a hit may wait for its link and take a later stamp:
three-hit candidates in the fourth, four-hit candidates under
``MIN_HITS`` 4 in the fifth. In all five windows each superlayer sends
600 segments at every depth from 3 to 6, give or take one segment at the
window's edges. At depths 3 to 5 the full layer queues drop 850, 177 and
905 of the hits offered to layers 2, 3 and 4 in the first window over the
four superlayers (885, 176 and 925 at depth 6), and 1,021 centers leave
under ``MIN_HITS`` (1,024 at depth 6). In the second window they drop
3,329, 65 and 1,068 of the hits of layers 3, 4 and 5 (2,920, 24 and 1,071
at depth 6), and in the third 2,374, 68 and 48 (2,636, 114 and 54). In the
fourth they drop 496, 133 and 544 of the hits of layers 2, 3 and 4 (504,
137 and 552 at depth 6), and in the fifth 221, 77, 265 and 209 of those
of layers 2 to 5 (212, 66, 261 and 197). This is burst loss, which the
accepted depths of 3 to 6 may change. The sustained workload has no drop
at depth 3 and keeps 2.000 hits per cycle. ``python3 model/gen_cases.py
--out build/model/cases --case overload`` prints these figures for every
depth, and ``python3 model/center_rate.py`` gives the second to fifth
windows' loads with other patterns and seeds.

Synthesis and the layout may use the LVT, SLVT and RVT cells together. The
share of SLVT cells is reported for every run and must stay at or below 32%.

The static IR drop may reach 3% on each rail. Because the drops of the levels
add, the top may take 2.4% and each partition 0.6%.

Conventions
-----------

A cycle is one period of ``clk``. Cycle *n* starts at rising edge *n* of
``clk``. A register "in cycle *n*" holds the value loaded at edge *n*. A
transfer on a valid/ready channel completes in the cycle in which both
signals are high, and the receiver samples it at the edge that ends that
cycle. ``axi_clk`` rises together with ``clk`` on every second edge of
``clk``; the bench makes the even edges of ``clk`` the edges of
``axi_clk``.

All arithmetic is two's complement. "Wrap to N bits" keeps the low N bits.
``>>>`` is an arithmetic right shift (rounds toward minus infinity). A
signed difference of two stamps is the 8-bit wrapped difference read as a
signed number, written ``sdiff(a, b)`` and equal to ``(a - b)`` wrapped to
8 bits and read in the range -128 to 127.

Word formats
------------

Link word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``sl``
     - superlayer, 0 to 3
   * - 29:27
     - ``layer``
     - layer in the superlayer, 0 to 7; layer 3 is the center layer
   * - 26:22
     - ``cell``
     - cell in the layer, 0 to 31
   * - 21:10
     - ``drift``
     - raw drift time, TDC counts
   * - 9:2
     - ``z``
     - coarse z from charge division, 0 to 255
   * - 1:0
     - ``angle``
     - angle bin of the front end's local pattern

The wire index used by the mask is ``{sl, layer, cell}`` (10 bits).

Hit word
~~~~~~~~

The ingest partition sends a 37-bit hit word to each superlayer port on
``hit_data``. Port *p* (0 to 7) serves superlayer ``p >> 1`` and layer group
``p & 1`` (layers 0 to 3 on group 0, layers 4 to 7 on group 1).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 36:29
     - ``stamp``
     - arrival stamp, the ingest cycle counter in the cycle of the link
       transfer
   * - 28:27
     - ``lane_layer``
     - ``layer[1:0]``; the lane gives ``layer[2]``
   * - 26:22
     - ``cell``
     - cell
   * - 21:10
     - ``time``
     - drift time after the event-time subtract, 0 to 4095
   * - 9:2
     - ``z``
     - coarse z
   * - 1:0
     - ``angle``
     - angle bin

Wire table word (``fakeram7_128x64``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane *k* of a superlayer holds the wire table for layers ``4k`` to
``4k+3``. The word address is ``{lane_layer, cell}`` (7 bits).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``t0``
     - per-wire time offset, TDC counts, unsigned
   * - 27:12
     - ``offset``
     - survey offset, signed, position units
   * - 43:28
     - ``sag``
     - sag coefficient, signed
   * - 44
     - ``region``
     - field region of the wire, 0 or 1
   * - 63:45
     - 
     - not read; written as given

x-t table word (``fakeram_256x64``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The word address is ``{lane_layer, angle, region, segment}`` (2, 2, 1 and 3
bits). One word holds the left and the right relation.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``left_offset``
     - signed, position units
   * - 31:16
     - ``left_slope``
     - signed, position units per 512 TDC counts
   * - 47:32
     - ``right_offset``
     - signed
   * - 63:48
     - ``right_slope``
     - signed

Segment word
~~~~~~~~~~~~

The superlayer partition sends a 78-bit segment on ``seg_data``. The top
adds the superlayer number above it to form the 80-bit word on the
segment outputs.

.. list-table::
   :header-rows: 1

   * - Bits (top word)
     - Field
     - Meaning
   * - 79:78
     - ``sl``
     - superlayer, added by the merger
   * - 77:73
     - ``cell``
     - cell of the center hit
   * - 72:65
     - ``mask``
     - layers that carry a hit; bit 3 is always set
   * - 64:57
     - ``sides``
     - side chosen in the third iteration, 1 for right; 0 where the mask
       bit is 0
   * - 56
     - ``converged``
     - the third iteration chose the same sides as the second
   * - 55:36
     - ``intercept``
     - line position at layer 3, signed 20 bits, position units
   * - 35:16
     - ``slope``
     - line slope per layer, signed 20 bits, position units
   * - 15:8
     - ``stamp``
     - stamp of the center hit
   * - 7:0
     - ``z``
     - coarse z of the center hit

Units
-----

Positions are in units of 1/1024 of the cell half-width. The half-width is
1024, a cell is 2048 wide, and odd layers are staggered by half a cell.

Ingest partition
----------------

Stamp counter
~~~~~~~~~~~~~

``now`` is an 8-bit counter that advances every cycle and is 0 in the first
cycle after reset. A hit's stamp is the value of ``now`` in the cycle of its
link transfer.

Event time
~~~~~~~~~~

``evt_current`` loads ``evt_time`` at the end of every cycle with
``evt_valid`` high. Each hit takes the event time that was newest in the
cycle in which its link first offered it: ``evt_time`` if ``evt_valid`` is
high in that cycle, otherwise ``evt_current``. A link offers a new hit in a
cycle where ``link_valid`` is high and the link did not hold an offered hit
at the start of that cycle. While the link holds the hit (valid high, ready
low) the chosen event time is kept with it, so that an event time arriving
during the hold does not change it. A link offers only its head hit, so the
front end must send the next event's time only after every link has first
offered its last hit of the current event.

Pipeline of one link
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after transfer
     - Register
     - Work in the cycle before it
   * - 1
     - capture
     - link word, stamp and event time are captured
   * - 2
     - subtract
     - ``t = drift - event_time`` as a 13-bit signed number; window flag
       ``WIN_LO <= t <= WIN_HI`` with ``t >= 0``
   * - 3
     - link buffer
     - The mask bit of the wire is read. A hit inside the window and not
       masked is written to the link buffer, and any other hit is dropped
       and counted. A hit outside the window counts as a window drop only,
       even when its wire is masked.
   * - 4
     - output queue
     - crossbar grant from the link buffer head
   * - 5
     - output register
     - output queue head, when the port has a credit

The mask bit is read in two steps. In the capture cycle the wire's upper
bits ``wire[9:2]`` select four bits, with a mask write that lands at the
end of that cycle forwarded into them, and in the subtract cycle
``wire[1:0]`` selects one of the four. A hit therefore sees the mask of its
subtract cycle. Drops are counted at the end of the subtract cycle.

The link buffer holds four hits. ``link_ready`` is a register. It is high
in a cycle exactly when the link's hits in the capture register, the
subtract register and the link buffer number fewer than four after the
edge that starts the cycle. A link is therefore never held while its
pipeline has room, and its hits are never lost.

Crossbar
~~~~~~~~

Each of the eight ports has an output queue of eight hits. In every cycle
each port grants at most two link buffer heads that want it, and no more
than its free entries at the start of the cycle. It scans the links in
round-robin order starting at its pointer ``rr[p]``, which is 0 after
reset, and grants the first ones found. The pointer then moves to one past
the last granted link, and stays if nothing is granted. Granted hits are
appended in scan order and leave their link buffers. Because the queues take two hits per cycle, a link
loses no throughput to another link's blocked head.

Output and credits
~~~~~~~~~~~~~~~~~~

Each port has a credit counter, eight after reset, for the receive queue
of its superlayer lane. At the end of a cycle in which the output queue is
not empty and the counter is not zero, the head moves into the output
register and the counter falls by one; otherwise the output register is
empty. A high ``hit_credit[p]`` in the input register adds one.

Frontier
~~~~~~~~

The frontier tells each superlayer how far the delivery of its own hits
has progressed, so that one superlayer's traffic never delays another's
candidates. ``W_s(n)`` is the oldest stamp among the hits of superlayer *s*
held in cycle *n* by any capture register, subtract register or link
buffer, or by the output queues and output registers of ports ``2s`` and
``2s+1``, or ``now`` in cycle *n* if that is older or nothing is held.
Every hit of superlayer *s* that has not yet left the ingest partition in
cycle *n*, or arrives later, has a stamp no older than ``W_s(n)``. Age is
measured as ``sdiff(now, stamp)``. The output ``hit_frontier[8s+7:8s]``
carries ``W_s(n)`` in cycle *n + 2*.

Stamps rise along a link, so a link's oldest hit of a superlayer is that
superlayer's link buffer entry nearest the head, else its hit in the
subtract register, else its hit in the capture register, and no compare is
needed inside the link. Because ages are signed 8-bit differences, the
frontier relies on no hit staying in the ingest partition for 128 cycles or
more. The credits keep real stays far below that.

Counters
~~~~~~~~

Window drops and mask drops are 16-bit counters that stop at 65,535 and
clear on reset. ``stat_data`` is driven by the counter registers.

Superlayer partition
--------------------

Lane
~~~~

Each superlayer has two lanes. Lane *k* receives port *k* of its pair and
serves layers ``4k`` to ``4k+3``. A lane takes at most one hit per cycle
and never stalls its queues.

.. list-table::
   :header-rows: 1

   * - Register, cycle after the input register
     - Work
   * - 0, input register
     - hit word from ``hit_data``
   * - 1, receive queue (8 hits)
     - the head is popped when the lane's read slot is free, and
       ``hit_credit`` pulses in the cycle after a pop
   * - 2, wire read
     - wire SRAM read at the edge that starts this cycle
   * - 3, wire register
     - SRAM output registered with no logic before it
   * - 4, x-t address
     - ``dt = time - t0``, clamped at 0, and the x-t address
   * - 5, x-t read
     - x-t SRAM read at the edge that starts this cycle
   * - 6, x-t register
     - SRAM output registered with no logic before it
   * - 7, product
     - interpolation products
   * - 8, distance
     - distances and position; written to the layer queue at the next edge

A hit in the input register in cycle *n* with an empty receive queue is in
its layer queue in cycle *n + 9*. The receive queue has no overflow guard,
because the ingest partition sends only against its eight credits.

Arithmetic of the lane:

* ``dt = max(0, time - t0)``, 12 bits; ``segment = dt[11:9]``, ``frac =
  dt[8:0]``.
* ``left = left_offset + ((left_slope * frac) >>> 9)``, and the same for
  right, each clamped to 0 to 4095.
* ``q = z * (255 - z)``, 14 bits unsigned.
* ``nominal = cell * 2048 + (layer odd ? 1024 : 0)``.
* ``position = nominal + offset + ((sag * q) >>> 14)``, wrapped to 18 bits
  signed.

Table writes
~~~~~~~~~~~~

A table write takes the lane's read slot. In a cycle in which the
superlayer's configuration input holds a table write for lane *k*, lane
*k* does not pop its receive queue, and the empty slot carries the write
down the pipeline. The wire table is written at the edge that would have
read it, and the x-t table three cycles later, at the edge that would have
read it for the missing hit. No hit is lost, duplicated or delayed by more
than that cycle. Chip enable and write enable of both SRAMs are held off
while ``scan_en`` is high. An SRAM edge that ends a cycle with ``scan_en``
high therefore neither writes nor reads: the write is lost, and a hit that
reads there gets the SRAM's output of its previous read, because the macro
holds its output while disabled. The lane's timing does not change.

In the write's slot the wire SRAM takes its address and data straight from
the configuration input register. The x-t write travels to its SRAM in
three registers of its own beside the hit pipeline (registers 2 to 4), so
x-t writes to one lane also work in consecutive cycles. Each SRAM wrapper
holds the read data register, which loads in every cycle and has no enable
and no reset.

The registers that carry a table write have no reset, and the SRAM enables
come straight from registers. A table write that has been acknowledged
therefore reaches its SRAM even when a core reset follows at once, and a
write whose edge coincides with the partition's reset edge still lands.

A lane that receives a hit in every cycle never gets back the slot that a
table write takes, so every write adds one hit to its backlog. While the
backlog stays inside the block the frontier waits for it, at the cost of
latency and of layer queue drops in that superlayer. A longer backlog holds
the links, and the held hits take later stamps than the other hits of their
tracks, which can split a track across the stamp window of the builder.
Tables are therefore loaded with the link traffic paused or thinned.

Frontier in the superlayer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frontier ``F(n)`` in cycle *n* is the oldest of:

* ``W_s(n - 5)`` of its own superlayer, from the ``hit_frontier`` input
  register
* the stamps held in cycle *n - 2* by either lane's input register,
  receive queue or pipeline registers 2 to 8

Every hit with a stamp older than ``F(n)`` has reached its layer queue by
cycle *n*, or was dropped. The minimum is taken over the signed
differences from ``W_s(n - 5)``.

Layer queues
~~~~~~~~~~~~

Each layer has a queue of ``QUEUE_DEPTH`` entries and at least five, so
five at depths 3 to 5 and six at depth 6; layer 3's is the center queue.
An entry holds stamp, cell, position, left and right distance, and the
coarse z and angle bin that a center hit passes on to its segment. Entries
have slot numbers from 0.

Two hits are near when their cells lie within one and
``|sdiff(stamp, stamp)|`` is at most 3: a near hit of another layer is a
partner of a center. Each queue keeps registered bits that say which of its
entries are near which center entry, refreshed on every write, so every
rule below reads the queues as they stand in the cycle, before the edge:

* A hit of another layer is *sought* while a center in the center queue
  is near it.
* A hit of another layer is *needed* while a center near it is not yet
  due (Candidate builder), or is the eligible center that ``B1`` would
  select in the cycle, whether ``B1`` makes a selection or not.
* A center is *bare* while no layer holds a partner of it.

At each edge, in this order:

1. Entries taken by the builder in the cycle, and centers that leave under
   ``MIN_HITS`` (Candidate builder), are removed.
2. Hits of the other layers with ``sdiff(F(n), stamp)`` above 3 that are
   not sought are retired and counted (retired hits): no center can take
   them any more. A center leaves its queue when the builder takes it or
   when it falls under ``MIN_HITS``. Only a center with ``sdiff(F(n),
   stamp)`` above 64 is retired and counted, which happens only while the
   segment output stalls the builder, and keeps every age inside the
   signed 8-bit range.
3. A new hit from the lane goes to the lowest free slot. A queue with no
   free slot counts a queue drop, and the new hit replaces the entry of the
   lowest slot that is worth least: in the center queue a bare center,
   provided the new center has a partner in the queues or in the lane 1
   word of the same cycle; in another layer's queue an entry that is not
   sought, else an entry that is not needed. With no such entry the new
   hit is the one dropped.

Steps 1 and 2 free slots for step 3 at the same edge.

A lane writes at most one hit a cycle, so at most one center a cycle
arrives, and a center is written no younger than one stamp ahead of
``F(n)`` while the frontier keeps pace with the stamps. It becomes due
five cycles after it is written, so at one edge at most four centers are
waiting to become due and a fifth is being written, whatever partners
they have. A center queue of five holds them all, and a center that
falls short leaves at the edge at which it becomes due, which keeps it
from the builder. Only due centers with enough partners can then fill
the queue, and while they wait the builder has candidates.

The queue of every other layer is as long as the center queue, so it has
room for a partner of each center that the center queue can hold. In a
full queue the partners of due centers that ``B1`` would not select give
way to new hits, whose centers are not yet due. A partner of a center
that is not yet due can still be lost: a center can have near hits in
the same layer from other candidates, which are needed too; ``B1``'s
selection keeps its partners while it waits; and a hit that arrives
before its center is not sought and gives way first. With these rules
each superlayer sends one segment every three cycles whenever candidates
of at least ``MIN_HITS`` hits are offered faster than that, at up to two
hits per cycle, and depth changes only which hits are lost. The argument
for the center queue holds for any partners; for the queues of the other
layers this rests on measured loads (Levels and units), not on a proof.
Shorter queues in the other layers fall short on those loads: with four
entries a superlayer sends 594 segments in the 1,800 cycles of the
overload case's random four-hit candidates, and with three entries 594
in those of its random three-hit candidates.

Candidate builder
~~~~~~~~~~~~~~~~~

The builder has three stages, ``B1`` to ``B3``, followed by the candidate
register ``CR``. Each stage passes its candidate on at the end of a cycle
in which the stage after it is empty or passes its own on, and ``CR`` passes
its candidate on when the ring takes it. A candidate in ``B2`` with fewer
hits than ``MIN_HITS`` leaves ``B2`` at the end of the cycle in any case,
is dropped and counted (candidate drops), so a short candidate never
reaches ``B3``. ``B1`` selects only centers with enough partners for
``MIN_HITS``, so a candidate falls short in ``B2`` only when ``MIN_HITS``
was raised after its selection. ``B1`` makes a selection in every cycle in which
it is empty or passes its candidate on. A selection made in cycle *n* is
loaded into ``B1`` at edge *n* + 1 and reaches ``CR`` at edge *n* + 4 when
nothing holds. ``B1`` fits in one cycle because every layer queue keeps
registered window bits for its entries, refreshed on every write.

While ``CR`` waits, ``B2`` and ``B3`` fill up behind it with candidates of
at least ``MIN_HITS`` hits, so the ring finds a candidate at each of the
entry slots that come close together. That is what keeps one segment every
three cycles under overload.

``B1``, in a cycle in which it makes a selection:

* A layer 3 entry is due when ``sdiff(F(n), stamp) >= 4``, so all hits up
  to three cycles younger than it have arrived. A due center is eligible
  when its partners, counted as the layers that hold one, and the center
  make at least ``MIN_HITS`` hits. The center is the eligible entry with
  the oldest stamp, lowest slot first on a tie.
* For every other layer the builder takes the lowest slot whose cell lies
  within one of the center cell and whose ``|sdiff(stamp, center stamp)|``
  is at most 3.
* The center and the taken entries are removed from their queues.

In every cycle, whether ``B1`` makes a selection or not, each due center
whose partners and itself make fewer than ``MIN_HITS`` hits leaves the
center queue and is counted (candidate drops). Its partners stay in their
queues. Several centers can leave at one edge, and the counter adds them
all together with a short candidate leaving ``B2``.

``B2`` counts the hits and forms ``S0 = sum(m)``, ``S1 = sum(m*y)`` and
``S2 = sum(m*y*y)`` with ``y = layer - 3``, ``D = S0*S2 - S1*S1`` and the
reciprocal ``R = floor(65536 / D + 1/2)`` from a table indexed by the
mask without its center bit, ``{m7..m4, m2..m0}``. Masks of fewer than
three hits read 0 and never reach ``CR``.

``B3`` forms the sixteen coefficients, each a signed number in units of
2^-12. Their magnitude never exceeds 3,939, so they are carried in 13 bits.

* ``ca[l] = m[l] * ((S2 - S1*y[l]) * R + 8) >>> 4``
* ``cb[l] = m[l] * ((S0*y[l] - S1) * R + 8) >>> 4``

``MIN_HITS`` is compared with the candidate's hit count in every cycle
that the candidate spends in ``B2``. ``MIN_HITS`` is never below 3, so
``D`` is never 0 in ``B3``.

Fitter ring
~~~~~~~~~~~

The fitter is a ring of six registers ``R1`` to ``R6`` that hold six
segment slots. In every cycle each slot moves one register on, and ``R6``
returns to ``R1``, so one iteration is exactly six cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to
     - Work
   * - 1
     - R1 to R2
     - ``p[l] = a + b*y[l]`` for the eight layers, shifts and adds, 20 bits
   * - 2
     - R2 to R3
     - ``residual[l] = p[l] - w[l]`` with ``w`` the hit's position, and
       beside it ``xl = w - left``, ``xr = w + right`` and ``hd = right -
       left``. Then ``side[l] = m[l] & (2*residual[l] >= hd[l])`` and
       ``x[l] = side ? xr : xl``. ``changed`` is set when any side differs
       from the old side.
   * - 3
     - R3 to R4
     - products ``ca[l]*x[l]`` and ``cb[l]*x[l]``
   * - 4
     - R4 to R5
     - partial sums
   * - 5
     - R5 to R6
     - partial sums
   * - 6
     - R6 to R1
     - ``a = (sum(ca*x) + 2048) >>> 12`` and ``b = (sum(cb*x) + 2048) >>>
       12``, each wrapped to 20 bits. The iteration count rises by one.

A slot carries each hit's position and left and right distance, and stage 2
forms ``xl``, ``xr`` and ``hd`` itself. ``residual``, ``xl`` and ``xr`` are
exact, and the sums of stages 3 to 6 are exact up to the final shift and
wrap. The angle bin is used only at entry.

The named signal ``residual`` of stage 2 stays in the base netlist. Every
register that stage 2 loads from the side decision (the sides, the selected
positions and the changed flag) keeps at least 130 ps of setup slack in the
base revision. The constraints hold these endpoints to the core period less
130 ps (703.3 ps at 1.2 GHz, 758.9 ps at 1.125 GHz), so that
synthesis and the layout keep the reserve that the second stepping uses. The
second stepping keeps a hit's previous side when ``|residual| < 16``
(*Second stepping* below).

Entry: a candidate in ``CR`` in cycle *n* enters ``R1`` at the end of the
cycle when the slot in ``R6`` is empty or is ending its third iteration,
and the exit credit counter is not zero. The entering slot has ``a`` equal
to the center hit's position, ``b`` equal to the angle bin's slope (-1536,
-512, 512 and 1536 for bins 0 to 3), all sides 0 and an iteration count of
0. The exit credit counter starts at eight, falls at entry and rises when a
segment leaves the exit buffer. A credit spent at entry in cycle *n* comes
back at the earliest in cycle *n + 20*, so six credits would allow only six
segments in twenty cycles. One segment every three cycles needs seven, and
eight leave one to spare.

Exit: a slot that ends its third iteration at the end of cycle *n* is
written into the exit buffer there, with the line of that iteration, the
sides of the third iteration and ``converged = !changed``.

Exit buffer and segment channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exit buffer holds eight segments. At the end of a cycle in which it is
not empty and the segment credit counter (four after reset, one for each
entry of the top's receive queue) is not zero, the head moves into the
output register, which drives ``seg_valid`` and ``seg_data`` for one
cycle. A high ``seg_credit`` in the input register adds one credit.

Counters
~~~~~~~~

Queue drops, candidate drops and retired hits are 16-bit counters that
stop at 65,535 and clear on reset.

Top level
---------

Segment merger
~~~~~~~~~~~~~~

The top holds one receive queue of four segments for each superlayer,
written directly from the partition's ``seg_valid`` and ``seg_data``.
Output *o* serves superlayers ``2o`` and ``2o+1``. Its output register
loads in a cycle where it is empty or its segment is transferred
(``seg_ready[o]`` high). It takes the head of one of the two receive
queues: the one not served last when both hold a segment, else the one
that does. The even superlayer wins the first tie after reset, and the
last-served superlayer is updated on every take. A taken entry sends a
one-cycle ``seg_credit`` pulse back in the next cycle. The merger counts a
segment as transferred only when the gated ``seg_valid`` and ``seg_ready``
are both high.

Register file and loader
~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk`` and holds one transaction at a
time. Edges below are edges of ``axi_clk`` unless they are called ``clk``
edges. All ready and valid outputs are registers.

* ``awready`` is high while no write address is held and no transaction
  is in progress, and ``wready`` likewise for write data. ``arready`` is
  high while no write address, write data or transaction is held. All three
  are low while the core is down. When a write and a read arrive at the
  same idle edge, all three handshakes complete, and the write is processed
  before the read. A read address that arrives with a write address but
  before its write data is processed first.
* A write is processed at edge *P*, the first edge after both its address
  and its data are held.
* A write to an AXI-side register (``TABLE_ADDR``, ``TABLE_DATA_LO``), a
  write to a read-only or unmapped address, a write that the byte strobes
  refuse, and a write while the core is down, complete at edge *P*:
  ``bvalid`` is high from edge *P* with ``OKAY`` or ``SLVERR``.
* A partition write (``WINDOW``, ``MIN_HITS``, ``MASK``,
  ``TABLE_DATA_HI``) raises a request level at edge *P*. The loader's last
  stage runs on ``clk``. At the ``clk`` edge *P* + 1 it issues exactly one
  configuration strobe and raises its done level. At edge *P* + 2 the
  slave sees done, drops the request and raises ``bvalid`` with ``OKAY``.
  Done falls at ``clk`` edge *P* + 3. ``TABLE_DATA_HI`` moves
  ``TABLE_ADDR[7:0]`` on by one at edge *P*.
* The core is down while the core-reset flag is low. The flag is a
  register on ``axi_clk`` that loads, at each edge, the first stage of the
  core reset's synchronous copy, a ``clk`` register. It gates ``awready``,
  ``wready`` and ``arready`` at the port, so they close at the edge at
  which the flag falls, and the ready registers rise one edge after it
  rises. A request still waiting at an edge where the core is down is
  dropped, and ``bvalid`` rises there with ``SLVERR``.
* A read is processed at the first edge before which its address was held
  and neither a request nor both halves of a write were held. ``rvalid``
  rises there with the data of that edge.
* A response stays until its handshake. The readies rise in the cycle
  after that handshake.

Further rules of the slave:

* The core is judged down at an edge from the flag loaded at the previous
  edge, so a core reset that falls in ``clk`` cycle *e* is seen at the
  first edge from *e* + 4 on. If done and core down meet at one edge, done
  wins and the response is ``OKAY``, because the strobe was issued. A core
  reset that falls in ``clk`` cycle *P* - 1 or later therefore gives
  ``OKAY``, one that falls in cycle *P* - 3 or *P* - 2 gives ``SLVERR`` at
  edge *P* + 2 with no strobe, and one that falls in cycle *P* - 5 or
  *P* - 4 gives ``SLVERR`` at edge *P*.
* While the core is down, ``TABLE_ADDR`` and ``TABLE_DATA_LO`` are still
  written with ``OKAY``, and partition writes return ``SLVERR`` and change
  nothing. A ``TABLE_DATA_HI`` write whose request is dropped keeps the
  high half and the ``TABLE_ADDR`` step that it stored at edge *P*.
* Decoding uses all twelve address bits, so an unaligned address returns
  ``SLVERR``. A read answered with ``SLVERR`` returns data 0. Reads do not
  depend on the core state. The response registers (``bresp``, ``rresp``
  and ``rdata``) have no reset.
* ``WINDOW`` and ``MIN_HITS`` read back from copies in the top that the
  loader updates with its strobe (``MIN_HITS`` reads the value after the
  clamp at 3). A counter read at edge *E* returns the partition's counter
  of ``clk`` cycle *E* - 2.
* ``WRITE_COUNT`` counts strobes, a broadcast table write once, and wraps
  at 16 bits. Register writes carry ``{32'b0, wdata}`` on ``cfg_data``,
  before any clamp, and table writes carry ``{TABLE_DATA_HI,
  TABLE_DATA_LO}``.

The configuration strobe is in the top's configuration output register in
the ``clk`` cycle that starts at edge *P* + 1 and in the partition's input
register in the next cycle. The partition acts on it at the end of that
cycle. The address map, reset values and responses are in *willet-xt
interface*.

Configuration channel
~~~~~~~~~~~~~~~~~~~~~

Each partition has ``cfg_valid`` of its own and shares ``cfg_addr[10:0]``
and ``cfg_data[63:0]``. All three are registered in the top and again in
the partition.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Target
     - Data
   * - ``0x000``
     - ingest ``WINDOW``
     - ``[11:0]`` ``WIN_LO``, ``[27:16]`` ``WIN_HI``
   * - ``0x020`` to ``0x03F``
     - ingest mask word *i*, wires ``32i`` to ``32i+31``
     - ``[31:0]``, 1 masks the wire
   * - ``0x001``
     - superlayer ``MIN_HITS``
     - ``[3:0]``, values below 3 are taken as 3
   * - ``0x400`` + ``{lane, word[6:0]}``
     - superlayer wire table
     - 64-bit word
   * - ``0x600`` + ``{lane, word[7:0]}``
     - superlayer x-t table
     - 64-bit word

A partition ignores every address that is not in this table.

Partition ports
---------------

Every partition port is registered on both sides, so no combinational path
crosses a partition edge. ``rst_n`` of a partition is the top's registered
copy of the core reset, and is synchronous. The timing budgets of these
ports are derived in *willet-xt constraints* (Partition budgets).

``willet_ingest``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset
   * - ``link_valid[7:0]``, ``link_data[255:0]``, ``link_ready[7:0]``
     - in, in, out
     - the top's link ports
   * - ``evt_valid``, ``evt_time[11:0]``
     - in
     - the top's event-time ports
   * - ``hit_valid[7:0]``, ``hit_data[295:0]``
     - out
     - port *p* uses ``hit_data[37p+36:37p]``
   * - ``hit_credit[7:0]``
     - in
     - one credit returned by the lane of port *p*
   * - ``hit_frontier[31:0]``
     - out
     - ``W_s(n - 2)`` of superlayer *s* in bits ``8s+7:8s``
   * - ``cfg_valid``, ``cfg_addr[10:0]``, ``cfg_data[63:0]``
     - in
     - configuration writes
   * - ``stat_data[31:0]``
     - out
     - ``[15:0]`` window drops, ``[31:16]`` mask drops
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan chains, stitched in the layout

``willet_sl``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset
   * - ``hit_valid[1:0]``, ``hit_data[73:0]``
     - in
     - lane *k* uses ``hit_data[37k+36:37k]``, from ingest port ``2s+k``
   * - ``hit_credit[1:0]``
     - out
     - one pulse for each receive queue pop
   * - ``hit_frontier[7:0]``
     - in
     - the ingest frontier of this superlayer, bits ``8s+7:8s`` of the
       ingest output
   * - ``seg_valid``, ``seg_data[77:0]``
     - out
     - segment word without the superlayer field
   * - ``seg_credit``
     - in
     - one pulse for each entry freed in the top's receive queue
   * - ``cfg_valid``, ``cfg_addr[10:0]``, ``cfg_data[63:0]``
     - in
     - configuration writes
   * - ``stat_data[47:0]``
     - out
     - ``[15:0]`` queue drops, ``[31:16]`` candidate drops, ``[47:32]``
       retired hits
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan chains, stitched in the layout

The top joins the twenty partition chains into its eight: chain *k* for
*k* below 4 runs through ingest chain *k* and then chains ``2(k%2)`` and
``2(k%2)+1`` of ``u_sl(k/2)``; chains 4 to 7 run through chains
``2(k%2)`` and ``2(k%2)+1`` of ``u_sl(k/2)``. The top's own flops are
stitched into chains 4 to 7 in the layout.

Latency
-------

Latency counts from the cycle in which the earliest hit of a segment
completes its link transfer to the cycle in which the segment's output
transfer completes, with ``seg_ready`` high and no other traffic. A
track's eight hits arrive at their superlayer over four cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - ingest: capture, subtract, link buffer, output queue, output register
     - 5
   * - superlayer input register and lane to the layer queue
     - 10
   * - arrival spread of the track's last hit
     - 3
   * - frontier: eligible two cycles after the last hit reaches its queue
     - 2
   * - builder ``B1`` to ``B3`` and ``CR``
     - 4
   * - ring: three iterations of six cycles, then the exit buffer
     - 19
   * - output register, top receive queue, merger output register
     - 3
   * - total
     - 46 of 48

The reference model gives the exact figure, and the testbench measures the
same 46 cycles at the ports.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Notes
   * - ``clk``
     - port ``clk``
     - 833.3 ps (888.9 ps for the 1.125 GHz part)
     - func
     - core, all partitions
   * - ``axi_clk``
     - port ``axi_clk``
     - 1666.7 ps (1777.8 ps)
     - func
     - register file and loader; rising edges aligned with ``clk``, timed
       with it
   * - ``scan_clk``
     - ports ``clk`` and ``axi_clk``
     - 5 ns
     - shift
     - the tester drives both clock ports

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each
enters a synchronizer in the top that asserts asynchronously and releases
on the second edge of its own clock. The synchronizer output forces the
ready and valid outputs of its domain's ports low at once. While the core
ports are closed the top also hides ``link_valid`` from the ingest
partition, which therefore never takes a hit that a port refused. Two more
flops on the same clock give a copy whose assertion is synchronous as well,
and only that copy resets logic. The core copy is registered once in the
top and once in each partition. The ports open in the cycle after the
partitions leave reset.

The core reset also closes ``awready``, ``wready`` and ``arready``, because
the loader and the counters behind the AXI4-Lite port are on ``clk``. It
does so only through the slave's core-reset flag, which loads the first
stage of the core's synchronous copy at every ``axi_clk`` edge. The readies
therefore change only at ``axi_clk`` edges, and a core reset that falls
just before an edge cannot remove a ready inside the cycle in which the
master samples it. The flag falls no later than the edge at which the
top's core logic enters reset, as the table below shows. The first stage
has a whole ``clk`` period to settle before the flag loads it, as before
the second stage loads it, and the path between them is an ordinary
single-cycle path between the two related clocks.

Core reset timing, with ``rst_n`` driven low in cycle *e* and high again
in cycle *r*:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *e*
     - the synchronizer clears at once; ``link_ready`` and ``seg_valid``
       are forced low
   * - *e* + 1
     - the first stage of the synchronous copy is low
   * - first ``axi_clk`` edge from *e* + 2 on
     - the core-reset flag is low; ``awready``, ``wready`` and ``arready``
       are low from this edge
   * - *e* + 2
     - the synchronous copy is low; the top's core logic is reset at the
       end of this cycle
   * - *e* + 4
     - the partitions' reset registers are low; their logic is reset at the
       end of this cycle
   * - *r* + 2
     - the synchronizer output is high again
   * - *r* + 3
     - the first stage of the synchronous copy is high
   * - first ``axi_clk`` edge from *r* + 4 on
     - the core-reset flag is high
   * - *r* + 4
     - the synchronous copy is high; the top's core logic runs from the end
       of this cycle
   * - first ``axi_clk`` edge from *r* + 6 on
     - the AXI4-Lite ready registers rise, if the AXI domain is open and
       the slave is idle
   * - *r* + 6
     - the partitions' reset registers are high; their registers hold their
       reset values in this cycle, and ``now`` is 0
   * - *r* + 7
     - the ports of the core domain open; ``link_ready`` can be high

The AXI reset follows the same steps on edges of ``axi_clk``. With
``axi_rst_n`` high from the ``axi_clk`` cycle *a*, the slave runs from
cycle *a* + 4 of ``axi_clk`` and its ports open in cycle *a* + 5 of
``axi_clk``, if the core domain is open. At assertion the slave's logic
keeps running for two more ``axi_clk`` edges behind the closed ports, so a
write whose address and data it already holds is still carried out, without
a response. With both resets the AXI4-Lite readies rise at the later of
the two openings.

* The core synchronizer output forces ``link_ready`` and ``seg_valid`` low,
  and the AXI synchronizer output forces ``awready``, ``wready``,
  ``arready``, ``bvalid`` and ``rvalid`` low. The core reset closes
  ``awready``, ``wready`` and ``arready`` through the core-reset flag
  alone.
* ``link_ready``, the held-hit flags, ``evt_current`` and the frontier
  registers reset to 0, so a hit offered through a reset counts as first
  offered in cycle *r* + 6, and an event time given before that cycle is
  lost.
* Minimum length: ``rst_n`` low for 8 cycles of ``clk``, ``axi_rst_n`` low
  for 4 cycles of ``axi_clk``. Each is at least as long as the reset
  pipeline of its domain, which is six ``clk`` stages from ``rst_n`` to the
  partitions' reset registers and four ``axi_clk`` stages to the slave. The
  core-reset flag lies three ``clk`` stages and one ``axi_clk`` stage
  behind ``rst_n``, and a core reset of minimum length holds it low at five
  ``axi_clk`` edges. The slave therefore ends every request that the reset
  keeps from the loader while the loader is still in reset.
* The tables in the SRAMs survive both resets.
* A core reset alone clears the partitions, the merger, the loader's last
  stage and the counters, and returns ``WINDOW``, ``MIN_HITS`` and the mask
  to their reset values. A partition write whose request meets the core
  down before its strobe is issued completes with ``SLVERR``.
* An AXI reset alone clears the AXI4-Lite slave and the AXI-side registers
  (``TABLE_ADDR``, ``TABLE_DATA_LO``, ``TABLE_DATA_HI``) and leaves the
  core running.
* The two resets are independent, and their order is free.

In the ``shift`` mode ``scan_en`` is high. Every functional flop is a scan
flop, and clock gates take ``scan_en`` as their test enable. The
synchronizer flops are not scan flops and stay off the chains. Each
partition has four chains, and the top joins them and its own flops into
eight.

Second stepping
---------------

The second stepping changes one rule of the fitter's stage 2. When a
layer's prediction lies strictly within 16 units (1/64 of the half-width)
of the wire, the fitter keeps that hit's previous side instead of choosing
again:

   ``side[l] = m[l] & ((-16 < residual[l] < 16) ? old_side[l] : (2*residual[l] >= hd[l]))``

The window is the same on both sides of the wire. A residual of exactly 16
or -16 lies outside it, so the side is chosen again there.

.. list-table::
   :header-rows: 1

   * - ``residual[l]``
     - Side in the second stepping
   * - -16 or less
     - chosen again, as in the base revision
   * - -15 to 15
     - ``old_side[l]``, the side of the previous iteration
   * - 16 or more
     - chosen again, as in the base revision

``old_side[l]`` is the side bit that the slot carries into stage 2, which
is the side chosen in the slot's previous iteration. On the first
iteration it is the entry value 0 (left) for every layer. A hit whose first
prediction falls in the window therefore starts on the left. This always
happens to the center hit, because the entering line passes through its
wire (residual 0). A layer without a hit keeps side 0, as in the base
revision. The changed flag and the converged bit keep their definitions,
so a kept side counts as unchanged.

The rule needs no new register, because the slot already carries the side
bits. The base revision ships without it. The second stepping is a patch
to a copy of the superlayer partition's RTL and constraints, kept in
``eco/`` and applied by ``make``; the base sources and the base netlist are
not changed. Its window detect runs from ``residual`` beside the side
compare, and its multiplexer uses the stage 2 reserve, so its constraints
time the stage 2 endpoints at the full period instead of 130 ps inside it.
Synthesis of the second stepping still reads the base constraints, because
without the stage 2 limit it gates the clocks of the stage 2 registers,
which would change the frozen clock tree.

The second stepping keeps every other figure of the base revision: the
loop of exactly six registers, the latency of at most 48 cycles, at most 3
cycles per segment and at least 2 hits per cycle.
