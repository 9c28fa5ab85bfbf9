repair-5: every layer queue of five, the superlayer's layouts for it, and a top that misses hold
================================================================================================

With whole candidates offered at random on links shared between
superlayers, a superlayer sent fewer than one segment every three cycles:
at queue depth 3 with three-hit candidates, and at the delivered depth of
4 with four-hit candidates under ``MIN_HITS`` 4. This run added both loads
to the bench, mended the specification, the model and the RTL (commits
``d30ccc1`` and ``2b15503``), laid out the superlayer's base and its
metal-only second stepping again and signed them off together with the
unchanged ingest partition. The top, laid out on the new superlayer's
views, misses hold and is not signed off. All layout steps ran at four
flow threads.

The test and the mend
---------------------

The overload case got a fourth and a fifth window (MARK 7 to 10): whole
three-hit candidates at random, about 0.44 a cycle, superlayer *s* on
links 3\ *s* to 3\ *s* + 2 modulo 8; and whole four-hit candidates under
``MIN_HITS`` 4, about 0.41 a cycle, superlayer *s* on links 2\ *s* to
2\ *s* + 3 modulo 8. The case generator fails under 599 segments per
superlayer in any window at any depth from 3 to 6. The former model gave
(segments by superlayer in 1,800 cycles):

.. list-table::
   :header-rows: 1

   * - Window, draw
     - Depth 3
     - Depth 4
   * - fourth, draws 1 to 12
     - 589 to 599 on superlayer 3, 600 on the others
     - 600
   * - fifth, draws 1 to 12
     - 550 to 600
     - 599 to 601
   * - fifth, draws 13 to 15
     - under 599
     - 594 to 597

The windows use draws 7 and 13, so that the generator fails at depth 3
(594 and 565) and at depth 4 (594). Over 30 runs of ``center_rate.py``
variants (other rates, strides, cells and layer sets that keep every
link and every lane under one hit a cycle), depth 4 fell short only with
four-hit candidates under ``MIN_HITS`` 4 (597 and 598 in draws 3 and 7).

In model trials, a partner rule that counts only the entry that ``B1``
would take as needed changed nothing (depth 3 still 552 to 594 in the
four-hit load). Four entries in the queues of the other layers mended the
three-hit load at depth 3 but gave 597 to 599 in the four-hit load at
depths 3 and 4. Five entries gave 600 in every load at every depth, and
that is the mend: every layer queue holds ``QUEUE_DEPTH`` entries and at
least five, so depths 3 to 5 build the same partition.

The stalls case's late-take check counted ``QUEUE_DEPTH`` slots a layer,
so it had not looked at the center queue's fifth slot since run
``repair-4``. It now counts every slot of every queue (40), and the late
takes have 20 episodes.

With the mend, the overload case's five windows give 599 to 601 segments
per superlayer at every depth from 3 to 6, the latency case 46 cycles and
the workload 2.000 hits per cycle with no drop. The bench passes with 0
mismatches in every case.

Synthesis at depth 4 gives 47,646 cells, 11,745 registers and 9,520.7 um2
(45,820, 11,318 and 9,239.2 before).

The superlayer's layout
-----------------------

Flow figures of the final base (commit ``15ae49c``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, flow)
     - Hold (ps, flow)
     - Cells (um2)
     - Used
   * - placed
     - -30.8
     - -6.7
     - 8,591.0
     - 51.1%
   * - tree
     - +0.8
     - +8.9
     - 
     - 52.3%
   * - global route
     - -3.3
     - +9.8
     - 
     - 52.6%
   * - routed, filled, with spares
     - +6.0
     - +10.9
     - 9,014.0 (sign-off)
     - 53.1%

The outline stays at 133.056 x 170.640 um: the die-area bound of 22,710
um2 (sign-off goal) leaves 5 um2, so the routed utilization is 53.1%
against the specification's 52%, and the project's routed layout check
fails (``utilization 53.1% routed against a 52% target``). The placed
floorplan check, which CI runs, passes at 51.1%.

