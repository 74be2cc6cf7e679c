Release 1.2: the failed-peer mask as a patch on the routed base
===============================================================

Release 1.1 took the mask as a re-synthesis of the patched RTL, whose
restructured cones were copied into the routed base: 5,713 cells added and
2,223 removed, every signal net routed twice, and 3.5 hours of ECO stages.
This release builds the mask the way the specification plans it (sections
*ECO room* and *Failed-peer mask*): new logic on its own, connected at named
patch points of the base, every base cell locked, and only the nets whose
pins change routed again. The RTL patch, the model, the bench and the proof
are those of release 1.1.

Plan of the patch
-----------------

The patch points were found by query in the base netlist of the routed
repair ECO (``build/agr/7_eco.v``) by ``eco/patch/plan.py``, which stops
where the base differs from the structure it expects. The register-block
and post-unit part is written as its own module (``eco/patch/agr_eco_regs.v``)
and synthesized alone with the base's libraries and settings
(``eco/patch/synth.tcl``). The bank part is a handful of gates per bank,
placed by the edit itself.

==========================================  =================================================  =====
part                                        patch points in the base                           cells
==========================================  =================================================  =====
mask flops, decode, hold pulse, read-back,  command register flops (QN), the crossing's           431
command hold, release wait                  empty net (12 pins), both response words (66),
(``agr_eco_regs``)                          ``done_valid_q`` into busy clear and DONE (3),
                                            each ``busy_q`` D pin (64), IDLE into the
                                            descriptor request (1), the request port's valid
                                            flop and type bit
bank hold and room                          the row-full queue's room net, all its loads       18
bank mask OR                                the row bit after forwarding, only the loads in    386
                                            the full detect and the missing set (1,038)
broadcast, clock and scan-enable buffers    none                                               327
==========================================  =================================================  =====

The register-block part holds 64 mask flops behind four clock gates, the
hold and load flops, the early-release valid and slot flops (7), the word
decode, the read-back OR into the response word, the second decoder of the
early clear, and the post unit's wait and report. Each bank gets a hold flop,
a NOR2 with the engine reset into it and an AND2 with the room, and one
OR2 per bit, with a NOR2 more where the bit is built inverted (bank 1 and
bank 4, bit 63). The broadcast is a BUFx4 at the register room and a
repeater in each bank room but the last of its row, for 64 mask bits and the
hold, with the clock gates' own clock buffer and the room's scan-enable
buffer.

Three facts of the base decide the patch. The base synthesis built the post
unit's state one-hot with IDLE in ``state_q[0]``, so IDLE is one inverter
of that flop's output and enters the descriptor request at one NAND. The
crossing's valid is the AND of two terms, and the read pointer's low bit
takes those terms directly, so that AO21 is moved to ``command_pop`` too.
A doorbell sets only a slot that is not busy, so the early clear of a
busy flag needs no priority against the doorbell's set, and each busy flop
takes one gate.

Nothing of the base is removed, since no base cell's own function changes.
The patch is 835 cells, and the edit with the broadcast 1,162, in line with
the plan's 1,000 to 1,500.

Before the database is touched, ``eco/patch/verify.py`` simulates the base
netlist with the patch applied against the synthesis of the patched RTL on
4,096 random patterns: every flop, clock-gate enable, macro input and output
port (12,919 endpoints), with the row bitmaps biased towards 1 so that rows
become full, and the decoded register words and slots drawn from their
decoded values. None differs. The base's one-hot post state is compared
with the synthesis's binary one state by state. Sign-off's ``equiv`` stays
the judge of the function.

Goals
-----

The ECO's goals in ``signoff/agr_eco.toml`` were set from the derivation
above, before the first detailed route, and are not loosened after it. The
derived counts are those of the edit before repair (``eco_edit`` report of
``make eco-implement``): 1,162 cells added and 1,864 nets whose pins change.
The new wire is the half-perimeter of the rerouted nets on the placed patch
less that of the same nets in the base (``eco/patch/new_wire.tcl``): 81,192
um against 14,688 um, so 66,504 um.

==================  ================  ==========================================
figure              goal              derivation
==================  ================  ==========================================
``cells_added``     at most 1,452     1,162 plus a quarter
``cells_removed``   0                 no base cell's own function changes
``cells_moved``     0                 every base cell is locked
``nets_rerouted``   at most 2,330     1,864 plus a quarter
``wire_length_um``  at most 559,683   base 476,553 um and 66,504 um plus a quarter
==================  ================  ==========================================

The new wire is 14% of the base's, above the tenth that the plan's count
suggests. Most of it is the broadcast: 65 nets from the register room, in
the east of the control column, to six bank rooms spread over the west
two-thirds of the die, each 200 to 300 um of half-perimeter.

Edit and global route
---------------------

``make eco-implement`` (fourteen threads, about 8 minutes) edits the routed
base ``build/agr/7_eco.odb`` of release 1.1. With the scripts of commit
857512e, a second run in another folder wrote the same database, guides and
chain table, byte for byte. The figures below are those of the run with the
scripts of commit e69f68f, whose bank hold flops have their own
scan-enable buffers (``eco_edit`` and ``eco_groute`` reports); the run
before that change had 1,373 cells added and 2,075 nets changed.

