Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their plusargs (``gopak_tb``,
see Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - the host writes a word and raises ``spi_cs_n`` 20 ns after the last
       MOSI bit; a CS reset of the whole SPI domain clears request, address
       and data before the core's synchronizer takes them, and the cleared
       toggle reads as a second request
     - serious
     - ``spi_cs_n`` resets only the frame logic; the hand-off registers keep
       their values and the status byte reports overrun
     - ``test=spi`` (CS raised at the earliest edge, swept over ten 1 ns
       steps of the core clock, then read back)
   * - DR-2
     - a 4 KB weight burst with ``rst_n`` pulsed during byte 100; the SPI
       domain leaves reset mid-frame and byte 101 onward decodes as new
       commands
     - serious
     - ``rst_n`` asserts the frame reset at once and the frame logic stays
       blocked until the next fall of ``spi_cs_n``
     - ``test=resets`` (core reset in mid-burst, then the first access of the
       next frame)
   * - DR-3
     - at 24 lanes a 64-wide layer needs 72 lane slots (88.9% busy) and a
       quarter of W feeds no lane
     - serious
     - LANES is 8 or 16 and every layer width is a multiple of 16
     - first synthesis at both values (runs/), ``FIGURE dense_lane_busy_pct``
       of ``test=workload``
   * - DR-4
     - W (32 KB) cannot hold a verifier of 1.6 million cycles: 2,048 lines x
       128 steps x 16/15 is about 280,000 cycles
     - serious
     - 1.6 million cycles stands as an upper bound; the specification gives
       the reference verifier's weights, steps, MACs and cycles
     - ``FIGURE verify_cycles`` of ``test=workload`` and the goal on
       ``bench_verify_cycles``
   * - DR-5
     - the clock root inside W1 gives about 4.4 mm of clock wire from the west
       pad, 3.35 to 3.55 ns against the 3.5 ns budget
     - serious
     - the root gates sit in the activation spine a third of the way in from
       the west edge
     - the floorplan check (clock root gates fixed in the activation spine,
       run ``place_rtl9``) and ``scripts/check_clock_tree.py`` (record "Clock
       tree"); routed insertion not yet measured
   * - DR-6
     - a three-tap depthwise layer at 16 lanes copies shadows every 3 cycles
       while a one-lane requantizer needs 16
     - moderate
     - an interlock holds the shadow copy; ``requant`` drains four lanes a
       cycle, and a depthwise tap takes two cycles at 16 lanes, so a step
       never waits
     - ``test=workload`` (layers D2, V2 and V4 checked through the posterior
       and the embedding against the reference model)
   * - DR-7
     - a 700 ms keyword frozen at ``wake`` loses its first 234 ms
     - moderate
     - recording continues through the verification and freezes only on
       acceptance, with ``TRIGGER_POS`` marking the trigger; a keyword longer
       than about 500 ms is still clipped by the buffer
     - ``test=workload`` (readback sample by sample), ``test=review``
   * - DR-8
     - FB state and F are unknown after reset; every band, posterior and
       ``wake`` stays X
     - moderate
     - FB state and all of F are cleared after reset; valid counts restart
       after reset and privacy
     - ``test=resets``, ``test=privacy`` and the four-state Icarus run
       ``make check-xprop`` (record "Reset X check")
   * - DR-9
     - 512 inputs of -128 x -128 wrap the 24-bit accumulator
     - moderate
     - a descriptor with more than 511 inputs per output ends the job with
       error code 2
     - ``test=review``
   * - DR-10
     - ``spi_miso`` drives a shared bus while deselected
     - moderate
     - ``sg13g2_IOPadTriOut16mA`` enabled by ``spi_miso_oe`` exactly while
       ``spi_cs_n`` is low
     - ``test=spi`` (high impedance checked on the chip port)
   * - DR-11
     - a 3.0 mm die leaves 23 um a side for the core ring
     - moderate
     - the die is about 3.1 mm, derived from the ring stack
     - the chip floorplan and its TopMetal2 spacing check (record
       ``chip_abstract``)
   * - DR-12
     - an 80 um array spine is 91% full of lane flops before any logic
     - moderate
     - the array spine is about 200 um, and every spine height is derived
       from its cell area
     - spine heights derived from cell area in the floorplan section, and the
       placement runs ``place_rtl6`` to ``place_rtl9`` with no global-route
       overflow
   * - DR-13
     - ``wake`` through a 4 mA pad into 10 pF takes 9.7 ns of its 10 ns bound
     - moderate
     - ``sg13g2_IOPadOut16mA`` with the ``wake`` flop at the east edge
     - placed timing of the bound on ``wake`` (+1.25 ns in ``place_rtl9``, the
       flop fixed beside its pin); chip-level sign-off timing not yet run

Second review
-------------

A second reading of the plan gave three more cases, found by reasoning, with
nothing run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - freezing the rewind buffer at every trigger drops samples during each
       rejected verification, and the host later reads 8,192 samples marked
       valid that are spliced inside the keyword
     - serious
     - the buffer freezes only on acceptance and reports the trigger
       position; ``REWIND_VALID`` restarts whenever recording resumes after a
       freeze
     - ``test=review`` (a rejected verification leaves recording continuous,
       then an accepted one freezes)
   * - R2-2
     - without a bias or activation, every layer computes sat(scale x W x);
       max(0, x - 50) cannot be expressed and stacked layers collapse into
       one linear map
     - serious
     - ``requant`` adds a 24-bit per-channel bias into a 25-bit sum and has a
       ReLU select; the parameters sit in W and are read at the start of
       each group
     - ``test=workload`` (reference layers with non-zero biases and ReLU,
       checked against the model)
   * - R2-3
     - the SPI request toggle is held across frames while a core reset clears
       the core's copy, so the last write is replayed after the reset
     - serious
     - ``rst_n`` clears the request toggle together with the core's
       synchronizer and copy; ``spi_cs_n`` leaves it alone
     - ``test=resets`` (reset after an odd number of writes; the register
       keeps its reset value)

Third review: clock gates inferred in synthesis
-----------------------------------------------

To bring the listening power under the limit, synthesis now puts every group
of four or more flops on ``clk`` that share an enable behind an
``sg13g2_slgcp_1`` of its own (``flow/synth_clockgate.tcl``). Floorplanning
moves each gate's test enable from the tie cell to ``scan_en``
(``flow/scan_and_size.tcl``), chain stitching counts a flop behind such a gate
in the always-on branch (``flow/scan_stitch.tcl``), and
``scripts/check_clock_tree.py`` reports those flops there too. Ahead of the
clock tree, ``flow/clock_gate_split.tcl`` gives every group of at most eight
of a gate's flops a copy of the gate, so the tree holds 84 inferred gates
where synthesis made 32. We read the change against the requirements, the RTL
of ``csr``, ``rewind_buf`` (with ``sram_port``), ``mbist``, ``spi_target``,
``i2s_rx``, ``synchronizer``, ``clock_ctrl`` and ``clock_gate``, the crossing
entries of the core's sign-off configuration and the kit's Liberty of the
gate, and worked cases through it as in the reviews above.

This review also ran checks, all on builds of the committed RTL with the
changed flow. The synthesized netlist came out byte for byte as in the run
record "Clock gating probe: inferred gates on the always-on clock", with 32
gates in front of 596 of the 718 flops on ``clk``. The trees ``ctsA`` (gates
as synthesized) and ``ctsC`` (gates split) are those of the run record "Clock
gates in synthesis and the tree around them". Enable timing was read with the
flow's cell Liberty, as sign-off reads it. What was run:

- a walk of the synthesized netlist that lists every inferred gate with its
  flops and the flops and pins that its enable comes from, and flags a source
  that is not on ``clk`` or one of its root-gated branches, or that is an
  asynchronous pin (table at the end). It flagged none of the 32 gates. On a
  copy of the netlist in which one gate's enable was tied to ``i2s_sd`` and
  another's to ``u_spi_target.request_toggle``, it flagged both;
- OpenSTA on the synthesized netlist with ideal clocks, and on ``ctsC`` with
  placement estimates, for the enable paths;
- ``scripts/check_mbist.py`` and ``scripts/check_reset_xprop.py`` with the
  synthesized netlist as the core (both pass);
- ``scripts/check_scan.py`` on the netlists of ``ctsA`` and ``ctsC`` (all
  eight chains of 724 flops pass in both, and with the 32 test enables of
  ``ctsA`` tied low chains 5 and 6 fail);
- ``scripts/check_clock_tree.py --estimate placement`` on ``ctsA``, ``ctsC``
  and ``cts_rtl9``, the last ungated tree whose database is kept;
- ``scripts/check_power_ratio.py`` without parasitics on ``ctsA``, ``ctsC``
  and the final netlist of ``route_rtl10``, with the power of every instance
  grouped by the clock that reaches it.

.. list-table:: Clock tree on placement estimates, slow corner (ns)
   :header-rows: 1

   * - tree
     - insertion from the pad
     - skew
     - always-on branch
     - delay buffers on the free-running clock
   * - ``cts_rtl9``, ungated
     - 3.308
     - 0.554
     - 2.602 to 2.944
     - 22
   * - ``ctsA``, 32 gates
     - 3.617
     - 0.657
     - 2.774 to 3.286
     - 81
   * - ``ctsC``, 84 gates
     - 3.327
     - 0.533
     - 2.604 to 2.926
     - 55

.. list-table:: Listening power by group, typical corner, no wires (mW)
   :header-rows: 1

   * - group
     - ``route_rtl10``, ungated
     - ``ctsA``
     - ``ctsC``
   * - clock buffers on the free-running clock
     - 3.432
     - 1.415
     - 1.834
   * - delay buffers on the free-running clock
     - 0.341
     - 1.379
     - 0.942
   * - flops on the free-running clock
     - 3.038 (718 flops)
     - 0.522 (122 flops)
     - 0.522 (122 flops)
   * - window branch, flops and tree
     - 0.444
     - 0.436
     - 0.436
   * - inferred gates, their subtrees and flops
     - none
     - 0.050
     - 0.129
   * - logic, root gates and the other branches
     - 0.047
     - 0.042
     - 0.042
   * - all standard cells
     - 7.302
     - 3.844
     - 3.906
   * - verifying, all standard cells
     - 42.195
     - 39.283
     - 39.624
   * - ratio
     - 17.30%
     - 9.79%
     - 9.86%

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - in ``ctsA`` the read register of RB0 (64 flops, spread 763 um along
       the macro's edge) hangs behind one ``sg13g2_slgcp_1``, which comes in
       one drive strength only. The gate and the two tree levels below it
       take about 0.9 ns, the tree builder balances the rest of the tree
       against that with delay buffers, and the insertion from the pad comes
       to 3.617 ns against the limit of 3.5
     - serious
     - fixed by ``flow/clock_gate_split.tcl``, part of the change. In
       ``ctsC`` every gate leads its flops by 0.47 to 0.63 ns, the insertion
       is 3.327 ns and the skew 0.533 ns
     - ``make check-clock-tree`` on placement estimates (``ctsA``,
       ``ctsC``). The routed core is not yet measured
   * - R3-2
     - with ``scan_en`` high through shift every inferred gate is open, so a
       stuck-at fault on a gate's enable side passes the chain test. With
       the enable of the gate in front of ``rewind_ptr``, ``mem_din`` and
       ``mem_fields`` stuck at 1, the rewind pointer advances in every cycle.
       With it stuck at 0, every sample is written to the same word with
       stale data. Neither the chain test nor the memory self-test sees
       either
     - moderate
     - accepted. The project's test is a chain shift, as the requirements
       ask, and the enable multiplexers that the gates replace had the same
       untested faults. The scan document must say that capture, and with
       it every enable and the gates' latches, is not tested
     - nothing covers the enable side. A missing or stuck-low test enable is
       covered by ``make check-scan-final``, seen failing above
   * - R3-3
     - a flop behind an inferred gate still needs its clock from the
       free-running tree up to the gate, and the balancing adds delay
       buffers there. In ``ctsC`` the free-running tree with its 55 delay
       buffers (22 at ``cts_rtl9``) draws 2.78 of the 3.91 mW of listening
       power, and the delay buffers alone 0.94 mW. The probe's figures had
       no tree and showed the window branch as the largest part, which it
       is not (0.44 mW)
     - minor
     - accepted. The ratio falls from 17.30% to 9.86% by the same method.
       If more margin is wanted, the delay buffers are the next target,
       because every one is a ``sg13g2_buf_16`` toggling in every cycle
     - ``make check-power-ratio`` on the routed core (the figures above
       have no wire capacitance)
   * - R3-4
     - a gate closes on the rising edge at its own clock pin, 0.47 to
       0.63 ns ahead of its flops in ``ctsC``, so its enable loses that
       time. The longest cone is the register write decode from
       ``u_spi_target.hb_addr`` into the gate of ``seq_error`` (2.82 ns with
       ideal clocks), and 9 gates take enables from flops on the array and
       window branches. Hold is least where a flop drives the enable
       directly (``read_issued``, ``det_start``, the MBIST state), 0.25 ns
       with ideal clocks. ``scan_en`` now also reaches the 84 test enables,
       which have their own hold check against the gate's clock in shift
       mode
     - minor
     - none needed. The flow and sign-off time the enable and test enable of
       every gate from the Liberty's setup and hold tables, as clock gating
       check endpoints. In ``ctsC`` the worst enable has 3.27 ns of setup
       slack and 1.01 ns of hold slack at the slow corner, and the test
       enables hang on the same hold delay (a ``sg13g2_dlygate4sd3_1`` and
       up to eleven buffers) as the scan flops' own
     - sign-off timing in every mode and corner on the routed core (not yet
       run)
   * - R3-5
     - the counters in ``csr`` lose their enable multiplexers, and synthesis
       now maps the incrementer of ``verify_cycles`` as a longer carry chain
       (-0.97 ns to bit 31 with ideal clocks and no wires, against -0.05 ns
       without the gates). After repair it is the worst setup path of
       ``ctsC``, +0.06 ns at ``verify_cycles[30]``, where sign-off gave the
       same register +2.98 ns on ``route_rtl10``
     - minor
     - accepted. The flow's repair closes it, and the path is a counter
       that only the host reads
     - sign-off timing on the routed core (not yet run)
   * - R3-6
     - ``flow/clock_gate_split.tcl`` halves a gate's flops at the median
       of the longer side until a group holds eight, whatever its size. The
       gate in front of ``rewind_ptr``, ``mem_din`` and ``mem_fields`` has
       flops beside RB0 and RB1 in the front-end spine and in the east
       column, and its first copy keeps eight of them over a half-perimeter
       of 768 um, up to 486 um from the copy and in more than one clock
       region. The flops still spread by only 0.05 ns on placement
       estimates, but this is the kind of tree that detoured over the
       macros before the region buffers
     - minor
     - accepted. The split stops on the flop count alone, with no test of
       clock region or cluster diameter. The always-on branch, where this
       gate lies, spreads by 0.186 ns at the slow corner in run
       ``release_1_4``, whose skew over all sinks is 0.339 ns against
       the limit of 0.7 ns (back-end notes, Results)
     - ``make check-clock-tree`` on the routed core
   * - R3-7
     - a chain step from an ungated always-on flop to a flop behind an
       inferred gate captures later by the gate and its subtree, and
       ``flow/scan_stitch.tcl`` adds no lockup latch there
     - minor
     - accepted. The step lies inside one branch, where the flow's hold
       repair adds the delay, as it does within the root-gated branches. A
       latch at every change of gate would add dozens of latches
     - hold in shift mode at the fast corner in sign-off (the scan check is
       zero-delay and does not see it)
   * - R3-8
     - the synchronized ``i2s_sck`` and ``i2s_ws`` feed the enables of the
       three I2S gates, the synchronized ``gpio_in`` those of three rewind
       buffer gates and the synchronized ``mbist_en`` that of the MBIST
       address gate. A late resolution of the second stage now reaches a
       gate's latch rather than a flop's multiplexer, and that latch closes
       earlier than a flop would sample
     - minor
     - accepted. The second stage still has a 10 ns cycle, less the gate's
       lead, to resolve. No enable comes from a flop on ``spi_sck``, the SPI
       clock mux or a pin. The hand-off registers ``hb_we``, ``hb_addr``,
       ``hb_wdata`` and ``read_data`` now load through gates whose enables
       come from ``u_request_sync.q`` and ``hb_done``, which their qualified
       crossing entries allow
     - the netlist walk above (seen failing on a bad netlist), and sign-off's
       crossing check on the routed core
   * - R3-9
     - the documents still describe an always-on branch without gates: the
       specification's "Clocks, resets and modes", the scan document (three
       root gates opened by ``scan_en``), the section "Clock tree" of the
       back end, and the reason of the core's inserted-logic entry in
       sign-off. The gates carry synthesis numbers (``_183357_`` to
       ``_183388_``, and ``_split1`` and so on for the copies) that change
       with any change of the netlist, so no exception or pending row can
       name one
     - minor
     - accepted. The documents describe the inferred gates and why they are
       not in the RTL behind ``clock_gate``. The gates keep the names that
       synthesis gives them, and no exception or pending row names one
     - nothing

We looked for a flop that needs an edge while its inferred enable is low, and
found none. Yosys takes each enable from the flop's own hold multiplexer, so an
edge is dropped only in a cycle in which the RTL keeps the register's value.
Every gated flop has an asynchronous reset, which acts without a clock, and no
synchronizer stage is gated, since none has a hold multiplexer. What this does
not guarantee is the enable's timing at the gate (R3-4), scan capture (R3-2),
and agreement in four-state simulation, where an unknown enable makes a whole
group unknown while the RTL's multiplexer may keep its value. Every enable here
starts at flops on ``rst_n``, and the reset X check passes on the synthesized
netlist. In MBIST mode ``mbist_en`` opens only the root gates, and that is
enough, because the MBIST registers load through their own enables and the read
registers of RB0 and RB1 load on ``read_issued``, which includes the BIST read.
The memory self-test passes on the synthesized netlist with the kit's models
and with each stuck-at fault. ``test_mode`` moves only the SPI flops and
resets, and no SPI flop is gated, since the synthesis script strips the enables
of every flop off ``clk`` before the gates are inferred. The copies that
``flow/clock_gate_split.tcl`` adds share the enable, clock and test enable nets
of their gate. Sign-off's gate-level runs and its equivalence check have not
yet run on a netlist with inferred gates.

.. list-table:: Inferred gates of the synthesized netlist
   :header-rows: 1
   :widths: 16 42 42

   * - gate
     - registers behind it (flops)
     - sources of its enable
   * - ``_183357_``
     - ``u_mbist.bist_addr``, ``bist_data``, ``bist_write`` (12)
     - ``u_mbist.state``
   * - ``_183358_``
     - ``u_mbist.address`` (10)
     - ``u_mbist.state``, ``element``, ``second_op``, ``u_enable_sync.q``
   * - ``_183359_`` to ``_183367_``
     - ``u_csr.det_schedule`` (8), ``ver_schedule`` (8), ``smooth_window``
       (4), ``smooth_threshold`` (8 and 4), ``theta`` (8 and 8), ``ctrl``
       (4), ``det_frames`` (8)
     - ``u_spi_target.hb_req``, ``hb_we`` and ``hb_addr``
   * - ``_183368_``
     - ``u_csr.newest_slot`` (7)
     - as above, and ``u_feature_window.frame_written`` (window branch)
   * - ``_183369_``
     - ``u_csr.seq_error`` (15)
     - as above with ``hb_wdata[3]``, ``u_csr.error_flag`` and
       ``u_array.u_sequencer.job_error`` (array branch)
   * - ``_183370_``
     - ``u_csr.verify_cycles`` (32)
     - ``u_array.u_sequencer.ver_start`` (array branch),
       ``u_csr.verifier_running``
   * - ``_183371_``
     - ``u_csr.det_runs`` (32)
     - ``u_array.u_sequencer.det_start`` (array branch)
   * - ``_183372_``, ``_183373_``
     - ``u_csr.trigger_count`` (16), ``ignored_count`` (16)
     - ``u_smoother.trigger`` (array branch), and ``u_csr.verifier_running``
       for the second
   * - ``_183374_``
     - ``u_csr.hb_rdata`` (8)
     - ``u_csr.local_pending`` and the five ``host_*_req``, the acknowledges
       or host states of the five memory owners (array and window branches,
       rewind buffer)
   * - ``_183375_``
     - ``u_csr.host_addr``, ``host_wdata``, ``host_we``, ``read_word`` (56)
     - ``u_spi_target.hb_req``
   * - ``_183376_``, ``_183377_``
     - ``u_csr.dense_slots`` (29), ``dense_busy`` (29)
     - ``u_array.u_sequencer.ver_start`` with ``dense_slot`` or
       ``dense_mac`` (array branch)
   * - ``_183378_``
     - ``u_rewind_buf.rewind_valid`` (14)
     - ``u_i2s_rx.sample_strobe``, ``u_csr.ctrl[3]``,
       ``u_csr.u_privacy_sync.q``, ``rewind_release``, ``rewind_restart``,
       ``u_rewind_buf.frozen``, ``record_last``, ``rewind_valid[13]``
   * - ``_183379_``
     - ``u_rewind_buf.trigger_pos`` (13)
     - ``u_csr.rewind_trigger``, ``u_rewind_buf.frozen``
   * - ``_183380_``
     - ``u_rewind_buf.mem_addr`` (10)
     - the sources of ``_183381_``, ``u_csr.host_rb_req``, ``host_we``,
       ``u_rewind_buf.read_wait``, ``read_pipe``, ``host_ack``
   * - ``_183381_``
     - ``u_rewind_buf.rewind_ptr`` (13), ``mem_din`` (16), ``mem_fields``
       (4)
     - ``u_i2s_rx.sample_strobe``, ``u_csr.ctrl[3]``,
       ``u_csr.u_privacy_sync.q``, ``u_rewind_buf.frozen``
   * - ``_183382_``, ``_183383_``
     - ``dout`` of ``u_rewind_buf.u_rb0.u_port`` and ``u_rb1.u_port`` (64
       each)
     - the ``read_issued`` of the same port
   * - ``_183384_``, ``_183385_``
     - ``u_i2s_rx.bit_count`` (4), ``shift`` (15)
     - ``u_i2s_rx.u_sync_sck.q``, ``u_sync_ws.q``, ``sck_last``,
       ``ws_last``, ``slot_active``
   * - ``_183386_``
     - ``u_i2s_rx.sample`` (16)
     - ``u_i2s_rx.u_sync_sck.q``, ``sck_last``, ``slot_active``,
       ``bit_count``
   * - ``_183387_``
     - ``u_spi_target.hb_addr``, ``hb_wdata``, ``hb_we`` (33)
     - ``u_spi_target.u_request_sync.q``, ``request_seen``
   * - ``_183388_``
     - ``u_spi_target.read_data`` (8)
     - ``u_csr.hb_done``, ``u_spi_target.hb_we``
