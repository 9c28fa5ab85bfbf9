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
     - AXI4-Lite write, address ``data[43:32]``, data ``data[31:0]``
   * - ``0x05``
     - AXI4-Lite read, address ``data[43:32]``
   * - ``0x06``
     - end of the run
   * - ``0x07``
     - the bench prints the line ``MARK data[31:0]`` in this cycle, to
       open or close a measurement window
   * - ``0x08``
     - AXI4-Lite write and read of one address issued together, address
       ``data[43:32]``, write data ``data[31:0]``; ``awvalid``, ``wvalid``
       and ``arvalid`` rise at the same edge
   * - ``0x09``
     - ``rst_n`` low from this cycle for ``data[15:0]`` cycles
   * - ``0x0A``
     - ``axi_rst_n`` low from this cycle for ``data[15:0]`` cycles of
       ``clk``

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
