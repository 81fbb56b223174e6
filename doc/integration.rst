Integration notes
=================

Gopak-KWS reaches the board as ``gopak_chip``, a die of 3,220 x 3,220 um with
the core partition ``gopak_core`` in the middle and a ring of 52 pads around
it, 32 for signals and 20 for supplies. On the board it needs a 100 MHz clock,
a reset, one I2S microphone and an SPI host. Once the host has loaded the
networks and the enrolled voiceprints, the chip listens on its own, raises
``wake`` when an enrolled speaker says the keyword, and keeps the last 512 ms
of audio for the host to read back. The registers, the address map and the SPI
frames are in the interface document (Gopak-KWS interface). Every figure here
names the run that produced it (``runs/runs.csv``, ``runs/signoff.csv`` and the
run records), so that it can be updated after a rebuild.

Hand-off
--------

``make handoff`` gathers the hand-off from the last ``make signoff`` into
``build/handoff``:

.. list-table:: Hand-off contents
   :header-rows: 1
   :widths: 16 84

   * - folder
     - contents
   * - ``gds/``
     - ``gopak_chip.gds``, with the core, the pad ring, the seal ring and the
       fill merged
   * - ``netlist/``
     - final netlists of ``gopak_chip`` and ``gopak_core``
   * - ``lef/``, ``lib/``
     - the core's LEF abstract, and its Liberty views at the slow, typical and
       fast corners for ``func`` (which also serves ``mbist``) and ``shift``
   * - ``spef/``
     - parasitics of both levels at each sign-off corner, as sign-off
       extracted them
   * - ``sdc/``
     - constraints of both levels in each mode, with the base file that every
       mode file sources
   * - ``pads/``
     - ``gopak_chip_pads.csv``, the pad list below with the centre of every
       bond pad in the signed-off layout
   * - ``signoff/``
     - both sign-off runs, ``report.json`` and the folder of every check
   * - ``MANIFEST``
     - every file with its size, SHA-256, git commit and the stage that wrote
       it

The target writes nothing when a file is missing, older than the stage that
feeds it, newer than the sign-off run that judged it, or different from what
that run read. The run record "Hand-off from the signed-off build" states the
rule in full.

Die and bond pads
-----------------

The seal ring takes the outer 70 um of every edge. The bond pads, 70 um
squares stacked from Metal2 to TopMetal2, stand just inside it, each centred on
its pad cell, so every bond pad centre lies 105 um from its die edge. The pad
cells are 80 um wide and at least 10 um apart, which puts bond pad centres at
least 90 um apart. The pads follow the partition's pins rather than an even
spacing (Chip floorplan, section Pad ring), so their positions are taken from
the layout: the hand-off's pad list gives each bond pad centre, and its
generator checks every pad's side and order against the signed-off layout.

.. include:: pad_list.rst

Supplies
--------

.. list-table:: Supply nets
   :header-rows: 1
   :widths: 12 26 30 32

   * - net
     - nominal (kit corners)
     - pads
     - feeds
   * - ``VDD``
     - 1.2 V (1.08 to 1.32 V)
     - 6: two north, two south, one east, one west
     - the core and the core side of every pad
   * - ``VSS``
     - 0 V
     - 6: two east, two west, one north, one south
     - return of ``VDD``
   * - ``IOVDD``
     - 3.3 V (3.0 to 3.6 V)
     - 4, one on each side
     - pad drivers and receivers
   * - ``IOVSS``
     - 0 V
     - 4, one on each side
     - return of ``IOVDD``

Every signal pin switches at ``IOVDD``, so the SPI host, the microphone and
the tester must work at 3.3 V or go through level shifters. The pad cells join
their supply rails by abutment all round the ring. Every supply pad must be
bonded: the supply drop figures below take all six ``VDD`` and six ``VSS`` pads
as sources. The kit's Liberty view gives the input pad no pull resistor, so no
input may be left open on the board.

The design sets no order between ``VDD`` and ``IOVDD``, and the chip has no
power-on reset. ``rst_n`` therefore stays low until both supplies are in range
and ``clk`` runs.

Clock and reset
---------------

``clk`` is the only core clock, 100 MHz (10 ns) in use and in the self-test,
and 25 MHz (40 ns) for scan. Sign-off times it with a 50% duty cycle, a 1 ns
edge at the pin, and 0.3 ns of setup and 0.05 ns of hold uncertainty, which
must also cover the board clock's jitter.

