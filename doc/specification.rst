boracite-agr specification
==========================

boracite-agr is the all-gather requester of one scale-up endpoint of the
training accelerator. Software describes a collective in a descriptor, and the
block posts each 256-byte chunk of the local tile once to a multicast group of
up to 64 peers. The switch replicates each post. All members do the same, and
one arrival record per member comes back for each chunk. The block records
which peers have arrived for each chunk, tells the compute sync unit when a tile
of four chunks is complete, and asks a silent peer to resend.

The block is built in ASAP7 at 800 MHz and placed flat. It was planned at
48,000 standard cells and 20 SRAM macros with eight scoreboard banks. The first
synthesis set six banks, and the block now holds 49,362 cells (not counting
buffers and ties) and 16 macros. The chip carries two copies, one per endpoint.
The port, record, register and descriptor formats are given in the interface
specification (*boracite-agr interface*), which is binding. This document
explains how the design meets them.

Normal operation
----------------

Take a collective of two tiles (eight chunks) with a 64-member group. Software
writes the descriptor into the staging words and commits it to a slot, then
rings that slot's doorbell. The post unit reads the descriptor and takes the
first tile position that the descriptor names. It waits until that position is
free, arms the tile in the tile unit with its release word, and then handles the
tile's four rows in turn. Each row is armed in its scoreboard bank, and its
chunk is then posted on the request port.

For each chunk, 64 arrival records come back on the four arrival ports. The
crossbar steers each record to the bank named in its tag. The bank reads the
row, sets the peer's bit, and writes the row back. When the 64th bit is set the
row is full, and the bank sends a row-full event to the tile unit. The tile unit
counts the tile's rows, and the fourth row-full event sends the release word on
the release port. After the second tile's release the slot is free again and
``IRQ_STATUS.DONE`` is set.

If a peer stays silent, the row's deadline passes. The bank's scan finds the
expired row and hands its missing peers to the timeout scanner, which queues one
re-read per missing peer. The request egress sends each re-read to its peer.

Cases where requests meet on one row, tile, slot or port, and their outcomes,
are listed in the interface specification (section Requests that meet). The
sections below explain how each unit produces them.

Units and clocks
----------------

All units but the AHB front end run on the engine clock. The two clocks meet
only in the AHB front end.

======================  ===========  ==================================================================
unit                    clock        contents
======================  ===========  ==================================================================
AHB front end           ``hclk``     AHB-Lite slave, request and response crossings, ``STATUS``
register block          ``eng_clk``  control and status registers, doorbell queue (8), busy flags, counters, ``NOW``
descriptor store        ``eng_clk``  64x256 SRAM, 256-bit staging register
post unit               ``eng_clk``  doorbell to descriptor read, tile and row arming, chunk posts
request egress          ``eng_clk``  request port, shared by posts and re-reads
arrival ingress (4)     ``eng_clk``  skid register, record checks, field extraction, per-bank credits
crossbar                ``eng_clk``  four ports to six banks, one queue per port at each bank
scoreboard bank (6)     ``eng_clk``  row SRAM, deadline SRAM, 256 row-valid flops, slot arbiter, merge, scan pointer, row-full queue
tile unit               ``eng_clk``  two count SRAMs, event queues, count update, release queue
timeout scanner         ``eng_clk``  expired-row collection from the banks, missing-peer enumeration
reissue queue           ``eng_clk``  128x64 SRAM used as a FIFO of re-reads
======================  ===========  ==================================================================

Bank count
~~~~~~~~~~

The number of banks is the parameter ``NUM_BANKS``. The plan allowed six to
eight and took eight until synthesis was in. Rows in flight, peak throughput
and the SRAM count (two per bank plus four) follow it.

The first full synthesis at eight banks gave 60,817 cells without buffers and
ties, 126.7% of the planned 48,000. At six banks it gave 49,362 cells (102.8%).
The two results differ by 11,455 cells, about 5,700 for each bank with its
crossbar queues, so seven banks would land near 55,000 (115%).
``NUM_BANKS`` is six, the count nearest the plan, and everything below assumes
six.

=================================  ============  ==========
figure (synthesis size report)     eight banks   six banks
=================================  ============  ==========
cells without buffers and ties     60,817        49,362
against the planned 48,000         126.7%        102.8%
flip-flops                         not recorded  11,118
clock gates                        not recorded  274
SRAM macros                        20            16
rows in flight                     2,048         1,536
=================================  ============  ==========

Formats
-------

The tag ``{gen[3:0], bank[2:0], index[7:0]}`` names a chunk's row, and each
request and arrival record carries it. The record and request layouts, the tile
position rule and the release word are defined in the interface specification.
A tile is four consecutive rows of one bank, and its number is
``{bank, index[7:2]}``.

A tile position is a bank ``b`` (0 to 5) and a tile ``t`` within it (0 to 63),
written in descriptor word 3 as bits [10:8] and [16:11]. The tiles of a
collective take consecutive positions with the bank counting fastest, so tile
``k`` lies ``k`` positions after the first, modulo 384. For example, a
collective that starts at (4, 10) continues at (5, 10), (0, 11) and (1, 11).
Consecutive tiles therefore land in consecutive banks.

The words held inside the block are these.

===================  ======  ==============================================  ====================================
word                 bits    layout                                          held in
===================  ======  ==============================================  ====================================
row bitmap           64      bit ``i`` set when peer ``i`` has arrived        row SRAM, 256x64
deadline word        32      ``{gen[3:0], slot[5:0], deadline[21:0]}``        deadline SRAM, 256x32
tile entry           34      ``{rows_done[1:0], release word[31:0]}``         count SRAM, 256x34 (banks 0-3, 4-5)
re-read entry        27      ``{slot[5:0], peer[5:0], tag[14:0]}``            reissue SRAM, 128x64 (upper bits 0)
===================  ======  ==============================================  ====================================

A row is expired when ``(NOW - deadline) mod 2^22`` is less than ``2^21``.
``TIMEOUT`` and ``RETRY`` are 21 bits wide, so a deadline is at most
``2^21 - 1`` cycles ahead and the comparison holds across the wrap of ``NOW``.
The plan's deadline word was ``{gen, deadline[27:0]}``. Six of its bits
go to the descriptor slot, because a re-read needs the collective's address, id
and length, and the egress finds them by reading that slot.

The macros are ASAP7 fakeram views. Each has one port, a 218 ps clock-to-output
and 50 ps of setup and hold, taken from a typical-only Liberty view. The
constraints derate them by 10%, and the figures below that rest on them are
estimates. The macro models in ``model/sram`` are the project's own, because the kit ships
only stubs for some sizes.

===================  =====  ===============  ======================
macro                count  size (um)        area (um2)
===================  =====  ===============  ======================
``fakeram_256x64``   6      16.72 x 42.0     6 x 702.2 = 4,213.4
``fakeram7_256x32``  6      8.36 x 42.0      6 x 351.1 = 2,106.7
``fakeram7_64x256``  1      33.25 x 46.8     1,556.1
``fakeram7_256x34``  2      8.93 x 42.0      2 x 375.1 = 750.1
``fakeram7_128x64``  1      16.72 x 21.6     361.2
total                16                      8,987.5
===================  =====  ===============  ======================

Scoreboard banks
----------------

Arming
~~~~~~

The post unit arms a row before its chunk is posted. The arm writes the row
bitmap as the inverse of the member mask, so non-members read as arrived. It
writes the deadline word as ``{gen, slot, NOW + TIMEOUT}`` and sets the row's
valid flop.

Slot rule
~~~~~~~~~

