willet-xt hand-off views
========================

willet-xt goes to the chip as a hard block, placed twice on every trigger
processor chip. It is delivered in two revisions: the base revision, and the
second stepping, whose ECO changes the superlayer partition alone. For each
revision you get the layout of every level (``willet_sl``, ``willet_ingest``
and the top, ``willet_xt``) with the views that the chip needs to place,
route, time and verify it. The views are built from the routed layouts and
the sign-off runs, and they are never committed.

From release 1.2 the layouts are closed at 1.2 GHz (``clk`` 833.3 ps) and
serve the 1.125 GHz part as well: the timing views are written at the
grade's periods, and the interface timing at the ports (delays, drive and
load, in ps) is unchanged from release 1.1 (*willet-xt integration notes*,
Clocks).

Building the views
------------------

Build the layouts and run the whole sign-off of every level first (*willet-xt
sign-off*, Running the sign-off), and for the second stepping the ECO stage
and its two sign-off runs. Then run::

    make handoff

It builds ``build/handoff/base/`` and ``build/handoff/eco/``, one folder per
level in each. ``make handoff-base`` and ``make handoff-eco`` build one
revision, and ``HANDOFF_OUT`` moves the output folder. Each revision folder
also holds ``manifest.csv``, which gives every file with its size, SHA-256,
source, the sign-off run that read it and that run's verdict, and ``work/``
holds the logs of the sessions that write the top's views.

The target stops when a source is missing, and then lists every missing file
with the make variables that name the second stepping's folders
(``HANDOFF_ECO_SL``, ``HANDOFF_ECO_TOP``, ``HANDOFF_ECO_SDC`` and
``HANDOFF_RUN_eco_LEVEL``). It never skips a view. It also stops when a view
does not belong to the layout and the run that it is handed off with:

.. list-table::
   :header-rows: 1

   * - Check
     - Stops when
   * - sign-off run
     - the level's GDS, routed DEF or either SDC is not byte for byte a file
       that the level's sign-off run read
   * - partition views
     - a partition's GDS, LEF or Liberty is not a file that the top's
       sign-off run of the same revision read
   * - netlist
     - the netlist's cells differ in name or master from the routed DEF's,
       taps and fill aside
   * - pin order
     - a signal pin of the partition's routed DEF is not on the layer and at
       the centre that its pin-order file gives, or either lists a pin that
       the other lacks
   * - copy
     - a source changed while it was being copied

``make handoff-fails`` shows each check failing once: a pin moved by 1 um in
the superlayer's pin order, the ingest's sign-off run given as the
superlayer's, one superlayer cell of another size in the netlist, and a
second stepping with no ECO layout. The routed database is not compared with
the DEF, because only the router reads it, and the same stage writes both.

A run that is not SIGNOFF PASS does not stop the target. Its views are handed
off as they stand, and ``manifest.csv`` shows the verdict. Each level's run
is named by ``HANDOFF_RUN_REVISION_LEVEL``. Where a level was judged in
partial runs, give their folders separated by commas, with the one that
extracted the parasitics first. Every file must then have been read by one of
them, and ``manifest.csv`` names that run.

Views
-----

Paths are under ``build/handoff/REVISION/``, with ``LEVEL`` one of the three
levels. The runs are named as the sign-off command names them:
``willet_sl-base``, ``willet_ingest`` and ``willet_xt-base`` for the base
revision, and ``willet_sl-eco`` and ``willet_xt-eco`` for the second
stepping, in which the ingest partition keeps its base run.

.. list-table::
   :header-rows: 1

   * - View
     - Path
     - Base revision, made by
     - Second stepping, made by
   * - merged GDS
     - ``LEVEL/LEVEL.gds``
     - the flow's GDS merge of each level (``make final-LEVEL``), with the
       partitions' GDS merged into the top's
     - superlayer: the ECO stage; ingest: as the base; top: the base top
       merged again with the ECO superlayer's GDS
   * - routed database
     - ``LEVEL/LEVEL.odb``
     - the flow's final stage (``make final-LEVEL``)
     - superlayer: the ECO stage; ingest and top: as the base
   * - routed DEF
     - ``LEVEL/LEVEL.def``
     - the flow's final stage, the file that the level's sign-off run read
     - superlayer: the ECO stage; ingest and top: as the base
   * - final netlist
     - ``LEVEL/LEVEL.v``
     - the flow's final stage, without taps and fill
     - superlayer: the ECO stage; ingest and top: as the base
   * - SPEF, slow, typical and fast
     - ``LEVEL/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the level's sign-off run, its SS, TT and FF extraction
     - ``willet_sl-eco``, ``willet_ingest``, ``willet_xt-eco``
   * - SDC, functional and scan shift
     - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - ``constraints/``
     - superlayer: the patched copy of its constraints; ingest and top:
       ``constraints/``
   * - LEF abstract of a partition
     - ``willet_sl/willet_sl.lef``, ``willet_ingest/willet_ingest.lef``
     - ``make views-LEVEL`` from the routed layout, read by ``willet_xt-base``
     - superlayer: the ECO stage, read by ``willet_xt-eco``; ingest: as the
       base
   * - Liberty of a partition, slow, typical and fast
     - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make views-LEVEL``, one corner per session, read by
       ``willet_xt-base``
     - superlayer: the ECO stage, read by ``willet_xt-eco``; ingest: as the
       base
   * - pin order of a partition
     - ``LEVEL/LEVEL_pins.tcl``
     - the floorplan stage, checked against the routed DEF
     - the base superlayer's pin order, checked against the ECO DEF
   * - LEF abstract of the top
     - ``willet_xt/willet_xt.lef``
     - ``make handoff`` from ``willet_xt.odb``
     - as the base, from the same database
   * - Liberty of the top, slow, typical and fast
     - ``willet_xt/willet_xt_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make handoff``, one corner per session
     - ``make handoff``, with the ECO superlayer's Liberty
   * - clock latency of the top, slow, typical and fast
     - ``willet_xt/willet_xt_slow.latency``, ``_typical.latency``,
       ``_fast.latency``
     - ``make handoff``, with the Liberty of the same corner
     - ``make handoff``, with the Liberty of the same corner

