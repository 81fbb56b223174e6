Gopak-KWS specification
=======================

Gopak-KWS is an always-on keyword spotter with speaker verification for IHP
SG13G2 at 100 MHz. It sits beside a sleeping application processor, listens to
one I2S microphone, and raises ``wake`` when an enrolled speaker says the
keyword. The host then reads the last 512 ms of audio over SPI, so the keyword
is not clipped. The chip spends nearly all of its life listening, so the clock
is gated at the root and only the audio front end runs between detector runs.

The ports, the SPI protocol, the address map and the registers are in the
interface document (Gopak-KWS interface). This document describes how the
design works, fixes its arithmetic bit for bit, and derives its sizes.

Data flow
---------

Audio arrives as 16-bit PCM at 16 kHz, one sample every 6,250 core cycles.
Each sample is written into the rewind buffer (RB0 and RB1, 8,192 samples) and
filtered by 32 band-pass biquads that share one multiplier. Every 160 samples
(10 ms) the band energies become 32 log-energy features, one frame, which are
written into the feature window F (128 frames). After each frame the
sequencer runs the detector schedule on the newest frames. Its posterior is
smoothed over the last few frames and compared with a threshold. A trigger
starts the verifier schedule over the whole window. The verifier's last layers
feed an attention pooling that gives a 64-entry embedding, which is scored by
cosine against up to four enrolled voiceprints. An accepted verification
freezes the rewind buffer and raises ``wake``.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - clock branch
     - function
   * - ``i2s_rx``
     - always-on
     - synchronizes the I2S inputs and extracts the left sample
   * - ``rewind_buf``
     - always-on
     - circular recording into RB0 and RB1, freeze and trigger position
   * - ``filterbank``
     - window
     - 32 biquads and band energies, coefficients and state in FB
   * - ``log_energy``
     - window
     - log2 of each band's energy at the end of a frame
   * - ``feature_window``
     - window
     - F as a ring of 128 frames, frame hold, clear, read port
   * - ``sequencer``
     - array
     - runs layer descriptors from W, detector and verifier jobs
   * - ``weight_mem``
     - array
     - W0 to W3, the 128-bit weight read and its registers
   * - ``mac_array``
     - array
     - LANES lanes, product and accumulator registers, shadow registers
   * - ``requant``
     - array
     - per-channel bias, ReLU, scale and rounding shift, four lanes a cycle
   * - ``act_mem``
     - array
     - A0 and A1, read select and write with byte masks
   * - ``smoother``
     - array
     - sum of the last M posteriors and the trigger
   * - ``verifier_post``
     - verifier
     - softmax pooling, embedding, cosine scores against voiceprints
   * - ``spi_target``
     - ``spi_sck`` and always-on
     - SPI frames, hand-off to the core clock
   * - ``csr``
     - always-on
     - registers, counters, host access routing, job requests, ``wake``
   * - ``clock_ctrl``
     - always-on
     - root clock gates, SPI clock mux, reset synchronizer
   * - ``mbist``
     - always-on
     - March C- over all ten memories through their BIST ports

LANES is 8. The design builds with 8 or 16 lanes, and the first synthesis
chose between them (see Size).

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - use
   * - W0 to W3
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 1024 x 64
     - weights, descriptors, parameters, voiceprints
   * - A0, A1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - activations, ping-pong
   * - F
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - feature window
   * - FB
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
     - filterbank coefficients and state
   * - RB0, RB1
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 1024 x 64
     - rewind buffer

Each macro sits behind a wrapper of its size (``sram_1024x64``,
``sram_512x64``, ``sram_64x64``). The wrapper ties ``A_DLY`` to 1, gives the
BIST port the same clock as the functional port, and registers ``A_DOUT`` in
flops placed at the pins with no logic in front of them. A read issued at
edge 0 is sampled by the macro at edge 1 and is in the wrapper's read
register after edge 2. The read register loads only after a read, so it holds
its value otherwise. The wrapper also holds the self-test interface (see
Self-test).

