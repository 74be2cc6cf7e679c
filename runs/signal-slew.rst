Signal slew: margins from the measured estimate
===============================================

The first whole sign-off run found 22 pins on 5 signal nets over the 320 ps
slew limit at SS, worst 339.7 ps (run record *First whole sign-off run (routed database of commit e9a1a9e)*):

.. code-block:: text

   slew/func/SS fail: 22 pins over; worst _56292_/A 0.3397 ns (at most 0.32), _65019_/A1 0.3325 ns (at most 0.32)

Diagnosis
---------

The five nets, on the routed database, at SS:

==========  ====================================  =====  ==========  ==================  ==============
net         driver                                loads  routed um   estimate at place   routed slew
==========  ====================================  =====  ==========  ==================  ==============
_21293_     _56291_ (BUFx3, SLVT)                 10     187.8       182.6 to 273.9 ps   322.6 to 339.7
_26890_     _62505_ (BUFx2, RVT)                  10     135.4       306.6 ps            328.2 ps
_03118_     restamp_q[0] QN (SDFHx1, LVT)         4      118.8       303.0 ps            327.6 ps
net4377     place4378 (BUFx2, LVT)                4      226.0       299.2 ps            322.7 ps
net5404     place5405 (BUFx6f, SLVT), scan_en     85     85.0        249.6 ps            321.1 ps
==========  ====================================  =====  ==========  ==================  ==============

The electrical repair ran once, at placement, with no margin, and the flow
did not repair slew again after the tree or at global route. The placement
estimate left these pins just under the limit, and the routed wire added 7 to
29%. Global route was run again on the tree's database and every input pin
read at SS with its estimate and with the routed SPEF: of the 596 pins over
250 ps after routing, the median read 13% above the global-route estimate
and the worst 57%, all of the latter on one 83-load net whose routed tree
differs from the estimated one.

Fixes
-----

- repair_design at placement runs with a slew margin of 30%
  (``slew_margin_place``), so no pin is left above 246 ps there.
- The global-route stage runs repair_design again, with a margin of 20%
  (``slew_margin_route``), before its timing repair. test_mode is freed for
  both, as before, so the test-pin nets stay buffered.
- A fanout limit of 32 in the repair was tried to mend the estimate of large
  nets. It split the merge path's nets into chains of small buffers and took
  the full-detect path to +7.9 ps at the tree stage, so it was dropped.

Result
------

The placement stage's repair took the pins named above below 246 ps there,
and the global-route stage's repair found 9 nets over its aim and added 12
buffers. After routing:

=================================  =======================  =======================
signal slew at SS, sign-off        first sign-off run       closure run
=================================  =======================  =======================
pins over 320 ps                   22 on 5 nets             0
worst pin                          339.7 ps (_56292_/A)     286.8 ps (place4408/A)
worst pin at TT / FF               317.6 / 308.5 ps         261.8 / 272.6 ps
=================================  =======================  =======================

The 83-load net of the diagnosis is not split, so its routed slew still
runs ahead of the estimate; it stays under the limit in this run but is
not bounded by the margin.
