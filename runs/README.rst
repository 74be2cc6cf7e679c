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
second pass, before it stopped on DRT-1231 and started again. The spread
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
b8acca7*), the commit of release 1.1.

Releases
--------

Each release is named by its commit; a tag, where one exists, is an
addition.

=======  =========  ==========================================================
release  commit     what ran
=======  =========  ==========================================================
1.0      8ed8de7    one ``make signoff`` from a fresh clone and an empty build
                    folder at 41a3e9b (SIGNOFF PASS agr and agr_eco), then
                    ``--release`` at both levels at e85de37
                    (run record *Release build: base and failed-peer mask ECO with the proof of the edit*)
1.1      b8acca7    one ``make signoff`` from a fresh clone and an empty build
                    folder at b8acca7 (SIGNOFF PASS agr and agr_eco with
                    ``--record``), then ``--release`` at both levels on that
                    build (SIGNOFF PASS agr, 30; SIGNOFF PASS agr_eco, 31)
                    (run record *Release 1.1: hold margin for flat timing in
                    the chip*)
=======  =========  ==========================================================
