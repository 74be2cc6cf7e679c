Flat timing of two copies against the block alone
=================================================

The chip carries two copies of ``agr`` and times them flat, and the closing
notes of the sign-off tool for ASAP7 say that hold inside a block has read 4
to 6 ps worse there than in the block alone. This record measures it for the block
on the release 1.0 hand-off views (release commit 8ed8de7, views built from
an empty folder at commit 41a3e9b), read where the release build left them.

What was run
------------

``make -j2 flat-timing`` (``flow/flat.mk``) with ``FLAT_VIEWS`` set to the
release hand-off folder and ``FLAT_OUT`` to a folder outside the checkout,
run as ``make -f flow/flat.mk`` before the top Makefile included the
fragment. It builds a timing harness, ``agr_timing_harness``,
from the port list of the hand-off netlist: two instances ``u_agr0`` and
``u_agr1`` of ``agr`` and the chip-side pins ``eng_clk``, ``hclk``,
``eng_rst_n`` and ``hresetn``, with the other 33 ports of each copy open.
Each mode is then timed in OpenSTA 3.1.0 at FF (hold) and at SS (setup), with
one corner loaded per session, once with the harness as top and once with
``agr`` alone under the hand-off SDC. A session takes about 40 s alone and
75 s flat.

Each copy reads the block's SPEF with ``read_spef -path``. OpenSTA keeps the
parasitics of a copy's port net apart from the harness net that continues it,
so in a first try the clock port saw no wire at all (0 fF against 11.8 fF
alone). The harness therefore gets its own SPEF, in which each port net joins
both copies' port wires at the port.

The harness constraints are made from the hand-off SDC. Clocks, uncertainty,
the driving cell and the derates apply to the harness once. The crossing
exceptions, the mask's multicycle path and the case analysis apply to each
copy under ``current_instance``. OpenSTA does not propagate a constant from
a hierarchical pin, so ``scan_en`` and ``test_mode`` are held on the cell
inputs of their nets inside each copy. Every port budget is left out. In both
the harness and the block alone, paths from non-clock inputs and to outputs
are set false, so that each endpoint is judged by its worst path from a
register or a macro inside the same copy.

Results
-------

Both copies gave the same figures to the hundredth of a ps. Gaps are flat
minus alone, per endpoint, and a negative gap is a loss of slack.

================  =========  ============  ============  =========  ===========  =========
mode, corner      endpoints  worst alone   worst flat    worst gap  over 0.5 ps  over 2 ps
================  =========  ============  ============  =========  ===========  =========
func, FF, hold    22,953     +4.88 ps      +4.88 ps      -1.34 ps   43           0
func, SS, setup   22,957     +5.22 ps      +4.79 ps      -3.04 ps   13           13
shift, FF, hold   7,434      +9.15 ps      +9.15 ps      -1.18 ps   9            0
shift, SS, setup  7,439      +1,048.28 ps  +1,048.28 ps  -3.04 ps   9            9
================  =========  ============  ============  =========  ===========  =========

No endpoint gained more than 0.32 ps, so every move over 0.5 ps is a loss.
The flat hold check passed in both modes. Its worst endpoint is the block's
own worst, a bank 4 arm register at +4.88 ps, which did not move. Setup at
SS lost 0.43 ps at its worst flat endpoint, a clock gate enable of bank 1's
full queue (+5.22 to +4.79 ps).

Cause
-----

Every endpoint that moved by more than 0.5 ps is in the ``hclk`` domain (AHB
front end, request FIFO, link synchronizers), and its launch and capture
clocks both moved. The hclk port net feeds two buffers in each copy,
``clkbuf_0_hclk`` and ``delaybuf_0_hclk``, so the launch and capture clocks of
these paths part at the port, and CRPR finds no common pin inside the copy.
In the harness, the SDC's driving cell at the port carries both copies' port
wires, and the slew at the first buffers doubles. The added delay is then
derated early on one branch and late on the other. At FF the launch clock
came 7.02 ps later and the capture clock 8.35 ps later, which costs hold
1.34 ps. The capture path of the worst-moved hold endpoint, a link
synchronizer's first stage, reads alone

.. code-block:: text

   2    8.05   19.21    7.52    7.52 ^ hclk (in)
                19.57    0.00    7.52 ^ delaybuf_0_hclk/A (BUFx12_ASAP7_75t_L)
   1    2.38    6.92   17.50   25.02 ^ delaybuf_0_hclk/Y (BUFx12_ASAP7_75t_L)
                         0.00  112.83   clock reconvergence pessimism
                               24.94   slack (MET)

and in the harness

.. code-block:: text

   4   16.10   31.78   13.55   13.55 ^ hclk (in)
                31.99    0.00   13.55 ^ u_agr0/delaybuf_0_hclk/A (BUFx12_ASAP7_75t_L)
   1    2.38    7.58   19.68   33.22 ^ u_agr0/delaybuf_0_hclk/Y (BUFx12_ASAP7_75t_L)
                         0.00  121.19   clock reconvergence pessimism
                               23.60   slack (MET)

At SS the same split cost setup 3.04 ps (launch +19.65 ps, capture
+16.60 ps). The slew at ``delaybuf_0_hclk/A`` rose from 39.6 to 66.9 ps. These
endpoints have hundreds of ps of slack, and the loss matters for none of them.

The ``eng_clk`` port feeds one buffer, ``wire6558``, which is common to every
``eng_clk`` path, so CRPR takes back the added port delay. The slew at that
buffer's input rose from 53 to 70 ps at FF but only from 9.6 to 10.7 ps at
its output, and no ``eng_clk`` endpoint moved by 0.5 ps at FF.

For this harness, then, hold inside a copy reads at most 1.34 ps worse flat
than alone, not 4 to 6 ps, and the block's worst hold endpoint does not move.
The figure holds only for a chip that drives both copies' clock pins the way
the block's SDC assumes (next section).

Not checked
-----------

- The harness has no chip clock tree. Both copies hang on one port with the
  SDC's ``BUFx4`` driving cell and no chip wire, so the OCV of a chip tree
  ahead of each copy, and another source slew, are not modelled.
- Paths from and to ports were not timed in either run. The block's sign-off
  hold figure of +3.4 ps lies on such a path, so it was not reproduced here.
  The block alone reads +4.88 ps from its registers.
- TT was not run. The macros have only their typical view, so every path
  into or out of a macro is an estimate.
- Coupling capacitance is grounded, as ``read_spef`` does by default.
  OpenSTA reported 322 unannotated drivers in the harness and 162 in the
  block alone, and these were not examined.
- The check refuses only hold misses at FF. The setup figures at SS are
  reported, not judged.
- ``make flat-timing-case`` took out ``hold8949``, the first hold buffer on
  the three worst hold paths (the two worst have none), and kept the old
  SPEF. The check refused it with ``MISS hold
  u_agr0/u_scoreboard.g_ingress[3].u_ingress.send_data_q[2]$_DFF_P_/D slack
  -7.69 ps`` and the same in ``u_agr1``. The check also fails, as it must,
  on a missing endpoint file, one without its total line, an unparsed line or
  zero endpoints (tried by hand, not in make).
