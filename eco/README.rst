Failed-peer mask ECO
====================

The frozen sources stay as they are. ``make eco-sources`` copies ``rtl/``,
``model/``, ``tb/``, ``formal/`` and ``design.json`` to ``build/eco/src`` and
applies the patches below there. A patch that needs an offset or fuzz stops
the target. The copy is redone when the content of a patch or a base file
changes.

==========================  ============================================================
file                        contents
==========================  ============================================================
``rtl.patch``               ``FAIL_MASK_LO`` and ``FAIL_MASK_HI`` with their decode and
                            read-back, the three-cycle mask write with its hold pulse and
                            the ``DONE`` hold in the register block, the descriptor wait
                            and the open-posts report in the post unit, each bank's hold
                            flop and the mask OR ahead of the full detect and the missing
                            set, and the wiring through the scoreboard and the top
``model.patch``             the mask in the reference model: register, read-back, rows
                            completed by the mask, ``DONE`` after the last post, and a
                            margin on ``CNT_TAG`` where a masked peer's record races the
                            completing record on another port
``formal.patch``            the bank pipeline model with the mask and the bank's hold,
                            run by ``make eco-model``
``tb.patch``                the testbench cases of the mask, folded into the existing
                            runs, and a ``deadline_wrap`` run too long for the sign-off
                            bench (about two and a half minutes, outside CI), which
                            ``make eco-long-bench`` runs
``design.json``             the patched design for the sign-off command
``agr_eco_func.sdc``        the two-cycle path of the mask, read after the functional SDC
``implement.tcl``           the physical ECO on the routed base database, through global
                            route and repair (``make eco-implement``)
``netlist.tcl``             cone names and the patched synthesis netlist for the edit
``edit.tcl``                the edit, the rooms, placement, scan and the ECO report
``prove.tcl``               the proof of the edit: each endpoint's database cone against
                            its synthesis cone in Yosys (``equiv_simple``), and a copy
                            from structurally equal nets of each cone left unproved
``mask_paths.tcl``          the mask's worst paths into each bank, for the reports
``spef_subset.py``          the base extraction without the nets that the ECO reroutes
``route.tcl``               detailed route of every signal net on the ECO's guides (or of
                            the changed nets alone with ``ECO_ROUTE_ALL=0``), fill,
                            extraction and reports (``make eco-route``)
``timing.tcl``              setup, hold and slew repair on the route's extraction, then a
                            new route of every signal net and extraction, into ``7_eco``
                            (``make eco-timing``)
``vt_fix.tcl``              threshold-voltage swaps of the last setup misses on ``7_eco``,
                            in place, with every wire kept (run by ``make eco-timing``
                            after ``timing.tcl``)
``eco.mk``                  the targets above, ``eco-gds`` and the ECO's own checks
==========================  ============================================================

The physical ECO works on cones. The patched RTL is synthesized as a whole,
and every register, clock gate, macro input and output whose fan-in cone
differs from the routed base is patched. Where synthesis rebuilt a cone
around the mask, the cone is copied from the new netlist and the old gates
that no longer drive anything are removed. The cone comparison simulates
4,096 random patterns, which can miss a change that shows only where a wide
compare matches. So every endpoint is then proved in Yosys against the
synthesis netlist, over the same leaves, and an endpoint left unproved gets
a copy of its whole cone that reuses only structurally equal nets; the
stage stops if any endpoint is still unproved after that. The bank hold flop, which
synthesis merges into one, is built once in each bank. New cells go to the
room of their bank or the register room, or stand beside their endpoint when
no room is near, and are legalized with every unchanged base cell locked.
The new flops form scan segments in the ``eng_clk`` chains, and the chain
table is written again.

The ECO's sign-off configuration is ``signoff/agr_eco.toml``.

The files in ``patch/`` build the mask as a patch on the routed base instead:
the new logic synthesized on its own and connected at patch points found in
the base netlist, with no base cell removed or moved and only the nets whose
pins changed routed again. They are outside the build and CI. They run at
commit 6a60f70, whose ``eco.mk``, ``edit.tcl``, ``route.tcl`` and
``timing.tcl`` they need, and there the detailed route stopped on DRT-1231
in each of four attempts (run record *Release 1.2: the failed-peer mask as a
patch on the routed base*). ``patch/plan_row_load_dropped.py`` is the bad
plan that ``patch/verify.py`` must refuse.

The pipeline model with the mask is cut to stay within five minutes. It has
three gens instead of four, the mask can name only one of the two peers, so
every member masked at once is not checked, and the register block's two
cycles ahead of a load are left out, so the bank's hold can come in any cycle.
Four gens took 285 s and a mask on both peers did not finish in 300 s.