Each bank's two SRAMs are accessed together, once per cycle. An arrival reads
both at the row, merges in the next cycle, and writes both back exactly two
cycles after its read. In each cycle the slot goes to the first of these that
wants it:

#. the write of the read two cycles earlier
#. an arm write
#. an arrival read, round-robin over the four port queues
#. a scan read

A read may start in any cycle that no write takes. Two arrivals in a row
therefore go read, read, write, write, and a bank takes one arrival in two
cycles at best.

Merge and forwarding
~~~~~~~~~~~~~~~~~~~~

The merge works on the read data in the cycle after the read. It takes the
write-back register instead of the SRAM data when that register holds the same
row and generation. It then checks the record's ``gen`` against the row's and
the row's valid flop, sets the peer's bit, and detects a full row. The result
goes into the write-back register, which also feeds the write. The valid flop
is taken as it is in the merge cycle, not as a copy made with the SRAM read,
because the merge one cycle earlier may have cleared it.

Here is what happens with two records for row 5 that reach the bank back to
back.

=====  ==========  =============================================================
cycle  SRAM slot   merge
=====  ==========  =============================================================
t      read A      
t+1    read B      A merges on the SRAM data, result in the write-back register
t+2    write A     B merges on the write-back register, since the SRAM data predates A's write
t+3    write B     
=====  ==========  =============================================================

An arm write to the row held in the write-back register updates that register
too. Without this, a row re-armed just after its last merge would forward its
previous use, and the next record would be dropped as stale.

Row completion and the row-full queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full row clears its valid flop in the merge cycle and pushes one row-full
event into the bank's row-full queue. A row whose valid flop is clear is never
merged again. A duplicate or a scan right after completion cannot raise a
second event. Such a record is dropped and counted in ``CNT_TAG``.

Any read that can complete a row, an arrival read or a scan read, starts only
when the row-full queue has a free entry for it and for each read already in
flight. Two reads can be in flight at once, and each can complete a row. Both
count against the free entries to avoid losing an event when they do. A
held tile unit or release port therefore slows the arrival ports and loses
nothing.

The queue needs at least two entries. With one, no read could start while
another is in flight, two arrivals to a row would never overlap, and a bank
would take at most one arrival in three cycles. It has four.

Scans
~~~~~

Each bank has a scan pointer over its valid rows. Every bank's pointer leaves
reset on the same row and steps one row a cycle over rows it does not scan. A
scan read takes only a slot that nothing else wants, except that it takes one
slot when it has been held off for 64 cycles. Scan reads pass through the same
forwarding and merge with no bit to set, and a row that a scan finds full
completes as if by an arrival.

The held-off count runs in every cycle in which the pointer stands on a valid
row and the row-full queue has room, including the cycle of the scan's own
merge and the cycles in which the expired register waits for the timeout
scanner. Under continuous demand a forced scan therefore comes 64 cycles after
the last scan, unless that cycle is taken by a write-back or an arm write. With
arrivals that write back, the 64th cycle after a scan with nothing to write is
always an arrival's write, because the 63 slots in between cannot all go to
read and write pairs, and such a forced scan comes 65 or 66 cycles after the
last. An arm write also goes ahead of a forced scan. Arm writes to one bank
come at least two cycles apart, and a write-back needs a read two cycles
earlier, which the forced scan stops. So at most three cycles (two write-backs
and an arm write, or an arm write, a write-back and an arm write) go ahead of
it, and a forced scan comes at most 67 cycles after the last under every demand
that the slot rule allows, plus one cycle for each row that is not valid that
the pointer passes in between, since the count waits while the pointer stands
on such a row.

The count used to stop in the merge cycle and while the expired register was
full, and the latency run's forced-scan period check failed with "bank 0
scanned rows 200 and 201 67 cycles apart under continuous demand, expected 64".
The bank's count changed after RTL freeze for that reason.

When a scan finds a valid row past its deadline, it sends the row's tag, slot
and missing peers to the timeout scanner. In its write slot it restamps the
deadline word with ``NOW + RETRY``, so each missing peer is queued for a
re-read at most once per retry interval. Re-reads that waited behind a held
request port can leave closer together. A scan that needs the timeout scanner
and finds it busy does not start, and the row is found again on a later pass.

Tile unit
---------

The tile unit keeps one entry per tile in two count SRAMs, one for the tiles of
banks 0 to 3 and one for banks 4 and 5, so half of the second SRAM is unused. A
tile arm writes ``{0, release word}`` and sets the tile's busy flag. A row-full
event reads the entry, adds one to ``rows_done`` and writes it back two cycles
later, with the same slot rule, forwarding and arm update as a bank. The fourth
event queues the stored release word for the release port and clears the tile's
busy flag. Two rows of one tile completing together are counted one after the
other, and one release is sent.

The tile unit takes one row-full event per cycle over its two SRAMs. This covers
the banks' full rate for groups of five members or more (see
`Throughput`_). A smaller group completes rows faster than the tile unit takes
them, and the row-full queues then hold the banks back.

Timeouts and re-reads
---------------------

The timeout scanner collects expired rows from the banks in round-robin order
and enumerates each row's missing peers, one per cycle, into the reissue queue.
When the reissue queue is full the scanner stops, the banks' expired rows wait,
and nothing is lost. The reissue queue is a 128-entry FIFO in the 128x64 SRAM
behind a four-entry output FIFO. An SRAM read on its way to the output FIFO
counts against its four entries, so the queue holds 132 re-reads at most.

A bank reaches a row again only when its scan pointer comes round, so the scan
that finds a row expired comes up to one scan sweep after the deadline. In an
idle bank a sweep takes at most two cycles for each valid row, because no scan
read starts in the merge cycle of the scan before it, and one cycle for each
other row, so 512 cycles with every row valid. A row that the scan finds
expired adds two more cycles, in which its restamp is written and the timeout
scanner takes its entry from the expired register, plus every cycle that the
entry waits while the scanner is busy. Under full arrival load a sweep takes at
most 17,152 cycles (see `Throughput`_). The re-read then waits its turn in the
reissue queue and at the request port.

The bound needs the scan to reach the row within 2^21 cycles (2.6 ms) of its
deadline. A held release or request port can stop the scans for longer. The
row then reads as not expired, because ``(NOW - deadline) mod 2^22`` has
passed ``2^21``, until ``NOW`` wraps past the deadline again, so its re-reads
can come up to 2^21 cycles after its scans resume, and at most 2^22 cycles
after its deadline.

The request egress shares the request port between posts and re-reads, and the
two take turns when both wait. For a re-read it reads the descriptor slot named
in the entry, works out the tile's place in the collective from the tag and the
descriptor's first tile position, and builds the request with the chunk's
address, the collective id and the chunk length.

The entry may have been queued just before the missing record arrived, and the
collective may have completed since. The egress therefore drops a re-read,
without counting it, when its slot is no longer busy, when the slot's
descriptor has another ``gen``, or when the row lies outside the descriptor's
tiles. Once ``req_valid`` is high it stays high, with the data unchanged, until
the transfer. A re-read already offered on the port is therefore sent even if
its collective completes meanwhile.

Post unit and descriptor locking
--------------------------------

Software allocates the tile positions and the generation for the whole
multicast group and writes the same values into each member's descriptor. A
record's tag then names the same chunk at all receivers. The post unit uses those
values as they are.

The post unit takes doorbells in order. For each tile it waits until the tile's
busy flag is clear, arms the tile, and then arms each of its four rows and posts
each row's chunk. A tile is free only after the tile unit has taken its fourth
row-full event and queued its release. The post unit re-arms a tile on that flag
alone, because an earlier re-arm would reset ``rows_done`` under an event still
in a queue.