W mapping
~~~~~~~~~

At 16 lanes a W line of 16 bytes is one address of two macros read together:
lines 0 to 1023 are W0 (bytes 0 to 7) and W1 (bytes 8 to 15) at the line
address, lines 1024 to 2047 are W2 and W3 at the line address minus 1024. W0
and W2 therefore feed lanes 0 to 7, and W1 and W3 feed lanes 8 to 15. At 8
lanes a weight word is 8 bytes and one macro: host byte address *b* is macro
*b* / 8192 at word (*b* / 8) mod 1024.

RB mapping
~~~~~~~~~~

Sample *n* (0 to 8,191) is 16-bit field *n* mod 4 of word *n* / 4, which is
in RB0 for words 0 to 1023 and in RB1 for words 1024 to 2047. A sample is
written with a 16-bit mask, so one write records one sample.

Front end
---------

Biquads
~~~~~~~

Band *k* is a band-pass biquad with b1 = 0 and b2 = -b0, in direct form I.
The input samples x1 and x2 (the last two) are shared by all bands and held in
registers. For each sample x, for each band in order 0 to 31:

.. code-block:: text

   acc    = b0 * (x - x2) - a1 * y1 - a2 * y2          (exact, signed)
   y      = sat16((acc + 2^13) >> 14)                  (arithmetic shift)
   energy = min(energy + ((y * y) >> 8), 2^32 - 1)
   y2, y1 = y1, y

and after band 31, x2, x1 = x1, x. Here sat16 limits to -32,768 and 32,767,
and b0, a1 and a2 are signed 16-bit numbers in Q2.14. The filterbank has one
17 x 16 signed multiplier and takes 8 cycles a band, 256 cycles and a few more
a sample, against 6,250 available.

Frames and log energy
~~~~~~~~~~~~~~~~~~~~~

A frame is 160 consecutive samples processed while ``CTRL.listen`` is set and
privacy is off. Samples that arrive while ``CTRL.listen`` is clear are
discarded without ending the frame, which resumes when ``CTRL.listen`` is set
again; only the end of privacy restarts it. After the 160th, the filterbank hands each band's energy to
``log_energy`` and clears the energy. The feature of an energy E is one byte:

.. code-block:: text

   if E == 0:  q = 0
   else:       p = floor(log2(E))                      (0 to 31)
               f = ((E << (31 - p)) >> 28) & 7         (three bits after the leading one)
               q = 8 * p + f                           (0 to 255)
   feature = q - 128                                   (signed 8-bit)

``feature_window`` gathers the 32 features into a frame buffer and writes them
to the next frame slot *s* = (newest + 1) mod 128, as F words 4\ *s* to
4\ *s* + 3 (word 4\ *s* + *j* holds bands 8\ *j* to 8\ *j* + 7, band 8\ *j* in
byte 0). It then sets newest to *s* and raises the valid frame count by one,
to at most 128. While the sequencer runs, the frame waits in the buffer. A
frame that completes while another still waits replaces it, sets
``STATUS.frame_dropped`` and restarts the count at zero before it is counted.

After a frame is written, the detector is requested when ``CTRL.detect`` is
set, privacy is off and the valid count is at least ``DET_FRAMES``.

Clearing
~~~~~~~~

After each core reset, ``filterbank`` writes zero into FB words 32 to 63 and
``feature_window`` writes zero into all 512 words of F. The two run together,
and the longer (F) takes 512 cycles plus a few. When privacy ends, FB's state
words are cleared again, x1 and x2 are cleared, the sample count of the frame
restarts and the valid frame count is set to zero. F is not cleared then,
because no frame older than the valid count is ever read.

Rewind buffer
~~~~~~~~~~~~~

