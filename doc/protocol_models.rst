Protocol models
===============

The scoreboard protocol is checked with two Murphi models before the bank RTL is
relied on. The message model (``formal/agr_protocol.m``) follows the records,
re-reads and releases of one tile at one receiver, with two peers behind an
unordered, lossy fabric. The pipeline model (``formal/agr_bank_pipeline.m``)
steps one scoreboard bank cycle by cycle with all its tables. ``make model``
runs both through ``formal/run.sh``, which translates each model with rumur,
compiles the verifier with ``cc -O2 -mcx16``, runs it for at most five minutes
and fails on any error, deadlock, violated property, unreached cover point or
timeout. The run is not part of CI.

Message model
-------------

The receiver holds one tile of one row, one descriptor slot and a doorbell
queue of one entry. The gen is 2 bits, so it wraps after four uses. Each item
in flight also carries its use number modulo 8, which the hardware does not
see. The model uses it only to tell a record of an earlier use from one of the
current use when their gens are equal.

The rules follow the plan's steps:

- software commits a descriptor with the group's next gen to a free slot and
  rings its doorbell
- the post unit takes the doorbell, waits until the tile is free, arms the
  tile, arms the row and posts its chunk
- each peer posts its chunk once per use and moves to its next use once the
  receiver has posted the current one, so it is never more than one use ahead
- the fabric holds up to two records and two re-reads, delivers them in any
  order and may lose records
- an arriving record is dropped when its row is not armed or its gen differs
  (early and stale records), changes nothing when its bit is set (duplicate)
  and sets the bit otherwise, and the full row raises one row-full event
- time is not modelled, so a scan may find any armed row past its deadline. It
  waits for room in the reissue queue (two entries) and queues one re-read per
  missing peer
- the request egress reads the entry's descriptor slot and sends the re-read,
  and a peer answers it with its chunk once it has posted that chunk
- the tile unit takes the row-full event and queues the release, and sending
  the release frees the slot

A message that a state does not expect stops the run with an error: a row
armed while in use, a row-full event for a tile that is not armed, a release
for a slot that does not wait for it, and a re-read built from another
collective's descriptor.

=================  ==========================================================
check              how
=================  ==========================================================
ownership          a valid row always belongs to the armed tile and its use
data               at release, every member's bit was set by a record of that
                   use
order              releases leave in the order of the uses, one per use
deadlock           liveness: from every state, a state with every collective
                   complete can be reached, and no state only stutters
=================  ==========================================================

Cover points show that the model reaches a record for a row not armed, a
stale, an early and a duplicate record, a tile armed after its gen wrapped, and
a re-read of a finished collective dropped at the egress.

Bank pipeline model
-------------------

The bank has two rows and two peers. Its state is the row bitmap SRAM, the
deadline word SRAM (the gen only), the row-valid flops, the read stage holding
last cycle's read data, the write-back register, a row-full queue of two
entries, the scan pointer and the forced-scan counter. One rule firing is one
engine cycle, and it does the following in order:

1. The merge works on last cycle's read. It forwards the write-back register
   when it holds the same row and gen, checks the valid flop and the gen, sets
   the peer's bit, and on a full row clears the valid flop and pushes one
   row-full event.
2. The slot goes to the write-back of the read two cycles earlier, then to an
   arm write, then to a forced scan, then to an arrival read, then to a scan
   read.
3. An arm write to the row held in the write-back register also updates the
   register.
4. An arrival or scan read starts only when the row-full queue has room for it
   and for the read in flight.
5. The tile unit may or may not take one event from the queue.

The environment offers one arrival at a time, for the row's current use or the
one before or after it, with any peer. It offers one arm at a time, for a row
whose event the tile unit has taken.

The scan is forced once in 8 cycles instead of 64. With fewer than 8 the forced
scan always falls between two arrival reads, and back-to-back forwarding is
never reached.

=========================================  =================================================
check                                      how
=========================================  =================================================
no lost bit                                every cycle, for a valid row, the bitmap that the
                                           next read would see (the write-back register when
                                           it holds the row and gen, else the SRAM) equals
                                           the set of accepted arrivals
one row-full event per completed use       an event is pushed only when every member is
                                           accepted and at most once per use, a valid row
                                           never holds every member, and a used row with a
                                           clear valid flop has exactly one event
no event lost                              a push never meets a full queue
no merge of a clear row                    a merge that sets a bit or pushes an event finds
                                           the valid flop set
no forwarding of a previous use            the forwarded register never holds a use that
                                           was re-armed since
deadlock                                   liveness: from every state, a state with no
                                           arrival, arm or read pending can be reached
=========================================  =================================================

Cover points show that the model reaches an arrival forwarded from the
write-back register while that register is being written, a read of a row
completed in the cycle before, an arm of the row held in the write-back
register and a full row-full queue.

Results
-------

Both models were run by ``formal/run.sh`` on a 15-thread host.

==================  ===========  ===========  ========  ===========
model               states       rules fired  time (s)  result
==================  ===========  ===========  ========  ===========
message model       5,216,680    29,499,200   41        no error
pipeline model      2,838,660    8,874,962    28        no error
==================  ===========  ===========  ========  ===========

The message model also ran with three fabric records in flight (19,706,504
states, 208 s with another run on the host). Two rows to the tile, or two
descriptor slots, did not finish within five minutes, so the checked model
keeps one of each. The pipeline model with four rows did not finish within
five minutes either.

To see the script fail, it was run on a pipeline model without both forwarding
guards (violation), a file with a type error (translation failure), a message
model whose peers never answer re-reads (liveness violation), and the pipeline
model with four rows (no result within 300 s). It exited non-zero each time.

