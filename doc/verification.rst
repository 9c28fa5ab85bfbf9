willet-xt verification
======================

The reference model in ``model/`` is cycle-exact at the ports of
``willet_xt``. It reads a scenario, plays it against its own copy of the
design, and writes the stimulus and the expected port transfers of each
case into ``tests/cases/NAME/``. The self-checking bench in ``tb/`` replays
the stimulus against the RTL or a netlist and compares every output
transfer, cycle by cycle.

Case files
----------

Each case has ``stimulus.hex`` and ``expected.hex``. Both hold one 128-bit
record per line in hexadecimal, as ``$readmemh`` reads them, sorted by
cycle and then by line order. The files are generated; do not edit them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - cycle
   * - 95:88
     - kind
   * - 87:80
     - index
   * - 79:0
     - data

Stimulus kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
   * - ``0x01``
     - hit for link ``index``, ``data[31:0]`` the link word. The link
       presents its hits in file order, each from ``cycle`` on or from the
       cycle after the previous hit's transfer, whichever is later.
   * - ``0x02``
     - event time ``data[11:0]``; ``evt_valid`` is high in exactly this cycle
   * - ``0x03``
     - ``seg_ready[index]`` takes the level ``data[0]`` from this cycle on
   * - ``0x04``
     - AXI4-Lite write, address ``data[43:32]``, data ``data[31:0]``;
       ``data[51:48]`` marks the byte lanes that the write leaves out, so
       ``s_axi_wstrb`` is its complement and 0 writes all four
   * - ``0x05``
     - AXI4-Lite read, address ``data[43:32]``
   * - ``0x06``
     - end of the run
   * - ``0x07``
     - the bench prints the line ``MARK data[31:0]`` in this cycle, to
       open or close a measurement window
   * - ``0x08``
     - AXI4-Lite write and read of one address issued together, address
       ``data[43:32]``, write data ``data[31:0]``, byte lanes as for
       ``0x04``; ``awvalid``, ``wvalid`` and ``arvalid`` rise at the same
       edge
   * - ``0x09``
     - ``rst_n`` low from this cycle for ``data[15:0]`` cycles; with
       ``data[16]`` set it falls just before the edge that ends the cycle
   * - ``0x0A``
     - ``axi_rst_n`` low from this cycle for ``data[15:0]`` cycles of
       ``clk``
   * - ``0x0B``
     - ``scan_en`` takes the level ``data[0]`` from this cycle on

AXI4-Lite requests are issued one at a time, in file order. A request
starts at the first ``axi_clk`` edge at or after its cycle, once the
previous request's response has been taken. ``awvalid`` and ``wvalid``
rise together. ``bready`` and ``rready`` are always high.

Expected kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
   * - ``0x11``
     - link ``index`` transfers the word ``data[31:0]`` in this cycle
   * - ``0x12``
     - segment output ``index`` transfers ``data[79:0]`` in this cycle
   * - ``0x13``
     - write response ``data[1:0]``; the cycle is the ``clk`` cycle that
       starts at the ``axi_clk`` edge opening the handshake cycle
   * - ``0x14``
     - read response, ``data[33:32]`` the response and ``data[31:0]`` the
       data, counted as for ``0x13``

Cycles
------

Cycle 0 starts at the first rising edge of ``clk``, which is also an edge
of ``axi_clk``. The bench holds ``rst_n`` and ``axi_rst_n`` low from time
0 and drives them high in cycle 16. Every port is open by cycle 40, and no
case offers traffic before cycle 40. How the bench times its inputs and
samples the outputs is given in *willet-xt testbench* (How the ports are
driven).

Coverage
--------

The sign-off's coverage check runs the twelve cases on the RTL of each
level, and ``scan_tables`` at the top, and counts the lines and branches
that the runs reach together. The
bar is 90% of each. The last measurement on the committed cases gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``willet_xt``
     - 99.6% (918 of 922)
     - 99.4% (527 of 530)
   * - ``willet_sl``
     - 99.3% (541 of 545)
     - 99.4% (313 of 315)
   * - ``willet_ingest``
     - 100% (206 of 206)
     - 99.1% (113 of 114)

The sign-off configurations of ``willet_xt`` and ``willet_sl`` leave out
the unused arms of the carry-save tree's sizing function, with the reason
in their ``[[coverage.exclude]]`` entries. Three branches are reachable but
not reached: the stop at 65,535 of the ingest drop counters and of the
superlayer's queue drop and retired hit counters. Each needs 65,536 events
after a reset. In a superlayer that takes at least 32,768 cycles, more than
a case may run. The ingest counters would need a case of about 8,300
cycles in which all eight links drop a hit in every cycle, which would add
a sixth to the bench's cycles, so it is not run.

Second stepping
---------------

The second stepping is verified with the same cases and testbench as the
base revision. Each case holds ``expected_eco.hex`` beside
``expected.hex``, and ``+revision=eco`` makes the testbench compare with
it. The latency case ends with tracks whose predictions reach both sides of
every edge of the window, and the stalls case with takes at the retire
ages (*willet-xt reference model*, Second stepping and
Cases).

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Passes when
   * - ``make bench-eco``
     - the sign-off's lock, design, bench, mutant and coverage checks on
       the eco variants of ``willet_sl`` and ``willet_xt``, on the patched
       RTL in ``build/eco``
     - every run of every case gives ``BENCH PASS`` against the second
       stepping's records, and the bars of both checks hold
   * - ``make eco-cases``
     - every case on the patched RTL in the four-state simulator
     - every case gives ``BENCH PASS``
   * - ``make eco-window-fails``
     - the latency case with each edge of the window moved by one unit,
       16 and -16 inside, 15 and -15 outside
     - every copy fails with mismatches
   * - ``make loop-check-eco``
     - the loop check on the ECO netlist
     - exactly six registers

The second stepping gave these figures on the patched RTL, the same as the
base revision:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second stepping
     - Bound
   * - ``mismatches``
     - 0 in each of the twelve runs
     - 0
   * - ``sl_hits_per_cycle``
     - 2.00
     - at least 2
   * - ``sl_cycles_per_segment``
     - 3.00
     - at most 3
   * - ``max_latency_cycles``
     - 46
     - at most 48
   * - ``uniform_hits_per_cycle``
     - 1.62
     -
   * - registers on the line loop, synthesized netlist
     - 6
     - exactly 6
   * - ``willet_sl`` coverage, lines and branches
     - 99.3% (541 of 545), 99.4% (313 of 315)
     - 90%
   * - ``willet_sl`` mutants, all modules and control logic
     - 30 of 30, 20 of 20
     - 26 of 30, 14 of 20
