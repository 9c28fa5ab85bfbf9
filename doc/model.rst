willet-xt reference model
=========================

The reference model in ``model/`` is a cycle-exact copy of ``willet_xt``
written in Python 3 with the standard library only. It steps one ``clk``
cycle at a time and holds every register that *willet-xt specification*
names, in classes that follow its units: the reset synchronizers, the
ingest link pipelines, the crossbar, the output ports with their credits,
the superlayer lanes with their SRAMs, the frontier, the layer queues, the
candidate builder, the fitter ring, the exit buffer, the segment merger,
the loader and the AXI4-Lite slave. The second stepping's side rule is
behind a switch that is off by default.

The model plays each bench scenario and writes the stimulus and the
expected port transfers that the testbench compares against the RTL or a
netlist, cycle by cycle.

Generating the cases
--------------------

You regenerate every case with::

    python3 model/gen_cases.py

This writes ``tests/cases/NAME/`` for the thirteen cases in about 45 seconds
and prints, for each case, its length, the figures it expects the bench to
measure and the number of records that differ in the second stepping. The
output is the same byte for byte on every run, because every scenario uses
a fixed seed.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--case NAME``
     - generates one case only
   * - ``--out DIR``
     - writes the cases under ``DIR`` instead of ``tests/cases``
   * - ``--trace``
     - also writes the partition traces of the base revision to
       ``build/model/NAME/``
   * - ``--depth N``
     - sets ``QUEUE_DEPTH`` (default 4)
   * - ``--exit-depth N``
     - sets the exit buffer depth and the exit credits (default 6)

Use ``--out`` together with ``--depth`` or ``--exit-depth``, so that the
committed cases keep the values of the specification. The generator fails
when a case would read a table word that it does not load, leaves a hit or
an AXI4-Lite request unfinished, or runs longer than 16,000 cycles, and when
the cases together run longer than 95,000 cycles. For the latency
case it also fails unless the predictions reach every point of the second
stepping's window in both revisions (*Second stepping* below), for the
stalls case unless the builder takes, in every slot, a center past its
retire age and a hit of every other layer past its retire age, and takes
each pinned center at exactly its retire age, for the
overload case unless every superlayer sends at least 599 segments in each
of its five windows at every depth from 3 to 6 and the spacing from first
to last segment in the first window stays at or below 3, for each window of complete tracks in the
table_writes and candidates cases unless every center sent in it gives a
segment, and for the config case unless every link reads every
wire group and every bit position of a group, masked and unmasked, from a
mask write in the cycle in which the write lands. The model logs each hit
that reads a mask word in the cycle of its write, and both the generator
and the check count these points from that log.

You check the committed cases with::

    python3 model/check_cases.py

The check replays every stimulus with all SRAM words unknown until the case
writes them, and fails on a read of an unwritten word, on a record that
differs from ``expected.hex`` or ``expected_eco.hex``, on figures that
differ from ``figures.txt``, and on any break of the bench rules (record
order, kinds, traffic before cycle 40, reset lengths, case lengths). For
the workload case it also checks that every cycle of the window offers one
hit to each of the eight ports and that each superlayer gets a track center
every four cycles, for the latency case that the replay reaches every
window and turning point in both revisions, for the stalls case the
takes past the retire ages in every slot, and for
the config case that the mask writes reach every point above. It
ends with the line ``N passed, N failed`` and exits
non-zero on a failure. ``--cases DIR`` and ``--case NAME`` select other
folders or one case.

Case files
----------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stimulus.hex``
     - stimulus records in the format of *willet-xt verification*
   * - ``expected.hex``
     - expected port transfers of the base revision
   * - ``expected_eco.hex``
     - expected port transfers of the second stepping, for the same stimulus
   * - ``figures.txt``
     - one figure per line, name and value

