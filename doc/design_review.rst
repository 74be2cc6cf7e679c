boracite-agr design review
==========================

Before design work the plan was reviewed by engineers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through
it step by step and recomputed its budgets. The table records the faults that
this reading found, each with its failing case. No simulation or tool run was
involved in finding them. Rows R1 to R14 come from the first review, and rows S1
to S6 from a second review of the corrected plan. Each fix listed was adopted
into the specification, and R11 was left as it was for the reason given.

Row B1 is of another kind. It records the change of bank count that the first
synthesis called for, which R11 and R12 had provided for, and its failing case
is a measured one.

Testbench runs are named by their ``+test`` name, the Murphi models are run by
``make model``, and sign-off checks are named as the sign-off tool names them.
The last column gives what the covering run has shown so far. Every testbench
run passed in ``signoff run --only lock,design,bench`` at commit b978907, and
both Murphi models ran without error as recorded in *Protocol models*. The
sign-off checks that need a routed block have not run yet, and the ECO's
testbench does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 15 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - One slow peer leaves a row past its deadline. Scans only read, and each
       later scan finds the row expired again and queues another re-read. An
       idle bank does this once in two cycles and fills the 128-entry reissue
       queue in about 320 ns.
     - serious
     - A scan that finds an expired row restamps its deadline with
       ``NOW + RETRY`` in its write slot, so each missing peer is asked once
       per retry interval.
     - timeout (slow peer over five intervals, full reissue queue)
     - passes
   * - R2
     - A row or tile is re-armed while the write-back register still holds its
       previous use. The next merge forwards the old word. A bank then drops good
       records as stale and a tile sends its old release word twice.
     - serious
     - An arm write to the row held in the write-back register updates that
       register. The forwarding compare includes ``gen``.
     - merge (re-arm of the last merged row and tile), ``make model``
     - passes, no error
   * - R3
     - A two-member group at full arrival rate completes rows at about two per
       cycle, but the two tile SRAMs take one row-full event per cycle in all.
     - serious
     - No change to the tile SRAMs, which keep the count as the requirements
       place it. Banks hold arrivals while their row-full queue is full, so
       a small group runs at about ``m`` arrivals per cycle and loses nothing.
       The specification states the limit.
     - small_group
     - passes
   * - R4
     - A lone arrival lands on a write slot of a fixed read, read, write, write
       frame at the bank and again at the tile unit. It waits up to two cycles
       at each, and ``rel_valid`` rises at cycle 12 against the limit of 11.
     - serious
     - A read may start in any cycle that no write takes, and arrivals go ahead
       of scans except one forced scan in 64 cycles. The worst case is 7 cycles
       plus up to three slot waits, 10 in all.
     - latency (128 alignments)
     - passes, worst 7 cycles against 11
   * - R5
     - The fabric side is reset alone with words in the request FIFO. Its write
       pointer returns to zero while the engine's read pointer does not, and the
       engine pops a stale doorbell. The mirror case ends a waiting AHB read
       with OKAY and stale data.
     - serious
     - Either reset holds both sides of both crossings until both domains are
       out of reset and each has seen the other's release. The front end
       answers ERROR meanwhile, and a waiting read ends with ERROR.
     - eng_reset, fab_reset (words in both crossings at the reset)
     - passes
   * - R6
     - The engine reset asserts 50 ps before an ``eng_clk`` edge. An
       asynchronously asserted reset drops ``arr0_ready`` or ``rel_valid``
       inside the neighbour's setup window, and one side counts a transfer that
       the other does not.
     - serious
     - Each reset is synchronized on assertion and release, and outputs change
       only just after an edge. The clocks run during reset.
     - sign-off ``crossings``, eng_reset, fab_reset
     - runs pass. ``crossings`` not run yet
   * - R7
     - With all 2,048 rows in flight and one peer silent, a posted doorbell
       write finds the doorbell queue full. Dropping it loses a doorbell that
       software saw accepted, and holding the request FIFO hangs the AHB bus.
     - serious
     - Doorbell writes are not posted. The engine answers at once, ERROR when
       the queue is full, and no engine-side action waits on the request FIFO.
     - doorbell
     - passes
   * - R8
     - With one feed point per bump on a 60 um grid, the kit's 2.7% at 50 um
       and 1.6 W/mm2 scales to about 3.9%, above the 3% limit.
     - serious
     - Each rail's bumps are 50 um apart and staggered against the other
       rail's, and each bump is modelled as points on the M9 straps under its
       16 um pad. The integration notes state this. The estimate is under 2%.
     - sign-off ``ir``
     - not run yet
   * - R9
     - The grid has M1 and M2, M5 and M6, M8 and M9, and nothing on M7. M6 and
       M8 both run horizontally, and almost no M6 strap reaches the mesh.
     - serious
     - M7 straps join M6 to the M8 and M9 mesh, on at most a tenth of M7's
       tracks.
     - sign-off ``grid`` and ``ir``, floorplan check script
     - floorplan check passes at placement (M7 straps on 5.6% of tracks).
       ``grid`` and ``ir`` not run yet
   * - R10
     - With the fixed four-slot frame, a forced scan and an arm write per row,
       64-member groups reach 3.815 arrivals per cycle and 32-member groups
       3.76, against the goal of 3.8.
     - serious
     - With the slot rule of R4 a bank loses one slot in 64 to the forced scan
       and one per 64 arrivals to arming, which gives 3.91 per cycle at eight
       banks. The workload uses 64-member groups. At six banks (B1) the same
       rule gives 2.93 against the goal restated as 2.85.
     - workload
     - passes at 2.95 per cycle. The locked goal of 3.8 is pending
   * - R11
     - The locked limit of 96,000 cells lets synthesis reach 144,000 cells
       against an estimate of 48,000.
     - serious
     - Not changed. The locked figure is a ceiling at twice the estimate,
       because synthesis settings alone move the count by half. The project
       compares the synthesized count with 48,000, sets ``NUM_BANKS`` from the
       first synthesis and sizes the outline from the measured cell area.
     - synthesis size report
     - 49,362 cells at six banks, 102.8% of 48,000
   * - R12
     - Six or seven banks cannot reach the goal of 3.8 arrivals per cycle.
     - minor
     - The goal is restated for the bank count if trial synthesis sets fewer
       than eight.
     - workload at six banks
     - passes at 2.95 per cycle. Limits not yet restated
   * - R13
     - The failed-peer mask acts only at arrivals. A row whose only missing
       peer is masked gets no more arrivals and does not complete.
     - minor
     - Scan reads pass through the merge and full detect in the base design,
       so such a row completes at its next scan.
     - merge, in the ECO's testbench
     - planned with the ECO
   * - R14
     - A duplicate arrival, or a scan, right after a row's completing arrival
       raises a second row-full event.
     - minor
     - A full row clears its valid flop in the merge cycle, and a row whose
       valid flop is clear is never merged again.
     - merge (duplicates and a record after completion), ``make model``
     - passes, no error
   * - S1
     - Each member's post unit picks tile positions and generations on its
       own. The members then use different rows for one chunk, and a record's
       tag names another chunk, or an older use, at the receiver.
     - serious
     - Software allocates the tile positions and the generation for the whole
       group and writes them into each member's descriptor. The post unit
       uses them and waits until each tile is free before arming it.
     - smoke, workload, random (two seeds), ``make model``
     - passes, no error
   * - S2
     - A re-read needs the chunk's address, the collective id and the length,
       but the timed-out row holds only its tag and bitmap. The egress cannot
       build the request.
     - serious
     - The deadline word carries the descriptor slot
       (``{gen, slot, deadline[21:0]}``) and the egress reads that slot to
       build the re-read. A slot stays busy, with its descriptor locked, from
       its doorbell until the collective's last release has been sent.
     - timeout, doorbell
     - passes
   * - S3
     - A bank starts a read while its row-full queue has one free entry, and a
       read already in flight completes a row first. The second completion
       finds the queue full and its event is lost.
     - serious
     - Any read that can complete a row, arrival or scan, starts only when the
       row-full queue has room for it and for each read in flight.
     - small_group, checks (held release port), ``make model``
     - passes, no error
   * - S4
     - After an engine reset, records of collectives from before the reset are
       still in the fabric. Once software re-arms a row with the same ``gen``,
       an old record merges into the new use.
     - serious
     - ``CTRL.ENABLE`` is 0 after an engine reset. All records are accepted and
       dropped and doorbells are refused until software sets it, after the
       fabric has drained.
     - eng_reset
     - passes
   * - S5
     - The post unit re-arms a tile as soon as its fourth row is full in the
       bank, while that row-full event still waits in a queue. The event then
       counts toward the new use and the new release comes early.
     - serious
     - A tile position is free only after the tile unit has taken its fourth
       row-full event and queued its release, when its busy flag clears. The
       post unit re-arms on that flag alone.
     - merge, small_group, ``make model``
     - passes, no error
   * - S6
     - An AHB access has its address phase while the fabric-side reset
       synchronizer is still releasing. The front end, still in reset, shows
       ``hreadyout`` high, and the master takes a write as done that is then lost.
     - serious
     - Such an access is captured, and its data phase is held with
       ``hreadyout`` low until the front end can answer it.
     - fab_reset (accesses in the first and second cycle after the reset)
     - passes
   * - B1
     - The first full synthesis at eight banks gives 60,817 cells without
       buffers and ties, 126.7% of the planned 48,000. Each bank with its
       crossbar queues costs about 5,700 cells.
     - serious
     - ``NUM_BANKS`` is set to six, the count nearest the plan (49,362 cells,
       102.8%). Rows in flight fall to 1,536, the SRAM macros to 16 and the
       throughput to 2.93 per cycle. The goal of 3.8 is restated for six banks
       as 2.85, as R12 provided, and stays pending until the limits are
       restated. A tile position becomes a bank of 0 to 5 and a tile within
       it, and a commit that names bank 6 or 7 or more than 384 tiles is
       dropped with ``COMMIT_ERROR``.
     - synthesis size report, workload, doorbell (commits of a bad position
       or tile count), smoke (positions that wrap)
     - 49,362 cells and the runs pass. Limits not yet restated