A descriptor slot is busy, and its descriptor locked, from its doorbell until
the releases of all its tiles have been sent on the release port (the one
flagged last can come before others). The lock is there because the egress
reads the descriptor to build every re-read. A commit to a busy slot is dropped
and raises ``IRQ_STATUS.COMMIT_ERROR``. So is a commit whose first tile
position names bank 6 or 7, or whose tile count is over 384.

A commit writes the whole 256-bit staging register, because the descriptor SRAM
has no write mask. Commit writes, post reads and egress reads share its one
port, and a commit goes first. The register block takes one entry from the
request crossing in every cycle, so no register write waits behind a commit.

Rules for software
~~~~~~~~~~~~~~~~~~

The protocol models (*Protocol models*, section Rules the specification must
state) showed that two rules fall to software, because the block cannot check
them.

* A tile position must not be armed with a ``gen`` that the position used
  within the fabric's longest record lifetime, plus the time the request port
  takes for 256 requests (the longest wait of a queued re-read, since posts and
  re-reads take turns). The ``gen`` wraps at 16, and after the wrap a bank
  cannot tell a late record of an earlier use from one of the current use.
* A collective's source data must be kept until every member of the group has
  completed, because a late re-read from any member reads it.

The failed-peer mask adds a third rule, on ``gen`` reuse while a peer is
masked (see `Rules for software with the mask`_).

Clocks
------

``eng_clk`` runs at 800 MHz (1,250 ps) and ``hclk`` at 400 MHz (2,500 ps), and
the two are asynchronous. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV on cells and nets and the 10% macro derate. The setup
uncertainty is 40 ps on ``eng_clk`` and 75 ps on ``hclk``, and the hold
uncertainty is 8 ps on both.

The block must keep at least 6 ps of hold slack over both modes and every
corner, on top of the 8 ps of uncertainty. The chip times its two copies
flat, and on this kit hold inside a block has read 4 to 6 ps worse there
than in the block alone. A miss inside a copy can only be repaired on this
block's database, so the margin is kept in the block at the upper end of
that gap. The base design's repair on the routed database brings hold at FF
to 8 ps, in both modes, by threshold-voltage swaps that keep every wire. The
ECO's timing stage repairs hold to 10 ps on its own estimate before its
route, and its threshold-voltage stage then swaps to 8 ps at FF on the routed
extraction in the same way. The measured gap of flat timing for this block is
given in the integration notes (section Timing in the chip).

