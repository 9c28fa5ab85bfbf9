willet-xt interface
===================

willet-xt takes drift-chamber hits from eight front-end links, together with
the event time, and returns track segments on two outputs. An AXI4-Lite
slave gives access to the settings, the wire mask and the correction tables.
This guide describes the block as you see it at its ports, in enough detail
to verify it there. How each field of a segment is computed is given in
*willet-xt specification*, and the reference model follows that document
cycle by cycle.

Conventions
-----------

A cycle is one period of ``clk``, and cycle *n* starts at rising edge *n*.
Every rising edge of ``axi_clk`` falls on a rising edge of ``clk``, and this
guide names an ``axi_clk`` edge by the number of that ``clk`` edge. A
valid/ready transfer completes in the cycle in which both signals are high
and is taken at the edge that ends that cycle. On the AXI4-Lite channels the
same holds for cycles of ``axi_clk``.

Every ready and valid output, and every data output, comes from a register.
The only logic after those registers is the gating by the reset
synchronizers and, for the AXI4-Lite readies, by a core-reset flag that is
itself a register on ``axi_clk``. No output depends on an input in the same
cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Direction
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - core clock, 833.3 ps (888.9 ps for the 1.125 GHz part)
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, 1666.7 ps (1777.8 ps), rising edges aligned with
       ``clk``
   * - ``rst_n``
     - in
     - none
     - core reset, active low, asynchronous
   * - ``axi_rst_n``
     - in
     - none
     - AXI4-Lite reset, active low, asynchronous
   * - ``link_valid[7:0]``
     - in
     - ``clk``
     - link *i* offers a hit
   * - ``link_data[255:0]``
     - in
     - ``clk``
     - link *i* carries its link word on ``link_data[32i+31:32i]``
   * - ``link_ready[7:0]``
     - out
     - ``clk``
     - link *i* accepts a hit
   * - ``evt_valid``
     - in
     - ``clk``
     - ``evt_time`` holds a new event time
   * - ``evt_time[11:0]``
     - in
     - ``clk``
     - event time in TDC counts
   * - ``seg_valid[1:0]``
     - out
     - ``clk``
     - output *o* holds a segment
   * - ``seg_data[159:0]``
     - out
     - ``clk``
     - output *o* carries its segment word on ``seg_data[80o+79:80o]``
   * - ``seg_ready[1:0]``
     - in
     - ``clk``
     - the receiver of output *o* takes the segment
   * - ``s_axi_awvalid``
     - in
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr[11:0]``
     - in
     - ``axi_clk``
     - write byte address
   * - ``s_axi_awprot[2:0]``
     - in
     - ``axi_clk``
     - ignored
   * - ``s_axi_wvalid``
     - in
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata[31:0]``
     - in
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb[3:0]``
     - in
     - ``axi_clk``
     - write byte strobes
   * - ``s_axi_bvalid``
     - out
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp[1:0]``
     - out
     - ``axi_clk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_arvalid``
     - in
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr[11:0]``
     - in
     - ``axi_clk``
     - read byte address
   * - ``s_axi_arprot[2:0]``
     - in
     - ``axi_clk``
     - ignored
   * - ``s_axi_rvalid``
     - out
     - ``axi_clk``
     - read response valid
   * - ``s_axi_rready``
     - in
     - ``axi_clk``
     - read response ready
   * - ``s_axi_rdata[31:0]``
     - out
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp[1:0]``
     - out
     - ``axi_clk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``scan_en``
     - in
     - none
     - shift mode when high, and must be low in operation (Requests that
       meet)
   * - ``scan_in[7:0]``
     - in
     - shift clock
     - scan chain inputs, used only while ``scan_en`` is high
   * - ``scan_out[7:0]``
     - out
     - shift clock
     - scan chain outputs, meaningful only while ``scan_en`` is high

