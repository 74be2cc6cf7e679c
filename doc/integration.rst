boracite-agr integration notes
==============================

boracite-agr is delivered as a flat hard block ``agr`` in ASAP7, 272.16 x
136.08 um, with 16 SRAM macros inside. The outline was fixed at RTL freeze.
The chip carries two copies, one per scale-up endpoint, and each copy's long
south edge abuts its endpoint's transaction layer. The formats seen at the
ports and the registers are in the interface specification (*boracite-agr
interface*), and the design itself is explained in the specification
(*boracite-agr specification*).

The chip gets the views of the failed-peer mask ECO. The ECO keeps the outline,
the pins, the pin order and the macro placement of the base design, which its
sign-off holds frozen. Everything said here about placement holds for both.
Figures marked as the ECO's come from the ECO database of release 1.1.1,
built by one ``make signoff`` from an empty build folder at commit 3262007
(run record *Release 1.1.1: the frozen outline set by the flow*), which
ends SIGNOFF PASS at both levels with ``--record``. Its databases and
sign-off figures equal those of release 1.1 (commit b8acca7). Other figures
are the base design's from the closure run, the sign-off of the base design
rebuilt from an empty build folder (run record *Closure run*, SIGNOFF PASS
at commit 32e99bd).

Placement
---------

Both copies are placed unmirrored (R0). Each abuts its own endpoint's
transaction layer, and the second copy differs from the first only by its
offset. M8 and M9 over the block carry its power mesh, and its signals use M2
to M7. The abstract obstructs every routing layer over the block, and chip
wires must go around it.

==========  =====  =====  ====================================================  ==================
edge        layer  pins   contents                                              centres (um)
==========  =====  =====  ====================================================  ==================
south       M5     780    ``arr0`` to ``arr3``, ``req``, ``eng_clk``,           x 2.316 to 269.820
                          ``eng_rst_n``
north       M5     123    AHB-Lite, ``hclk``, ``hresetn``, ``irq``, ``rel``     x 178.716 to 269.628
west        M4     18     ``scan_in[15:0]``, ``scan_en``, ``test_mode``         y 3.324 to 88.764
east        M4     16     ``scan_out[15:0]``                                    y 52.764 to 132.108
==========  =====  =====  ====================================================  ==================

The pin centres were read from the closure run's database. The south edge follows
the transaction layer's bundle order. From west to east it carries ``arr0``,
``arr1``, ``arr2``, ``arr3`` and ``req``, each as valid, ready, then data bit 0
upward, followed by ``eng_clk`` and ``eng_rst_n``. The bundles therefore
cross the abutment straight. The pin order document (*Pin order of agr*) gives
every pin in order, and the LEF gives their positions. The north pins sit over
the control column at the east, toward the compute sync unit and the SoC
fabric.

Tracks and offsets
~~~~~~~~~~~~~~~~~~

The pin script puts every pin centre on a track of the block's own grid, which
the platform's track file starts at the die corner. M5 tracks run every
0.048 um from x = 0.012 um, and M4 tracks every 0.048 um from y = 0.012 um.
All 937 pins of the closure run's database are on them.

A copy placed R0 with its lower-left corner at (X, Y) has its M5 pins at
X + 0.012 + 0.048k, which are on the chip's tracks when X is a multiple of
0.048 um. Mirrored about its vertical axis (MY), a pin at x moves to
X + 272.16 - x. The width is exactly 5,670 M5 pitches, so the pins land at
X + 0.036 + 0.048m and are on track only when X is 0.024 um plus a multiple of
0.048 um. An MY copy on the R0 copy's grid therefore has all 903 north and
south pins half a pitch off the tracks. The M4 pins keep their y in either
orientation and need Y to be a multiple of 0.048 um. The width is also exactly
5,040 sites of 0.054 um, and a copy whose left edge is on the chip's site grid
has its right edge there too. Where the chip's site grid, like its tracks,
starts at x = 0, this gives the positions below.

