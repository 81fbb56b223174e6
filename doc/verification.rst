Verification
============

The chip is verified by one self-checking testbench, ``gopak_tb`` in
``tb/gopak_tb.sv``, written from the interface and the specification alone.
It drives only the ports of ``gopak_chip`` and sees the design only through
them: every result is read back over SPI, and ``wake``, ``spi_miso`` and the
self-test outputs are watched at the pads. Expected values come from the
reference model's vectors in ``tests/cases/``, and W is loaded from the image
that matches the lane count read from ``LANES``.

The bench has three parts. An SPI host runs mode 0 at 25 MHz and raises
``spi_cs_n`` one SCK cycle after the last rising edge, with the minimum gap of
40 ns between frames. From the status byte on it checks the full-cycle MISO
timing: the level seen 10 ns after a rising edge must still be there when the
host samples it at the next one. An I2S source sends the left slot MSB first,
one bit clock after ``i2s_ws`` falls. A watchdog ends any run that hangs. Every
mismatch prints ``BENCH FAIL`` with the register, address or sample, the
expected and the seen value, and calls ``$error``. A run passes when its last
line is ``BENCH PASS``.

Running the bench
-----------------

The bench runs through sign-off, which builds it with Verilator and runs each
entry of the bench's plusargs in ``designs/gopak_chip.json``:

.. code-block:: text

   signoff run signoff/gopak_chip.toml --only design,bench

All runs together take about 25 s. The workload streams audio at 16 kHz with
32-bit slots, so a sample takes 6,250 cycles as in use. The other runs that
need frames use the fastest I2S timing the interface allows, a 4 MHz bit clock
with 16-bit slots (800 core cycles a sample), so that a frame takes 1.28 ms.

The workload prints the figures that sign-off and the power analysis read:
``verify_cycles``, ``lanes`` and ``dense_lane_busy_pct`` from the chip's
counters, and two windows in ns. The listening window runs from the 96th to
the 128th streamed sample, when the filterbank works and no job and no host
access runs. The verification window runs from the start of the verifier job
(the rise of ``wake`` less ``VERIFY_CYCLES``) to the rise of ``wake``.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what it checks
     - rule or review case
   * - ``+test=workload``
     - FB coefficients, W, the F preload, ``FRAMES``, the schedules,
       ``DET_FRAMES``, ``SMOOTH`` and ``THETA`` loaded over SPI; audio at the
       real rate with listen, detect, verify and record set; the new frame's
       features in F slot 127, ``FRAMES``, the posterior, match index and
       compared count in ``RESULT``, ``DOT0`` to ``DOT3``, ``EMB_NORM``, the
       64 embedding bytes in A0, ``DET_RUNS``, ``TRIGGERS``; ``DENSE_BUSY``
       against the model's dense multiply-accumulates; the rewind snapshot
       sample by sample against the audio sent, with ``TRIGGER_POS`` after the
       160th sample; the snapshot held while audio goes on; release, the fall
       of ``wake`` and recording resumed from zero
     - Data flow, Frames and log energy, Layer semantics (bias, ReLU, 3-tap
       depthwise), Pooling and scoring, Rewind buffer; DR-3, DR-4, DR-6,
       DR-7
   * - ``+test=spi``
     - reset values of every register; every RW register with four
       patterns and its reserved bits; writes to read-only registers; byte
       writes and byte reads; ``COMMAND`` reads as zero; unmapped addresses
       read zero and alias nothing; frames with other commands are ignored;
       address wrap at 24 bits and reads across region boundaries; W at both
       macro pairs, A0, A1, F, FB coefficient and state words; RB read at any
       time with writes ignored; refusals with ``STATUS.conflict`` while a
       run holds the sequencer (W write and read, A0, A1, F) while FB, RB
       and registers stay open; a ``run_detector`` held during a run;
       ``spi_cs_n`` raised at the earliest edge after a write in ten phases
       of ``clk``, then read back
     - SPI protocol, Address map, Registers, Where requests meet; DR-1,
       DR-10
   * - ``+test=resets +seed=1``
     - ``spi_cs_n`` alone: frames cut in the address, inside and right after
       a data byte, inside a read and inside a W burst; back-to-back frames
       at the minimum gap from random phases; an odd number of byte requests
       followed by ``spi_cs_n`` high replays nothing; ``rst_n`` swept in 10 ns
       steps over a byte hand-off, from 40 ns before its last edge to 240 ns
       after, with a register target (always its reset value) and a W target
       (old or new value, neighbours untouched); an odd number of requests
       followed by a core reset leaves the reset value
     - Resets and privacy, Reset lengths, Where requests meet; DR-1
   * - ``+test=resets +seed=2``
     - ``rst_n`` at its minimum length from a random start state: every
       register at its reset value, FB and F refused while ``init_busy`` is
       high, FB state and all of F cleared, W and A kept; a reset inside a
       register burst and a W burst, then the next frame; frames inside a
       long reset (status not ready, data zero, writes dropped); a frame that
       starts in reset and ends after it; the first access 5 to 30 ns after
       ``rst_n`` rises; both resets at their minimum lengths together; a
       reset in byte 100 of a 4 KB burst whose data looks like frames, then a
       correct access in the next frame
     - Resets and privacy, Reset lengths; DR-2, DR-8
   * - ``+test=rarity +seed=1``, ``+seed=2``
     - random host traffic and audio with each action weighted toward the
       abstract states {``wake``, frozen, busy, host reading RB, privacy}
       seen least, including composite actions aimed at a trigger during a
       rewind read and a release during a verification; at every step
       ``wake`` against ``STATUS``, a frozen snapshot held until release, a
       frozen readback exactly the audio sent, consecutive audio in a live
       readback, no recording while it cannot happen, one trigger for each
       detector run, the smoothed sum against the posterior, ``RESULT``
       against the accept rule for the ``THETA`` in force, refused W writes;
       prints the visits of each state and the hits of each rare handoff
     - Where requests meet, Rewind buffer, Smoother, Pooling and scoring
   * - ``+test=mbist``
     - the self-test from idle and during a run: ``mbist_done`` after 10,240
       to 10,600 cycles, ``mbist_fail`` low, ``MBIST`` with ``mbist_done``
       high and after ``mbist_en`` falls, then a reset and functional use
     - Self-test
   * - ``+test=privacy``
     - a first frame from cleared state; part of a second frame, then
       ``gpio_in`` high: ``STATUS.privacy``, no recording and no frames;
       after release ``REWIND_VALID`` and the valid frame count restart, 159
       samples end no frame and the 160th does, its features equal the
       first frame's (filter state cleared), and the rewind readback holds
       only audio sent after privacy
     - Resets and privacy, Frames and log energy, Clearing; DR-8
   * - ``+test=review``
     - a descriptor with 512 inputs per output (and with 2 taps of 256
       channels) refused with code 2 and no output written, 511 accepted;
       every error code from the model's descriptor file, with
       ``SEQ_ERROR`` holding code and line; an error in
       a verifier job ends it rejected; a verification rejected at the
       model's rejecting ``THETA`` leaves recording running with no freeze,
       then the same window accepted freezes with ``TRIGGER_POS`` at the new
       trigger and ``REWIND_VALID`` continuous
     - Jobs, Layer descriptors, Rewind buffer; DR-7, DR-9

A run that fails because the RTL disagrees with the specification stays in the
plan and is listed in ``tb/pending`` with the reason.