The SPEF handed off is the sign-off command's extraction, because that is
what the sign-off and the flat timing across the hierarchy have timed. Its
SS, TT and FF files come from the kit's single extraction rule file, so the
three are the same extraction under the name of each corner. The flow's own
``6_final.spef`` is a separate extraction and is not handed off. The
partitions' Liberty is written from the flow's own extraction, and it is
handed off unchanged because the top's sign-off run read it.

The routed database is the router's own, which OpenROAD cannot read. Read
the routed DEF with the LEF views in other tools.

The pin-order file holds one ``place_pin`` command per signal pin, with its
layer and centre, and the router can replay it. The second stepping keeps
the base pins, so it is handed off with the base superlayer's file.

The SDC files read the sign-off command's SDC procedures, and take their
port budgets from ``at_mean_arrival`` (*willet-xt constraints*, Ports and
drive). A timer that reads them must have those procedures loaded.

Views of the top
~~~~~~~~~~~~~~~~

The chip integrates two ``willet_xt`` blocks, so it needs the top's own
abstract and timing views, which ``make handoff`` writes from the handed-off
database.

The abstract has every pin of the block, the supply pins on the M9 columns
included. Every layer that the block uses is blocked over the whole
outline, except over the keep-out, where M1 to M4, the vias between them and
the threshold implant layers are left open for the monitor. The routed
layout check holds the keep-out free of the block's cells and M1 to M4
wiring (*willet-xt sign-off*, Own checks).

The Liberty of each corner is written in a session of its own, from the
top's SPEF of that corner, the partitions' Liberty of the same corner and
the functional constraints. The constraints are read once the clock tree is
in place, and without their port driving cell, because the model would count
that cell into every arc. With several corners loaded, every view would take
the slow clock-to-output. The scan shift mode has no timing view.

The model's arcs count from the clock pins, so they include the block's own
clock tree. The latency file beside each Liberty gives the mean arrival of
``clk`` and ``axi_clk`` at the top's registers behind their pins, in ps. The
port budgets count from that mean arrival (*willet-xt constraints*, Top
budgets).

Masks of the second stepping
----------------------------

From release 1.1 the second stepping is metal-only: it maps its patch onto
the spare cells of the base superlayer and adds, removes, moves or resizes
no cell, fill included. ``make eco-masks`` compares the base and ECO
superlayer GDS layer by layer (each layer of the flattened cell XORed) and
fails on any change to a front-end, contact or marker layer. In run
``eco-2`` eight layers changed, all in the superlayer: M2, M3, M4 and M5,
and the vias V1, V2, V3 and V4. Every other layer is the base's: the well,
fin, gate, gate cut, active, implant selects, local interconnect (LIG,
LISD), V0, M1, the threshold marks and the cell boundary, and the top's own
layers M6 to M9. The second stepping therefore needs new masks for M2 to M5
and V1 to V4 only, and reuses the base's front end. ``make
eco-masks-fails`` shows the comparison failing on an ECO GDS with one
square micron more of active. The ECO's nets were routed again on all of
the partition's signal layers, M2 to M5: holding M4 and M5 would need the
rerouted nets' old wiring kept in place, which the ECO stage does not do.

What the chip must provide
--------------------------

*willet-xt integration notes* gives the figures below in full.

.. list-table::
   :header-rows: 1

   * - Item
     - Needed from the chip
   * - bumps
     - 49 VDD and 49 VSS bumps on the block's M9 columns, at the centres
       that *willet-xt integration notes* (Power) gives, each with a pad of
       at least 12 x 12 um and its vias to M9
   * - clock sources
     - ``clk`` at 1.2 GHz (1.125 GHz for the slower part, which the same
       layouts serve) and ``axi_clk`` at half that rate, with their
       rising edges aligned at the pins within the 27 ps setup and 8 ps hold
       uncertainty, and early enough at the pins for the block's clock
       latency, so that the chip's registers and the block's meet the port
       budgets; in scan shift, the tester's 200 MHz shift clock on both
       pins
   * - reset sources
     - ``rst_n`` and ``axi_rst_n``, asynchronous and active low, held low
       for at least 8 cycles of ``clk`` and 4 cycles of ``axi_clk``, in any
       order
   * - monitor in the keep-out
     - the chip's process and temperature monitor, placed in the 30 x 30 um
       keep-out, whose lower-left corner is at (144.288, 127.462) um from
       the block's origin; the block leaves no cells and no M1 to M4 wiring
       there, uses M5 and above over it, and reserves no routing channel
       for the monitor's signals
