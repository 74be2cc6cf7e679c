Release 1.1.1: the frozen outline set by the flow
=================================================

The specification freezes the outline that 52% utilization gave at RTL
freeze (commit 9bc308c): a die of 272.16 x 136.08 um and a core of 267.84 x
131.76 um, which never changes, so that the south-edge pins stay where the
transaction layer's bundles meet them. Up to release 1.1 the flow did not
hold it. ``flow/settings.tcl`` left ``frozen_die_height`` empty, so the
floorplan sized the die from the synthesized cell area on every run and
rounded its height up to a multiple of 2.16 um. The floorplan check refused
only a die or core larger than the frozen one, and the locked goal
``die_area_um2`` had only a maximum.

The raw height at freeze is 134.40 um, which rounds up to 136.08 um, and
the step below, 133.92 um, lies only 0.48 um lower. A synthesis about 1.5%
smaller would have given a die of 267.84 x 133.92 um with every check and
sign-off passing, and ``flow/pins.tcl`` would have moved each of the 780
south pins by up to about 4.3 um.

The fix
-------

- ``flow/settings.tcl`` sets ``frozen_die_height`` to 136.08 um, and
  ``flow/floorplan.tcl`` takes the outline from it. It stops when the
  setting is empty, and it still reports the planned cell area against the
  outline.
- ``scripts/check_floorplan.py`` refuses any die other than 272.16 x 136.08
  um at the origin and any core other than 267.84 x 131.76 um centred in it.
- ``tests/cases/outline_shrunk.tcl`` sets a copy of the global placement
  database to the 267.84 x 133.92 um die above, with its core at the same
  margins. ``make floorplan-shrunk-case`` and the sign-off fault
  ``outline_shrunk`` pass only when the check refuses it as not the frozen
  outline.
- The locked limits now give ``die_area_um2`` a minimum of 37,035.52 um2
  beside the maximum of 37,035.54 um2.

The case was run on the global placement database of a build of commit
b8acca7 before and after the change to the check. The check of b8acca7
refused the shrunk copy (exit 1), but only with ten misses of macros that
leave the smaller core, and with no miss of the outline, so the case target
would have read "refused for another reason" and failed. The changed check
refuses it with:

.. code-block:: text

   MISS die 267.84 x 133.92 um at (0.00, 0.00) is not the frozen 272.16 x 136.08 um at the origin
   MISS core 263.52 x 129.60 um at (2.16, 2.16) is not the frozen 267.84 x 131.76 um at (2.16, 2.16)

Main had carried the ECO scripts of the patch method of release 1.2 (run
record *Release 1.2: the failed-peer mask as a patch on the routed base*),
whose detailed route has not completed, so ``make signoff`` there could not
rebuild the delivered database. The same commit, 3262007, puts the ECO
scripts and ``signoff/agr_eco.toml`` of release 1.1 (commit b8acca7) back
into the build. The patch scripts stay in ``eco/patch`` outside the build
and CI, and they run at commit 6a60f70.

Run from an empty build folder at commit 3262007
------------------------------------------------

A fresh clone of commit 3262007, with ``build/`` linked to an empty folder
under /var/cache, started one command at 07:23 UTC on 2026-12-25:

.. code-block:: text

   make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record

Beside it ran a CI check of the same commit at ``nice 19`` (``.ci/run``,
status 0 after 621 s) and a build of commit b8acca7 through global route at
eight threads (at ``nice`` 5 and 15), for the comparison below.

- Base stage times (``stage_times.txt``): synthesis 86 s, floorplan 20,
  global place 373, placement 62, clock tree 224, global route 530,
  detailed route 4,538, final 121, repair ECO 405, GDS 10.
- The floorplan report reads a die of 272.16 x 136.08 um and a core of
  267.84 x 131.76 um, as before. The synthesized netlist and every database,
  DEF, guide and report from synthesis to global route equal those of the
  b8acca7 build (``cmp``; only ``stage_times.txt`` differs): ``1_synth.v``,
  ``2_floorplan``, ``3_1_global``, ``3_place``, ``4_cts`` and
  ``5_1_global_route``, with ``scan_chains.txt``.
- The later stages were first compared with the figures that release 1.1's
  record gives for its run (run record *Release 1.1: hold margin for flat
  timing in the chip*), and later by ``cmp`` (section *Databases past global
  route*). The detailed route read 2,631 violations after its second pass
  and 0 at the end. The final report gives setup +13.2 ps at SS, hold
  +1.8 ps at FF, 65,594 cells and 8,927.2 um2, and the repair ECO made 32
  functional swaps (hold at FF +1.5 to +8.2 ps) and 10 shift swaps, each as
  in release 1.1.
