Runs
====

One row per stage of each run that decided something. Slack is at SS for
setup and at FF for hold, in ps, from the flow's own reports at that stage
(parasitics estimated from placement before routing). Area is standard-cell
area. The records beside this file give the cause and the fix.

=============================  ==============  =======  ========  ========  ========  =========  ==================
run                            stage           WNS      TNS       hold WNS  overflow  DRC count  area (um2)
=============================  ==============  =======  ========  ========  ========  =========  ==================
eight banks (bank-count)       synthesis       —        —         —         —         —          60,817 cells
six banks (trial-placement)    synthesis       —        —         —         —         —          7,162.8
six banks (trial-placement)    global place    +136.7   0         -10.5     —         —          8,089.7
six banks (trial-placement)    placement       +118.4   0         -10.5     —         —          8,094.7
six banks (first-route)        clock tree      -1.0     -1.0      +12.4     —         —          9,599.0
six banks (first-route)        global route    -5.2     -76.2     -3.2      0         —          9,599.0
six banks (first-route)        detailed route  —        —         —         —         0          —
six banks (first-route)        final           +24.9    0         +7.2      —         0          9,625.5
bypass fix (placement-9bc)     synthesis       —        —         —         —         —          7,137.8
bypass fix (placement-9bc)     placement       +177.1   0         -10.0     —         —          8,054.6
bypass fix (cts-9bc)           clock tree      stopped  —         -23.8     —         —          +5.0% hold buffers
bypass fix (cts-9bc), 40%      clock tree      +22.2    0         -24.4     —         —          9,633.4
early SRAM clocks (cts-sram)   placement       +157.5   0         -9.8      —         —          8,125.8
early SRAM clocks (cts-sram)   clock tree      +53.7    0         +4.1      —         —          8,965.8
early SRAM clocks (f-signoff)  global route    +23.5    0         -15.4     0         —          8,965.8
early SRAM clocks (f-signoff)  detailed route  —        —         —         —         0          —
early SRAM clocks (f-signoff)  final           +89.8    0         -3.7      —         0          8,990.1
early SRAM clocks (f-signoff)  sign-off        +92.6    0         -3.65     —         0          8,812.7
fanout limit (signal-slew)     clock tree      +7.9     0         +1.7      —         —          8,863.2
all buffers moved (clock-l.)   clock tree      +4.4     0         +6.4      —         —          8,854.5
closure (closure-signoff)      placement       +153.0   0         -10.1     —         —          8,193.7
closure (closure-signoff)      clock tree      +8.7     0         +6.5      —         —          8,793.2
closure (closure-signoff)      global route    +2.1     0         +14.5     0         —          8,927.2
closure (closure-signoff)      detailed route  —        —         —         —         0          —
closure (closure-signoff)      final           +13.2    0         +1.8      —         0          8,927.2
closure (closure-signoff)      repair ECO      +13.2    0         +1.8      —         0          8,927.2
closure (closure-signoff)      sign-off        +13.2    0         +1.79     —         0          8,749.9
release base (eco-physical)    sign-off        +13.2    0         +1.79     —         0          8,749.9
mask ECO (eco-physical)        edit            +13.2    0         -27.5     —         —          +185.0
mask ECO (eco-physical)        global route    +13.2    0         +0.9      —         —          +329.1
mask ECO (eco-physical)        detailed route  —        —         —         —         10,154     —
mask ECO spread (eco-phys.)    global route    +13.2    0         +0.9      —         —          +336.4
mask ECO spread (eco-phys.)    detailed route  —        —         —         —         0          —
mask ECO spread (eco-phys.)    route extract.  -199.9   -4,094.3  -0.1      —         0          9,263.7
mask ECO spread (eco-phys.)    timing repair   +15.4    0         +3.0      —         stopped    —
mask ECO full reroute (e-p.)   timing repair   +40.3    0         +5.2      —         —          —
mask ECO full reroute (e-p.)   7_eco extract.  +24.7    0         +3.9      —         0          9,285.6
mask ECO full reroute (e-p.)   sign-off        +24.7    0         +3.9      —         0          —
release build (release-1.0)    sign-off        +13.2    0         +1.79     —         0          8,749.9
mask ECO proof (release-1.0)   edit            -109.9   -7,821.7  -25.1     —         —          +217.1
mask ECO proof (release-1.0)   global route    +13.2    0         +0.9      —         —          +387.0
mask ECO proof (release-1.0)   detailed route  —        —         —         —         0          —
mask ECO proof (release-1.0)   route extract.  -160.3   -6,551.9  -6.8      —         0          9,314.2
mask ECO proof (release-1.0)   timing repair   +40.3    0         +5.4      —         —          —
mask ECO proof (release-1.0)   7_eco extract.  +20.1    0         +2.6      —         0          9,338.3
mask ECO proof (release-1.0)   sign-off        +20.1    0         +3.7      —         0          9,161.0
mask ECO clock (release-1.0)   edit            -109.9   -7,821.7  -25.1     —         —          +217.2
mask ECO clock (release-1.0)   global route    +13.2    0         +0.1      —         —          +386.2
mask ECO clock (release-1.0)   detailed route  —        —         —         —         0          —
mask ECO clock (release-1.0)   route extract.  -197.1   -8,067.9  +1.1      —         0          9,313.4
mask ECO clock (release-1.0)   timing repair   +29.2    0         +5.2      —         —          —
mask ECO clock (release-1.0)   7_eco extract.  -31.9    -31.9     +3.7      —         0          9,336.7
mask ECO clock (release-1.0)   Vt swaps        +5.2     0         +3.3      —         0          9,336.7
mask ECO clock (release-1.0)   sign-off        +5.2     0         +3.4      —         0          9,159.3
empty folder (release-1.0)     base sign-off   +13.2    0         +1.79     —         0          8,749.9
empty folder (release-1.0)     Vt swaps        +5.2     0         +3.3      —         0          9,336.7
empty folder (release-1.0)     sign-off        +5.2     0         +3.4      —         0          9,159.3
1.1 work, 3127cf2 (rel.-1.1)   repair ECO      +13.2    0         +8.2      —         0          8,927.2
1.1 work, 3127cf2 (rel.-1.1)   base sign-off   +13.2    0         +3.43     —         0          8,749.9
1.1 work, bd744ad (rel.-1.1)   repair ECO      +13.2    0         +8.2      —         0          8,927.2
1.1 work, bd744ad (rel.-1.1)   base sign-off   +13.2    0         +8.06     —         0          8,749.9
1.1 work, 3127cf2 (rel.-1.1)   ECO route ext.  -198.9   -8,306.8  +6.6      —         0          9,317.1
1.1 work, 3127cf2 (rel.-1.1)   7_eco extract.  +0.3     0         +8.9      —         0          9,336.8
1.1 work, 3127cf2 (rel.-1.1)   Vt swaps        +10.4    0         +8.9      —         0          9,336.8
1.1 work, 594f92c (rel.-1.1)   base sign-off   +13.2    0         +8.06     —         0          8,749.9
1.1 work, 594f92c (rel.-1.1)   ECO route ext.  -198.9   -8,306.8  +6.6      —         0          9,317.1
1.1 work, 594f92c (rel.-1.1)   7_eco extract.  +0.3     0         +8.9      —         0          9,336.8
1.1 work, 594f92c (rel.-1.1)   Vt swaps        +10.4    0         +8.9      —         0          9,336.8
1.1 work, 594f92c (rel.-1.1)   sign-off        +10.4    0         +8.02     —         0          9,159.4
release b8acca7 (rel.-1.1)     base sign-off   +13.2    0         +8.06     —         0          8,749.9
release b8acca7 (rel.-1.1)     sign-off        +10.4    0         +8.02     —         0          9,159.4
mask patch (rel.-1.2)          edit            +13.2    0         -25.3     —         —          +1,162 cells
mask patch (rel.-1.2)          global route    +13.2    0         -0.0      —         —          +1,386 cells
mask patch (rel.-1.2)          detailed route  stopped  —         —         —         2,637      —
outline fixed (rel.-1.1.1)     final           +13.2    0         +1.8      —         0          8,927.2
outline fixed (rel.-1.1.1)     repair ECO      +13.2    0         +8.2      —         0          8,927.2
outline fixed (rel.-1.1.1)     ECO route ext.  -198.9   -8,306.8  +6.6      —         0          9,317.1
outline fixed (rel.-1.1.1)     7_eco extract.  +0.3     0         +8.9      —         0          9,336.8
outline fixed (rel.-1.1.1)     Vt swaps        +10.4    0         +8.9      —         0          9,336.8
outline fixed (rel.-1.1.1)     base sign-off   +13.2    0         +8.06     —         0          8,749.9
outline fixed (rel.-1.1.1)     sign-off        +10.4    0         +8.02     —         0          9,159.4
=============================  ==============  =======  ========  ========  ========  =========  ==================

