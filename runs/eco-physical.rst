Failed-peer mask ECO on the routed base design, and the release run
=====================================================================

The release run started from a fresh clone of commit b6232e5 with ``build/``
linked to an empty folder under /var/cache. ``make eco AGR_THREADS=8`` rebuilt
the base design from synthesis to the repair ECO's GDS in 1 h 36 min (detailed
route 4,568 s, the rest under 20 minutes). Its routed DEF and final netlist
have the same sha256 as the closure run's (run record *Closure run: make signoff from an empty build folder (commit 2c5b221)*), so the
base that the ECO starts from is the signed-off one.

The checkout then moved forward, one commit at a time, while the run went on:
to 5760895 for ``make eco-implement``, and to f8fdd71 for
``make signoff AGR_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, which
rebuilt nothing of the base and went on with the ECO's detailed route. Those
commits change no input of a base stage. ``make signoff`` was therefore not one
invocation from an empty folder, as release 1.0 asks.

Base design: release sign-off
-----------------------------

``signoff run signoff/agr.toml -j 6 --release --out build/signoff-release`` on
the clone's base build, with the four ``[[fault]]`` entries of the own checks:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 301 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.001788 ...
   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals the closure run's. This is the first whole run in which
each own check is seen failing on its planted fault.

ECO edit and global route
-------------------------

``make eco-implement`` synthesized the patched RTL (49,870 cells without
buffers and ties, 103.9% of the plan) and edited the routed base in 771 s. Of
the 1,192 endpoints whose fan-in cone differs, 429 nets took the change where
an existing net could carry it, and 332 endpoints, whose cones synthesis had
rebuilt around the mask, got a copy of their cone from the new netlist. The
old gates that then drove nothing were removed.

.. code-block:: text

   eco: 1192 endpoints changed, 0 kept as built, 80 cells new
   eco: 429 nets on the frontier of the change, 469 pins moved to them
   eco: check 1, 0 endpoints differ from the synthesis netlist
   eco: mask clock gates on clknet_5_29_0_eng_clk_regs, above leaf buffer clkbuf_leaf_142_eng_clk_regs
   eco: 5842 nets rerouted, 56751 keep their wires
   eco: hold round 1, 8 endpoints below 0 ps, worst -14.7 ps at FF
   eco: hold round 2, 1 endpoints below 0 ps, worst -3.2 ps at FF

==========================================  ============================
figure (flow report at global route)        value
==========================================  ============================
setup, SS / FF                              +13.2 / +321.8 ps
hold, SS / FF                               +15.0 / +0.9 ps
mask register to each bank, SS, two cycles  +1,733 to +1,829 ps
mask register to each bank, FF hold         +8.3 to +62.1 ps
hold wire to the bank hold flops, SS / FF   +942.2 / +41.3 ps
cells added / removed / resized / moved     4,965 / 2,210 / 41 / 12
cell area                                   +329.1 um2
cells in the bank rooms                     73.5% to 95.7% of 31.05 um2
cells in the register room                  77.0% of 121.5 um2
cells outside the rooms                     2,731 (283.9 um2)
==========================================  ============================

Setup at SS stays on the base design's worst path. The cone copies, the
broadcast repeaters and 1,026 slew buffers that repair added on the new nets
are why the edit took 4,965 cells against the plan's 1,022, and 2,731 of them
stand outside the rooms, beside their endpoints. Unchanged base cells were
locked while the new ones were legalized. The 12 base cells that moved are
buffers and gates that repair resized on the ECO's nets, so their new size
was legalized. Two base repeaters on scan links, ``wire6488`` and
``wire6494``, lost their load when a bank's hold flop was stitched in behind
the flop that drives them, and stay in place without one.

The first runs of the script on this base failed in ways that the stage now
handles:

- ``repair_design`` stopped with RSZ-0074 on a net that the edit never
  touched, after an incremental and again after a full global route. The nets
  that keep their wires are now dont_touch through the repair, and carry their
  base extraction (``eco/spef_subset.py``).
- With the mask clock gates on a new ``BUFx4`` below a leaf, the mask flops
  were clocked 178 ps after the command register at SS, and hold into them
  missed by 20 ps after repair. The gates now hang on the net above a leaf
  buffer.
