First whole sign-off run (routed database of commit e9a1a9e)
=============================================================

The clock tree of the run record *Clock tree with early SRAM clocks (commit e9a1a9e)* went on through ``make route`` and ``make
final`` at eight threads. Global route had no overflow on any layer (18.1% of
the resource used), and repair on its parasitics added 333 hold buffers. The
detailed route went from 18,958 violations after its first pass to 0 in
6,352 s, with 26.8 GB at its peak. The flow's own final report then read
+89.8 ps of setup at SS and -3.7 ps of hold at FF.

``signoff run signoff/agr.toml --record -j 12`` on that database and its GDS,
both modes, every check (sign-off configuration and bench of commit
7885c0f), took 860 s:

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
         parasitics, sdc, constrained, exceptions
   FAIL  electrical   fail slew/func/SS: 22 pins over; worst _56292_/A 0.3397 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.00365 ns (at least 0), u_scoreboard.stage_tag_q[7]$_DFF_P_/QN to
                      u_scoreboard.g_bank[2].u_bank.arm_index_q[7]$_DFF_P_/D; 3 of 23588 endpoints miss
   FAIL  clocks       fail slew/func/TT: 74.579 ps (at most 60), u_scoreboard.g_bank[2].u_bank.arm_bitmap_q[5]$_DFF_P_/CLK;
                      25 of 11118 pins over
   OPEN  goals        fail bench_arrivals_per_cycle: 2.94 (at least 3.8) [open: ...]
   SIGNOFF FAIL agr (not signed off): 24 passed; failed: slack, clocks, electrical; open: goals

==========================================  =====================
figure                                      value
==========================================  =====================
setup slack, func, SS / TT / FF             +92.6 / +231.4 / +297.1 ps
hold slack, func, SS / TT / FF              +14.4 / +6.1 / -3.7 ps
setup slack, shift, SS                      +886.6 ps
clock arrival, eng_clk at SS (mean)         366 ps, skew 75 ps
port-register skew, eng_clk at SS           36 ps (limit 62.5 ps)
clock slew at TT                            74.6 ps (limit 60 ps)
power, workload at TT                       76.0 mW (63.6 mW of it macros)
static IR drop                              1.84% (12.9 mV, limit 3%)
DRC                                         0 violations, 79 of 392 windows
cell area, utilization                      8,812.7 um2, 50.9%
wire length                                 470,117 um
==========================================  =====================

Causes of the three misses
--------------------------

- Clock slew: the 25 registers are bank 2's arm registers, on two leaf nets of
  ``u_scoreboard.g_bank[2].u_bank.arm_clk``. Their BUFx8 leaf buffers stand at
  x = 148 um, and the registers at x = 116 to 124 um, so each drives about
  35 um of leaf wire. Reproduced with the flow's extraction and the TT
  libraries (the same 25 pins, the same 74.6 ps), larger buffers in place did
  not help: BUFx12 gave 71.1 ps, BUFx16f 68.9 ps and BUFx24 67.4 ps, so the
  wire, not the driver, sets the slew.
- Hold: three D inputs of bank 2's arm registers miss by at most 3.7 ps at FF
  after the routed extraction, where the repair at global route had left 8 ps.
- Slew: five signal nets go 2 to 20 ps over the 320 ps limit at SS after
  routing.

All three are left to a repair ECO on the routed database (``make eco``):
leaf buffers whose registers see more than 50 ps at the slow corner move to
their registers' centre, then slew repair and hold repair run on the
extracted parasitics, and only the touched nets are routed again.

Second whole run, with the misses pending
-----------------------------------------

The first attempt at the repair ECO stopped (run record *Repair ECO on the routed database: stopped in detailed route*), so the
three misses went into ``signoff/pending`` with their figures and causes, and
the same command ran again on the same database (six cores, 1,522 s). Every
figure came out as in the first run, and the verdict is:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN agr (not signed off): 24 passed; open: slack, clocks, electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are recorded in ``runs/signoff.csv`` (``--record``).

``make signoff`` from a clean checkout of commit d38cf1d, with ``build/``
linked to the same build folder, found every stage's content stamp unchanged
and ran only the own checks and the sign-off command (28 minutes):

.. code-block:: text

   scan_shift_sim: PASS, 16 chains, 1440 shift cycles
   xprop_sim: PASS
   check_targets: PASS
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN agr (not signed off): 25 passed; open: slack, clocks, electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults
