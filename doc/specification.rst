boracite-agr specification
==========================

boracite-agr is the all-gather requester of one scale-up endpoint of the
training accelerator. Software describes a collective in a descriptor, and the
block posts each 256-byte chunk of the local tile once to a multicast group of
up to 64 peers. The switch replicates each post. All members do the same, and
one arrival record per member comes back for each chunk. The block records
which peers have arrived for each chunk, tells the compute sync unit when a tile
of four chunks is complete, and asks a silent peer to resend.

The block is built in ASAP7 at 800 MHz and placed flat. It holds about 48,000
standard cells and 20 SRAM macros. The chip carries two copies, one per
endpoint. The port, record, register and descriptor formats are given in the
interface document (``doc/interface.rst``), which is binding. This document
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
are listed in the interface document (Requests that meet). The sections below
explain how each unit produces them.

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
crossbar                ``eng_clk``  four ports to eight banks, one queue per port at each bank
scoreboard bank (8)     ``eng_clk``  row SRAM, deadline SRAM, 256 row-valid flops, slot arbiter, merge, scan pointer, row-full queue
tile unit               ``eng_clk``  two count SRAMs, event queues, count update, release queue
timeout scanner         ``eng_clk``  expired-row collection from the banks, missing-peer enumeration
reissue queue           ``eng_clk``  128x64 SRAM used as a FIFO of re-reads
======================  ===========  ==================================================================

The number of banks is the parameter ``NUM_BANKS``. Eight are planned, and six
or seven may be chosen after trial synthesis. Rows in flight, peak throughput
and the SRAM count (two per bank plus four) follow it. Everything below assumes
eight.

Formats
-------

The tag ``{gen[3:0], bank[2:0], index[7:0]}`` names a chunk's row, and each
request and arrival record carries it. The record and request layouts, the tile
position rule and the release word are defined in the interface document. A
tile is four consecutive rows of one bank, and its number is
``{bank, index[7:2]}``. Tile position ``p`` of a descriptor is bank ``p[2:0]``,
rows ``{p[8:3], 0}`` to ``{p[8:3], 3}``. Consecutive tiles of a collective
therefore land in consecutive banks.

The words held inside the block are these.

===================  ======  ==============================================  ====================================
word                 bits    layout                                          held in
===================  ======  ==============================================  ====================================
row bitmap           64      bit ``i`` set when peer ``i`` has arrived        row SRAM, 256x64
deadline word        32      ``{gen[3:0], slot[5:0], deadline[21:0]}``        deadline SRAM, 256x32
tile entry           34      ``{rows_done[1:0], release word[31:0]}``         count SRAM, 256x34 (banks 0-3, 4-7)
re-read entry        27      ``{slot[5:0], peer[5:0], tag[14:0]}``            reissue SRAM, 128x64 (upper bits 0)
===================  ======  ==============================================  ====================================

A row is expired when ``(NOW - deadline) mod 2^22`` is less than ``2^21``.
``TIMEOUT`` and ``RETRY`` are 21 bits wide. A deadline is at most
``2^21 - 1`` cycles ahead, and the comparison holds across the wrap of
``NOW``. The deadline word carries the descriptor slot because a re-read needs
the collective's address, id and length, and the egress finds them by reading
that slot.

The macros are ASAP7 fakeram views. Each has one port, a 218 ps clock-to-output
and 50 ps of setup and hold, taken from a typical-only Liberty view. The
constraints derate them by 10%, and the figures below that rest on them are
estimates. The macro models in ``model/sram`` are our own, because the kit ships
only stubs for some sizes.

===================  =====  ===============  ======================
macro                count  size (um)        area (um2)
===================  =====  ===============  ======================
``fakeram_256x64``   8      16.72 x 42.0     8 x 702.2 = 5,617.9
``fakeram7_256x32``  8      8.36 x 42.0      8 x 351.1 = 2,809.0
``fakeram7_64x256``  1      33.25 x 46.8     1,556.1
``fakeram7_256x34``  2      8.93 x 42.0      2 x 375.1 = 750.1
``fakeram7_128x64``  1      16.72 x 21.6     361.2
total                20                      11,094, about 11,100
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
goes into the write-back register, which also feeds the write.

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
flight. Two reads can be in flight at once, and each can complete a row. We
count both against the free entries to avoid losing an event when they do. A
held tile unit or release port therefore slows the arrival ports and loses
nothing.

Scans
~~~~~

