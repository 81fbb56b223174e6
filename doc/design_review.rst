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