Hold at placement is not repaired; the flow repairs hold after the clock
tree. The detailed-route rows are the router's own count at its end (20,720
and 18,958 after its first pass). The final rows are the flow's own report on
extracted parasitics. The sign-off rows are the sign-off command's, whose cell
area leaves out fillers, decaps and taps; ``f-signoff`` stands for
the run record *First whole sign-off run (routed database of commit e9a1a9e)*. Rows before the final stage read their slack
with ``scan_en`` free, as the repair stages do, so their worst paths can be
shift paths that sign-off does not time in the functional mode; the global-route row of the closure run is
after its repair. ``clock-l.`` stands for the run record *Clock leaves beside their registers*, and the
hold record is *Hold: measured margin and fewer hold buffers*. The mask ECO's rows read the new and
rerouted nets on global-route estimates and every other net on its base
extraction; their area is the change in standard-cell area, and the edit row
is before repair. Its detailed-route row is the count after the router's
second pass, before it stopped on DRT-1231 and started again. The release
1.2 rows read the same way; its detailed-route row is the count after the
second pass of the third attempt. The spread
rows are the committed placement; the route-extraction row is the flow's
report on the route's extraction (area there is the whole standard-cell area),
and the timing-repair row is the repair's own estimate before its
incremental route, which stopped twice on DRT-1231. The full-reroute rows are the timing stage's second
run (commit d6c7b3e): the repair's estimate, the flow's report on the
extraction of ``7_eco``, and the sign-off command's slack, in a run that
ended SIGNOFF FAIL on equivalence, gate-level simulation, power, IR and
faults (run record *Failed-peer mask ECO on the routed base design, and the release run*). The rows of the release build
(run record *Release build: base and failed-peer mask ECO with the proof of the edit*) read the same way; its ``7_eco`` extraction row is the
timing stage's database, and its sign-off ended SIGNOFF FAIL on ``faults``
alone. The ``clock`` rows are that build's second ECO database, with the
mask clock gates on a branch buffer of their own; its ``Vt swaps`` row is
the flow's report after the threshold-voltage stage, on the database that
sign-off read. The ``empty folder`` rows are one ``make signoff`` from a fresh clone
and an empty build folder (section *Release run from an empty build
folder*), whose stage reports equal those of the rows above.

