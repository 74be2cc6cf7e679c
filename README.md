# boracite-agr

boracite-agr is the all-gather requester of one scale-up endpoint of a training
accelerator. Software writes a collective descriptor over AHB-Lite, the block
posts each 256-byte chunk of the local tile once to a multicast group of up to 64
peers on its 256-bit request port, and the arrival records that come back on four
128-bit fabric-plane ports are merged into six scoreboard banks. When the four
rows of a tile are complete the block sends a 32-bit release to the compute sync
unit, and a timeout scanner asks a silent peer to resend its chunk. A failed-peer
mask, two registers written over AHB-Lite, counts the peers that software has
taken out of service as arrived, so that tiles complete without them. The block
is built flat in ASAP7 at 800 MHz with 16 SRAM macros, and the mask is an ECO on
the routed and signed-off base design.

![Routed layout of the ECO database](runs/layout-eco-1.1.png)

The picture shows the ECO database `7_eco` of the build of commit 594f92c.
Drawn again from the release 1.1.1 run's `7_eco`, it is the same file. It is
drawn by
`openroad -python flow/layout_picture.py` with cells only and wires left out.
Macros are dark grey, and each bank's logic has its own colour together with
its crossbar queues. Cells whose name carries no unit (such as clock tree,
repair and ECO cells) are light grey. The arrival ingress lies along the
south edge and the control column in the east.

## Targets

The figures are those of the ECO database (`agr_eco`) of release 1.1.1,
from the sign-off command's run with `--record` inside the `make signoff`
from an empty build folder at commit 3262007, in both modes at SS, TT and
FF, unless the run column says otherwise. That run is described in the run
record [*Release 1.1.1: the frozen outline set by the flow*](runs/release-1.1.1.rst).
`runs/signoff.csv` is that run's, and it equals release 1.1's file byte for
byte.
Release 1.0's figures are in the run record
[*Release build: base and failed-peer mask ECO with the proof of the edit*](runs/release-1.0.rst).

| target | specification | measured (ECO database) | run |
|---|---|---|---|
| engine clock at SS, 0.63 V, 100 C, 5% OCV | 800 MHz, setup slack >= 0 | +10.4 ps (func), +861.0 ps (shift at 100 MHz) | sign-off run |
| hold at FF | >= 0 | +8.9 ps (func), +8.0 ps (shift) | sign-off run |
| hold margin, worst over both modes and every corner (`hold_slack_ns`) | >= 6 ps | +8.02 ps (shift, FF); base design +8.06 ps; release 1.0: +3.4 and +1.8 ps | sign-off run, `--record` and `--release` |
| hold lost in flat timing of two copies against the block alone | within the 6 ps margin | 1.32 ps (func and shift, FF), setup 3.11 ps at SS, all in `hclk`; no hold miss inside either copy (worst +8.79 ps func, +8.02 ps shift) | `make flat-timing` inside the 3262007 run, both modes, the same figures as release 1.1's (run record *Release 1.1.1: the frozen outline set by the flow*) |
| clock slew at TT | <= 60 ps | 32.5 ps; at SS the flow's own leaf bound of 60 ps holds, worst 44.9 ps at a count SRAM's clock pin | sign-off run; `make eco-targets-check` |
| signal slew, capacitance | <= 320 ps, Liberty limits | no violation | sign-off `electrical`, flow report `7_eco` |
| port-register skew, eng_clk | <= 62.5 ps | 47.6 ps at SS | sign-off run |
| release latency without contention | <= 11 cycles | 7 cycles | bench `latency`, sign-off run |
| records per cycle, 64-member groups | >= 2.85 (six banks) | 2.94 | bench `workload`, sign-off run |
| die area, frozen outline | 37,035.52 to 37,035.54 um2 | 37,035.53 um2 (272.16 x 136.08 um), pins and pin order as the base | sign-off run (`frozen`) |
| synthesized cells | about 48,000, locked ceiling 96,000 | 49,870 (103.9%) without buffers and ties | `make eco-synth` |
| utilization | 52% starting | 51.9% routed | sign-off run |
| SLVT share | <= 35% of cells | 11.0% | flow report `7_eco` |
| mask path, register to each bank's full detect | two cycles, >= 100 ps (review row M1) | +1,251.1 to +1,411.5 ps at SS; hold +93.1 to +130.1 ps at FF | flow report `7_eco` |
| signal layers | M2 to M7, M8 and M9 for power | M2 to M7 | flow settings, floorplan check |
| static IR drop | <= 3% per rail | 1.85% (12.9 mV) at 76.3 mW, bump feed points | sign-off run |
| DRC, LVS | kit deck clean; pins on their nets | DRC 0 (79 of 392 windows), LVS pass | sign-off run |
| mutants, coverage | sign-off bars | 100% and 100% of control; lines 98.3%, branches 98.0% | sign-off run |
| ECO size | room kept in the bank channels and beside the register block | 5,713 cells added, 2,223 removed, 125 resized | sign-off run |

