Scan chains on the placed core
==============================

The chains were first stitched on the floorplan of the core as the flow made
it from the RTL with ``LANES`` 8 (6,846 scan flops, ``sg13g2_sdfrbpq_1``).
Its results up to pin placement were copied into a build folder of their own,
``build/scan``, and global placement was run again there with the stitching
as its hook, on two threads::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/scan \
        NUM_CORES=2 FLOW_VARIANT=base POST_GLOBAL_PLACE_TCL=$PWD/flow/scan_stitch.tcl \
        do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

Stitching
---------

The hook took under a second. Its own lines::

   [INFO FLW-0932] Branch clk_array      3943 scan flops, stripes of 49.1 um.
   [INFO FLW-0932] Branch clk_verifier    833 scan flops, stripes of 56.7 um.
   [INFO FLW-0932] Branch clk             705 scan flops, stripes of 86.9 um.
   [INFO FLW-0932] Branch clk_spi          89 scan flops, stripes of 30.2 um.
   [INFO FLW-0932] Branch clk_window     1267 scan flops, stripes of 56.7 um.
   [INFO FLW-0934] Chain 0: 856 scan flops, 0 lockup latches, 19338 um between flops, ...
   [INFO FLW-0934] Chain 1: 856 scan flops, 0 lockup latches, 20780 um between flops, ...
   [INFO FLW-0934] Chain 2: 856 scan flops, 0 lockup latches, 17531 um between flops, ...
   [INFO FLW-0934] Chain 3: 856 scan flops, 0 lockup latches, 19491 um between flops, ...
   [INFO FLW-0934] Chain 4: 856 scan flops, 1 lockup latches, 21964 um between flops, ...
   [INFO FLW-0934] Chain 5: 856 scan flops, 1 lockup latches, 28186 um between flops, ...
   [INFO FLW-0934] Chain 6: 855 scan flops, 2 lockup latches, 28858 um between flops, ...
   [INFO FLW-0934] Chain 7: 855 scan flops, 0 lockup latches, 20932 um between flops, ...
   [INFO FLW-0935] Scan: 6846 flops in 8 chains, 4 lockup latches, 9 synchronizer pairs kept together.

The branch counts leave out the second stages of the synchronizers, which
travel with their first stages (seven on ``clk``, two on ``clk_spi``). The
floorplan check of the placed database found all eight chains::

   PASS  scan chains: 8 chains from scan_in reaching 8 scan_out ports, 6846 of 6846 scan flops stitched (target 8)

Placement with and without chains
---------------------------------

The flow's own placement of the same floorplan (``run5``) serves as the
reference.

.. list-table:: Placement of one floorplan
   :header-rows: 1

   * - figure
     - without chains
     - with chains
   * - buffers from ``repair_design``
     - 178 in 152 nets
     - 1,541 in 281 nets
   * - design area
     - 3,020,921 um2
     - 3,031,076 um2
   * - setup WNS, slow corner
     - -8.96 ns
     - -13.23 ns
   * - setup TNS
     - -443.81 ns
     - -1,545.05 ns
   * - hold WNS, ideal clocks
     - -0.64 ns
     - -0.60 ns
   * - run time of global placement, resize, detailed placement
     - 4:23, 0:49, 0:56 (eight threads)
     - 4:17, 1:51, 2:00 (two threads)

Most of the new buffers (1,234) form the tree of ``scan_en``, whose 6,846 new
loads need it under the kit's fanout limit of 8. The chains add 0.34% to the
design area.

Every new setup miss is a path from ``scan_en`` to the ``SCE`` pin of one of
the 91 SPI flops::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_spi_target.u_ready_sync.first_stage$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by spi_sck)
   ...
            10.00   10.00   max_delay
   ...
           -13.23   slack (VIOLATED)

The flow's constraint file bounds every path between ``clk`` and ``spi_sck``
at 10 ns, and ``scan_en`` is an input on ``clk``. The path exists only in
shift mode, where the SPI flops run on ``clk`` and the ``shift`` mode times
it, so it is a fault of the flow constraints (the same kind as the
``test_mode`` path of the first placement) and needs a false path from the
tester inputs to ``spi_sck``. The other violating endpoints (50 ``RESET_B``
pins in ``u_spi_target``) were there without chains as well.

