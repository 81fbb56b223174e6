Gopak-KWS interface
===================

Gopak-KWS listens to one I2S microphone channel, raises ``wake`` when an
enrolled speaker says the keyword, and lets a host read the last 512 ms of
audio back over SPI. Everything the host can see or change is reached through
one SPI target: memories, control and status registers, and the counters. This
page gives the ports, the SPI protocol, the address map and the registers, and
the outcome wherever two requests can meet on one address or resource.

Ports
-----

The chip ports and the core partition ports share their names. The core has
one extra output, ``spi_miso_oe``, which drives the enable of the tri-state
MISO pad.

.. list-table:: Chip and core ports
   :header-rows: 1
   :widths: 16 8 10 66

   * - port
     - dir
     - pad side
     - function
   * - ``clk``
     - in
     - west
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - west
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``i2s_sck``
     - in
     - west
     - I2S bit clock from the microphone, at most 4 MHz
   * - ``i2s_ws``
     - in
     - west
     - I2S word select, low for the left slot
   * - ``i2s_sd``
     - in
     - west
     - I2S serial data
   * - ``gpio_in``
     - in
     - west
     - privacy input, high stops recording and detection
   * - ``spi_sck``
     - in
     - east
     - SPI clock, at most 25 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - east
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - east
     - SPI data from the host
   * - ``spi_miso``
     - out
     - east
     - SPI data to the host, high impedance while ``spi_cs_n`` is high
   * - ``spi_miso_oe``
     - out
     - (core only)
     - MISO pad enable, high exactly while ``spi_cs_n`` is low
   * - ``wake``
     - out
     - east
     - high from an accepted verification until the host releases it
   * - ``scan_in[7:0]``
     - in
     - north
     - scan chain inputs
   * - ``scan_en``
     - in
     - north
     - scan shift enable, also the test enable of the root clock gates
   * - ``test_mode``
     - in
     - north
     - selects ``clk`` for the SPI flops and bypasses the reset synchronizers
   * - ``mbist_en``
     - in
     - north
     - starts the memory self-test and forces the root clock gates open
   * - ``scan_out[7:0]``
     - out
     - south
     - scan chain outputs (low until the chains are stitched)
   * - ``mbist_done``
     - out
     - south
     - high once the self-test has finished, until ``mbist_en`` falls
   * - ``mbist_fail``
     - out
     - south
     - high with ``mbist_done`` if any memory failed

Inputs ``scan_en``, ``test_mode`` and ``mbist_en`` are static in functional
use and are tied low on the board. The board is taken as a 9.5 pF load on
every output but ``wake`` (10 pF), within the range of the pads' delay tables
with their own pin capacitance counted, and a 1 ns edge on every input.

I2S
---

The receiver takes standard I2S: data changes on the falling edge of
``i2s_sck`` and is sampled on the rising edge, most significant bit first, and
the first bit of a slot follows the ``i2s_ws`` edge by one bit clock. The left
slot (``i2s_ws`` low) carries the sample. Its first 16 bits form the signed
16-bit PCM sample; further bits of the slot and the whole right slot are
ignored. A slot must hold at least 16 bits. Audio runs at 16 kHz, so the core
sees one sample every 6,250 cycles. The testbench uses 32-bit slots (a bit
clock of 1.024 MHz).

The sample is complete after its 16th bit. All three I2S inputs pass through
two-flop synchronizers, so a sample reaches the core two to three core cycles
after the rising edge of its last bit.

SPI protocol
------------

The target works in mode 0 (clock idle low, data sampled by both sides on the
rising edge of ``spi_sck``), most significant bit first. MISO is launched a
full SCK cycle before it is sampled: the target changes ``spi_miso`` just after
a rising edge, and the host samples it at the next rising edge. Counting the
rising edges of a frame from 0, the host therefore reads bit *n* of the frame
at edge *n*, and that bit was driven from edge *n* - 1 (the first bit of the
frame, at edge 0, is driven from the fall of ``spi_cs_n``).

A frame starts when ``spi_cs_n`` falls and ends when it rises. Its bytes are:

.. list-table:: Frame layout
   :header-rows: 1

   * - byte
     - MOSI
     - MISO
   * - 0
     - command: ``0x02`` write, ``0x03`` read
     - undefined
   * - 1 to 3
     - byte address, bits 23 to 16, 15 to 8, 7 to 0
     - undefined
   * - 4 (read)
     - ignored
     - status byte
   * - 5 on (read)
     - ignored
     - data from the address, then the address plus 1, and so on
   * - 4 on (write)
     - data for the address, then the address plus 1, and so on
     - undefined

A frame with any other command is ignored to its end. MISO carries no
information before the status byte, and the host must not rely on its level
there: the path from the fall of ``spi_cs_n`` through the tri-state enable to
the first MISO bit is timed over two SCK cycles (see Constraints and budgets). The address increments
after each data byte and wraps within 24 bits. The status byte is sampled when
the address is complete.

.. list-table:: Status byte
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``ready``
     - the core is out of reset; when low, no byte of this frame is carried
       out and data bytes read as zero
   * - 1
     - ``overrun``
     - a write byte of the previous frame was dropped because the core had not
       finished the byte before it (never set at 25 MHz and below)
   * - 2
     - ``late``
     - a read byte of the previous frame was sent before the core answered
       (never set at 25 MHz and below)
   * - 7 to 3
     - zero
     -

Every data byte is handed to the core on its own. For a write, the byte is
handed over at the rising edge that samples its last bit. For a read, the
first request leaves at the edge that completes the address, and each further
request leaves when the previous byte is loaded into the shift register, so
the core has about eight SCK cycles (320 ns at 25 MHz) for each byte. The core
answers a byte within 16 core cycles. A read frame therefore also asks for
the two bytes after the last one the host takes, and if either is refused,
``STATUS.conflict`` is set although the host never receives it. For example,
a one-byte read at ``0xFFFFFE`` during a run sets ``conflict`` through the W
byte at ``0x000000``.

``spi_cs_n`` may rise one SCK cycle after the last rising edge of a frame.
Between frames it must stay high for at least one SCK cycle (40 ns). The
hand-off of the last write byte completes in the core after ``spi_cs_n`` has
risen, because the hand-off registers are not cleared by ``spi_cs_n``.

``spi_miso`` is driven (``spi_miso_oe`` high) exactly while ``spi_cs_n`` is
low, and is high impedance otherwise, including during a core reset.

Address map
-----------

Byte addresses are 24 bits. Memories are little-endian: byte *k* of a 64-bit
word occupies bits 8\ *k* + 7 to 8\ *k*.

.. list-table:: Address map
   :header-rows: 1

   * - first
     - last
     - contents
     - access
   * - ``0x000000``
     - ``0x007FFF``
     - W, weights, descriptors, requantization parameters and voiceprints
       (32 KB, 2,048 lines of 16 bytes)
     - read and write while the sequencer is idle
   * - ``0x008000``
     - ``0x008FFF``
     - A0, activation bank 0 (4 KB)
     - read and write while the sequencer and verifier are idle
   * - ``0x009000``
     - ``0x009FFF``
     - A1, activation bank 1 (4 KB)
     - as A0
   * - ``0x00A000``
     - ``0x00AFFF``
     - F, feature window, 128 frames of 32 bytes (frame slot *s* at
       ``0x00A000`` + 32\ *s*)
     - read and write while the sequencer is idle and no frame write or clear
       is in progress
   * - ``0x00B000``
     - ``0x00B1FF``
     - FB, filterbank coefficients (words 0 to 31) and state (words 32 to 63)
     - read and write while the filterbank is idle
   * - ``0x010000``
     - ``0x013FFF``
     - RB, rewind buffer, 8,192 samples of 16 bits (sample *n* at
       ``0x010000`` + 2\ *n*, low byte first)
     - read at any time, write ignored
   * - ``0x020000``
     - ``0x0200FF``
     - control and status registers
     - see the register table

Reads of any other address return zero and writes to it are ignored.