Three layouts were made. The first one's second stepping stopped: its
patch (``runs/repair-5/eco.patch``, 166 cells) needs an ``OAI21`` where the
former spare plan held none. The spare plan was made again from that
patch (364 spares, 16 ties, 34.82 um2). The second layout's whole
sign-off failed only its static IR check::

    drop/VDD: 0.60686 % (at most 0.6), 4.25 mV at clock_u_xt_table1_u_ram (19.44, 135.81)

The SRAM clock buffer stood at ``u_xt_table1``'s clock pin, at the west
end of a row that starts 1.08 um off the macro, whose 0.018 um rails
reach the first M5 strap (21.9 um) only from the east; the row read
0.69575 V there and 0.69771 V beside the strap. The SRAM clock buffers
now stand 4 um off the macro edge. The third layout's whole sign-off
passed IR and failed only its electrical group::

    slew/func/SS: 5 pins over; worst scan_en_buffer_1_151/A 0.3248 ns (at most 0.32)

The finish stage now gives the scan enable tree's drivers whose nets read
over 300 ps their SLVT twins, as at the top; on the final base it swapped
``scan_en_buffer_2_4`` (335.1 ps in the flow's extraction) and nothing
else changed.

The second stepping on the final base takes 166 of 364 spares (168 cells
with two output buffers), changes no cell, and leaves stage 2's worst
endpoint at +2.9 ps (149.3 ps before the change).

The top
-------

Laid out with the settings of run ``repair-4`` on the new superlayer's
views, the top ends with setup +15.2 ps and hold -18.2 ps in the flow
(fast corner):

::

    u_merger.receive[2].read_pointer[1]$_SDFFE_PP0P_/D  -18.24 (VIOLATED)
    u_merger.receive[3].read_pointer[1]$_SDFFE_PP0P_/D  -15.86 (VIOLATED)
    u_merger.sl_seg_credit[2]$_SDFF_PP0_/D              -14.51 (VIOLATED)
    u_merger.merge[1].served_odd$_SDFFE_PP1P_/D         -12.84 (VIOLATED)
    u_merger.out_data[159]$_SDFFE_PP1P_/D               -11.94 (VIOLATED)

These are the merger's registers behind ``seg_ready``. The routed repair
found 518 hold misses after the tree and left these, since a hold delay
at their inputs would take setup slack that setup repair could not win
back (12 endpoints). The new superlayer's budget reference stands 307.7 ps
into its tree at the slow corner, and the levels' references are 29.2 ps
apart at slow (top 735.5, superlayers 762.2 to 764.8 ps) and 15.8 ps at
fast. At the fast corner ``receive[2].read_pointer[1]`` is clocked at
528.5 ps, behind two leaves (``clkbuf_leaf_11_clk``, ``clkbuf_leaf_48_clk``),
where the layout of run ``repair-4`` clocked it at 500.9 ps. Trials from
the same placement without the extra buffer ahead of each superlayer pin
(hold -27.9 ps at global route, and the finish stage stopped on a
``dont_touch`` scan enable buffer) and without delayed register leaves
(the same layout) did not close it. The top of neither revision is
signed off, and flat timing was not run.

Sign-off
--------

Whole recording runs on the working tree, one at a time; excerpts in
``runs/repair-5/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold (ps)
     - Figures
   * - ``willet_sl``
     - SIGNOFF PASS, 28 checks
     - +6.7 / +10.6
     - IR 0.31% (limit 0.6%), 39.0 mW; mutants 30 of 30, control 18 of 20
   * - ``willet_ingest`` (layout of run ``repair-4``)
     - SIGNOFF PASS, 27 checks
     - +3.5 / +11.9
     - IR 0.27%, 13.1 mW

Not run on this design: the whole sign-off of the superlayer's second
stepping, of the top of either revision, and flat timing. The project's
routed layout check of the superlayer fails on utilization (53.1%
against 52%); its port clock checks pass (budget reference 307.7 ps at
slow, 187.4 ps at fast). ``make signoff`` was not run in one piece.