``rst_n`` is active low. It is asserted at once, without a clock, and released
through a two-flop synchronizer, so the core leaves reset at the second rising
edge of ``clk`` after ``rst_n`` rises. Its minimum low time is 4 ``clk`` cycles
(40 ns), as the specification derives it (Gopak-KWS specification, section
Reset lengths). After the release the core clears the filterbank state and the
feature window for about 600 cycles, with ``STATUS.init_busy`` high, and
refuses host access to FB and F until then.

``rst_n`` also resets the SPI frame logic, and that reset is released without
a synchronizer. A release that meets the first SCK edge of a frame is a
weakness listed in the specification (section RTL freeze). The board avoids it
by releasing ``rst_n`` only while ``spi_cs_n`` is high, and by starting the
first frame at least one SCK cycle (40 ns) later.

SPI at the pins
---------------

The SPI target runs in mode 0 (SCK idle low, both sides sample on the rising
edge), most significant bit first, at up to 25 MHz. The budgets below hold at
the chip pins in ``func`` and ``mbist``, and sign-off met them at every corner
(run ``gopak_chip``).

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 20 80

   * - pin
     - requirement
   * - ``spi_sck``
     - period at least 40 ns, high and low for at least 20 ns each
   * - ``spi_mosi``, ``spi_cs_n``
     - launched by the host from the rising edge one SCK cycle before the edge
       that samples them, valid at most 16 ns after the launching edge and held
       at least until the sampling edge
   * - ``spi_miso``
     - launched by the chip just after a rising edge, valid at most 20 ns after
       it, and held until the next rising edge, at which the host samples it
   * - ``spi_cs_n`` between frames
     - high for at least one SCK cycle (40 ns); it may rise one SCK cycle after
       the last rising edge of a frame

At 25 MHz the chip therefore needs ``spi_mosi`` and ``spi_cs_n`` at its pins
24 ns before the sampling edge, and gives the host 20 ns of setup on
``spi_miso``, from which the board's trace delay is taken. Note that many
mode 0 hosts change ``spi_mosi`` on the falling edge. At 25 MHz such a host
leaves 20 ns less its own output delay before the sampling edge, under the
24 ns that sign-off covers. It must run SCK with a period of at least 48 ns
plus twice its output delay until the chip's actual setup at the pin has been
timed.

``spi_miso`` is a tri-state pad, driven only while ``spi_cs_n`` is low. After
``spi_cs_n`` falls the pad turns on within 44 ns, and after it rises the pad
turns off within 44 ns (Constraints and budgets, section Exceptions). MISO
carries no data before the status byte, so neither edge costs a bit. On a
shared MISO line another target must not drive within 44 ns of the rise of
``spi_cs_n``.

Other pins
----------

``i2s_sck``, ``i2s_ws`` and ``i2s_sd`` are inputs. The chip never drives the
I2S clock, so the microphone or another device on the board must be the I2S
clock master, at 16 kHz with a bit clock of at most 4 MHz and slots of at least
16 bits. Each pin enters a two-flop synchronizer on ``clk`` and is timed only as
a bound of 10 ns from the pin to its first flop. ``gpio_in`` is the privacy
input, taken the same way. While it is high the chip neither records nor
detects.

``wake`` is a level from one flop, driven by a 16 mA pad. It rises at the end
of an accepted verification and stays high until the host writes
``COMMAND.release``. It reaches the pin within 10 ns of its flop's clock edge
and is asynchronous to every host clock, so the host synchronizes it or takes
it as an interrupt.

The board column of the pad list gives the load that each output is timed
into, which is the board's whole share (trace, connector and receivers). A
larger load takes the pad beyond the range of its delay tables, where its
timing is no longer covered. Every input is timed with a 1 ns edge at its pin.

Bring-up
--------

After power-up the host brings the chip up in this order:

#. Hold ``rst_n`` low with ``spi_cs_n`` high, ``test_mode``, ``scan_en`` and
   ``mbist_en`` low and ``clk`` running, then release ``rst_n``.
#. Read ``ID`` (``0x020000``), which returns ``0x4B57_5347``, and ``LANES``
   (``0x020040``), which gives the W layout to load. A read frame whose status
   byte shows ``ready`` low was not carried out and is repeated.
#. Wait until ``STATUS.init_busy`` is low, then write the 32 filterbank
   coefficient words to FB words 0 to 31 (``0x00B000``).