An access to a memory that is busy at that moment is refused: a refused write
is dropped, a refused read returns zero, and ``STATUS.conflict`` is set. The
owner states that refuse an access are listed in the access column above. The
filterbank is busy for about 300 cycles after each sample while listening, so
the host clears ``CTRL.listen`` before it writes FB. The sequencer is busy
during detector and verifier runs, so the host clears ``CTRL.detect`` and
``CTRL.verify`` and waits for ``STATUS.seq_busy`` and ``STATUS.post_busy`` to
be low before it loads W.

FB words
~~~~~~~~

Band *k* (0 to 31) uses coefficient word *k* and state word 32 + *k*. The
host writes the coefficients. The filterbank writes the state, and clears it
after every core reset and after privacy ends.

.. list-table:: FB word layout
   :header-rows: 1

   * - word
     - bits 15:0
     - bits 31:16
     - bits 47:32
     - bits 63:48
   * - *k*
     - b0 (Q2.14)
     - a1 (Q2.14)
     - a2 (Q2.14)
     - zero
   * - 32 + *k*
     - y1
     - y2
     - energy, low half
     - energy, high half

W lines
~~~~~~~

A line is 16 bytes at a line address (0 to 2,047); byte *i* of every weight
line belongs to lane *i*. Descriptors, requantization parameters and
voiceprints also sit in W, at line addresses that the schedule gives. Their
formats are in the specification (Layer descriptors).

Registers
---------

Registers are 32 bits wide at ``0x020000`` + offset, little-endian, and can be
accessed a byte at a time. Reserved bits read as zero. A register write takes
effect in the cycle after its byte arrives. Registers reset to the value
given, and read-only registers and counters without one reset to zero.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 16 6 12 58

   * - offset
     - name
     - type
     - reset
     - contents
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x4B57_5347``
     - identification
   * - ``0x04``
     - ``CTRL``
     - RW
     - ``0x0``
     - bit 0 ``listen``: the filterbank processes samples; bit 1 ``detect``:
       the detector runs after each frame; bit 2 ``verify``: a trigger starts
       the verifier; bit 3 ``record``: the rewind buffer records
   * - ``0x08``
     - ``COMMAND``
     - WO
     -
     - write 1 to a bit: bit 0 ``run_detector``, bit 1 ``run_verifier``,
       bit 2 ``release`` (clears ``wake`` and resumes recording), bit 3
       ``clear_errors`` (clears the sticky status bits); reads as zero
   * - ``0x0C``
     - ``STATUS``
     - RO
     -
     - bit 0 ``seq_busy``, bit 1 ``post_busy``, bit 2 ``init_busy`` (clearing
       FB state and F), bit 3 ``wake``, bit 4 ``frozen`` (rewind stopped),
       bit 5 ``privacy`` (``gpio_in`` after its synchronizer), bit 6
       ``accept`` (result of the last verification), bit 8 ``error``, bit 9
       ``conflict``, bit 10 ``frame_dropped``, bit 11 ``sample_overrun``
       (bits 8 to 11 are sticky)
   * - ``0x10``
     - ``DET_SCHEDULE``
     - RW
     - ``0x0``
     - bits 10:0, line address of the detector's first descriptor
   * - ``0x14``
     - ``VER_SCHEDULE``
     - RW
     - ``0x0``
     - bits 10:0, line address of the verifier's first descriptor
   * - ``0x18``
     - ``DET_FRAMES``
     - RW
     - ``32``
     - bits 7:0, valid frames needed before the detector runs after a frame
   * - ``0x1C``
     - ``SMOOTH``
     - RW
     - ``0x0040_0004``
     - bits 3:0, window M (1 to 8 posteriors); bits 27:16, threshold
       (signed) on the sum of the last M posteriors
   * - ``0x20``
     - ``THETA``
     - RW
     - ``0x0000_8000``
     - bits 15:0, acceptance level theta_q, the squared cosine in units of
       2^-16
   * - ``0x24``
     - ``FRAMES``
     - RW
     - ``0x0``
     - bits 7:0, valid frames (0 to 128, a larger value must not be
       written); bits 14:8, newest frame slot; a write sets both, so that a
       window loaded over SPI can be used
   * - ``0x28``
     - ``REWIND_PTR``
     - RO
     -
     - bits 12:0, index of the next sample to be written
   * - ``0x2C``
     - ``REWIND_VALID``
     - RO
     -
     - bits 13:0, samples recorded since recording last resumed (at most
       8,192); recording resumes at ``release``, at the end of privacy and
       when ``CTRL.record`` is set again, but a frozen buffer keeps its count
       until ``release``
   * - ``0x30``
     - ``TRIGGER_POS``
     - RO
     -
     - bits 12:0, ``REWIND_PTR`` at the last trigger that started a
       verification while the buffer was not frozen
   * - ``0x34``
     - ``VERIFY_CYCLES``
     - RO
     -
     - core cycles of the last verification, from the cycle the sequencer
       takes the job to the cycle the job ends
   * - ``0x38``
     - ``DENSE_BUSY``
     - RO
     -
     - lane cycles with a multiply-accumulate in dense layers of the last
       verification
   * - ``0x3C``
     - ``DENSE_SLOTS``
     - RO
     -
     - LANES times the cycles spent in dense layers of the last verification
   * - ``0x40``
     - ``LANES``
     - RO
     - LANES
     - number of multiply-accumulate lanes
   * - ``0x44``
     - ``RESULT``
     - RO
     - ``0x0000_000E``
     - bit 0 accept; bits 3:1 index of the first accepted voiceprint (7 if
       none); bits 11:8 number of voiceprints compared; bits 23:16 the last
       posterior; bits 31:24 bits 10:3 of the last smoothed sum (the sum
       divided by 8, rounded down)
   * - ``0x48``
     - ``DOT0``
     - RO
     -
     - dot product of the embedding with voiceprint 0 (signed); ``0x4C``,
       ``0x50`` and ``0x54`` hold voiceprints 1 to 3
   * - ``0x58``
     - ``EMB_NORM``
     - RO
     -
     - sum of squares of the last embedding
   * - ``0x5C``
     - ``DET_RUNS``
     - RO
     -
     - detector runs since reset
   * - ``0x60``
     - ``TRIGGERS``
     - RO
     -
     - bits 15:0, every trigger since reset; bits 31:16, the triggers that
       came while a verification was running and were ignored; both halves
       count modulo 65,536
   * - ``0x64``
     - ``MBIST``
     - RO
     -
     - bits 9:0, failed memories (W0 to W3, A0, A1, F, FB, RB0, RB1); bit 16
       done (while ``mbist_en`` is high); bit 17 fail
   * - ``0x68``
     - ``SEQ_ERROR``
     - RO
     -
     - bits 3:0, code of the first descriptor error since ``clear_errors``
       (1 to 8, see below);
       bits 14:4, its line address

