Flat timing across the hierarchy on route_rtl10 and chip_rtl10
==============================================================

``scripts/check_flat_timing.py`` links ``gopak_chip`` with the routed
``gopak_core`` netlist inside, reads sign-off's extraction of both levels and
times setup and hold in ``func``, ``shift`` and ``mbist`` at the slow and fast
corners, one OpenSTA session per mode and corner. Its inputs were the layouts
and parasitics of the sign-off runs ``gopak_core`` (core run ``route_rtl10``)
and ``gopak_chip`` (chip run ``chip_rtl10``). The earlier result, setup
-0.117 ns at the slow corner with 900 drivers unannotated, was not trusted.
This record traces both and gives the figures that the reworked check
produces.

Drivers without parasitics
--------------------------

With the core's SPEF read under ``-path u_core`` and the chip's SPEF on top,
``report_parasitic_annotation -report_unannotated`` listed these::

   Found 900 unannotated drivers.
    clk
    gpio_in
    ...
   Found 33 partially unannotated drivers.
    u_core/output673/X
     antenna_u_pad_spi_miso_u_cell_c2p/A
     u_pad_spi_miso.u_cell/c2p

None of them comes from a name that fails to match. Escaped names, bus bits
and the divider all agree, and every other net of the core is annotated under
``-path``. The 900 drivers fall into three groups:

.. list-table:: Unannotated drivers
   :header-rows: 1

   * - drivers
     - count
     - cause
   * - outputs of spare cells (``Y``, ``X``, ``Q``, ``Q_N``)
     - 728
     - no net at all, so nothing to annotate
   * - outputs of the clock tree's load cells (``clkload*``)
     - 140
     - no net at all
   * - die pins and output pads' ``pad`` pins
     - 32
     - the net from a die pin to its pad is a special net without wire in the
       chip's DEF, because the bond pad lies on the pad's own pin, so the
       extractor writes nothing for it

The 33 partly annotated drivers drive the 33 nets that cross ``u_core``'s
pins. OpenSTA times a driver with the parasitics of its own level's net, so
each half of such a net stood alone. The ``clk`` pad saw neither the core's
wire nor its root buffer, and each core output buffer saw neither the ring
wiring nor its antenna diode and pad pin.

The fix
-------

The script now joins both extractions into one flat SPEF for each corner. The
core's names go under ``u_core/``, and each of the 33 core nets on a port is
merged into the chip net on the matching ``u_core`` pin, with one node where
the two meet. The join refuses SPEF files whose units or delimiters differ,
and any section it does not read. A session then fails on any loaded net
without parasitics, with one exception. A net may go without parasitics where
the chip's DEF has no wire on it, which is the case for the 32 die-pin nets.
It also fails on anything that ``check_setup`` reports, except unclocked
registers that drive nothing (the 52 spare flops). Every session now reads::

   PASS  parasitics func slow: 868 unloaded drivers, 32 pad nets without wire, 0 loaded nets and 0 partial nets unannotated
   PASS  setup check func slow: clean, 52 unclocked registers without fanout

Between registers the slack stays within 0.1 ps, except on the half-cycle
paths through the scan lockup latches, which move by up to 8 ps. Paths
through the core's pins move further, because each side now sees the other's
load:

.. list-table:: Core SPEF under -path against the joined SPEF, ``func`` (ns)
   :header-rows: 1

   * - path
     - corner
     - under ``-path``
     - joined
   * - setup to ``spi_miso``
     - slow
     - 13.649
     - 12.714
   * - setup to ``spi_miso``
     - fast
     - 17.122
     - 16.787
   * - setup to ``mbist_fail``
     - slow
     - 7.232
     - 6.962
   * - ``spi_cs_n`` to ``u_spi_target.address[9]``, recovery
     - slow
     - 18.645
     - 18.873
   * - ``spi_cs_n`` to ``u_spi_target.shift_out[3]``, removal
     - slow
     - 4.232
     - 3.974

The last two rows move because ``spi_sck`` reaches the SPI flops 0.23 to
0.26 ns later once its pad drives the core's side of the net too.

Results
-------