#. Write the W image: descriptors, weights, requantization parameters and the
   voiceprint slots. The reference image takes 1,888 lines of 16 bytes.
#. Write ``DET_SCHEDULE``, ``VER_SCHEDULE``, ``DET_FRAMES``, ``SMOOTH`` and
   ``THETA``, and read W back if the board needs proof of the load.
#. Enroll any speaker whose voiceprint is not in the image (below).
#. Write ``CTRL`` = ``0xF`` (listen, detect, verify and record).

With ``DET_FRAMES`` at its reset value of 32, the detector first runs 320 ms
after listening starts. Until 128 frames (1.28 s) have been written, the older
part of the verifier's window holds cleared frames.

Enrollment
~~~~~~~~~~

A voiceprint is the embedding of one utterance of the keyword by the speaker,
64 signed bytes in four W lines from the ``POOL`` descriptor's voiceprint line
(line ``weights`` + 4 x slot). The chip computes the embedding but keeps no
voiceprint of its own, so the host enrolls as follows:

#. With ``CTRL.listen`` and ``CTRL.detect`` set and ``CTRL.verify`` clear, the
   speaker says the keyword. A detector trigger counts in ``TRIGGERS`` without
   starting the verifier.
#. When ``TRIGGERS`` has grown, the host writes ``COMMAND.run_verifier`` and
   waits until ``STATUS.seq_busy`` and ``STATUS.post_busy`` are low.
#. The host reads the 64 embedding bytes at the ``POOL`` descriptor's
   embedding address in its h bank (``0x008FC0`` in A0 for the reference
   image).
#. With ``CTRL.detect`` and ``CTRL.verify`` clear and the sequencer idle, the
   host writes the bytes as the speaker's voiceprint slot and raises the
   ``POOL`` descriptor's ``count`` to cover it (at most 4).

Averaging several utterances is left to the host, since any 64 signed bytes
serve as a voiceprint. A verification run during enrollment may accept an
already enrolled speaker and raise ``wake``, which ``COMMAND.release`` clears.
The testbench loads voiceprints with the W image and reads the embedding after
a verification, but runs no enrollment sequence as such.

After a wake
~~~~~~~~~~~~

An accepted verification raises ``wake`` and freezes the rewind buffer. The
verification itself took 141,826 cycles (1.42 ms at 100 MHz) in the bench's
workload (``VERIFY_CYCLES``, run ``gopak_chip``, ``test=workload``). The host
then:

#. reads ``REWIND_PTR`` (``0x020028``), ``REWIND_VALID`` (``0x02002C``) and
   ``TRIGGER_POS`` (``0x020030``);
#. reads the ``REWIND_VALID`` samples that end just before ``REWIND_PTR``,
   sample *n* at ``0x010000`` + 2\ *n*, low byte first, where *n* counts
   modulo 8,192, and the trigger lies at ``TRIGGER_POS``;
#. writes ``COMMAND.release`` (bit 2 of ``0x020008``), which lowers ``wake``
   and restarts recording with ``REWIND_VALID`` at zero.

A read frame's address runs on past ``0x013FFF`` into unmapped space, which
reads as zero, so a snapshot that wraps in the buffer takes two frames. A
full buffer is 16,384 bytes, about 5.3 ms of SCK at 25 MHz. Nothing is
recorded while the buffer is frozen, and a further accepted verification
during the read leaves the snapshot and ``wake`` as they are.

Test modes
----------

.. list-table:: Test pins by mode
   :header-rows: 1

   * - pin
     - functional
     - scan
     - self-test
   * - ``test_mode``
     - 0
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1 to shift, 0 to capture
     - 0
   * - ``mbist_en``
     - 0
     - 0
     - 1 to run
   * - ``clk``
     - 10 ns
     - 40 ns
     - 10 ns
   * - ``rst_n``
     - as needed
     - held at 1
     - pulsed before and after
   * - ``spi_sck``
     - SPI clock
     - held at 0
     - SPI clock

On the board ``test_mode``, ``scan_en``, ``mbist_en`` and ``scan_in[7:0]`` are
tied low, and ``scan_out[7:0]``, ``mbist_done`` and ``mbist_fail`` may be left
open or taken to test points.

Scan
~~~~

With ``test_mode`` high every flop runs on ``clk``, the SPI flops through
their clock mux and the resets straight from ``rst_n``, and ``scan_en`` opens
the root clock gates and the clock gates that synthesis adds on the always-on
branch. The chains run from ``scan_in[i]`` to ``scan_out[i]``: 8 chains of
724 flops, 5,792 scan flops in all with 4 lockup latches (run
``release_1_4``, ``make check-scan-final``). A tester:

#. sets ``test_mode`` to 1, ``mbist_en`` to 0, ``rst_n`` to 1 and ``spi_sck``
   to 0, and runs ``clk`` at 40 ns;
#. drives ``scan_in``, ``scan_en``, ``spi_mosi`` and ``spi_cs_n`` between the
   rising edge of ``clk`` and 16 ns after it;
#. shifts with ``scan_en`` high for 724 cycles, captures with ``scan_en`` low
   for one cycle, and shifts the response out while the next pattern goes in;
#. strobes ``scan_out`` and ``spi_miso`` from 24 ns after a rising edge until
   the next rising edge.

The project writes no test patterns. What has been shown is a shift through
every chain of the final netlist, in which each ``scan_out`` repeats its
``scan_in`` after exactly 724 cycles (run ``release_1_4``,
``make check-scan-final``).

Self-test
~~~~~~~~~

The memory self-test runs March C- over all ten SRAMs together at 100 MHz. A
tester:

#. resets the core and waits until ``STATUS.init_busy`` is low;
#. raises ``mbist_en`` and holds it;
#. waits for ``mbist_done``, which rose 10,250 cycles (102.5 us) later in the
   bench (run ``gopak_chip``, ``test=mbist``);
#. reads ``mbist_fail``, which is low when every memory passed, and over SPI
   the ``MBIST`` register (``0x020064``), whose bits 9 to 0 name the failing
   memories (W0 to W3, A0, A1, F, FB, RB0, RB1);
#. lowers ``mbist_en`` and resets the core, since every memory's contents are
   undefined after the test.

``mbist_done`` and ``mbist_fail`` are levels held until ``mbist_en`` falls,
and are timed to reach the pins within two ``clk`` cycles, so they are read as
levels. SPI stays usable in this mode. The self-test also passes on both final
netlists and reports exactly the macros given a stuck bit (run
``release_1_4``, ``make check-mbist-final``).

Power and supply drop
---------------------

Power is from the bench's workload at the typical corner (1.2 V, 25 C), with
activity from a simulation without cell delays, so glitch power is left out.
The power that the outputs spend in the board's loads on ``IOVDD`` is not
analysed.

.. list-table:: Power
   :header-rows: 1
   :widths: 34 36 30

   * - state
     - figure
     - run
   * - verifying, core
     - 54.93 mW on ``VDD`` (about 46 mA)
     - sign-off run ``gopak_core`` on ``release_1_4``
   * - verifying, chip
     - 54.94 mW
     - sign-off run ``gopak_chip`` on ``release_1_4``
   * - verifying, standard cells
     - 44.54 mW
     - ``make check-power-ratio`` on ``release_1_4``, extraction of
       ``gopak_core``
   * - listening between detector runs
     - 4.35 mW in standard cells (about 3.6 mA)
     - as above
   * - listening against verifying
     - 9.76% of standard-cell power, against at most 15%
     - as above

The supply drop is static, with ideal supplies at the pads, so package and
board add to it. ``IOVDD`` and ``IOVSS`` are not analysed, and the pads' own
current is left out.

.. list-table:: Static supply drop at the verification load
   :header-rows: 1
   :widths: 34 36 30

   * - level
     - ``VDD`` / ``VSS``
     - run
   * - core, from its supply pins
     - 0.098% / 0.080% (1.17 mV)
     - sign-off run ``gopak_core`` on ``release_1_4``
   * - chip, pads to the core's pins
     - 0.221% / 0.386%
     - sign-off run ``gopak_chip`` on ``release_1_4``
   * - both levels at 1.25 times the load
     - 0.398% / 0.584%, against 2%
     - ``make check-ir-sum`` on ``gopak_core`` and ``gopak_chip``

Open items
----------

The figures above come from run ``release_1_4`` of commit 52a330f (run
record "Release 1.4: one make signoff of main's flow with the SRAM slew
bound"), on whose build both levels ended ``SIGNOFF PASS`` and every own
check passed.

The race between the release of ``rst_n`` and the first SCK
edge of a frame is tested only in simulation without delays (bench run
``test=reset_race``), a falling-edge SPI host at
25 MHz is outside the signed-off budget (see SPI at the pins), and the supply
sequence, the ``IOVDD`` drop and the package are not analysed.
