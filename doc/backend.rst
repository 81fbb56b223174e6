Clock tree, routing and views
-----------------------------

The core is taken from its placed database through the clock tree, global
and detailed routing, fill and the GDS, and its timing and abstract views are
written for the chip. The ORFS settings of these stages are in
``flow/backend.mk``, and each stage has its own hook script in ``flow/``.

Clock tree
~~~~~~~~~~

``clk`` enters at the west pin and reaches four branches: the always-on
branch and the three branches behind the root gates
``u_clock_ctrl.u_gate_*.u_cell``, which the floorplan fixes where the column
channel meets the activation spine. The SPI flops hang on the always-on
branch behind the clock mux ``u_clock_ctrl.u_spi_mux.u_cell``, which passes
``spi_sck`` in the functional modes and ``clk`` in test mode.

Ahead of the tree builder, ``flow/cts.tcl`` places a ``sg13g2_buf_16`` at the
pin, one above each root gate and one beside the gates for the always-on
branch. ``sg13g2_slgcp_1`` is the kit's only clock gate, and it took 0.8 ns
at the slow corner to drive the wire to the centre of its branch, so the
buffer above it takes that wire. Each branch then gets a further buffer in
every region that it reaches, where a region is a spine (a run of rows from
the core's west edge), the east column east of the macros, or the column
channel between them. Over a macro only Metal5 is free, and it runs
east-west, so a vertical trunk must pass a band of macros in the column
channel or in the east column. The column channel is nearly full of signal
wires, and trunks that the tree builder had laid straight through it were
routed round through the east column, up to 1.5 mm longer than balanced for
(0.686 ns of skew on the routed core of ``rtl11``). The buffer of the
root's own region therefore sits amid its sinks, and the buffer of any other
region on its row nearest the root gates in a trunk column 40 um into the
east column, driven by a trunk buffer in the root gates' rows of that column.
The window branch lies in the front-end spine alone, so its tree starts at
the buffer above its gate (run record "Clock skew probe: trunks through the
east column").

.. list-table:: Clock regions at ``place_rtl9``
   :header-rows: 1

   * - branch
     - array spine
     - activation spine
     - front-end spine
     - east column
   * - always-on
     -
     - 15
     - 286
     - 422
   * - array
     - 737
     - 1,623
     -
     - 535
   * - verifier
     -
     - 500
     -
     - 333
   * - window
     -
     -
     - 1,269
     -

The clock gates that synthesis infers on the always-on branch each drove up
to 64 flops spread over several hundred microns, and the slow edge of a gate
at the end of a long wire put 0.9 ns between the gate and its flops. Before
the root buffers go in, ``flow/clock_gate_split.tcl`` cuts each gate's flops
into groups of at most eight by halving the longer side of their bounding box
and gives each group a copy of the gate at its centre (84 gates at
``rtl11``). The tree builder then treats every copy as a sink of the
always-on branch and builds the few flops below it as a small tree of their
own (run record "Clock gates in synthesis and the tree around them").

The root and region buffers are fixed and marked as netlist cells, because
the tree builder moves a root driver to the centre of its sinks and skips a
net whose driver the resizer made. It then builds a tree below every region
buffer and balances all branches against each other, the gated ones against
the always-on one, with delay buffers (42 at ``place_rtl9``). Liberty's
fanout limit of 8 binds the tree too, so clusters hold 8 sinks at most within
60 um, and trunks get a buffer every 250 um. The builder's own rule for
moving buffers off macros put the buffers of some SRAM clock pins on the far
side of the macro, so it is turned off (``-no_obstruction_aware``), and
detailed placement puts them in the row that faces the pins. Clock nets
route on Metal4 and Metal5, whose resistance is a quarter of Metal2's, and
the tree is built with their wire model so that it stays balanced once
routed.

The builder does not balance every branch. In run ``release_1_2`` no window
sink lay in the root gates' region, the window gate's root net drove only
trunk buffers, and the builder put no delay buffer below that gate (skew
0.890 ns after routing). ``flow/clock_balance.tcl`` therefore runs first in
``flow/post_cts.tcl``: it walks every net below the root gates from the top,
through buffers and clock gates, and where a load's subtree ends more than
0.3 ns before the latest subtree on the same net, it puts a chain of
``sg13g2_buf_2`` in front of that load until the gap is under 0.1 ns, at
the slow corner on placement estimates. A tree that the builder balanced
lies within 0.3 ns and is left alone; the SPI clock mux and the builder's
dummy loads take no part. On the placement of ``release_1_2`` it put five
buffers ahead of the channel trunk and five ahead of the F and FB macro
subtree, and the window branch's spread on placement estimates fell from
1.000 to 0.366 ns (run ``cts_balance``). After global routing, on its
parasitics, the skew over all sinks was 0.281 ns at the slow corner,
against 0.708 ns for the tree as built in ``release_1_2`` read the same way
(run ``grt_balance``). On the placement of ``release_1_4`` it put six
buffers ahead of each of two window subtrees, and routed, on sign-off's
extraction, the window branch spreads from 2.343 to 2.536 ns and the skew
over all sinks is 0.339 ns at the slow corner (run record "Release 1.4:
one make signoff of main's flow with the SRAM slew bound").

Insertion budget
~~~~~~~~~~~~~~~~

The requirement counts insertion delay from the ``clk`` pad. The chip adds
the input pad and the wire from the pad to the partition pin ahead of the
core's own tree:

.. list-table:: Insertion budget of the core (ns)
   :header-rows: 1

   * - corner
     - limit at the pad
     - pad, rising edge
     - ring wire
     - left for the core
   * - slow
     - 3.5
     - 0.23
     - 0.10
     - 3.17
   * - fast
     - 3.5
     - 0.09
     - 0.10
     - 3.31

The pad figures are those of "Constraints and budgets" (``IOPadIn`` with a
1 ns board edge and 0.1 pF, 5% derate). Every flop and SRAM samples on the
rising edge, so the pad's rising delay counts. Its falling delay is 1.25 ns
at the slow corner, which would leave 2.15 ns, but a falling edge only
shortens the high phase of the clock at the partition pin, which the
pulse-width check covers. Skew is the spread of the rising arrivals over
all sinks, SRAM clock pins included, and must stay within 0.7 ns.

``scripts/check_clock_tree.py`` measures both on the routed database. It
reads each corner and mode in an OpenROAD session of its own, with the
sign-off SDC of the mode and parasitics extracted from the database (or the
SPEF given with ``--spef``), walks the clock network from each clock port,
and reports the latest rising arrival, the insertion from the pad and the
skew, overall and per branch. The pad delay comes from the pad's Liberty at
each corner unless ``--pad-delay-ns`` is given. If the SDC limits clock-path
slew (``set_max_transition -clock_path``), the slew at every pin of the tree
is held to it. It exits non-zero on any miss::

   python3 scripts/check_clock_tree.py --odb build/gopak_core/final.odb

Timing repair after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stock repair after the tree is skipped. ``flow/post_cts.tcl`` sets
``::clock_tree_built``, reads the SDC again (its path is in ``GOPAK_SDC``,
since the flow has dropped ``SDC_FILE`` by then) with propagated clocks,
repairs setup at the slow corner with 0.05 ns of margin and hold at both
corners with 0.1 ns, and legalizes. Global routing repairs again with the
same margins on its own parasitics. A hold margin of 0.03 ns left nothing at
sign-off on this kit.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` creates the spare cells ahead of the tree, in clusters
whose centres are chosen to cover every row. The rows are sampled every
30 um, along every fourth row and the outer rows of each run of equal rows,
and a greedy cover picks centres until every sample lies within 225 um of
one. The 25 um kept back covers the sampling and the spread of a cluster's
cells, so that every point of every row lies within 250 um of a spare cell.
Each cluster holds the same share of NAND, NOR, AND, OR, XOR, AOI, OAI, mux,
inverter and buffer cells and one ``sg13g2_dfrbp_1`` in every twelve cells,
so many that the spares come to 1.2% of the instances. Their inputs are tied
low by ``sg13g2_tielo`` cells that drive 8 inputs each, the fanout limit.
Gates and ties are ``dont_touch``, flops are not, because a ``dont_touch``
flop stops the tree builder.

Decap and fill
~~~~~~~~~~~~~~

Decap goes in before detailed routing (``flow/decap.tcl``), because IHP's
decap cells placed after routing can break M1.b. ``analyze_power_grid`` maps
the drop at the placed stage, and ``insert_decap`` fills the places of
highest drop first with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` until they
take 55% of the filler area, which is the row area that the cells leave. The
requirement is half, and the rest stays free because each decap cell leaks
about 0.8 nW. Plain fill cells (``sg13g2_fill_*``) take the gaps after
routing.

``scripts/check_cells.py`` holds the final database to both targets: the
spares' share of the instances (fill, decap and diodes aside), the largest
distance from any row point, sampled every 5 um, to a spare cell, and the
decap share of the filler area::

   python3 scripts/check_cells.py --odb build/gopak_core/final.odb

Routing
~~~~~~~

Global routing uses the layer adjustments of the floorplan (0.65 on Metal2,
0.5 on Metal3, 0.15 above), and repairs antennas in its own hook
(``flow/global_route.tcl``) with a ratio margin of 30%, so that the repair
after detailed routing finds little to do.

OpenROAD's antenna check reads an SRAM input only as its LEF pin's gate
area, an SRAM output not at all, and no metal inside the macro, while the
kit's rule (cumulative metal over gate area at most 200) counts the SRAM's
own wiring behind each pin and lets a driver or diode protect a gate only
from the metal layer that joins it. Before its antenna repair the hook
therefore puts an ``sg13g2_antennanp`` on each SRAM input's net, in the free
sites nearest the pin (the first rows beyond the 20 um halo), and one beside
each standard-cell input that an SRAM output drives, and joins them by
incremental global routing (``flow/macro_diodes.tcl``; about 2,600 diodes).
The first global route and the stock repair after it run without them,
since with them that repair's incremental route does not finish
(GRT-0232). Each repair round after detailed routing, and each split of a
net's fanout after an antenna repair, adds the diode again wherever the
repair moved a pin away from its own, and a round is judged clean only with
a diode within reach of every such pin. ``make check-antenna-core`` and
``make check-antenna-chip`` measure the result on each level's GDS
(``scripts/check_antenna_gds.py``): a run-time copy of the kit's KLayout
antenna deck in which each layer's metal counts towards the gate unless
diffusion of more than 0.16 um2 is joined to the gate through that layer
and the ones below, judged against 200 for every gate. The kit's deck
itself counts diffusion joined on any layer and passes such nets; its test
(``tests/test_antenna_gds.py``) draws a gate of 0.1 um2 with 30 um2 of
Metal1 and shows the check failing alone and with a diode joined only
through Metal2 (which the kit's deck passes), and passing with the diode on
Metal1. Detailed routing uses Metal1 to
Metal5, with Metal1 for pin access only. The metal fill of the platform
follows, and the GDS is merged with the kit's cells and SRAMs.

Repair after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets that cross a band of macros came out of detailed routing longer than
global routing had estimated, because they detour through the column channel
or the east column. On the first routed core a NAND2 drove 0.40 pF with a
3.7 ns edge, setup missed by 0.78 ns at the slow corner, and 99 pins broke
Liberty's slew, capacitance or fanout limits. ``flow/detail_route.tcl``
therefore extracts the routed core in a session of its own (extraction drops
the router's patches, after which the router stops on non-orthogonal wires),
reads the parasitics back, and repairs: slew and capacitance with 30%
margin, fanout above 8 by splitting the loads among copies of the driver,
then setup with 0.2 ns margin and hold with 0.05 ns. A driver over a limit on
its own routed wire is sized up first, which keeps its wires; a driver at
its largest size (a NAND2, a NOR2 or a delay cell) gets a ``buf_8`` beside
it that takes its loads and drives the routed wire, and a repeater at its
largest size gets one among its loads. The repair estimates from placement
every net it looks at, and on the path from ``scan_in[0]`` to the first flop
of chain 0 that estimate was twice the routed capacitance, so the repair saw
hold met where routing gave -0.017 ns, round after round (run record "Route
stage that judges its own last routing"). The endpoints under 0.01 ns of
hold on the extraction are therefore listed before the repair, and each one
with at least 1 ns of setup slack gets a delay cell before its pin after
it. The legalization after the repair moves only the cells that the round
added or resized and the cells within 10 um of them, along their own row
and the rows beside it; every other cell is locked for it. The router's pin
access is then built afresh for the whole core before global routing's
incremental end, which would otherwise update it for each moved cell: that
update ended on signal 11 with a corrupt heap after legalizations of 5,452
and of 2,085 cells, while a fresh session accessed the same database
without fault (run record "Diodes at the SRAM edges: the core's route
stage with main's flow"). A repair buffer counts as the diode of the SRAM
pins within its reach, and legalization can move it out of reach, so the
pins are checked again on the legal placement: the diodes that this adds
are legalized, and the nets that they take over the fanout limit of 8 are
split first, up to three passes (``settle_macro_diodes``; run record "One
routing a round"). The nets whose pins changed or moved lose their
wires, and the router connects them again. Each detailed route repeats the
router's first passes over the whole core, about 25 minutes at 12 threads
(run ``signoff_diodes``), so a round routes once. The antenna violations
that the last routing left are repaired at the start of the next round,
with the global-route stage's 30% ratio margin, and their diodes are routed
with the round's other changes; the stock repair after the first routing,
which routes again for each of its passes, is skipped. Diodes are loads,
and a repair once put nine of them on a long net whose loads the round had
just split (fanout 15), so the diodes go in before the round's repair,
which splits such nets with the rest. Sign-off times the slow corner with
1.12 times the extracted
capacitance and the fast one with 0.88 times it, so each round reads the
extraction at those scales, and the margins cover the nets that the repair
judges on placement estimates.

Every routed state is judged: the rounds end only when the extraction of the
last routing shows no Liberty miss, no setup miss, hold of at least
0.01 ns, no antenna violation and a diode at every SRAM pin and load, or
after six rounds, and at least two
rounds run. On ``rtl11`` a
last step that only sized drivers, and did not judge its own routing, left
hold 0.0009 ns short at sign-off and three pins over their limits whose
drivers had no larger size (run ``gopak_core`` on ``rtl11``).

ECO at sign-off's corners
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` on the final database as a flow variant of
its own. It removes the plain fill cells (not the decap, which the kit's LEF
also makes a spacer), extracts the core once and writes the extraction at
1.12 and 0.88 times its capacitance, reads them as the slow and fast
corners, and repairs slew and capacitance with 10% margin, setup and hold
with 0.05 ns. The changed nets are routed again, fill goes back in, and the
stock final report and GDS follow. The procedures that the detailed-route
hook and the ECO share are in ``flow/repair_procs.tcl``. The ECO is not part
of ``make core`` or ``make signoff``: its repair at sign-off's scaling now
runs inside the route stage, and on ``rtl11`` its balancing of the clock
branches, judged on placement estimates, made hold worse after routing
(-0.050 ns, run ``eco_rtl11``).

Views
~~~~~

The chip times the core through a Liberty view at each corner, each written
by ``flow/views.tcl`` in an OpenROAD session with that corner alone, because
with several corners loaded the fast view took the slow corner's
clock-to-output, which would hide hold misses at the chip. The views are
written from the ``func`` constraints with ``set_driving_cell`` ignored,
because ``write_timing_model`` counts an input's driving cell into every arc,
which the chip's pad then counts again. The model includes the core's clock
latency. The ``shift`` constraints give a second set of views, which the
chip's sign-off run reads in its ``shift`` mode (Constraints and budgets,
section "Partition views at the chip"). The LEF abstract comes from the same
session as the slow view.

.. list-table:: Views in ``build/gopak_core/views``
   :header-rows: 1

   * - file
     - content
   * - ``gopak_core.lef``
     - abstract, pins and obstructions
   * - ``gopak_core_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``func`` timing at each corner
   * - ``gopak_core_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``shift`` timing at each corner

Results
~~~~~~~

The figures are those of the run of commit 52a330f (run ``release_1_4``,
run record "Release 1.4: one make signoff of main's flow with the SRAM
slew bound"), timed by sign-off (run ``gopak_core``, SIGNOFF PASS) and
measured by the own scripts on the same database. The route stage ended
clean after five rounds.

.. list-table:: Routed core
   :header-rows: 1

   * - figure
     - value
     - target
   * - setup slack, slow corner (sign-off)
     - +0.285 ns (``shift``); +0.480 ns in ``func`` and ``mbist``
     - at least 0
   * - hold slack, fast corner (sign-off)
     - +0.022 ns
     - at least 0
   * - Liberty slew, capacitance, fanout (sign-off)
     - every pin within its limits
     - within limits
   * - clock insertion from the pad, slow / fast
     - 2.866 / 1.369 ns
     - 3.5 ns
   * - clock skew, slow / fast
     - 0.339 / 0.178 ns
     - 0.7 ns
   * - router violations
     - 0
     - 0
   * - spare cells
     - 636 in 53 clusters, 1.13% of the instances
     - 1%
   * - farthest row point from a spare cell
     - 222.4 um
     - 250 um
   * - decap share of the filler area
     - 55.2%
     - 50%
   * - standard-cell area, utilization (sign-off)
     - 895,813 um2, 53.7%
     -

On sign-off's extraction at the slow corner the always-on branch spreads
from 2.332 to 2.518 ns, the array branch from 2.197 to 2.514 ns, the
verifier branch from 2.345 to 2.508 ns and the window branch from 2.343 to
2.536 ns, so the skew over all 5,714 sinks is 0.339 ns (``make
check-clock-tree`` on ``release_1_4``). The worst hold path, +0.022 ns,
runs from the ``scan_in[2]`` port to the first flop of chain 2 under the
core's port budget; flat timing from the chip's pads has none under
+0.059 ns.

The closest setup paths meet timing, and more margin on them would take
pipelining in the RTL rather than more repair, which the freeze admits only
with a report's reason:

.. list-table:: Paths to pipeline
   :header-rows: 1

   * - start register
     - end registers
     - slack (ns)
     - cause
   * - ``u_array.u_requant.quad``
     - ``u_array.u_requant.s1_value[*]``
     - +0.28 at sign-off on ``rtl11``
     - the quad select of the bias spans the requantizer's parameter bank
   * - ``u_array.u_weight_mem.loaded_macro[0]``
     - ``u_verifier_post.operand[*]``, ``u_array.u_weight_mem.host_rdata[*]``
     - +0.064 at sign-off on ``rtl10``
     - one flop selects the word for the verifier and the host across the core
   * - ``u_mbist.bist_data``
     - ``A_BIST_DIN[*]`` of every SRAM
     - met at sign-off (-0.04 at global route of ``place_rtl9``)
     - one flop drives 640 SRAM pins across the core