While ``CTRL.record`` is set, privacy is off and the buffer is not frozen,
each sample is written at ``REWIND_PTR``, which then advances modulo 8,192,
and ``REWIND_VALID`` grows to at most 8,192. A trigger that starts a
verification copies ``REWIND_PTR`` into ``TRIGGER_POS`` unless the buffer is
frozen. An accepted verification freezes the buffer. ``COMMAND.release``
unfreezes it and restarts ``REWIND_VALID`` at zero, so the host never sees
audio spliced across a freeze. The count also restarts when privacy ends and
when ``CTRL.record`` is set again, for the same reason, except that a frozen
buffer keeps its count in both cases until ``release``. An acceptance and a
release in the same cycle leave the buffer frozen. After a wake the host reads ``REWIND_VALID`` samples ending just
before ``REWIND_PTR``; the trigger lies at ``TRIGGER_POS``. Recording goes on
during the verification, so the samples before the trigger are at most the
8,192 samples less those recorded during the verification (23 with the
reference verifier at 8 lanes, run ``test=workload``). A keyword that started more than about 500 ms before its
trigger is clipped by the buffer's length.

Array
-----

Layer descriptors
~~~~~~~~~~~~~~~~~

A schedule is a list of descriptors, one W line each, at consecutive line
addresses from ``DET_SCHEDULE`` or ``VER_SCHEDULE``, ended by an ``END``
descriptor. Line addresses wrap from 2,047 to 0. Fields are bit ranges of the
128-bit line (byte *i* is bits 8\ *i* + 7 to 8\ *i*).

.. list-table:: Descriptor fields
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 3:0
     - ``op``
     - 0 ``END``, 1 ``CONV``, 2 ``DEPTHWISE``, 3 ``POOL``
   * - 5:4
     - ``src``
     - 0 F, 1 A0, 2 A1 (``POOL``: bank of h)
   * - 7:6
     - ``dst``
     - 1 A0, 2 A1 (``POOL``: bank of the attention scores)
   * - 8
     - ``relu``
     - negative sums become zero before scaling
   * - 9
     - ``posterior``
     - channel 0 of the last time step is the detector's posterior (with
       several such layers in a job, the last one gives it)
   * - 19:10
     - ``cin``
     - input channels (``POOL``: channels)
   * - 29:20
     - ``cout``
     - output channels, a multiple of LANES
   * - 33:30
     - ``taps``
     - kernel length K, 1 to 15
   * - 35:34
     - ``stride``
     - S, 1 to 3
   * - 43:36
     - ``steps``
     - output time steps T (``POOL``: time steps)
   * - 55:44
     - ``src_base``
     - byte address of input step 0 in the source bank (``POOL``: of h)
   * - 67:56
     - ``dst_base``
     - byte address of output step 0 (``POOL``: of the scores)
   * - 78:68
     - ``weights``
     - line address of the first weight line (``POOL``: first voiceprint)
   * - 89:79
     - ``params``
     - line address of the group's parameters (``POOL``: embedding byte
       address in the h bank, bits 90:79)
   * - 94:91
     - ``count``
     - ``POOL`` only: number of voiceprints, 0 to 4

Activations are stored time-major: input step *t*, channel *c* of an A bank
is at byte ``src_base`` + *t* x ``cin`` + *c*, and output step *t*, channel
*c* at ``dst_base`` + *t* x ``cout`` + *c*. For the F source, input step *t*
of a layer with I = (T - 1) x S + K input steps is frame slot
(newest - I + 1 + *t*) mod 128, channel *c* at byte 32 x slot + *c*, so the
last input step is the newest frame.

Layer semantics
~~~~~~~~~~~~~~~

``CONV`` (dense, pointwise or strided convolution) computes, for output step
*t* and output channel *o*:

.. code-block:: text

   acc[t][o] = sum over k < K, c < cin of  w[o][k][c] * x[t*S + k][c]

