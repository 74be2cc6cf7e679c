Closure run: make signoff from an empty build folder (commit 2c5b221)
=====================================================================

``make signoff AGR_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran in
a fresh clone at commit 2c5b221, with ``build/`` linked to an empty folder
under /var/cache. It rebuilt every stage from synthesis of the RTL (with the
forced-scan change of commit 4a9814b) to the repair ECO's GDS, then ran the
project's own checks and the whole sign-off in both modes at SS, TT and FF.
While the detailed route ran, the checkout was moved forward to commit
684fb4b. Its changes reach no stage before the ECO (every content stamp is
the same at both commits): the repair ECO's margins went to zero
(run record *Repair ECO on the routed database: stopped in detailed route*), the stage reports gained the merge path to any
endpoint, and the ECO's sources were added under ``eco/``.

Stage times at eight threads:

=============  ======  ==============  =======  =============  ======
stage          time    stage           time     stage          time
=============  ======  ==============  =======  =============  ======
synthesis      92 s    clock tree      259 s    final          92 s
floorplan      22 s    global route    614 s    repair ECO     151 s
global place   427 s   detailed route  5,358 s  ECO GDS        9 s
placement      59 s
=============  ======  ==============  =======  =============  ======

The flow took 7,083 s, and the whole ``make signoff`` 2 hours 18 minutes.
Global route had no overflow (18.3% of the resource used). The detailed route
went from 19,935 violations after its first pass and 2,631 after its second
to 0 after its seventh, with 25.0 GB at its peak. The repair ECO found no
slew, setup or hold miss on the routed extraction and changed nothing.

Own checks and sign-off
-----------------------

.. code-block:: text

   scan_shift_sim: PASS, 16 chains, 1440 shift cycles
   xprop_sim: PASS
   eng_clk: 1221 port flops, 333.8 to 398.9 ps, worst -43.2 ps from the mean (u_egress.field_tag_q[0]$_DFF_P_), limit 62.5 ps
   1369 leaf nets, worst clock pin slew 44.9 ps (...u_count_ram0...u_macro/clk), worst reach 29.2 um (...g_bank\[3\].u_bank.expired_clk)
   check_targets: PASS

   FAIL  electrical   13 of 14 items passed, 137 s
         fail pending/slew/*/SS: nothing fails under the pending row agr:electrical:slew/*/SS: remove the row
   FAIL  slack        36 of 37 items passed, 146 s
         fail pending/hold/*/FF: nothing fails under the pending row agr:slack:hold/*/FF: remove the row
   FAIL  clocks       16 of 17 items passed, 518 s
         fail pending/slew/*/TT: nothing fails under the pending row agr:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL agr (not signed off): 25 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of slack, clocks and electrical passed. The three checks failed
only on their own pending rows, which the first sign-off run had left and
which nothing failed under any more. Commit 32e99bd emptied
``signoff/pending``, and ``make signoff`` ran again in the same clone at that
commit. Every stage's stamp matched, so it rebuilt nothing and ran the own
checks and the whole sign-off again (second run below).

Second run, with the pending list empty
---------------------------------------

``make signoff AGR_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` at
commit 32e99bd in the same clone and build folder rebuilt nothing, ran the
own checks (all pass, as in the first run) and the whole sign-off in 845 s,
and exited 0. Every figure came out as in the first run:

.. code-block:: text

   scan_shift_sim: PASS, 16 chains, 1440 shift cycles
   xprop_sim: PASS
   check_targets: PASS
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 556 s
   SIGNOFF PASS agr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's record.

Figures
-------

==========================================  ============================  ============================
figure                                      first sign-off run            closure run
==========================================  ============================  ============================
setup slack, func, SS / TT / FF             +92.6 / +231.4 / +297.1 ps    +13.2 / +234.3 / +322.1 ps
hold slack, func, SS / TT / FF              +14.4 / +6.1 / -3.7 ps        +16.2 / +9.4 / +1.8 ps
setup slack, shift, SS                      +886.6 ps                     +867.7 ps
clock slew at TT                            74.6 ps                       33.9 ps
signal slew at SS, worst pin                339.7 ps                      286.8 ps
port-register skew, eng_clk at SS           36 ps                         43 ps (limit 62.5)
clock arrival, eng_clk at SS (mean)         366 ps                        377 ps
merge path, row SRAM to any endpoint        not reported                  +302.2 ps (flow's final report)
merge path, row SRAM to write-back          +668.5 ps                     +714.7 ps (flow's final report)
power, workload at TT                       76.0 mW                       76.2 mW (63.6 mW macros)
static IR drop                              1.84%                         1.85% (12.9 mV)
DRC                                         0, 79 of 392 windows          0, 79 of 392 windows
cell area, utilization                      8,812.7 um2, 50.9%            8,749.9 um2, 50.8%
wire length                                 470,117 um                    476,553 um
cells without buffers and ties              49,031                        49,131
==========================================  ============================  ============================

The worst setup path at SS runs from bank 5's scan pointer to its row SRAM's
address (+13.2 ps). The merge path that the failed-peer mask will lengthen keeps
302.2 ps to the full detect, against the 125 ps it needs. Timing through the
SRAMs rests on their typical-only views, so those figures are estimates.

Checks that the command lists as not applicable, with its reasons:

=========  ==============================================================
check      reason given
=========  ==============================================================
frozen     the configuration freezes nothing
antenna    the kit has no antenna rules
rebuilt    no [[rebuilt]] view is listed
levels     no macro is a hardened block with a gds and no netlist
faults     no [[fault]] is listed for this run
record     15 figures were written to runs/signoff.csv, not compared
=========  ==============================================================

DRC ran on the command's own sample of 79 of the die's 392 windows; the other
windows were not checked. Its 37,631 markers in 18 rules that stock blocks
break too are not judged by the command.
