Sign-off trial on the first routed database: a second driver on each scan_out
==============================================================================

The first routed database (run record *First clock tree, route and GDS (netlist before the bypass fix)*, netlist before the bypass
fix) was given to ``signoff run`` for the checks not run on it before, four
cores, with its own synthesized netlist as the reference (``--only``: gate
simulation, size, equivalence, RTL match, structure, crossings, power, IR,
DRC, LVS and the timing checks). DRC, the longest check,
took 1,825 s on 79 of the die's 392 windows.

What it found
-------------

.. code-block:: text

   FAIL  structure    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
   FAIL  equiv        fail outputs: 4 of 329 outputs differ from the synthesised netlist: hrdata[28], rel_data[5], req_data[157], req_data[188]
                      fail registers: 23 of 11118 registers' next states differ from the synthesised netlist
   FAIL  gatesim      final/test=smoke: ... BENCH FAIL smoke: STATUS read 10000002 has unused bits set
   ERROR power, ir    the workload test=workload fails on the final netlist
   PASS  size, crossings, lvs, drc, sdc, constrained, exceptions

The same equivalence check on each stage's database: ``2_floorplan.odb``
passed, ``3_1_global.odb`` (after scan stitching) failed as the final one
did. In the netlist written from the database, each ``scan_out`` port
appears twice:

.. code-block:: text

   BUFx2_ASAP7_75t_L _92506_ (.A(_50458_), .Y(scan_out[0]));
   assign scan_out[0] = _02932_;

Synthesis drives the unused scan outputs from the tie net through a buffer.
Stitching moved the port to the last flop's QN net (``_02932_``) but removed
the old driver only when it was a tie cell, so the buffer stayed, still on a
net named ``scan_out[0]``. A written netlist joins that net to the port, and
so to the QN net, which also feeds the function: the last flop of every
chain fought a constant. The cones of the differing registers were
otherwise the same, gate for gate, in both netlists.

Fix and check
-------------

Stitching now removes the buffer or tie that drove the port, with its net,
and a tie that drove only that buffer (commit e9a1a9e). On the placed
database of the current RTL each ``scan_out`` net has one driver, the port
buffer that the flow now adds:

.. code-block:: text

   port scan_out[0] on scan_out[0]
     output6281 Y BUFx2_ASAP7_75t_L

The other findings of the trial: 218 slew misses on the test-pin nets and 42
ports without a buffer (both repaired in the flow since), shift-mode hold
behind the then-unclocked bypass registers, six clock pins at 63.4 ps of
slew at TT against 60 ps, and the ``record`` and ``goals`` checks, which
need a whole run.
