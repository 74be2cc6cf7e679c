boracite-agr interface
======================

This document describes what is seen at the ports of ``agr`` and in its
registers. The testbench and the reference model are written from it, so every
number that verification needs is given here once.

Clocks and resets
-----------------

======================  =========  ===========================================
port                    direction  meaning
======================  =========  ===========================================
``eng_clk``             in         engine clock, 800 MHz
``eng_rst_n``           in         engine reset, active low, asynchronous pin
``hclk``                in         AHB-Lite clock, 400 MHz, asynchronous to ``eng_clk``
``hresetn``             in         fabric-side reset, active low, asynchronous pin
``scan_en``             in         scan shift enable, 0 in functional use
``test_mode``           in         scan test mode, 0 in functional use
``scan_in[15:0]``       in         scan chain inputs
``scan_out[15:0]``      out        scan chain outputs
======================  =========  ===========================================

Each reset pin passes a two-flop synchronizer in its own clock domain, so a
reset takes effect two to three clock edges after the pin falls and ends two to
three edges after it rises. Both clocks run during reset. In functional use
``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is ignored.

A reset of the engine alone clears the engine's state: every collective in
flight is dropped, every register returns to its reset value and
``CTRL.ENABLE`` returns to 0. The descriptor SRAM is not cleared: a slot keeps
the descriptor last committed to it, and software commits a slot before its
first doorbell after power-up. A reset of the fabric side alone clears the AHB
front end only, and the engine keeps working. Either reset also clears both
sides of both clock crossings. The crossings stay held until both domains are
out of reset and each has seen the other's release, which takes at most 16
``hclk`` cycles after the later of the two internal releases. While the
crossings are held, the front end answers ERROR to every access except a read
of ``STATUS``, and a read or doorbell that was waiting for the engine ends with
ERROR. A posted write that is still inside the request crossing when either
reset asserts is either carried out or lost. A write or doorbell whose data
phase is in progress when ``hresetn`` falls is carried out with the value on
``hwdata`` at the end of its data phase, or lost. No write is carried out twice
or out of order.

No port accepts a transfer while the logic behind it is in reset:
``arr*_ready``, ``req_valid`` and ``rel_valid`` are 0 while the engine is in
reset, and ``hreadyout`` is 1, ``hresp`` is 0 (OKAY) and ``irq`` is 0 while
``hresetn`` is low.

Arrival ports
-------------

There are four arrival ports, ``arr0`` to ``arr3``, one per fabric plane. Each
is a valid/ready stream: a record transfers on a rising edge of ``eng_clk``
where ``arrP_valid`` and ``arrP_ready`` are both 1. ``arrP_ready`` does not
depend combinationally on ``arrP_valid``. While ``CTRL.ENABLE`` is 0 every
record is accepted and dropped.

The 128-bit record has four 32-bit lanes. Bit 31 of each lane is its even
parity bit: the exclusive OR of all 32 bits of a correct lane is 0.

=========  =======  ===================================================
bits       field    meaning
=========  =======  ===================================================
3:0        opcode   ``4'h1`` for a data arrival, other values dropped
7:4        status   fabric status, 0 for success, other values dropped
13:8       peer     source peer, 0 to 63
15:14      —        reserved, 0
30:16      tag      ``{gen[3:0], bank[2:0], index[7:0]}`` of the chunk's row
31         parity   lane 0
39:32      coll     collective id (carried, not compared)
48:40      bytes    byte count (carried, not compared)
62:49      —        reserved, 0
63         parity   lane 1
94:64      —        reserved, 0
95         parity   lane 2
126:96     —        reserved, 0
127        parity   lane 3
=========  =======  ===================================================

A record is dropped and counted in ``CNT_CHECK`` when a lane's parity is odd,
a reserved bit is 1, the opcode is not ``4'h1``, the status is not 0, the tag's
bank is 6 or more (the block has six banks, ``NUM_BANKS`` = 6), or
``CTRL.ENABLE`` is 0. ``ENABLE`` and the checks apply when a record leaves the
ingress register, which can be some hundreds of cycles after its transfer, and
``CNT_CHECK`` counts it then.

A record that passes those checks goes to its bank. There it is dropped and
counted in ``CNT_TAG`` when its row is not armed (early record, or a row
already complete) or its ``gen`` differs from the row's (stale record). A record
for a peer whose bit is already set changes nothing and is counted in
``CNT_DUP``. Otherwise the peer's bit is set.

