Failed-peer mask ECO
====================

The frozen sources stay as they are. ``make eco-sources`` copies ``rtl/``,
``model/``, ``tb/``, ``formal/`` and ``design.json`` to ``build/eco/src`` and
applies the patches below there. A patch that needs an offset or fuzz stops
the target. The copy is redone when the content of a patch or a base file
changes.

==============================  ============================================================
file                            contents
==============================  ============================================================
``rtl.patch``                   ``FAIL_MASK_LO`` and ``FAIL_MASK_HI`` with their decode and
                                read-back, the three-cycle mask write with its hold pulse and
                                the ``DONE`` hold in the register block, the descriptor wait
                                and the open-posts report in the post unit, each bank's hold
                                flop and the mask OR ahead of the full detect and the missing
                                set, and the wiring through the scoreboard and the top
``model.patch``                 the mask in the reference model: register, read-back, rows
                                completed by the mask, ``DONE`` after the last post, and a
                                margin on ``CNT_TAG`` where a masked peer's record races the
                                completing record on another port
``formal.patch``                the bank pipeline model with the mask and the bank's hold,
                                run by ``make eco-model``
``tb.patch``                    the testbench cases of the mask, folded into the existing
                                runs, and a ``deadline_wrap`` run too long for the sign-off
                                bench (about two and a half minutes, outside CI), which
                                ``make eco-long-bench`` runs
``design.json``                 the patched design for the sign-off command
``agr_eco_func.sdc``            the two-cycle path of the mask, read after the functional SDC
``patch/agr_eco_regs.v``        the register-block and post-unit part of the patch, a module
                                whose ports are base nets at the patch points
``patch/synth.tcl``             its synthesis with the base's libraries and settings
``patch/plan.py``               the patch points, found by query in the base netlist
``patch/netlist.py``            the netlist reader and the cells' Liberty functions
``patch/edit.py``               the patch applied to a netlist model, and the edit as Tcl
                                lists for the database
``patch/verify.py``             random simulation of the patched base netlist against the
                                patched synthesis, ahead of the edit
``patch/implement.tcl``         the edit on the routed base database, placement in the rooms,
                                scan, incremental global route and repair of the new nets
                                (``make eco-implement``)
``patch/new_wire.tcl``          half-perimeter wire of the rerouted nets, for the wire goal
``patch/endpoint_slack.tcl``    every endpoint's setup slack at SS and hold slack at FF, and
``patch/slack_compare.py``      the endpoints that moved against the base
``edit.tcl``                    rooms, broadcast, clocks and scan enable, placement, scan
                                stitching and the ECO report
``mask_paths.tcl``              the mask's worst paths into each bank, for the reports
``spef_subset.py``              the base extraction without the nets that the ECO reroutes
``route.tcl``                   detailed route of the nets without wires on the ECO's guides,
                                fill, extraction and reports (``make eco-route``)
``timing.tcl``                  setup, hold and slew repair of the patch's nets on the route's
                                extraction, and a route of the nets whose pins changed, into
                                ``7_eco`` (``make eco-timing``)
``vt_fix.tcl``                  threshold-voltage swaps of the last setup misses on ``7_eco``,
                                in place, with every wire kept (run by ``make eco-timing``
                                after ``timing.tcl``)
``eco.mk``                      the targets above, ``eco-gds`` and the ECO's own checks
==============================  ============================================================

The physical ECO is a patch. The new logic of the register block and the
post unit is synthesized on its own, the bank's gates are placed by the edit,
and both are connected at patch points that ``patch/plan.py`` finds in the
base netlist. No base cell is removed or moved: every base cell stays locked
through legalization, new cells go to the room of their bank or the register
room, and only the nets whose pins changed lose their wires and are routed
again. The patched base netlist is simulated against the synthesis of the
patched RTL before the database is edited, and sign-off's ``equiv`` judges
the result. The new flops form scan segments in the ``eng_clk`` chains, and
the chain table is written again.

The ECO's sign-off configuration is ``signoff/agr_eco.toml``.

The pipeline model with the mask is cut to stay within five minutes. It has
three gens instead of four, the mask can name only one of the two peers, so
every member masked at once is not checked, and the register block's two
cycles ahead of a load are left out, so the bank's hold can come in any cycle.
Four gens took 285 s and a mask on both peers did not finish in 300 s.
