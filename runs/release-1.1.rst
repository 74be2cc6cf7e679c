Release 1.1: hold margin for flat timing in the chip
====================================================

The chip carries two copies of the block and times them flat, and a hold
miss inside a copy can only be repaired on this block's database. Release
1.0 kept +1.8 ps of hold slack at FF in the base design and +3.4 ps in the
ECO database. The specification's limits now hold both levels to at least
6 ps of hold slack over both modes and every corner (``hold_slack_ns``,
specification, section *Clocks*), and this record gives how the flow came to
meet it and what it cost.

Measured first
--------------

Two probes ran on the release 1.0 databases before the flow changed:

- Hold endpoints at FF by class (``make hold-probe``, run record *Hold
  endpoints at FF by class*). Below 6 ps: 8 endpoints of the base design and
  5 of the ECO database in functional mode. The worst endpoint at both levels
  is the SI pin of scan chain 5's first flop,
  ``u_scoreboard.u_crossbar.g_bank[0].g_port[1].u_queue.g_entry[3].entry_q[3]``,
  fed from ``scan_in[5]`` (+1.47 ps base, +3.27 ps ECO).
- Flat timing of two copies in a timing harness against the block alone
  (``make flat-timing``, run record *Flat timing of two copies against the
  block alone*). Hold inside a copy read at most 1.34 ps worse flat (43
  endpoints moved by more than 0.5 ps, all in ``hclk``, whose port feeds two
  buffers whose split CRPR cannot credit), setup at most 3.04 ps. No
  ``eng_clk`` endpoint moved by 0.5 ps. The measured gap is below the 6 ps
  that the specification keeps, so the project's target check keeps the
  specification's figure.

Base design: hold repair on the routed database
-----------------------------------------------

The base's repair ECO (``flow/eco.tcl``) repairs on the routed extraction,
with the extraction read ahead of the constraints, since the port budgets
count from the clock arrivals at the time the SDC is read. Three ways of
repairing hold to the margin were run; the third stands.

1. Hold buffers by ``repair_timing -hold`` to 10 ps, then the stage's
   reroute of the changed nets and their neighbours. The repair added 57
   buffers, and 764 nets were routed again, 650 of them beside a change.
   The detailed route read 2,642 violations after pass 0 and 1,487 after
   pass 1, then stopped on DRT-1231 (no access point) at
   ``u_request_fifo.g_entry[4].entry_q[19]/SE``, a pin that no change
   touched, after about 42 minutes. The stage's retry cleared that pin's net
   and routed again: 4,139 and 2,974 violations, then DRT-1231 at
   ``u_scoreboard.g_ingress[0].u_ingress.hold_q[100]/SE`` and
   ``u_regs.g_slot[60].remaining_q[0]/D``. The stage stopped after about 96
   minutes. Each pass over the die took about 18 minutes at eight threads
   and 26 GB of memory.
2. Threshold-voltage swaps inside the repair's incremental global-route
   window. ``global_route -end_incremental`` dropped the wires of every net
   of a swapped cell: the final report read -10.1 ps of hold and 22 nets
   had no wires. The stage now stops on any signal net without wires.
3. Threshold-voltage swaps after the route (``flow/hold_swaps.tcl``). A cell
   swapped for its twin of another flavour keeps its footprint, pins and
   wires, so nothing is routed again and the repair reads the parasitics
   that sign-off extracts. For each endpoint under 8 ps at FF, worst first,
   with ``scan_en`` free so that both modes' paths count: a slower twin of a
   data-path cell, the launch flop included; then the capture flop in
   another flavour; then a faster twin of the clock buffers and gates of the
   three levels above the capture flop. A swap is taken back when setup at
   SS falls below 5 ps (or below its starting figure), when the endpoint
   gains nothing, or when the worst hold slack falls.

   ``make eco AGR_THREADS=8`` on the closure run's routed database (137 s):
   hold at FF +1.5 to +8.2 ps, setup at SS +13.2 ps unchanged, 32 swaps: 21
   launch flops ``SDFHx1`` LVT to RVT, 8 ``BUFx2`` input buffers LVT to RVT,
   and above chain 5's first flop two ``BUFx12`` clock buffers LVT to SLVT
   and one ``ICGx2`` RVT to LVT. No cell or wire was added; 65,594 cells,
   8,927.2 um2, utilization 50.8%, SLVT 10.3% of cells.