``seg_data``, ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` have no
reset and are defined only while their valid signal is high.

Hit links
---------

Each transfer on a link carries one hit as the 32-bit link word of
*willet-xt specification* (Link word). A hit is transferred in every cycle
in which ``link_valid`` and ``link_ready`` of its link are both high, so a
transfer always takes exactly one hit, and no hit is lost or taken twice at
a link. You may withdraw a hit before its transfer by taking
``link_valid`` low. Offered again, it counts as a new offer for the
event-time rule below. A word that changes while ``link_valid`` stays high
is not a new offer, and the link takes the word of the transfer cycle.

``link_ready`` is a register and does not look at ``link_valid``. Behind
each link the ingest partition holds at most four hits, in its capture
register, its subtract register and its link buffer, and ``link_ready`` is
low only while it holds four. That happens only when the hit at the head of
the link buffer waits for its superlayer port, and the hits behind it wait
too, whatever their port. A link is therefore never held by traffic for a
port that none of its own hits needs.

After its transfer a hit may still be dropped, when its drift time lies
outside the window of ``WINDOW`` or its wire is masked. Such hits are
counted in ``INGEST_DROPS``. The ingest partition also stamps every hit with
an 8-bit cycle counter that is 0 in cycle *r* + 6 after a core reset
released in cycle *r*. A hit transferred in cycle *t* carries the stamp
(*t* - *r* - 6) mod 256, and the stamp of a segment's center hit appears in
the segment word.

Event time
----------

``evt_valid`` and ``evt_time`` have no ready. Each hit is corrected with
the event time that is newest in the cycle in which its link first offers
it. That is ``evt_time`` when ``evt_valid`` is high in the same cycle, and
otherwise the last ``evt_time`` given with ``evt_valid``. A hit that waits
with ``link_ready`` low keeps this time, even when a new event time arrives
during the wait. The subtraction and the window are given in *willet-xt
specification* (Event time, Pipeline of one link).

Only the hit at the head of a link is offered, so the front end must send
the next event's time only after every link has offered its last hit of the
current event at least once. A hit still queued in the front end behind a
held hit would otherwise take the new time.

After a core reset the newest event time is 0 until the first
``evt_valid`` in cycle *r* + 6 or later, and an earlier event time is lost.
A hit offered while the core is in reset counts as first offered in cycle
*r* + 6.

Segment outputs
---------------

Each output carries the 80-bit segment word of *willet-xt specification*
(Segment word). Bits 79:78 name the superlayer, so output 0 carries
superlayers 0 and 1, and output 1 carries superlayers 2 and 3.

``seg_valid`` and ``seg_data`` are registers. Once ``seg_valid`` is high it
stays high, with ``seg_data`` unchanged, up to and including the cycle in
which ``seg_ready`` is high and the segment transfers. The next segment can
follow in the next cycle. You may hold ``seg_ready`` low for any time, and
no segment is lost. While an output is stalled its superlayers stop starting
fits once their buffers are full, and hits that arrive meanwhile can be
dropped in the layer queues and counted in ``SL_DROPS``.

The segments of one superlayer leave in the order in which its fitter
finishes them. When both superlayers of an output have a segment waiting,
the output takes them in turn. The even superlayer wins the first such tie
after a core reset, and the output remembers the superlayer of every segment
it takes, with or without a tie.

AXI4-Lite slave
---------------

The slave takes 12-bit byte addresses and 32-bit data, and it writes every
register whole. It ignores ``s_axi_awprot`` and ``s_axi_arprot``. Its
readies are registers that are high while it is idle, before any valid
arrives.

The slave handles one transaction at a time. It takes the write address and
the write data together or one after the other, and it takes a read address
only while it holds neither. Once it holds a read address, or both halves of
a write, it keeps every ready low until the response has been taken. A write
and a read offered to the idle slave in the same cycle are both taken, and
the write is carried out first. A read address taken together with a write
address but before the write data goes first, and the write data is taken
after the read response.

In the table below, cycle *k* is the ``axi_clk`` cycle in which the last
handshake of the transaction completes. The edge that ends cycle *k* + 1 is
called *P*, and the slave carries out the transaction there.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Response valid from ``axi_clk`` cycle
   * - local write (to ``TABLE_ADDR`` or ``TABLE_DATA_LO``), or a write
       refused with ``SLVERR``
     - *k* + 2
   * - write to ``WINDOW``, ``MIN_HITS``, ``MASK``\ *i* or ``TABLE_DATA_HI``
       (a partition write)
     - *k* + 3
   * - read
     - *k* + 2
   * - write and read offered together
     - write response as above, read response one cycle after it

A response stays valid until its handshake, and the readies rise in the
cycle after that handshake. With ``s_axi_bready`` and ``s_axi_rready`` held
high you can issue a read or a local write every three ``axi_clk`` cycles,
and a partition write every four.

A partition write becomes one configuration write on ``clk``, which leaves
the top in the cycle that starts at edge *P* + 1 and is applied by the
partitions at the end of cycle *P* + 2. The write response of a partition
write rises at edge *P* + 2. A read returns the register's value at the
edge at which the slave carries it out. The counters are the one exception,
because they are copied into the top first. A counter read carried out at
edge *E* returns the count of cycle *E* - 2.

``SLVERR`` has four causes:

* a read of an address that is not in the register map, including every
  address that is not a multiple of 4, which returns data 0
* a write to a read-only or unmapped address, which changes nothing
* a write with ``s_axi_wstrb`` other than ``0xF``, including ``0x0``,
  which changes nothing, whatever its address. It writes no register and
  no table word, does not step ``TABLE_ADDR`` and is not counted in
  ``WRITE_COUNT``
* a partition write that a core reset stops before it is issued (see
  *Requests that meet*), which writes nothing into the partitions

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits not listed are
ignored on writes and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x574C5854``
     - block identifier
   * - ``0x004``
     - ``WINDOW``
     - RW
     - ``0x0FFF0000``
     - ``[11:0]`` ``WIN_LO``, ``[27:16]`` ``WIN_HI``. A hit is kept when its
       drift time less the event time is not negative and lies from
       ``WIN_LO`` to ``WIN_HI``.
   * - ``0x008``
     - ``MIN_HITS``
     - RW
     - 3
     - ``[3:0]`` fewest hits in a candidate, for all four superlayers. A
       write of 0, 1 or 2 stores 3.
   * - ``0x00C``
     - ``TABLE_ADDR``
     - RW
     - 0
     - ``[16]`` all four superlayers, ``[15:14]`` superlayer, ``[13]``
       table (0 wire, 1 x-t), ``[12]`` lane, ``[7:0]`` word. The wire table
       uses ``[6:0]``.
   * - ``0x010``
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - low half of the next table word
   * - ``0x014``
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - A write stores the high half, writes ``{TABLE_DATA_HI,
       TABLE_DATA_LO}`` to the word that ``TABLE_ADDR`` names, and adds one
       to ``TABLE_ADDR[7:0]``, which wraps from 255 to 0.
   * - ``0x018``
     - ``WRITE_COUNT``
     - RO
     - 0
     - ``[15:0]`` configuration writes issued to the partitions, wrapping
       at 16 bits. A write to all four superlayers counts once.
   * - ``0x020`` + 4\ *s*
     - ``SL_DROPS``\ *s*
     - RO
     - 0
     - superlayer *s*: ``[15:0]`` queue drops, ``[31:16]`` candidate drops
   * - ``0x030`` + 4\ *s*
     - ``SL_RETIRED``\ *s*
     - RO
     - 0
     - superlayer *s*: ``[15:0]`` retired hits
   * - ``0x040``
     - ``INGEST_DROPS``
     - RO
     - 0
     - ``[15:0]`` window drops, ``[31:16]`` mask drops
   * - ``0x100`` + 4\ *i*
     - ``MASK``\ *i*
     - WO, reads 0
     - 0
     - Bit *c* masks cell *c* of layer *i* mod 8 in superlayer *i* / 8,
       which is wire 32\ *i* + *c* of the wire index ``{sl, layer, cell}``.

The counters stop at 65,535. ``WINDOW``, ``MIN_HITS``, ``WRITE_COUNT``, the
counters and the mask belong to the core and take their reset values on a
core reset. ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` belong
to the AXI4-Lite domain and take theirs on an AXI4-Lite reset. The tables
keep their contents through both resets and are undefined after power-up
until you write them.

