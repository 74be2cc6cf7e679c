boracite-agr integration notes
==============================

boracite-agr is delivered as a flat hard block in ASAP7, 272.16 x 136.08 um,
with 16 SRAM macros inside. The outline follows from the synthesized area and
is fixed at RTL freeze. The chip carries two copies, one per scale-up endpoint.
This note gives what the chip needs to place, connect, time, power and test
them. The formats seen at the ports are in the interface specification
(*boracite-agr interface*).

Placement
---------

The block's long south edge abuts the endpoint's transaction layer. Every wide
interface is on that edge, in the transaction layer's bundle order, and the
bundles cross the abutment straight. From west to east the edge carries
``arr0``, ``arr1``, ``arr2``, ``arr3`` and ``req``, each as valid, ready, then
data bit 0 upward, followed by ``eng_clk`` and ``eng_rst_n``. The pin order
document (*Pin order of agr*) gives all pins in order, and the LEF gives their
layers and positions.

The release port, the AHB-Lite slave with its clock and reset, and ``irq`` are
on the north edge, toward the compute sync unit and the SoC fabric. The scan
inputs are on the west edge and the scan outputs on the east edge.

The second copy is placed unmirrored (R0), like the first, so that the south
edge order holds for both endpoints. Mirroring a copy would reverse its bundle
order against its transaction layer.

M8 and M9 over the block carry its power mesh, and signals inside it use M2 to
M7. Chip signals must not be routed across the block.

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
test               ``scan_en``, ``test_mode``, ``scan_in[15:0]``         west   both         25% of the period
test               ``scan_out[15:0]``                                    east   both         25% of the period
=================  ====================================================  =====  ===========  ==================

Each budget is the share of the cycle that lies outside the block, and it holds
for both directions of that interface's handshake. For an input it is the
latest arrival at the pin after the clock edge. For an output it is the time
the receiver needs before the next edge. For example, ``rel_data`` reaches the
pin at least 680 ps before the edge that takes it. The minimum delay outside is taken as
0 for hold. Budgets are measured from the mean arrival of the clock at the
block's port registers. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and outputs to see a 4 fF load.

The arrival and request ports are valid/ready streams. ``arrP_ready`` does not
depend on ``arrP_valid`` within the cycle, and the block holds ``req_valid``
and ``rel_valid`` with their data unchanged until the transfer.

Throughput and latency
----------------------

The block has six scoreboard banks. With records spread over them and
64-member groups it takes 2.93 arrival records per cycle by design, and the
sustained workload measured 2.95. The four arrival ports together can offer 4
per cycle, so at full offered load ``arrP_ready`` holds the ports back. The
specification's goal for the six banks is at least 2.85 per cycle.

Without contention ``rel_valid`` rises at most 11 ``eng_clk`` cycles after the
record that completes a tile transferred at its arrival port. The design's
worst case is 10 cycles, and the testbench measured 7. A held release port
holds back the arrival ports and loses nothing.

Clocks and resets
-----------------

``eng_clk`` runs at 800 MHz and ``hclk`` at 400 MHz. The two are asynchronous
and may come from unrelated sources. Both clocks must run while either reset is
asserted, because each reset is synchronized inside the block and takes effect
two to three edges of its clock after the pin falls.

The reset pins are active low and asynchronous, and either may be asserted
alone at any time. While the engine is in reset the block drives
``arrP_ready``, ``req_valid`` and ``rel_valid`` low, and while the fabric side is
in reset it drives ``hreadyout`` high and ``irq`` low.

After an engine reset ``CTRL.ENABLE`` is 0. The block then accepts and drops
all arrival records and refuses doorbells. Software must set ``ENABLE`` only
after the fabric has drained, so that no record of a collective from before the
reset can still arrive.

After either reset the AHB crossings stay held until both sides are out of
reset, at most 16 ``hclk`` cycles after the later of the two internal
releases. Meanwhile all
accesses except a read of ``STATUS`` are answered ERROR. Software reads
``STATUS.LINK`` before using the block again.

Power and IR drop
-----------------

The block's IR analysis assumes the chip's bumps directly above it. Each rail's
bumps are 50 um apart and staggered against the other rail's, and each bump is
modelled as feed points on the block's M9 straps under its 16 um pad. A chip
whose bump pitch, stagger or pad size differs must have the block's drop
analysed again.

The specification's limit of 3% per rail is the block's share, from those feed
points down to the cells. The drop from the package to the bumps adds to it and
must fit in the chip's own share. The block draws about 57 mW (27 mW of macros
at the specification's figures and an estimated 30 mW of logic), and the
estimate of its drop is about 1.3%. The sign-off run gives the measured
figure.

Hand-off views
--------------

The Makefile builds these views from the routed database, for the base design
and again for the failed-peer mask ECO.

===========  ============================================================
view         content
===========  ============================================================
GDS          full layout, standard cells and macros included
LEF          abstract with pins, obstructions on M1 to M7 and the supply mesh
Liberty      timing model of the block at the slow and fast corners
netlist      final scan-inserted gate-level Verilog
SPEF         parasitics extracted from the final layout
SDC          constraints for the ``func`` and ``shift`` modes
===========  ============================================================

With the netlist comes the flow's scan chain list, which gives the flops of
each chain in order.

Scan
----

The block has 16 muxed-D scan chains, from ``scan_in[15:0]`` on the west edge
to ``scan_out[15:0]`` on the east edge. Each chain stays within one clock
domain, and the tester must drive both clock pins. In shift both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` held high. In capture ``scan_en`` is
low and ``test_mode`` stays high, which bypasses the reset synchronizers and
the SRAMs.

The chains invert, because the kit's scan flop has only an inverting output. The
scan chain list gives each chain's length and whether its output is inverted. In functional use ``scan_en`` and
``test_mode`` must be tied low.