The neighbour reroute of the base's repair ECO therefore still has not
completed on a real change, and it is not what closes hold.

ECO level
---------

- The timing stage (``eco/timing.tcl``) repairs hold to 10 ps on its own
  estimate, in place of 5 ps, and reads the extraction ahead of the
  constraints at its start and after its final extraction. Its route of
  every signal net after the repair is unchanged.
- The threshold-voltage stage (``eco/vt_fix.tcl``) reads the extraction
  ahead of the constraints, so that its hold guard reads what the flow's
  report and sign-off read; in release 1.0 it read 4.9 ps where the report
  read 3.3 ps. After its setup swaps it runs the same hold swaps as the base,
  to 8 ps at FF with ``scan_en`` free.
- The implement stage reads the base's extraction ahead of the constraints.
- The mask clock gates' branch buffer, ``eco_mask_clock_buffer``, goes to
  the centre of its four gates after the spread placement (it stood 9 to
  16 um away, and the gates' clock pins read 59.6 ps at SS against the
  flow's 60 ps leaf bound).

Release run from an empty build folder
--------------------------------------

A fresh clone of commit 3127cf2, with ``build/`` linked to an empty folder
under /var/cache, started one command at 21:55 UTC on 2026-12-23:

.. code-block:: text

   make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record

Base stage times (``stage_times.txt``): synthesis 120 s, floorplan 31,
global place 532, placement 72, clock tree 334, global route 699, detailed
route 6,160, final 107, repair ECO 219, GDS 10. A CI check of the same commit
and the hold probe ran beside it for part of that time, so the times are
longer than release 1.0's (detailed route 4,367 s there). Every report
before the repair ECO equals release 1.0's: the detailed route read 19,935
and 2,631 violations after its first two passes, and the final report gives
setup +13.2 ps at SS, hold +1.8 ps at FF, 65,594 cells and 8,927.2 um2. The
repair ECO made the same 32 swaps as above, to +8.2 ps.

While the ECO stages ran, ``signoff run signoff/agr.toml -j 6 --release``
on that base gave

.. code-block:: text

   figures: ... cell_area_um2=8749.9 ... power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.003427 ...
   SIGNOFF FAIL agr (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

with ``fail hold_slack_ns: 0.003427 (at least 0.006)``. Hold at FF was
+8.2 ps in the functional mode and +3.4 ps in the shift mode, where 5
endpoints lay below 6 ps, all of them ``wb_word_q`` of bank 1 from its
deadline SRAM's ``bypass_q``:

.. code-block:: text

   u_scoreboard.g_bank[1].u_bank.u_deadline_ram.bypass_q[8]/CLK   0.2095 (launch clock at FF)
   u_scoreboard.g_bank[1].u_bank.wb_word_q[8]/D                   0.2690 (data arrival)
   u_scoreboard.g_bank[1].u_bank.wb_word_q[8]/CLK                 0.2672 (capture clock)
   clock uncertainty 0.0080, CRPR -0.0148, library hold time 0.0052
   slack (MET)                                                    0.0034

Cause. The kit's clock gate conditions its clock arcs with ``when :
"(ENA) + (!ENA * SE)"``. In the shift mode ``test_mode`` holds the SRAM
bypass gates' ENA at 1, and OpenSTA then passes no clock edge through them,
so every flow session, and the hold probe, left the 805 bypass registers
untimed in the shift mode. The sign-off command reads the kit's sequential
libraries without that condition and times them. The repair swaps of the
functional mode never saw these paths.

Fix (commit bd744ad, ``flow/hold_shift.tcl``). After each level's last
repair, a session reads copies of the kit's sequential libraries, written
under the build folder, without that condition on the clock gates' arcs, and
the shift constraints, and swaps data-path cells (the launch flop included)
to a slower twin until hold at FF reaches 8 ps. A second session reads the
kit's libraries and the level's functional constraints, takes swaps back,
last first, while setup at SS falls below min(5 ps, its figure before) or
hold at FF below min(8 ps, its figure before), and writes the level's
reports. The base's repair ECO stage and the ECO's threshold-voltage stage
run both sessions.

The functional session's guard was seen taking a swap back once: on a copy
of the base after the shift session, the hold buffer ``hold8977``
(``BUFx2``, on the functional mode's worst hold path at FF, +8.2 ps) was
swapped to its SLVT twin and listed as an eleventh shift swap. The session
read hold below its 8 ps floor, took that swap back, and ended with hold
+8.2 ps, setup +13.2 ps, 10 swaps kept and 1 taken back.

Base at commit bd744ad. A fresh clone of bd744ad took a copy of the base
folder of the build above, and ``make eco AGR_THREADS=8`` ran the repair
ECO again (394 s with both new sessions), since the content stamps of every
earlier stage were equal. The shift session swapped the launch flops
``bypass_q`` [8, 2, 12, 14, 13, 11, 15, 7, 3, 10] of bank 1's deadline SRAM
from ``SDFHx1`` LVT to RVT: hold at FF in the shift mode +3.4 to +8.1 ps.
The functional session kept all 10 (setup at SS +13.2 ps, hold at FF
+8.2 ps). ``signoff run signoff/agr.toml -j 6 --release --out
build/signoff-release`` on it:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 329 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_arrivals_per_cycle=2.94 bench_release_latency_cycles=7 synth_cells=53214 die_area_um2=37036 core_area_um2=35291 cell_area_um2=8749.9 wire_length_um=4.7655e+05 power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.008062 timed_endpoints=47602 exceptions=24 excepted_endpoints=388 max_delays_ns=1.25
   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst hold slack by mode and corner in that run: functional +8.2 ps at FF,
+15.6 ps at TT, +21.7 ps at SS; shift +8.1 ps at FF, +15.6 ps at TT,
+21.7 ps at SS.

ECO level. The ECO stages of the 3127cf2 run are its
only figures so far, and they predate the shift session:

- ``eco-implement`` (1,704 s): the proof left the same 65 endpoints
  unproved in its first round as in release 1.0 and proved every endpoint
  after the structural copies; the branch buffer went to the centre of its
  four gates, at (219.645, 74.655) um.
- ``eco-route`` (5,112 s at fourteen threads, beside the base's sign-off):
  27,104, 4,945, 3,461, 195, 1 and 0 violations by pass. Its extraction:
  setup -198.9 ps at SS (TNS -8,306.8 ps, the full detect copies' paths
  that the timing stage repairs, as in release 1.0), hold +6.6 ps at FF
  (+1.1 ps in release 1.0), 68,873 cells, 9,317.1 um2, utilization 51.9%;
  mask paths +1,221.7 ps or more at SS and +111.7 ps or more at FF; one
  slew miss of 3.55 ps at ``eco_cell_6928/D``, which the timing stage
  repairs.
- The target check's clock part (``scripts/check_targets.tcl``,
  ``CHECK_PARTS=clocks``) on that route database: worst clock pin slew at
  SS 45.5 ps over 1,374 leaf nets, at a bank clock gate, so every mask clock
  gate's pin reads less (59.6 ps in release 1.0); ``eng_clk`` port-register
  skew 47.5 ps against 62.5 ps.
- ``eco-timing``, repair on its own estimate with hold aimed at 10 ps:
  166 slew buffers in 103 nets and 13 resized; for setup 4 load-splitting
  buffers, 169 resized (102 of them to another flavour), 5 pin swaps and
  4 clones; 37 hold buffers for 40 endpoints; 211 cells added and 144
  resized in all. Every signal net (63,676) was then cleared and routed
  again: 27,796 violations after the first pass. The route then read 5,237, 3,924, 161, 14, 1 and 0 violations. The
  flow's report on the timing stage's extraction (7_eco, before the
  threshold-voltage stage): setup +0.3 ps at SS, hold +8.9 ps at FF
  (functional, ``scan_en`` held), no slew, capacitance or fanout
  violation, 69,084 cells, 9,336.8 um2, utilization 51.9%, SLVT 11.0%; mask
  paths +1,241.0 ps or more at SS and +93.1 ps or more at FF. Setup kept
  only 0.3 ps after the hold repair to 10 ps (+20.1 ps at this point in
  release 1.0).
- ``eco-vt`` (192 s): one setup swap (``eco_cell_5424``, ``AND2x2`` RVT
  to SLVT), setup at SS +0.3 to +10.4 ps; the hold swaps found no endpoint
  under 8 ps (0 swaps). The flow's report after the stage: setup +10.4 ps
  at SS, hold +8.9 ps at FF in the functional mode, 69,084 cells,
  9,336.8 um2, SLVT 11.0%.

The threshold-voltage stage of this run is that of commit 3127cf2, without
the shift session, so the shift mode's hold on this database, which
sign-off would read, is not known. The section below has the ECO stages on
the bd744ad base.

Both levels at commit 594f92c
-----------------------------

The clone of the base at bd744ad (above) was brought to commit 594f92c,
whose changes since bd744ad are the hold probe's shift views (shared by the
repair, ``flow/shift_views.tcl``) and docs, and at 03:52 UTC on 2026-12-24
one command ran in it, alone on the machine:

.. code-block:: text

   make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record

This is not a run from an empty build folder: the base stages through the
final report are those of the 3127cf2 run, which began empty, and their
content stamps were unchanged.

- Base repair ECO, made again since ``flow/shift_views.tcl`` is among its
  inputs (394 s for the first stage run, 543 s here with the GDS): the same
  32 functional swaps and the same 10 shift swaps as at bd744ad, shift hold
  at FF +3.4 to +8.1 ps, functional +13.2 ps setup and +8.2 ps hold.
- ECO stages, stage times (``stage_times.txt``): synthesis 140 s,
  implement 1,654, route 5,226, timing 5,435; the threshold-voltage stage
  with both shift sessions about 4 minutes. Every report of the implement
  and route stages equals the 3127cf2 run's (``diff`` of each report file):
  the route read 27,104, 4,945, 3,461, 195, 1 and 0 violations. The timing
  stage made the same repair (166 slew buffers, 169 resized, 37 hold
  buffers; 211 cells added and 144 resized) and routed every signal net
  again: 27,796, 5,237, 3,924, 161, 14, 1 and 0 violations; its report read
  setup +0.3 ps at SS and hold +8.9 ps at FF.
- Threshold-voltage stage: one setup swap (``eco_cell_5424``, ``AND2x2``
  RVT to SLVT), setup +0.3 to +10.4 ps at SS, no functional hold swap
  (+8.9 ps). The shift session read +6.6 ps at FF in the shift mode and
  swapped two launch flops of bank 1's deadline SRAM, ``bypass_q[29]`` and
  ``bypass_q[31]`` (``SDFHx1`` LVT to RVT; their endpoints
  ``expired_tag_q[12]`` and ``[14]`` from +6.6 and +7.9 to +12.9 and
  +14.5 ps): +8.0 ps. The functional session kept both (setup +10.4 ps,
  hold +8.9 ps).
- The own checks passed at both levels (scan shift 16 chains, four-state
  simulation, targets, floorplan against the base). The targets check on
  the ECO database: worst clock pin slew at SS 44.9 ps over 1,374 leaf nets
  (a count SRAM's clock pin; the mask clock gates read less), ``eng_clk``
  port flops within 47.6 ps of the mean (limit 62.5), SLVT 12.1% of logic
  cells. The ECO bench's long run passed (``deadline_wrap``, 167 s).
- ``make flat-timing`` ran on this build's hand-off views and its check
  passed in both modes (section *Flat timing on the release views* below).
  ``flat-timing-case`` then stopped: its bad input took the hold buffer from
  the worst FF paths, and on this database none of them passes a hold
  buffer, since hold is repaired by swaps. The command therefore ended with
  status 2 although both sign-off runs passed. Commit 2055c2a takes the
  buffer from the worst paths through a hold buffer; on the same views the
  case bypassed ``hold9436`` and the check refused it (-0.84 ps inside both
  copies).
- Sign-off with ``--record``, both levels side by side (``runs/signoff.csv``
  is this run's):

.. code-block:: text

   figures: ... synth_cells=53214 ... cell_area_um2=8749.9 wire_length_um=4.7655e+05 power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.008062 ...
   SIGNOFF PASS agr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=53998 ... cell_area_um2=9159.4 wire_length_um=6.321e+05 power_mw=76.343 period_ns=1.25 setup_slack_ns=0.010401 hold_slack_ns=0.008016 ... multicycles=3
   SIGNOFF PASS agr_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

ECO database by mode and corner (sign-off's slack figures, ps):

=========  ==========  ==========  ==========
mode       setup SS    hold FF     hold TT
=========  ==========  ==========  ==========
func       +10.4       +8.9        +18.4
shift      +861.0      +8.0        +16.3
=========  ==========  ==========  ==========

Its other sign-off figures: clock slew at TT 32.5 ps, port skew 47.6 ps,
IR drop 1.85% (12.9 mV, VSS), DRC 0 on 79 of 392 windows, utilization
51.9%, 5,713 cells added, 2,223 removed and 125 resized against the base,
lines 98.3% and branches 98.0% covered, mutants 100%.

Release checks. ``signoff run signoff/agr.toml -j 7 --release --out
build/signoff-release`` and ``signoff run signoff/agr_eco.toml -j 7
--release --out build/signoff-release-eco``, side by side on the same
build:

.. code-block:: text

   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS agr_eco: 31 passed; not applicable: antenna, rebuilt, levels

with the same figures as the ``--record`` runs (hold 0.00806 and 0.008016,
setup 0.013178 and 0.010401 ns).

Run from an empty build folder at commit b8acca7
------------------------------------------------

A fresh clone of commit b8acca7, with ``build/`` linked to an empty folder
under /var/cache, started one command at 10:27 UTC on 2026-12-24:

.. code-block:: text

   make signoff AGR_THREADS=8 ECO_THREADS=14 SIGNOFF_FLAGS=--record

Beside it ran the hold probe (2 min 24 s, 10:40 UTC), a CI check of a docs
commit at ``nice 19`` (869 s, from 11:00 UTC), and from 15:04 UTC the two
``--release`` runs below.

- Base stage times (``stage_times.txt``): synthesis 77 s, floorplan 20,
  global place 389, placement 59, clock tree 242, global route 543,
  detailed route 4,758, final 89, repair ECO 289, GDS 9.
- ECO stage times: synthesis 79 s, implement 1,125, route 3,564, timing
  3,856, threshold-voltage stage with both shift sessions 376. These are
  shorter than in the 594f92c build (route 5,226 and timing 5,435 s), where
  other runs shared the machine.
- Every report of the base (49 files) and of the ECO level (24 files), and
  the DEF and netlist of each stage from floorplan to ``7_eco`` at both
  levels, equal those of the 594f92c build (``cmp``). The SPEF files differ
  only in their ``*DATE`` line.
- The own checks passed at both levels; the ECO bench's long run passed
  (``deadline_wrap``, 187 s). ``make flat-timing`` gave the figures of the
  next section to the hundredth of a ps, and its check passed in both
  modes.
- Sign-off with ``--record``, both levels side by side:

.. code-block:: text

   figures: ... cell_area_um2=8749.9 wire_length_um=4.7655e+05 power_mw=76.177 period_ns=1.25 setup_slack_ns=0.013178 hold_slack_ns=0.008062 ...
   SIGNOFF PASS agr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... cell_area_um2=9159.4 wire_length_um=6.321e+05 power_mw=76.343 period_ns=1.25 setup_slack_ns=0.010401 hold_slack_ns=0.008016 ... multicycles=3
   SIGNOFF PASS agr_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The command ended at 16:02 UTC with status 0, after 5 h 35 min;
``flat-timing-case`` bypassed ``hold9436`` and the check refused it.
``runs/signoff.csv`` as the run wrote it equals the committed file.

Release checks. ``signoff run signoff/agr.toml -j 7 --release --out
build/signoff-release`` and ``signoff run signoff/agr_eco.toml -j 7
--release --out build/signoff-release-eco`` were started side by side at
15:04 UTC, while the command above was still in its flat timing and then
in its own two sign-off runs:

.. code-block:: text

   SIGNOFF PASS agr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``agr_eco`` run was killed by the kernel's out-of-memory killer at
about 15:40 UTC (6.96 GB resident, with four sign-off runs on the machine),
after its bench, LVS and macros checks had passed; it gave no verdict.
The same command ran again alone on the same build from 16:19 to 16:58 UTC
(38 min, seven threads):

.. code-block:: text

   PASS  faults       5 of 5 items passed, 513 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=9159.4 wire_length_um=6.321e+05 power_mw=76.343 period_ns=1.25 setup_slack_ns=0.010401 hold_slack_ns=0.008016 ... multicycles=3
   SIGNOFF PASS agr_eco: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal those of the ``--record`` run. With this, release 1.1 is
commit b8acca7: both levels signed off under the hold goal in one ``make
signoff`` from an empty build folder, and ``--release`` passed at both. The
commits after b8acca7 change documents, run records and the layout picture
only, no input of a stage.

Flat timing on the release views
--------------------------------

``make flat-timing`` on the hand-off views of the 594f92c build (the ECO
database), two copies in the timing harness against the block alone, gap
as flat minus alone in ps. The functional rows are from the run inside
``make signoff``; the shift rows from ``make flat-timing FLAT_MODES=shift``
at commit 893bd6e on the same views, whose shift mode reads the sequential
libraries without the clock gates' arc condition (the run inside ``make
signoff`` timed 7,434 endpoints of a copy in shift, the bypass registers
left out, worst +11.67 ps).

==================  =========  ===========  ==========  =========  ===============
mode, corner        endpoints  worst alone  worst flat  worst gap  moved > 0.5 ps
==================  =========  ===========  ==========  =========  ===============
func, FF (hold)     22,953     +8.88        +8.79       -1.32      43 (0 over 2)
func, SS (setup)    22,957     +10.40       +9.97       -3.11      13 (12 over 2)
shift, FF (hold)    22,916     +8.02        +8.02       -1.32      43 (0 over 2)
shift, SS (setup)   22,921     +861.00      +861.00     -3.11      13 (12 over 2)
==================  =========  ===========  ==========  =========  ===============

Every endpoint that moved by more than 0.5 ps is in ``hclk``, as on the 1.0
views: the worst hold gap is at ``u_link.u_engine_sync.stage1_q[2]/SI``
(capture clock 8.48 ps later in the harness, launch 7.15 ps), the worst
setup gap at ``u_ahb.u_rdata_gate.u_icg/ENA``. The check found no hold miss
inside either copy in either mode (worst +8.79 ps func, +8.02 ps shift,
both copies). The gap, 1.32 ps, lies inside the 6 ps margin; the harness
has no chip clock tree and no path from or to a port.

Cost
----

Base design, release 1.0 (commit 8ed8de7, release run) against commit
bd744ad (the run above); sign-off figures unless marked as the flow's.

=================================================  ===============  ===============
figure                                             release 1.0      bd744ad
=================================================  ===============  ===============
hold slack at FF, worst of both modes              +1.79 ps         +8.06 ps
setup slack at SS                                  +13.18 ps        +13.18 ps
hold buffers added after the route                 0                0
threshold-voltage swaps after the route            0                42 (32 + 10)
cells (flow)                                       65,594           65,594
standard-cell area (sign-off; flow)                8,749.9 um2;     8,749.9 um2;
                                                   8,927.2 um2      8,927.2 um2
utilization (flow)                                 50.8%            50.8%
SLVT cells (flow)                                  6,773 (10.3%)    6,775 (10.3%)
power at TT, bench workload                        76.177 mW        76.177 mW
=================================================  ===============  ===============

ECO database, release 1.0 (release run) against the 594f92c build.

=================================================  ===============  ===============
figure                                             release 1.0      594f92c
=================================================  ===============  ===============
hold slack at FF, worst of both modes              +3.40 ps         +8.02 ps
setup slack at SS                                  +5.22 ps         +10.40 ps
hold buffers of the timing stage                   6                37
threshold-voltage swaps after the route            41               1 setup, 2 shift
standard-cell area (sign-off)                      9,159.3 um2      9,159.4 um2
utilization (sign-off)                             51.9%            51.9%
wire length (sign-off)                             631,771 um       632,096 um
power at TT, bench workload                        76.350 mW        76.343 mW
=================================================  ===============  ===============

A twin keeps its footprint, so area and utilization do not move. Leakage
moves with the 42 swaps, below the third decimal of the power figure.

Not done
--------

- Margin earlier in the flow (a hold target at global route, chain order,
  where hold buffers go) was not tried. The swaps after the route reach the
  margin without a new wire, and the earlier stages were left as they were
  in release 1.0, so the databases before the repair ECO are those of 1.0.
- The harness of the flat run has no chip clock tree (run record *Flat
  timing of two copies against the block alone*, section *Not checked*).
- The kit's clock gates, held at 1 in the shift mode, pass no edge in
  OpenSTA with the kit's libraries. The repair (commit bd744ad) and the hold
  probe (commit 77d91de) read copies of the sequential libraries without
  that condition in the shift mode; the probe's excerpt of release 1.0 (run
  record *Hold endpoints at FF by class*) was taken before that and leaves
  the 805 bypass registers out of its shift-mode counts.
