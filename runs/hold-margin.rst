Hold: measured margin and fewer hold buffers
============================================

The first whole sign-off run missed hold at FF on three D inputs of bank 2's
arm registers, by at most 3.65 ps (run record *First whole sign-off run (routed database of commit e9a1a9e)*):

.. code-block:: text

   hold/func/FF: -0.00365 ns (at least 0), u_scoreboard.stage_tag_q[7]$_DFF_P_/QN to
   u_scoreboard.g_bank[2].u_bank.arm_index_q[7]$_DFF_P_/D; 3 of 23588 endpoints miss

Diagnosis
---------

The flow's own final report, which reads the routed SPEF with ``read_spef
-corner`` for each corner, gave -3.7 ps on the same endpoints, so the flow
and sign-off agree on the routed database. The gap lies between global route
and the routed extraction. Global route was run again on that tree's
database and every D and SI input timed at FF on both, with the global-route
estimate and with the routed SPEF. On the 14,039 endpoints that global route
put between +8 and +40 ps, which its repair leaves alone, the routed figure
was lower by up to 15.4 ps, 11.4 ps at the worst thousandth and 6.2 ps at
the worst hundredth. The worst of them are ingress send registers and bank 2's
arm registers, whose clock came over the long leaf wire of
the run record *Clock leaves beside their registers*. The repair aimed at +8 ps, so any endpoint that it
brought to just above +8 ps could end below zero.

Hold buffers were about a tenth of the cells: 6,157 after the tree. Tracing
each chain of them from its start to its end on the tree's database:

============================================  ================
chain from and to                             buffers (stages)
============================================  ================
register QN to the next SI, across branches   3,613
register QN to the next SI, same branch       113
input port to logic                           1,327
register to logic                             691
logic to register D                           629
logic to logic                                388
logic to SRAM write data                      121
logic to register SI                          21
============================================  ================

Most of them sit on shift paths between a register on a gated branch and
one on a free branch, whose clocks the tree balances only coarsely (skew of
about 250 ps at SS between the earliest clock gate and the latest register).
The chains were stitched strictly west to east within horizontal bands, so
neighbours on a chain came from different branches.

Fixes
-----

- Scan stitching (``flow/scan_stitch.tcl``) keeps the registers of one
  clock branch together within each band, branches west to east by their
  mean position, so a chain crosses between branches once per branch.
- The hold repair at global route aims at +15 ps (``hold_margin_route``),
  the measured gap. The repair after the tree keeps +8 ps
  (``hold_margin_cts``), since global route repairs again.
- Hold repair after the tree runs with the resizer's default limit of 20% of
  the instances. The 40% that the settings had allowed was set when the tree
  needed 16,291 buffers, before the early SRAM clocks.

Result
------

==========================================  ==================  ==================
                                            first sign-off run  closure run
==========================================  ==================  ==================
hold buffers after the tree                 6,157               2,815
hold buffers added at global route          333                 1,798
hold at FF after global route repair        +8 ps aimed         +14.5 ps
hold at FF, flow's final report             -3.7 ps             +1.8 ps
hold at FF, sign-off                        -3.65 ps, 3 miss    +1.79 ps, none
hold at TT / SS, sign-off                   +6.1 / +14.4 ps     +9.4 / +16.2 ps
==========================================  ==================  ==================

The chains within branches took 54% of the hold buffers away after the tree,
and the wider margin at global route added 1,465 more there than before, so
the total fell from 6,490 to 4,613 (6.9% of the 66,205 cells at that stage,
against 9.7%). The worst hold endpoint at FF is now
``u_scoreboard.g_bank[1].u_bank.arm_word_q[20]``, fed from
``stage_word_q[20]``, at +1.8 ps. The hold repair after the tree needed no more than the
resizer's default share, so the flow no longer sets one.

The hold margin was judged only at global route and after routing. The port
inputs (1,327 buffer stages before) and the SRAM inputs were not changed.
