route-3: outlines at the targets, first sign-off pass of the superlayer partition
================================================================================

This run took both partitions and the top to GDS with the outlines set from
the routed utilization of run ``route-2``, with the clock trees reworked at
every level, and ran the whole sign-off once at every level. The superlayer
partition gives SIGNOFF PASS, the ingest partition passes every check but
one, which was a missing entry in its configuration, and the top reaches
GDS with the misses listed below and in ``signoff/pending``.

Every stage ran at four threads. The RTL is that of the RTL freeze
(*willet-xt* README, Status). Setup is at the slow corner and hold at the
fast corner, both with on-chip variation. Flow figures are on the flow's
own extraction; sign-off figures are the sign-off command's, each corner
read in a session of its own. Figures on SRAM paths rest on the
typical-only SRAM views and are estimates.

.. list-table:: Partitions
   :header-rows: 1

   * - Figure
     - ``willet_sl``
     - ``willet_ingest``
   * - outline (um)
     - 133.056 x 170.640
     - 53.568 x 205.200
   * - routed utilization (target)
     - 51.8% (52%)
     - 53.7% (54%)
   * - setup WNS, flow / sign-off (ps)
     - 9.2 / 15.8
     - 9.5 / see below
   * - hold WNS, flow / sign-off (ps)
     - 5.0 / 5.0
     - 3.4 / see below
   * - SLVT share
     - 21.6%
     - 7.6%
   * - worst clock pin slew at slow, typical (ps)
     - 58.5, 42.4
     - 59.1, 41.3
   * - stage 2 endpoints, worst slack against 758.9 ps
     - 12.9 ps
     -
   * - power on the workload, typical corner
     - 38.6 mW
     - see below
   * - IR drop, VDD and VSS (limit 1%)
     - 0.48%, 0.51%
     - see below
   * - sign-off verdict
     - SIGNOFF PASS, 27 checks
     - see below

Outlines
--------

The superlayer width went from 135.648 to 133.056 um and the ingest width
from 51.840 to 53.568 um, with the heights kept. The die becomes 360.720 x
364.176 um and the keep-out moves with it to (144.288, 127.462) um, which
puts the hole in the superlayer master at (78.192, 125.302) um.

Clock leaves over the slew aim
------------------------------

In ``route-2`` the routed superlayer reached 69.7 ps at the slow corner on
the clock pins of the fitter's clock gates, over the 60 ps limit::

    69.7 u_fit_path.u_fitter.clockgate$_638/CLK  net clknet_leaf_25_clk driver BUFx8 fanout 17

The tree builder aims its slew at register pins alone, and grouped 15 to
17 clock gates under one ``BUFx8``. Behind some gates, the repair after the
tree had sized registers up to ``SDFHx4``, so an ``ICGx1`` drove 4.5 fF at
57.7 ps. After the tree, and again after the repair, every tree buffer
whose pins are over the 45 ps aim now takes ``BUFx12`` or is split in two,
and a clock gate takes the next drive strength. The superlayer sized up 26
buffers and split 66 in its first pass. The routed worst at the slow corner
fell to 58.5 ps in the superlayer and 59.1 ps in the ingest partition, and
sign-off's clock check reads 33.0 ps at the typical corner in the
superlayer.

Placed views over routed ones
-----------------------------

The first top run of this series stopped after its tree with 2 ns of
negative setup and hold. The partitions' ``clk`` pins read 2.5 to 4.2 pF::

    clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L) 4063.6 fF 4765.2 ps -> u_sl2/clk

A rebuilt placement had written the placed views, made before the tree
with an ideal clock, over the routed ones under the same names. The placed
views are dropped, and the top depends on the routed views alone.

Clocks at the top
-----------------

At the top the core clock's tree waits for the partitions' insertion delay,
while ``axi_clk``'s tree was built alone. At the fast corner after the tree
the AXI4-Lite registers were clocked at 176 ps and the core registers at
406 ps, and hold repair put 1,643 to 1,922 buffers on the paths between the
two clocks, up to 24 in a row on the scan tail into ``scan_out[4]``, which
then missed setup by 224 ps. A chain of tree buffers at the ``axi_clk``
port now meets the core clock's register mean (7 buffers, 10 ps apart).