The only crossings are the AHB request FIFO into ``eng_clk``, the response FIFO
back, and single bits (each side's reset state and the interrupt). Both FIFOs
use Gray pointers, and each synchronizer is the two-flop wrapper fed straight
from a flop in the source domain. Each crossing is bounded with
``set_max_delay -ignore_clock_latency`` at 1.25 ns and ``set_false_path -hold``.

Register groups of eight bits or more that load under an enable are clock
gated with the kit's ICG behind a wrapper. The SRAM clock pins are left off the
clock tree and hung on the register tree after it is built. Their clock can then
arrive early enough to cover the macros' 50 ps hold without a string of hold
buffers on each input.

Resets
------

Each reset pin passes a two-flop synchronizer in its domain. The reset then
asserts and releases on a clock edge, and all outputs change on timed paths.
All flip-flops reset synchronously, because the kit's scan flops have no
asynchronous reset. The clocks run during reset. While the engine is in reset
``arr*_ready``, ``req_valid`` and ``rel_valid`` are low, and while ``hresetn``
is low ``hreadyout`` is high and ``irq`` low.

A reset of the engine alone clears the engine's state and drops the collectives
in flight. The descriptor SRAM is not cleared: a slot keeps the descriptor last
committed to it, and software commits a slot before its first doorbell after
power-up. ``CTRL.ENABLE`` returns to 0, and until software sets it again all
arrival records are accepted and dropped and doorbells are refused. Records of
collectives from before the reset are still in the switch, and a new use of a
row can carry the same ``gen`` as an old one. Software must therefore wait
until the fabric has drained before it sets ``ENABLE``.

A reset of the fabric side alone clears the AHB front end, and the engine keeps
working. A posted write still inside the request crossing when the reset
asserts is either carried out in order or lost, as described below.

Either reset holds both sides of both crossings in reset. They stay held until
both domains are out of reset and each has seen the other's release through a
synchronizer, which takes at most 16 ``hclk`` cycles after the later of the two
internal releases. No FIFO pointer can then move on one side alone.

The assert order is fixed as well. A side that enters reset first holds, which
stops its pointer without clearing it, and a side clears its pointers only
while the other side is known to hold. The fabric side holds and raises a
request, the engine side holds, clears and acknowledges, and only then does
the fabric side clear. Take a fabric reset when the request FIFO's write
pointer stands at 2 and both entries have been popped. Until the engine sees the request, 2 to 3
``eng_clk`` edges later, it keeps reading a write pointer that no longer
moves, so it cannot see a pointer jump or pop a stale entry. It can only pop
entries written before the reset, which are carried out as usual, and the rest
are cleared with the FIFO. A write is therefore carried out once or not at
all, and always in order.

While the
crossings are held the front end answers ERROR to all accesses except a read of
``STATUS``, and a read or doorbell that was waiting for the engine ends with
ERROR.

An access whose address phase falls while the fabric-side synchronizer is still
releasing is captured, and its data phase is held with ``hreadyout`` low until
the front end can answer it. Without this the front end, still in reset, would
show ``hreadyout`` high and the master would take the access as done.

Doorbell writes are not posted. The engine answers each at once, with OKAY when
the doorbell queue took it and ERROR otherwise, and no engine-side action ever
waits on the request FIFO. A full doorbell queue therefore cannot hang the AHB
bus.

Test
----

Scan is muxed-D and all flip-flops are on 16 chains. Each chain stays within
one clock domain, which needs no lock-up latch, and no chain ends on a
synchronizer's first stage. Chains are stitched by location from ``scan_in`` on
the west edge to ``scan_out`` on the east edge. The chains invert, because the
kit's scan flop has only an inverting output. After stitching at placement the
chains hold 439 to 712 flops each.

``scan_en`` drives the test enable of all clock gates and holds the macros'
chip enables low. ``test_mode`` bypasses the reset synchronizers, and each reset
pin then drives its domain's reset directly. It also puts the SRAM wrappers in
bypass, where the read data comes from the registered write data. The bypass
register loads on scan capture and on every functional write, and in
``test_mode`` on every cycle, so a read then returns the write data of the
cycle before. The logic behind the macros is then controllable and observable
in capture. In shift both clock pins run at 100 MHz with ``scan_en`` and
``test_mode`` held high.

Floorplan
---------

The die is 272.16 x 136.08 um, exactly 2:1, and the core inside it is
267.84 x 131.76 um (see `Area and outline`_). Its long south edge abuts the
endpoint's transaction layer. The floorplan script finds every macro by its
master and instance name and places it from the figures below.

::

    north pins:                    AHB-Lite, hclk, hresetn, irq      release
    +---------------------------------------------------+------------------------+
    | [B3]           [B4]           [B5]                | [T0][T1]  AHB front end|
    |                                                   | tile unit, crossings   |
    |  timeout scanner, row-full and scan buses         | register block    [RQ] |
    | [B0]           [B1]           [B2]                | post unit              |
    |  arrival ingress 0-3, crossbar                    | request egress    [DS] |
    +---------------------------------------------------+------------------------+
    south pins:  arr0      arr1      arr2      arr3       req, eng_clk, eng_rst_n

    [Bn] bank n   [T0][T1] tile count SRAMs   [RQ] reissue SRAM   [DS] descriptor SRAM

The six banks stand in three columns of two. Each bank ``[Bn]`` is its row SRAM
mirrored (MY) with its pins facing east, a 12 um logic channel, and its deadline
SRAM (R0) with its pins facing west, 16.72 + 12 + 8.36 = 37.1 um in all. The
columns start at the west core edge and are 63.6 um apart, which spreads them
over two-thirds of the core width. That leaves 26.5 um of logic between one
bank and the next. Banks 0 to 2 stand 23.8 um above the south core edge, which
leaves a band for the arrival ingress and the crossbar's port stage. Banks 3
to 5 are flush with the north edge. The two macro rows take 84 um of the 131.8 um
height, and 24 um remain between them for the timeout scanner and the buses
that run north to the far banks.

The control column takes the remaining 104 um at the east. The two tile SRAMs
stand flush with the north edge, 12 um east of bank 5's deadline SRAM and 12 um
apart (MY and R0, pins facing each other). The descriptor SRAM sits in the south-east corner
beside the request pins, and the reissue SRAM is flush with the east edge above
it. Every macro keeps a 2 um keep-out, and macros stand at least 10 um apart.
Macros keep R0 or MY and are never rotated by 90 degrees.

Placement does not keep each bank's merge inside its channel. In bank 0, for
example, the write-back register lands just east of the deadline SRAM and the
row-valid flops in the band between the rows. The merge path still has
714 ps of slack at placement (see `Timing budget`_), so the placer is left
free there.

Pins
~~~~

Every wide interface is on the south edge. From west to east it carries
``arr0``, ``arr1``, ``arr2``, ``arr3`` and ``req``, each bundle as valid, ready,
then data bit 0 upward, followed by ``eng_clk`` and ``eng_rst_n``. This is the
transaction layer's bundle order, and the bundles cross the abutment straight.
The order is given pin by pin in the pin order document (*Pin order of agr*),
which the pin placement script reads.

=====  ===================================================================  =====
edge   pins                                                                 count
=====  ===================================================================  =====
south  four arrival bundles (4 x 130), request bundle (258), ``eng_clk``,   780
       ``eng_rst_n``
north  AHB-Lite with ``irq`` (87), ``hclk``, ``hresetn``, release bundle    123
       (34)
west   ``scan_in[15:0]``, ``scan_en``, ``test_mode``                        18
east   ``scan_out[15:0]``                                                   16
=====  ===================================================================  =====

The south edge has 780 pins on 267.8 um, one every 0.34 um on average, on M5.
The 520 arrival pins fill the west two-thirds of the edge, under the bank
columns they feed. The east and west pins are on M4, spread over the stretches
of edge that no macro covers.

ECO room
~~~~~~~~

The base layout reserves room for the failed-peer mask (see
`Failed-peer mask`_). Each bank channel keeps a 5 um wide strip of 30 um2
of free placement sites for 64 OR gates and their buffers. Global placement
keeps 120 um2 free beside the register block for a 64-bit register, and M6 and
M7 keep room for a 64-bit broadcast from the register block to each bank
channel.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh. The M5 straps also
cross the SRAM supply pins on M4 and connect to them. M6 and M8 both run
horizontally, and the M7 straps join M6 to the mesh. A pair of straps every
21.6 um, which the floorplan check measures at 5.6% of the M7 tracks, stays
under the tenth allowed.

For IR analysis each rail is fed at the chip's bumps, 50 um apart for each rail
and staggered against the other rail's. Each bump is modelled as feed points on
the M9 straps under its 16 um pad, because M9 is thin and a single point per
bump overstates the drop by about a factor of two on this kit.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The plan estimated 6,500 um2 of standard cells after scan insertion and
11,100 um2 of macros for eight banks. Up to RTL freeze the floorplan script
sized the core from the synthesized netlist, and at six banks it gave the
figures below (``make synth`` and ``make floorplan`` at commit 9bc308c).

==========================================  ===========
figure (floorplan size report)              value
==========================================  ===========
standard cells, synthesized                 7,137.8 um2
growth from swapping flops for scan flops   810.5 um2
allowance for repair and clock tree         12%
standard cells, planned                     8,902.1 um2
macros                                      8,987.5 um2
core needed at 52%                          34,403 um2
core                                        267.84 x 131.76 um
die                                         272.16 x 136.08 um
==========================================  ===========

The planned cells are (7,137.8 + 810.5) x 1.12 = 8,902.1 um2, and with the
macros the core needs (8,902.1 + 8,987.5) / 0.52 = 34,403 um2. The script kept
the die at 2:1 with a 2.16 um margin and rounded its height up to a multiple of
2.16 um, the common multiple of the row height, the site width and the M4 and
M5 track pitches, so that macros land on tracks. The core is then 35,291 um2,
and the planned utilization is (8,902.1 + 8,987.5) / 35,291 = 50.7%. The banks
need 164 um of the width and the control column's widest macro 33 um plus
spacing, so area sets the outline and not the macros.

=====================================  ============  ========================================
figure                                 plan          measured
=====================================  ============  ========================================
standard cells                         48,000        49,031 at synthesis
standard-cell area after scan (um2)    6,500         7,948 from synthesis, 8,126 at placement
core outline (um)                      264 x 132     267.84 x 131.76
utilization                            50.5%         50.7% planned, 48.5% at placement
SLVT cells                             at most 35%   9.9% at placement
=====================================  ============  ========================================

The placement figures are those of the flow at commit e9a1a9e
(run record *Clock tree with early SRAM clocks (commit e9a1a9e)*).

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at commit 9bc308c ("SRAM bypass registers also load
on functional writes"). Any later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and is listed in the README. One has
followed: the forced scan's hold-off count (see `Scans`_), after the
testbench's period check failed.

The outline that 52% utilization gives at that RTL is frozen:

=========  ====================  ============
outline    width x height (um)   area (um2)
=========  ====================  ============
die        272.16 x 136.08       37,035.5
core       267.84 x 131.76       35,290.6
=========  ====================  ============

It neither grows nor shrinks, so the south-edge pins stay where the
transaction layer's bundles meet them. The flow settings give its die height
(``frozen_die_height``), and the floorplan takes the outline from it and no
longer sizes it from synthesis. The floorplan check
(``scripts/check_floorplan.py``, in CI) reports the outline of the placed
database against these figures and fails when the die or the core differs
from them.

Rows in flight are 6 banks x 256 rows = 1,536, or 384 tiles of four rows.

Latency
~~~~~~~

The specification's limit is 11 cycles from the arrival record that completes a
tile to ``rel_valid`` at the pin, without contention. Without contention means
no other arrival, post, arm or re-read in the block, with the scans running as
usual. The pipeline takes 7 cycles. The cycle in which the record transfers
is cycle 0, and the latency is the cycle in which ``rel_valid`` is first high,
which is the count of ``eng_clk`` edges from the transfer edge to the first
edge that samples ``rel_valid`` at 1 (interface, *Latency and throughput*).

=====  ================================================================
cycle  step
=====  ================================================================
0      record accepted at the pin (``valid`` and ``ready`` high)
1      ingress register, checks, bank decode
2      crossbar to the bank's port queue, registered at the bank
3      slot arbiter, SRAM read
4      merge on the read data, write-back register, full flag
5      row-full event to the tile unit, count SRAM read
6      count update, release register
7      ``rel_valid`` high at the pin
=====  ================================================================

The record can still wait for slots. At the bank it can meet a pending write
(a scan restamp from two cycles earlier) and then a forced scan, which is two
cycles. At the tile unit it can meet one pending write. The worst case is
7 + 2 + 1 = 10 cycles against the limit of 11. The spare cycle may go to a
repeater stage on the crossbar or the row-full path if placement needs it.

The testbench's latency run sends the completing record of 128 tiles at 128
alignments modulo 128 cycles, which covers every phase of the forced-scan
counter. It measured a worst of 7 cycles (``signoff run --only
lock,design,bench`` at commit b978907). Every sample took 7 cycles, so no
record met a slot wait in that run, and the 10-cycle bound rests on the
argument above.

Throughput
~~~~~~~~~~

Take one bank over 64 cycles at full load with 64-member groups. The forced
scan takes 1 slot, leaving 63. Each arrival takes a read and a write, and each
row takes one arm write per 64 arrivals, so an arrival costs
2 + 1/64 = 2.016 slots. That gives 63 / 2.016 = 31.3 arrivals per bank per 64
cycles, or 31.3 / 64 x 6 = 2.93 per cycle over six banks. Rows do not expire
in this workload, and a forced scan has nothing to write. If it wrote back
anyway, the bank would keep 62 slots and the figure would be
62 / 2.016 / 64 x 6 = 2.88 per cycle.

The count of 64 is a lower bound on the period. Between arrivals that write
back, a forced scan with nothing to write waits for the next free slot and
comes 65 or 66 cycles after the last one (see `Scans`_), so a bank takes
about 32 arrivals in 65 cycles, or 2.95 per cycle over six banks.

The specification's goal is at least 2.85 arrivals per cycle for the six banks
(one record per bank every two cycles at most, 3 per cycle at the peak). The
workload run measured 2.95 per cycle over its steady-state window (11,606
records in 3,934 cycles, in the run at commit b978907 named above), and the
sign-off bench reads 2.94.

The tile unit's rate sets the smallest group that runs at this rate. Each count
SRAM spends 2 slots on each row-full event and 1 on each tile arm, which is 9
slots per tile of four events, or 4 / 9 = 0.44 events per cycle. The first
count SRAM serves banks 0 to 3, which take 4 x 31.3 / 64 = 1.96 arrivals per
cycle. A group of ``m`` members completes 1.96 / ``m`` of their rows per cycle,
which fits for ``m`` of 1.96 / 0.44 = 4.4 or more, so five members. A group of
two completes a row with every two records. With records spread evenly, banks
0 to 3 carry two thirds of them, and their count SRAM takes at most 0.44 events
per cycle. That gives 0.44 x 2 = 0.89 records per cycle on banks 0 to 3 and
0.89 x 6 / 4 = 1.33 in all. With the tiles armed ahead, the count SRAM spends
only the two slots of each event and takes 0.5 events per cycle, which gives
1.0 records per cycle on banks 0 to 3 and 1.5 in all. The second count SRAM
takes a third of the events and is never the limit.

A bank saturated by arrivals scans only in its forced slots. A valid row is
then visited at least once in 256 x 67 = 17,152 cycles (21.4 us), since a
forced scan comes at most 67 cycles after the last, plus one cycle for each row
that is not valid that the pointer passes, and a sweep scans or passes each of
the 256 rows once (see `Scans`_). A deadline can be seen that late. The bound
holds only while the bank's row-full queue has room and its expired register is
free, because a scan starts only then.

Timing budget
~~~~~~~~~~~~~

The table splits the 1,250 ps cycle at SS for the paths that set the
floorplan. OCV is 5% of the path. The last column is the slack that timing
repair and detailed placement left, with ideal clocks. The merge and the
row-full paths rest on the typical-only SRAM view, so their figures are
estimates.

=============================================  =========================================================  ==========  ==================
path                                           fixed terms (ps)                                           left (ps)   slack at placement
=============================================  =========================================================  ==========  ==================
merge, SRAM to write-back register (estimate)  240 clock-to-output (218 + 10%), 40 uncertainty,            880         713.8 ps
                                               60 OCV, 30 setup
crossbar far leg, ingress register to          40 uncertainty, 60 OCV, 80 flip-flop clock-to-output and    1,070       709.1 ps
bank queue                                     setup
row-full event to the tile SRAM's address      40 uncertainty, 60 OCV, about 90 flip-flop                  1,010       314.8 ps
pins (estimate)                                clock-to-output, 50 SRAM setup
arrival port, pin to ingress register          500 input delay, 40 uncertainty, about 60 setup and OCV     650
release port, queue register to pin            680 output delay, 40 uncertainty, about 60                  470
                                               clock-to-output and OCV
=============================================  =========================================================  ==========  ==================

The merge's 880 ps cover the forwarding multiplexer, the bit set, the 64-bit
full detect and the wire between the two macros' pins. The merge must keep at
least 125 ps of slack at placement, because the ECO adds an OR gate in front of
the full detect. It kept 713.8 ps (bank 2, row SRAM read data to the
write-back register).

The far leg runs from the ingress band to a far-row bank's port queue. Its
longest route is about 150 um across and 100 um up, and the 1,070 ps are
budgeted for about 300 um of buffered wire. The worst far leg at placement
runs from ingress 0 to bank 5 with 709.1 ps of slack. The row-full event goes
from a bank's row-full queue to the count SRAM's address pins in one cycle.
Its worst case at placement runs from bank 4 to the first count SRAM with
314.8 ps of slack.

The worst setup slack at SS after placement is 118.4 ps, on ``scan_en`` (input
delay 312.5 ps, a quarter of the cycle) through its buffer tree to the scan
enable of bank 0's write-back register. Every named path is well clear of it.
Hold is repaired only after clock tree synthesis, so the placement figures give
setup alone.

IR drop
~~~~~~~

The specification's macro figures give 6 x 2.5 mW for the row SRAMs and
10 x 1.2 mW for the others, 27 mW in all. The logic is estimated at about
30 mW. The block draws about 57 mW over its 267.84 x 131.76 um core
(0.0353 mm2), or 1.6 W/mm2.

The sign-off tool's closing notes for ASAP7 record a drop of 1.3% at
1.6 W/mm2, with each rail's bumps 50 um apart and each bump modelled as points
on the straps under a 16 um pad. Scaled linearly to this block's density that stays at
about 1.3%. The plan is under 2% against the specification's 3% per rail. This
is an estimate until the sign-off ``ir`` check reads the routed block at the
workload's power.

Protocol models
---------------

The arrival, timeout and row-reuse protocol and the bank pipeline are checked
with two Murphi models, run by ``make model`` outside CI. What they contain,
what they leave out, what they found and the rules their writer had to fix are
recorded in *Protocol models*. The rules that bind the design are stated in
the sections above.

Failed-peer mask
----------------

The failed-peer mask is an ECO on the frozen base layout. Software sets a
peer's bit while that peer is out of service, and every bank then treats the
peer as arrived in every row, so tiles complete without it. Outline, pins and
macro placement stay as they are, and the ECO meets the same limits as the
base design. The register, its read-back and the outcomes at the ports are
given in the interface specification (section Failed-peer mask). This section
explains how the design produces them.

The register
~~~~~~~~~~~~

The mask is two 32-bit words at the first free offsets after ``NOW``:
``FAIL_MASK_LO`` at 0x044 for peers 0 to 31 and ``FAIL_MASK_HI`` at 0x048 for
peers 32 to 63. Both reset to 0 and read back exactly the bits that the banks
use.

The register lives in the register block on ``eng_clk``, beside ``TIMEOUT``
and ``RETRY``. The front end pushes the write into the request crossing in its
data phase, as for any register. No new crossing or synchronizer is needed.
The mask reaches the far banks in two cycles, not one (see `Timing of the
mask`_), so the register block holds the write in its command register for two
more cycles and first tells every bank to start no read in one cycle. Let H be
the ``hclk`` edge that ends the write's data phase:

=============================  ========================================================
``eng_clk`` edge after H       step
=============================  ========================================================
1                              Gray write pointer in the first synchronizer stage
2                              second stage, the entry is visible to the register block
3                              entry popped into the command register
4                              the register block's hold flop is set for one cycle
5                              each bank's hold flop is set, and no bank starts a read
                               in the cycle that follows
6                              mask word loads, and the command register takes the
                               next entry
7                              no merge ends on this edge
8                              the first merges that use the new word end
=============================  ========================================================

When H falls in the first stage's setup window, each step moves one edge
later, so the word loads on the sixth or seventh ``eng_clk`` edge after H. A
merge that ends on or before the load edge uses the old word, and every merge
that ends later uses the new one. A mask write takes three cycles in the
command register and any other write one, and the register block takes an
entry from the crossing in every cycle that its command register is free. A
commit never holds it up, because a commit goes first at the descriptor
SRAM's port. So a mask write loads on the sixth or seventh edge after its own
H, or three edges after the previous mask write loaded, whichever is later.
For example, ``FAIL_MASK_LO`` and ``FAIL_MASK_HI`` written in consecutive
``hclk`` cycles load on edges 6 and 9 (or 7 and 10) after the first H.

A read of the mask passes the same crossing behind the write. It is popped on
the load edge at the earliest and its answer needs at least two ``hclk``
edges to cross back, so by the time it completes on AHB-Lite the banks have
used the new value for at least one cycle. Software that must know the mask is
in force writes it and reads it back.

Each word takes effect on its own, and the two writes are not paired. Every
bit acts alone, so any mix of old and new words is a mask that software could
have written. Pairing them would need 32 more flops for a holding word.

Use in the banks
~~~~~~~~~~~~~~~~

Each of the six banks ORs the mask into the row after forwarding and ahead of
the full detect, on arrival merges and scan merges alike. The bitmap that goes
to the write-back register and the row SRAM is left as it was, so the row keeps
only the peers that really arrived. A row is full when every bit of
``bitmap | peer bit | mask`` is set. The missing peers that a scan hands to the
timeout scanner are taken after the same OR, so a masked peer is not asked to
resend, and a row whose only missing peers are masked is full and completes
instead of expiring.

The OR is not restricted to the group's members. Arming sets every
non-member's bit, and nothing clears it while the row is armed, so
``bitmap | mask`` and ``bitmap | (mask & members)`` are full in exactly the same
cases. The restriction would also need the member mask in every bank, and a
bank keeps none.

The OR is not put where the member mask is applied, at arming, although that
would take one set of 64 gates in place of six. The mask would then be written
into the row. Rows armed before the bit was set would never see it, and rows
armed while it was set would not wait for the peer again once it is cleared.

Timing of the mask
~~~~~~~~~~~~~~~~~~

Priced with the kit's SS tables, the broadcast to the far banks does not fit
in the single-cycle merge. The mask bit of bank 3 passes the clock gate, the
flop, the driver at the register, the first 106 um leg, the repeaters in
banks 5 and 4 and the OR in bank 3. Bank 0 is the same on the south chain.
Stage delays below come from the RVT SS Liberty (0.63 V, 100 C) at the stated
loads, and the wire from the platform's M6 figures (11.9 ohm/um,
0.176 fF/um), with the Elmore delay of each leg added to its driver.

====================================================  =========  ==============
stage                                                 load (fF)  SS delay (ps)
====================================================  =========  ==============
``BUFx4`` clock buffer into four clock gates          9.1        63.0
``ICGx2`` clock to gated clock, 16 flops              8.9        55.3
``SDFHx1`` clock to QN                                1.9        104.4
``BUFx4`` into 99 + 106 um of M6                      37.1       106.6 + 12.4
``BUFx2`` in bank 5, 63.6 um leg                      12.5       95.7 + 4.6
``BUFx2`` in bank 4, 63.6 um leg                      12.5       87.1 + 4.6
``OR2x2`` in bank 3, 30 um back to the full detect    6.4        73.5 + 3.7
mask at the full-detect input, after the leaf                    610.8
====================================================  =========  ==============

With 5% OCV and the 75 ps of skew measured at sign-off, the mask reaches the
full detect of bank 3 about 716 ps after the clock edge, and about 778 ps with
25% more wire capacitance than the platform table. The row bit reaches it at
about 330 ps, and that endpoint keeps 398.3 ps of slack in the base design, so
in one cycle the mask would keep about 12 ps, or miss by 50 ps. A plain
multicycle exception is not enough either, because a merge in the cycle after
a load would capture a changing mask in the row-full queue and the valid
flops.

The mask is therefore timed as a two-cycle path, and every bank is kept from
merging in the cycle after a load. The register block raises a hold flop for
one cycle two edges before the load. The hold is broadcast on one more wire
beside the mask bits, and each bank registers it in a hold flop of its own.
That flop forces the bank's row-full room signal low for one cycle, which the
slot arbiter already handles as a full row-full queue, so no arrival read or
scan read starts and no merge ends on the edge after the load. Each bank loses
one slot per mask write. The multicycle exception is

::

    set_multicycle_path -setup 2 -from <mask flops> -through <mask input of each bank OR>
    set_multicycle_path -hold 1  -from <mask flops> -through <mask input of each bank OR>

and its written reason is this one. Every endpoint after the OR loads only
under the merge's valid bit (the row-full queue push, the valid clear, the
restamp and the expired register), or through a clock gate whose enable is
that bit (the write-back register). With no merge in the cycle after the load,
no value captured on that edge depends on the mask. The read-back path of the
mask flops stays a single-cycle path. The ECO's testbench asserts that every
bank's merge-valid flop is 0 in the cycle that ends on the edge after each
mask load, and a run with the bank hold tied off must fail that assertion.

