bench-1: bench phases for the ingest partition's mutant survivors
==================================================================

Run ``release-2`` left the ingest partition's mutant draw over all modules
at 26 of 30, exactly its bar, with four survivors that no case reaches
(*willet-xt release 1.1*, Open items). Commits ``3921453`` and ``ab2a424``
add three phases to the cases through the generator, with the reference
model giving the expected outputs:

* ``config``: a narrow window (``0x1B5`` to ``0x5A6``, the upper bound with
  bit 7 set) with hits on, just inside and just past both bounds and 128
  below the upper one on every link, then 16 mask writes that each land in
  the capture cycle of a hit on the written word on all eight links. The
  generator and the case check fail unless every link reads all 128 wire
  groups and all 64 bit points through the forward path.
* ``reset_core``: two more core resets, each with a complete track offered
  on all eight links from the cycle ``rst_n`` falls and a new event time in
  every cycle until 12 cycles after the partition runs again.

The cases run 76,027 cycles together (``config`` 4,629, up from 3,650, and
``reset_core`` 7,716, up from 7,316); the other ten cases are unchanged
byte for byte, and there are still twelve bench runs.

Results
-------

The sign-off command's lock, design, bench, coverage and mutant checks
(``--only``, ``-j 8``) ran on the new cases in a clean clone with the tree
of commit ``1124477``, one run at a time. Every bench run passed with 0
mismatches, and the bench figures equal ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Before (``release-2``)
   * - ``willet_ingest``
     - 29 of 30
     - 20 of 20
     - 26 of 30, 20 of 20
   * - ``willet_xt-base`` (``make bench``, with ``scan_tables``)
     - 30 of 30
     - 20 of 20 (1 equivalent)
     - 29 of 30 without ``scan_tables``
   * - ``willet_sl-base``
     - 30 of 30
     - 20 of 20 (2 equivalent)
     - 30 of 30, 20 of 20
   * - ``willet_sl-eco``, ``willet_xt-eco`` (``make bench-eco``)
     - 30 of 30 each
     - 20 of 20 each
     - the same

In the ingest draw, ``test=config`` catches survivors 23 (forwarded mask
bit 2 stuck at 0, link 5) and 25 (``win_hi[7]`` stuck at 0 in link 3's
compare), and ``test=reset_core`` catches 26 (link 3's ``held`` set by
reset). Survivor 4 inverts bit 5 of link 2's forwarded bit offset
(``4*index[2:0]``), which the mutant check's simulator reads with its five
low bits only, so that copy behaves as the RTL in every cycle and no case
can catch it; the forward phase reads every group and bit of link 2 in
both values and passes on it. The excerpts are in ``runs/bench-1/``.

Gate level
----------

The sign-off command's gatesim check alone (``--only gatesim``) then ran
in the working tree on release 1.1's synthesized and final netlists, which
run ``release-2`` had rebuilt byte for byte, with the cases of commit
``1124477``. It passed 24 of 24 items in each of ``willet_xt-base`` (157 s),
``willet_xt-eco`` (149 s), ``willet_ingest`` (267 s) and ``willet_sl-base``
(402 s); the ``config`` runs there end at 4.1 us, the new case's length.

Not run
-------

The four-state simulator's runs of the cases (``make eco-cases``), the
gatesim check of ``willet_sl-eco`` and the whole sign-off runs were not
made with the new phases, so release 1.1 stays signed off on the cases of
commit ``1435a61``.