The check was run with ``python3 scripts/check_flat_timing.py``. It passes in
every mode and corner (exit 0, WNS and TNS 0 throughout). It took about one
minute on two threads, and each session needed about 0.46 GB. The standard
cells were timed by the Liberty that the flow and sign-off read (the copy in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The constraints were
those of the working tree at the time of the run, whose ``gopak_chip.sdc``
puts 9.5 pF on the outputs (10 pF on ``wake``) where the sign-off run
``gopak_chip`` had 10 pF on all of them.

.. list-table:: Flat timing of route_rtl10 in chip_rtl10 (worst slack, ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - ``func``
     - slow
     - 0.064
     - ``u_weight_mem.loaded_macro[0]`` to ``u_verifier_post.operand[2]``
     - 0.162
     - ``u_verifier_post.a_rd_addr[7]`` to ``u_act_mem.u_a0.u_macro``
   * - ``func``
     - fast
     - 3.412
     - ``scan_lockup_3_0`` to ``u_verifier_post.norm_product[25]``
     - 0.029
     - ``u_requant.s2_shift[2]`` to ``u_requant.s2_high[29]``
   * - ``shift``
     - slow
     - 0.774
     - ``spi_cs_n`` to ``spi_miso``
     - 0.162
     - as in ``func``
   * - ``shift``
     - fast
     - 4.328
     - ``spi_cs_n`` to ``spi_miso``
     - 0.029
     - as in ``func``
   * - ``mbist``
     - slow
     - 0.064
     - as in ``func``
     - 0.162
     - as in ``func``
   * - ``mbist``
     - fast
     - 3.412
     - as in ``func``
     - 0.029
     - as in ``func``

Against the core's sign-off
---------------------------

Sign-off's figures in ``gopak_core`` for ``func`` at the slow corner are the
same paths at 0.0639 ns setup and 0.1624 ns hold. Elsewhere its worst items
are port paths, whose budgets differ from the chip's, so we compared register
to register. A core session of our own (core netlist and SPEF, the core's
mode constraints) gives the same slack as sign-off, to the 0.1 ps that it
prints, on all 91 register paths that sign-off lists for the three modes at
both corners. We took the worst path to every register endpoint in that
session and in the flat one.

.. list-table:: Worst setup and hold slack, core sign-off against register paths (ns)
   :header-rows: 1

   * - mode, corner
     - ``gopak_core`` setup
     - ``gopak_core`` hold
     - core alone, register paths
     - flat, register paths
   * - ``func``, slow
     - 0.0639, register path
     - 0.1624, register path
     - 0.0639, 0.1624
     - 0.0639, 0.1624
   * - ``func``, fast
     - 1.3866, ``wake`` output
     - -0.0150, ``scan_in[3]`` input
     - 4.3459, 0.0287
     - 3.4122, 0.0287
   * - ``shift``, slow
     - 0.2837, ``spi_cs_n`` to ``spi_miso_oe``
     - 0.1624, register path
     - 17.2300, 0.1624
     - 16.0048, 0.1624
   * - ``shift``, fast
     - 0.8752, ``spi_cs_n`` to ``spi_miso_oe``
     - -0.0150, ``scan_in[3]`` input
     - 18.5751, 0.0287
     - 17.6406, 0.0287

``mbist`` gives the figures of ``func``. The worst register setup differs by
more than 10 ps at the fast corner and in ``shift``, where it starts at a scan
lockup latch. Over all endpoints, only those of the four lockup latches
differ by more than 10 ps:

.. list-table:: Register endpoints, flat against the core alone
   :header-rows: 1

   * - mode
     - endpoints (setup, hold)
     - within 10 ps
     - more than 10 ps apart
   * - ``func``, ``mbist``
     - 19,437, 19,432
     - all but 6 (setup) and 2 (hold)
     - paths into and out of the four scan lockup latches
   * - ``shift``
     - 13,738, 13,738
     - all but 8 (setup) and 4 (hold)
     - the same latches

The endpoints apart are those of ``scan_lockup_3_0``, ``5_0``, ``6_0`` and
``6_1``, which are transparent while their clock is low. Flat, their inputs
gain 0.84 to 1.14 ns and the flops after them lose 0.93 to 1.22 ns, for
example ``norm_product[25]`` at 2.521 ns against 3.745 ns at the slow corner.
The cause is the input pad. ``sg13g2_IOPadIn`` passes a falling edge far more
slowly than a rising one (at 1 ns input transition, 1.312 against 0.174 ns
slow, 0.946 against 0.066 ns fast), so the clock's low phase at the core is
about 1.1 ns shorter at the slow corner. The core's constraints drive ``clk``
and ``spi_sck`` from ``sg13g2_buf_2`` and never see it. The smallest slack on
these paths is 2.52 ns, so nothing fails.

The earlier -0.117 ns
---------------------

The old script on the same builds still gives -0.117 ns, and so does the new
one with ``--kit-liberty``. The missing parasitics had no part in it. The old
script read the standard cells from ``$PDK_ROOT``, whose Liberty is revision
0.1.4, while the flow and sign-off read revision 0.1.3. Its stages on the
``operand[2]`` path are 0.4 to 6.4% slower at the slow corner, which costs the
path 0.181 ns:

.. list-table:: Flat timing by Liberty revision (ns)
   :header-rows: 1

   * - figure
     - 0.1.3, flow and sign-off
     - 0.1.4, ``--kit-liberty``
   * - setup, ``func`` and ``mbist``, slow
     - 0.064
     - -0.117 (TNS -0.259, 6 endpoints)
   * - hold, ``func``, slow
     - 0.162
     - 0.087
   * - setup, ``func``, fast
     - 3.412
     - 3.373
   * - hold, every mode, fast
     - 0.029
     - 0.004
   * - setup, ``shift``, slow
     - 0.774
     - 0.763

By the newer revision the core misses setup at six endpoints:
``operand[2]`` by 0.117 ns, ``u_weight_mem.host_rdata[2]`` by 0.056 ns and
``u_requant.s1_value[41]``, ``[28]``, ``[44]`` and ``[30]`` by 0.037 to
0.005 ns. The ``operand[2]`` path leans on three weak drivers of long nets::

   Fanout    Cap    Slew   Delay    Time   Description
        4  0.289   1.820   1.328   4.390 ^ u_core/fanout18214/X (sg13g2_buf_1)
        4  0.205   1.893   1.704   8.634 v u_core/_131871_/Y (sg13g2_nand2_1)
        3  0.106   1.056   1.456  10.090 ^ u_core/_131873_/Y (sg13g2_inv_1)

The check keeps the flow's revision so that it compares with sign-off. The
revision to design against should be chosen once for the flow, sign-off and
the core's timing views. ``flow/views.tcl`` reads the kit's 0.1.4 today, and
the flow 0.1.3. With 0.1.4, these three stages, which take 4.5 ns of the
path, are where to gain the 0.117 ns, by larger drives or by splitting their
loads.

Through the core's timing view
------------------------------

The chip's sign-off times ``u_core`` by its Liberty view. We timed the chip
that way ourselves, in ``func`` with the same constraints, and compared the
worst path from each port with the flat session. The view is optimistic at
the core's inputs. On ``scan_in`` its setup slack is 0.36 to 0.46 ns larger
than flat at the slow corner and 0.06 to 0.17 ns larger at fast. Its hold
slack is larger by up to 0.23 ns slow and 0.14 ns fast, for example
``scan_in[1]`` at fast with 0.338 ns by the view and 0.219 ns flat. With the
derates taken out of the flat session, the ``scan_in`` figures come within
0.09 ns of the view's. So the view's setup and hold arcs evidently carry no
on-chip variation on the core's internal clock and data paths, and the chip
derates only the view's delay arcs. The synchronized inputs (``gpio_in``,
``i2s_*``, ``rst_n``) stay 0.4 to 0.8 ns apart even without derates, which we
have not traced. ``wake`` is 2.4 ns better flat, since the core's budget for
it charges the clock insertion that the view adds. Every one of these paths
passes flat.

Bad inputs
----------

The check was run three times on damaged inputs, and failed each time with
exit 1:

* A core SPEF for the slow corner without 100 loaded nets::

     FAIL  parasitics func slow: 868 unloaded drivers, 32 pad nets without wire, 100 loaded nets and 0 partial nets unannotated; 100 loaded nets without parasitics: u_core/_094048_/Y on u_core/_010518_, ...

* A chip SPEF without ``core_clk``, so that the join found 32 nets::

     FAIL  parasitics func slow: ... 1 loaded nets without parasitics: u_pad_clk.u_cell/p2c on core_clk

* A chip SPEF with ``*C_UNIT 1 PF`` against the core's 1.12 PF::

     FAIL  parasitics, slow: *C_UNIT differs: 1 PF in ..., 1.12 PF in .../gopak_core/parasitics/slow_1p08V_125C.spef

``tests/test_flat_timing.py`` checks the join and the verdicts on small
hand-written files, and ``make check-flat-timing`` runs it first. It failed
once with the core's half left out of the join, and once with every
unannotated driver accepted.

Not checked
-----------

* The typical corner, which the script does not time.
* Crosstalk. Coupling capacitance is grounded, as in sign-off.
* The memories' Liberty. The script reads the platform's files, while
  sign-off reads copies whose ``max_capacitance`` it has rewritten. Timing
  arcs are the same, but limits were not compared.
* Why the synchronized inputs differ between the view and flat timing.