A copy of the mask in each bank, which would make the broadcast a
flop-to-flop path, does not fit. Its 64 flops and 64 OR gates take 28.9 um2
of a bank room's 31.05 um2 (93%), and with the repeaters that banks 1, 2, 4
and 5 need for the next leg 33.6 um2 (108%), before any clock gate or hold
buffer.

Changes of the mask
~~~~~~~~~~~~~~~~~~~

Because the mask is never stored in a row, every merge uses the mask of its
own cycle, and nothing else depends on when the mask changed. A mask write and
a merge of any row therefore need no ordering rule. Software cannot place its
write on a given ``eng_clk`` cycle, so for merges between H and the load
either word is a correct outcome.

When a bit is set, a row that waits only for that peer completes at its next
merge. That is normally its next scan, since all other members have arrived,
but a duplicate or a late record of another peer completes it as well (and is
counted in ``CNT_DUP`` as before). A scan visits a valid row within one sweep
(see `Timeouts and re-reads`_), as long as the bank's row-full queue has room
and its expired register is free. The expired register stays full while the
reissue queue is full, so completions by scan wait for a held request port just
as timeouts do.

When a bit is cleared, rows that completed stay completed, because their valid
flop is clear and their row-full event is queued. A row that has not completed
holds only real arrivals, so it waits for the peer again, and the peer is asked
to resend at the row's next expiry.

