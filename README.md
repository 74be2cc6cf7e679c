# boracite-agr

boracite-agr is the all-gather requester of one scale-up endpoint of a training
accelerator. Software writes a collective descriptor over AHB-Lite, the block
posts each 256-byte chunk of the local tile once to a multicast group of up to 64
peers on its 256-bit request port, and the arrival records that come back on four
128-bit fabric-plane ports are merged into six scoreboard banks. When the four
rows of a tile are complete the block sends a 32-bit release to the compute sync
unit, and a timeout scanner asks a silent peer to resend its chunk. The block is
built flat in ASAP7 at 800 MHz with 16 SRAM macros.

![Routed layout](runs/layout.png)

The picture is the signed-off database of `runs/closure-signoff.rst` (cells
only, wires left out): macros in grey, each bank's logic in its own colour with
its crossbar queues, the arrival ingress along the south edge, the control
column in the east. The white boxes in the bank channels and beside the
register block are the room kept for the failed-peer mask ECO.

## Targets

Figures from the whole sign-off run on the database rebuilt from an empty
build folder (`runs/closure-signoff.rst`, commit 32e99bd, both modes, SS, TT
and FF) unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| engine clock at SS, 0.63 V, 100 C, 5% OCV | 800 MHz, setup slack >= 0 | +13.2 ps (func), +867.7 ps (shift at 100 MHz) | `runs/closure-signoff.rst` |
| hold at FF | >= 0 | +1.8 ps (func and shift) | `runs/closure-signoff.rst` |
| clock slew at TT | <= 60 ps | 33.9 ps | `runs/closure-signoff.rst` |
| signal slew | <= 320 ps | 286.8 ps at SS | `runs/closure-signoff.rst` |
| port-register skew, eng_clk | <= 62.5 ps | 43 ps at SS | `runs/closure-signoff.rst` |
| release latency without contention | <= 11 cycles | 7 cycles | bench `latency`, sign-off run |
| records per cycle, 64-member groups | >= 2.85 (six banks) | 2.94 | bench `workload`, sign-off run |
| die area, frozen outline | <= 37,035.54 um2 | 37,035.53 um2 (272.16 x 136.08 um) | sign-off run |
| synthesized cells | about 48,000, locked ceiling 96,000 | 49,131 (102.4%) without buffers and ties | `make synth` in the closure run |
| utilization | 52% starting | 48.7% placed, 50.8% routed | `make targets-check`, sign-off run |
| SLVT share | <= 35% of cells | 10.3% | flow's final report |
| merge path slack | >= 125 ps, room for the ECO | +302.2 ps to the full detect, +714.7 ps to the write-back register (flow's final report) | `runs/closure-signoff.rst` |
| signal layers | M2 to M7, M8 and M9 for power | M2 to M7; grid on M1, M2, M5 to M9 | flow settings, floorplan check |
| static IR drop | <= 3% per rail | 1.85% (12.9 mV) at 76.2 mW, bump feed points | `runs/closure-signoff.rst` |
| DRC, LVS | kit deck clean; pins on their nets | DRC 0 (79 of 392 windows), LVS pass | `runs/closure-signoff.rst` |
| mutants, coverage | sign-off bars | 100% and 100% of control; lines 98.2%, branches 97.9% | sign-off run |

Timing, power and IR figures that involve the SRAMs rest on their
typical-only views and are estimates.

## Status

Signed off, the base design `agr` only: `make signoff` rebuilt every stage from an empty build folder
in a fresh clone, from synthesis to the repair ECO's GDS (2 hours 18 minutes
at eight threads), and the own checks passed. During its detailed route the
checkout moved forward to commit 684fb4b, which changes no input of any stage
before the repair ECO and set that stage's margins to zero. That run's sign-off passed every
item of every check but failed slack, clocks and electrical on their stale
pending rows, since nothing failed under them any more. With the pending list
emptied (commit 32e99bd), `make signoff` in the same clone rebuilt nothing,
the own checks passed again, and the installed `signoff` command gave
SIGNOFF PASS for `agr`, 28 checks passed (`runs/closure-signoff.rst`).

The three misses of the first whole run were fixed where they arose, each in
a run record: clock leaves beside their registers in the tree stage
(`runs/clock-leaves.rst`), hold chains kept within clock branches and a hold
margin at global route set from the measured gap (`runs/hold-margin.rst`),
and slew margins at placement and global route from the measured gap between
estimate and routing (`runs/signal-slew.rst`). The repair ECO on the routed
database (`make eco`) runs in every build; on this database it found nothing
to repair (`runs/eco-attempt.rst`).