- ``repair_timing -hold`` left endpoints below zero (RSZ-0064) that it read as
  repaired before the incremental route. Each is now given a ``BUFx2`` at its
  pin, in up to three rounds.
- The cone patch moved scan-in pins, whose nets the synthesis netlist does not
  have. The floorplan check then found chain 8 open and 173 flops on no chain.
  Scan pins are now left out of the patch, and the same check on the new
  global-route database passed:

.. code-block:: text

   against build/agr/7_eco.odb: 16 macros, 939 pins compared
   scan chains: 16, lengths 439 to 787
   check_floorplan: all targets met

ECO detailed route
------------------

The router walks the whole die in every pass, whatever the size of the
change. Its first pass ended with 32,991 violations after 31 minutes (25.8 GB),
the second with 10,154. In the third pass it stopped with DRT-1231 on a pin
that the ECO did not touch:

.. code-block:: text

   [ERROR DRT-1231] Pin u_request_fifo.g_entry\[4\].entry_q\[19\]$_DFF_P_/SE does not have access point
   eco: no access point at u_request_fifo.g_entry\[4\].entry_q\[19\]$_DFF_P_/SE, net net5462 rerouted

The stage took that net's wires and routed again, which starts the passes over
from the first. The second route was still running when this record was
written, so no ECO database, ECO sign-off, hand-off views of the ECO or ECO
release run exist from this run.

The route stage was then changed to clear the wires of every signal net and
route them all on the ECO's guides (``ECO_ROUTE_ALL``, 1 by default), as the
base design's route did from 19,935 violations to none in 4,568 s. The
incremental route was stopped, the clone moved to e849a66, and ``make eco-gds
AGR_THREADS=12`` rerouted the ECO from the same global-route database (the
edit stage was not redone, since none of its inputs changed):

.. code-block:: text

   eco: wires of 56738 more nets cleared, every signal net is routed
   [INFO DRT-0199]   Number of violations = 33812.

Its second pass, after 29 minutes at twelve threads (28.8 GB peak), left
12,196 violations, where the base design's second pass had left 2,631. The
run was still in its third pass when this record was written and stopped with
the session, so it gave no routed database.

The whole reroute's first pass has 70% more violations than the base
design's, so the crowding comes from the ECO's placement and not from routing
only the changed nets. The bank rooms are filled to 74% to 96%, and 2,731 new
cells stand beside their endpoints among locked base cells. Where the
violations lie was not read.

Spread placement, full route and timing repair
----------------------------------------------

Where the crowding lay was measured on the global-route databases, in bins
of 5 x 5 um (a script outside the repository, run by hand): the packed rooms
held up to 95% cell area and 907 signal pins a bin, where the base's most
crowded bin holds 468. The edit script now spreads the new cells by bins of
3.24 um (commit c0618da; specification, section ECO room). Trials on the
same synthesis and base, at global route:

==================================  ===========  ==========  ==========  ============
placement of the new cells          most pins    cells       first pass  second pass
                                    in a bin     added       violations  violations
==================================  ===========  ==========  ==========  ============
rooms filled row by row             907          4,965       33,812      12,196
bins at most 65% full               597          4,999       27,715      not run
bins at most 60%, 16 pins per um2   479          4,995       26,448      4,700
==================================  ===========  ==========  ==========  ============

