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

Every run starts with ``rst_n`` high and ``spi_cs_n`` low at time 0, and both
change 1 ns later. The edges make the asynchronous resets and the frame set
act in simulation from any start state, including flops whose gated clock does
not run during the reset, so a run behaves the same from all zeros, all ones
or a random start. The core then clears FB's state words and F, and every run
waits for ``init_busy`` to fall before it touches FB or F.

Running the bench
-----------------

The bench runs through sign-off, which builds it with Verilator and runs each
entry of the bench's plusargs in ``designs/gopak_chip.json``:

.. code-block:: text

   signoff run signoff/gopak_chip.toml --only design,bench

The core partition's sign-off (``signoff/gopak_core.toml``) runs the same
bench, with the core inside the pad ring. The eleven runs together took 46
to 59 s in Verilator on a loaded machine, over the 40 s that sign-off's
bench note asks for, so its gate-level runs and mutants take longer. The workload streams audio at 16 kHz with 32-bit slots, so a
sample takes 6,250 cycles as in use. The other runs that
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
       160th sample; the snapshot held while audio goes on; a trigger while
       frozen, whose verification is accepted again with ``wake`` held and
       ``TRIGGER_POS``, ``REWIND_PTR`` and ``REWIND_VALID`` unchanged
       (``TRIGGER_POS`` differs from ``REWIND_PTR`` there, since samples
       were recorded during the first verification); release, the fall of
       ``wake`` and recording resumed from zero
     - Data flow, Frames and log energy, Layer semantics (bias, ReLU, 3-tap
       depthwise), Pooling and scoring, Rewind buffer, Where requests meet
       (trigger while frozen, accepted verification while frozen); DR-3,
       DR-4, DR-6, DR-7
   * - ``+test=spi``
     - A0 and A1 written and read back as the first accesses after
       power-up, before anything else runs the array branch; reset values
       of every register; every RW register with four
       patterns and its reserved bits; writes to read-only registers; byte
       writes and byte reads; ``COMMAND`` reads as zero; unmapped addresses
       read zero and alias nothing; frames with other commands are ignored;
       address wrap at 24 bits and reads across region boundaries; W at both
       macro pairs, A0, A1, F, FB coefficient and state words; RB read at any
       time with writes ignored; refusals with ``STATUS.conflict`` while a
       run holds the sequencer (W write and read, A0, A1, F) while FB, RB
       and registers stay open; a ``run_detector`` held during a run;
       ``spi_cs_n`` raised at the earliest edge after a write in ten phases
       of ``clk``, then read back; a W write frame in ``test_mode``, shifted
       on ``clk`` from the release of ``rst_n`` with each MOSI bit held only
       from 3 ns before to 2 ns after its rising edge (its inverse in
       between), read back after a functional reset
     - SPI protocol, Address map, Registers, Where requests meet, Resets
       and privacy (``test_mode``); DR-1, DR-10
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
   * - ``+test=reset_race``
     - ``rst_n`` released at the start of a write frame that began in reset:
       a one-byte write to ``DET_FRAMES`` with the release in 1 ns steps from
       30 ns before the first rising edge to 90 ns after it, and once after
       ``spi_cs_n`` rises, written for every release before the edge and for
       none after it; a 16-byte write whose bytes each open an embedded
       write to ``DET_FRAMES``, released 10 ns after each of its first 48
       edges, never written; after every case ``DET_FRAMES`` read back in a
       clean frame and every register at its reset value
     - Resets and privacy, Reset lengths; the ``rst_n`` crossing into the
       SPI flops (Constraints and budgets, Clock-domain crossings)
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
     - a self-test cut short by ``mbist_en`` after 3,000 cycles reports no
       ``mbist_done``; the self-test from idle and during a run:
       ``mbist_done`` after 10,240 to 10,600 cycles, ``mbist_fail`` low,
       ``MBIST`` with ``mbist_done`` high and after ``mbist_en`` falls, then a
       reset and functional use; in every run, ``mbist_done`` and
       ``mbist_fail`` constant from the rise of ``mbist_done`` until
       ``mbist_en`` falls and low four cycles after it
     - Self-test; the two-cycle paths to ``mbist_done`` and ``mbist_fail``
       in the constraints
   * - ``+test=privacy``
     - a first frame from cleared state; part of a second frame, then
       ``gpio_in`` high: ``STATUS.privacy``, no recording and no frames;
       after release ``REWIND_VALID`` and the valid frame count restart, 159
       samples end no frame and the 160th does, its features equal the
       first frame's (filter state cleared), and the rewind readback holds
       only audio sent after privacy; after another privacy pulse a quiet
       frame, whose band energies fall through every exponent from 12 to 0
       and to zero, against the model; then a verifier job of over 300,000
       multiply cycles across two frame ends, whose ``VERIFY_CYCLES`` must
       equal the length planned from runs of one and two steps: the first
       frame is held and the second replaces it and sets
       ``frame_dropped``; FB reads while samples are processed, each either
       the coefficient byte or zero with ``STATUS.conflict``, and both seen;
       the job is commanded so that the next frame, a full-scale square wave
       at 1 kHz that saturates the band outputs at both ends, completes in
       the third of the five cycles that write the replacing frame (a
       placement taken from RTL runs), and it must still be counted:
       ``FRAMES`` holds two valid frames, and F the quiet, replacing and
       square-wave frames against the model; with ``CTRL.listen`` clear,
       50 FB reads whose requests step by 10 ns across the arrival of a
       sample, all performed
     - Resets and privacy, Frames and log energy, Biquads, Clearing,
       Address map (FB), Where requests meet (frame end while the sequencer
       runs, second frame end); DR-8
   * - ``+test=privacy_frames``
     - ``gpio_in`` raised 300 to 2,660 ns after the I2S edge of a frame's
       160th sample, with ``DET_FRAMES`` at 1 and a detector that triggers
       on every run, leaves ``FRAMES``, ``DET_RUNS``, ``TRIGGERS`` and the
       next F slot unchanged, and at 2,720 ns the frame may be counted but
       runs no detector. Six pulses of ``gpio_in`` that rise 200 to
       1,000 ns after that edge and fall 100 to 1,000 ns later, while the
       filterbank still works on the 160th sample, leave the valid count at
       zero, ``DET_RUNS``, ``TRIGGERS`` and the next F slot unchanged,
       although the frame reaches the feature window after privacy has
       ended. A one-cycle pulse as the frame's write begins leaves the
       frame in F and moves the newest slot, but the restarted count
       stays at zero and no detector runs. A frame held by a verifier run and caught by
       privacy is not counted when the run ends, and no detector run,
       trigger or verification follows with ``CTRL.verify`` set. A frame
       held by one ``run_verifier`` job is written when it ends and its
       detector request waits behind a second queued job. Privacy during
       that job withdraws the request, so no detector runs afterwards, and
       the frame stays counted with the first frame's features. During privacy ``run_detector`` runs the
       detector once and its trigger is counted, but no verification starts
       although ``CTRL.verify`` is set and the verifier schedule is a
       ``POOL`` that accepts (``VERIFY_CYCLES``, ``TRIGGER_POS`` and
       ``wake`` unchanged). ``run_verifier`` then starts that schedule and
       ``wake`` rises. After each pulse the valid count and
       ``REWIND_VALID`` restart at zero and the next frame goes to the slot
       after the newest.
     - Resets and privacy, Frames and log energy, Jobs, Pooling and
       scoring, Where requests meet (frame end while the sequencer runs,
       detector and verifier requested together)
   * - ``+test=review``
     - the model's one-input schedule (a layer with no output channels, a
       ``CONV`` with one input per output and stride 3, a one-tap
       ``DEPTHWISE``, so every step is shorter than a drain, and a ``CONV``
       with no input channels, whose outputs are its biases requantized with
       shifts of 0 to 2) as the first job
       after power-up and again right after a core reset, both outputs
       against the model; a descriptor with 512 inputs per output (and with
       2 taps of 256 channels) refused with code 2 and no output written,
       511 accepted; every error code from the model's descriptor file, with
       ``SEQ_ERROR`` holding code and line; code 3 for 9, 10, 12 and 17
       output channels and for 24 at 16 lanes; an error in a verifier job
       ends it rejected; a verification rejected at the model's rejecting
       ``THETA`` leaves recording running with no freeze, then the same
       window accepted freezes with ``TRIGGER_POS`` at the new trigger and
       ``REWIND_VALID`` continuous; a ``POOL`` over 255 steps, whose rows
       wrap within A0 and A1, and one over 2 steps, shorter than the
       divider of the channel before, on the banks that verification left:
       ``RESULT``, ``DOT0`` to ``DOT3``, ``EMB_NORM`` and the embedding
       against the model; ``SMOOTH`` windows of 8 and 6 over repeated
       detector runs: the smoothed sum in ``RESULT`` after every run, no
       trigger one below the threshold with a full history, one trigger at
       the threshold, and a history that starts again after it
     - Jobs, Layer descriptors, Loop order and pipeline, Pooling and
       scoring, Smoother, Rewind buffer; DR-7, DR-9