Clock tree trial
----------------

The stock tree step (``make do-cts``) was run on the stitched placement to get
a netlist with a clock tree. Its timing repair after the tree met hold misses
on every ``SCE`` pin::

   [INFO RSZ-0046] Found 12384 endpoints with hold violations.
   ...
         600 |       0 |       0 |            0 |    +0.1% |  -2.877 | -1684.010 | u_csr.det_frames[2]$_DFFE_PN0P_/SCE

After 600 iterations in about six minutes the worst hold had not moved, and
the run was stopped. The flow SDC gives ``scan_en`` a minimum input delay of
-0.2 ns against the clock at the pin, and the tree puts the flops' clock
3.7 ns behind the pin, while the ``scan_en`` tree takes about 3.2 ns at the
slow corner alone (-0.31 ns of hold there). The flow needs the port-budget
handling of the tree step (the constraints read again with the tree built)
before its hold repair. Whatever hold remains on ``scan_en`` is best mended
at the root of its tree rather than at each of its 6,846 leaves. The
-2.877 ns of the two-corner session is much worse than the slow corner
alone, and was not traced further.

With ``SKIP_CTS_REPAIR_TIMING=1`` the tree step took 1 min 52 s. Around the
four lockup latches the tree gave these hold slacks at the slow corner, with
the flow's 10 ns clock:

.. list-table:: Hold at the lockup latches after the tree
   :header-rows: 1

   * - latch
     - flop to latch
     - latch to next branch
   * - ``scan_lockup_4_0`` (array to verifier)
     - 0.40 ns
     - 5.48 ns
   * - ``scan_lockup_5_0`` (verifier to ``clk``)
     - 0.87 ns
     - 4.91 ns
   * - ``scan_lockup_6_0`` (``clk`` to SPI)
     - 0.55 ns
     - 7.04 ns
   * - ``scan_lockup_6_1`` (SPI to window)
     - 0.50 ns
     - 6.92 ns

The clock arrived 2.9 to 3.8 ns after the pin across the branches, so a
direct link from a late branch into an early one would have had little hold
margin to spare.

Shift simulation
----------------

Netlists were written from the databases with ``write_verilog`` and checked
with ``scripts/check_scan.py``:

.. list-table:: Shift simulation runs
   :header-rows: 1

   * - netlist
     - result
     - time
   * - placed (``3_place.odb``)
     - 9 passed, 0 failed; chains 0 to 5 of 856, 6 and 7 of 855
     - 84 s
   * - after the tree (``4_cts.odb``)
     - 9 passed, 0 failed; the same lengths
     - 93 s
   * - after the tree, the kit's models without the output delay
     - 9 passed, 0 failed
     - 65 s
   * - placed, ``SCD`` of two flops swapped between chains 2 and 5
     - 6 passed, 3 failed, exit 1
     - 75 s
   * - placed, ``SCD`` of one flop of chain 3 left open
     - 7 passed, 2 failed, exit 1
     - 69 s
   * - a netlist that does not exist
     - ``FAIL  netlist ... not found``, exit 1
     - under 1 s

The swap exchanged the scan inputs of the 101st flop of chain 2 and the 301st
of chain 5, so each chain's head ran into the other's tail::

   FAIL  chain 2: scan_out[2] never repeats scan_in[2] (repeats scan_in[5] after 1056 cycles)
   FAIL  chain 5: scan_out[5] never repeats scan_in[5] (repeats scan_in[2] after 656 cycles)
   FAIL  passing chains hold 5134 of 6846 scan flops
   scan shift FAILED: 1776 cycles at 40 ns, 75 s
   6 passed, 3 failed

The open input made the 401st flop of chain 3 and everything behind it
unknown::

   FAIL  chain 3: scan_out[3] never repeats scan_in[3] (unknown from cycle 856)
   FAIL  passing chains hold 5990 of 6846 scan flops

The faulty netlists were made by an odb script on a copy of the placed
database and stayed under ``build/scan``.

On this tree the kit's unchanged models passed as well, since no bit was lost
between flops whose clocks pass different numbers of buffers. The check keeps
the 0.1 ns output delay all the same, because a deeper tree or hold buffers
on the clock can still race in a zero-delay simulation.