Weights are int8. The weight of output channel *o* = *g* x LANES + *l* for
input index *i* = *k* x ``cin`` + *c* is byte *l* of weight word
*w0* + *g* x (K x ``cin``) + *i*, counted in words of LANES bytes (a line at 16
lanes, half a line at 8 lanes). ``weights`` is a line address at both widths,
so *w0* is ``weights`` at 16 lanes and 2 x ``weights`` at 8 lanes. The inputs per output, K x ``cin``, must be at
most 511, so the 24-bit accumulator never wraps (512 x 128 x 128 = 2^23).

``DEPTHWISE`` (``cin`` = ``cout`` = C, S = 1) computes
acc[t][c] = sum over k < K of w[c][k] x x[t + k][c], with the weight of
channel *c* = *g* x LANES + *l* for tap *k* at byte *l* of weight word
*w0* + *g* x K + *k*.

Every output is then requantized with its channel's parameters:

.. code-block:: text

   v   = acc + bias                                    (25 bits, signed)
   v   = max(v, 0)                      if relu
   m   = v * scale                                     (scale unsigned 16-bit)
   r   = (m + 2^(shift-1)) >> shift     if shift > 0, else m   (arithmetic)
   out = sat8(r)                                       (-128 to 127)

Each channel's parameters are 8 bytes: bias in bits 23:0 (signed), scale in
bits 39:24, shift in bits 44:40, zero above. Channel *o* = *g* x LANES + *l*
is at byte offset 8 x *l* of the group's parameter block, which starts at line
``params`` + *g* x LANES / 2. A line therefore holds two channels, the even one
in bytes 0 to 7.

Loop order and pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer runs groups of LANES output channels in the outer loop and time
steps inside it. At the start of a group it reads the group's eight parameter
lines (four at 8 lanes) into ``requant``, after the previous group has
drained. For each time step of ``CONV`` it issues one weight word a cycle, and
the lanes take one activation byte a cycle, broadcast to all lanes and read as
one 64-bit word every eight cycles. For each tap of ``DEPTHWISE`` it reads the
input row of the group's LANES channels (two words at 16 lanes) and then
issues the tap's weight word, so a tap takes two cycles at 16 lanes.

.. list-table:: Weight pipeline
   :header-rows: 1

   * - edge
     - stage
     - where
   * - 0
     - address register issues the read
     - ``sequencer``
   * - 1
     - macro samples the address; ``A_DOUT`` valid 7.35 ns later
     - W macros
   * - 2
     - read register at the macro pins; W0 or W2 select behind it
     - ``weight_mem``
   * - 3
     - lane weight register, after the spine
     - ``mac_array``
   * - 4
     - product register, 8 x 8 signed
     - ``mac_array``
   * - 5
     - accumulator: ``acc <= first ? product : acc + product``
     - ``mac_array``

The activation byte is read early enough to meet its weight at edge 3. At the
end of a time step the accumulators are copied into shadow registers in the
same cycle as the next step's first product. The copy waits while ``requant``
still drains the previous step, so no output is overwritten. ``requant``
drains four lanes a cycle through a four-stage pipeline (bias and ReLU,
multiply, multiply, round and saturate) and writes the four bytes into the
destination bank with a byte mask. A drain takes LANES / 4 cycles, so a
``CONV`` step of at least LANES inputs never waits, and a three-tap
``DEPTHWISE`` step (six cycles at 16 lanes) does not wait either.

Jobs
~~~~

The sequencer runs one job at a time: a detector run or a verifier run. It
stays busy until the job's ``END`` descriptor has been read, which for a
verifier job is a few cycles after the pooling and scoring. ``COMMAND.run_detector`` and
``COMMAND.run_verifier`` start a job whatever the valid frame count, so frames
beyond it hold older or cleared data; they serve enrollment and test. A
detector request comes after a frame is written (see Frames) or from
``COMMAND.run_detector``; a verifier request comes from a trigger while
``CTRL.verify`` is set and privacy is off, or from ``COMMAND.run_verifier``. Each request waits in
one pending flag until the sequencer is free and no frame write is in
progress, so a job never reads a frame slot while it is being written, and
the verifier goes first.

