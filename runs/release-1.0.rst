Release build: base and failed-peer mask ECO with the proof of the edit
=======================================================================

This build started with ``build/`` linked to an empty folder under
/var/cache, in a checkout of commit 392b855 that then took the commits below.
The build folder of the earlier ECO runs did not exist on this machine, so
every stage of both levels was made again from committed files.

The first ECO database of this build failed sign-off on one check (section
*Clock slew of the mask clock gates*). The section *Second ECO build* gives
the ECO stages made again on the same base with the mask clock gates on a
branch buffer of their own, and the sign-off of that database, which is the
release's ECO database.

The section *Release run from an empty build folder* gives one ``make
signoff`` from a fresh clone and an empty build folder, which made both
levels again, equal to the databases above, and signed both off.

Base design
-----------

``make eco AGR_THREADS=8`` rebuilt the base from synthesis to the repair
ECO's GDS in 5,842 s (synthesis 86 s, floorplan 23, global place 331,
placement 63, clock tree 218, global route 511, detailed route 4,367, final
91, repair ECO 146, GDS 7). Its final report equals the closure run's
(*Closure run*): setup +13.2 ps at SS, hold +1.8 ps at FF, 65,594 cells,
8,927.2 um2. ``signoff run signoff/agr.toml -j 6`` on it:

.. code-block:: text

   figures: ... cell_area_um2=8749.9 wire_length_um=4.7655e+05 power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.001788 ...
   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Cause of the ECO's netlist mismatch
-----------------------------------

The first ECO database (*Failed-peer mask ECO on the routed base design*)
failed equivalence on 63 of the register block's 64 slot busy flags and on
the error bit of both response FIFO entries. The edit decides by random
simulation whether a database net and a synthesis net compute the same
function: 4,096 patterns over the cone's leaves. Both changes show only
where a wide compare matches:

- A busy flag ``busy_q[k]`` now clears through ``done_now`` and
  ``early_clear``, which differ from the old clear only where the post
  unit's 6-bit slot equals the 6-bit done slot, and only for the flag that
  the done slot selects: about one pattern in 10,000 for a given flag.
- The response FIFO's bit 32 carries the read error, which changes only for
  the 10-bit word numbers 0x011 and 0x012 of a read.

The simulated check after the edit passed these endpoints, so their cones
kept wrong pieces. The edit stage therefore now proves every endpoint
(``eco/prove.tcl``). Each endpoint's database cone and its synthesis cone
are written as two combinational BLIF models over the same leaves (register
outputs, macro outputs, clock gates and ports), with each cell's truth table
taken from the simulation model, and Yosys proves each pair with
``equiv_make`` and ``equiv_simple``. An endpoint left unproved gets a copy of
its whole synthesis cone that reuses only structurally equal nets, and the
proof runs again. An endpoint still unproved stops the stage, as does a log
without the summary lines that the stage reads.

Before the real run, the proof was tried on the placed base (``3_place``)
with the patched synthesis. Unedited, it left 1,128 of 12,838 endpoints
unproved, and six of those were endpoints that the simulated comparison had
called unchanged (``write_row_q``, ``wb_bitmap_q`` and ``ev_dup_q`` of two
banks). After the edit and its simulated check (0 endpoints differ), it left
exactly the 65 endpoints of the failed sign-off unproved, and after their
copies it proved all 12,923. So the proof is seen to fail on a bad edit.

The mask's four clock gates are now ``ICGx5`` in place of the ``ICGx2`` of
synthesis. Each drives 16 flops with no tree below it, and on ``ICGx2`` their
clock pins saw up to 80.3 ps of slew at SS against the 60 ps leaf bound; the
SS table of ``ICGx5`` gives about 40 ps at that load.

ECO edit and global route
-------------------------

``make eco-implement`` (14 threads) synthesized the patched RTL (49,870
cells without buffers and ties) and edited the base in 1,086 s:

.. code-block:: text

   eco: 1192 endpoints changed, 0 kept as built, 80 cells new
   eco: 429 nets on the frontier of the change, 469 pins moved to them
   eco: check 0, 332 endpoints differ from the synthesis netlist
   eco: check 1, 0 endpoints differ from the synthesis netlist
   eco: proof of 12923 endpoints in 202 s, 65 unproved
   eco: proof of 12923 endpoints in 243 s, 0 unproved
   eco: 65 endpoints took a structural copy of their cone after the proof
   eco: mask clock gates on clknet_5_29_0_eng_clk_regs, above leaf buffer clkbuf_leaf_142_eng_clk_regs
   eco: 6212 nets rerouted, 56709 keep their wires
   eco: hold round 1, 8 endpoints below 0 ps, worst -14.7 ps at FF
   eco: hold round 2, 1 endpoints below 0 ps, worst -3.2 ps at FF