===========  =================================================  ===============================
orientation  x of the lower-left corner                         y of the lower-left corner
===========  =================================================  ===============================
R0           a multiple of 0.432 um (0.048 um for the pins      a multiple of 2.16 um (0.048 um
             alone)                                             for the pins alone)
MY           0.216 um plus a multiple of 0.432 um (0.024 um     as for R0
             plus a multiple of 0.048 um for the pins alone)
===========  =================================================  ===============================

OpenROAD's ``place_macro`` without ``-exact`` moves a copy by less than one M5
pitch onto the tracks, in either orientation, but it does not align the copy
to sites. This was tried with the closure database's abstract in an empty
test floorplan. An MY copy asked for at x = 21.6 um went to 21.624 um with all
pins on track, and with ``-exact`` at 21.6 um 903 of its 937 pins were off
track.

Mirroring does not keep the south-edge order. An MY copy reads from west to
east ``eng_rst_n``, ``eng_clk``, ``req_data[255]`` down to ``req_data[0]``,
``req_ready``, ``req_valid``, and then ``arr3`` to ``arr0`` reversed in the same
way. Its bundles therefore cross the abutment straight only to a transaction
layer that is mirrored too. MY also reverses the north edge and swaps the scan
edges. An MY copy is possible where the chip mirrors the whole endpoint, at
the x positions above, and its bump positions mirror with it (see `Power and
IR drop`_).

Ports
-----

=================  ====================================================  =====  ===========  ==================
interface          ports                                                 edge   clock        budget (func)
=================  ====================================================  =====  ===========  ==================
arrival, p = 0..3  ``arrP_valid``, ``arrP_ready``, ``arrP_data[127:0]``  south  ``eng_clk``  500 ps
request            ``req_valid``, ``req_ready``, ``req_data[255:0]``     south  ``eng_clk``  560 ps
release            ``rel_valid``, ``rel_ready``, ``rel_data[31:0]``      north  ``eng_clk``  680 ps
AHB-Lite slave     ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,           north  ``hclk``     1,250 ps
                   ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
                   ``hready``, ``hrdata[31:0]``, ``hreadyout``,
                   ``hresp``, ``irq``
engine clock       ``eng_clk``, ``eng_rst_n``                            south               reset asynchronous
fabric clock       ``hclk``, ``hresetn``                                 north               reset asynchronous
test               ``scan_en``, ``test_mode``, ``scan_in[15:0]``         west   see `Scan`_  25% of the period
test               ``scan_out[15:0]``                                    east   see `Scan`_  25% of the period
=================  ====================================================  =====  ===========  ==================

Each budget is the share of the cycle that lies outside the block, and it
holds for both directions of that interface's handshake. For an input it is
the latest arrival at the pin after the clock edge. For an output it is the
time the receiver needs before the next edge. For example, ``rel_data``
reaches the pin at least 680 ps before the edge that takes it. The minimum
delay outside is taken as 0 for hold. Budgets count from the mean arrival of
the clock at the block's port registers. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and outputs to see a 4 fF load.

The arrival, request and release ports are valid/ready streams.
``arrP_ready`` does not depend on ``arrP_valid`` within the cycle, and the
block holds ``req_valid`` and ``rel_valid`` with their data unchanged until the
transfer.

Clocks and resets
-----------------

=============  ===================  ==============  =====================================
clock          frequency            reset           synchronizer
=============  ===================  ==============  =====================================
``eng_clk``    800 MHz (1,250 ps)   ``eng_rst_n``   two flops on ``eng_clk``
``hclk``       400 MHz (2,500 ps)   ``hresetn``     two flops on ``hclk``
=============  ===================  ==============  =====================================

