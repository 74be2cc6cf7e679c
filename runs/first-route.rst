First clock tree, route and GDS (netlist before the bypass fix)
===============================================================

This run took the six-bank trial placement on through ``make route`` at eight
threads. Its netlist predates the SRAM bypass fix, so its figures are for that
netlist.

Clock tree (308 s). The SRAM clock pins are taken off the net before the tree
is built and hung on the register tree afterwards. After hold repair:

.. code-block:: text

   slow   max   worst slack      -1.0 ps  total negative slack        -1.0 ps
   fast   min   worst slack      12.4 ps  total negative slack         0.0 ps
   cells 75041  cell area 9599.0 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 52.7%

Insertion delay at SS was 204 to 570 ps on ``eng_clk``; the latest sinks are
the SRAM clock pins of bank 3, which the project's own clock check
(``make targets-check``) finds 81 and 90 ps after the mean arrival of the
registers, outside the 50 ps that it holds macros to. The plan wants the SRAM
clocks early, to cover their 50 ps hold. This is the first thing to change in
the clock step.

Global route had no overflow on any layer (M2 at 28.5% of its resource, M3
at 33.9%), and repair on the global-route parasitics ended with:

.. code-block:: text

   final |       0 |       5 |        0 |      0 |     0 |    +0.0% |   25.433 |    -2193.0 |        0.0 |      0 | u_egress.field_mask_q\[31\]$_SDFF_PN0_/D
   final |       0 |     355 |            0 |    +0.1% |  15.008 |   0.000 | u_scoreboard.g_bank[1].u_bank.expired_missing_q[11]$_DFF_P_/SI
   [INFO ANT-0002] Found 0 net violations.

Detailed route was slow. The first pass took 35 minutes and left 20,720
violations, most of them end-of-line keep-out, shorts and spacing on M2 and
M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       16    514      0   1359      0    261      0     74      0      2      0      1
   Short                0   1845     72    528     16    203     11     90      6     42      4      0
   eolKeepOut           0   6666      0    847      0    526      0     45      0      3      0      3

The second pass left 2,855, the third 1,978, and the router then converged:
81, 13, 12, 12 and finally 0 violations. The whole route stage took 8,010 s
at eight threads, and fill, extraction and the GDS another 132 s.

The flow's own final report, with parasitics extracted from the routed
layout (``6_final_summary.txt``):

.. code-block:: text

   slow   max   worst slack      24.9 ps  total negative slack         0.0 ps
   fast   min   worst slack       7.2 ps  total negative slack         0.0 ps
   cells 75404  cell area 9625.5 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 52.7%
   SLVT cells 6419, 8.5% of cells (at most 35%)

Its electrical report lists 218 max-slew misses, the worst a chain of
buffers at 3,190 ps against 320 ps. They sit on the test-pin nets, which the
repair stages left unbuffered because the functional constraints hold
``scan_en`` and ``test_mode`` constant; the flow now frees both pins during
repair. This database is from the netlist before the SRAM bypass fix, so it
is not the current design; it was the first to reach a GDS, and its sign-off
run is recorded separately where it was made.

Sign-off on this database (partial)
-----------------------------------

``signoff run signoff/agr.toml --only placement,macros,grid,routing,antenna,timing``
on this routed database and its netlist, six cores. The function, logic,
power, IR and deck checks were not run on it.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  macros       23 of 23 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 274 s
   FAIL  electrical   6 of 13 items passed, 275 s
           fail slew/func/SS: 218 pins over; worst _92521_/A 3.129 ns (at most 0.32), _92520_/A 3.129 ns (at most 0.32)
           fail port_buffers: 42 ports meet logic with no buffer or pad between: eng_rst_n, haddr[0], haddr[10], haddr[11], haddr[1] and 37 more
   PASS  corners      11 of 11 items passed, 275 s
   FAIL  slack        33 of 36 items passed, 275 s
           fail hold/shift/SS: -0.51409 ns (at least 0), u_scoreboard.g_bank[5].u_bank.arm_bitmap_q[12]$_DFF_P_/QN to u_scoreboard.g_bank[2].u_bank.u_row_ram.bypass_q[62]$_DFF_P_/SI; 1223 of 23551 endpoints miss, by 396.1 ns in all
   PASS  routing      6 of 6 items passed, 419 s

Setup and hold pass in the functional mode at SS, TT and FF, and setup passes
in shift. Three kinds of miss remain, each with its cause:

* Slew on the test-pin nets and a tie cell with 174 loads. The flow now gives
  ``test_mode`` a buffer tree and each load its own tie cell; placement of the
  current RTL leaves 8 small misses.
* 42 ports, ``eng_rst_n`` and the AHB inputs among them, reach logic without
  a buffer. The flow's port buffering must cover them.
* Hold in shift mode on scan inputs behind the SRAM bypass registers, which in
  this netlist had no clock in functional mode, so the functional-mode repair
  never saw those paths. The current RTL clocks them in both modes.
