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
crossbar queues, so seven banks would land near 55,000 (115%). We set
``NUM_BANKS`` to six, the count nearest the plan, and everything below assumes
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
The plan's deadline word was ``{gen, deadline[27:0]}``. We gave six of its bits
to the descriptor slot, because a re-read needs the collective's address, id
and length, and the egress finds them by reading that slot.

The macros are ASAP7 fakeram views. Each has one port, a 218 ps clock-to-output
and 50 ps of setup and hold, taken from a typical-only Liberty view. The
constraints derate them by 10%, and the figures below that rest on them are
estimates. The macro models in ``model/sram`` are our own, because the kit ships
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
flight. Two reads can be in flight at once, and each can complete a row. We
count both against the free entries to avoid losing an event when they do. A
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

When a scan finds a valid row past its deadline, it sends the row's tag, slot
and missing peers to the timeout scanner. In its write slot it restamps the
deadline word with ``NOW + RETRY``, so each missing peer is asked at most once
per retry interval. A scan that needs the timeout scanner and finds it busy does
not start, and the row is found again on a later pass.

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
with an output register.

A bank reaches a row again only when its scan pointer comes round, so a re-read
follows the deadline by up to one scan sweep. That is 256 cycles in an idle bank
and 16,384 cycles under full arrival load (see `Throughput`_).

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
the collective's last release has been sent on the release port. The lock is
there because the egress reads the descriptor to build every re-read. A commit
to a busy slot is dropped and raises ``IRQ_STATUS.COMMIT_ERROR``. So is a commit
whose first tile position names bank 6 or 7, or whose tile count is over 384.

A commit writes the whole 256-bit staging register, because the descriptor SRAM
has no write mask. Commit writes, post reads and egress reads share its one
port.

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
synchronizer, which takes at most 16 ``hclk`` cycles after the later of the two
internal releases. No FIFO pointer can then move on one side alone. While the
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
714 ps of slack at placement (see `Timing budget`_), so we leave the placer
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
`Failed-peer mask ECO`_). Each bank channel keeps a 5 um wide strip of 30 um2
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
11,100 um2 of macros for eight banks. The floorplan script sizes the core
from the synthesized netlist at six banks (``make synth`` and ``make
floorplan`` at commit 9bc308c).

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
macros the core needs (8,902.1 + 8,987.5) / 0.52 = 34,403 um2. The script keeps
the die at 2:1 with a 2.16 um margin and rounds its height up to a multiple of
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
(``runs/cts-sram.rst``).

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at commit 9bc308c ("SRAM bypass registers also load
on functional writes"), the last change to ``rtl/``. The first full pass,
clock tree, routing and sign-off on that RTL, called for no further RTL
change. Any later change to ``rtl/`` needs a reason from a report, a review
or a failing test, and is listed in the README.

The outline that 52% utilization gives at that RTL is frozen:

=========  ====================  ============
outline    width x height (um)   area (um2)
=========  ====================  ============
die        272.16 x 136.08       37,035.5
core       267.84 x 131.76       35,290.6
=========  ====================  ============

It never grows. The floorplan check (``scripts/check_floorplan.py``, in CI)
reports the outline of the placed database against these figures and fails
when the die or the core is larger.

Rows in flight are 6 banks x 256 rows = 1,536, or 384 tiles of four rows.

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

The specification's goal of at least 3.8 arrivals per cycle is written for
eight banks, where the same rule gives 3.91. Restated for six banks it is
3.8 x 6 / 8 = 2.85. The workload run measured 2.95 per cycle over its
steady-state window (11,606 records in 3,934 cycles, in the run at commit
b978907 named above). The locked goal of 3.8 is not met and stays listed as
pending until the limits are restated for six banks.

The tile unit's rate sets the smallest group that runs at this rate. Each count
SRAM spends 2 slots on each row-full event and 1 on each tile arm, which is 9
slots per tile of four events, or 4 / 9 = 0.44 events per cycle. The first
count SRAM serves banks 0 to 3, which take 4 x 31.3 / 64 = 1.96 arrivals per
cycle. A group of ``m`` members completes 1.96 / ``m`` of their rows per cycle,
which fits for ``m`` of 1.96 / 0.44 = 4.4 or more, so five members. A group of
two is held to about 0.44 x 2 = 0.89 arrivals per cycle on each count SRAM's
banks, 1.8 in all. That is close to the 2 per cycle that two peers posting one
chunk a cycle each can send at most.

A bank saturated by arrivals scans only in its forced slots. A valid row is
then visited at least once in 256 x 64 = 16,384 cycles (20.5 us). A deadline can
be seen that late, and a row whose last missing peers are masked by the ECO
completes within that time.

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
on the straps under a 16 um pad. Scaled linearly to our density that stays at
about 1.3%. We plan for under 2% against the specification's 3% per rail. This
is an estimate until the sign-off ``ir`` check reads the routed block at the
workload's power.

Failed-peer mask ECO
--------------------

After the base design closes, a failed-peer mask is added as an ECO on the
frozen database. It is a 64-bit register, written over AHB-Lite as two 32-bit
words at the first free offsets after ``NOW`` (0x044 and 0x048). Each of the six
banks ORs it into the row ahead of the full detect, and a tile then completes
while a peer is out of service. The missing peers sent to the timeout scanner
are taken after the OR, and a masked peer is not asked to resend. Because scan
reads pass through the merge, a row whose only missing peers are masked
completes at its next scan.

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
recorded in *Protocol models*. The rules that bind the design are stated in
the sections above.
