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

The picture is the routed database of `runs/first-signoff.rst` (cells only,
wires left out): macros in grey, each bank's logic in its own colour with its crossbar queues,
the arrival ingress along the south edge, the control column in the east. The
white boxes in the bank channels and beside the register block are the room
kept for the failed-peer mask ECO.

## Targets

Figures from the whole sign-off run on the routed database of commit e9a1a9e
(`runs/first-signoff.rst`, both modes, SS, TT and FF) unless the run column
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| engine clock at SS, 0.63 V, 100 C, 5% OCV | 800 MHz, setup slack >= 0 | +92.6 ps (func), +886.6 ps (shift at 100 MHz) | `runs/first-signoff.rst` |
| hold at FF | >= 0 | -3.65 ps on 3 endpoints; pending | `runs/first-signoff.rst` |
| clock slew at TT | <= 60 ps | 74.6 ps on 25 pins of bank 2; pending | `runs/first-signoff.rst` |
| signal slew | <= 320 ps | 339.7 ps, 22 pins on 5 nets; pending | `runs/first-signoff.rst` |
| release latency without contention | <= 11 cycles | 7 cycles | bench `latency`, sign-off run |
| records per cycle, 64-member groups | >= 3.8 (locked, for eight banks) | 2.94 at six banks; pending | bench `workload`, sign-off run |
| synthesized cells | about 48,000, locked ceiling 96,000 | 49,031 (102.1%) without buffers and ties | `make synth` at 9bc308c |
| utilization | 52% starting | 50.7% planned, 48.5% placed, 50.9% routed | `make targets-check`, sign-off run |
| SLVT share | <= 35% of cells | 9.5% of 61,065 cells | `make targets-check` on the routed database |
| merge path slack | >= 125 ps, room for the ECO | +668.5 ps routed (flow's own report) | `runs/first-signoff.rst` |
| signal layers | M2 to M7, M8 and M9 for power | M2 to M7; grid on M1, M2, M5 to M9 | flow settings, floorplan check |
| static IR drop | <= 3% per rail | 1.84% (12.9 mV) at 76.0 mW, bump feed points | `runs/first-signoff.rst` |
| DRC, LVS | kit deck clean; pins on their nets | DRC 0 (79 of 392 windows), LVS pass | `runs/first-signoff.rst` |
| mutants, coverage | sign-off bars | 30 of 30, 20 of 20; lines 98.2%, branches 97.9% | sign-off run |

## Status

Not signed off. Only a SIGNOFF PASS of the installed `signoff` command is a
sign-off. The first whole sign-off run, on the routed database and its GDS in
both modes at SS, TT and FF, passed 24 checks and failed three: hold at FF
(-3.65 ps on 3 endpoints), clock slew at TT (74.6 ps against 60 ps on 25
pins) and signal slew at SS (22 pins on 5 nets up to 339.7 ps). The three
stand in `signoff/pending` with their figures and causes, beside the
throughput goal, so the run ends SIGNOFF OPEN (`runs/first-signoff.rst`).
A repair ECO on the routed database, which moves the two clock leaf buffers
and repairs slew and hold, stopped in its detailed route with DRT-1231
(`runs/eco-attempt.rst`).

`make signoff` from a clean checkout at commit d38cf1d, with `build/` linked
to the build folder of those runs, found every stage's content stamp
unchanged, so it rebuilt nothing, ran the own checks (all pass) and the whole
sign-off, and ended SIGNOFF OPEN with 25 checks passed, the record check
among them, in 28 minutes. A rebuild from an empty build folder takes about
2.5 hours at eight threads by the stage times of these runs, most of it
detailed routing, and was not run in one piece.

RTL freeze is declared at commit 9bc308c, the last change to `rtl/`. The
outline that 52% utilization gives there is frozen: a die of 272.16 x
136.08 um (37,035.5 um2) and a core of 267.84 x 131.76 um (35,290.6 um2). It
never grows, and the floorplan check in CI fails a larger one. No RTL change
has been made since the freeze.

Closed: the specification and interface description, the protocol models
(`make model`), the RTL at six banks, the reference model and the
self-checking bench (twelve runs), constraints for the functional and shift
modes, the flow from synthesis to GDS with scan, clock tree and routing, the
project's own scan shift simulation, four-state simulation and target checks
(all three pass on the routed database), and CI (`make -k ci`, about 20
minutes).

Open:

- The locked throughput goal of 3.8 records per cycle is written for eight
  banks. The first synthesis gave 60,817 cells at eight banks against the
  planned 48,000, so the bank count was set to six, the count nearest the
  plan. Six banks give 2.93 records per cycle by design (31.3 per bank in 64
  cycles) and the bench measures 2.94, above the 2.85 that the goal restates
  to. The locked figure stays in `signoff/pending` until the limits are
  restated.
- Hold, clock slew and signal slew (the three pending rows above). The
  repair ECO stage exists (`make eco`) but its detailed route has not
  finished; the next attempt also reroutes the nets beside each new cell.
- The SRAM macros have only a typical Liberty view, so every timing, power
  and IR figure that involves them is an estimate.
- Sign-off's DRC ran on 79 of the die's 392 windows, the command's own
  sample; the other windows were not checked.
- Reading the RTL suggests that under continuous demand a bank's forced scan
  comes every 65 cycles rather than 64, because the scan's own merge blocks
  the next request for a cycle. No simulation checks this, and the
  specification's throughput figure assumes 64.
- The clock tree's leaf buffers can land far from their registers behind the
  bank channels (bank 2's arm registers, 35 um); the tree step does not yet
  prevent it.
- The flow settings still allow hold repair after the tree 40% of the
  instances, set when it needed 16,291 buffers; with early SRAM clocks it
  needs 6,157 (`runs/cts-sram.rst`).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make -k ci

It runs the sign-off command on the lock, the design description, the bench
and the mutants, the flow through global placement, the early sign-off on the
placed database, and the floorplan and scan check.

| command | what it does |
|---|---|
| `make bench` | the bench on the RTL under `signoff` |
| `make model` | the two Murphi models (needs `rumur`; outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco` | the flow stages, each saving its database under `build/agr/`; `eco` is the repair on the routed database, and its GDS is the one signed off |
| `make own-checks` | scan shift simulation, four-state simulation and the targets the sign-off command does not measure |
| `make signoff` | every stage to the ECO's GDS, then the own checks and the whole sign-off; fails when either fails |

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
| `flow/` | the Tcl flow, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, pin order, protocol models, review table, integration notes |
| `runs/` | run table and records |
