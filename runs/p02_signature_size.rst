Signature size
==============

``SIG_BITS`` is the one size that the requirements let us move (256 to 768 bits a thread, in steps of 64).
We synthesized and placed four sizes with the same flow, before the response queue went from 16 to 20 places.

.. list-table::
   :header-rows: 1

   * - SIG_BITS
     - synthesized cells
     - placed cells
   * - 320
     - 43,582
     - 46,380
   * - 384
     - 46,564
     - 49,183
   * - 448
     - 48,842
     - 51,675
   * - 512
     - 50,199
     - 53,236

One step of 64 bits moves about 2,800 placed cells, and 384 came nearest 48,000.

The bench's workload with a victim on every update then ran at 2.5 cycles a round against the goal of 2.0.
Two slots of five reservations are in flight between issue and the queue write, and the entries of the last write had not all drained when the free places were counted, so five places were not free at every issue.
With 20 places the same run measures 2.0 cycles a round.
The extra places and the late-select structure added about 1,500 cells, and the placed count at 384 bits rose to 50,755 (this run, +96.8 ps WNS).
That moved the nearest size to 320 (p03).