The smoother triggers a few cycles after the detector job has ended, so a
request that was already pending starts first, unless a frame write or a host
access to W, A0, A1 or F delays its start past the trigger. A trigger that meets
a running verification is ignored and counted in ``TRIGGERS`` bits 31:16. One
that meets a verifier request still waiting adds nothing to it and is counted
in bits 15:0 only. A verifier schedule without ``POOL`` ends without a
decision, and ``RESULT``, ``STATUS.accept`` and ``wake`` keep their values.

A descriptor that breaks a rule (see the error codes in the interface
document; a descriptor that breaks several reports the lowest code) ends the
job at once: no output of that layer is written,
``STATUS.error`` and ``SEQ_ERROR`` are set, and a verifier job ends rejected.

Smoother
~~~~~~~~

The ``posterior`` output of each detector run enters a history of the last
eight posteriors, and the sum takes the newest M of them (``SMOOTH``; a window
of 0 counts as 1 and one above 8 as 8). A new window therefore applies, from
the next posterior on, to the posteriors already held. The sum reported in
``RESULT`` is that of the newest M, also while the history holds fewer. When
the history holds at least M entries and their sum is at least the threshold,
the smoother triggers and empties the history, so one keyword gives one
trigger.

Pooling and scoring
~~~~~~~~~~~~~~~~~~~

A ``POOL`` descriptor hands the verifier's last two outputs to
``verifier_post``: features h[t][c] in one bank and attention scores a[t][c] in
the other, both T steps of C channels (C = 64). For each channel *c*:

.. code-block:: text

   m     = max over t of a[t][c]
   d_t   = m - a[t][c]                                 (0 to 255)
   w_t   = LUT[d_t mod 16] >> (d_t / 16)
   S     = sum over t of w_t
   P     = sum over t of w_t * h[t][c]                 (signed)
   e[c]  = sign(P) * floor((2|P| + S) / (2S)), limited to -128 to 127

where LUT[j] = round(32768 x 2^(-j/16)): 32768, 31379, 30048, 28774, 27554,
26386, 25268, 24196, 23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109.
The embedding byte e[c] is written to the h bank at the ``POOL`` embedding
address plus *c*, where the host can read it for enrollment.

For each voiceprint *j* < ``count`` (64 signed bytes at four lines from
``weights`` + 4\ *j*):

.. code-block:: text

   dot_j  = sum over c of e[c] * v_j[c]
   ee     = sum over c of e[c]^2
   vv_j   = sum over c of v_j[c]^2
   accept_j = dot_j > 0  and  dot_j^2 * 2^16 >= THETA * ee * vv_j

The verification is accepted if any voiceprint is accepted. ``RESULT`` gives
the first accepted index, ``DOT0`` to ``DOT3`` and ``EMB_NORM`` the sums. An
accepted verification raises ``wake`` and freezes the rewind buffer.
``VERIFY_CYCLES`` counts from the cycle the sequencer takes the verifier job
to the cycle the job ends. The job ends once the ``END`` descriptor after
``POOL`` has been read, a few cycles after the decision (and after ``wake``
rises on an acceptance).

Reference schedules
-------------------

The reference detector and verifier are the schedules that the reference model
generates for the testbench. Their widths are multiples of 16. Together with their parameters, descriptors and
four voiceprint slots they take 1,888 of the 2,048 lines of W.

.. list-table:: Reference detector (32 frames in, one posterior)
   :header-rows: 1

   * - layer
     - op
     - K, S
     - cin to cout
     - steps
     - weight lines
     - MACs
     - cycles at 16 lanes
   * - D1
     - ``CONV`` from F
     - 4, 2
     - 32 to 16
     - 15
     - 128
     - 30,720
     - 1,920
   * - D2
     - ``DEPTHWISE``
     - 3, 1
     - 16
     - 13
     - 3
     - 624
     - 78
   * - D3
     - ``CONV``
     - 1, 1
     - 16 to 32
     - 13
     - 32
     - 6,656
     - 416
   * - D4
     - ``CONV``, posterior
     - 13, 1
     - 32 to 16
     - 1
     - 416
     - 6,656
     - 416