The sequencer's error codes are: 1, unknown operation; 2, more than 511 inputs
per output; 3, output channels not a multiple of LANES (``POOL``: channels
other than 64 or more than four voiceprints); 4, source and destination are
the same bank, or a bank code that names no bank; 5, a feature source with
other than 32 input channels; 6, zero time steps, taps or stride; 7, a
depthwise layer with stride other than 1 or input and output channels that
differ; 8, a destination address that is not a multiple of 4, or a depthwise
source in A0 or A1 whose address is not a multiple of 8. A descriptor that breaks several rules reports the lowest code.
A ``POOL`` descriptor is checked for codes 3, 4 and 6 only. Code 4 also
applies when h or the scores name F (bank code 0), and code 6 only to zero
time steps. Its taps, stride and address alignment are not checked.
Addresses past the end of a bank wrap within the bank, and are not errors.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - host write to W, A0 or A1 while the sequencer runs
     - refused (dropped, ``conflict`` set); the run is not disturbed
   * - host access to A0 or A1 while the verifier's pooling runs
     - refused
   * - host write to FB while the filterbank processes a sample or clears
     - refused
   * - host access to F while the sequencer runs or a frame is written
     - refused
   * - host write to a register while a run uses it
     - takes effect at once; ``DET_SCHEDULE``, ``VER_SCHEDULE`` and
       ``THETA`` are read by a run at its start, so a change applies to the
       next run; ``SMOOTH`` is read when a detector run delivers its
       posterior, so a change during a run applies to that run
   * - host read of RB while recording
     - performed; the sample may be older or newer than the write pointer
       suggests, since the order is free
   * - frame end while the sequencer runs
     - the frame is held and written to F when the run ends; the detector then
       runs on it
   * - second frame end while a frame is still held
     - the held frame is replaced, ``frame_dropped`` is set and the valid
       frame count restarts from the new frame
   * - trigger while a verification runs
     - ignored and counted in ``TRIGGERS`` bits 31:16
   * - trigger while the host reads a frozen rewind buffer
     - the verification runs; the snapshot, ``TRIGGER_POS`` and
       ``REWIND_VALID`` stay as they were until ``release``
   * - accepted verification while frozen
     - ``wake`` stays high; nothing else changes
   * - detector and verifier requested together
     - the verifier runs first
   * - ``run_detector`` or ``run_verifier`` while the sequencer runs
     - held and started when the run ends
   * - ``mbist_en`` rises during a run or a host access
     - the self-test takes every memory port; the run's results and the
       contents of every memory are undefined afterwards, and the host must
       reset the core before functional use
   * - core reset during an SPI frame
     - the rest of the frame is ignored; the next frame works normally
   * - core reset after the last write of a frame, before the core has
       performed it
     - the write may or may not be performed; it is never performed twice
   * - ``spi_cs_n`` rises right after a write byte
     - the byte is performed