The ``1.1 work`` rows are from the run record *Release 1.1: hold margin for flat timing in the chip*: the
repair ECO rows are the flow's report, which reads the functional mode with
``scan_en`` free; the base sign-off rows are ``signoff run --release``, whose
hold figure is the worst of both modes (+3.43 ps at 3127cf2 was the shift
mode's SRAM bypass registers, which the flow's sessions did not time). The
ECO route row is the flow's report on the route stage's extraction of the
ECO at 3127cf2, before its timing stage, and the ``7_eco`` row the
timing stage's extraction, before the threshold-voltage stage. The
594f92c rows are the build of section *Both levels at commit 594f92c*, on
the base of the 3127cf2 run with the repair ECO made again; their sign-off
rows are ``signoff run --record`` (hold the worst of both modes, +8.02 ps
the ECO database's shift mode after its two shift swaps). The ``release b8acca7`` rows are the
sign-off command's ``--record`` runs inside the ``make signoff`` from an empty
build folder at b8acca7 (section *Run from an empty build folder at commit
b8acca7*), the commit of release 1.1. The ``outline fixed`` rows are the
flow's reports of the ``make signoff`` from an empty build folder at commit
3262007 (run record *Release 1.1.1: the frozen outline set by the flow*),
read as the release 1.1 rows above, and its sign-off rows the sign-off
command's ``--record`` runs in that command.

Releases
--------

Each release is named by its commit; a tag, where one exists, is an
addition.

=======  =========  ==========================================================
release  commit     what ran
=======  =========  ==========================================================
1.0      8ed8de7    one ``make signoff`` from a fresh clone and an empty build
                    folder at 41a3e9b (SIGNOFF PASS agr, 29; SIGNOFF PASS
                    agr_eco, 30), then ``--release`` at both levels at e85de37
                    (SIGNOFF PASS agr, 30; SIGNOFF PASS agr_eco, 31)
                    (run record *Release build: base and failed-peer mask ECO
                    with the proof of the edit*)
1.1      b8acca7    one ``make signoff`` from a fresh clone and an empty build
                    folder at b8acca7 (SIGNOFF PASS agr and agr_eco with
                    ``--record``), then ``--release`` at both levels on that
                    build (SIGNOFF PASS agr, 30; SIGNOFF PASS agr_eco, 31)
                    (run record *Release 1.1: hold margin for flat timing in
                    the chip*)
1.1.1    3262007    one ``make signoff`` from a fresh clone and an empty build
                    folder at 3262007 (SIGNOFF PASS agr, 29, and agr_eco,
                    30, with ``--record``), then ``--release`` at both
                    levels on that build (SIGNOFF PASS agr, 30; SIGNOFF
                    PASS agr_eco, 31) (run record *Release 1.1.1: the
                    frozen outline set by the flow*)
=======  =========  ==========================================================

Base design before release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base design was closed in the run record *Closure run: make signoff
from an empty build folder (commit 2c5b221)*. The three misses of its first
whole run were fixed where they arose, each in a run record of its own
(*Clock leaves beside their registers*, *Hold: measured margin and fewer
hold buffers* and *Signal slew: margins from the measured estimate*).

Release 1.0
~~~~~~~~~~~

The release build started with ``build/`` linked to an empty folder and
rebuilt every stage from committed files, as separate make invocations in
one checkout. ``make eco AGR_THREADS=8`` made the base (5,842 s, at commit
392b855), and the ECO stages followed at fourteen threads. The first ECO
database failed sign-off on ``faults`` alone, because the mask clock gates'
clock pins read up to 69.7 ps of slew at SS, over the flow's own 60 ps leaf
bound. The edit now gives the gates a ``BUFx4`` branch buffer of their own
(commit 26eb66c), and ``make eco-gds ECO_THREADS=14`` made the ECO stages
again on the same base. That left one setup miss at SS (-31.9 ps, at the
enable of a bank full queue's clock gate). A new stage on the routed
database fixed it by threshold-voltage swaps alone (``eco/vt_fix.tcl``, 41
cells to SLVT, +5.2 ps, no wire changed). The first version of that stage
extracted parasitics before it wrote the database, which drops the wires'
patches, and the ECO level then failed routing, DRC and LVS. Commit b15094b
fixed it.

One ``make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record``
from a fresh clone of commit 41a3e9b, with ``build/`` linked to an empty
folder, then repeated all of this in 4 h 26 min and gave the same databases
(section *Release run from an empty build folder* of the record). It made
every stage of both levels to GDS, the hand-off views, the own checks and
the sign-off of both levels. Every stage's report and DEF equal those of
the earlier release build, and the sign-off figures equal
``runs/signoff.csv``. In the same build, ``make signoff
SIGNOFF_FLAGS=--release`` at commit e85de37 ran no stage again, since the
changes since 41a3e9b (the ECO bench's long run and its planted fault, and
docs) touch no stage input. Its verdicts are in the table above. Release
1.0 is commit 8ed8de7, the commit that records these runs.

The release build closed three items:

- The ECO's final netlist matches the patched RTL. The edit had decided by
  random simulation (4,096 patterns) whether a cone changed, which missed
  changes that show only where a wide compare matches (63 slot busy flags
  and the response FIFO's error bit). Every endpoint is now proved in Yosys
  against the patched synthesis, and an unproved one takes a structural copy
  of its cone (``eco/prove.tcl``). The proof left exactly those 65 endpoints
  unproved after the simulated check had passed them, and proved all 12,923
  after the copies.
- Clock slew at the mask. The four clock gates are ``ICGx5`` in place of
  ``ICGx2`` (the 64 mask flops read 80.3 ps at SS before), and they hang on
  a ``BUFx4`` of their own (their own clock pins read 69.7 ps at SS before,
  59.6 ps now).
- The last setup miss of the ECO's route, by threshold-voltage swaps on the
  routed database.

The layout picture of release 1.0's ECO database is ``layout-eco.png``
beside this file.

Release 1.1
~~~~~~~~~~~

The specification's limits gained the goal ``hold_slack_ns`` >= 6 ps
(specification, section *Clocks*), which both levels of release 1.0 miss
(+1.8 and +3.4 ps). The run record *Release 1.1: hold margin for flat
timing in the chip* gives the work toward it.

- The base's repair ECO brings hold at FF to 8 ps by threshold-voltage
  swaps on the routed database, with no cell or wire added
  (``flow/hold_swaps.tcl``, commit 003711e). Hold buffers with the neighbour
  reroute were tried first and stopped twice on DRT-1231 at pins no change
  touched.
- The ECO's timing stage repairs hold to 10 ps before its route, and its
  threshold-voltage stage swaps to 8 ps at FF and reads the extraction ahead
  of the constraints. The mask clock gates' branch buffer stands at their
  centre (commit 3127cf2).
- The kit's clock gate passes no edge in OpenSTA with ENA held at 1, so the
  flow's sessions left the SRAM bypass registers untimed in the shift mode,
  where sign-off times them. The base of a fresh 3127cf2 run ended SIGNOFF
  FAIL agr on ``goals`` alone (+3.4 ps in shift). Commit bd744ad adds a
  shift-mode swap session at both levels (``flow/hold_shift.tcl``), and the
  hold probe (77d91de) and the flat timing (893bd6e) read the same views.
- Both levels were signed off under the goal on a build of commit 594f92c.
  ``make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record`` gave
  SIGNOFF PASS agr (29 passed, hold +8.06 ps, setup +13.18 ps) and SIGNOFF
  PASS agr_eco (30 passed, hold +8.02 ps, setup +10.40 ps), and ``signoff
  run --release`` on the same build gave SIGNOFF PASS agr (30 passed) and
  SIGNOFF PASS agr_eco (31 passed). The ECO stages, the hand-off views, the
  own checks and both sign-off runs were made in that command. The base
  stages through the final report were those of the 3127cf2 run from an
  empty folder, whose content stamps were unchanged, and the base's repair
  ECO was made again.
- That command ended with status 2. Its flat-timing check passed, but the
  check's bad input (``flat-timing-case``) found no hold buffer on the worst
  paths, which swaps now repair. Commit 2055c2a takes the buffer from the
  worst paths through a hold buffer, and on the same views the check refused
  it.
- One ``make signoff`` from a fresh clone and an empty build folder at
  commit b8acca7 (section *Run from an empty build folder at commit
  b8acca7* of the record) rebuilt every stage of both levels. Every stage's
  report, DEF and netlist equal those of the 594f92c build, and the flat
  timing gave the same figures. It gave SIGNOFF PASS agr (29 passed) and
  SIGNOFF PASS agr_eco (30 passed, hold +8.02 ps, setup +10.40 ps) with
  ``--record``. The command ended with status 0 after 5 h 35 min, and
  ``runs/signoff.csv`` as it wrote it equals the committed file.
- ``--release`` on that build gave SIGNOFF PASS agr (30 passed) and SIGNOFF
  PASS agr_eco (31 passed, hold +8.02 ps, setup +10.40 ps, 76.343 mW). The
  first ``agr_eco`` run with ``--release`` was killed by the out-of-memory
  killer (four sign-off runs at once) and gave no verdict. It ran again
  alone on the same build, with seven threads, in 38 min.

Release 1.1 is commit b8acca7. The commits after it change documents and run
records only, up to the work on release 1.2.

Release 1.1.1
~~~~~~~~~~~~~

The flow's settings now give the outline frozen at RTL freeze, and the
floorplan check refuses any other outline. The run record *Release 1.1.1:
the frozen outline set by the flow* gives the fix and the run from an empty
build folder at commit 3262007, whose databases equal release 1.1's. It
gave SIGNOFF PASS at both levels with ``--record`` and with ``--release``,
with release 1.1's figures. Release 1.1.1 is commit 3262007; the commits after it change
documents and run records only.

Release 1.2 (stopped)
~~~~~~~~~~~~~~~~~~~~~

The run record *Release 1.2: the failed-peer mask as a patch on the routed
base* builds the mask as a patch: 1,386 cells added and none removed or
moved, and 2,091 nets routed again, against 5,713, 2,223 and every net in
release 1.1. Its detailed route has stopped four times on DRT-1231 at
pins of untouched flops, so no routed database of the patch
exists. The work stopped at commit 6a60f70, and its scripts stay in
``eco/patch`` outside the build and CI.