A masked peer's records are merged as anyone's. A record for a row that is not
yet complete sets its bit. A late record for a row that the mask completed
finds the valid flop clear and is dropped and counted in ``CNT_TAG``, as for
any row that is no longer armed. It is not counted as a duplicate, because the
bank compares no bits for a row that is not valid. This holds only while the
row has not been armed again with the same ``gen`` (see `Rules for software
with the mask`_).

Re-reads already queued for a masked peer are sent, unless the egress drops
them by its existing rules (slot no longer busy, other ``gen``, row outside the
descriptor). Dropping them would need the mask at the egress, a 64-way select
on the entry's peer in the control column where no room is kept. Their number
is bounded by the places they can wait in once the mask is in force: one in
each bank's expired register (6), the timeout scanner's work register (1), the
reissue queue (132, see `Timeouts and re-reads`_), and the egress entry and
request register (2), so at most 141. Each is sent once, and the peer may
answer any of them after it returns.

A row armed while all its members are masked is full at once and completes at
its first scan, which may come before its chunk's post has left the request
port. So may a row whose post waits behind a held request port when software
sets the last missing bit. The release is sent as usual, but the slot's busy
flag and ``IRQ_STATUS.DONE`` wait until the collective's last post has also
transferred. The post unit reports this with the slot it is working on and a
flag that is set while it is in a collective or a post waits at the request
port. For the slot to be right, the post unit reads the next descriptor only
once no post waits at the port. This was added in the RTL patch, because the
post unit otherwise moves on to the next doorbell while the last post of the
previous one still waits, and naming that post's slot would take 7 more flops
in the control column, where no room is kept. The wait and the report take
two gates beside the post unit. The wait costs nothing while
``req_ready`` is high, since the last post then leaves in the cycle in which
the post unit goes idle, and with the port held the next collective would
stop after two rows anyway. Posts leave in doorbell order, and the post queue
and the request register hold three posts, fewer than a tile's four rows, so
a collective's last row is armed only after the previous collective's last
post has left. At most one collective can therefore have its last release
before its last post. The register block keeps that one case in a flag with
its slot (7 flops) and clears the busy flag and sets ``DONE`` when the post
unit no longer reports the slot.