Rules the specification must state
----------------------------------

Writing the models forced the following decisions. Each one is a rule of the
design or of its use.

1. Software must not arm a tile position with a gen that the position used less
   than the fabric's maximum record lifetime ago. The bank cannot tell a record
   of an earlier use from one of the current use once the gen has wrapped.
2. The model sends queued re-reads ahead of posts, so that a queued re-read
   never outlives more than one use of its row and the gen check of rule 3 is
   enough. The RTL does not do this: its request egress takes posts and
   re-reads in turn, because a strict priority would let a flood of re-reads
   hold posts back without bound. A queued re-read then waits for at most the
   128 re-reads ahead of it and as many posts, and rule 1 covers that wait:
   the lifetime that software counts before it reuses a ``gen`` on a position
   includes the time to send 256 requests. The counterexample below needs a
   ``gen`` to wrap within that wait.
3. The request egress drops a re-read whose descriptor slot is no longer busy,
   or whose gen differs from the slot's descriptor. The entry may have been
   queued just before the missing record arrived and the collective completed.
   In the RTL it also drops an entry whose tile position lies outside the
   descriptor's positions.
4. A peer answers a re-read only for a chunk it has already posted, and with a
   failed status before that, which the ingress drops. The requester asks again
   after the retry interval. Software keeps a collective's source data until
   every member has completed, because a late re-read reads it.
5. The merge uses the valid flop as it is in the merge cycle, not a copy taken
   with the SRAM read, because the merge one cycle earlier may have cleared it.
6. The row-full queue has at least two entries. With one, the room rule lets no
   read start while another is in flight, two arrivals to a row never overlap
   and the bank takes at most one arrival in three cycles.
7. In the bank, either the arm update of the write-back register or the gen in
   the forwarding compare alone keeps a previous use from being forwarded. Both
   stay, since the tile unit needs the arm update.

Counterexamples
---------------

Each counterexample below came from the model with one rule removed (the
constant named in the first column set to false). Each one should become a
testbench case.

==============================  ===========================================  ===========================================
rule removed                    counterexample                               testbench case
==============================  ===========================================  ===========================================
``GEN_LIFETIME_RULE``           A re-read of use 0 is answered late, the     Run one row through all 16 gens and at
(message model)                 answer stays in the fabric while the row is  each use deliver a record of every earlier
                                used three more times, and it arrives in     gen: each is dropped and counted in
                                use 4 with the same gen. It sets the peer's  ``CNT_TAG``, and the release waits for the
                                bit, and the tile is released without that   current record.
                                peer's chunk.
``EGRESS_CHECKS_DESCRIPTOR``    A row expires and a re-read is queued. The   Hold ``req_ready`` low while a row expires,
(message model)                 original record then arrives, the tile is    deliver the missing record, let the
                                released and the slot freed, and the         release go and commit a new descriptor to
                                egress builds the re-read from the freed     the slot: no re-read for the finished row
                                slot.                                        appears on the request port.
``REREADS_BEFORE_POSTS``        Posts overtake a queued re-read for four     With re-reads queued and posts waiting,
(message model)                 uses of the row, and the entry's gen then    every queued re-read leaves the request
                                matches the new descriptor in its slot.      port before the next post.
``ARM_UPDATES_WRITEBACK`` and   A row completes and stays in the write-back  Re-arm the last merged row and send a
``FORWARD_COMPARES_GEN``        register. It is re-armed, and the next scan  first arrival of the new use in the next
(pipeline model)                read forwards the full bitmap of the         free slot: the row does not complete and no
                                previous use.                                release is sent.
``VALID_CHECKED_AT_MERGE``      A scan read starts in the cycle in which an  Send a duplicate record in the cycle after
(pipeline model)                arrival's merge completes the row, and its   the completing one, and again with a scan
                                merge uses the valid flop copied at the      aligned the same way: exactly one release,
                                read. The row is merged again after it was   and the duplicate is counted in
                                cleared.                                     ``CNT_TAG``.
``QUEUE_ROOM_FOR_READS_IN_``    With one queue entry, two arrivals complete  Hold ``rel_ready`` low until the row-full
``FLIGHT``, queue of one entry  two rows in consecutive cycles while the     queues fill, then complete rows of one bank
(pipeline model)                tile unit is held, and the second row-full   back to back: every release is sent once.
                                event meets a full queue.
==============================  ===========================================  ===========================================

What the models leave out
-------------------------

The message model has one receiver in detail. The peers' own scoreboards are
abstract, and the receiver's posts reach them without a modelled message. It
has one row to the tile, one descriptor slot, one doorbell entry, a fabric of
two records and two re-reads, and two peers that are both members. It has no
time, so the retry interval and the rule of one re-read per missing peer per
interval are not checked. It leaves out the registers and counters,
``CTRL.ENABLE``, both resets, the failed-peer mask, the range check of tile
positions at the egress and the request port's back-pressure beyond the
priority of re-reads.

The pipeline model has one bank of two rows with two peers, all members, and a
queue of two entries. Deadlines are not modelled, so a scan never finds a row
expired and the restamp write carries only the gen. The tile unit is a consumer
that takes or refuses one event per cycle, and an arm may follow the event
directly, sooner than the post unit can. Arrivals come only from the row's
current use and its two neighbours, as the message model's lifetime rule
allows. The port queues, the crossbar and the reissue output are not modelled,
and neither is the tile unit's own pipeline, which uses the same slot rule and
forwarding as a bank.