.. list-table:: Reference verifier (128 frames in, 64-entry embedding)
   :header-rows: 1

   * - layer
     - op
     - K, S
     - cin to cout
     - steps
     - weight lines
     - MACs
     - cycles at 16 lanes
   * - V1
     - ``CONV`` from F
     - 2, 2
     - 32 to 64
     - 64
     - 256
     - 262,144
     - 16,384
   * - V2
     - ``DEPTHWISE``
     - 3, 1
     - 64
     - 62
     - 12
     - 11,904
     - 1,488
   * - V3
     - ``CONV``
     - 1, 1
     - 64 to 64
     - 62
     - 256
     - 253,952
     - 15,872
   * - V4
     - ``DEPTHWISE``
     - 3, 1
     - 64
     - 60
     - 12
     - 11,520
     - 1,440
   * - V5
     - ``CONV`` (h)
     - 1, 1
     - 64 to 64
     - 60
     - 256
     - 245,760
     - 15,360
   * - V6
     - ``CONV`` (scores) from h
     - 1, 1
     - 64 to 64
     - 60
     - 256
     - 245,760
     - 15,360
   * - P
     - ``POOL``
     -
     - 64
     - 60
     - 16 (voiceprints)
     -
     - about 12,000

The cycle columns count multiply cycles at 16 lanes only. With parameter
reads, pipeline fill and pooling, the bench's workload run measured 141,826
cycles for a verification at 8 lanes (``VERIFY_CYCLES``, run
``test=workload``), and 78,362 at 16 lanes in a trial build, far below the
1.6 million cycles at 16 lanes that the requirements allow. The bound on a
verification comes from W: the lanes read a new weight word on every busy
cycle and reuse a weight once per time step, so even a verifier that filled
all 2,048 lines over 128 steps would take about 2,048 x 128 x 16 / 15, or
280,000 cycles. 1.6 million cycles at 16 lanes would need about 183 KB of
weights, which W cannot hold, so the figure stands as an upper bound only.
The measured cycles are given in the run records.

Size
----

The requirements estimate the core at about 31,000 cells and let the lane
count follow from trial synthesis. The first synthesis of the whole core gave
54,332 logic cells (synthesized cells less buffers, ties and macros) at 16
lanes and 47,535 at 8 (run record "First synthesis: choosing LANES"). Both lie
above the estimate, because the shared parts (the requantizer with its four
multipliers and parameter registers, the pooling unit, the filterbank and the
frame buffers) do not shrink with the lanes, and 8 lies nearer, so LANES is 8.
At 8 lanes the reference verifier needs 125,952 dense multiply cycles against
62,976 at 16, and the requirement of 1.6 million cycles at 16 lanes becomes
3.2 million at 8.

Clocks, resets and modes
------------------------

``clk`` reaches four branches through ``clock_ctrl``: the always-on branch
and three branches behind root clock gates (``array``, ``verifier``,
``window``), each an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper. A
gate's enable is the OR of its requests (a pending job or sample, a busy unit,
a host access in flight) and of ``mbist_en``. Its test enable is ``scan_en``.
Inside the always-on branch synthesis puts every group of four or more flops
that share an enable behind a clock gate of its own (an ``sg13g2_slgcp_1``
with its enable taken from the flops' own hold condition, 596 of the 718
always-on flops behind 32 gates), and the clock tree splits each such gate
so that no copy drives more than eight flops. These gates also take
``scan_en`` as test enable. They are not in the RTL, and their names come
from synthesis.
``spi_sck`` reaches the SPI flops through the ``clock_mux`` wrapper, which
selects ``clk`` while ``test_mode`` is high, so that every flop shifts on one
clock.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - what is timed
   * - ``func``
     - 10 ns
     - 0
     - 0
     - 0
     - everything, ``spi_sck`` at 40 ns
   * - ``shift``
     - 40 ns
     - 1
     - free
     - 0
     - shift and capture at 25 MHz, scan pins at 40% of the period
   * - ``mbist``
     - 10 ns
     - 0
     - 0
     - 1
     - the self-test and the memories' BIST ports