Rules for software with the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base rules (see `Rules for software`_) count a record as in flight for the
fabric's longest record lifetime. A masked peer breaks that count, because its
original records and its answers to the re-reads sent to it can stay in the
fabric for the whole outage. Take peer 7 masked while collective A (``gen`` 3)
waits for it at position (0, 0). A completes by the mask, the position is used
16 more times, and its ``gen`` is 3 again. Peer 7 returns, its bit is cleared,
and its record for A now merges as an arrival for the new use.

So a tile position must not be armed with a ``gen`` that it used while a peer
was masked, until that peer has been reset or is known to hold no requests for
this block, and the fabric's longest record lifetime has passed since. The
block cannot check this, because it keeps no history of the mask.

Resets
~~~~~~

The mask is engine state. A reset of the engine alone clears it to 0, together
with every other engine register and all rows. Software writes it again before
it sets ``CTRL.ENABLE``. A reset of the fabric side alone leaves it, and the
banks go on using it. A mask write still inside the request crossing when the
fabric reset asserts is either carried out in order or lost, never carried out
twice or out of order, because of the crossings' assert order (section
Resets above). The mask therefore always holds a value that software wrote. Software reads the mask back once ``STATUS.LINK`` is 1.

The first access after either reset follows the existing rule. An access that
comes while the crossings are held, including one in the first cycle after the
reset ends, is held and then answered ERROR, and a write answered ERROR is not
carried out. No write can reach the mask while the engine is in reset, because
the crossings are held until both domains are out of reset.

Flood of completions
~~~~~~~~~~~~~~~~~~~~

