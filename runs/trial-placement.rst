Trial placement at six banks
============================

``make place`` on the six-bank RTL: synthesis, the floorplan from the measured
area, scan swap, global placement with the chains stitched by location, then
repair and detailed placement, eight threads. Stage times were 94 s, 11 s,
473 s and 84 s.

Floorplan (``build/agr/reports/floorplan_size.txt``):

.. code-block:: text

   standard cells, synthesized           7162.8 um2
   scan flop growth                       810.5 um2
   repair and clock tree growth            12.0 %
   standard cells, planned               8930.1 um2
   macros                                8987.5 um2
   core needed at 52%                  34457.0 um2
   die                                 272.16 x 136.08 um
   core                                267.84 x 131.76 um

Placement summary (``3_place_summary.txt``):

.. code-block:: text

   slow   max   worst slack     118.4 ps  total negative slack         0.0 ps
   fast   min   worst slack     -10.5 ps  total negative slack     -5263.9 ps
   cells 58339  cell area 8094.7 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 48.4%
   SLVT cells 6408, 11.0% of cells (at most 35%)

The three paths that the plan budgets, from ``3_place_paths.txt``:

=====================================================  ========
path                                                   slack
=====================================================  ========
merge, row SRAM read data to the write-back register   +713.8
crossbar far leg, ingress register to a bank queue     +709.1
row-full queue to the tile SRAM address                +314.8
=====================================================  ========

The merge keeps far more than the 125 ps the failed-peer mask needs: the SRAM
clock-to-output (239.8 ps with the 10% derate) is followed by four gates.
Placed WNS is within the 62 ps that the trial allows, and positive. The hold
misses at FF are not repaired before the clock tree, by design of the flow.
These figures rest on the typical-only SRAM view and are estimates.

Two things were seen in this run. The scan ports that meet SRAM bypass
registers have no clock in functional mode (their gate is held off by
``test_mode``), and the constraints stopped when they looked for that clock in
a fresh session; the constraints now skip such a register. The layout picture
of the stage was unreadable, since every cell was drawn in one colour under
the power grid; ``flow/layout_picture.py`` now draws the macros and each
unit's cells from the database.