Each bank has a scan pointer over its valid rows. A scan read takes only a slot
that nothing else wants, except that it takes one slot when it has been held
off for 64 cycles. Scan reads pass through the same forwarding and merge with no
bit to set, and a row that a scan finds full completes as if by an arrival.

When a scan finds a valid row past its deadline, it sends the row's tag, slot
and missing peers to the timeout scanner. In its write slot it restamps the
deadline word with ``NOW + RETRY``, so each missing peer is asked once per
retry interval. A scan that needs the timeout scanner and finds it busy does
not start, and the row is found again on a later pass.

Tile unit
---------

The tile unit keeps one entry per tile in two count SRAMs, one for the tiles of
banks 0 to 3 and one for banks 4 to 7. A tile arm writes ``{0, release word}``
and sets the tile's busy flag. A row-full event reads the entry, adds one to
``rows_done`` and writes it back two cycles later, with the same slot rule,
forwarding and arm update as a bank. The fourth event queues the stored release
word for the release port and clears the tile's busy flag. Two rows of one tile
completing together are counted one after the other, and one release is
sent.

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
with an output register.

The request egress shares the request port between posts and re-reads. For a
re-read it reads the descriptor slot from the entry, works out the chunk number
from the tag and the descriptor's first tile position, and builds the request
with the chunk's address, the collective id and the chunk length. Once
``req_valid`` is high it stays high, with the data unchanged, until the
transfer.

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
the collective's last release has been sent on the release port. The lock is
there because the egress reads the descriptor to build every re-read. A commit
to a busy slot is dropped and raises ``IRQ_STATUS.COMMIT_ERROR``.

A commit writes the whole 256-bit staging register, because the descriptor SRAM
has no write mask. Commit writes, post reads and egress reads share its one
port.

Clocks
------

``eng_clk`` runs at 800 MHz (1,250 ps) and ``hclk`` at 400 MHz (2,500 ps), and
the two are asynchronous. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV on cells and nets and the 10% macro derate. The setup
uncertainty is 40 ps on ``eng_clk`` and 75 ps on ``hclk``, and the hold
uncertainty is 8 ps on both.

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
``arr*_ready``, ``req_valid`` and ``rel_valid`` are low, and while the fabric
side is in reset ``hreadyout`` is high and ``irq`` low.

A reset of the engine alone clears all engine state and drops the collectives
in flight. ``CTRL.ENABLE`` returns to 0, and until software sets it again all
arrival records are accepted and dropped and doorbells are refused. Records
of collectives from before the reset are still in the switch, and a new use of
a row can carry the same ``gen`` as an old one. Software must therefore wait
until the fabric has drained before it sets ``ENABLE``.

A reset of the fabric side alone clears the AHB front end, and the engine keeps
working. Posted writes still inside the request crossing are lost.

Either reset holds both sides of both crossings in reset. They stay held until
both domains are out of reset and each has seen the other's release through a
synchronizer. No FIFO pointer can then move on one side alone. While the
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
the west edge to ``scan_out`` on the east edge. The chains invert, because the kit's
scan flop has only an inverting output.

``scan_en`` drives the test enable of all clock gates and holds the macros'
chip enables low. ``test_mode`` bypasses the reset synchronizers, and each reset
pin then drives its domain's reset directly. It also puts the SRAM wrappers in
bypass, where the read data comes from the registered write data. The logic
behind the macros is then controllable and observable in capture. In shift both
clock pins run at 100 MHz with ``scan_en`` and ``test_mode`` held high.

Floorplan
---------

The core is a 2:1 rectangle of about 264 x 132 um (see `Area and outline`_).
Its long south edge abuts the endpoint's transaction layer.

::

    north pins:                     AHB-Lite, hclk, hresetn, irq    release
    +--------------------------------------------------+----------------------+
    | [B4]      [B5]      [B6]      [B7]               | AHB front end, regs  |
    |                                                  | tile unit, tile SRAMs|
    |  crossbar far leg, row-full and scan buses       | timeout scanner      |
    | [B0]      [B1]      [B2]      [B3]               | post unit, desc SRAM |
    |  arrival ingress 0-3, crossbar port stage        | egress, reissue SRAM |
    +--------------------------------------------------+----------------------+
    south pins:  arr0      arr1      arr2      arr3     req, eng_clk, eng_rst_n