The tree builder also waits at each partition pin for the latest register
behind it, which put the top's registers 64 ps after the partitions' mean at
the slow corner::

    check: FAIL level_skew_slow  levels' clock references 64.1 ps apart against 30 ps
        (top 668.9, u_ingest 604.8, u_sl0 609.9, u_sl1 611.3, u_sl2 609.9, u_sl3 611.4)

The routed views now carry each partition's mean register latency, and the
top's clock stage delays each partition pin by one or two tree buffers until
the two meet.

Scan enable at the top
----------------------

Sign-off found 159 scan enable pins over the 320 ps slew limit at the top,
the worst at 720 ps on ``u_axi_slave.write_data[5]$_DFFE_PP_/SE``. One
``BUFx4`` of the tree drove 17 loads from the register file at (72, 361) um
to the merger at (329, 183) um. The tree now splits any group wider than
40 um at the top, which gives 216 buffers in three levels.

Sign-off of the partitions
--------------------------

The superlayer partition's whole run gives SIGNOFF PASS with 27 checks
passed (``route-3/willet_sl.signoff.txt``)::

    slack setup/func/SS: 0.015773 ns (at least 0), u_lane1.stage6_fraction[2]$_DFFE_PP_/QN to u_lane1.stage7_right_step[9]$_DFFE_PP_/D
    slack hold/func/FF: 0.005043 ns (at least 0)
    clocks port_skew/func/SS/clk: 0.013663 ns (at most 0.044445)
    ir drop/VDD: 0.48157 % (at most 1)
    SIGNOFF PASS willet_sl-base: 27 passed

Its figures are recorded in ``runs/signoff.csv``. The ingest partition's
first whole run failed only its structure check, on the 32 upper bits of
``cfg_data`` that it does not read::

    fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[32], ...

The configuration now lists them with their reason.

The top
-------

The top took eight runs of the flow from the placed database after the
partitions were signed off; the figures below are the last, which the
sign-off ran on. Each change came from the run before it.

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - After the tree (ps)
     - Global route (ps)
     - Final, flow (ps)
     - What remained
   * - 1
     - routed partition views, ``axi_clk`` delayed to ``clk``
     - -3.8 / 10.1
     - -344.8
     - -2.7 / 0.9
     - 159 scan enable pins over the slew limit; levels 64 ps apart
   * - 2
     - scan enable groups within 40 um; partition pins delayed
     - 25.3 / -7.4
     - -323.9
     - -270.9 / 10.8
     - merger paths of 28 fF wires; 654 pins over limits
   * - 3
     - swapped scan flops kept in their fences
     - 2.6 / -14.1
     - -1.0
     - -2.8 / 12.1
     - two aliased scan outputs
   * - 4
     - scan chain net renamed
     - 2.6 / -14.1
     - -1.0
     - -2.8 / 12.1
     - IR drop 10.1% and 10.5%
   * - 5
     - M8 and M9 straps widened
     - 16.5 / 6.6
     - -32.2
     - 1.4 / 10.5
     - IR drop 4.4% and 4.9%
   * - 6
     - M6 straps doubled
     - 38.2 / 6.1
     - -84.1
     - 3.5 / 10.7
     - IR drop 3.05% and 3.09%
   * - 7
     - M7 straps doubled
     - 63.7 / 8.3
     - -13.2
     - 3.7 / 12.4
     - IR drop 2.32% and 2.37%
   * - 8
     - M9 straps 12 um, M8 straps every 5 um
     - 6.4 / 0.3
     - -66.0
     - -13.2 / 3.5
     - see below

Each pair is setup / hold WNS. A merger fence of 200 um, tried between
runs 2 and 3, left 120 shorts on M7 over the superlayer copies beside the
strip, and was dropped. Joining every repair buffer beside a fenced cell to
its fence pulled buffers of the partitions' long nets into the strip and
put the tree's setup at -357.2 ps, and was dropped too.

*Scan flops out of their fences.* The scan swap replaces each flop by a new
instance of its twin, which joins no fence, so every register of the merger
and the register file had left its fence after the floorplan while the
gates stayed in (3,314 of 4,758 merger cells fenced). The registers spread
over the die and drew the merger's wiring onto the superlayer copies beside
the strip, where only M6 and M7 are free. With each twin put back into its
fence, the top's global routes went from -323.9 ps to -1.0 ps and the
routed repair ended in 3 rounds in place of 47.

