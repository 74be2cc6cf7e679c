Release build: base and failed-peer mask ECO with the proof of the edit
======================================================================

This build started with ``build/`` linked to an empty folder under
/var/cache, in a checkout of commit 392b855 that then took the commits below.
The build folder of the earlier ECO runs did not exist on this machine, so
every stage of both levels was made again from committed files.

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

Not done or not checked
-----------------------

- The ECO level is not signed off, release 1.0 is not cut and ``v1.0`` is
  not tagged: the four mask clock gates' clock pins stay over the own 60 ps
  leaf bound at SS, so ``faults`` cannot judge its target check.
- No single ``make signoff`` ran from an empty folder: the stages ran as the
  make targets named above, in one checkout that moved forward between them.
- No ``--release`` run of the ECO level.
- The proof of the edit compares combinational cones between matched
  registers; registers that synthesis recoded (the post unit's state) and
  sequential behaviour are left to sign-off's ``equiv`` and ``rtl``, which
  passed.
- DRC covered 79 of the 392 windows; the SRAM figures rest on typical-only
  views.