To load table words, write ``TABLE_ADDR`` once and then, for each word,
``TABLE_DATA_LO`` if its low half differs from the last one written,
followed by ``TABLE_DATA_HI``. The word layouts are in *willet-xt
specification* (Wire table word, x-t table word).

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Conditions
   * - latency
     - 46 cycles measured, limit 48
     - from the link transfer of a segment's earliest hit to the segment's
       output transfer, with ``seg_ready`` high and no other traffic
   * - hits accepted per superlayer
     - 2 per cycle
     - complete tracks on all eight links, one hit per port per cycle, with
       the drop counters unchanged
   * - segments per superlayer
     - one every 3 cycles
     - candidates offered faster than that
   * - hits accepted per superlayer, uniform random traffic
     - 1.62 per cycle, lowest superlayer, no limit
     - every link offers a hit to a random port in every cycle

Complete tracks offered in another pattern can lose candidates. When each
track's eight hits are offered in one cycle and the link of each layer
changes from track to track, a link that is held once early in the burst
stays behind for as long as the links run at full rate. The hits of a
track then take stamps up to seven apart, and centers fall under
``MIN_HITS`` and are counted as candidate drops.

The testbench measures these figures at the ports, as *willet-xt
testbench* (Figures) describes.

Resets
------

Both resets are asynchronous and active low. ``rst_n`` must stay low for at
least 8 cycles of ``clk`` and ``axi_rst_n`` for at least 4 cycles of
``axi_clk``. You can assert and release them in any order, alone or
overlapping.