The two clocks are asynchronous and may come from unrelated sources. Both
resets are active low, and either may be asserted alone at any time and
asynchronously to both clocks. Each reset pin passes a two-flop synchronizer
in its own domain, so the block's reset asserts and releases on a clock edge,
two to three edges after the pin changes. All flops reset synchronously,
because the kit's scan flops have no asynchronous reset. Both clocks must
therefore run while either reset is low. The testbench's shortest pulses are 6
``eng_clk`` cycles and 3 ``hclk`` cycles, and shorter ones have not been
tested. The chip needs no reset synchronizer of its own for the block. Inside
the block the path from each reset pin to its synchronizer is bounded at
1,250 ps and has no hold check.

While the engine is in reset the block drives ``arrP_ready``, ``req_valid``
and ``rel_valid`` low. While ``hresetn`` is low it drives ``hreadyout`` high,
``hresp`` OKAY and ``irq`` low.

The front end leaves reset two to three ``hclk`` edges after ``hresetn``
falls, so a write or doorbell whose data phase is in progress at that moment
is carried out with the value on ``hwdata`` at the end of its data phase, or
lost. AHB-Lite does not define ``hwdata`` from a master in reset. Where the
chip resets the master with the block's fabric side, it asserts ``hresetn``
only while no write to the block is in its data phase, or software treats the
cut write as unknown: once ``STATUS.LINK`` reads 1 it reads back the registers
it wrote and writes again any that differ, and it reads ``BUSY_LO`` and
``BUSY_HI`` before it rings a doorbell again, since a cut doorbell can have
started a slot or not.

After either reset the AHB crossings stay held until both sides are out of
reset, at most 16 ``hclk`` cycles after the later of the two internal
releases. Meanwhile every access except a read of ``STATUS`` is answered
ERROR, and software reads ``STATUS.LINK`` before it uses the block again. After
an engine reset ``CTRL.ENABLE`` is 0, and the block accepts and drops every
arrival record and refuses doorbells. Software sets ``ENABLE`` only once the
fabric has drained, so that no record of a collective from before the reset
can still arrive.

In functional use the chip ties ``scan_en`` and ``test_mode`` low, and the
functional constraints hold both at 0. ``test_mode`` high bypasses both reset
synchronizers, letting each reset pin drive its domain's reset directly, and
puts the SRAM wrappers in bypass. ``scan_en`` high selects every flop's scan
input, enables every clock gate and holds every macro's chip enable low.

Timing in the chip
------------------

==============================================  =================================  ==========
figure (ECO database, release 1.1.1)            value                              SRAM view
==============================================  =================================  ==========
setup slack, func, SS                           +10.4 ps                           estimate
hold slack, func, FF / TT                       +8.9 / +18.4 ps
hold slack, shift, FF / TT                      +8.0 / +16.3 ps
setup slack, shift, SS                          +861.0 ps
``eng_clk`` at the port registers, SS           339 to 412 ps, flops' mean 387 ps
port-register skew, ``eng_clk``, SS             47.6 ps (limit 62.5 ps)
power, workload at TT                           76.3 mW, 63.6 mW of it macros      estimate
static IR drop                                  1.85% (12.9 mV)                    estimate
cells without buffers and ties (synthesis)      49,870
standard-cell area, utilization                 9,159.4 um2, 51.9%
DRC                                             0 in the 79 of 392 windows
                                                that sign-off samples
LVS                                             pass
==============================================  =================================  ==========

The paragraph below describes the base design's worst paths (closure run).

The worst setup path at SS runs from bank 5's scan pointer to its row SRAM's
address. The worst hold endpoint at FF is flop to flop, a register of bank 1
(run record *Hold: measured margin and fewer hold buffers*). Sign-off checked
DRC on its own sample of windows only, and in that sample the kit's deck also
reports 37,631 markers in 18 rules that stock blocks break too, which sign-off
does not judge. A DRC of the whole GDS in the chip reports them too, along
with whatever lies in the windows that were not sampled.

