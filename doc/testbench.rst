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

Sign-off runs the twelve cases below, with ``+revision=eco`` added for the
second stepping, and adds ``+period_ns=0.8889`` last. Together they take
about five seconds on the RTL.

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
     - candidates offered faster than one every three cycles
     - ``sl_cycles_per_segment``
   * - ``latency``
     - isolated tracks of three to eight hits, center hit first and last
     - ``max_latency_cycles``
   * - ``uniform``
     - uniform random link-to-port traffic at full load
     - ``uniform_hits_per_cycle``
   * - ``stalls``
     - long and toggling ``seg_ready`` stalls under full fitter load
     -
   * - ``table_writes``
     - table writes at every cycle offset against full hit traffic
     -
   * - ``candidates``
     - one-hit and two-hit candidates, noise hits, ``MIN_HITS`` changes,
       every mask of three hits or more, all four angle bins, and distances
       clamped at 0 and 4095
     -
   * - ``config``
     - every register, writes and reads of one address together, errors
     -
   * - ``contention``
     - three to eight links on one port, held hits and event times, a lane
       backlog from table writes, one superlayer's port flooded beside
       complete tracks in another
     -
   * - ``reset_core``
     - core resets in mid-traffic
     -
   * - ``reset_axi``
     - AXI4-Lite resets in mid-traffic
     -
   * - ``reset_both``
     - both resets, alone and together
     -

How the ports are driven
------------------------

``clk`` rises for cycle 0 one period after time 0, and ``axi_clk`` rises
with every even edge of ``clk``. Inputs for cycle *n* change one tenth of a
period after edge *n*. Outputs are sampled at the falling edge of ``clk`` in
the middle of the cycle, after every input and every reset of the cycle has
been applied. AXI4-Lite handshakes are sampled in the second ``clk`` cycle of
each ``axi_clk`` cycle, because a core reset can pull the readies low in the
middle of an ``axi_clk`` cycle. ``s_axi_wstrb`` is held at ``0xF``, and
``s_axi_awprot``, ``s_axi_arprot``, ``scan_en`` and ``scan_in`` at 0.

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
     - *e* to *r* + 1, and while the AXI domain is closed
   * - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low
     - from the cycle ``axi_rst_n`` falls to *a* + 9
   * - every link that offers a hit transfers it
     - *r* + 7, the first cycle with open ports
   * - ``awready``, ``wready`` and ``arready`` are high
     - *a* + 10, unless ``rst_n`` is low or rose after cycle *a* + 8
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
Its last run on the committed cases caught 27 of the 30 mutants drawn over
all modules and all 20 drawn in control logic. Three survive, and no case
answers them yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``rtl/ingest/ingest_frontier.v``, a sign bit of the minimum over one
       port's output queue stuck at 1
     - the wrong minimum only matters when that queue has wrapped and its
       oldest entry also sets its superlayer's frontier, and then it is off
       by about one stamp, which no case has made move a center's
       eligibility
   * - ``rtl/sl/sl_frontier.v``, one bit of a partial minimum stuck at 1
     - the stamp would have to sit in slot 6 or 7 of lane 0's receive
       queue and be the oldest in the superlayer, which the credit flow
       and the one-cycle table-write holds have not allowed in any case
   * - ``rtl/sl/sl_xt_table.v``, the ``scan_en`` gating of the chip enable
     - a functional run cannot raise ``scan_en``, because on the netlists
       that shifts the scan chains