A core reset clears the partitions, the merger, the configuration loader
and the counters. Every hit and segment inside the block is lost, and
``WINDOW``, ``MIN_HITS`` and the mask return to their reset values. The
table below counts ``clk`` cycles, with ``rst_n`` falling at any time in
cycle *e* and high again from cycle *r*. Where a row names the first
``axi_clk`` edge from a cycle on, the first figure holds when that cycle
starts at an ``axi_clk`` edge and the second when it is the second ``clk``
cycle of an ``axi_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Cycle or edge
     - Seen at the ports
   * - cycle *e*
     - ``link_ready`` and ``seg_valid`` go low at once
   * - first ``axi_clk`` edge from *e* + 2 on (*e* + 2 or *e* + 3)
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` go low. A
       handshake in the ``axi_clk`` cycle that ends at this edge still
       completes, and nothing is taken after it.
   * - edge *e* + 3
     - the top's core logic, behind the AXI4-Lite readies, is in reset from
       this edge, and the partitions from edge *e* + 5
   * - *e* + 4 and later
     - a read carried out at an edge from *e* + 4 on returns the reset
       values of ``WINDOW``, ``MIN_HITS``, ``WRITE_COUNT`` and the counters
   * - first ``axi_clk`` edge from *r* + 6 on (*r* + 6 or *r* + 7)
     - the AXI4-Lite readies rise again, if the AXI4-Lite domain is up and
       the slave is idle. The first access is taken at the end of this
       ``axi_clk`` cycle, at edge *r* + 8 or *r* + 9.
   * - cycle *r* + 6
     - the stamp counter is 0 and the newest event time is 0
   * - cycle *r* + 7
     - ``link_ready`` is high on every link

The AXI4-Lite readies change only at ``axi_clk`` edges in a core reset, so
a handshake is never cut off inside the cycle in which you sample it. A
core reset drops no AXI4-Lite transaction that the slave has taken: it
answers a read and a write to ``TABLE_ADDR`` or ``TABLE_DATA_LO`` as usual,
and a partition write with ``OKAY`` or ``SLVERR`` as *Requests that meet*
gives. Offers that the closed readies hold back are taken once the readies
rise again.

An AXI4-Lite reset clears the slave and ``TABLE_ADDR``, ``TABLE_DATA_LO``
and ``TABLE_DATA_HI``, and leaves the core running. The cycles below assume
that ``axi_rst_n`` changes in the first ``clk`` cycle of an ``axi_clk``
cycle, as the testbench drives it, with ``axi_rst_n`` low from cycle *f*
and high again from cycle *a*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Seen at the ports
   * - *f*
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` go low at once
   * - edges *f* + 2 and *f* + 4
     - the slave still carries out what it holds, but gives no response
   * - edges *f* + 6 to *a* + 8
     - the slave is held in reset
   * - *a* + 10
     - the readies rise, unless a core reset still holds them