The Liberty views serve for budgets and early timing. Hold in the chip must
be timed flat, with the chip's netlist and the block's netlist for both copies, and
``read_spef -path`` for each copy at each corner. The copies share one layout,
so both read the same SPEF.

Hold needs margin there. The sign-off tool's closing notes for ASAP7 say
that hold inside a block has read 4 to 6 ps worse in flat timing of a top
than in the block alone. The specification keeps 6 ps of hold slack over
both modes and every corner, on top of the 8 ps hold uncertainty
(specification, section *Clocks*).

The gap was measured for this block (run record *Flat timing of two copies
against the block alone*, on the release 1.0 hand-off views): a timing
harness with the two copies on the chip-side clock and reset pins, each copy
with ``read_spef -path``, FF for hold and SS for setup, each endpoint inside
a copy compared with the same endpoint in the block alone. Hold inside a
copy read at most 1.34 ps worse flat (func; 1.18 ps in shift), and setup at
most 3.04 ps. All 43 hold endpoints that moved by more than 0.5 ps are in
``hclk``, whose port feeds two buffers in each copy, so the launch and
capture clocks part at the port and CRPR gives no credit for the doubled
load at the port. No ``eng_clk`` endpoint moved by 0.5 ps. The harness has
no chip clock tree ahead of the copies, so a chip tree with its own OCV and
source slew adds to these figures. ``make flat-timing`` repeats the
measurement on the views that ``make handoff`` builds, and its check fails
on a hold miss inside either copy. On the hand-off views of the ECO database
built at commit 594f92c (run record *Release 1.1: hold margin for flat
timing in the chip*, section *Flat timing on the release views*) the gap was
1.32 ps for hold at FF in both modes and 3.11 ps for setup at SS, again all
in ``hclk``, with no hold miss inside either copy (worst +8.79 ps
functional, +8.02 ps shift). There the shift mode reads the sequential
libraries without the clock gates' arc condition, so the SRAM bypass
registers are timed; the 1.0 figures above leave them out.

Hold at FF, worst over both modes, by level:

==============================  ==================  ============================
level                           hold slack at FF    run
==============================  ==================  ============================
base, release 1.0 (8ed8de7)     +1.8 ps             sign-off, release run
ECO, release 1.0 (8ed8de7)      +3.4 ps             sign-off, release run
base, commit bd744ad            +8.1 ps (shift)     sign-off ``--release``, record *Release 1.1*
base, commit 594f92c build      +8.1 ps (shift)     sign-off ``--record``, record *Release 1.1*
ECO, commit 594f92c build       +8.0 ps (shift)     sign-off ``--record``, record *Release 1.1*
base, release 1.1 (b8acca7)     +8.1 ps (shift)     sign-off ``--record`` and ``--release``, record *Release 1.1*
ECO, release 1.1 (b8acca7)      +8.0 ps (shift)     sign-off ``--record`` and ``--release``, record *Release 1.1*
==============================  ==================  ============================

On the release 1.0 databases, 8 hold endpoints of the base and 5 of the ECO
database lay within 6 ps at FF in the functional mode (run record *Hold
endpoints at FF by class*). On the base of the release 1.1 work, after the
swaps of its repair ECO, none lay within 8 ps in either mode, as that probe
counted them then; it left the shift mode's 805 SRAM bypass registers
untimed, and sign-off's shift timing found 5 of them within 6 ps before the
shift swaps (run record *Release 1.1: hold margin for flat timing in the
chip*). The probe now times them, and on the bd744ad base its worst, +8.06
ps, equals sign-off's. On both levels of the 594f92c build, in both modes
and with the bypass registers counted, no hold endpoint lies within 6 ps at
FF; within 10 ps lie 36 (functional) and 42 (shift) endpoints of the base
and 4 and 6 of the ECO database, the one to deliver (run record *Hold
endpoints at FF by class*, section *Release 1.1 databases, both levels and
modes*).