Reset lengths
~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously into every core flop, and released
through a two-flop synchronizer, so the core leaves reset at the second rising
edge of ``clk`` after ``rst_n`` rises. The minimum low time is 4 cycles
(40 ns): the asynchronous assertion needs no clock, and the margin covers the
pad's input filter and the reset tree's insertion delay (3.5 ns at most). Its
effect needs no further cycles, because every pipeline, handshake and pending
flag of the core is a flop on that reset, and SRAM contents are handled by the
clear and the valid counts. The same pulse asserts the SPI frame reset at
once, clears the SPI request toggle and the core's synchronizer and copy of
it, and so leaves no half-finished hand-off to replay. After a reset the
frame logic stays blocked until the first rising SCK edge of a frame. A
frame whose first edge comes after the release runs whole, and one that was
cut by the reset is ignored to its end (the 10 ns bound on ``rst_n`` sets the
margin on either side of the edge, see the interface's Resets and privacy).
Between frames ``spi_cs_n`` must stay high for 40 ns (one SCK cycle, enough
to reset the bit counter, shift register and MISO register, which are on
that reset). In ``test_mode`` both resets come straight from
``rst_n``.

Self-test
---------

``mbist`` runs March C- with the element order
{any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)} over
addresses 0 to 1023, one operation a cycle. Each wrapper carries out an
operation only when the address lies inside its macro, so the 512- and
64-word macros see the same march over their own range. The wrappers compare
each read (all zeros or all ones) in the cycle after their read register loads
and report a mismatch, which ``mbist`` keeps as a sticky bit per memory. The
memories are idle for one cycle before ``A_BIST_EN`` rises and one cycle after
it falls, because ``mbist`` holds every functional memory enable low from one
cycle before the switch until one cycle after.

RTL freeze
----------

The RTL is frozen as it stands at commit c3efd76, the source of the core that
was taken through the first full pass to GDS and sign-off (placement
``place_rtl10``). From here an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. At the freeze the
testbench covered 98.26% of the RTL's lines and 97.44% of its branches
(sign-off run ``core_full1``), and CI checks coverage on every landing.

The outline joins the locked limits at the freeze:

.. list-table:: Frozen outline
   :header-rows: 1

   * - level
     - outline
     - rows or core area
   * - ``gopak_core``
     - 2377.62 x 2377.62 um
     - rows 2354.88 x 2354.94 um
   * - ``gopak_chip``
     - die 3220 x 3220 um
     - core partition at the centre, pad ring and seal ring around it

Two weaknesses were known at the freeze. The listening power was 15.82% of
the verifying power on the synthesized netlist (run record "Own checks"),
over the 15% target, and most of it was the clock of about 700 enable flops
on the ungated branch. The flow now infers clock gates for them in synthesis
(run record "Clock gates in synthesis and the tree around them"), which
leaves the RTL as it is.
``rst_n`` reaches the SPI frame registers without a synchronizer, so a frame
whose first SCK edge meets the release of the reset could take an unknown
command whose first bit is 1 as a write. The bench run ``test=reset_race``
now releases the reset in 1 ns steps across the first edges of a write frame
and after each edge of a longer one, and checks that a frame is written
whole or not at all. A simulation without delays cannot split the flops at
one edge, so the case of a command whose first bit is 1 still rests on the
reasoning of the crossing entry.

.. include:: units.rst

.. include:: physical.rst

.. include:: backend.rst

.. include:: model.rst