Every stimulus starts with ``seg_ready`` high on both outputs at cycle 0,
then loads the table words that the case's hits read, over AXI4-Lite from
cycle 40. The traffic starts when the loading is done. The model finds the
words in a first run with full tables and loads only those, using the
broadcast bit of ``TABLE_ADDR``, so that no hit ever reads an SRAM word
that the case did not write.

The model plays the stimulus as *willet-xt verification* describes, and
the bench must do the same in three points that the record formats leave
open:

* When ``axi_rst_n`` falls, the bench drops its outstanding AXI4-Lite
  request, whatever its state, and does not repeat it. No request starts
  while ``axi_rst_n`` is low. A core reset does not stop a request, which
  waits for its handshakes.
* A request that follows an abandoned one starts at the first ``axi_clk``
  edge at or after its cycle at which ``axi_rst_n`` is high.
* Kind ``0x0A`` records are placed on even cycles with even lengths, so the
  bench needs no rounding to ``axi_clk`` edges.

Figures
-------

The window of a figure runs from the MARK 1 cycle up to, but not
including, the MARK 2 cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ``sl_hits_per_cycle``
     - lowest over the superlayers of the link transfers in the window
       whose word carries that superlayer, divided by the window length;
       ``sl_hits_per_cycle_S`` gives each superlayer
   * - ``uniform_hits_per_cycle``
     - the same figure in the uniform case
   * - ``sl_cycles_per_segment``
     - highest over the superlayers of the mean spacing of the segment
       transfers in the window whose bits 79:78 carry that superlayer,
       (last cycle - first cycle) / (transfers - 1)
   * - ``max_latency_cycles``
     - longest time from the earliest link transfer of a segment's hits to
       the segment's output transfer, in the latency case
   * - ``window_queue_drops``, ``window_candidate_drops``,
       ``window_ingest_drops``
     - change of the summed counters over the window, from the model's own
       registers

Note that the ring sends segments in a repeating pattern of 18 cycles, so
the mean spacing moves by about 0.01 when a window edge moves by a few
cycles. The overload window is therefore 100 periods of the ring, and it
opens in the long gap of every superlayer's pattern.

Traces
------

With ``--trace`` the model writes one file per partition port group to
``build/model/NAME/``, with one line per event: the cycle, the port and the
value in hexadecimal. You can write the same lines from an RTL simulation
and compare the files unit by unit.