Resets and privacy
------------------

``rst_n`` low resets the whole core at once, and the SPI frame logic with it.
The core leaves reset two ``clk`` cycles after ``rst_n`` rises. A frame that
began while ``rst_n`` was low is carried out if ``rst_n`` rises at least 10 ns
before its first rising SCK edge, and ignored to its end if ``rst_n`` rises
10 ns or more after that edge. In between it is either carried out or
ignored, whole. A core reset inside a frame therefore never restarts the bit
count inside that frame. ``spi_cs_n`` high resets
only the SPI frame logic (bit counter, shift register, MISO register); the
hand-off registers keep their values.

``rst_n`` must be low for at least 4 ``clk`` cycles (40 ns) and ``spi_cs_n``
high for at least one SCK cycle (40 ns). After ``rst_n`` rises the core clears
FB's state words and all of F, which takes 600 cycles (``STATUS.init_busy``
high). Until then a host access to FB or F is refused. Registers and counters
take their reset values; W, A0, A1 and RB keep their contents but every valid
count restarts at zero.

While ``gpio_in`` is high the core records no audio and computes no frames,
and so runs no detector. A frame that has not begun its write to F when
``STATUS.privacy`` rises is dropped without being counted, whether it is
still in the filterbank or held while the sequencer runs. A frame write
already under way finishes, but requests no detector run, and the valid
count that restarts when privacy ends does not include it. A detector request still waiting when privacy begins is withdrawn, and a
job that is already running finishes, but its trigger starts no
verification while privacy is on. ``COMMAND.run_detector`` and
``COMMAND.run_verifier`` still start jobs during privacy.

When ``gpio_in`` falls, the filterbank state is cleared, the valid frame
count and ``REWIND_VALID`` restart at zero, and the smoother's history is
emptied. A frozen rewind buffer keeps ``REWIND_VALID`` through
privacy until ``release``.

Self-test
---------

When ``mbist_en`` rises, the self-test waits two cycles, switches every
memory to its BIST port and runs a March C- test (six elements, ten operations
for each word, with all-zero and all-one data) over all ten memories together,
about 10,300 cycles. It then returns the memories to their functional ports,
sets ``mbist_done`` and sets ``mbist_fail`` if any read differed. Both stay
until ``mbist_en`` falls; the per-memory result and the fail bit stay in
the ``MBIST`` register until the next self-test or reset. ``mbist_en`` must
stay high until ``mbist_done`` rises. If it falls earlier, even for one
cycle, the march is cut short and its result is not valid (``mbist_fail``
can be set with every memory good).