The third is the committed one. ``make eco-route`` (twelve threads, the
stage's pinned count) routed every signal net on its guides to no violation
in five passes (26,448, 4,700, 3,463, then 0) in 5,847 s, 28.4 GB at its
peak. The new cells stand 6.7 um from their home on average and 24.8 um at
most; the bank rooms end 28% to 43% full and the register room 53%.

The route's extraction (flow report ``6_eco_route``) missed timing:

.. code-block:: text

   slow   max   worst slack    -199.9 ps  total negative slack     -4094.3 ps
   fast   min   worst slack      -0.1 ps  total negative slack        -0.1 ps
   cells 68379  cell area 9263.7 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 51.7%

The worst paths run from a bank's ``merge_forward_q`` through the full
detect's cone copies to the enables of the full queue's clock gates, in
banks 0 and 1, where the copies stand where the spread put them, up to tens
of um from the gates (a last ``INVx2`` drives 28.3 fF with a 244 ps slew).
Global route read those paths at +13.2 ps or more; its estimate for the new
nets was about 213 ps too kind. Slew was up to 12.6 ps over the 320 ps limit
on 16 pins, and hold at FF 0.1 ps short on a mask flop. The mask paths kept
+1,195 to +1,340 ps at SS (two cycles) and +110 to +144 ps at FF, the hold
wire +578 and +148 ps.

A timing stage (``eco/timing.tcl``, ``make eco-timing``) repairs on the
route's extraction and routes only the changed nets and their neighbours.
Its repair added 47 slew buffers and 4 hold buffers, resized 171 cells (124
of them by Vt) and took setup from -143.6 ps (after the slew repair) to
+15.4 ps on its estimate. Its incremental route of 2,890 nets went 14,224,
2,400, then stopped on DRT-1231 at an untouched pin
(``u_scoreboard.g_ingress[1].u_ingress.credit_q[0][0]``); the retry took
that net's wires and went 16,614, 4,802, then stopped on DRT-1231 again
(``u_regs.g_slot[60].remaining_q[0]``). The stage failed after 1 h 44 min,
so the ECO database ``7_eco`` does not exist.

A fourth placement was tried at global route only: each new cell's home is
the mean of the other pins of its nets, over eight rounds, before the same
spread. It added 4,424 cells (474 slew buffers against 1,064), +267.5 um2
against +336.4, and left the rooms nearly empty, with hold at FF +0.1 ps on
the estimate. It was not routed and is not committed.

The next run of the timing stage (commit d6c7b3e) keeps the repair and
routes every signal net again on its guide. The repair's margins are wider,
since nets that the repair adds or changes lose their extracted parasitics
and are estimated without wire (EST-0027): 20 ps of slew, 40 ps of setup and
5 ps of hold. The repair added 201 slew buffers, 4 load-splitting buffers, 3
clones and 12 hold buffers (220 cells), resized 156 (121 by Vt), and reached
+40.3 ps setup and +5.2 ps hold on its estimate. Its incremental global
route then ends before any wire is cleared: a first try that cleared every
wire before it stopped on congestion (GRT-0232), since the cleared wires
mark every net for it. Every one of the 63,178 signal nets with wires was
then cleared and routed on its guide: 21,081, 4,393, 3,579, then 25, 3, 2, 2
and 0 violations, with no DRT-1231. The stage took 5,154 s at twelve
threads.

Its extraction (flow report ``7_eco``):

.. code-block:: text

   slow   max   worst slack      24.7 ps  total negative slack        0.0 ps
   fast   min   worst slack       3.9 ps  total negative slack        0.0 ps
   cells 68599  cell area 9285.6 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 51.8%
   SLVT cells 7585, 11.1% of cells (at most 35%)

No slew, capacitance or fanout violation is reported. The mask paths, two
cycles at SS and one at FF, per bank:

====  ==============  ==============
bank  slow max (ps)   fast min (ps)
====  ==============  ==============
0     +1,409.4        +140.3
1     +1,310.0        +119.1
2     +1,271.7        +133.6
3     +1,309.3        +113.3
4     +1,375.3        +126.9
5     +1,312.6        +143.5
====  ==============  ==============

The hold wire to the bank hold flops keeps +582.7 ps at SS and +147.6 ps at
FF. ``make eco-gds`` wrote the GDS and ``make handoff`` built the hand-off
views from this database.

The ECO's own checks on it (``make eco-own-checks``, then ``make
eco-floorplan-check``, which make skipped after the first failure):

- scan shift simulation: PASS, 16 chains, 1,590 shift cycles;
- four-state simulation: PASS;
- targets: FAIL on one item. 68 clock pins are over the 60 ps clock-pin
  slew bound at SS, worst 80.3 ps at the mask register's
  ``u_regs.g_mask[1].mask_q[8]``. Port-flop arrivals (worst 46.2 ps from the
  mean against 62.5), macro clock pins, leaf reach (29.2 um), size (49,870
  cells without buffers and ties) and the SLVT share (12.1%) pass. The mask
  flops hang on the new clock gates' leaves, which the ECO's clock buffer
  drives without a tree of its own, and neither the repair nor the route
  touches clock nets. The cause was not analysed further in this run;