The banks fill the west two-thirds in two rows of four. Each bank ``[Bn]`` is
its row SRAM mirrored (MY) with its pins facing east, a logic channel of about
12 um, and its deadline SRAM (R0) with its pins facing west. The merge, the
write-back register and the row-valid flops sit in the channel, which keeps
the one-cycle merge next to both macros' pins. A bank is 16.72 + 12 + 8.36 =
37.1 um wide, and four banks with 10 um between them take 4 x 37.1 + 3 x 10 =
178 um. Banks 0 to 3 stand above the arrival ingress band and banks 4 to 7 are
flush with the north edge. The two macro rows take 84 um of the 132 um height,
and the remaining 48 um holds the ingress band and the channel between the rows.

The east third, about 76 um wide after the 10 um spacing, is the control column.
The request egress, post unit, descriptor SRAM and reissue SRAM sit at the south
beside the request pins. The AHB front end, register block and tile unit with
both tile SRAMs sit at the north beside their pins.

Macros keep R0 or MY and are never rotated by 90 degrees. They sit at least
10 um apart and flush with the core edge where they touch it.

Pins
~~~~

Every wide interface is on the south edge. From west to east it carries
``arr0``, ``arr1``, ``arr2``, ``arr3`` and ``req``, each bundle as valid, ready,
then data bit 0 upward, followed by ``eng_clk`` and ``eng_rst_n``. This is the
transaction layer's bundle order, and the bundles cross the abutment straight.
The order is given pin by pin in the pin order document (``doc/pin_order.rst``),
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

The south edge has 780 pins on 264 um, one every 0.34 um on average. The 520
arrival pins fill about the west two-thirds of the edge, under the banks they
feed.

ECO room
~~~~~~~~

The base layout reserves room for the failed-peer mask (see
`Failed-peer mask ECO`_). Each bank channel keeps free placement sites for 64 OR
gates and their buffers, the register block keeps free sites for a 64-bit
register, and M6 and M7 keep room for a 64-bit broadcast from the register block
to each bank channel.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh. The M5 and M6 straps
also reach the SRAM supply pins on M4. M6 and M8 both run horizontally, and the
M7 straps join M6 to the mesh. They take at most a tenth of M7's
tracks.

For IR analysis each rail is fed at the chip's bumps, 50 um apart for each rail
and staggered against the other rail's. Each bump is modelled as feed points on
the M9 straps under its 16 um pad, because M9 is thin and a single point per
bump overstates the drop by about a factor of two on this kit.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The estimate is 6,500 um2 of standard cells after scan insertion and 11,100 um2
of macros. At 52% utilization the core needs (6,500 + 11,100) / 0.52 =
33,850 um2. A 2:1 rectangle of that area is 260 x 130 um. We round up to
264 x 132 um (34,850 um2, 50.5%), which leaves about 1,000 um2 for growth in
timing repair. The banks need 178 um of the width and the control column's
widest macro 33 um plus spacing. The outline is set by area and not by the
macros.

The first synthesis fixes the cell figure, and the outline is fixed at RTL
freeze and never grows.

=====================================  ==========  ====================================
figure                                 estimate    measured
=====================================  ==========  ====================================
standard cells                         48,000      to be recorded at the first synthesis
standard-cell area after scan (um2)    6,500       to be recorded at the first synthesis
core outline (um)                      264 x 132   to be recorded at the first synthesis
utilization                            50.5%       to be recorded at the first synthesis
=====================================  ==========  ====================================

Rows in flight are 8 banks x 256 rows = 2,048, or 512 tiles of four rows.

Latency
~~~~~~~

The specification's limit is 11 cycles from the arrival record that completes a
tile to ``rel_valid`` at the pin, without contention. Without contention means
no other arrival, post, arm or re-read in the block, with the scans running as
usual. The pipeline takes 7 cycles.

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

Throughput
~~~~~~~~~~

The specification asks for 3.8 arrivals per cycle over the eight banks,
measured with 64-member groups. Take one bank over 64 cycles at full load. The
forced scan takes 1 slot, leaving 63. Each arrival takes a read and a write,
and each row takes one arm write per 64 arrivals. An arrival costs
2 + 1/64 = 2.016 slots. That gives 63 / 2.016 = 31.3 arrivals per bank per 64
cycles, or 31.3 / 64 x 8 = 3.91 per cycle over eight banks, 2.8% above the
goal. Rows do not expire in this workload, and a forced scan has nothing to
write. If it wrote back anyway, the bank would keep 62 slots and the figure
would be 62 / 2.016 / 64 x 8 = 3.84 per cycle, still above the goal.

With six or seven banks the same rule gives 2.93 or 3.42 per cycle. The
goal is restated for the bank count if trial synthesis sets fewer than eight.