Timing, power and IR figures that involve the SRAMs rest on their
typical-only views and are estimates.

## Status

Release 1.1.1 is commit 3262007. It holds the base design `agr` and the
failed-peer mask ECO `agr_eco`, which is the database to deliver, with the
outline frozen at RTL freeze set by the flow's settings and held exactly by
the floorplan check. Both levels are signed off.

- One `make signoff` from a fresh clone of 3262007 and an empty build folder
  gave SIGNOFF PASS agr (29 passed, setup +13.2 ps at SS, hold
  +8.06 ps at FF) and SIGNOFF PASS agr_eco (30 passed, hold +8.02
  ps, setup +10.40 ps) with `--record`.
- `signoff run --release` on that build gave SIGNOFF PASS agr (30 passed)
  and SIGNOFF PASS agr_eco (31 passed, hold +8.02 ps, setup +10.40 ps,
  76.343 mW).
- Its databases at every stage of both levels equal those of a build of
  release 1.1 (commit b8acca7) byte for byte, apart from the dates in the
  SPEF and GDS headers, and its sign-off figures equal release 1.1's
  (run record [*Release 1.1.1: the frozen outline set by the flow*](runs/release-1.1.1.rst)).

Release 1.1 (commit b8acca7) was signed off the same way, and release 1.0 is
commit 8ed8de7. The commits after 3262007 change documents, run records and
the bench only, not the design: the bench's timeout run, and the ECO bench
through its patch, now also re-read one row of every tile of a 384-tile
collective (commit e52ccdc). How the releases were reached is given in
[*Runs*](runs/README.rst), section *Releases*, and in the run records named
there.

The failed-peer mask as a patch on the routed base, with the base's
placement and wires kept (1,386 cells added, none removed or moved, 2,091
nets routed again), stopped at commit 6a60f70: its detailed route stopped
four times on DRT-1231 (run record
[*Release 1.2: the failed-peer mask as a patch on the routed base*](runs/release-1.2.rst)).
Its scripts stay in `eco/patch` outside the build and CI, and they run at
commit 6a60f70.

RTL freeze is declared at commit 9bc308c, and one RTL change followed. A
bench check of the forced scan's period under continuous demand failed, so
the bank's hold-off count now runs through the scan's own merge (commit
4a9814b). The outline frozen at RTL freeze, set by the flow's settings, is a die of 272.16 x 136.08 um
(37,035.5 um2) and a core of 267.84 x 131.76 um (35,290.6 um2). The
failed-peer mask's specification, review (rows M1 to M9 in
[*boracite-agr design review*](doc/design_review.rst)), RTL, reference
model, bank pipeline model and bench are patches in `eco/`, which make
applies to a copy.

## Open

- Release 1.0's databases miss the hold goal (+1.8 and +3.4 ps), and
  release 1.1 replaces them.
- Setup at SS has +10.4 ps of slack in the release 1.1 ECO database, and
  flat timing of two copies lost up to 3.11 ps of setup at SS in `hclk`
  paths (run record *Release 1.1: hold margin for flat timing in the chip*,
  section *Flat timing on the release views*).
- The timing harness of `make flat-timing` has no chip clock tree, and it
  times no path from or to a port.
- Hold is repaired to the margin by swaps after the route. Margin earlier in
  the flow (a hold target at global route, chain order) was not tried.
