Clock tree after the bypass fix (commit 9bc308c): hold repair runs out of buffers
==================================================================================

``make cts`` on the placement of the run record *Placement after the bypass fix (commit 9bc308c)*, six threads, stopped
in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 8118 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -80.239 | -86379.258 | u_scoreboard.g_bank[0].u_bank.row_valid_q[158]$_SDFF_PP0_/SI
       final |       0 |   11946 |            0 |    +5.0% | -23.815 | -7770.393 | u_scoreboard.g_bank[0].u_bank.u_deadline_ram.genblk1.g_256x32.u_macro/wd_in[7]
   [ERROR RSZ-0060] Max buffer count reached.

The run before the fix (run record *First clock tree, route and GDS (netlist before the bypass fix)*) had already needed 10,482 hold
buffers (+6.2% of area) for 7,562 endpoints; with the bypass registers now
clocked in functional mode, their scan paths join the hold checks and the
repair passes the resizer's buffer limit. The worst endpoints are scan inputs
of the row-valid flops and SRAM data inputs.

The cause is the clock tree's spread, not the paths: insertion at SS ran from
about 200 to 570 ps over 274 clock gates, and a chain stitched by location
often goes from a flop behind a clock gate, clocked late, to an ungated flop
next to it, clocked early. The SRAM clock pins, hung on the nearest register
leaf, arrive late too, where the plan wants them early.

A trial that hung each SRAM clock pin one buffer up the tree was run and made
the worst hold slack worse (-129.4 ps at a row-valid scan input, the buffer
limit reached again), so it was not kept. What follows from this run, for the
next clock-tree pass: stitch each chain so that flops of one clock-gate branch
stay together, balance the gated branches against the free ones, and set the
clock wire estimate on M5. Until then ``make cts`` at this commit fails, and
so does everything after it in ``make signoff``.

Second attempt: a larger buffer limit
-------------------------------------

With the hold repair allowed 40% of the instances (``hold_buffer_percent``
in the flow settings), the same stage completed (15 minutes from synthesis,
since the settings file feeds every stage):

.. code-block:: text

   [INFO RSZ-0046] Found 8118 endpoints with hold violations.
       final |       0 |   16291 |            0 |    +6.8% | -19.722 | -523.852 | u_scoreboard.g_bank[1].u_bank.u_row_ram.g_256x64.u_macro/wd_in[29]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

   slow   max   worst slack      22.2 ps  total negative slack         0.0 ps
   fast   min   worst slack     -24.4 ps  total negative slack      -597.3 ps
   cells 75993  cell area 9633.4 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 52.8%

Of the 3,697 endpoints with negative hold slack before repair, 1,346 were D
inputs (1,035 of them arrival-port registers, whose inputs have a minimum
delay of 0 at the mean clock arrival), 1,320 scan inputs, 911 SRAM data
inputs and 118 SRAM address inputs. The misses left are SRAM data inputs. So
the stage now completes, at the cost of 16,291 hold buffers, and the SRAM
clock arrival and the chain order remain the fixes to make.