The tile unit's rate sets the smallest group that runs at this rate. Each count
SRAM spends 2 slots on each row-full event and 1 on each tile arm, which is 9
slots per tile of four events. Two SRAMs then take 2 x 4 / 9 = 0.89 events per cycle.
A group of ``m`` members completes 3.91 / ``m`` rows per cycle at full rate,
which fits for ``m`` of 3.91 / 0.89 = 4.4 or more, so five members. A group of
two would complete 1.95 rows per cycle and is held to about 0.89 x 2 = 1.8
arrivals per cycle. That is close to the 2 per cycle that two peers posting one
chunk a cycle each can send at most.

A bank saturated by arrivals scans only in its forced slots. A valid row is
then visited at least once in 256 x 64 = 16,384 cycles (20.5 us). A deadline can
be seen that late, and a row whose last missing peers are masked by the ECO
completes within that time.

Timing budget
~~~~~~~~~~~~~

The table splits the 1,250 ps cycle at SS for the paths that set the
floorplan. OCV is 5% of the path. The merge row rests on the typical-only SRAM
view and is an estimate.

=============================================  =========================================================  ==========
path                                           fixed terms (ps)                                           left (ps)
=============================================  =========================================================  ==========
merge, SRAM to write-back register (estimate)  240 clock-to-output (218 + 10%), 40 uncertainty,            880
                                               60 OCV, 30 setup
crossbar far leg, ingress register to          40 uncertainty, 60 OCV, 80 flip-flop clock-to-output and    1,070
bank queue                                     setup
arrival port, pin to ingress register          500 input delay, 40 uncertainty, about 60 setup and OCV     650
release port, queue register to pin            680 output delay, 40 uncertainty, about 60                  470
                                               clock-to-output and OCV
=============================================  =========================================================  ==========

The merge's 880 ps cover the forwarding multiplexer, the bit set, the 64-bit
full detect and the wire between the two macros' pins across the 12 um channel.
The merge must keep at least 125 ps of slack at placement, because the ECO adds
an OR gate in front of the full detect.

The far leg runs from the ingress band to a far-row bank channel. Its longest
route is about 145 um across and 100 um up, and the 1,070 ps are budgeted for
about 300 um of buffered wire. The row-full event goes from a bank's full flag
to the count SRAM's address pins in one cycle, over at most about 300 um. That
path ends on a macro's setup and is also an estimate.

IR drop
~~~~~~~

The specification's macro figures give 8 x 2.5 mW for the row SRAMs and
12 x 1.2 mW for the others, 34.4 mW in all, about 35 mW. The logic is estimated
at about 30 mW. The block draws about 65 mW over 264 x 132 um = 0.035 mm2,
or 1.9 W/mm2.

The sign-off tool's closing notes for ASAP7 record a drop of 1.3% at
1.6 W/mm2, with each rail's bumps 50 um apart and each bump modelled as points
on the straps under a 16 um pad. Scaled linearly to our density that is
1.3% x 1.9 / 1.6 = 1.5%. We plan for under 2% against the specification's 3%
per rail. This is an estimate until the sign-off ``ir`` check reads the routed
block at the workload's power.

Failed-peer mask ECO
--------------------

After the base design closes, a failed-peer mask is added as an ECO on the
frozen database. It is a 64-bit register, written over AHB-Lite as two 32-bit
words at the first free offsets after ``NOW`` (0x044 and 0x048). Each bank ORs
it into the row ahead of the full detect, and a tile then completes while a
peer is out of service. The missing peers sent to the timeout scanner are taken
after the OR, and a masked peer is not asked to resend. Because scan reads pass
through the merge, a row whose only missing peers are masked completes at its
next scan.

The ECO adds cells into the reserved room and moves none. The register goes
beside the register block, each bank channel gets 64 OR gates and their
buffers, and the 64-bit broadcast is routed on M6 and M7. The OR gate on the
merge path uses the 125 ps kept for it. The mask's own path from its register
to the OR gates is a full cycle. Outline, pins and macro placement stay as they
are, and the ECO meets the same limits as the base design. The RTL and
testbench changes are a patch in ``eco/`` that make applies to a copy. The
frozen design still rebuilds as it was.

Protocol models
---------------

The arrival, timeout and row-reuse protocol and the bank pipeline are checked
with two Murphi models, run by ``make model`` outside CI. What they contain,
what they leave out, what they found and the rules their writer had to fix are
recorded in the protocol models document (``doc/protocol_models.rst``).