======================================  ================  ====================
figure                                  after the edit    after hold repair
======================================  ================  ====================
cells added                             1,162             1,386
cells removed, moved                    0, 0              0, 0
base cells resized                      0                 1
nets whose pins changed                 1,864             2,091
setup at SS (estimate)                  +13.2 ps          +13.2 ps
hold at FF (estimate)                   -25.3 ps          -0.0 ps
hold at SS (estimate)                   -32.4 ps          +16.1 ps
mask register to bank, hold at FF       +13.0 ps worst    (not reported)
======================================  ================  ====================

The base cells that keep their wires and their base extraction hold their
release 1.1 figures in these estimates; the changed nets take the global
route's estimate. The worst hold misses after the edit were the scan input
of bank 1's ``u_row_ram.bypass_q[16]`` behind a new hold flop, and the
command data into the mask flops (-14 ps at FF), whose clock gates sit one
level above the register block's leaves. The repair's own hold pass left
them (RSZ-0064), and three rounds of a buffer at each pin below 10 ps took
hold at FF to -0.0 ps. About 230 attempts could not buffer a base net that
keeps its wires (RSZ-3017), so the last hold misses on base endpoints wait
for the threshold-voltage swaps after the route.

Rooms after the edit: banks 16 to 30% full, the register room 42%, and 272
cells (31.3 um2) outside the rooms, mostly the broadcast repeaters between
rooms and hold buffers.

Detailed route
--------------

``make eco-route`` routes only the nets without wires on the implement
stage's guides. The router still walks the whole die in its first three
passes, at about 15 to 22 minutes each at fourteen threads (27 to 29 GB):

=======  ===============================  ===========================
attempt  violations after pass 0, 1       result
=======  ===============================  ===========================
1        11,579, 2,435                    DRT-1231 in pass 2 at
                                          ``u_request_fifo.g_entry[4].entry_q[19]``
                                          SE; that net was cleared and
                                          the route run again
2        14,022, 4,893                    DRT-1231 in pass 2 at bank 1's
                                          ``arm_word_q[14]`` SE; stopped
3        11,929, 2,637                    DRT-1231 in pass 2 at the same
                                          request-crossing SE pin
                                          (stopped by hand)
4        16,246, 3,144                    DRT-1231 in pass 2 at
                                          ``u_regs.g_slot[60].remaining_q[0]``
                                          D (stopped by hand)
=======  ===============================  ===========================

Attempt 3 followed a change that gave the bank hold flops a scan-enable
buffer of their own instead of the nearest flop's leaf. Neither failing pin
is on a net that the patch changed, and neither flop has a new cell within
0.6 um (query on the placed database): the flops and their neighbours are
all base cells. Both pins are scan enables, on leaves of the scan-enable
tree. Attempt 4 (commit e69f68f, from an implement stage run at eight
threads) cleared the 305 nets of that tree as well, which adds 305 nets to
the 2,091, over the goal of 2,330 nets rerouted. It stopped in the same
pass at a D pin of a register-block flop, so the stops are not particular
to the scan-enable tree. The ways left are those that have worked
elsewhere: routing the failing nets with the other nets held as special
wires in a scratch session and splicing them back, or clearing more nets
around each failing pin.

So no routed ECO database of this method exists yet. The timing stage, the
swaps, the GDS, sign-off of ``agr_eco``, ``make flat-timing`` on the new
views and the endpoint comparison against the base (``eco/patch/
endpoint_slack.tcl`` and ``slack_compare.py``; the base's file of 47,725
endpoint slacks is written) have not run.

What is still open
------------------

- The detailed route of the patch has not completed (DRT-1231 above).
- The figures that only a routed and extracted database gives: setup at SS
  and hold at FF by mode, the mask path's slack, the endpoints that moved
  by more than 2 ps against the base, SLVT share, power, IR drop, wire
  length, and the ECO's goals as sign-off measures them.
- Review rows P1 (the row bit's detour to the bank room against the 125 ps
  kept for the OR) and P3 (hold on the register block's paths from the
  tapped command data) wait for that extraction.
- The layout picture of the new ECO database and the picture of the patch
  alone.
- Release 1.2 is not cut. The work stopped at commit 6a60f70, where the
  patch scripts are the build's ECO stages. From commit 3262007 on, the
  build makes release 1.1's ECO again, and the patch scripts stay in
  ``eco/patch`` outside the build and CI; they run at commit 6a60f70.

.. figure:: patch-1.2-placed.png
   :width: 100%

   The placed patch, from the implement stage's database, drawn by
   ``openroad -python flow/layout_picture.py`` with the base database as
   its fourth argument: new cells in red over the base in grey, and a
   straight line from each new cell's output to each of its loads, not the
   wires. The bank rooms sit in the bank channels, the register room beside
   the control column. The fans from each bank room to the full detect show
   the row bit's detour of review row P1.