A run that fails because the RTL disagrees with the specification stays in the
plan and is listed with the reason in the project's list of open items
(``signoff/pending``).

Pad reset at the start of a frame
---------------------------------

``rst_n`` reaches the SPI frame flops without a synchronizer, and the
``blocked`` flop keeps a frame that the reset has cut from running on. The
``reset_race`` run checks this from the ports. Each case pulls ``rst_n`` low,
starts a write frame 60 ns later and releases ``rst_n`` at a set time from
the frame's first rising SCK edge. A clean frame then reads ``DET_FRAMES``
back, a written value is put back to 32, and a burst read compares every
register with its reset value (``STATUS.init_busy`` aside). Each read's
status byte must be ``0x01``, so ``overrun`` and ``late`` stay clear as well.
A case that fails prints its release time and the register, and the run ends
with one summary line::

   NOTE reset race: 170 cases, 0 failed; written by 30 of 30 releases before the first edge, 1 of 1 on it, 0 of 139 after it

The simulation has no delays, so the first rising edge alone decides. A
release before it must let the whole frame through, a release after it must
leave the register at its reset value, and a release on the edge may do
either, but never anything else. In silicon the decision falls anywhere in
a band around the edge, whose width the delays of ``rst_n`` and SCK to the
flops set. The bench does not model that band, which rests on the crossing's
written reason.