Request port
------------

``req_valid``, ``req_ready`` and ``req_data[255:0]`` form a valid/ready stream
towards the transaction layer. Once ``req_valid`` is 1 it stays 1, with
``req_data`` unchanged, until the transfer. Reserved bits are 0.

=========  =========  ===================================================
bits       field      meaning
=========  =========  ===================================================
3:0        opcode     ``4'h1`` post to the group, ``4'h2`` re-read from one peer
11:4       coll       collective id from the descriptor
26:12      tag        ``{gen, bank, index}`` of the chunk's row
31:27      —          reserved, 0
63:32      address    local byte address of the chunk: base + 256 x chunk number
72:64      length     chunk length in bytes, 1 to 256
79:73      —          reserved, 0
85:80      peer       target peer of a re-read, 0 for a post
127:86     —          reserved, 0
191:128    mask       member mask of a post, 0 for a re-read
255:192    —          reserved, 0
=========  =========  ===================================================

Release port
------------

``rel_valid``, ``rel_ready`` and ``rel_data[31:0]`` form a valid/ready stream
towards the compute sync unit, with the same holding rule as the request port.
One release is sent for each tile, when its fourth row completes.

=========  =========  ===================================================
bits       field      meaning
=========  =========  ===================================================
8:0        sequence   tile number within the collective, 0 for the first
9          last       1 for the collective's last tile
15:10      slot       descriptor slot
23:16      coll       collective id
27:24      gen        generation of the tile's rows
31:28      —          reserved, 0
=========  =========  ===================================================

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite on ``hclk`` with ``hsel``, ``haddr[11:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
``hrdata[31:0]``, ``hreadyout`` and ``hresp``. A transfer starts in an address
phase where ``hsel``, ``hready`` and ``htrans[1]`` are 1. Only 32-bit accesses
to word addresses are supported: any other ``hsize``, or ``haddr[1:0]`` not 0,
is answered ERROR. ERROR is the standard two-cycle response (``hresp`` 1 with
``hreadyout`` 0, then ``hresp`` 1 with ``hreadyout`` 1).

Writes to registers and to staging words are posted: they complete with OKAY
and no wait state while the request crossing has room, and are carried out in
the engine in the order they were accepted. A posted write to a read-only or
unmapped address is ignored. Reads and doorbell writes are not posted: the
front end holds ``hreadyout`` at 0 until the engine's answer comes back. A read
of an unmapped address is answered ERROR.

An access whose address phase falls while the fabric side is still in reset
(``hresetn`` already 1 at the pin, the synchronizer not yet released) is not
lost: the front end captures it and holds its data phase with ``hreadyout`` at
0 until it can answer, with ERROR while the crossings are held.

``irq`` is a level, the OR of ``IRQ_STATUS & IRQ_ENABLE``, synchronized to
``hclk``.

Registers
---------

All registers are 32 bits. Bits not listed read 0 and ignore writes.

======  ================  ======  ==========  ===================================
offset  name              access  reset       contents
======  ================  ======  ==========  ===================================
0x000   ``ID``            RO      0x41475201  block identifier
0x004   ``CTRL``          RW      0           [0] ``ENABLE``: accept records and doorbells
0x008   ``STATUS``        RO      —           [0] ``LINK``: crossings released; [1] ``ENGINE_RESET``: the engine is in reset, as seen from ``hclk``
0x00C   ``TIMEOUT``       RW      0x1000      [20:0] cycles from arming to a row's first deadline
0x010   ``RETRY``         RW      0x1000      [20:0] cycles between re-reads of one row
0x014   ``DOORBELL``      WO      —           [5:0] slot to start (not posted)
0x018   ``COMMIT``        WO      —           [5:0] slot to write from the staging words
0x01C   ``IRQ_STATUS``    RW1C    0           [0] ``DONE``: a collective completed; [1] ``COMMIT_ERROR``: a commit was dropped               
0x020   ``IRQ_ENABLE``    RW      0           [1:0] enables for ``IRQ_STATUS``
0x024   ``BUSY_LO``       RO      0           busy flags of slots 31 to 0
0x028   ``BUSY_HI``       RO      0           busy flags of slots 63 to 32
0x02C   ``CNT_CHECK``     RO      0           [15:0] records dropped by the ingress checks
0x030   ``CNT_TAG``       RO      0           [15:0] records dropped at a bank (not armed, stale)
0x034   ``CNT_DUP``       RO      0           [15:0] duplicate records
0x038   ``CNT_REREAD``    RO      0           [15:0] re-read requests sent
0x03C   ``CNT_RELEASE``   RO      0           [15:0] releases sent
0x040   ``NOW``           RO      0           [21:0] engine time in cycles
0x044   ``FAIL_MASK_LO``  RW      0           failed peers 31 to 0, bit ``i`` for peer ``i`` (ECO)
0x048   ``FAIL_MASK_HI``  RW      0           failed peers 63 to 32, bit ``i`` for peer ``32 + i`` (ECO)
0x100   ``STAGE0``        RW      0           staging word 0, to 0x11C for word 7
======  ================  ======  ==========  ===================================

``STATUS`` is answered by the front end itself and works while the crossings
are held. Every other register lives in the engine. A read of ``DOORBELL`` or
``COMMIT`` returns 0. The counters wrap at 16 bits. ``NOW`` counts engine
cycles from reset and wraps at 22 bits.

At an engine reset ``LINK`` can still read 1 for up to two ``hclk`` cycles
after ``ENGINE_RESET`` reads 1. Software waits for ``LINK`` 1 with
``ENGINE_RESET`` 0.

``FAIL_MASK_LO`` and ``FAIL_MASK_HI`` exist only in the failed-peer mask ECO
(see `Failed-peer mask`_). In the base design their offsets are unmapped.

Descriptors
-----------

A descriptor occupies one of 64 slots of the descriptor SRAM. Software writes
its eight words to ``STAGE0`` to ``STAGE7``, then writes the slot number to
``COMMIT``. A commit to a busy slot, or of a descriptor whose first tile
position names bank 6 or 7 or whose tile count is over 384, is dropped and sets
``IRQ_STATUS.COMMIT_ERROR``.

=====  =======  ==============  ==========================================
word   bits     field           meaning
=====  =======  ==============  ==========================================
0      31:0     base            local byte address of chunk 0
1      31:0     mask[31:0]      member mask, one bit per peer whose record is expected
2      31:0     mask[63:32]
3      7:0      coll            collective id
3      10:8     first bank      bank of the first tile, 0 to 5
3      16:11    first index     tile within that bank, 0 to 63
3      23:20    gen             generation of every row of the collective
4      8:0      tiles           number of tiles minus one (1 to 384 tiles)
4      23:16    last            length of the last chunk minus one (1 to 256 bytes)
5-7    —        —               stored, unused
=====  =======  ==============  ==========================================

Other bits of words 3 and 4 are ignored. A member mask of 0 is legal: every
row is full when armed and completes at its first scan.

Software allocates the tile positions and the generation for the whole group,
so that every member's descriptor names the same rows with the same ``gen``
and a record's tag matches the same chunk at every receiver. A tile position is a
bank ``b`` (0 to 5) and a tile ``t`` within it (0 to 63), and holds the rows
with indexes ``{t, r}`` (``r`` = 0 to 3) of bank ``b``. Its tile number is
``{b, t}``. The tiles of a collective take consecutive positions with the bank
counting fastest: after ``(b, t)`` comes ``(b + 1, t)``, and after ``(5, t)``
comes ``(0, t + 1)``, with ``t`` wrapping at 64. So consecutive tiles spread
over the six banks, and the ``k``-th tile lies ``k`` positions after the first,
modulo 384. Chunk ``c = 4k + r`` of the collective, in row ``r`` of its
``k``-th tile, has address ``base + 256c`` and length 256, except the last
chunk, whose length is ``last + 1``.

Doorbells
---------

A write of a slot number to ``DOORBELL`` starts that slot's collective. The
engine answers at once: OKAY when the doorbell queue (8 entries, behind the
collective that the post unit is working on) took it, and ERROR when
``CTRL.ENABLE`` is 0, the slot is busy, or the queue is full. An accepted
doorbell marks the slot busy. The slot stays busy, and its descriptor locked,
until the releases of all its tiles have been sent on the release port (the one
flagged last can come before others).
Its busy flag then clears and ``IRQ_STATUS.DONE`` is set.

The post unit takes doorbells in order. For each tile ``k`` it waits until the
tile position is free, arms the tile with its release word, and then, for each
of its four rows, arms the row and posts the chunk on the request port. Arming
a row writes its bitmap as the inverse of the member mask, so non-members read
as arrived, and its deadline as ``NOW + TIMEOUT``. A row is always armed
before its chunk is posted. A tile position is free again once its release has
been queued for the release port.

Timeouts and re-reads
---------------------

Each bank scans its armed rows in idle cycles. While its row-full queue has
room and its expired register is free, a bank also starts a scan read at most
67 cycles after the last one, plus one cycle for each row that is not armed
that its scan pointer passes in between, whatever else it is doing. A scan held
off for 64 cycles takes the next slot that no write-back or arm write takes,
and those can hold it for at most three cycles. A scan that finds a row past
its deadline queues one re-read for every missing peer and moves the deadline
to ``NOW + RETRY``, so each missing peer is queued for a re-read at most once
per retry interval. Re-reads that waited behind a held request port can leave
closer together. Because a bank reaches each row again only as its scan pointer
comes round, the scan that finds the row expired comes up to one sweep after
the deadline. In an idle bank a sweep takes at most two cycles for each armed
row and one for each other row, so 512 cycles with every row armed, and two
more for each row that the scan finds expired, plus every cycle that such a row
then waits for the timeout scanner. Under full arrival load a sweep takes at
most 256 x 67 = 17,152 cycles. The re-read then waits its turn in the reissue
queue and at the request port. This bound holds while the row is scanned within
2^21 cycles (about 2.6 ms) of its deadline. A row kept from its scan for longer
by a held port reads as not expired until ``NOW`` has wrapped past its deadline
again, and its re-reads can come up to 2^21 cycles after its scans resume, and
at most 2^22 cycles after its deadline. A re-read is dropped at the request
egress, and not counted, when its slot is no longer busy (the collective
completed), when the slot's descriptor now has another ``gen``, or when the row
lies outside the descriptor's tiles. A re-read already offered on the request
port (``req_valid`` at 1) is sent, since the port's holding rule forbids taking
it back. Re-reads are queued in the reissue queue (132 entries, 128 in its SRAM
and four in its output FIFO) and sent on the request port, sharing it with
posts. When the reissue queue is full, expired rows wait and nothing is lost. A
scan that finds a row complete completes it as an arrival would.

Failed-peer mask
----------------

This section holds for the failed-peer mask ECO only. Software sets a peer's
bit in ``FAIL_MASK_LO`` or ``FAIL_MASK_HI`` while the peer is out of service.
Every bank then counts the peer as arrived when it decides whether a row is
full, on arrivals and on scans, so the rows and tiles that wait only for masked
peers complete and are released as usual. The mask is never stored in a row.
A row holds only the peers whose records were merged, and it waits for a peer
again once the peer's bit is cleared.

Both words reset to 0 on an engine reset and read back the value in force.
Writes are posted like any register write, and each word takes effect on its
own. A written word loads on the sixth or seventh rising edge of ``eng_clk``
after the ``hclk`` edge that ends the write's data phase, or three edges after
the previous mask write loaded, whichever is later. A row merged up to the
load edge sees the old word and a row merged after it the new one. No other
write delays a mask write, a commit included. For each mask write every bank
starts no read in one cycle. A read that follows a write returns the written
value, and the value is in force when that read completes.

A scan that finds a row past its deadline queues re-reads for its unmasked
missing peers only. A row whose missing peers are all masked is complete, not
expired. Re-reads for a peer that were queued before its bit was set are still
sent, unless dropped by the rules in `Timeouts and re-reads`_. At most 141
such re-reads are sent per masked peer (one in each bank's expired register,
one in the timeout scanner, 132 in the reissue queue and two in the request
egress), and the peer may answer any of them after it returns.

A scan completes a waiting row as an arrival would. It reaches each armed row
within one sweep (see `Timeouts and re-reads`_), while the row-full queue and
the reissue queue move. So a held release port or a held request port also
holds completions by scan.

A release can be sent before the collective's posts have left the request
port, when the mask completes rows whose posts are still waiting. The slot's
busy flag and ``IRQ_STATUS.DONE`` then wait until the collective's last post
has transferred, so ``DONE`` always means that the posts have been sent and
the rows released.

Software must keep one rule that the block cannot check. A tile position must
not be armed with a ``gen`` that it used while a peer was masked, until that
peer has been reset or is known to hold no requests for this block, and the
fabric's longest record lifetime has passed since. A masked peer's records and
its answers to re-reads can stay in the fabric for its whole outage, and once
the ``gen`` has wrapped such a record merges into the new use.

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
a mask write and a merge of any row in the same cycle       either word may be used, the order is free
a bit set while rows wait only for that peer                each completes at its next scan, or at its next record if one comes
a bit set while a row also waits for unmasked peers         the row waits for them, and only they are re-read
a bit cleared while rows are complete only by the mask      rows already complete stay complete, the others wait for the peer again
a masked peer's record for a row not yet complete           its bit is set, as for any peer
a masked peer's late record for a completed row             dropped and counted in ``CNT_TAG``, not in ``CNT_DUP``
a duplicate for a row whose last missing peer is masked     the row completes, and the record counts in ``CNT_DUP``
a re-read queued for a peer before its bit is set           sent, unless dropped by the egress rules
a row armed while all its members are masked                completes at its first scan, possibly before its post is sent
a collective released before its last post has left         busy flag and ``DONE`` wait until the last post has transferred
a masked peer's record or re-read answer after it returns   merged if its row and ``gen`` are armed, else dropped and counted in ``CNT_TAG``
a mask write right behind a commit                          not delayed, the commit goes first at the descriptor port
two mask writes in consecutive ``hclk`` cycles              the second loads three edges after the first at the earliest
a mask bit for a peer that is not a member                  no effect, since non-members read as arrived
engine reset alone with the mask set                        mask cleared to 0, rows dropped
fabric reset alone with the mask set                        mask kept and in force, a write still in the crossing is carried out or lost
the first access to the mask after either reset             ERROR while the crossings are held, and a write so answered is not carried out
==========================================================  ==============================================================

When all 1,536 rows wait only for one peer and software masks it, the banks
can complete rows faster than the tile unit takes their events. A bank starts a
read that can complete a row only when its row-full queue has room, so with
``rel_ready`` held at 0 the banks stop and the arrival ports are held. No
completion is lost and every tile is released exactly once after ``rel_ready``
returns to 1, in an order that is free. With ``req_ready`` at 1 and no other
traffic, the last release is sent within 3,200 ``eng_clk`` cycles (4.0 us)
after ``rel_ready`` returns to 1.

Requests that meet
------------------

============================================  =================================================
case                                          outcome
============================================  =================================================
two records for one row, back to back         both bits are set, and the second sees the first
the same record twice                         the first sets the bit, the second counts as a duplicate
a record before its row is armed              dropped and counted in ``CNT_TAG``, and the peer is re-read at the deadline
a record with an older ``gen``                dropped and counted in ``CNT_TAG``
a record after its row completed              dropped and counted in ``CNT_TAG``
an arm and a record for one row               the arm is applied first, and the record merges with the new use
a scan and a record for one row               both are applied in slot order and each sees the other
two rows of one tile completing together      both are counted, and exactly one release is sent
records on several ports for one bank         all are taken, in an order that is free
a doorbell and a descriptor write (commit)    carried out in the order in which they were accepted on AHB-Lite
a commit to a slot whose collective is busy   dropped, ``IRQ_STATUS.COMMIT_ERROR`` set
an AHB access during either reset             ERROR, except a read of ``STATUS``
an AHB access in the first cycle after reset  held until the front end can answer, then answered
============================================  =================================================

Latency and throughput
----------------------

Latency is counted in ``eng_clk`` edges, from the edge on which the record
that completes a tile transfers at its arrival port to the first edge that
samples ``rel_valid`` at 1. Without contention it is at most 11 edges. The
design takes 7, and up to 10 when the record waits for slots.

With records spread evenly over the six banks, each port sending to the six
banks in turn, the block takes at least 2.85 records per cycle in steady
state, with 64-member groups: each bank takes one record
every two cycles less the slots of forced scans and arms (31.3 records in 64
cycles), which gives 2.93 over six banks. With banks chosen at random, each
port's head record waits for its bank, and the block takes about 2.7 per cycle
(an estimate that no bench run measures). The peak of the four arrival ports
together is 4 per cycle, so at full offered load the ports are held back.

A bank holds its arrivals while its row-full queue is full, so a held release
port slows the arrival ports and loses nothing. The tile unit takes one
row-full event per cycle, which is the banks' full rate for groups of five
members or more.