*IR drop.* The sign-off reads M8 and M9 at 0.4 ohm a square::

    fail drop/VDD: 10.112 % (at most 2), 70.8 mV at u_sl3 (275.892, 268.488)

The M9 straps went from 1.6 to 8 um under each bump column, the M8 straps
from 1.6 um every 25 um to 2 um (the widest the rules allow) every 10 um,
and the drop fell to 4.38% and 4.86%. The currents of that run showed the
single cuts where M6 crossed the partitions' M5 straps carrying up to
2.1 mA each, and the M5 straps between crossings, so the M6 straps were
doubled in width and in number (3.05% and 3.09%). The cuts between M6 and
M7 then carried up to 4.1 mA each, and the M7 straps were doubled too
(2.32% and 2.37%). With M9 straps of 12 um and M8 straps every 5 um the
drop was 2.13% and 2.17%, with each bump drawn as a single point of
1.6 um. Each bump is now drawn as nine points over a 12 um pad on its
strap, which the integration notes give as the pad the chip must provide.

Sign-off of the top
-------------------

The whole sign-off of the top on run 8, with one point a bump, gave::

    SIGNOFF FAIL willet_xt-base (not signed off): 27 passed; failed: ir, drc, levels
    fail drop/VDD: 2.134 % (at most 2), 14.9 mV at u_sl0 (132.468, 87.48)
    fail rule/M7.W.2: 133 of 'Max. horizontal width of M7 : 640nm' at (345.98, 182.98) ...
    fail rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm' at (58.08, 181.98) ...
    fail willet_sl: build/signoff/willet_sl/report.json says PASS, but changed since: rtl/sl/sl_recip_table.v

Setup holds 6.6 ps and hold 3.2 ps, with 172.8 mW on the workload. A second
run with each bump as nine points over a 12 um pad read 2.06% and 2.14%
and was stopped after its IR check. The M7 and M9 straps of runs 7 and 8
are wider than the deck allows (0.64 um and 2 um), which the technology LEF
does not state for those layers, so the grid must go back within those
widths and find the drop elsewhere. The partitions' reports are older than
a change to the header comment of the generated reciprocal table, which
was put back to name its own generator, so the levels check wants their
whole runs again.

Its figures are in ``route-3/willet_xt.signoff.txt``. The sign-off's
extraction is kinder than the flow's at the top: run 7 read +3.7 ps of
setup in the flow and +32.6 ps in the sign-off, and run 8 -13.2 ps and
+6.6 ps.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed layout check
     - passes; SLVT 2.3% at the top and 18.8% over the chip, channels
       10.368 um, keep-out clear, 582 pins on their sides, levels' clock
       references 10.9 ps apart at slow and 16.4 ps at fast
   * - scan shift simulation
     - passes; eight chains of 6,126 to 7,219 flops through the partitions
   * - four-state simulation, RTL and netlists
     - passes
   * - loop check, final superlayer netlist
     - passes, six registers
   * - flat timing
     - fails at SS in ``func`` by 22.4 ps at five ``seg_data`` outputs, on
       the flow's extraction; ``shift`` and FF pass, and no path between
       registers across a partition edge fails (worst 15.8 ps)
   * - clock slew
     - fails at the top: 146.4 ps at typical on the input of a split leaf
       buffer, where the sign-off's check of register clock pins passes;
       the partitions pass (58.5 and 59.1 ps at slow)

What failed or was not checked
------------------------------

The top's own clock slew and flat timing checks fail, as above, and stand in
``signoff/pending``. Splitting the top's trunks with each twin beside its
buffer (a trial between runs 5 and 6) brought the worst clock pin to
69.4 ps but moved it to a long net with one load, and was not kept. The
whole sign-off runs of runs 4 to 7 were stopped once their IR figures were
known, before their DRC and mutant checks ended; only the runs in the
sign-off excerpts ran to the end. ``make signoff``
was not run in one piece from a clean checkout; each of its steps was run
on these layouts as described. The ECO of the second stepping has not been
started.