Against the measured gap of 1.32 ps, the margin at 6 ps leaves 4.7 ps for the
chip's own clock tree. A miss inside a copy can be repaired only on the
block's database, which then gives new views for both copies.
Hold on the boundary paths depends
on how the chip's clock meets the block's port registers (see the table).
The chip times and repairs those in its own netlist.

The macros have only a typical Liberty view. The flow and sign-off read it at
SS and FF alike, and the constraints give the macros a 10% derate at every
corner, twice that of the kit's cells. The figures marked as estimates rest
on that view. The worst setup path ends at a macro, the macros take most of
the power, and the IR drop follows from the power. Every path into or out of
a macro in the Liberty views and in the chip's flat timing is an estimate as
well.

Power and IR drop
-----------------

The block's supply pins are its M9 straps, 25 for each rail, 1.6 um wide and
10.8 um apart, over the core's height. VSS straps are centred at x = 4.16 um
plus multiples of 10.8 um, and each VDD strap lies 2.6 um east of a VSS one.
The chip feeds them from its bumps.

The IR analysis assumes the chip's bumps directly over the block. Each rail's
bumps are 50 um apart in both directions, and the two rails are staggered by
half a pitch. VSS bumps sit at (50i, 50j) um and VDD bumps at
(25 + 50i, 25 + 50j) um from the block's lower-left corner. Each bump is
modelled as feed points 4 um apart on every M9 strap of its rail under its
16 um pad, because M9 is thin and a single point per bump overstates the drop
about twice on this kit. These positions are in the block's own coordinates,
so they move with each copy and mirror with an MY copy. A copy over which the
chip's bumps fall elsewhere, or have another pitch, stagger or pad size, must
have its drop analysed again with the chip's bump positions. Since the bump
grid repeats every 50 um, two copies can both match it only if their offset
is a multiple of 50 um in x and in y.

With these feed points and the workload's activity at TT, the ECO database
read a static drop of 1.85% (12.9 mV) at 76.3 mW (the closure run 76.2 mW),
against the specification's 3%
per rail. The 3% is the block's share, from the feed points down to the cells.
The chip's own drop, from the package to the feed points, adds to it and must
fit in the chip's share of the supply budget.

Hand-off views
--------------