The 65 unproved endpoints of round 0 are the 63 busy flags and the two
error bits, the same registers that the earlier sign-off named.

==========================================  ============================
figure (flow report at global route)        value
==========================================  ============================
setup, SS / FF                              +13.2 / +321.8 ps
hold, SS / FF                               +15.0 / +0.9 ps
mask register to each bank, SS, two cycles  +1,718.4 to +1,848.8 ps
mask register to each bank, FF hold         +5.1 to +53.6 ps
hold wire to the bank hold flops, SS / FF   +942.9 / +40.7 ps
cells added / removed / resized / moved     5,486 / 2,223 / 54 / 18
cell area                                   +387.0 um2
cells in the bank rooms                     27.5% to 42.5% of 31.05 um2
cells in the register room                  52.8% of 121.5 um2
cells outside the rooms                     4,371 (462.0 um2)
==========================================  ============================

The own target check on this database, with parasitics estimated from
placement, read a worst clock-pin slew of 40.2 ps (a deadline SRAM's clock),
so the mask flops' leaves were under it there.

A sign-off run of this global-routed database, from a copy of the ECO's
configuration outside the repository with ``odb`` pointed at
``5_eco_groute.odb`` (``--only equiv,rtl,gatesim``), gave equiv PASS (6 of
6 items) and gatesim PASS (24 of 24 items), where the first ECO database
failed both.

Detailed route and timing stage
-------------------------------

``make eco-route`` (14 threads, 3,672 s) routed every signal net on the
ECO's guides: 26,776, 4,916, 3,895, 172, 9, 5, 5 and 0 violations. Its
extraction read setup -160.3 ps at SS and hold -6.8 ps at FF, with eleven
pins over the 320 ps slew limit (worst 355.5 ps), all on the new cones of
the full detect; the first ECO database read -199.9 ps there. The mask paths
kept +1,206.4 to +1,358.5 ps at SS and +110.9 to +139.0 ps at FF.

``make eco-timing`` (14 threads, 4,120 s) repaired on that extraction: 231
slew buffers in 139 nets, 3 load-splitting buffers, 4 clones and 14 hold
buffers (252 cells), 182 cells resized, and +40.3 ps setup and +5.4 ps hold
on its own estimate. Every one of the 63,584 signal nets was then cleared and
routed again on its guide: 27,812, 5,073, 3,971, 184, 27, 11, 4, 4 and 0
violations, with no DRT-1231.

Its extraction (flow report ``7_eco``):

.. code-block:: text

   slow   max   worst slack      20.1 ps  total negative slack         0.0 ps
   fast   min   worst slack       2.6 ps  total negative slack         0.0 ps
   cells 69109  cell area 9338.3 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 51.9%
   SLVT cells 7682, 11.1% of cells (at most 35%)

No slew, capacitance or fanout violation is reported. The mask paths, two
cycles at SS and one at FF, per bank:

====  ==============  ==============
bank  slow max (ps)   fast min (ps)
====  ==============  ==============
0     +1,403.7        +138.1
1     +1,293.2        +117.6
2     +1,292.5        +140.8
3     +1,292.5        +107.8
4     +1,362.0        +135.6
5     +1,395.3        +127.3
====  ==============  ==============

The hold wire to the bank hold flops keeps +590.9 ps at SS and +147.6 ps at
FF. ``runs/layout-eco.png`` is drawn from this database
(``flow/layout_picture.py``). This ``7_eco`` is the ECO database of the
release build, and the one run through sign-off below.

Clock slew of the mask clock gates
----------------------------------

``make eco-own-checks`` (run by ``make signoff``) passed scan shift (16
chains, 1,590 shift cycles) and four-state simulation, and failed the target
check:

.. code-block:: text

   1374 leaf nets, worst clock pin slew 69.7 ps (u_regs.g_mask\[3\].u_mask_gate.u_icg/CLK), worst reach 29.2 um (clknet_3_3_0_u_scoreboard.g_bank\[3\].u_bank.expired_clk)
   MISS 4 clock pins over 60 ps of slew, worst 69.7 ps at u_regs.g_mask\[3\].u_mask_gate.u_icg/CLK
   check_targets: FAIL, 1 misses

Make stopped the own checks there; ``make eco-floorplan-check``, run after
it, passed ("check_floorplan: all targets met": 16 macros and 939 pins at
their base places, 16 scan chains of 439 to 787 flops). ``make handoff``
built the hand-off views from this database ("check_handoff: 13 views of
build/handoff pass"). The base level's own checks (scan shift, four-state
simulation, targets, floorplan) passed in the same ``make signoff``.

The 64 mask flops are now within the bound. The four misses are the mask
clock gates' own clock pins: the edit hangs the gates on
``clknet_5_29_0_eng_clk_regs``, the net above leaf buffer
``clkbuf_leaf_142_eng_clk_regs``, whose ``BUFx8`` also drives eight leaf
buffers. With the ``ICGx5`` pins (1.3 to 2.1 fF each) it carries 31 fF, and
at SS its twelve loads read 60 to 72 ps of slew (a timing session on
``7_eco`` with its extraction). The first ECO database's 68 misses were
these four pins and the 64 mask flops. The specification's clock slew bound
is at TT, where sign-off's ``clocks`` check passes; the own check's 60 ps at
SS is the stricter bound that the flow keeps for every leaf.

A fix was tried on ``7_eco``: a ``BUFx4`` branch buffer of the gates' own on
that net's parent (``clknet_3_7_0_eng_clk_regs``), legalized with every
other cell locked, and the three clock nets routed again with an
incremental global route and ``detailed_route``. The router's first two
passes took 14 and 12 minutes and left 1,486 and 1,454 violations, and its
third stopped on DRT-1231 at ``u_regs.g_slot[60].remaining_q[0]/D``, the pin
that stopped the timing stage's neighbour route in the first ECO. The retry
was stopped for lack of time, and the script was taken out of the make
target again (commit 1d08c12); its text is in commit 8a4a611. The next
attempt puts the branch buffer into the edit itself, so that the ECO's full
routes carry it.


Sign-off
--------

``make signoff AGR_THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_CORES=7`` (the
checkout at commit 48befbb) rebuilt nothing of either
level, wrote the ECO's GDS and the hand-off views, ran the own checks (base
all pass; ECO as above) and gave for the base:

