Hold repair of release 1.0 by class
===================================

The r03 layout (release 1.0, rebuilt byte for byte from ``68ccb05``) holds 3,641 cells named as hold repair, 6.7% of its 54,022: 2,495 BUFx2 and 1,146 BUFx4, in chains of up to six.
We put each of them in the class of the worst hold path through its output, at the corner where that path is worst (``make hold-classes``, on the final database with its extracted wires and ``func.sdc`` with ``scan_en`` free, as the flow times it).
The arrivals are the clock's at the launching and the capturing register at FF, averaged over the class.
For an input port the launch is the arrival of the port's reference pin, which the input delay counts from.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - endpoints
     - launch (ps)
     - capture (ps)
     - capture less launch (ps)
     - hold-cell delay on the path (ps)
   * - flop to flop on one leaf
     - 0
     - 0
     -
     -
     -
     -
   * - across leaves of one clock gate
     - 0
     - 0
     -
     -
     -
     -
   * - across clock gates
     - 198
     - 182
     - 204.8
     - 199.4
     - -5.4
     - 14.0
   * - scan shift
     - 367
     - 318
     - 207.2
     - 199.4
     - -7.9
     - 18.4
   * - input ports
     - 1,902
     - 500
     - 169.0
     - 200.3
     - +31.4
     - 55.3
   * - SRAM input pins
     - 1,174
     - 946
     - 202.4
     - 175.6
     - -26.9
     - 19.8
   * - all
     - 3,641
     - 1,946
     -
     -
     -
     -

Every class has FF as its worst corner.
No output port and no SRAM output needed a hold cell.
By the stage that put them in, the 3,641 are 5 from setup repair at placement, 1,425 from setup repair at the tree stage, 1,403 from hold repair at the tree stage, 39 from setup repair on global routes and 769 from hold repair there.
At the tree stage, setup repair's 1,425 were 1,328 on input ports, 48 on SRAM pins, 32 on shift paths and 17 across gates.

Causes
------

* Input ports (52%).
  The address, id, op and thread inputs go straight into a queue's second stage and, through one mux, into its head stage (``u_frontend.g_queue[*].second_bits``, ``head_bits``).
  The input delay's minimum of 0 counts from the early arrival of the reference register, while the capture counts the late arrival of the queue register, so the 5% derates alone part them by about 19 ps at FF, and the queue registers sit among the latest sinks of the tree (333 to 337 ps at SS against a mean of about 330).
  Each address bit needed about 45 ps of delay at its second stage, and repair put it in per register behind the input buffer, so every bit took two to five cells.
  The tree stage's worst endpoints (``second_bits[41]``, ``head_bits[12]``) are these port paths, not the path from second stage to head stage, which took 20 cells in all.
* SRAM input pins (32%).
  Every hold cell here is on ``write_data`` to ``wd_in``.
  The SRAM's view asks 50 ps of hold at every corner, and the write data's clock-to-output and inverter give about 55 ps at FF.
  The SRAM clock pin already comes 27 ps before the ``write_data`` registers at FF, and without its cell a path misses the 10 ps margin by a few ps.
* Scan shift (10%).
  After the reordering by leaf, 691 leaf changes remained along the chains, and 2,376 of the 4,749 before it stepped to a leaf with a later clock.
* Across clock gates (5%).
  Direct copies between gated registers, the largest ``g_bank[*].u_bank.slot_tag`` from ``u_frontend.g_request[*].request`` (101 cells).

Two flow faults add to these.

* Setup repair at the tree stage started from 67 hold misses and repaired hold itself first, with BUFx2 and BUFx4 and without our margin settings: 124 and then 1,301 cells.
  The stage printed only the count of the hold repair that came after it, so the r03 record missed them.
* On global routes, 42 endpoints lay under the 10 ps margin, yet hold repair put in 769 cells, because by default it also pads ends that meet the margin narrowly (slack kept in hand).
  On r03's tree-stage database, a hold repair on global routes alone puts in 809 cells by default and 89 with ``-hold_missed_only``, for the same worst slack of +10.0 ps at FF:

  .. code-block:: text

     [INFO RSZ-0046] Found 81 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 809 hold buffers.
     GR hold repair with '': +809 hold cells
     [INFO RSZ-0046] Found 81 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 89 hold buffers.
     GR hold repair with '-hold_missed_only': +89 hold cells

  The endpoints end with 25 to 35 ps of hold slack on average in the final layout, against a margin of 10.

Not checked here: the classes at SS alone, and paths that reach a hold cell only through another path's cell (each cell is counted once, by its worst path).
