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

Row E1 was found while the failed-peer mask ECO was specified, by reading the
bank RTL against the specification. It is a fault of the base specification's
claim for the ECO, not of the base design's function.

Rows M1 to M9 come from a review of the failed-peer mask's plan, made in the
same way from the requirements and the plan alone. It priced the mask's paths
with the kit's SS Liberty tables and the platform's wire RC, and worked the
other cases by reading. The ECO's testbench now covers the cases of these
rows, and the ECO's sign-off run the paths, as the last column says.

Rows P1 to P5 come from a review of the mask's patch plan for release 1.2
(the patch points in the routed base, the patch module and the edit), made
from the specification and that plan alone. It traced the patch points
against the RTL and priced the row bit's detour from the global route's
guides with the kit's SS tables.

Row T1 was found after RTL freeze by a testbench check of the forced scan's
period, and its failing case is a measured one.

Testbench runs are named by their ``+test`` name, the Murphi models are run by
``make model``, and sign-off checks are named as the sign-off tool names them.
The last column gives what the covering run has shown so far. Every testbench
run passed in ``signoff run --only lock,design,bench`` at commit b978907, and
the timeout run with its 384-tile case passed again at commit e52ccdc (``--only
lock,design,bench,coverage,mutants``, and ``--only lock,design,bench,mutants``
at the ECO level). Both Murphi models ran without error as recorded in
*Protocol models*. The ECO's testbench cases passed in ``signoff run
signoff/agr_eco.toml --only lock,design,bench,coverage,mutants`` on the
patches of commit 82afd1f.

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
     - passes: 2.94 per cycle in the release build's sign-off, against the
       locked goal of 2.85 for six banks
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
     - passes at 2.95 per cycle against the restated 2.85
   * - R13
     - The failed-peer mask acts only at arrivals. A row whose only missing
       peer is masked gets no more arrivals and does not complete.
     - minor
     - Scan reads pass through the merge and full detect in the base design,
       so such a row completes at its next scan.
     - merge, in the ECO's testbench
     - passes in the ECO bench (mask_flood: rows waiting only for the
       masked peer complete at their next scan)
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
     - timeout, doorbell; the timeout run re-reads one row of every tile of a
       384-tile collective, so every tile sequence from 0 to 383
     - passes; the 384-tile case at commit e52ccdc, at both levels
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
       as 2.85, as R12 provided. A tile position becomes a bank of 0 to 5 and a tile within
       it, and a commit that names bank 6 or 7 or more than 384 tiles is
       dropped with ``COMMIT_ERROR``.
     - synthesis size report, workload, doorbell (commits of a bad position
       or tile count), smoke (positions that wrap)
     - 49,362 cells and the runs pass. The limits now hold 2.85
   * - E1
     - The request port is held (``req_ready`` at 0) with rows past their
       deadline. The reissue queue fills, and each bank's expired register
       stays full. A scan starts only while that register is free, so scans
       stop. Software then masks the last missing peer of a row, and the row
       does not complete within the 16,384 cycles that the specification
       promised for a row whose last missing peers are masked (section
       Throughput), nor at all while the port is held.
     - minor
     - Not changed in the bank. A scan waits for the expired register so that
       an expired row is never passed over, and changing that would change the
       frozen bank's scan rule for a case where the request port already holds
       the block. The specification now gives the scan-visit bound with its
       condition (the row-full queue has room and the expired register is
       free), and the ECO's section states that completions by scan wait for a
       held request port as timeouts do.
     - merge and timeout, in the ECO's testbench (mask set with the request
       port held, then released)
     - passes in the ECO bench (mask_reread_bound: no release for 2,000
       cycles with the port held, every tile released within 2,900 cycles
       after it is let go)
   * - M1
     - The mask bit of bank 3 passes a clock gate, the flop, the driver, the
       first 106 um leg and two repeaters before its OR. Priced with the SS
       tables it reaches the full detect about 655 to 705 ps after the edge
       with skew and OCV, some 300 ps after the row bit, so the single-cycle
       path keeps about 70 ps, or 15 ps with 25% more wire capacitance. The
       plan claimed over 300 ps and priced bank 0 only.
     - major
     - The mask is timed as a two-cycle path. The register block holds a mask
       write two more cycles and broadcasts a one-cycle hold, which each bank
       registers and uses to start no read in the cycle before the load, so
       no merge ends on the edge after it. That is the exception's written
       reason. The clock gates hang on their own clock buffer, and its delay
       and theirs are counted. Re-priced, the mask path keeps about 1,262 ps
       (1,200 ps with more wire capacitance), the hold wire 667 ps and the
       slot arbiter about 290 ps. A copy of the mask in each bank was not
       taken, because it needs 108% of a bank room. A word now loads on the
       sixth or seventh edge after its write.
     - ECO testbench assertion that no bank merges in the cycle after a mask
       load, with a run that ties off the bank hold and must fail it; ECO
       sign-off ``slack`` with the mask, hold-wire and arbiter paths named,
       each at 100 ps or more
     - the ECO bench and ``slack`` pass in the ECO sign-off of the release
       build's second ECO database: mask paths +1,279.0 to +1,419.1 ps at SS
       and +97.6 ps or more at FF, the hold wire +560.8 ps at SS (flow report
       ``7_eco``)
   * - M2
     - Peer 7 is masked while collective A (``gen`` 3) waits for it at one tile
       position. A completes, the position is used 16 more times, and its
       ``gen`` is 3 again. Peer 7 returns and its bit is cleared. Its record
       for A, or its answer to one of the up to 141 re-reads still sent to
       it, merges as an arrival of the new use, and the tile can be released
       without its data.
     - major
     - A rule for software in both documents. A tile position must not be
       armed with a ``gen`` that it used while a peer was masked, until that
       peer has been reset or holds no requests for the block and the record
       lifetime has passed. The interface states that the re-reads sent to a
       masked peer can be answered after it returns.
     - ECO bench case mask_late_record (mask, positions reused under the
       rule, unmask, late record and re-read answer dropped and counted in
       ``CNT_TAG``)
     - passes in the ECO bench
   * - M3
     - A fabric reset returns the ``hclk`` write pointer from Gray(2) to 0 at
       once, while the engine learns of the reset 2 to 3 edges later. The
       engine can see one entry or six, and pop a stale ``FAIL_MASK`` write
       that masks again a peer that software has just unmasked.
     - major
     - No change to the RTL, which already fixes the assert order. Each side
       first holds, which stops its pointer without clearing it, and clears
       only while the other side is known to hold (request, acknowledge, then
       the fabric side's clear). The plan did not say so. The specification
       now gives the order, and the interface states that a write inside the
       crossing at a reset is carried out once or lost, never twice or out of
       order.
     - fab_reset (words in both crossings at the reset); ECO bench case
       mask_fabric_reset (fabric reset in mid-traffic with a non-zero write
       pointer and mask writes in flight, no engine register changed except
       by an accepted write)
     - fab_reset passes. The ECO bench case is mask_after_fabric_reset, and
       it passes
   * - M4
     - The 64 new scan enables and four clock-gate test enables, about 82 fF
       with wire, have no buffer in the plan. On an existing ``BUFx2`` leaf
       (92 fF at most) that buffer goes from about 100 to 290 ps at SS,
       against 118.4 ps of slack on ``scan_en``. The four clock-gate clock
       pins add 8.2 fF, as much as 18 flop clock pins, to one leaf.
     - minor
     - One ``BUFx8`` fed from the ``scan_en`` trunk drives the 83 fF in 117 ps
       with a 161 ps slew. The clock gates' test enables are tied to
       ``scan_en``. As built, the clock gates sit at the level of a leaf
       buffer, not below one: on a leaf behind a new buffer the gated clock
       came 178 ps after the leaves at SS, and hold into the mask flops
       failed after repair. Hung on the net above a register-block leaf
       buffer, beside eight leaf buffers, they read up to 69.7 ps of clock
       slew at SS, over the own 60 ps leaf bound; the edit now gives them a
       ``BUFx4`` of their own on that net's parent. Each gate is an
       ``ICGx5``, since on the ``ICGx2`` of synthesis its 16 flops saw
       80.3 ps of clock slew at SS. Each bank's hold flop adds 1.0 fF of
       scan enable and 0.45 fF of clock in its bank, and the specification
       lists these loads.
     - ECO sign-off ``slack`` (functional with ``scan_en`` free, and shift) and
       ``electrical``; scan shift simulation through the chains that hold the
       new flops
     - ``slack`` (+5.2 ps setup, +3.4 ps hold) and ``electrical`` pass in the ECO
       sign-off of the release build's second ECO database, and the scan
       shift simulation passes through its 16 chains; the gates' clock pins
       read at most 59.6 ps at SS, 0.4 ps inside the own leaf bound
   * - M5
     - ``STAGE0`` to ``STAGE7``, ``COMMIT`` and ``FAIL_MASK_LO`` are written back
       to back. If the commit waited for the descriptor SRAM's port behind a
       post or egress read, the mask write would load later than the stated
       fourth or fifth edge.
     - minor
     - No change. A commit goes first at the descriptor port, and the register
       block takes one crossing entry in every cycle, so nothing waits behind
       a commit. The specification now says so. The bound is restated for the
       two-cycle timing, as the sixth or seventh edge after the write, or
       three edges after the previous mask write loaded.
     - ECO bench case mask_after_commit (the sequence with posts and re-reads
       in progress, load edge checked)
     - passes in the ECO bench (the word loads on edge 6; the bench clocks
       have a fixed phase, so edge 7 is not reached)
   * - M6
     - The wire count leaves out the row-bit detour (about 23,000 um, so about
       52,000 um in all, and 128 more M6 wires, 8.2 um of tracks, over each
       deadline SRAM). The forwarding gate's new load (about 5 fF, 15 to 20 ps)
       is said to leave the write-back path alone. The forwarding copies load
       the select and its inverse with 22 and 24 fF, which is not timed.
     - minor
     - All three are counted. The ECO adds about 52,400 um of wire (11% of the
       base), 12.3 um of M6 tracks over each deadline SRAM where more than
       35 um are free, and about 20 ps on the write-back path, which keeps
       about 648 ps. Each select net gets four ``BUFx4``, and the select
       reaches the copies about 197 ps after the edge, ahead of the SRAM data.
     - ECO sign-off ``slack``, routing and DRC on the edited database
     - routing, DRC (on 79 of 392 windows) and ``slack`` pass in the ECO
       sign-off of the release build's second ECO database
   * - M7
     - The bound of 141 re-reads to a masked peer counts 132 in the reissue
       queue, while the queue is described elsewhere as a 128-entry FIFO with
       an output register, which gives 138.
     - minor
     - The queue has a four-entry output FIFO, and an SRAM read in flight
       counts against it, so it holds 132. The reissue queue's description
       now says so, and the interface lists the places that make up 141.
     - ECO bench case mask_reread_bound (request port held with every place
       full of re-reads for one peer, peer masked, port released, 141 sent)
     - passes in the ECO bench (141 re-reads, each tag once)
   * - M8
     - The flood has only a lower bound on its drain time, and the interface
       gives none. A release port held more than 2^21 cycles past a row's
       deadline makes the row read as not expired, and its re-reads can come
       up to 2^21 cycles late.
     - minor
     - The drain is bounded by 2,048 + 512 + 564 = 3,124 cycles, which the
       interface states as 3,200 cycles (4.0 us) after ``rel_ready`` rises,
       with ``req_ready`` high. Both documents state the 2^21-cycle limit on a
       re-read following its deadline by one sweep. The wrap is the base
       design's and is not changed.
     - ECO bench case mask_flood (1,536 rows waiting on one peer, release port
       held, then released, last release within 2,900 cycles); bench case
       deadline_wrap (request port held 2^21 cycles past a deadline), outside
       the sign-off bench and CI for its length, run by ``make eco-long-bench``
     - mask_flood passes in the ECO bench. deadline_wrap passes in ``make
       eco-long-bench`` (133 s), which ``make signoff`` runs; the ECO level's
       sign-off plants a deadline compare on bit 20 for bit 21, which that run
       refuses
   * - M9
     - A one-tile collective whose members are all masked, with ``req_ready``
       low. All four rows complete at their first scans, the release is sent
       and ``IRQ_STATUS.DONE`` is set while row 3's post still waits in the
       egress. Software that frees the source buffer on ``DONE`` changes the
       data that the post reads.
     - minor
     - The slot's busy flag and ``DONE`` wait until the collective's last post
       has transferred. At most one collective can be released before its
       last post, so the register block keeps one flag with its slot (7 flops,
       3.35 um2 with their gates in the register room).
     - ECO bench case mask_all_members (request port held, busy flag and
       ``DONE`` checked until the last post transfers)
     - passes in the ECO bench
   * - T1
     - A bank's slots are all wanted by arrivals, so its scan gets only its
       forced slots. The held-off count stops in the cycle of the scan's own
       merge and while the expired register waits for the timeout scanner, so
       forced scans come 65 cycles apart, and 67 or 68 apart for expired rows,
       against one slot in 64 cycles in the plan and the throughput
       derivation.
     - minor
     - The count also runs in those cycles (bank RTL, changed after RTL
       freeze). A forced scan now comes 64 cycles after the last scan unless
       that cycle is a write. With arrivals that write back, that cycle is
       always an arrival's write after a scan with nothing to write, and the
       scan comes after 65 or 66 cycles. Reaching 64 there would mean holding
       back an arrival read, which lowers the arrival rate, so it is not done.
     - latency (forced-scan period of every bank under stale records),
       workload
     - passes, 64 cycles in every bank. Failed at 67 cycles before the change
   * - P1
     - The mask OR stands in the bank room, so each row bit travels to the
       room and back to the full detect: 115 to 137 um more wire per bit on
       average in banks 0 and 3 and up to 174 um, from the global route's
       guides. Priced at SS that is 127 to 169 ps, and up to 224 ps on the
       worst bits (bank 2 bit 55), against the 125 ps kept for the OR.
     - major
     - None in this release. The row bit's paths are timed at SS in the
       ECO's routed extraction like every other path. An OR beside its loads
       would keep the detour on the mask wire, which has two cycles.
     - sign-off ``timing`` at SS on the ECO database; the endpoint
       comparison against the base (run record *Release 1.2*)
     - open, see the run record
   * - P2
     - The row-full queue's entry clock gates take their enable from the
       full detect, so the mask reaches their ENA pins. The multicycle
       exception names only D pins, and its written reason lists the queue
       push among the endpoints it covers.
     - minor
     - None needed for function: those 24 pins stay single-cycle paths,
       which is the stricter check. The exception's comment overstates its
       coverage until it is next edited.
     - sign-off ``timing``
     - single-cycle, met in the ECO's routed extraction
   * - P3
     - The patch taps every ``command_data_q`` output for the mask flops, so
       those nets are routed again, and the register block's single-cycle
       paths from them into ``retry_q`` and ``timeout_q`` lose hold: -0.05 ps
       and +6.04 ps at FF after the global route, where the hold rounds
       cannot buffer the base's nets.
     - major
     - Hold at the locked 6 ps margin is made by the threshold-voltage swaps
       after the route, which reach base cells on those paths.
     - sign-off ``timing`` hold at FF, ``hold_slack_ns``
     - open, see the run record
   * - P4
     - The 73 new flops of the register room form one scan segment, which
       goes into chain 9: 785 flops against 712 to 715 in the other engine
       chains, so shift takes 10% longer.
     - minor
     - None. Splitting the segment over the chains that pass the room would
       balance them.
     - ECO scan shift simulation (``make eco-scan-sim``)
     - open, weakness listed
   * - P5
     - The patch simulation compared only the patched synthesis's
       endpoints, so the D pins of the load flop and of banks 1 to 5's hold
       flops, which synthesis merges into bank 0's, were never compared.
     - minor
     - Each copy's next state is compared with the merged flop's (12,925
       endpoints).
     - ``make eco-verify``; sign-off ``equiv``
     - passes, 0 of 12,925 differ