The worst case is all 1,536 rows waiting only for one peer when software masks
it. A scan that completes a row writes nothing back, so each bank can complete a
row by scan every two cycles (a scan waits for the previous scan's merge), which
is three rows per cycle over six banks. The tile unit takes at most one
row-full event per cycle, and each count SRAM one event in two cycles.

The existing rule bounds this (review row S3). A read that can complete a row
starts only when the row-full queue has a free entry for it and for the read
still being merged, and the tile unit starts an event read only when the
release queue has room for it and for the event being merged. With
``rel_ready`` held low the release queue fills, the tile unit stops taking
events, the four-entry row-full queues fill, and the banks stop starting scans
and arrival reads. Arrivals back up into the arrival ports. No row is merged
without a queue entry, so no event is lost.

Once ``rel_ready`` rises, with ``req_ready`` high and no other traffic, the
releases leave at the rate of the count SRAMs. Banks 0 to 3 share one count
SRAM, so their 1,024 rows take 2,048 cycles. A bank's last rows can wait for
one more sweep of 512 cycles, two for each of its 256 valid rows, since a scan
finds none of them expired. If the rows were already past their deadline, the
scans first wait for the re-reads queued before the mask (at most 141 for the
peer, four cycles each at the egress, 564 cycles) to leave the expired
registers. All 384 tiles are therefore released within 2,048 + 512 + 564 =
3,124 cycles, which the interface states as 3,200 cycles (4.0 us). Each row
completes once, because its valid flop clears in the merge cycle (review row
R14). Each tile gets four events and sends one release. The order of the
releases is free.

If ``rel_ready`` is held low for more than 2^21 cycles (2.6 ms) past a row's
deadline, the row reads as not expired until ``NOW`` has wrapped past the
deadline again (see `Timeouts and re-reads`_). Rows that also wait for
unmasked peers then get their re-reads up to 2^21 cycles after the scans
resume, and at most 2^22 cycles after their deadline. This is the
base design's behaviour, and the ECO does not change it.

Implementation
~~~~~~~~~~~~~~

The ECO leaves the frozen RTL and scripts as they are. The RTL change is a
patch in ``eco/`` that make applies to a copy. It adds the register, its
read-back, the hold sequence and the ``DONE`` hold in the register block, the
last-post report in the post unit, and a mask input, a hold input and the OR
in each bank. The testbench and reference model of the ECO run on that copy,
and equivalence compares it with the edited netlist. The edit script adds
cells to the routed database and locks every unchanged base cell while the
new ones are legalized. The plan put every new cell in the reserved rooms.
Synthesis of the patched RTL rebuilt the cones around the mask, though, and
their copies, the broadcast repeaters and the repair's buffers came to 4,995
cells (run record *Failed-peer mask ECO on the routed base design, and the
release run*), far more than the rooms hold. Packed into the rooms row by
row, they filled the bank rooms to 74-96% and put up to 907 signal pins in a
bin of 25 um2, where the base has 468 at most, and the full detailed route's
first pass left 33,812 violations against the base's 19,935. The edit
script therefore spreads the new cells: each goes to the nearest bin of
3.24 x 3.24 um to its home (its room's centre, or its endpoint) in which the
cells, base and new together, keep within 60% of the bin's free area and 16
signal pins per um2 of it. The macros' keep-outs are not free, the rooms
are. New cells then stand 6.7 um from their home on average and 24.8 um at
most, the rooms are 28-53% full, and the most crowded bin of 25 um2 has 479
signal pins. The 14 base cells that moved are cells that repair resized,
which the legalizer places again. The ECO has its own sign-off
configuration with the same limits.

The mask flops are 64 scan flops in the register room, loaded through four
clock gates of 16 flops each, which are enabled by the load of their word or
by reset. The four gates' clock pins (8.2 fF, as much as 18 flop clock pins)
hang on a ``BUFx4`` of their own, ``eco_mask_clock_buffer``, on the parent
net of a register-block branch buffer, so the gate takes the place of a
leaf buffer and the mask flops are clocked with the leaves around them. The
plan hung them on a new ``BUFx4`` below a leaf. The edit script built that
first, and the mask flops' clock then came 178 ps after the command
register's at SS, so that the command register's paths into them still
missed hold by 20 ps after repair. Each gate is an ``ICGx5``, not the
``ICGx2`` of synthesis: the first ECO database, on ``ICGx2``, gave the mask
flops' clock pins up to 80.3 ps of slew at SS, over the 60 ps bound of a
clock leaf, and the SS table of ``ICGx5`` gives about 40 ps at that load
(some 10 fF). The gates first hung directly on the net above a leaf buffer,
beside its eight leaf buffers; that net then read 60 to 72 ps of slew at SS,
69.7 ps at a gate, over that bound. On their own branch buffer, at the same
level of the tree, the gates' clock pins read at most 59.6 ps at SS (run
record *Release build*, section *Second ECO build*). The kit's scan flop has
only an inverting output, so each flop stores the inverse and drives the
true mask.

The new flops are stitched into the ``eng_clk`` chains that pass nearest
their rooms, so no chain crosses a clock domain. The flops of the register
room form one segment, ordered west to east, and each bank's hold flop a
segment of its own. A segment of odd length turns the inversion of the rest
of its chain, and the chain table written with the ECO database gives every
flop's inversion, which the scan shift simulation and the tester follow. ``scan_en`` reaches the 65 new scan enables and the four clock
gates' test enables in the register room (83 fF) through one new ``BUFx8``
fed from the ``scan_en`` trunk, not from an existing leaf buffer. At 83 fF it
takes 117 ps with a 161 ps slew at SS, where a ``BUFx4`` would take 186 ps
with a 305 ps slew. A bank's hold flop adds 1.0 fF to the bank's own
``scan_en`` net and 0.45 fF to its clock leaf.

Each bit is broadcast on M6 and M7, where the macros have no obstruction. One
driver per bit at the register feeds two chains of bank rooms, banks 2, 1, 0
in the south row and banks 5, 4, 3 in the north row. A repeater in each room
but the last drives the next room and the local OR gate. The first legs are
about 99 um (to bank 2) and 106 um (to bank 5), the others 63.6 um, which is
459 um per bit and about 29,400 um in all. The hold wire follows the same
route. The two-cycle budget keeps the plan's ``BUFx2`` repeaters, and a
separate driver per chain is not needed.

In each bank the OR goes on the net that carries the row bit after forwarding.
In the routed netlist of bank 0 that net (bit 13) feeds the first gate of the
full detect, the inverter into the expired register and two write-back gates.
The OR takes the first two loads, so one gate per bit covers the full detect
and the missing set. The edit script finds that net for each bit by tracing
from the row SRAM's read pin. Where synthesis has merged the forwarding
multiplexer into a gate shared with the write-back path, the script adds a copy
of the multiplexer for that bit. The copies' select and its inverse then get
up to 64 more loads each (22 fF and 24 fF), so each is buffered with four
``BUFx4`` of 16 loads. The select comes from a flop and reaches the copies
about 197 ps after the edge, ahead of the SRAM's 240 ps, so it stays off the
critical path.

Placement left the merge gates outside the channel. In bank 0 the forwarding
gates of bit 13 stand at x = 54 um and the full detect at x = 57 to 62 um, while
the room is at x = 22 to 27 um. The detour to the OR and back is up to about
60 um per bit, 64 x 6 x 60 = 23,000 um in all, so the ECO adds about 52,400 um
of wire (11% of the base's 470,117 um). Its 128 wires per bank cross the
deadline SRAM on M6 and take 8.2 um of tracks there, besides the 4.1 um of
the broadcast leg, where the straps leave more than 85% of the 42 um free.

The rooms were measured on the base design's routed database (the output of
``make final``). Each bank room is 5.00 x 6.21 um (31.05 um2) and the register
room 10.00 x 12.15 um (121.5 um2), and all seven are empty. Areas are for the
R-flavour cells from the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 14

   * - cells
     - room
     - count
     - area (um2)
   * - mask flops, ``SDFHx1``
     - register
     - 64
     - 23.33
   * - reset gate per bit, two inputs
     - register
     - 64
     - 5.60
   * - clock gates, ``ICGx2`` (built as ``ICGx5``), and their clock buffer,
       ``BUFx4`` (not built)
     - register
     - 5
     - 1.21
   * - word decode and gate enables
     - register
     - about 10
     - 1.00
   * - read-back, ``AO22x1`` and ``OR2x2`` per read-data bit
     - register
     - 64
     - 7.00
   * - read-error gate
     - register
     - 1
     - 0.09
   * - broadcast drivers, ``BUFx4``, mask and hold
     - register
     - 65
     - 6.63
   * - hold sequence, two ``SDFHx1`` and about four gates
     - register
     - 6
     - 1.13
   * - ``DONE`` hold, seven ``SDFHx1`` and about eight gates
     - register
     - 15
     - 3.35
   * - ``scan_en`` buffer ``BUFx8`` and scan inverter ``INVx1``
     - register
     - 2
     - 0.22
   * - hold buffers, allowance, ``HB1xp67``
     - register
     - up to 64
     - 3.73
   * - total in the register room
     - register
     - 360
     - 53.3 (44% of 121.5)
   * - OR gates, ``OR2x2``
     - each bank
     - 64
     - 5.60
   * - repeaters, ``BUFx2``, banks 1, 2, 4 and 5, mask and hold
     - each bank
     - 65
     - 4.74
   * - hold flop ``SDFHx1``, ``AND2x2`` on the row-full room signal, scan
       inverter ``INVx1``
     - each bank
     - 3
     - 0.50
   * - total in a bank room
     - each bank
     - 132 or 67
     - 10.8 (35% of 31.05), 6.1 at banks 0 and 3
   * - forwarding copies if needed, ``AO22x1``, and select buffers, ``BUFx4``
     - each bank
     - up to 72
     - 9.21, so 20.1 (65%) at most
   * - ECO in all, without copies
     -
     - 1,022
     - 108.8

Everything fits in the kept room. The ECO adds 1.2% to the cell area of the
routed database (8,812.7 um2) and 0.31 points of utilization. The mask is
static, so the new cells hardly switch. They add no measurable power and leave
the IR drop as it was.

The paths that the ECO touches are below, at SS. The base figures were
measured with OpenSTA on the routed database with its extracted parasitics and
propagated clocks. The ECO's additions are priced from the SS tables as above,
so the last column is an estimate until the edited database is timed. The
ECO's timing report names each of these paths, and each must keep at least
100 ps of slack before the edit is accepted.

=====================================================  ======  ==========  ==============================  ====================
path                                                   cycles  base slack  ECO adds                        slack left (estimate)
=====================================================  ======  ==========  ==============================  ====================
row SRAM, forwarding, full detect (worst bank 3)       1       398.3 ps    OR 30, detour 90                278 ps
row SRAM, forwarding, expired register (worst bank 5)  1       672.5 ps    OR 30, detour 90                552 ps
row SRAM to write-back register (bank 2)               1       668.5 ps    20, forwarding gate's new load  648 ps
mask register to banks 3 and 0, full detect            2       new         arrival 716 ps, 778 ps with     1,262 ps, 1,200 ps
                                                                           25% more wire capacitance
hold flop to bank 3's hold flop                        1       new         arrival 424 ps with OCV,        667 ps, 612 ps
                                                                           44 ps setup
row-full count through the slot arbiter to the row     1       360.2 ps    ``AND2x2`` (SLVT) about 43,     about 290 ps
SRAM's address (worst bank 0)                                              detour about 30
=====================================================  ======  ==========  ==============================  ====================

The base figure of the arbiter path was read from the routed database of
``make final`` with ``scan_en`` free, as the repair stages time it. In the
same reading the worst path from ``scan_en`` keeps 77.4 ps at the descriptor
SRAM's bypass clock gate, and the new ``BUFx8`` branch is taken off the trunk
ahead of the leaf buffers, where the trunk reaches about 795 ps. The branch's
slack is read from the edited database.
