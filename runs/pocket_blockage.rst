Soft blockage over the pocket under FB
======================================

FB is 64.36 um tall in a band whose other macro (F) is 191.34 um tall. With
both pin edges on the front-end spine, FB leaves a pocket of 784 x 130 um
between its lower edge and A1, open only to the east column. The second
placement (run ``place_rtl2``, with the clock root fixed and the 6% growth
allowance) filled the pocket with front-end and control logic.

A global routing trial on that placement, with the flow's layer adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above), overflowed at the pocket's
mouth only::

   Metal3          596272        185052           31.03%             1 /  0 /  3
   Metal5         1016097        121191           11.93%             1 /  0 /  6
   Total          2807347        493288           17.57%             2 /  0 /  9
   [ERROR GRT-0116] Global routing finished with congestion.

All nine overflowed edges lay at x = 1,570 um, y = 1,634 to 1,771 um, where
the pocket's nets leave it eastwards over FB's corner. The floorplan now puts
a soft blockage over the pocket, as over the macro mouths, and the check
requires it. The same trial on the next placement (``place_rtl3``) routed
with no overflow::

   Total          2807347        466548           16.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4403808 um

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - place_rtl2
     - place_rtl3
   * - global route overflow
     - 9
     - 0
   * - global route wire length
     - 4,609,000 um
     - 4,403,808 um
   * - placer's weighted congestion
     - 1.166
     - 1.144
   * - worst setup slack inside the core
     - -0.021 ns (``requant``)
     - +0.093 ns (``smoother``)
   * - utilization
     - 51.88%
     - 51.89%

Detailed routing was not run; the trial judges the floorplan only.