- floorplan check against the base database: all targets met.

Sign-off of this database (``signoff run signoff/agr_eco.toml -j 12
--record``, at commit 3408f40 with ``build/eco/agr/7_eco`` from the run
above) gave **SIGNOFF FAIL agr_eco**: 24 checks passed; gatesim, equiv, rtl,
power, ir and faults failed. A first invocation with both ``--release`` and
``--record`` was refused by the command ("write it in a run of your own"), so
no ``--release`` run was made. Passed: lock, placement, size, grid,
structure, crossings, bench, parasitics, electrical, slack (setup +24.7 ps,
hold +3.9 ps), corners, design, frozen, coverage, macros, lvs, exceptions,
clocks, constrained, sdc, routing, mutants, drc (79 of 392 windows) and
goals. Its figures are in ``runs/signoff.csv`` under ``agr_eco``.

The failures show that the ECO's final netlist does not do what the patched
RTL does:

- equiv: 65 of 11,233 registers' next states differ from the synthesized
  patched netlist, 63 of them ``u_regs.busy_q[*]`` and two
  ``u_response_fifo.g_entry[*].entry_q[32]``; four registers of the final
  netlist have no partner (``_91890_``, ``_91891_``, ``_91892_`` and
  ``u_post.state_q[2]``). These three numbered flops are ``SDFHx1`` cells on
  ``eng_clk`` leaves. A look-up in the databases after this run found the
  three numbered flops in the signed-off base database, in ``5_eco_edit``
  and in ``6_eco_route``, as in ``7_eco``, and ``u_post.state_q[2]`` in none
  under that name. The unpartnered flops therefore come from the base, not
  from the timing stage; which stage makes ``busy_q`` differ was not traced.
- rtl: 68 of 11,124 registers differ from the RTL, the same ``busy_q``
  registers among them, and five SRAM ``ce_in`` inputs are undecided.
- gatesim: every test fails on the final netlist (12 of 24 items pass, the
  synthesized netlist's half): doorbells answered OKAY where the model
  expects ERROR, register reads of ``0x028`` and ``0x024`` that differ, and
  the workload run without the silent peer's re-read.
- power and ir: not measured, since their workload run fails on the final
  netlist in the same way.
- faults: 3 of 4; the target check's fault cannot be judged, because the
  target check fails on the clean database (the clock-pin slew above).

The base design's sign-off is unchanged by this run.

Not done or not checked (this run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The cause of the netlist mismatch was not found. The next step is to run
  equivalence on ``5_eco_edit``, ``6_eco_route`` and ``7_eco`` in turn, to
  tell the edit from the repair, and to trace the three numbered flops.
- The clock-pin slew of the mask register's clock gate leaves (80.3 ps
  against 60 at SS) is not repaired.
- No ``--release`` run of the ECO level, so release 1.0 is not cut and
  ``v1.0`` is not tagged.
- The hand-off views were built from this database (``make handoff``, exit
  0), but are not the delivered views while the netlist mismatch stands.

Not done or not checked (before the run above)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No ECO database existed, so the ECO's own checks, hand-off views, sign-off
  and ``--release`` run did not run, and release 1.0 is not cut.
- The timing stage's route has no answer to a second DRT-1231. Clearing
  every signal net's wires after the repair, as the route stage does and
  which never met DRT-1231 there, is the next step; so is repairing the full
  detect's copies before the full route, with the measured 213 ps gap as
  margin.
- The routed ``6_eco_route`` database was not run through the sign-off
  command or the own checks.

Not done or not checked
-----------------------

- (Before the spread placement) no routed ECO database existed, so the
  ECO's own checks, sign-off and ``--release`` run did not run.
- The hand-off views were built only from the base database while the target
  was written.
- The violations after the first pass were not sorted by layer or place, so
  whether the crowded bank rooms or the cells beside their endpoints cause most
  of them was not found.
