Pin order of agr
================

The wide interfaces of ``agr`` leave on its south edge, which abuts the
endpoint's transaction layer. The transaction layer fixes the order of its
bundles there, so the pins follow it exactly: the four arrival ports by fabric
plane, then the request port, each bundle as valid, ready, then data bit 0
upward. The clock and reset of the engine follow the request bundle. The
second copy of the block on the chip is placed unmirrored, so the same order
holds for both copies.

The AHB-Lite slave and the release port face the fabric and the compute sync
unit on the north edge. They are spread over the control column, where the
AHB front end, the register block and the tile unit sit. Scan inputs enter on
the west edge and scan outputs leave on the east edge, so a chain stitched by
location runs across the block.

The floorplan script reads the tables below and places every pin from them.
A port that is missing from the tables, or listed twice, stops the floorplan.
A range such as ``arr0_data[0:127]`` stands for its bits in the order written.

Pins on the north and south edges are on M5 and those on the east and west
edges on M4. The south pins are spaced evenly along the whole edge, which puts
each arrival bundle under its column of banks and the request bundle under
the control column. The east and west pins are spaced evenly over the parts
of the edge that no macro covers, because a macro flush with the edge blocks
M4 there.

South edge
----------

From west to east:

=========  =====================================================
bundle     pins in order
=========  =====================================================
arr0       arr0_valid, arr0_ready, arr0_data[0:127]
arr1       arr1_valid, arr1_ready, arr1_data[0:127]
arr2       arr2_valid, arr2_ready, arr2_data[0:127]
arr3       arr3_valid, arr3_ready, arr3_data[0:127]
req        req_valid, req_ready, req_data[0:255]
engine     eng_clk, eng_rst_n
=========  =====================================================

North edge
----------

From west to east, over the control column:

=========  =====================================================
bundle     pins in order
=========  =====================================================
ahb        hsel, haddr[0:11], htrans[0:1], hwrite, hsize[0:2], hwdata[0:31], hready, hrdata[0:31], hreadyout, hresp
fabric     hclk, hresetn, irq
rel        rel_valid, rel_ready, rel_data[0:31]
=========  =====================================================

West edge
---------

From south to north:

=========  =====================================================
bundle     pins in order
=========  =====================================================
scan       scan_in[0:15], scan_en, test_mode
=========  =====================================================

East edge
---------

From south to north:

=========  =====================================================
bundle     pins in order
=========  =====================================================
scan       scan_out[0:15]
=========  =====================================================