The fine sweep alone cannot tell whether ``blocked`` works. A count that
restarts one to three bits late reads ``0x02`` as ``0x04``, ``0x08`` or
``0x10``, which are ignored anyway, and a one-byte frame is too short to
hold a whole write after any slip. The second sweep therefore sends a frame
that repeats ``02 02 00 18 V`` from its first byte, so frame logic that
restarted its count at byte 5 would find a complete write of V to
``DET_FRAMES`` there. With ``blocked`` tied low in a copy of the RTL, the
release 10 ns after edge 39 wrote both ``DET_FRAMES`` and ``SMOOTH``, and
the run failed (run record "Pad reset released at the start of a frame").

Two things stay outside the test. The bench sees only the ports, so a host
bus request that changes no register would go unseen. It also sends only the
two valid commands, while a command whose first bit is 1 can turn into a
write if the first edge splits the flops (specification, RTL freeze).

Vectors for the added cases
---------------------------

Besides the reference vectors, the generator writes the files below, and
workload words 24 to 52 give their addresses and the expected scalars.

.. list-table:: Added vector files in tests/cases
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``stream_audio.hex``
     - 320 samples: a quiet frame, a chirp from 100 Hz to 7.2 kHz whose
       amplitude decays from 640, then a loud frame, a full-scale square wave
       at 1 kHz
   * - ``stream_expected.hex``
     - 128 features: the quiet frame from cleared filter state, two frames
       of streamed audio samples 0 to 159 that follow it, then the loud
       frame
   * - ``pool_embedding_expected.hex``
     - the 64 embedding bytes of the long ``POOL``, then those of the short
       one
   * - ``short_layers.hex``
     - the W lines of the one-input schedule from its first line on (the
       same at 8 and 16 lanes)
   * - ``short_input.hex``
     - the schedule's input bytes in A0
   * - ``short_expected.hex``
     - the outputs of the three layers that write, in schedule order

