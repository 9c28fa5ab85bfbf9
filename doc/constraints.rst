willet-xt constraints
=====================

willet-xt is timed at each of its three levels in two modes. The top
(``willet_xt``) holds the chip-facing ports, and the two partitions
(``willet_ingest`` and ``willet_sl``) see only the top's wires. In the
functional mode every flop runs on the core clock or on the AXI4-Lite clock,
and in the shift mode the tester drives one slow shift clock into both clock
ports. Times are in ps and capacitances in fF, the units of the ASAP7
Liberty files.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional mode
     - Shift mode
   * - ``willet_xt``
     - ``constraints/willet_xt.func.sdc``
     - ``constraints/willet_xt.shift.sdc``
   * - ``willet_ingest``
     - ``constraints/willet_ingest.func.sdc``
     - ``constraints/willet_ingest.shift.sdc``
   * - ``willet_sl``
     - ``constraints/willet_sl.func.sdc``
     - ``constraints/willet_sl.shift.sdc``

The files use OpenSTA commands only, so synthesis, the router and sign-off
read the same text. Synthesis reads the functional file of its level. The
sign-off configuration of each level names both files as its modes ``func``
and ``shift``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Mode
     - Levels
   * - ``clk``
     - ``clk``
     - 833.3
     - func
     - all
   * - ``axi_clk``
     - ``axi_clk``
     - 1666.7
     - func
     - top
   * - ``scan_clk``
     - ``clk`` and ``axi_clk``
     - 5000
     - shift
     - all

