First synthesis: choosing LANES
===============================

The core was synthesized twice with the project's ORFS configuration
(``flow/config.mk``, Yosys with slang, ``ABC_AREA = 1``), once with
``VERILOG_TOP_PARAMS="LANES 16"`` and once with ``LANES 8``, from the RTL of
every unit as it stood after commit 601b8ca (the control and front-end units
were in the working tree, not yet committed). Logic cells are the synthesized
cells less buffers, tie cells and macros, as the sign-off's size check counts
them.

.. list-table:: Synthesis at both lane counts
   :header-rows: 1

   * - LANES
     - cells
     - buffers
     - flip-flops
     - logic cells
     - distance from 31,000
   * - 16
     - 115,602
     - 61,258
     - 6,846
     - 54,332
     - 23,332
   * - 8
     - 100,459
     - 52,912
     - 5,788
     - 47,535
     - 16,535

Both counts lie well above the 31,000-cell estimate, and 8 lanes lies nearer,
so LANES is 8. The estimate did not foresee how much the shared parts cost:
``requant`` alone (four 25 x 16 multipliers, per-lane parameter registers and
shadows) is about 14,000 cells at either width, and ``verifier_post`` about
5,400, so halving the lanes removes only the lanes themselves (about 550
cells each in a generic mapping) and their share of the weight path.

At 8 lanes a weight word is one macro, the verifier takes about twice the
multiply cycles (125,952 dense multiply cycles against 62,976, from the
reference model), and dense-layer occupancy is unchanged. The verification
bound of 1.6 million cycles at 16 lanes scales to 3.2 million at 8, far above
what the reference verifier needs.

Run folders: ``build/lanes16`` and ``build/lanes8`` (not kept in the
repository); command::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/lanesN \
         NUM_CORES=3 FLOW_VARIANT=base VERILOG_TOP_PARAMS="LANES N" synth
