willet-xt testbench
===================

The top-level testbench ``willet_xt_tb`` (``tb/willet_xt_tb.sv``) holds one
instance ``dut`` of ``willet_xt`` and replays one case from ``tests/cases/``
against it. It drives the ports from ``stimulus.hex``, compares every output
transfer with the reference model's records in ``expected.hex`` cycle by
cycle, checks the port protocol and the reset rules of the specification, and
measures the throughput and latency figures at the ports. The record format
and the rules for driving the inputs are in *willet-xt verification* (Case
files, Cycles).

The bench is written from *willet-xt specification* and *willet-xt
interface*. It reads files but writes none, uses no DPI, overrides no
parameter and never looks inside ``dut``, so the same source runs on the RTL
and on a netlist.

Running the bench
-----------------

You run the bench from the repository root, because the case folders are
given relative to it. ``make bench`` runs the twelve cases as sign-off does.
To run one case by hand, build the bench with Verilator from the file list
``tb/willet_xt_tb.f`` and pass the case name::

    verilator --binary --timing -Wno-fatal -j 2 --top-module willet_xt_tb \
        -f tb/willet_xt_tb.f -Mdir build/bench/obj -o willet_xt_tb
    build/bench/obj/willet_xt_tb +test=workload

The four-state simulator that ``tools/`` names takes the same file list with
the top ``willet_xt_tb`` and the same plusargs.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - none
     - case to replay; the run fails without it
   * - ``+revision=base`` or ``+revision=eco``
     - ``base``
     - ``eco`` compares with ``expected_eco.hex`` (second stepping)
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder that holds the case folders
   * - ``+period_ns=P``
     - 0.8889
     - period of ``clk`` in ns; ``axi_clk`` runs at twice the period