.. list-table::
   :header-rows: 1

   * - File
     - Port
     - Value and cycle
   * - ``ingest.txt``
     - ``hit_valid[p]``
     - the 37-bit ``hit_data`` of port *p*, in each cycle in which
       ``hit_valid[p]`` is high at the ingest output
   * - ``ingest.txt``
     - ``hit_frontier``
     - the 32-bit frontier output, one byte per superlayer, in every cycle
       in which the partitions are out of reset
   * - ``cfg.txt``
     - ``cfg``
     - ``{cfg_valid[4:0], cfg_addr[10:0], cfg_data[63:0]}`` in the cycle of
       the top's configuration output register; bit 0 of ``cfg_valid`` is
       ``u_ingest`` and bit 1 + *s* is ``u_sl``\ *s*
   * - ``slS_seg.txt``
     - ``seg_valid``
     - the 78-bit ``seg_data`` of ``u_sl``\ *S*, in each cycle in which its
       ``seg_valid`` is high
   * - ``slS_queue.txt``
     - ``lane0``, ``lane1``
     - ``{layer[2:0], stamp[7:0], cell[4:0], position[17:0], left[11:0],
       right[11:0]}``, in the cycle in which the lane's distance register
       holds the hit; the queue write happens at the end of that cycle

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it exercises
   * - ``workload``
     - eight hits every cycle, one for each port, with a link assignment that
       changes every cycle, so each superlayer gets a complete 8-layer track
       every four cycles; the drop counters are read before MARK 1 and after
       MARK 2 around a window of 1,600 cycles; gives ``sl_hits_per_cycle``
       and the activity for power
   * - ``overload``
     - 4-hit tracks (layers 2 and 4, then 3 and 5) every two cycles in every
       superlayer, so the fitter ring is the bottleneck. Then 3-hit
       candidates of layers 2 to 4, each hit within one cell of the center
       and all three offered in one cycle, one every other cycle to each
       superlayer (superlayers 0 and 1 on links 0 to 5 in even cycles, 2 and
       3 in odd cycles); gives ``sl_cycles_per_segment`` over a window of
       1,800 cycles (MARK 1 and 2) in this second part. Last, a center in
       every cycle on each superlayer's lane 0 link and one other hit a
       cycle on its lane 1 link, in the pattern good, short, short, good,
       short: a good center comes with its track's layer 4 hit and is
       followed by its layer 5 hit, a short one lies alone in cells 27 to
       30 and stays under ``MIN_HITS``; the generator counts each
       superlayer's segments in a second window of 1,800 cycles (MARK 3
       and 4). Then the same again, with the short centers in cells 27 to
       29 and a layer 6 hit in cell 28 in place of the layer 5 hit in the
       second short cycle, so that every short center has one partner
       layer; a third window of 1,800 cycles (MARK 5 and 6). Then whole
       candidates at random on links shared between superlayers: a
       superlayer that was offered a candidate waits one cycle and is then
       offered the next with a chance of 0.8 in each cycle, about 0.44 a
       cycle, each hit within one cell of the center, and a hit that waits
       for its link takes a later stamp. Three-hit candidates of layers 2
       to 4, superlayer *s* on links 3\ *s* to 3\ *s* + 2 modulo 8, fill a
       fourth window (MARK 7 and 8); four-hit candidates of layers 2 to 5
       under ``MIN_HITS`` 4, superlayer *s* on links 2\ *s* to 2\ *s* + 3
       modulo 8 at a chance of 0.7, about 0.41 a cycle, a fifth (MARK 9 and
       10). Each of these two windows draws from a generator of its own
   * - ``latency``
     - isolated tracks of 3 to 8 hits, center first and center last, in
       every superlayer, 112 cycles apart; some pass within 16 units of
       the odd wires, where the second stepping keeps the previous side.
       Then 47 eight-hit tracks on moved wires bring the predictions to
       15, 16 and 17 units either side of the wire (*Second stepping*
       below); gives ``max_latency_cycles``
   * - ``uniform``
     - every link offers a hit every cycle to a random port; gives
       ``uniform_hits_per_cycle`` over a window of 1,200 cycles. After the
       window, 31 receive phases like those of ``contention`` below put
       the delayed hit in the other entry of each receive queue pair, so
       that both arms of every first compare of the superlayer trees
       decide the frontier
   * - ``stalls``
     - full fitter load with each ``seg_ready`` held low for 30 to 200
       cycles at random times, then toggled every cycle. Last, ten
       stalls with the rings and exit buffers full, two superlayers at a
       time, each end as the builder takes a center 65 stamps old, one
       stamp past its retire age, and two hits three stamps older than it,
       which the center keeps in their queues past their own retire age, so
       that every slot of every layer has such a take. ``SL_RETIRED`` is read after each
       stall. Then, in two rounds of two superlayers, a center waits out a
       stall while a lone hit of its superlayer, sent 64 stamps after it,
       waits on its link behind hits for a flooded port, so that the
       frontier stays at that hit's stamp and the builder takes the center
       at exactly its retire age
   * - ``table_writes``
     - wire and x-t table writes to both lanes, single superlayers and the
       broadcast bit, landing at each cycle offset of the 4-cycle traffic
       pattern under full traffic; each write changes a word that hits are
       reading; ``WRITE_COUNT`` is read back. Last, 24 phases like the
       port phases of ``contention`` below, for the compares of the other
       ports' output queues that the earlier traffic leaves without effect.
       Then complete tracks in one superlayer at full rate, five or six
       ``TABLE_DATA_HI`` writes to one lane shortly before the links go
       quiet, so that the last tracks' hits reach their queues late; every
       track must give its segment
   * - ``candidates``
     - one-hit and two-hit candidates, noise hits before and after a track
       in its cells and three cells away, and ``MIN_HITS`` raised to 5 and
       written with 2, which is stored as 3. Tracks with one layer missing
       then meet a noise hit in every layer, at each cell offset from -16
       to +16 of the center and one cycle ahead of or behind the track.
       Last, for every layer besides the center in every superlayer, three
       hits near one center fill slots 0 to 2 of their layer, while the
       center waits in slot 3 behind three lone centers in other cells.
       Then one track of each of the 120 masks of three hits or more runs
       through the four angle bins in turn, with x-t relations in bin 3
       that clamp below 0 and above 4095 on both sides. Last, 40 draws of
       two three-hit tracks one to three cycles apart behind 0 to 10 stray
       hits on lane 0's port, so that both centers reach their queue late
       and together; every track must give its segment
   * - ``config``
     - ``WINDOW`` narrowed and widened and mask bits set and cleared
       mid-traffic, every register read back, write and read of one address
       together, writes to read-only and unmapped addresses, reads of
       unmapped addresses. Then the mask words of two layers are
       written while hits on their wires arrive in every cycle, on each
       link in turn. At the end, every writable register gets two writes
       with partial byte strobes, ``WINDOW`` and ``TABLE_ADDR`` also one
       together with a read, and each is read back. Hits then arrive on
       wires that the refused mask writes would have masked. A narrow
       ``WINDOW`` (``0x1B5`` to ``0x5A6``) then gets hits on, just inside
       and just past each bound on every link. Last, 16 mask writes each
       land in the cycle in which every link captures a hit on the written
       word, so that each link reads every wire group and every bit of a
       group through the forward path, once masked and once not
   * - ``contention``
     - three to eight links offering hits for one port in the same cycles,
       held hits while a new event time arrives, a run of table writes
       that holds one lane several cycles behind the other, and links
       0 to 5 flooding port 0 for some 600 cycles while links 6 and 7
       carry complete tracks of superlayer 1, whose drop counters are read
       before and after the flood. Last, 37 directed phases, 150 cycles
       apart, for the two frontier minimum trees. In each, one hit of a
       three-hit track waits on its link behind hits for a flooded port of
       another superlayer, so that it is its superlayer's oldest stamp
       while the track's center waits for it. In 32 phases it then waits
       in a chosen pair of entries of its lane's receive queue, behind far
       hits that table writes to the lane back up, one phase for each pair
       of each lane. In 5 phases it enters port 4's output queue beside
       younger hits, in the entries that each compare of that queue's
       first four entries weighs. Two more phases hold the delayed hit one
       entry behind the head of its link buffer, with a hit for the flooded
       port and a younger hit of its own superlayer behind it
   * - ``scan_tables``
     - ``scan_en`` high for 520 cycles across 14 table writes that would
       change 7 words of each lane's tables in every superlayer, and
       across the reads of four-hit tracks, which get the word of each
       SRAM's previous read. Then tracks read every one of those words
       again and find it unchanged. Both revisions expect the same
       transfers, and the generator fails if they differ. The case runs
       as an extra bench on the RTL alone
   * - ``reset_core``
     - ``rst_n`` low for 8 cycles mid-traffic, with ``rst_n`` falling at
       each cycle from *P* - 3 to *P* + 2 of a partition write processed
       at edge *P*; ``WINDOW``, ``MIN_HITS`` and the mask return to
       their reset values and the tables are kept. Eight more resets
       follow queue drops, retired hits and window drops, each with a
       write and read of one counter address issued 4 to 0 cycles before
       ``rst_n`` falls. Five more resets fall at each cycle from *P* - 2
       to *P* + 2 of a ``TABLE_DATA_HI`` write that moves both offsets of
       x-t word ``0x22`` of lane 0 in all superlayers, a word that the
       tracks after the reset read, so a lost write changes their
       segments; the word is put back after each. Last, two resets with a
       complete track offered on all eight links from the cycle in which
       ``rst_n`` falls, and a new event time in every cycle until 12
       cycles after the ingest partition starts to run, six cycles after
       ``rst_n`` rises. The held hits must take the event time of that
       first cycle
   * - ``reset_axi``
     - ``axi_rst_n`` low for 4 ``axi_clk`` cycles with a write held, a
       request raised, a response due, a read held and the slave idle,
       followed by accesses in the first cycle after the reset
   * - ``reset_both``
     - both resets together at their minimum lengths, mid-traffic and
       mid-transaction. Then ``rst_n`` alone falls in each cycle from
       3 cycles before to 8 cycles after the start of a partition write
       (``WINDOW`` and ``TABLE_DATA_HI`` in turn) and from 3 before to 6
       after the start of a ``WINDOW`` read, once early in the cycle and
       once just before its end edge. Last, ``axi_rst_n`` is released in
       cycle *a* and ``rst_n`` in each cycle from *a* to *a* + 10