- ECO stage times: synthesis 106 s, implement 1,294, route 4,503, timing
  4,619, threshold-voltage stage with both shift sessions 343. The edit
  added 4,238 cells and removed 2,223 before repair, the route read 27,104,
  4,945, 3,461, 195, 1 and 0 violations by pass, and its extraction setup
  -198.9 ps at SS and hold +6.6 ps at FF. The timing stage's route read
  27,796, 5,237, 3,924, 161, 14, 1 and 0, and ``7_eco`` setup +0.3 ps and
  hold +8.9 ps. The threshold-voltage stage swapped ``eco_cell_5424``
  (``AND2x2`` RVT to SLVT, setup +10.4 ps), and the shift session swapped
  bank 1's ``bypass_q[29]`` and ``bypass_q[31]`` (+6.6 and +7.9 to +12.9
  and +14.5 ps). The final report gives 69,084 cells, 9,336.8 um2,
  utilization 51.9% and SLVT 11.0%. Each figure is release 1.1's.
- The layout picture of this run's ``7_eco``, drawn by
  ``openroad -python flow/layout_picture.py``, is the same file as
  ``layout-eco-1.1.png`` (``cmp``).
- The own checks passed at both levels (scan shift through 16 chains,
  four-state simulation, targets, floorplan check; the ECO's against the
  base). The targets check on the ECO database: worst clock pin slew at SS
  44.9 ps over 1,374 leaf nets, ``eng_clk`` flops' mean insertion delay
  386.7 ps, its 1,221 port flops from 339.1 to 411.6 ps and within 47.6 ps
  of the mean (limit 62.5 ps). The hand-off views passed their check ("13
  views of build/handoff pass").
- ``make flat-timing`` on this run's hand-off views, in both modes: hold
  inside a copy read at most 1.32 ps worse flat at FF (43 endpoints over 0.5
  ps, all in ``hclk``), setup at most 3.11 ps worse at SS in the shift mode,
  and no hold miss inside either copy (worst +8.79 ps functional, +8.02 ps
  shift). Its check passed, and ``flat-timing-case`` refused the netlist
  with ``hold9436`` bypassed. These are release 1.1's figures.

Sign-off
--------

The two sign-off runs inside the command, side by side with ``--record``:

.. code-block:: text

   figures: ... synth_cells=53214 ... cell_area_um2=8749.9 wire_length_um=4.7655e+05 power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.008062 ...
   SIGNOFF PASS agr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=53998 ... cell_area_um2=9159.4 wire_length_um=6.321e+05 power_mw=76.343 period_ns=1.25 setup_slack_ns=0.010401 hold_slack_ns=0.008016 ... multicycles=3
   SIGNOFF PASS agr_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The base level's ``faults`` check planted the new ``outline_shrunk`` beside
the other four, and the check refused it ("the command exited with 1 and
printed 'is not the frozen'"). The ``goals`` check holds ``die_area_um2``
to the new range at both levels. ``runs/signoff.csv`` as this run wrote it
equals the file of release 1.1 (``cmp``). The ECO database by mode and
corner (sign-off's slack figures, ps) is release 1.1's too:

=========  ==========  ==========  ==========
mode       setup SS    hold FF     hold TT
=========  ==========  ==========  ==========
func       +10.4       +8.9        +18.4
shift      +861.0      +8.0        +16.3
=========  ==========  ==========  ==========

The command ended at 13:07 UTC, 5 h 44 min after it started, with both
verdicts SIGNOFF PASS and no failed part in its log.

Release checks on the same build, side by side from 13:12 UTC:
``signoff run signoff/agr.toml -j 7 --release --out build/signoff-release``
and ``signoff run signoff/agr_eco.toml -j 7 --release --out
build/signoff-release-eco``, with the same figures as above:

.. code-block:: text

   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS agr_eco: 31 passed; not applicable: antenna, rebuilt, levels

Databases past global route
---------------------------

After the sign-off, the b8acca7 build beside this run was taken on from its
global route to the ECO's GDS, at the same thread counts, 14:24 to 18:33 UTC
(the first 12 minutes beside a CI check):

.. code-block:: text

   make eco-gds AGR_THREADS=8 ECO_THREADS=14

Its stage times were: detailed route 4,574 s, final 93, repair ECO 307, GDS
8, ECO synthesis 129, implement 1,373, route 3,997, timing 4,112 and
threshold-voltage stage 293. Every file of both levels equals this run's
(``cmp``):

- base: ``5_route``, ``6_final`` and ``7_eco`` (database, DEF and netlist)
- ECO: ``1_synth.v``, ``5_eco_edit.odb``, ``5_eco_groute`` (database,
  guide and netlist), ``6_eco_route`` and ``7_eco`` (database, DEF and
  netlist), ``7_eco_repair.odb``, ``7_eco.vt``, ``eco_touched_nets.txt`` and
  ``scan_chains.txt``
- the 50 base and 26 ECO report files, apart from ``stage_times.txt``

The SPEF files differ only in their ``*DATE`` line. The GDS files differ only
in the dates of the library header and the 191 structure headers. With those
dates set to zero, both GDS files hash alike.

Not done
--------

- The sign-off, the hand-off views and flat timing were not run on the
  b8acca7 build, since its databases equal this run's.
