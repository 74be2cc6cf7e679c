Clock leaves beside their registers
===================================

Bank 2's arm registers read 74.6 ps of clock slew at TT in the first whole
sign-off run, against 60 ps (run record *First whole sign-off run (routed database of commit e9a1a9e)*):

.. code-block:: text

   slew/func/TT fail 74.579 ps (at most 60), u_scoreboard.g_bank[2].u_bank.arm_bitmap_q[5]$_DFF_P_/CLK; 25 of 11118 pins over

Diagnosis
---------

The 25 pins hang on two leaf nets of the gated branch
``u_scoreboard.g_bank[2].u_bank.arm_clk``. On the tree stage's database
their BUFx8 buffers stood at x = 148.1 um, just east of bank 2's row SRAM
(x = 129.3 to 146.0 um with its halo to 148.0 um), while their registers sat
west of it at x = 116 to 124 um. The tree builder puts buffers at the branch
points of its H-tree, and for this small branch the points fell on the
macro, so legalization took the buffers to the nearest free site on the far
side. A read of every leaf buffer of that database found 56 whose registers'
centre lay more than 10 um away, up to 61.7 um (an ``expired_clk`` leaf of
bank 3), all of them on gated branches beside a macro. Larger buffers in
place do not help (BUFx24 still gave 67.4 ps), since the wire sets the slew.

The tree builder also clusters a small gated branch into few leaves however
far apart its registers lie. After the buffers were moved, seven
expired-record registers of bank 4 still hung on one leaf 70 um across and
read 58.9 ps at SS before routing.

Fix
---

In the clock tree stage (``flow/cts.tcl``), before the SRAM clocks are hung
and before timing repair and legalization:

- every tree buffer whose loads' centre lies more than 8 um from it moves
  there, leaves first and then the buffers above them; where the centre falls
  on a macro or a blockage, the buffer goes to the load nearest the centre;
- a leaf whose farthest register lies more than 30 um from its buffer is cut
  in two along its longer side, and the second half gets a copy of the buffer
  on the same input net, until no leaf reaches further. The tree's delay
  buffers stay where the builder put them, but one that drives registers is
  split like any other leaf.

The project's target check (``make targets-check``) now holds every clock
pin to 60 ps of slew at SS, which leaves about 8% for the TT figure that
sign-off judges, and every leaf driver to within 40 um of each of its sinks,
from the tree stage on. It failed on the first sign-off database (25 pins
over, worst 80.3 ps; 28 leaf drivers beyond 40 um, worst 81.0 um), and
``make clock-leaf-case`` shows it refusing a copy of the tree database with
one leaf buffer moved 50 um from its registers. On the closure run's tree
database:

.. code-block:: text

   moved clkbuf_2_3__f_u_scoreboard.g_bank\[4\].u_bank.u_deadline_ram.bypass_clk to 155.192 99.09 um
   MISS 1 leaf drivers farther than 40 um from a sink, worst 57.8 um on clknet_2_3__leaf_...bypass_clk
   clock-leaf-case: refused as it must be

In that case only the reach bound fails, since the moved leaf drives few
registers; the slew bound was seen failing on the first sign-off database.

The first form of the fix moved every tree buffer, the buffers above the
leaves too, towards its loads. On the rebuilt placement that spread the
registers' clock arrivals from 418-493 ps to 396-539 ps at SS, put an ingress
port register 91 ps after the mean (the limit is 62.5 ps), and pushed five
SRAM clocks out of their window, so that run was stopped in detailed route.
The same placement was then taken through the tree step four times, each
read with the target check at SS before timing repair:

=======================================  ================  ==============  ==========  ==========
tree step on the same placement          register arrival  port registers  clock pin   leaf reach
                                         (ps)              from the mean   slew (ps)   (um)
=======================================  ================  ==============  ==========  ==========
as built by the tree builder             418 to 493        +36.2 ps        55.4        62.7
every buffer moved to its loads          396 to 539        +90.7 ps        45.6        46.2
every buffer moved, wide leaves split    396 to 539        +91.0 ps        45.6        29.5
leaf buffers moved, wide leaves split    419 to 493        +35.1 ps        45.7        29.5
=======================================  ================  ==============  ==========  ==========

So only leaf buffers move. Buffers above them stay, and no subtree's
insertion delay changes.

Result
------

On the database rebuilt from an empty build folder (run record *Closure run: make signoff from an empty build folder (commit 2c5b221)*)
the tree step moved 65 leaf buffers and split 11 leaves, and the target check
passed after the tree and again on the repair ECO's database:

.. code-block:: text

   1369 leaf nets, worst clock pin slew 45.8 ps (u_scoreboard.u_tile.u_count_ram0...u_macro/clk), worst reach 29.2 um   (tree stage, estimate)
   1369 leaf nets, worst clock pin slew 44.9 ps (u_scoreboard.u_tile.u_count_ram0...u_macro/clk), worst reach 29.2 um   (routed, SPEF)
   check_targets: PASS

================================  =====================  ====================
clock slew                        first sign-off run     closure run
================================  =====================  ====================
sign-off, TT, worst clock pin     74.6 ps, 25 pins over  33.9 ps, none over
target check, SS, routed          80.3 ps                44.9 ps
leaf drivers beyond 40 um         28 (worst 81.0 um)     0 (worst 29.2 um)
port registers, eng_clk, SS       36 ps from the mean    43 ps from the mean
================================  =====================  ====================

The signal-slew check of sign-off reads the register clock pins at TT; the
SRAM clock pins, which the target check reads too, are its worst pins at SS.