In every reset case the links offer hits in every cycle of each reset,
and an AXI4-Lite access is waiting, or starts in the cycle that the reset
ends, so that it completes in the first cycle in which its port reopens.
The exception is the sweeps at the end of ``reset_both``, which keep the
links idle, because a reset that falls just before an edge closes
``link_ready`` after the bench has sampled it.

Second stepping
---------------

With ``eco=True`` the fitter ring keeps a hit's previous side when its
residual lies strictly within 16 units of the wire, as *willet-xt
specification* (Second stepping) gives the rule, and a slot enters with
every side 0. The generator plays every stimulus in both revisions and
writes ``expected_eco.hex`` beside ``expected.hex``. The two differ only
in segment words, where a kept side changes the side bits, the converged
bit or the fitted line.

The latency case ends with tracks that test the window's edges. Six
families of wires, around the center cells 4, 6, 8, 10, 17 and 19 (the
next cell for layers 4 to 7), are moved by their survey offsets and carry
no sag, so that the entering line of angle bin 2 passes each layer at
-17, -16, -15, 15, 16 or 17 units, and every layer takes each value in one
family. The scenario then tries lines at offsets of up to 96 units and
slope changes of up to 30 units per layer from each family's entering
line, runs each through the model's builder and ring in both revisions,
and sends the fewest lines that reach every point below. The ring logs
each hit that comes within 17 units of its wire, and the generator and
the check count the points from that log in the replay.

