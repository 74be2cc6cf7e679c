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

.. RESULTS-BELOW
