# boracite-agr

boracite-agr is the all-gather requester of one scale-up endpoint of a training
accelerator. Software writes a collective descriptor over AHB-Lite, the block
posts each 256-byte chunk of the local tile once to a multicast group of up to 64
peers on its 256-bit request port, and the arrival records that come back on four
128-bit fabric-plane ports are merged into six scoreboard banks. When the four
rows of a tile are complete the block sends a 32-bit release to the compute sync
unit, and a timeout scanner asks a silent peer to resend its chunk. The block is
built flat in ASAP7 at 800 MHz with 16 SRAM macros.

![Placed layout](runs/layout.png)

The picture is the placed database of the run in `runs/placement-9bc.rst`
(commit 9bc308c): macros in grey, each bank's logic in its own colour with its
crossbar queues, the arrival ingress along the south edge, the control column
in the east. The white boxes in the bank channels and beside the register block
are the room kept for the failed-peer mask ECO.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| engine clock at SS, 0.63 V, 100 C, 5% OCV | 800 MHz, setup slack >= 0 | +177.1 ps placed; +24.9 ps routed (earlier netlist, flow's own report) | `runs/placement-9bc.rst`; `runs/first-route.rst` |
| hold at FF | >= 0 | -24.4 ps after the clock tree; +7.2 ps routed (earlier netlist, flow's own report) | `runs/cts-9bc.rst`; `runs/first-route.rst` |
| release latency without contention | <= 11 cycles | 7 cycles | bench `latency`, `make bench` at 339decc |
| records per cycle, 64-member groups | >= 3.8 (locked, for eight banks) | 2.94 at six banks; pending | bench `workload`, `make bench` at 339decc |
| synthesized cells | about 48,000, locked ceiling 96,000 | 49,031 (102.1%) | `make synth` at 9bc308c |
| utilization | 52% starting | 51.3% planned at the floorplan, 48.3% placed | `make place` at 9bc308c |
| SLVT share | <= 35% of cells | 10.0% placed | `make place` at 9bc308c |
| merge path slack at placement | >= 125 ps, room for the ECO | +660.7 ps | `make place` at 9bc308c |
| signal layers | M2 to M7, M8 and M9 for power | M2 to M7; grid on M1, M2, M5 to M9 | flow settings, floorplan check |
| static IR drop | <= 3% per rail | not run | |
| mutants, coverage | sign-off bars | 28 of 30, 20 of 20; lines 98.2%, branches 97.9% | `make ci` at 339decc |

## Status

Not signed off. No whole sign-off run has been made yet.

Closed: the specification and interface description, the protocol models
(`make model`), the RTL at six banks, the reference model and the
self-checking bench (twelve runs, passing under the sign-off command with its
coverage and mutant bars), constraints for the functional and shift modes, the
flow through placement on the designed floorplan with placed setup slack
positive at SS, the project's own scan shift simulation, four-state simulation
and target checks, and CI (`make -k ci`, about 20 minutes).

Open:

- The locked throughput goal of 3.8 records per cycle is written for eight
  banks. The first synthesis gave 60,817 cells at eight banks against the
  planned 48,000, so the bank count was set to six, the count nearest the
  plan. Six banks give 2.93 records per cycle by design (31.3 per bank in 64
  cycles) and the bench measures 2.94, above the 2.85 that the goal restates
  to. The locked figure stays in `signoff/pending` until the limits are
  restated.
- Clock tree and routing. The clock tree spreads over about 200 to 570 ps
  across 274 clock gates, and the chains run across gated and free branches,
  so hold repair after the tree needs 16,291 buffers for 8,118 endpoints and
  still leaves -24.4 ps at FF on SRAM data inputs, whose clocks arrive late
  (`runs/cts-9bc.rst`; setup after the tree +22.2 ps at SS). The fixes still to
  make are an early SRAM clock and chains that keep each clock-gate branch
  together. An earlier netlist, from before the SRAM bypass fix, went through
  global routing without overflow and a detailed route with no router
  violation, then a GDS; the flow's own final report gave +24.9 ps setup at SS
  and +7.2 ps hold at FF, with 218 max-slew misses on the test-pin nets
  (`runs/first-route.rst`). A partial sign-off on it passed placement, grid,
  macros, routing and functional-mode setup and hold at SS, TT and FF, and
  failed on slew (test-pin nets), 42 unbuffered ports and shift-mode hold. No
  whole sign-off run has been made.
- The SRAM macros have only a typical Liberty view, so every timing figure
  that involves them is an estimate.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each saving its database under `build/agr/` |
| `make own-checks` | scan shift simulation, four-state simulation and the targets the sign-off command does not measure |
| `make signoff` | every stage to GDS and the whole sign-off |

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
