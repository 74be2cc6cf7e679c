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
