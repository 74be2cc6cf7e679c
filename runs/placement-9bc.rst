Placement after the bypass fix (commit 9bc308c)
===============================================

The trial placement's own constraint check found 805 unconstrained endpoints
in functional mode:

.. code-block:: text

   Warning: There are 805 unconstrained endpoints.
     scan_out[2]
     ...
     u_desc.u_ram.bypass_q[100]$_DFF_P_/SI

Every one sat on a scan chain next to an SRAM wrapper's bypass register. Those
registers load only in test mode, through a clock gate whose enable was
``test_mode`` alone, so with ``test_mode`` held at 0 they had no clock at all,
and neither had the scan paths through them. The gate now also opens on a
functional write to the SRAM, which leaves the registers clocked in both modes
at no cost to the merge path. A clean checkout then went through ``make -k ci``
in 19 minutes at six threads, with the flow's check_setup clean, the
floorplan check met and the early sign-off passing lock, placement,
constrained, exceptions and sdc.

``make place`` on that checkout:

.. code-block:: text

   cells without buffers and ties                49031   (102.1% of 48,000)
   slow   max   worst slack     177.1 ps  total negative slack         0.0 ps
   fast   min   worst slack     -10.0 ps  total negative slack     -5231.3 ps
   cells 57960  cell area 8054.6 um2  macro area 8987.5 um2  core 35290.6 um2  utilization 48.3%
   SLVT cells 5812, 10.0% of cells (at most 35%)

=====================================================  ========
path                                                   slack
=====================================================  ========
merge, row SRAM read data to the write-back register   +660.7
crossbar far leg, ingress register to a bank queue     +754.5
row-full queue to the tile SRAM address                +363.5
=====================================================  ========

These are the figures in the README. They rest on the typical-only SRAM view
and on placement parasitics, so they are estimates. The layout picture
``layout.png`` is this database.