The core period is one variable of every functional file, ``clk_period``,
833.3 ps for the 1.2 GHz grade unless it is set before the file is read.
``axi_clk``'s period, the stage 2 limit and the resets' bound follow from
it. The 1.125 GHz part is served by the same layouts, and flat timing reads
the same files with ``clk_period`` at 888.9 ps for it (Flat timing below);
every port delay is in ps and stays as the requirements give it, so the
grade is at least as tight as the slower part at every port and register.
The locked limits keep 888.9 ps as the longest period, which 833.3 ps
meets. ``designs/*.json`` give the same periods (0.8333 and 1.6667 ns).

``axi_clk`` rises with every second edge of ``clk`` from the same origin, so
the two clocks are timed together and are not cut apart. A path from a
``clk`` register into the AXI4-Lite domain therefore gets one core period,
the closest pair of edges.

Every clock carries 27 ps of setup and 8 ps of hold uncertainty. On-chip
variation is a derate of 5% early and late on all cells and nets. The SRAMs
(``fakeram7_128x64`` and ``fakeram_256x64``) have a typical view only, so
inside ``willet_sl`` they take 10% on their cell delays. Timing figures that
rest on them are estimates.

Ports and drive
---------------

Every port, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 5 fF. Port budgets count from the mean clock arrival at the
registers: each file sources the sign-off procedures and takes its clock words
from ``at_mean_arrival``, which gives the bare clock before the tree is built
and adds a reference pin after it. The flow must read the file again once the
clock tree is built, with ``clock_tree_built`` set. Every minimum delay is 0.

Top budgets
-----------

The top's budgets are the specification's targets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``link_valid``, ``link_data``, ``link_ready``
     - ``clk``
     - 360
     - 360
   * - ``evt_valid``, ``evt_time``
     - ``clk``
     - 400
     -
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - ``clk``
     - 445
     - 445
   * - ``s_axi_*``
     - ``axi_clk``
     - 710
     - 710
   * - ``scan_in``, ``scan_out`` (func)
     - ``clk``
     - 100
     - 100
   * - every data port (shift)
     - ``scan_clk``
     - 1000
     - 1000

The scan chains do not move in the functional mode, but their ports keep
100 ps there, so that no endpoint is left unconstrained. A chain can end in
a superlayer copy 430 um from the scan pins, and that wire is all a larger
share would measure (run ``place-3``).
In the shift mode every data port gets a fifth of the shift period. The
functional ports only hold their levels during shift.

Partition budgets
-----------------

Every partition port is registered on both sides, so a path across a
partition edge runs from a flop in one level, through the top's wire, to a
flop in the other. The top adds only repeaters. Such a path has the core
period less the setup uncertainty, 833.3 - 27 = 806.3 ps at the grade,
which is split three ways. Release 1.1 split 861.9 ps (at 888.9 ps) into
261.9, 338.1 and 261.9 ps. The floorplan and so the top's wires are
unchanged, so the top keeps its 338.1 ps, and the 55.6 ps that the grade
takes come out of the partitions' shares, 27.8 ps each:

.. list-table::
   :header-rows: 1

   * - Share
     - Time (ps)
     - Covers
   * - sending partition
     - 234.1
     - clock to output of the port flop (about 100 ps for ``DFFHQNx1`` at
       SS), its inverter and the partition's buffers to the pin
   * - top wire
     - 338.1
     - repeated wire between the partitions, fan-out included
   * - receiving partition
     - 234.1
     - buffers from the pin to the port flop, and its setup time

A partition port's external delay is what the other two shares leave,
338.1 + 234.1 = 572 ps (rounded), in and out alike.

The routed release 1.1 layouts, timed flat at 833.3 ps (run ``trial-1``),
give the shares that the paths used. The worst crossing, ``hit_data``
from the ingest to ``u_sl1``, took 104.5 ps in the ingest, 345.6 ps on the
top and 196.0 ps in the superlayer (with the wire into it), and missed by
7.6 ps; the segment and configuration paths took 572.2 and 412.9 ps on the
top, which includes the merger's and the loader's own logic. The partitions
used far less than 234.1 ps at their senders and about 196 to 212 ps at
their receivers, so the cut of 27.8 ps each leaves them room, while the top
has to win back the 7.6 ps on the far copies' hit wire (run ``grade-1``).

The longest top wire runs from the east edge of the ingest partition to the
hit pins of a far superlayer copy. On the die plan of *willet-xt floorplan
and power grid* (Die plan) it is about 290 um, Manhattan, from the ingest's
hit pins near (56, 105) to the hit pins of ``u_sl3`` near (266, 183). On M5
(0.0193 kohm and 0.172 fF per um in the platform's extraction settings) that
is 5.6 kohm and 50 fF. With two repeaters, each third of about 97 um carries
17 fF. An LVT ``BUFx4`` at SS drives 18 fF in about 52 ps, and the wire adds
0.38 RC, about 12 ps, so the whole wire takes about 190 ps, or 200 ps with
the 5% derate. Each copy gets its own byte of ``hit_frontier`` from the
ingest, and only ``cfg_*`` fans out to all copies, which costs one more
buffer level, about 60 ps. The estimate of about 260 ps leaves some 80 ps
of the top's 338.1 ps for detours and slow edges.

The link and event-time ports of ``willet_ingest`` are the top's own ports,
passed straight through. The event time takes the top's budget and 50 ps
for the top's port buffer and its wire to the ingest's west edge. The links
also pass the top's reset gate, which hides offers while the ports are
closed and closes ``link_ready`` at once in reset. Run ``place-3`` measured
about 310 ps from the ingest's ``link_ready`` pin to the port through that
gate and two buffers, so ``link_ready`` took 200 ps of the top's share
(560 ps) and the link inputs 150 ps (510 ps) in release 1.1. Timed flat at
833.3 ps, the routed 1.1 layouts used 250.6 ps of the top for
``link_ready`` and 90.8 ps for ``link_valid`` (run ``trial-1``). At the
grade ``link_ready`` therefore takes 260 ps (620 ps outside, which leaves
the ingest 186.3 ps against the 66.5 ps it used), the link inputs 110 ps
(470 ps, leaving the ingest 336.3 ps against 254.8), and the event time
keeps 50 ps (450 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay (func)
     - Output delay (func)
     - Shift
   * - ``willet_ingest``
     - ``link_valid``, ``link_data``, ``link_ready``
     - 470
     - 620
     - 2000
   * - ``willet_ingest``
     - ``evt_valid``, ``evt_time``
     - 450
     -
     - 2000
   * - ``willet_ingest``
     - ``rst_n``, ``hit_*``, ``cfg_*``, ``stat_data``, ``scan_*``
     - 572
     - 572
     - 2000
   * - ``willet_sl``
     - ``rst_n``, ``hit_*``, ``seg_*``, ``cfg_*``, ``stat_data``,
       ``scan_*``
     - 572
     - 572
     - 2000

A partition's ``rst_n`` is the top's registered copy of the core reset, so
it is an ordinary synchronous input with the partition budget. In the shift
mode a partition port gets 2000 ps outside, which leaves ample room for the
top's wire between the chains of two partitions.

The split assumes that the registers of all three levels are clocked at one
time. The routed layout check of the top therefore holds the levels' clock
references within 30 ps of each other at the slow and the fast corner. The
top's reference is its own mean register arrival, and a partition copy's
reference is the arrival at its ``clk`` pin plus the partition's own mean
(*willet-xt sign-off*, Own checks).

The partitions' limits hold only their clocks, so their sign-off
configurations add these budgets, drivers and loads as port entries. Where
the floorplan changes the longest top wire, redo the split above and change
the SDC files and the configurations together.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - all levels, func
     - the tester holds ``scan_en`` low outside shift, so the functional
       data inputs of the scan flops are timed
   * - ``set_case_analysis 1`` on ``scan_en``
     - all levels, shift
     - ``scan_en`` stays high for the whole shift, which selects the scan
       input of every flop
   * - ``set_max_delay $::clk_period -ignore_clock_latency`` from ``rst_n``
       and ``axi_rst_n``
     - top, both modes
     - the resets are asynchronous inputs that reach only the clear pins of
       their synchronizers; the bound of one core period replaces a
       clocked budget
   * - ``set_false_path -hold`` from ``rst_n`` and ``axi_rst_n``
     - top, both modes
     - reset assertion is asynchronous by design, so no removal check
       applies; release is synchronized on the clock of each domain

There are no multicycle paths and no clock groups. The fitter's loop in
particular is timed as a single-cycle path in every stage.

Flat timing
-----------

``make flat-timing`` times the whole chip flat, ``func`` and ``shift`` at SS
and at FF, one OpenSTA session each. It reads the files that each level's
whole sign-off run wrote under ``build/signoff/LEVEL``: the final netlist
``layout/final.v`` and the extracted parasitics ``parasitics/SS.spef`` or
``FF.spef``. The partitions' netlists are linked as modules of the top, and a
partition's parasitics are read once for each copy. A session fails when a
file is missing, empty or of another level, when a loaded driver has no
parasitics, or when any setup or hold slack is negative. To time other
runs, set ``FLAT_TOP_RUN``, ``FLAT_INGEST_RUN`` or ``FLAT_SL_RUN``.

The four sessions run side by side at three threads each (``FLAT_THREADS``),
about 5 GB and six minutes apiece on the grade's layouts; a session's log
goes to ``build/flattiming/MODE_CORNER.log`` and is printed once all four
have ended. Each session writes ``build/flattiming/MODE_CORNER.rpt`` and a
one-line summary beside it, and the summaries alone decide the verdict. The report lists the worst paths, the worst register
paths across a partition edge and the worst hold paths into each partition
copy, which you can set against the partition's own sign-off.

Flat timing reads the top's functional or shift file with
``constraints/willet_xt.flat.sdc`` added. That file repeats for the SRAMs of
the superlayer copies the 10% derate that only the partition files carry.
The partitions' port budgets are not repeated, because the flat read times
the paths that they split.

The top's port budgets count from the mean clock arrival of the top's own
registers, because the top's sign-off sees the partitions as timing views.
Flat, the partitions' registers would join that mean and move it (686.1 ps
for all 53,135 registers against 691.2 ps for the top's own 1,798, at SS in
``func``). Flat timing therefore disables each partition copy's clock entry
buffer while the mode's file is read, so that ``at_mean_arrival`` picks its
reference register among the top's own registers, exactly as at the top's
sign-off, and enables it again before timing. The report gives each clock's
reference pin with both means, and the run fails if a reference pin lies
inside a partition.

The timer matters as much as the reference. OpenSTA, the sign-off's timer,
counts an output's setup budget from the late clock arrival at the reference
pin and its hold budget from the early arrival, with no pessimism removal on
the shared clock path. The router's own timer counts the setup budget from
the early arrival less that pessimism, which reads the segment outputs about
59 ps worse at SS. Flat timing runs in OpenSTA, so that a path of the top
alone gets the same slack as at the top's sign-off.

Note that OpenSTA passes no rising edge through an ``ICG`` cell whose test
enable is held at 1, so in ``shift`` it would leave every register behind a
clock gate unclocked. Flat timing sets the test enables of all clock gates
to an unknown value, which leaves the gates passing both edges in both
modes and changes no ``func`` result.

Checking the constraints
------------------------

``make early-LEVEL`` runs the sign-off early check on the level's placed
design, or on its synthesized netlist before there is one. It reads both
modes at every corner and judges the budgets, drivers, loads, derates and
exceptions above. Its best verdict is ``SIGNOFF PARTIAL``. Slack, clock
latencies and reference pins are judged only by a whole sign-off run.
