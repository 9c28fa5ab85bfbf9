willet-xt interface
===================

This document gives what is seen at the ports and registers of
``willet_xt``. It is written so that you can verify the block from it.
Word formats and the internal pipeline are in *willet-xt specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - core clock, 888.9 ps
   * - ``axi_clk``
     - in
     - 
     - AXI4-Lite clock, 1777.8 ps, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``link_valid[7:0]``, ``link_data[255:0]``, ``link_ready[7:0]``
     - in, in, out
     - ``clk``
     - eight hit links; link *i* uses ``link_data[32i+31:32i]``
   * - ``evt_valid``, ``evt_time[11:0]``
     - in
     - ``clk``
     - event time, no ready
   * - ``seg_valid[1:0]``, ``seg_data[159:0]``, ``seg_ready[1:0]``
     - out, out, in
     - ``clk``
     - two segment outputs; output *o* uses ``seg_data[80o+79:80o]``
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - slave
     - ``axi_clk``
     - AXI4-Lite, 12-bit address, 32-bit data
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - ``clk``
     - scan; shift mode only

Register map
------------

Byte addresses, 32-bit registers. ``wstrb`` is ignored: every write writes
the whole register. A read of an address not listed, or a write to a
read-only register, returns ``SLVERR`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x574C5854``
     - 
   * - ``0x004``
     - ``WINDOW``
     - RW
     - ``0x0FFF0000``
     - ``[11:0]`` ``WIN_LO``, ``[27:16]`` ``WIN_HI``; a hit is kept when
       ``WIN_LO <= drift - event time <= WIN_HI``
   * - ``0x008``
     - ``MIN_HITS``
     - RW
     - 3
     - ``[3:0]``, least hits in a candidate; writes below 3 store 3; goes
       to all four superlayers
   * - ``0x00C``
     - ``TABLE_ADDR``
     - RW
     - 0
     - ``[16]`` all four superlayers, ``[15:14]`` superlayer, ``[13]``
       table (0 wire, 1 x-t), ``[12]`` lane, ``[7:0]`` word (the wire
       table uses ``[6:0]``)
   * - ``0x010``
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - low half of the next table word
   * - ``0x014``
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - a write stores the high half and writes ``{TABLE_DATA_HI,
       TABLE_DATA_LO}`` to the word that ``TABLE_ADDR`` names, then adds
       one to ``TABLE_ADDR[7:0]``
   * - ``0x018``
     - ``WRITE_COUNT``
     - RO
     - 0
     - ``[15:0]`` configuration writes issued to the partitions since the
       core reset
   * - ``0x020`` + 4s
     - ``SL_DROPS``\ s
     - RO
     - 0
     - superlayer s: ``[15:0]`` queue drops, ``[31:16]`` candidate drops
   * - ``0x030`` + 4s
     - ``SL_RETIRED``\ s
     - RO
     - 0
     - superlayer s: ``[15:0]`` retired hits
   * - ``0x040``
     - ``INGEST_DROPS``
     - RO
     - 0
     - ``[15:0]`` window drops, ``[31:16]`` mask drops
   * - ``0x100`` + 4i
     - ``MASK``\ i
     - WO, reads 0
     - 0
     - wires ``32i`` to ``32i+31`` of the wire index ``{sl, layer, cell}``;
       1 masks the wire

``WINDOW``, ``MIN_HITS``, ``WRITE_COUNT``, the counters and the mask are
in the core domain and return to their reset values on a core reset.
``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` are in the AXI
domain.