Sign-off runs the twelve cases below and adds ``+period_ns`` last, from the
design description: 0.8333 at the 1.2 GHz grade (the testbench's own
default stays 0.8889, the 1.125 GHz part's).
Together they take about five seconds on the RTL. For the second stepping,
``make bench-eco`` runs the same cases on the patched RTL with
``+revision=eco`` added to each run, from the design descriptions that
``eco/design.py`` writes into ``build/eco``, and ``make eco-cases`` runs
each case there in the four-state simulator, with ``+period_ns`` taken from
the top's design description as sign-off does.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
     - Figure
   * - ``workload``
     - complete tracks on all eight links every cycle, with the link-to-port
       assignment changing every cycle
     - ``sl_hits_per_cycle``
   * - ``overload``
     - candidates offered faster than one every three cycles: whole
       three-hit candidates every other cycle, then a center in every
       cycle, most of them under ``MIN_HITS``, first alone and then with a
       partner layer; then whole three-hit candidates at random on links
       shared between superlayers, and four-hit ones under ``MIN_HITS`` 4
     - ``sl_cycles_per_segment``
   * - ``latency``
     - isolated tracks of three to eight hits, center hit first and last,
       then tracks whose predictions fall 15 to 17 units either side of
       the wire, where the second stepping's window ends
     - ``max_latency_cycles``
   * - ``uniform``
     - uniform random link-to-port traffic at full load, then track hits
       held back in the other entry of each receive queue pair
     - ``uniform_hits_per_cycle``
   * - ``stalls``
     - long and toggling ``seg_ready`` stalls under full fitter load,
       then stalls that end as the builder takes a center one stamp past
       its retire age and two hits past theirs, and stalls in which a lone
       hit holds the frontier while a center reaches its retire age
     -
   * - ``table_writes``
     - table writes at every cycle offset against full hit traffic, then
       track hits held back among the entries of other ports' output
       queues, then table writes to one lane just before full traffic stops
     -
   * - ``candidates``
     - one-hit and two-hit candidates, noise hits, ``MIN_HITS`` changes,
       every mask of three hits or more, all four angle bins, distances
       clamped at 0 and 4095, then pairs of tracks behind stray hits on a
       busy port
     -
   * - ``config``
     - every register, writes and reads of one address together, errors,
       writes with partial byte strobes, then hits on both bounds of a
       narrow window and mask writes that land as every link captures a
       hit on the written word
     -
   * - ``contention``
     - three to eight links on one port, held hits and event times, a lane
       backlog from table writes, one superlayer's port flooded beside
       complete tracks in another, then track hits held back until they
       are their superlayer's oldest stamp in each receive queue pair of
       each lane and among port 4's first four queue entries, then in a
       link buffer two entries ahead of a younger hit of their superlayer
     -
   * - ``reset_core``
     - core resets in mid-traffic, then tracks held on all eight links
       through a reset while the event time changes in every cycle
     -
   * - ``reset_axi``
     - AXI4-Lite resets in mid-traffic
     -
   * - ``reset_both``
     - both resets, alone and together; ``rst_n`` in every cycle and both
       halves of a cycle around an AXI4-Lite write and read
     -

The coverage and mutant checks also run a thirteenth case, as an extra
bench of the top's sign-off configuration on the RTL alone, because on a
netlist with scan flops a high ``scan_en`` shifts the chains. Both
revisions expect the same transfers in it, and the case generator fails
if they differ.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``scan_tables``
     - ``scan_en`` held high for 520 cycles across 12 changed table words
       in each lane and the reads of four-hit tracks, then tracks that
       read every one of those words again

How the ports are driven
------------------------

``clk`` rises for cycle 0 one period after time 0, and ``axi_clk`` rises
with every even edge of ``clk``. Inputs for cycle *n* change one tenth of a
period after edge *n*. Outputs are sampled at the falling edge of ``clk`` in
the middle of the cycle, after every input and every reset of the cycle has
been applied. AXI4-Lite handshakes are sampled in the second ``clk`` cycle of
each ``axi_clk`` cycle, the last sample before the edge that takes them. A
core reset record can instead let ``rst_n`` fall just before the edge that
ends its cycle, after the outputs have been sampled. ``s_axi_wstrb`` comes
from the write's record, and ``s_axi_awprot``, ``s_axi_arprot`` and
``scan_in`` are held at 0. ``scan_en`` is 0 unless a record of the case
sets it.

A few choices are the bench's own and match the reference model:

* ``seg_ready`` is low until the first record that sets it.
* The run covers cycles 0 up to the cycle before the end record, and an
  expected record that falls later counts as a mismatch.
* While ``axi_rst_n`` is low, the bench issues no AXI4-Lite request. A request
  in flight when the AXI reset is asserted is dropped, because the slave
  forgets it, and the next request in the file follows after the reset.
* An AXI reset record moves both of its edges to the next even cycle, at or
  after the given one.

What is checked
---------------

Every output transfer is compared with the expected records: link transfers,
segment transfers, and write and read responses. An expected transfer that
does not happen in its cycle, a transfer with other data, and a transfer
that is not expected each count as one mismatch. The first ten are printed in
full, for example::

    MISMATCH cycle 1392 write response: unexpected transfer 0x0
    MISMATCH cycle 1396 write response: expected 0x0, no transfer

The bench also checks these rules in every cycle from cycle 0, where *e* is
the cycle in which ``rst_n`` falls and *r* the cycle in which it rises again,
and *a* the cycle in which ``axi_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles
   * - ``link_ready`` and ``seg_valid`` are low
     - *e* to *r* + 6
   * - ``awready``, ``wready`` and ``arready`` are low
     - from the first even cycle at or after *e* + 2 to the cycle before
       the first even cycle at or after *r* + 6, and while the AXI domain
       is closed
   * - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low
     - from the cycle ``axi_rst_n`` falls to *a* + 9
   * - every link that offers a hit transfers it
     - *r* + 7, the first cycle with open ports
   * - ``awready``, ``wready`` and ``arready`` are high
     - the later of *a* + 10 and the first even cycle at or after *r* + 6,
       while both resets are high
   * - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` keep
       their level from the first ``clk`` cycle of an ``axi_clk`` cycle to
       the second
     - every ``axi_clk`` cycle
   * - a segment output, B or R response that is not taken stays valid with the
       same data
     - every cycle without a reset of its domain
   * - a write response follows an accepted write, a read response an
       accepted read
     - every ``axi_clk`` cycle
   * - no ready or valid output is unknown
     - every cycle

Because ``rst_n`` and ``axi_rst_n`` are low from time 0 and the first clock
edge comes only at cycle 0, every output is judged after reset has acted,
also on a netlist that starts from a random state. Each broken rule prints an
``ASSERTION`` line, the first ten in full.

Figures
-------

The bench prints ``MARK n`` in the cycle of each MARK record. MARK 1 opens
the measurement window and MARK 2 closes it, so the window holds the cycles
from MARK 1 up to the cycle before MARK 2. Each figure is printed once, as
``FIGURE name value``, in the run named below.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Run
     - Measurement
   * - ``sl_hits_per_cycle``
     - ``workload``
     - lowest, over the four superlayers, of link transfers whose word
       carries that superlayer (bits 31:30), divided by the window length
   * - ``uniform_hits_per_cycle``
     - ``uniform``
     - the same measurement under uniform random traffic
   * - ``sl_cycles_per_segment``
     - ``overload``
     - highest, over the superlayers, of the mean spacing of that
       superlayer's segment transfers (bits 79:78) in the window, (last
       cycle - first cycle) / (transfers - 1)
   * - ``max_latency_cycles``
     - ``latency``
     - longest span from the earliest link transfer of a superlayer in the
       60 cycles before one of its segment transfers to that transfer
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``
     - simulation time of MARK 1 and MARK 2, for the power window
   * - ``mismatches``
     - every run
     - mismatches counted above

In ``workload`` the run also fails unless each of ``SL_DROPS0`` to
``SL_DROPS3`` and ``INGEST_DROPS`` reads the same in its last read at or
before MARK 1 and its first read at or after MARK 2. A read of these
addresses that does not return ``OKAY`` is an error. In ``latency`` a
segment with no link transfer of its superlayer in the 60 cycles before it
fails the run.

Verdict
-------

The last line of a run is ``BENCH PASS`` when the run has no mismatch, no
broken rule and no error. Otherwise the bench prints ``BENCH FAIL`` with the
three counts and stops with ``$fatal``, so the simulator exits with an
error. An unreadable or missing case file, a record of unknown kind, a
stimulus without an end record or out of cycle order, and a figure that
cannot be measured are errors (``ERROR`` lines), so such a run fails and is
never skipped. A watchdog ends the run with ``BENCH FAIL`` if it has not
finished 200 cycles after the end record.

Mutant check
------------

The sign-off's mutant check runs in CI on every landing (``make bench``).
Its last run on the committed cases caught all 30 mutants drawn over all
modules and all 20 drawn in control logic, 29 and 20 of them with the
twelve runs alone, which is what counts at a release. The mutants that
survived earlier cases are caught by these:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``rtl/ingest/ingest_frontier.v``, bit 7 of the difference of
       entries 2 and 3 in the minimum over port 4's first four queue
       entries stuck at 1
     - ``test=contention``, the phase in which a delayed hit of
       superlayer 2 sits in entry 3 beside a younger hit in entry 2, so
       that the wrong minimum lets the builder take the track's center
       before that hit arrives
   * - ``rtl/ingest/ingest_link.v``, the last ``||`` of a link's
       ``blocked`` term turned into ``&&``, so that two hits of one
       superlayer two or three entries apart in the link buffer both
       count as its oldest and their stamps are ORed
     - ``test=contention``, the link phases, in which the delayed hit
       waits in the link buffer with a hit for the flooded port and a
       younger hit of its own superlayer behind it, so that the newer
       stamp lets the track's center fall due before that hit arrives
       and leave under ``MIN_HITS`` (4 mismatches)
   * - ``rtl/ingest/ingest_link.v``, ``subtract_port[2:0]`` for
       ``subtract_port[2:1]`` in ``in_subtract``, so that a superlayer
       misses its own hit in a link's subtract register and counts
       another superlayer's
     - ``test=stalls``, the pinned takes, in which a lone hit of the
       superlayer holds the frontier while a stalled center reaches its
       retire age, so that the frontier's one-cycle error retires the
       center before the builder takes it (8 mismatches)
   * - ``rtl/sl/sl_frontier.v``, bit 4 of the partial minimum over
       entries 6 and 7 of lane 0's receive queue in superlayer 0 stuck at
       1
     - ``test=contention``, the phase in which a delayed hit waits in
       entry 7, 19 stamps older than the ingest frontier
   * - ``rtl/sl/sl_xt_table.v``, the ``scan_en`` gating of the chip enable
     - ``test=scan_tables``, in which the hits read while ``scan_en`` is
       high get the SRAM's previous word

Without its chip enable gating a table still ignores writes while
``scan_en`` is high, because the write enable is gated too, so the reads
after the scan window catch only a table with both enables ungated. A copy
of the RTL with both ungated in one table fails the case with 251 to 261
mismatches. In copies with one bit forced at a time, the frontier phases
also catch bit 4 stuck at 1 in each of the 64 first-level minima of the
four superlayer trees, of which the earlier cases caught 7, and bit 7 of
the difference stuck at 1 in 95 of the 96 pair compares of the output
queue halves, of which they caught 48. The compare of entries 6 and 7 of
port 1 is left.

A wrong stamp from a link's subtract register reaches the superlayer's
frontier for one cycle, when every hit in its layer queues is at least 8
stamps older than that frontier. Of the queue rules only the center retire
age of 64 can then act on it, which is why the pinned takes of ``stalls``
are needed to show such a fault.

The superlayer's own configuration draws its mutants from the superlayer
partition alone, both on the base RTL and on the patched RTL of the second
stepping (``make bench-eco``). Both draws once left one survivor in
``rtl/sl/sl_layer_queue.v``: the ``~take[slot]`` term of a non-center
queue's retire stuck at 1, which counts a hit as retired when the builder
takes it in the cycle in which it would retire. The stalls case has such
takes in every slot of every layer and reads ``SL_RETIRED`` after each.

On the RTL with the center queue of five, both draws of sign-off run
``repair-4`` catch 30 of 30 over all modules and 18 of 20 in control
logic, with the same two survivors. On the RTL with every layer queue of
five, the base and second stepping draws of sign-off run ``repair-6``
give the same figures and the same two survivors. Both survivors are in ``rtl/sl/sl_builder.v``: ``b2_count <
min_hits`` stuck at 0 in ``b2_short``, and ``b2_free & b1_valid`` stuck at
0 as the load condition of ``b2_count``. ``B1`` now selects only centers
with enough partners, so a candidate falls short in ``B2`` only when a
``MIN_HITS`` write raises the threshold while it sits there, and no case
times such a write. They remain open as misses of the bench.

The ingest partition's own configuration draws its mutants from the ingest
partition alone and runs the twelve cases through this testbench. Its draw
over all modules once left four survivors, and caught 26 of 30. The last
phases of ``config`` and ``reset_core`` now catch three of them, so the draw
catches 29 of 30 and the control draw 20 of 20:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``rtl/ingest/ingest_mask.v``, bit 2 of the mask bits that a write
       forwards to link 5 stuck at 0
     - ``test=config``, the phase in which 16 mask writes land as every
       link captures a hit on the written word, so that each link reads
       every wire group and every bit of a group, masked and unmasked,
       through the forward path
   * - ``rtl/ingest/ingest_link.v``, bit 7 of the upper window bound
       stuck at 0 in the window compare of link 3
     - ``test=config``, the phase with hits on, just inside and just past
       both bounds of the window ``0x1B5`` to ``0x5A6`` on every link
   * - ``rtl/ingest/ingest_link.v``, the reset value of ``held`` inverted
       in link 3
     - ``test=reset_core``, the phase in which tracks are held on all eight
       links through a reset while the event time changes in every cycle,
       so that link 3's hit takes the cleared event time

The fourth survivor inverts bit 5 of the bit offset (``4*index[2:0]``) at
which link 2 selects its four forwarded mask bits, which puts the offset
out of range. The simulator of the mutant check reads that offset with its
five low bits only, so the copy behaves exactly as the RTL in every cycle,
and no case can catch it. The forward phase of ``config`` reads every group
and bit of link 2 in both values and passes on that copy.
