place-1: first placement of every level
=======================================

Each level was floorplanned from its first synthesis, given scan flops and
chains, and placed at 888.9 ps. The superlayer partition missed by 6.5 ps,
the ingest partition met with 42.7 ps and the top missed by 32.1 ps at a
single endpoint. The floorplan check passed on every level.

Stage 2 reserve
---------------

The fitter's stage 2 endpoints that follow the side decision must keep
130 ps of setup slack for the second stepping. They did not::

    r3_x        14.2 ps
    r3_changed  95.0 ps
    r3_sides   207.0 ps

Synthesis recovers area on every path until the clock is just met, so a
reserve that no constraint asks for is spent. The fitter also forms the
selected position in stage 2 after the side multiplexer, where the
specification had formed both candidates in the builder. Keeping the
positions in the ring saves about 1,900 registers, so the reserve is held
by a constraint instead: the side, position and changed-flag registers of
stage 2 are held to 758.9 ps in the functional constraints, which
synthesis and the layout both read. The named ``residual`` was also absent
from the netlist and now carries a keep attribute.

Top
---

The top missed only at ``scan_out[3]``, whose chain ends in ``u_sl1``, 430 um
from the scan pins. With the merger fenced along the whole east strip the
top had missed by 43.5 ps; fencing it to the 140 um beside the channel
fixed that.

What was not checked
--------------------

Hold is judged with ideal clocks and means little before the clock tree.
The top read partition views written before any clock tree. IR drop was
not analysed.