- The ECO bench's `deadline_wrap` run (about two and a half minutes) is
  outside the sign-off bench's 40-second budget and outside CI. `make
  eco-long-bench` runs it, `make signoff` includes it, and the ECO level's
  sign-off plants a bank whose deadline compare takes bit 20 for bit 21
  (`eco_deadline_window_halved`), which only that run refuses.
- The rerouting of the nets beside a change in the base's repair ECO
  (`flow/eco.tcl`) has not completed on a real change. With 57 hold buffers
  it stopped twice on DRT-1231, at pins that no change touched, and hold is
  now repaired by swaps that reroute nothing.
- A bank's forced scan comes 65 to 67 cycles after the last under load, plus
  one cycle for each row that is not armed that its scan pointer passes in
  between (specification, section *Scans*). The bench asserts the 64-cycle
  period only between neighbouring armed rows under a flood of stale records.
- The SRAM macros have only a typical Liberty view, so every figure that
  involves them is an estimate.
- The ECO adds 5,713 cells and removes 2,223, the copies of cones that
  synthesis rebuilt around the mask, and routes every signal net twice (run
  record *Release build: base and failed-peer mask ECO with the proof of
  the edit*). The patch that would keep the base's placement and wires has
  no completed detailed route (above). Review rows P1 to P4 list its open
  faults.
- `flow/shift_views.tcl` and `eco/patch/synth.tcl` repeat the library list
  of `flow/synth.tcl`. That script is an input of every base stage, so
  moving the list into a shared file would rebuild the base.
- Sign-off's DRC runs on its own sample of 79 of the die's 392 windows. The
  other windows were not checked.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make -k -j3 ci

It runs the sign-off command on the lock, the design description, the bench,
coverage and the mutants, the flow through global placement, the early
sign-off on the placed database, and the floorplan and scan check; and for
the failed-peer mask ECO the lock, design, bench and mutants on the patched
sources and the early sign-off on its synthesized netlist. The three parts
run side by side.

| command | what it does |
|---|---|
| `make bench` | the bench on the RTL under `signoff` |
| `make model` | the two Murphi models (needs `rumur`; outside CI) |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final`, `eco` | the flow stages, each saving its database under `build/agr/`; `eco` is the repair on the routed database, and its GDS is the one signed off |
| `make own-checks` | scan shift simulation, four-state simulation and the targets the sign-off command does not measure, clock leaves among them |
| `make own-checks-cases` | each own check on its bad input from `tests/cases/`, which it must refuse |
| `make eco-sources`, `eco-model`, `eco-synth` | the failed-peer mask ECO's patched copy of the sources, its bank pipeline model and its synthesis, under `build/eco/` |
| `make eco-implement`, `eco-route`, `eco-timing`, `eco-gds` | the ECO on the base's routed database, through global route and repair, then detailed route and extraction, then timing repair with a new route of every signal net and threshold-voltage swaps on the routed database, and GDS, under `build/eco/agr/` |
| `make handoff` | the hand-off views of the ECO database in `build/handoff/` and their check; `make handoff-case` shows the check refusing its bad inputs |
| `make eco-long-bench`, `eco-long-bench-case` | the ECO bench's run too long for the sign-off bench (`deadline_wrap`), and that run refusing a bank whose deadline compare takes bit 20 for bit 21 |
| `make eco-own-checks`, `eco-floorplan-case` | the own checks on the ECO level, the floorplan check against the base database among them, and that check on its bad input |
| `make signoff` | every stage of both levels, the hand-off views, the own checks, the ECO bench's long run and the sign-off of both levels side by side; fails when any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make flat-timing`, `flat-timing-case` | two copies of the hand-off views in a timing harness against the block alone, at FF (hold) and SS (setup) in both modes, with a check that no hold miss lies inside either copy; the case shows the check refusing a netlist with a hold buffer bypassed |
| `make hold-probe` | hold endpoints at FF by class on both levels in both modes (`PROBE_ROOT`, `PROBE_OUT`) |
| `make release` | `signoff run --release` on both levels, on the builds that `make signoff` left |

Tools: the installed `signoff` command (the project's sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and rumur, with the ASAP7 kit and
the OpenROAD flow scripts' platform files read where they are installed.

A level counts as signed off only when `signoff` ends with SIGNOFF PASS for
it. The command reports some checks as not applicable, each with its own
reason: `frozen` for the base (its configuration freezes nothing), `antenna`
(the kit has no antenna rules), `rebuilt` (no [[rebuilt]] view is listed),
`levels` (no macro is a hardened block with a gds and no netlist) and
`record` in a run that writes `runs/signoff.csv`. Each of the project's own
checks (scan shift, four-state simulation, targets, floorplan check) is
planted with its bad input from `tests/cases/` as a `[[fault]]` at both
levels, and the ECO bench's long run at the ECO level.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the reference model and the SRAM behavioural models |
| `tb/` | the self-checking testbench |
| `formal/` | Murphi models of the arrival protocol and the bank pipeline |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | the Tcl flow, driven by `flow/flow.mk`, and the hand-off views (`flow/handoff.mk`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block and of the ECO, locked limits and pending items |
| `eco/` | the failed-peer mask ECO: patches, its SDC and scripts |
| `doc/` | specification, interface, pin order, protocol models, review table, integration notes |
| `runs/` | run table and records |
