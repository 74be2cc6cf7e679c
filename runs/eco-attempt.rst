Repair ECO on the routed database: stopped in detailed route
============================================================

``make eco`` (commit 807ee03, eight threads) on the routed database of
the run record *First whole sign-off run (routed database of commit e9a1a9e)*, to clear the three misses of that run.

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

After this first attempt no repaired database existed, and the three
misses of the first whole run went into ``signoff/pending``.

Second attempt: the nets beside each change
-------------------------------------------

``flow/eco.tcl`` at commit 4836c8a rerouted, besides the nets of new, resized
and moved cells, every net with a pin on a cell within 1 um of a change (old
and new places), and every net under 40 um whose pins' box met a change. On
the same routed database (six threads) the edit changed 40 cells (the two
leaf buffers, 13 slew buffers in 9 nets and 25 hold buffers) and rerouted
2,542 nets, 2,468 of them only because they lay beside a change. Pin access
passed without DRT-1231, but the first pass went on to 6,791 violations at
90% of the die after 28 minutes, and the run was stopped there:

.. code-block:: text

   eco: 40 cells new, resized or moved; 2542 nets rerouted, 2468 of them beside a change
       Completing 90% with 6791 violations.
       elapsed time = 00:27:36, memory = 25907.38 (MB).

Each pass of the router walks the whole die, so its time does not fall with
the size of the change, and rerouting many nets only adds violations to it.
The stage now reroutes the nets with a pin on a cell within 0.3 um of a
change, a few sites and the rows above and below (792 nets for the same 40
cells, counted without routing), and when the router still stops with
DRT-1231 it takes the wires of the named pins' nets and routes once more.

Third form: margins removed
---------------------------

The repair stage now aims at zero for slew and hold, so that it changes only
what misses on the routed extraction, since any change costs passes of the
router over the whole die. On the rebuilt routed database it found nothing
to change, wrote the database through fill, extraction and GDS in 151 s, and
that database is the one signed off (run record *Closure run: make signoff from an empty build folder (commit 2c5b221)*):

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells new, resized or moved; 0 nets rerouted, 0 of them beside a change

The rerouting of the nets beside a change and the retry after DRT-1231 have
therefore not yet run on a real change.
