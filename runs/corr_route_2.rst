Partition route 2: the outline of RTL freeze
============================================

The partition was built again from its sources on the outline derived at RTL freeze
(192.24 x 127.44 um), with 8 threads. What changed since ``corr_route_1``:

* RTL: the unread ``st_idle`` output is gone.
* Synthesis maps arrays with write ports to one register per element and leaves the result
  length out of FSM recoding, so sign-off's sequential check can pair every register.
* Floorplan: the stacked SRAMs sit on multiples of 2.16 um with 1.2 um between them, so the
  upper SRAM's lowest read-data pin is on an M4 track and clear of the lower one's obstruction.
* The flow SDC (scan enable free) is read from the floorplan on, so scan enable is buffered at
  placement and not by global routing's repair.
* Each scan output leaves through a buffer of its own.

The first placement stopped in design repair, because the scan output buffers were marked
``dont_touch``:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_3/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net4331

The stitch runs after the placer's buffer removal, so the flag was dropped and the run restarted
from placement. Hold repair needed far fewer buffers than in the first pass, because the scan
enable tree was built at placement and its shift paths were no longer fixed late:

.. code-block:: text

   [INFO RSZ-0032] Inserted 290 hold buffers.      (clock tree)
   [INFO RSZ-0032] Inserted 139 hold buffers.      (global route)
   [INFO DRT-0199]   Number of violations = 17030.  (first pass of the router)
   [INFO DRT-0199]   Number of violations = 0.      (sixth iteration)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_route_1``
     - ``corr_route_2``
   * - die
     - 192.24 x 122.85 um
     - 192.24 x 127.44 um
   * - hold buffers, tree and global route
     - 2,103 and 217
     - 290 and 139
   * - cells, taps and macros, flow's count
     - 12,849 um2, 56 %
     - 12,712 um2, 53 %
   * - global route overflow
     - 0
     - 0
   * - router markers
     - 4 (M4 spacing at the SRAM pins)
     - 0
   * - worst setup slack, flow, SS and FF loaded
     - +6.8 ps
     - +15.5 ps
   * - clock tree path of the view, SS (global route, placement parasitics)
     - 166 to 323 ps (routed)
     - 183 to 273 ps

Detailed routing took 1 h 26 min with the top's flow running beside it. The SRAMs still arrive
after the flops: after the tree, flops at 236 to 287 ps and SRAMs at 241 to 323 ps with the
clock port's driver included (placement parasitics, SS). A trial of a partition clock plan that
feeds each SRAM buffer from the ancestor net that brings it to the flops' mean moved the SRAMs
to 248 to 306 ps. It is kept out of the flow until it has a correction round and a full run.
Sign-off of this partition is recorded in ``runs/signoff.csv`` and the README.