.. list-table:: Workload words 24 to 52
   :header-rows: 1
   :widths: 12 88

   * - word
     - contents
   * - 24
     - W line of the long ``POOL`` descriptor (an ``END`` follows it)
   * - 25 to 28
     - its steps (255), h base in A0, score base in A1 and embedding address
       in A0, which lies in the same column of 64 as the h base so that no
       later channel reads an embedding byte
   * - 29, 30
     - its voiceprint line and count (those of the reference ``POOL``)
   * - 31
     - expected ``RESULT`` bits 11:0
   * - 32 to 34
     - expected ``DOT0``, ``DOT1`` and ``EMB_NORM``
   * - 35, 36
     - first W line and line count of the one-input schedule
   * - 37, 38
     - A0 byte address and length of its input
   * - 39 to 42
     - A1 address and length of the output of the one-input ``CONV``, A0
       address and length of that of the ``DEPTHWISE``
   * - 43 to 46
     - steps (2), h base, score base and embedding address of the short
       ``POOL``, which uses the same descriptor line and voiceprints
   * - 47 to 50
     - its expected ``RESULT`` bits 11:0, ``DOT0``, ``DOT1`` and
       ``EMB_NORM``
   * - 51, 52
     - A1 address and length of the output of the layer with no inputs

The long ``POOL`` reads every byte of both banks. The model takes the banks as
the reference detector and verifier leave them, and A1 bytes 3,968 to 4,095,
which no reference layer writes, as zero, so the bench clears them first. The
short ``POOL`` runs next, on the banks as the long one leaves them.

Mutants
-------

The chip and the core partition draw their own mutants from the same RTL and
judge them with this bench. The mutant runs of sign-off start every run from
all ones where it passes from there, which is every run of this bench. The
survivors of the last runs are listed here with the reason that no port-level
test reaches them.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - reason
   * - ``mbist_fail`` cleared while ``mbist_en`` is still high
     - shows only after a failing memory; the kit's models never fail, and
       no access that the interface allows can disturb the march (a
       low pulse of ``mbist_en`` during the march can, see below)
   * - BIST write enable stuck at 1 (FB, A1), BIST read of A0 stuck at 0
     - a read of the march writes the value that it expects, and the model
       writes through, so these change only what a faulty macro would report
   * - test enable of the array clock gate stuck at 1
     - keeps the array branch clocked; every flop there is idle or reloaded
       on each edge, so only the power changes
   * - lost reset of the broadcast byte, the smoother's half sums or a read
       register's load flag
     - each is loaded before its value is used, and the use is qualified by
       a flag that is reset
   * - lost reset of a BIST compare flop in RB1
     - RB runs on the free clock, so the flop is reloaded while ``rst_n`` is
       still low
   * - saturation of ``REWIND_VALID`` at 8,192 removed
     - needs 8,193 samples, 65 ms at the fastest I2S timing, beyond the time
       of a run
   * - bit 2 of the SPI bit counter inverted
     - the counter then steps by 5 modulo 8 and still ends each byte at its
       eighth edge, so nothing changes
   * - bit 0 of the step of the requantizer's quad address inverted
     - the write uses the word address and bit 2 only
   * - ``host_issue`` inverted for the F operation address
     - the address register already holds the host address from the cycle
       before, since every case that loads another address refuses the host

The bench catches ``copy_wait`` held at 0 only because its square-wave
frame ends inside the five-cycle write of the frame before. That placement
rests on the filterbank's latency and the job's start as measured in RTL
runs at 8 lanes: with the job commanded 20 ns earlier the case passes
without testing anything, and ``VERIFY_CYCLES`` guards only the job's
length. A change of either latency by two cycles would leave the case
untested without a failure.

One weakness of the design was found while looking for a way to reach the
BIST survivors. A low pulse of ``mbist_en`` during the march (one cycle,
about 9,200 cycles after it rose, in an RTL run) ends the self-test early,
and ``mbist_done`` rises with ``mbist_fail`` set although no memory is
faulty. The root clock gates follow the pin two cycles before the self-test
sees it, so the gated memories miss the last write of the cut march. The
interface therefore requires ``mbist_en`` to stay high until
``mbist_done`` rises; the bench does not drive such a pulse.

The bench reaches the gate on the restarted count (``frame_counts`` in
``csr``) only through one placement: a one-cycle pulse of ``gpio_in``
2,698 ns after the 160th sample starts in the first cycle of the frame's
write, so that the write ends after privacy. That placement rests on the
filterbank's latency as measured in RTL runs at 8 and 16 lanes (at 2,694 ns
the frame is dropped, and a write that ends during the pulse is counted and
then cleared either way). With the gate removed the run fails with
``FRAMES`` 0x301 for 0x300 at both lane counts; a change of that latency by
a cycle would leave the case untested without a failure.
