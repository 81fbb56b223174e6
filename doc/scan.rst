Scan
====

Every flip-flop of ``gopak_core`` is a scan flop. The floorplan step swaps
each one for ``sg13g2_sdfrbpq_1`` before the power grid is built
(``flow/scan_and_size.tcl``), and ``flow/scan_stitch.tcl`` links them into
eight chains once global placement has given them locations. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``, and every scan enable pin (``SCE``)
hangs on ``scan_en``. The RTL declares the scan ports but reads no
``scan_in`` and ties ``scan_out`` low, so the chains exist only in the
layout.

Shift mode
----------

The tester shifts at 25 MHz with these pins held:

.. list-table:: Pins in shift mode
   :header-rows: 1

   * - pin
     - value
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1 while shifting, 0 for a capture cycle
   * - ``mbist_en``
     - 0
   * - ``rst_n``
     - 1
   * - ``spi_sck``
     - 0
   * - ``clk``
     - 40 ns, inputs moved and outputs strobed at 40% of the period

With ``scan_en`` high the three root clock gates (array, window, verifier)
and the clock gates that synthesis infers on the always-on branch are open
through their test enable, and ``test_mode`` sets the SPI clock mux
to ``clk`` and takes both resets straight from ``rst_n``. Every flop then runs
on ``clk``, but through one of five branches: the ungated ``clk``, the gated
``clk_array``, ``clk_window`` and ``clk_verifier``, and ``clk_spi`` behind the
mux.

Because ``scan_en`` holds every clock gate open, the chain test sees no fault
on a gate's enable side or in its latch: a gate whose enable is stuck at 1
still shifts, and so does one stuck at 0. Such faults would show only in
capture cycles, and no capture patterns exist yet. The enable muxes that the
inferred gates replaced had the same blind spot.

Chains
------

A chain holds either the floor or the ceiling of N/8 flops, where N is the
number of scan flops in the netlist, so the lengths differ by at most one.
The routed netlist has N = 5,792 in 8 chains of 724 flops each, with 4
lockup latches (run ``release_1_4``, ``make check-scan-final``).

Order
-----

The flops are grouped by branch first, so that a chain changes branch as
seldom as possible. Inside a branch they are ordered along a serpentine: the
branch's bounding box is cut into horizontal stripes, walked west to east and
east to west in turn. For N flops over a box of area A, stripes of about
sqrt(3A/N), rounded to whole rows, make the vertical and horizontal steps
alike. The branches are taken from south to north by the mean height of their
flops (array, verifier, ``clk``, SPI, window), and every second branch is
walked in reverse, so each starts near where the one before ended. The
sequence is then cut into the eight chains in order, so each chain covers a
few neighbouring stripes.

The script writes the order of every chain, with the branch of each flop, to
``scan_chains.rpt`` in the flow's report folder.

Lockup latches
--------------

The branches are balanced by the clock tree, but only to the tree's skew
limit, and the SPI branch sits behind a mux that the tree builder treats as a
root of its own. A direct link between two branches would then depend on how
far apart they land. Wherever a chain moves to another branch, the script
puts a lockup latch (``sg13g2_dllrq_1``) between the two flops. Its enable
``GATE_N`` is the launching flop's clock, so it is transparent while that
clock is low and holds the bit for the high half of the cycle. The capturing
flop can then clock up to half a shift period (20 ns) late without a hold
failure, and the latch still passes the bit half a period before the next
edge. Inside a branch, links are left to the flow's hold repair.

A latch's ``RESET_B`` is tied high by its own ``sg13g2_tiehi``. The latches
are named ``scan_lockup_<chain>_<n>``, and the ties ``scan_lockup_<chain>_<n>_tie``.
Sign-off must allow them as latches. A latch does not add a shift cycle, so
a chain's length counts flops only.

Synchronizers
-------------

A chain never ends on the first stage of a synchronizer (``first_stage`` in
an instance of ``synchronizer``), and nothing but the second stage may follow
one. The script keeps each first stage together with its second stage, the
flop on its output, and stitches them as a pair. A first stage therefore
feeds only its second stage, on both ``D`` and ``SCD``, and the chain cut
never falls between them. The current netlist has nine such pairs.

Ports
-----

.. list-table:: Scan ports after stitching
   :header-rows: 1

   * - port
     - connection
   * - ``scan_in[i]``
     - ``SCD`` of the first flop of chain ``i``
   * - ``scan_out[i]``
     - ``scan_out_buffer_<i>`` (``sg13g2_buf_2``) at the pin, driven by the
       last flop of chain ``i``; the tie cell of the RTL is removed
   * - ``scan_en``
     - ``SCE`` of every scan flop, besides the test enables of the root clock
       gates; the placement's ``repair_design`` builds its buffer tree

Flow
----

The script runs as ``POST_GLOBAL_PLACE_TCL``. The pins are placed in the
floorplan, so the flow skips the placement without pins, and the cells have
no locations at ``POST_GLOBAL_PLACE_SKIP_IO_TCL``. After the hook,
``repair_design`` buffers ``scan_en`` and the long scan links, and detailed
placement legalizes the latches, ties and output buffers, which are put down
beside the flop before them (or at the pin).

The flow's constraint file leaves ``scan_en`` free, so the new ``SCD`` and
``SCE`` paths are timed and repaired in every step. Sign-off times shift in
its ``shift`` mode.

Checking the chains
-------------------

``scripts/check_scan.py`` simulates a netlist written from the database in
shift mode:

.. code-block:: text

   python3 scripts/check_scan.py --netlist build/gopak_core/final.v

Without ``--netlist`` it takes ``build/gopak_core/final.v``, or else the
newest netlist written under ``build/gopak_core``, and it works in
``build/checks/scan`` unless ``--work`` names another folder. It counts the scan flops,
builds the netlist in Icarus Verilog with the kit's cell and SRAM models, and
shifts a different pseudo-random bit sequence into each ``scan_in`` for
2 x ceil(N/8) + 64 cycles of 40 ns, strobing ``scan_out`` just before each
rising edge. A chain passes when its output repeats its own input after
exactly one shift count, and that count is floor(N/8) or ceil(N/8). The
lengths of the passing chains must also add up to N, which shows that every
scan flop is in a chain. The script prints a line per chain with its length
and exits with 1 on any miss. A run takes about 90 s.

The simulation is functional. It proves the connections, the order of the
shift and that no flop is reset or held while shifting, but not shift timing,
which sign-off checks.

Note that the kit's flop models have no delay. Behind a clock tree of
zero-delay buffers, a flop whose clock passes more buffers than its
neighbour's takes its edge some simulation steps later, and it can capture the
neighbour's new bit. The script therefore builds a copy of the kit's cell
models in its work folder with 0.1 ns on every flop and latch output.

A chain that fails is named with what its output showed instead: the input
of another chain and the shift count at which it appears, or the cycle from
which the output stays unknown.