RTL freeze is declared at commit 9bc308c. One RTL change followed, with its
reason: a bench check of the forced scan's period under continuous demand
failed ("bank 0 scanned rows 200 and 201 67 cycles apart under continuous
demand, expected 64"), and the bank's hold-off count now runs through the
scan's own merge (commit 4a9814b). The outline frozen there stays: a die of
272.16 x 136.08 um (37,035.5 um2) and a core of 267.84 x 131.76 um
(35,290.6 um2). The floorplan check in CI fails a larger one, and sign-off
holds the die area as a goal.

Sign-off reports these checks as not applicable, with its own reasons:
`frozen` (the configuration freezes nothing), `antenna` (the kit has no
antenna rules), `rebuilt` (no [[rebuilt]] view is listed), `levels` (no macro
is a hardened block with a gds and no netlist), `faults` (no [[fault]] is
listed for this run) and `record` in a run that writes `runs/signoff.csv`.
Its DRC ran on its own sample of 79 of the die's 392 windows; the other
windows were not checked. Since that run, each of the project's own checks
(scan shift, four-state simulation, targets, floorplan check) is planted with
its bad input from `tests/cases/` as a `[[fault]]` of `signoff/agr.toml`.
The release run rebuilt the base from an empty build folder in a fresh clone,
identical to the closure run's, and `signoff run --release` on it gave
SIGNOFF PASS for `agr` with 30 checks passed, the faults among them (4 of 4)
(`runs/eco-physical.rst`).

Open:

- The failed-peer mask ECO is not signed off, and release 1.0 is not cut.
  Its specification, review (rows M1 to M9), RTL, reference model, bank
  pipeline model and bench are patches in `eco/`, and lock, design, bench,
  coverage and mutants pass on the patched RTL under `signoff/agr_eco.toml`.
  The physical ECO runs as make stages on the signed-off base
  (`runs/eco-physical.rst`): the edit with its new cells spread by bins of
  3.24 um, the route of every signal net, and the timing stage (`make
  eco-timing`), which repairs on the route's extraction and routes every
  signal net again on its guide. That stage's database `7_eco` routed to no
  violation and extracts at +24.7 ps setup (SS) and +3.9 ps hold (FF); its
  picture is `runs/layout-eco.png`. Its sign-off gave **SIGNOFF FAIL
  agr_eco**, 24 checks passed: the final netlist is not equivalent to the
  patched RTL (65 registers differ, 63 of them the register block's
  `busy_q`, and three numbered flops have no partner), every gate-level test
  fails on it, power and IR could not run their workload on it, and the
  faults check could not judge the target check. The ECO's own target check
  also fails: 68 clock pins are over the 60 ps slew bound at SS, worst
  80.3 ps on the mask register. The cause of the mismatch has not been found.
  The hand-off views (`make handoff`) were built from this database and are
  not fit for delivery while the mismatch stands. CI covers the ECO level up
  to the early sign-off of its synthesized netlist.
- The ECO bench's `deadline_wrap` run (about two minutes) passed when run by
  hand, and neither sign-off nor CI runs it.
- The rerouting of the nets beside a change and the retry after DRT-1231 in
  the base's repair ECO have not run on a real change.
- A bank's forced scan with nothing to write comes 65 or 66 cycles after the
  last one between arrivals that write back (specification, section Scans);
  the bench asserts the 64-cycle period only under a flood of stale records.
- Setup at SS has 13.2 ps of slack, on a bank's scan pointer to its row
  SRAM's address, and hold at FF 1.8 ps.
- The SRAM macros have only a typical Liberty view.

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
| `make eco-implement`, `eco-route`, `eco-timing`, `eco-gds` | the ECO on the base's routed database, through global route and repair, then detailed route and extraction, then timing repair with a new route of every signal net, and GDS, under `build/eco/agr/` |
| `make handoff` | the hand-off views of the ECO database in `build/handoff/` and their check; `make handoff-case` shows the check refusing its bad inputs |
| `make eco-own-checks`, `eco-floorplan-case` | the own checks on the ECO level, the floorplan check against the base database among them, and that check on its bad input |
| `make signoff` | every stage of both levels, the hand-off views, the own checks and the sign-off of both levels side by side; fails when any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars) |
| `make release` | `signoff run --release` on both levels, on the builds that `make signoff` left |

Tools: the installed `signoff` command (the project's sign-off), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and rumur, with the ASAP7 kit and
the OpenROAD flow scripts' platform files read where they are installed.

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