``make handoff`` builds the views from the ECO's routed database into
``build/handoff``. In the release 1.1.1 run they were made from the ECO
database that sign-off passed, and pass their own check ("check_handoff: 13
views of build/handoff pass").

=========  ==================================================================  ============
view       contents                                                            corner, mode
=========  ==================================================================  ============
GDS        full layout, standard cells and macros included
LEF        abstract of 272.16 x 136.08 um with the signal pins on M4 and M5,
           the VDD and VSS pins on M9, and obstructions over the block
Liberty    timing model of the block, one file per corner                      SS, TT, FF
netlist    scan-inserted gate-level Verilog
SPEF       extracted parasitics, one file per corner                           SS, TT, FF
SDC        constraints of each mode, the functional one with the ECO's         func, shift
           two-cycle mask path
=========  ==================================================================  ============

Each Liberty file is written in a session of its own, with only its corner's
cell views and the macros' typical views loaded, from the functional SDC
without ``set_driving_cell``. With several corners loaded, the fast view takes
the slow corner's clock-to-output and hides hold in the chip, and a driving
cell on the clock port would add about 25 ps to every arc (the sign-off tool's
closing notes for ASAP7). The kit has one set of extraction rules, so the
three SPEF files carry the same extraction under each corner's name.

The scan chain list, which gives each chain's flops in order with their
inversions, is written by the flow with the database and is not among these
views.

Scan
----

The block has 16 muxed-D scan chains, from ``scan_in[15:0]`` on the west edge
to ``scan_out[15:0]`` on the east edge. Each chain stays within one clock
domain, and the tester must drive both clock pins.

In the ECO database the chains hold 439 to 787 flops, since the mask's new
flops join ``eng_clk`` chains (the 75 of the register room one chain). In the
closure run's database chain 14 holds the 439 ``hclk`` flops, and each
of the others 711 or 712 ``eng_clk`` flops. In shift both clocks run at 100 MHz from one source, and
``scan_en``, ``test_mode`` and both reset pins are held high. In capture
``scan_en`` is low and ``test_mode`` stays high. The chains invert, because the
kit's scan flop has only an inverting output. Scan ports get a quarter of the
period of their chain's clock.

Throughput and latency
----------------------

With records spread evenly over the six banks (each port sending to the six
banks in turn) and 64-member groups the block takes 2.93 arrival records per
cycle by design, and the closure run's workload measured 2.94 against the
specification's 2.85, as did the ECO's sign-off bench. The four arrival ports
together can offer 4 per cycle, and at full offered load ``arrP_ready`` holds
them back. With banks chosen at random each port's head record waits for its
bank, and the block takes about 2.7 per cycle, an estimate that no bench run
measures. Latency counts ``eng_clk`` edges from the edge on which the record
that completes a tile transfers at its arrival port to the first edge that
samples ``rel_valid`` at 1. Without contention it is at most 11. The design's
worst case is 10, and the closure run's latency test measured 7. A held release
port holds back the arrival ports and loses nothing.

Failed-peer mask
----------------

The mask is two registers, ``FAIL_MASK_LO`` at 0x044 for peers 0 to 31 and
``FAIL_MASK_HI`` at 0x048 for peers 32 to 63 (bit ``i`` for peer ``32 + i``).
Every bank counts a masked peer as arrived when it decides whether a row is
full, and no row stores the mask. The behaviour is given in the interface
specification (section Failed-peer mask) and explained in the specification
(section Failed-peer mask, with Rules for software with the mask and Resets).
Software uses it as follows.

#. When a peer goes out of service, read the word that holds its bit, set the
   bit and write the word back. Each word takes effect on its own, and only
   that word needs to be written.
#. Read the word back. When that read completes, the new value is in force in
   every bank. A written word loads on the sixth or seventh ``eng_clk`` edge
   after the ``hclk`` edge that ends its data phase, or later behind another
   mask write, and a read behind it completes after the load.
#. Rows that wait only for masked peers then complete at their next scan,
   within one scan sweep of their bank (interface, section *Timeouts and
   re-reads*), at most 512 cycles in an idle bank with every row armed, plus
   two cycles and any wait for the timeout scanner for each row found expired,
   and 17,152 cycles under full arrival load, while the release and request
   ports move. ``IRQ_STATUS.DONE`` still waits until the collective's last post
   has left. Re-reads queued for the peer before its bit was set are still
   sent, at most 141, and the peer may answer them after it returns.
#. While a bit is set, keep a list of the tile positions and ``gen`` values
   armed. Do not arm a tile position with a ``gen`` that it used while a peer
   was masked until that peer has been reset or is known to hold no requests
   for this block, and the fabric's longest record lifetime has passed since.
   The block keeps no history of the mask and cannot check this.
#. When the peer returns, clear its bit in the same way and read the word
   back. Rows already complete stay complete, and the others wait for the peer
   again, which is asked to resend at the row's next expiry.
#. After an engine reset the mask is 0. Wait for ``STATUS.LINK`` to read 1,
   write both words from software's own record of failed peers, read them
   back, and only then set ``CTRL.ENABLE`` (once the fabric has drained, as
   after any engine reset). After a fabric reset alone the mask stays in
   force. A write still in the crossing at that reset is carried out or lost,
   so wait for ``STATUS.LINK``, read both words back and write again any word
   that differs. An access while the crossings are held is answered ERROR, and
   a write answered ERROR is not carried out. Repeat it once ``STATUS.LINK``
   is 1.

In the base design offsets 0x044 and 0x048 are unmapped. A read of them is
answered ERROR and a write is ignored.