.. code-block:: text

   SIGNOFF PASS agr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its ECO run was stopped during the branch-buffer attempt, when the router
and two sign-off runs left 2 GB of memory; up to then it had passed every
check but ``faults``, which had not ended. With the database unchanged,
``signoff run signoff/agr_eco.toml -j 8 --record`` (commit 1d08c12) gave:

.. code-block:: text

   ERROR faults       3 of 4 items passed, 236 s
           error eco_size_over_ceiling: the command fails without the fault: make: *** [eco/eco.mk:130: eco-targets-check] Error 1
   figures: bench_arrivals_per_cycle=2.94 bench_release_latency_cycles=7 synth_cells=53998 die_area_um2=37036 core_area_um2=35291 cell_area_um2=9161 wire_length_um=6.3159e+05 power_mw=76.342 period_ns=1.25 setup_slack_ns=0.020092 hold_slack_ns=0.003698 ...
   SIGNOFF FAIL agr_eco (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Passed: lock, placement, size, structure, grid, crossings, design,
electrical, parasitics, bench, slack, frozen, corners, coverage, lvs, power,
routing, equiv, exceptions, constrained, clocks, sdc, macros, ir, gatesim,
drc (79 of 392 windows), mutants, rtl and goals. The three other faults
(scan shift, four-state simulation, floorplan check) each failed on their
planted input as they must. Figures of the run:

==============================================  ==============================
figure                                          value
==============================================  ==============================
setup slack, func, SS / TT / FF                 +20.1 / +234.1 / +315.9 ps
hold slack, func, SS / TT / FF                  +19.8 / +12.5 / +3.7 ps
setup slack, shift, SS                          +856.7 ps
clock slew at TT, worst                         32.1 ps
port-register skew, ``eng_clk``, SS             46.8 ps
``eng_clk`` arrival at the port registers, SS   mean 387.1 ps
power, workload at TT                           76.3 mW, 63.6 mW of it macros
static IR drop                                  1.85% (12.9 mV)
cells added / removed / resized / moved         5,738 / 2,223 / 126 / 33
standard-cell area, utilization                 9,161.0 um2, 51.9%
wire length                                     631,591 um
DRC                                             0 in the sampled windows
coverage, mutants                               lines 98.3%, branches 98.0%; 100%
==============================================  ==============================

``signoff run signoff/agr.toml -j 6 --release --out build/signoff-release``
on the same base build gave ``SIGNOFF PASS agr: 30 passed; not applicable:
frozen, antenna, rebuilt, levels``. No ``--release`` run of the ECO level was
made, since its ``--record`` run failed.

Second ECO build: the mask clock gates on a branch buffer
---------------------------------------------------------

Commit 26eb66c moves the branch buffer into the edit
(``connect_clocks_and_scan_enable`` in ``eco/edit.tcl``): a
``BUFx4_ASAP7_75t_L`` named ``eco_mask_clock_buffer`` on the parent net of
the buffer that the gates had shared, driving a clock net of its own
(``eco_mask_clock_net``) to the four gates' clock pins, placed and legalized
with the other new cells. ``make eco-gds ECO_THREADS=14`` then made the three
ECO stages again on the same base database (the base's stamps were
unchanged):

.. code-block:: text

   eco: proof of 12923 endpoints in 230 s, 65 unproved
   eco: proof of 12923 endpoints in 224 s, 0 unproved
   eco: mask clock gates on eco_mask_clock_net, from clknet_3_7_0_eng_clk_regs beside branch buffer clkbuf_5_29_0_eng_clk_regs above leaf buffer clkbuf_leaf_142_eng_clk_regs
   eco: 6213 nets rerouted, 56709 keep their wires
   eco: hold round 1, 9 endpoints below 0 ps, worst -14.7 ps at FF
   eco: hold round 2, 1 endpoints below 0 ps, worst -3.2 ps at FF

==========================================  ==================================
figure                                      value
==========================================  ==================================
eco-implement, eco-route, eco-timing        1,081 s, 4,143 s, 4,257 s
global route: setup SS / FF                 +13.2 / +316.6 ps
global route: hold SS / FF                  +13.7 / +0.1 ps
global route: cells added / removed /       5,482 / 2,223 / 56 / 20
resized / moved
route violations by pass                    27,378, 4,971, 4,042, 347, 86, 9,
                                            3, 0
route extraction: setup SS / hold FF        -197.1 / +1.1 ps
timing repair                               231 slew buffers in 140 nets, 4
                                            load-splitting buffers, 3 clones,
                                            6 hold buffers, 218 cells resized
full reroute, violations by pass            27,601, 5,323, 4,020, 272, 27, 10,
                                            4, 4, 0
``7_eco`` extraction: setup SS / hold FF    -31.9 / +3.7 ps
==========================================  ==================================

The one setup miss was the enable of bank 1's full-queue clock gate
(``u_full_queue.g_entry[2].u_gate.u_icg/ENA``): from ``merge_row_q[0]`` through
two data buffers of 34 and 33 loads, a chain of ``OR3x1`` and ``AND3x1`` of the
full detect, and two edit cells that drive 24.2 fF to the gate's enable at
178 ps of slew, which costs 83.6 ps of gate setup. The repair's estimate had
put it at +29.2 ps. A threshold-voltage swap keeps each cell's footprint,
pins and wires, so commit 5f6ef88 adds a stage for it (``eco/vt_fix.tcl``, run
by ``make eco-timing`` after the timing stage): it swaps cells of the worst
path to their SLVT twins, one at a time, and takes a swap back if the worst
hold slack at FF falls. Flops, clock gates and cells on clock nets are left
alone. On this database it swapped 41 cells (``OR3x1``, ``AND3x1``,
``OA211x2``, ``AO21x1`` and one ``BUFx3``), all on that gate's enable cone,
in 212 s:

.. code-block:: text

   setup at SS -31.9 ps before, 5.2 ps after; hold at FF 4.9 ps before, 4.9 ps after
   slow   max   worst slack       5.2 ps  total negative slack         0.0 ps
   fast   min   worst slack       3.3 ps  total negative slack         0.0 ps
   cells 69097  cell area 9336.7 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 51.9%
   SLVT cells 7766, 11.2% of cells (at most 35%)

The first line is the stage's own session, which reads the timing stage's
SPEF only; the report below it reads the constraints as the timing stage
does, and gave +3.7 ps of hold at FF before the swaps. So the swaps cost
0.4 ps of hold there.

The first version of that stage extracted parasitics at its start and wrote
the database after that. ``extract_parasitics`` drops the wires' patches,
and the sign-off of that database (``make signoff AGR_THREADS=8
SIGNOFF_FLAGS=--record``, commit 5f6ef88) failed routing, DRC and LVS:
corner spacing on M2 to M7 (831, 5,181, 1,883, 166, 5 and 3), 14 wires of the
database missing from the GDS, and 15,821 V1 enclosure markers. Commit
b15094b writes the database before any extraction; the stage was run again
from the timing stage's database, and its database is 133.4 MB again, as
the timing stage's, against 176.5 MB without the patches.

The mask paths (flow report ``7_eco``), two cycles at SS and one at FF:

====  ==============  ==============
bank  slow max (ps)   fast min (ps)
====  ==============  ==============
0     +1,419.1        +133.1
1     +1,279.0        +97.6
2     +1,291.4        +128.6
3     +1,301.4        +107.3
4     +1,346.0        +121.3
5     +1,398.2        +117.0
====  ==============  ==============

The hold wire to the bank hold flops keeps +560.8 ps at SS and +155.6 ps at
FF. ``runs/layout-eco.png`` is drawn from this database.

Own checks of the second ECO build
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In ``make signoff`` (commit 5f6ef88) and again in ``make handoff
eco-own-checks`` (commit b15094b) on the database above:

.. code-block:: text

   scan_shift_sim: PASS, 16 chains, 1590 shift cycles
   xprop_sim: PASS
   1374 leaf nets, worst clock pin slew 59.6 ps (u_regs.g_mask\[1\].u_mask_gate.u_icg/CLK), worst reach 29.2 um (clknet_3_3_0_u_scoreboard.g_bank\[3\].u_bank.expired_clk)
   check_targets: PASS
   check_floorplan: all targets met
   check_handoff: 13 views of build/handoff pass

The mask clock gates' clock pins pass the 60 ps leaf bound at SS, but by
0.4 ps. The branch buffer stands where the spread placement put it, at
(228.96, 86.40) um, 9 to 16 um from the four gates at (216.65 to 223.83,
71.01 to 78.03) um; the script of commit 8a4a611 placed it at the gates'
centre, which would shorten that net.

Sign-off of the second ECO build
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff AGR_THREADS=8 SIGNOFF_FLAGS=--record`` (commit 5f6ef88) on the
first version of the threshold-voltage stage's database gave ``SIGNOFF PASS
agr: 29 passed`` for the base, unchanged, and failed the ECO level on
routing, DRC and LVS, as told above. With the stage fixed (commit b15094b),
``make handoff eco-own-checks`` passed as shown, and two runs of the ECO
level then ran side by side on the same files, ``signoff run
signoff/agr_eco.toml -j 7 --record`` and ``signoff run signoff/agr_eco.toml
-j 7 --release --out build/signoff-release-eco``:

.. code-block:: text

   figures: bench_arrivals_per_cycle=2.94 bench_release_latency_cycles=7 synth_cells=53998 die_area_um2=37036 core_area_um2=35291 cell_area_um2=9159.3 wire_length_um=6.3177e+05 power_mw=76.35 period_ns=1.25 setup_slack_ns=0.005223 hold_slack_ns=0.003404 ...
   SIGNOFF PASS agr_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS agr_eco: 31 passed; not applicable: antenna, rebuilt, levels

The first is the ``--record`` run, which wrote ``runs/signoff.csv``; the
second is the ``--release`` run, whose ``record`` item compared its figures
with that file as the run beside it had left it. Passed in both: lock,
placement, size, grid, structure, design, parasitics, electrical, slack,
corners, frozen, crossings, lvs, coverage, bench, power, equiv, exceptions,
clocks, constrained, sdc, ir, macros, routing, gatesim, drc (79 of 392
windows), mutants, rtl, goals and faults, the last with each own check
failing on its planted input and passing without it. Figures of the
``--record`` run:

==============================================  ==============================
figure                                          value
==============================================  ==============================
setup slack, func, SS / TT / FF                 +5.2 / +237.1 / +320.1 ps
hold slack, func, SS / TT / FF                  +19.6 / +12.5 / +3.4 ps
setup slack, shift, SS                          +857.2 ps
clock slew at TT, worst                         34.3 ps
port-register skew, ``eng_clk``, SS             46.4 ps
``eng_clk`` arrival at the port registers, SS   mean 386.7 ps
power, workload at TT                           76.4 mW, 63.6 mW of it macros
static IR drop                                  1.85% (12.9 mV)
cells added / removed / resized / moved         5,726 / 2,223 / 196 / 35
standard-cell area, utilization                 9,159.3 um2, 51.9%
wire length                                     631,771 um
DRC                                             0 in the sampled windows;
                                                40,042 markers in 17 rules
                                                that stock blocks break too
coverage, mutants                               lines 98.3%, branches 98.0%; 100%
==============================================  ==============================

The base level's ``--release`` run is the one above (section *Sign-off*):
the base database has not changed since.

Release run from an empty build folder
--------------------------------------

A fresh clone of commit 41a3e9b, with ``build/`` linked to an empty folder
under /var/cache, ran one command on 2026-12-23 from 07:44 to 12:10 UTC
(4 h 26 min 32 s of wall time):

.. code-block:: text

   make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record

It made every stage of both levels, the hand-off views, the own checks and
the sign-off of both levels side by side, and exited 0. Stage times (the
stages' ``stage_times.txt``):

==========================================  ==================================
stage                                       seconds
==========================================  ==================================
base: synthesis, floorplan, global place    81, 18, 347
base: placement, clock tree, global route   55, 221, 515
base: detailed route, final, repair ECO,    4,080, 86, 150, 8
GDS
ECO: synthesis, eco-implement, eco-route    78, 1,047, 3,659
ECO: eco-timing, eco-vt                     3,632, 145
hand-off Liberty, SS / TT / FF              41, 40, 41
==========================================  ==================================

Every stage's summary report, the threshold-voltage stage's swap list, the
mask path report and the DEF of every stage of both levels are equal, byte
for byte, to those of the earlier release build above; the GDS files are
not byte-equal and were not compared further (sign-off's DRC and LVS read
them). The threshold-voltage stage swapped the same 41 cells:

.. code-block:: text

   setup at SS -31.9 ps before, 5.2 ps after; hold at FF 4.9 ps before, 4.9 ps after
   slow   max   worst slack       5.2 ps  total negative slack         0.0 ps
   fast   min   worst slack       3.3 ps  total negative slack         0.0 ps
   cells 69097  cell area 9336.7 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 51.9%

Own checks and sign-off in that run:

.. code-block:: text

   check_handoff: 13 views of build/handoff pass
   scan_shift_sim: PASS, 16 chains, 1440 shift cycles           (base)
   xprop_sim: PASS                                              (base)
   check_targets: PASS                                          (base, worst clock pin 44.9 ps)
   scan_shift_sim: PASS, 16 chains, 1590 shift cycles           (ECO)
   xprop_sim: PASS                                              (ECO)
   check_targets: PASS                                          (ECO, worst clock pin 59.6 ps)
   check_floorplan: all targets met                             (ECO against the base)
   SIGNOFF PASS agr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS agr_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``--record`` runs left ``runs/signoff.csv`` unchanged. Of the figures in
the two runs' reports (94 for ``agr``, 100 for ``agr_eco``), all but the
RTL simulation time equal those of the earlier release build's sign-off runs
(sections *Sign-off* and *Sign-off of the second ECO build*).

Commit 272149d then added the ECO bench's long run as ``make
eco-long-bench`` (in ``make signoff``) and its planted fault in the ECO
level's configuration; e85de37 changed the README only. Neither changes an
input of any stage. In the same clone, pulled to e85de37, and the same build
folder:

.. code-block:: text

   make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--release

No stage ran again (make found every stage's inputs unchanged), the
hand-off check and the own checks passed as above, and ``deadline_wrap``
passed in 128 s. Its verdicts:

.. code-block:: text

   bench_long: deadline_wrap PASS in 128 s
   PASS  faults       4 of 4 items passed, 242 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed, 362 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS agr_eco: 31 passed; not applicable: antenna, rebuilt, levels

That run took 33 min 57 s. The ECO level's ``faults`` now has five items,
the planted deadline compare among them; ``record`` compared each level's
figures with ``runs/signoff.csv``.

Not done or not checked
-----------------------

- The release run from an empty folder (section *Release run from an empty
  build folder*) made the stages at commit 41a3e9b; the ``--release`` runs
  ran at e85de37, on the same build, since no stage input changed between
  them.
- The ECO's setup slack at SS (+5.2 ps) rests on 41 threshold-voltage swaps
  on the routed database, and its hold at FF (+3.4 ps) is under the 4 to
  6 ps that flat timing in a chip has read worse on this kit.
- The mask clock gates' clock pins read 59.6 ps at SS against the own 60 ps
  bound.
- The proof of the edit compares combinational cones between matched
  registers; registers that synthesis recoded (the post unit's state) and
  sequential behaviour are left to sign-off's ``equiv`` and ``rtl``, which
  passed.
- DRC covered 79 of the 392 windows; the SRAM figures rest on typical-only
  views.
