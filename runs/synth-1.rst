synth-1: first synthesis and the queue depth
============================================

Every level was synthesized at 888.9 ps at the slow corner, with the scan
swap still to come and the clock gates inferred. The counts came out far
above the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Cells
     - Registers
     - Clock gates
   * - ``willet_sl`` (``QUEUE_DEPTH`` 4)
     - 25,000
     - 45,297
     - 10,990
     - 1,774
   * - ``willet_ingest``
     - 18,000
     - 26,827
     - 6,329
     - 1,084
   * - ``willet_xt``, its own cells
     - 10,000
     - 6,814
     - 2,063
     - 73

The superlayer partition splits into the fitter ring (20,534 cells), the
builder (8,791), the layer queues with their window tables (5,443), the
two lanes (2,643 and 2,544), the frontier (1,694), the exit buffer (931),
the receive queues (about 435 each) and 616 of its own. The ring carries six
slots of about 900 bits each and forms sixteen 13 x 19 bit products every
cycle, which alone costs about 11,000 cells. The ingest partition's output
queues, link buffers and mask hold 4,672 bits that the specification fixes.
Nothing was cut or padded. The planned sizes in the specification were
corrected to these counts.

Queue depth
-----------

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Overload spacing (model)
   * - 3
     - 43,005
     - 4.23 cycles
   * - 4
     - 45,297
     - 3.00 cycles
   * - 5
     - 47,489
     - 
   * - 6
     - 49,150
     - 

Depth 3 is nearest the planned 25,000, but in the model's overload case it
drops so many hits while the ring is full that the builder starves and
segments come every 4.23 cycles, over the limit of 3 (``python3
model/gen_cases.py --depth 3``). Depth 4 holds both throughput figures and
stays. Both depths give zero drops in the sustained workload.
