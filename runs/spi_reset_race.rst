Pad reset released at the start of a frame
==========================================

``rst_n`` reaches the SPI frame, hand-off and status flops without a
synchronizer, and the sign-off crossing entry for it rests on the ``blocked``
flop: a frame that the reset has cut stays still until the first edge of the
next frame. The new bench run ``+test=reset_race`` tests this from the ports.
It starts a write frame to ``DET_FRAMES`` while ``rst_n`` is low and releases
``rst_n`` at a set time from the frame's first rising SCK edge. There are two
sweeps:

* a one-byte write, released in 1 ns steps from 30 ns before the first edge
  to 90 ns after it (10 ns past the third edge), and once 40 ns after
  ``spi_cs_n`` rises, so that the whole frame lies inside the reset
* a 16-byte write that repeats ``02 02 00 18 V`` from its first byte, released
  10 ns after each of its first 48 rising edges

After each case a clean frame reads ``DET_FRAMES`` back, a written value is
put back to 32, and a burst read compares every register with its reset
value. The simulation has no delays, so a release before the first edge must
write, one after it must not, and one on the edge may do either.

RTL and netlists
----------------

The bench and both netlists pass. The RTL run is sign-off's own build of the
bench (Verilator 5.046)::

   $ signoff run signoff/gopak_core.toml --only lock,design,bench -j 4 --out build/signoff/h1_bench
   PASS  bench        14 of 14 items passed, 32 s

   $ grep "NOTE reset race" build/signoff/h1_bench/bench/run.test=reset_race.log
   NOTE reset race: 170 cases, 0 failed; written by 30 of 30 releases before the first edge, 1 of 1 on it, 0 of 139 after it

The netlists ran through sign-off's gate-level check, which repeats every run
on ``build/gopak_core/synth.v`` and on the final netlist from three random
starts and from all ones::

   $ signoff run signoff/gopak_core.toml --only gatesim -j 4 --out build/signoff/h1_gatesim
   PASS  gatesim      20 of 20 items passed, 840 s

All eight ``reset_race`` runs print the same summary line as the RTL, with
the release on the edge itself writing in every one. The run takes 1.4 to
1.9 s in RTL, 3.7 to 3.9 s on the synthesized netlist and 26 to 31 s on the
final one. The ten RTL runs together took 27 s in an earlier pass of the same
command and 32 s in this one, on a loaded machine, against sign-off's 40 s.

Trials with faults
------------------

To see the run fail, we built it on copies of ``spi_target.sv`` outside the
repository, with the faults in the table. Sign-off's model file belongs to
sign-off, so these builds used Verilator with the bench's flags, the kit's
SRAM models and short behavioural stand-ins for the pad cells, the clock mux
and the clock gate. The unchanged RTL passes in that build as well. A failing run stops at
its first ``$error``, as every bench run does::

   $ build/h1/blocked/bench +verilator+seed+1 +test=reset_race +period_ns=10
   BENCH FAIL reset_race at 6652051.0 ns: rst_n released 1570 ns from the first edge of a 16-byte write: DET_FRAMES took the write of 0xe7, expected the reset value
   %Error: tb/gopak_tb.sv:199: Verilog $stop

The case counts below come from the same runs with
``+verilator+error+limit+10000``, which lets them go on to the end.

.. list-table:: reset_race on each copy
   :header-rows: 1
   :widths: 34 18 48

   * - fault
     - result
     - failing cases
   * - none
     - pass
     - 0 of 170
   * - ``blocked`` tied low (reset value 0)
     - fail
     - 1 of 170: the release 10 ns after edge 39 of the 16-byte frame, which
       wrote ``DET_FRAMES`` (``0xE7``) and ``SMOOTH`` (``0x00020008``)
   * - ``frame_rst_n`` without ``rst_n``
     - pass
     - 0 of 170
   * - both of the above
     - fail
     - 119 of 170: every one-byte release from 1 to 90 ns after the first
       edge, and the 16-byte releases up to edge 28
   * - ``frame_live`` without ``first_edge``
     - fail
     - 169 of 170: the first frame after every reset is lost, starting with
       a status byte of ``0x00`` before the sweep

With ``blocked`` tied low the fine sweep passes, because a count that
restarts one to three bits late reads ``0x02`` as ``0x04``, ``0x08`` or
``0x10``, and a one-byte frame is too short to hold a whole write after any
slip. Only the 16-byte frame, whose byte 5 starts a complete write, shows the
fault. The other nine runs of the bench all pass on that copy, including the
4 KB burst of ``+test=resets +seed=2``. By that case's timing the count
restarts two edges after the reset, which lands on a byte boundary for only one of the eight
reset positions, and that restart reads as a write to W line 64, which the
case does not read back. With the pad reset taken out of ``frame_rst_n``
alone the run still passes, since ``blocked`` holds the frame by itself.
Without both, the frame runs through the reset and writes, unless ``ready``
has not passed its synchronizer when the address completes (releases after
edge 28) or the data byte reaches the hand-off registers while they are
still in reset (the frame that lies wholly inside the reset).

What was not checked
--------------------

* The simulation has no delays, so the race is a single instant at the first
  edge. The band of releases that race with the edge in silicon rests on the
  crossing's written reason alone.
* The bench sees only the ports. A host bus request that changes no register
  would go unseen.
* Only the two valid commands are sent. A command whose first bit is 1 can
  still read as a write when the first edge splits ``blocked`` from the
  bit counter, and a simulation without delays cannot split them.