With both resets, the readies rise at the first ``axi_clk`` edge that is at
or after both *a* + 10 and *r* + 6.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several links offer hits for one superlayer port in one cycle
     - The port takes at most two waiting link buffer heads per cycle, and
       no more than its queue of eight has room for. It grants in
       round-robin order, starting with the link after the last one it
       granted. The other heads wait in their link buffers, and so do the
       hits behind them. The port passes one hit per cycle to its lane, so
       the links that share it share that rate evenly. For example, three
       links that send only to one port each transfer one hit every three
       cycles once their buffers are full. The hits of one link reach the
       port in link order.
   * - More hits for one layer than its queue holds
     - The new hit is dropped and counted as a queue drop in ``SL_DROPS``.
   * - An event time arrives while a link holds a hit
     - The held hit keeps the event time of its first offer. A hit first
       offered in the cycle of ``evt_valid`` takes the new time.
   * - A table write and a lane's read of the same word
     - The write takes the lane's read slot. The lane pops no hit in cycle
       *P* + 2, writes the wire table at edge *P* + 3 and the x-t table at
       edge *P* + 6. Every hit that the lane read before the write sees the
       old word in both tables, and every hit after it sees the new word.
       On an idle lane, hits transferred on their link up to cycle *P* - 6
       read the old word and hits from cycle *P* - 5 on read the new one.
       The hit that the write displaces is one cycle late, and no hit is
       lost or duplicated.
   * - Table writes while the links run at full rate
     - A lane at full rate never regains a slot that a table write took, so
       each write adds one hit to its backlog. A short backlog stays inside
       the block but delays that superlayer's segments and can overflow its
       layer queues. A long one holds the links, and hits held at a link get
       later stamps than their partners, which can split tracks. Load the
       tables with the traffic paused or thinned.
   * - ``scan_en`` high in operation
     - ``scan_en`` must be low in operation. In the delivered netlists every
       functional flop is a scan flop, so a high ``scan_en`` shifts the
       chains, and the hits, segments and settings inside the block are
       lost. The block guarantees only that no SRAM is read or written at
       an edge that ends a cycle in which ``scan_en`` is high. The tables
       keep their words, and a table write whose SRAM edge is such an edge
       is lost. For a write taken at edge *P* - 2 that edge is
       *P* + 3 for the wire table and *P* + 6 for the x-t table.
   * - A write and a read of one register offered in one cycle
     - The write goes first and the read returns the new value: the stored
       ``WINDOW`` bits, the ``MIN_HITS`` value after the clamp, the new
       ``TABLE_ADDR``, ``TABLE_DATA_LO`` or ``TABLE_DATA_HI``. ``MASK``\ *i*
       reads 0. If the write is refused, the read returns what the register
       holds, or ``SLVERR`` for an unmapped address.
   * - ``WINDOW`` written while hits flow
     - Hits transferred on their link in cycle *P* + 2 or later, the cycle
       in which the write response rises, use the new window. Earlier hits
       use the old one.
   * - ``MASK``\ *i* written while hits flow
     - Hits transferred on their link in cycle *P* + 1 or later use the new
       mask word.
   * - ``MIN_HITS`` written while hits flow
     - Every candidate that is in the builder's second stage (``B2``) in
       cycle *P* + 3 or later is judged with the new value. On an idle
       superlayer with ``seg_ready`` high, a candidate is in ``B2`` 24
       cycles before its segment transfers.
   * - Core reset during a link transfer
     - Transfers up to cycle *e* - 1 complete, and their hits are lost with
       the rest of the core. A hit offered from cycle *e* on stays with the
       front end and is taken in cycle *r* + 7 at the earliest.
   * - Core reset while a segment waits for ``seg_ready``
     - ``seg_valid`` falls in cycle *e* and the segment is lost.
   * - Core reset during an AXI4-Lite read
     - The read is carried out and answered as usual. From edge *e* + 4
       on it returns the reset values listed above.
   * - Core reset during a partition write, with the write taken at edge
       *P* - 2
     - If ``rst_n`` falls in cycle *P* - 5 or *P* - 4, the write response
       is ``SLVERR`` at edge *P* and nothing changes. If it falls in cycle
       *P* - 3 or *P* - 2, the response is ``SLVERR`` at edge *P* + 2 and
       nothing reaches the partitions, but ``TABLE_DATA_HI`` still stores
       its high half and ``TABLE_ADDR`` still steps. If ``rst_n`` falls in
       cycle *P* - 1 or later, the write is issued, answered with ``OKAY``
       at edge *P* + 2 and lands as the next row says. A core reset that
       falls in cycle *P* - 6 or earlier closes the readies before the
       write is taken, and the write is taken and carried out after the
       reset. The two ``SLVERR`` outcomes look alike at the ports,
       although ``TABLE_ADDR`` has stepped in one and not in the other.
       After a refused ``TABLE_DATA_HI`` write, write ``TABLE_ADDR`` again
       before you repeat the word.
   * - Core reset right after a write's ``OKAY``
     - A table write still lands in its SRAM, even when the core reset
       falls at once. A register write lands too, and the reset then
       returns the register to its reset value.
   * - AXI4-Lite reset during a write
     - A write whose address and data were both taken at edge *f* or
       earlier is still carried out, and a partition write is still issued
       to the core, but its response is lost. A write address without its
       data is dropped.
   * - AXI4-Lite reset during a read, or with a response waiting
     - The read is dropped and the response is lost. Start the transaction
       again once the readies have risen. A table load must restart with
       ``TABLE_ADDR``, which the reset has cleared.
