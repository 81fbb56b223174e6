First placement of the RTL
==========================

The first placement of the full core used the RTL as it stood before the file
list was committed, with the flow of commit 539fb86 and the band stacking that
followed it. Synthesis gave 118,778 cells, of which 62,734 were ABC buffers
that the floorplan removes. With the scan flops swapped in, the core was sized
from 891,674 um2 of cells and 2,084,473 um2 of macros.

Utilization
-----------

Placement repair added 5.7% of cell area, which put the placed core above its
target::

   PASS  utilization: 52.87% (cells 942349 um2, macros 2084473 um2, core 5725348 um2; target 52 +- 2)

The check passed, but with a third of its margin used before the clock tree.
The core size now allows for 6% growth (``PLACEMENT_GROWTH_PCT``), which took
the side from 2,392.8 to 2,415.4 um and the placed utilization to 51.9%.

Timing
------

Inside the core the worst setup path at the slow corner was in ``requant``,
at -0.09 ns. The worst path of the design was a port::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_spi_target.address[1]$_DFFE_PN0P_
   ...
     17.20   17.20 ^ input external delay
   ...
     10.00   10.00   max_delay
   ...
             -9.05   slack (VIOLATED)

``test_mode`` selects the SPI reset in ``spi_target``, so it reaches the
asynchronous resets of the SPI flops. The flow's SDC gives the tester inputs
a 17.2 ns input delay on ``clk`` and bounds every path from ``clk`` to
``spi_sck`` at 10 ns, which takes in this port path as well. It is a fault
of the constraints and not of the placement, so it was left for the SDC
(the bound on the crossing should start at the ``clk`` registers).

.. list-table:: First RTL placement
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, whole design
     - -9.053 ns (the ``test_mode`` port path)
   * - setup WNS inside the core
     - -0.092 ns (``u_array.u_requant.s1_quad[0]`` to ``s2_low[31]``)
   * - setup TNS
     - -449.25 ns
   * - hold WNS, ideal clocks
     - -0.64 ns
   * - routability, weighted congestion
     - 1.155 (16.95% of tiles over)
   * - placed cell area
     - 942,349 um2
   * - utilization
     - 52.87%
