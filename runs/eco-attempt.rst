Repair ECO on the routed database: stopped in detailed route
============================================================

``make eco`` (commit 807ee03, eight threads) on the routed database of
``first-signoff.rst``, to clear the three misses of that run.

The edit did what it was written for. The clock step moved the two leaf
buffers of bank 2's arm registers, the only leaf nets over 60 ps at SS:

.. code-block:: text

   eco: moved clkbuf_3_1_0_u_scoreboard.g_bank\[2\].u_bank.arm_clk from 148.12 63.18 to 118.04 52.28 um, 14 sinks, worst slew 80.3 ps
   eco: moved clkbuf_3_0_0_u_scoreboard.g_bank\[2\].u_bank.arm_clk from 148.12 60.21 to 121.05 48.67 um, 11 sinks, worst slew 70.3 ps
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   eco: 423 nets rerouted

Legalizing the 220 new or moved cells displaced none by more than 6.9 um.
The detailed route then left 2,036 violations after its first pass (19
minutes), 471 of them M1 spacing and 970 M2 spacing, and 1,470 after the
second, and stopped there:

.. code-block:: text

   [ERROR DRT-1231] Pin u_desc.g_stage\[0\].stage_q\[16\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_regs.g_slot\[14\].remaining_q\[6\]$_DFF_P_/D does not have access point

Neither pin's net was touched by the edit. The likely cause is that the new
cells went into sites beside pins that the router had already reached with
wires kept from the routed database, so those pins lost their access points.
This was not confirmed.
The next attempt should destroy the wires of every net with a pin within a
few sites of a new or moved cell, not only of the nets whose pins changed,
and then route again; the M1 and M2 spacing markers of the first pass point
the same way.

So no repaired database exists, and the three misses of the first whole run
stand in ``signoff/pending``. The stage stays in the flow (``make eco``), and
``make signoff`` signs off the routed database of ``make final`` until it
works.