.. list-table::
   :header-rows: 1

   * - Point
     - Definition
     - Required in each revision
   * - window point
     - an iteration, a layer and a residual of 15, 16 or 17 units on
       either side of the wire
     - all but the center's on the first iteration, whose prediction is
       its own wire: 138
   * - turning point
     - a layer and such a residual at which the previous side differs
       from a new choice, so that keeping it and choosing again give
       different sides
     - all but the center's negative residuals: 45

The center's previous side is left on the first two iterations. A right
one left of its wire would need the line to move more than 31 units
between the second and the third iteration, which none of the tried lines
does.

.. list-table::
   :header-rows: 1

   * - Latency case
     - Base revision
     - Second stepping
   * - window points reached
     - 138 of 138
     - 138 of 138
   * - turning points reached
     - 45 of 45
     - 45 of 45
   * - segments
     - 95
     - 95

Of the case's 1,155 expected transfers, 42 differ between the revisions:
39 of the 47 near-wire segments, 36 of them with another fitted line, and
3 of the 48 earlier segments. ``make eco-window-fails`` moves each edge
of the window by one unit in a copy of the patched RTL (16 and -16
inside, 15 and -15 outside). Against the second stepping's records the
case then fails with 35, 7, 37 and 11 mismatches, while the latency case
without the near-wire tracks passed all four.
