Clock tree with early SRAM clocks (commit e9a1a9e)
==================================================

``make cts`` at eight threads on the placement of the current RTL (commit
9bc308c, with the port buffers and the scan_out fix of e9a1a9e; placed setup
slack +157.5 ps at SS).

Diagnosis
---------

On the tree of the first route (run record *First clock tree, route and GDS (netlist before the bypass fix)*), read at SS with
parasitics estimated from placement, the registers of ``eng_clk`` were
clocked at 422 to 440 ps (tenth to ninetieth percentile, mean 427 ps), but
the SRAM clock pins, hung on the nearest register leaf, at 432 to 503 ps:
the leaf's buffer drives the 25 fF SRAM pin at the end of a long wire. The
fakeram views ask 50 ps of hold at every input, and with ideal clocks at
placement the SRAM data inputs had only -10 to +18 ps of hold slack at FF.
So every late SRAM clock turned into a chain of hold buffers on each data
and address bit (911 data and 118 address endpoints in the run record *Clock tree after the bypass fix (commit 9bc308c): hold repair runs out of buffers*). The
same inputs had 200 ps or more of setup slack at SS, and the SRAM outputs
350 ps or more, so the clocks can move early.

Change
------

Each SRAM gets a clock buffer of its own (``sram_clkbuf_N``, BUFx6f) beside
its clock pin. The buffer's input is tried on each net up the branch of the
nearest ungated register leaf, one level at a time for all SRAMs together,
with the arrival measured after each trial; the level whose arrival comes
nearest 60 ps ahead of the leaf's registers is kept. Only nets driven from
within 80 um of the pin are tried. The flow writes the result to
``reports/4_cts_sram_clocks.txt``; its lines, shortened:

.. code-block:: text

   u_desc.u_ram.g_64x256.u_macro            registers 431.4 arrival 351.9 lead 79.4 tap clknet_2_2_0_eng_clk_regs
   g_bank[0].u_bank.u_row_ram.g_256x64      registers 459.2 arrival 364.8 lead 94.4 tap clknet_2_0_0_eng_clk_regs
   g_bank[2].u_bank.u_row_ram.g_256x64      registers 472.1 arrival 373.2 lead 98.9 tap clknet_2_3_0_eng_clk_regs
   g_bank[3].u_bank.u_row_ram.g_256x64      registers 447.7 arrival 417.8 lead 29.9 tap clknet_3_2_0_eng_clk_regs
   g_bank[5].u_bank.u_row_ram.g_256x64      registers 475.7 arrival 437.5 lead 38.2 tap clknet_3_6_0_eng_clk_regs
   u_tile.u_count_ram0.g_256x34             registers 473.2 arrival 379.7 lead 93.5 tap clknet_2_3_0_eng_clk_regs

Result
------

.. code-block:: text

   [INFO RSZ-0046] Found 4392 endpoints with hold violations.
       final |       0 |    6157 |            0 |    +2.6% |   8.001 |   0.000 | u_request_fifo.g_entry[6].entry_q[29]$_DFF_P_/SI

   slow   max   worst slack      53.7 ps  total negative slack         0.0 ps
   fast   min   worst slack       4.1 ps  total negative slack         0.0 ps
   cells 66815  cell area 8965.8 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 50.9%

Against the run record *Clock tree after the bypass fix (commit 9bc308c): hold repair runs out of buffers* (SRAMs on the nearest leaf): 4,392 hold endpoints
instead of 8,118, 6,157 hold buffers instead of 16,291, setup +53.7 ps
instead of +22.2 ps, and hold met (+4.1 ps after legalization, the repair
aiming at 8 ps) instead of -24.4 ps. The SRAM bypass registers' scan paths
and the arrival-port registers are what remains of the hold repair.

The project's clock check (``make targets-check`` on this database) reads
the ``eng_clk`` flops at 398 to 484 ps (mean 438 ps), the 1,221 port
flops within 34 ps of that mean (limit 62.5 ps), and the SRAMs from 79 ps
before to 13 ps after it. Banks 3 and 5 stay late because no net within
reach of their pins is early enough.

Trials not kept
---------------

- Every level up to the root, with the buffer beside the tap's driver and
  the first level at or before the aim kept: taps on the trunk with long
  wires slowed the trunk itself, and the SRAMs came out 67 ps late to 66 ps
  early. Stopped before hold repair.
- Taps within reach, with the buffer beside the tap's driver instead of the
  SRAM pin, so that the tree's own nets gain no wire: the registers moved
  less (up to +13 ps against up to +45 ps), but banks 3 and 5 came out 13 ps
  late to 11 ps early, and hold repair needed 8,094 buffers for 4,877
  endpoints. The first placement, by the pin, was kept.
