Hold endpoints at FF by class
=============================

The block's hold slack at FF is +1.8 ps in the base design and +3.4 ps in
the ECO database, less than the 4 to 6 ps that flat timing in a chip has read
worse on this kit (integration notes, section *Timing in the chip*). To see
where the close endpoints sit, ``scripts/hold_probe.tcl`` times every hold
endpoint at FF and sorts it by its worst path into one class, in this order
of precedence: the SI pin of each scan chain's first flop, the failed-peer
mask (ECO only), SRAM macro pins, paths from a ``scan_in`` port, paths from
another input port, register to register by the endpoint's unit (a bank's
crossbar queues count with the bank), and other.

The probe ran on the release 1.0 databases (commit 8ed8de7), which were
built from an empty folder at commit 41a3e9b, with both levels in both modes:

.. code-block:: text

   make hold-probe PROBE_ROOT=/var/cache/boracite-agr/release-fresh/build \
     PROBE_OUT=/var/cache/boracite-agr/probe/release-1.0

The four sessions took 5 minutes in all, one at a time at four threads.

Each session loads the routed database and the flow's SPEF for both corners
and reads the constraints only after that, since the port budgets count from
the clock arrival at the time the SDC is read. The functional mode reads
``agr_func.sdc`` as written, with ``scan_en`` and ``test_mode`` held at 0,
and the ECO's SDC after it. The shift mode reads ``agr_shift.sdc`` alone, as
sign-off does.

Counts
------

Each cell gives the endpoints below 0, 2, 4, 6 and 10 ps of slack. Banks 0,
3 and 5, the other units, ``scan_in`` paths and other had none below 10 ps
in any run. No endpoint misses.

================================  ===============  ===============  ===============  ===============
class                             base, func       base, shift      ECO, func        ECO, shift
================================  ===============  ===============  ===============  ===============
scan chain first flops (SI)       0  1  1  1  8    0  0  0  1  1    0  0  1  1  7    0  0  0  0  1
scoreboard bank 1                 0  1  1  3  19   0  1  1  3  19   0  0  0  0  17   0  0  0  0  16
scoreboard bank 4                 0  0  1  1  1    0  0  1  1  1    0  0  0  1  1    0  0  0  1  1
scoreboard outside the banks      0  0  0  2  16   0  0  0  2  16   0  0  0  2  16   0  0  0  2  16
``u_regs``                        0  0  0  1  1    0  0  0  1  1    0  0  0  0  6    0  0  0  0  6
input ports                       0  0  0  0  1    0  0  0  0  1    0  0  1  1  1    0  0  0  0  1
SRAM macro pins                   0  0  0  0  15   0  0  0  0  15   0  0  0  0  12   0  0  0  0  12
scoreboard bank 2                 0  0  0  0  2    0  0  0  0  2    0  0  0  0  3    0  0  0  0  3
failed-peer mask                  —                —                0  0  0  0  0    0  0  0  0  0
all classes                       0  2  3  8  63   0  1  2  8  56   0  0  2  5  63   0  0  0  3  56
endpoints timed                   23,813           21,676           23,979           21,837
================================  ===============  ===============  ===============  ===============

Worst endpoints
---------------

The worst endpoint of each class within 10 ps, functional mode:

================================  ========  ========  =====================================================
class                             base      ECO       endpoint, start point
================================  ========  ========  =====================================================
scan chain first flops            +1.47     +3.27     a crossbar queue of bank 0 (``SI``), ``scan_in[5]``
scoreboard bank 1                 +1.79     +8.11     ``arm_word_q`` (``D``), ``u_scoreboard.stage_word_q``
scoreboard bank 4                 +2.39     +4.88     ``arm_word_q[23]`` (``D``), ``stage_word_q[23]``
``u_regs``                        +4.77     +7.89     a slot count (``SI``) in the base, a mask flop (``D``)
                                                      from the command data in the ECO
scoreboard outside the banks      +5.66     +5.54     ingress 3 ``send_data_q[2]`` (``D``), its ``hold_q[10]``
input ports                       +6.28     +3.52     ``u_regs.reread_event_q`` (``D``), ``req_ready``
scoreboard bank 2                 +6.84     +6.05     ``arm_index_q[7]`` (``D``), ``stage_tag_q[7]``
SRAM macro pins                   +6.88     +7.74     descriptor SRAM write data, a descriptor stage register
failed-peer mask                  —         +143.32   a bank's ``expired_missing_q`` (``D``), a mask flop
================================  ========  ========  =====================================================

The lines of the ECO report for the two worst endpoints:

.. code-block:: text

   scan chain first flops  16  0  0  1  1  7  +3.27 u_scoreboard.u_crossbar.g_bank[0].g_port[1].u_queue.g_entry[3].entry_q[3]$_DFF_P_/SI from scan_in[5]
   input ports           1010  0  0  1  1  1  +3.52 u_regs.reread_event_q$_SDFF_PP0_/D from req_ready

The mask's own worst hold path into the banks, whatever the endpoint's worst
path, reads +97.64 ps in both modes, as in the flow's mask path report.

What the figures show
---------------------

In the base design, the eight endpoints within 6 ps are the first SI of
scan chain 5 from its port (+1.47 ps, under the +1.8 ps that the flow and
sign-off read), bank 1's and bank 4's arm registers loaded from the
scoreboard's stage registers, two crossbar queue entries of bank 1, one slot's
remaining count in ``u_regs``, and two send registers of ingress 3. In the ECO
database five remain: the same scan input (+3.27 ps), the ``req_ready``
input into ``u_regs.reread_event_q`` (+3.52 ps, +6.28 ps in the base), bank
4's ``arm_word_q[23]`` and the two ingress 3 send registers. Bank 1 has no
endpoint within 6 ps there. The 15 SRAM endpoints within 10 ps are all write
data of the descriptor SRAM.

Shift mode adds nothing below 6 ps. Its first SI pins read more slack than
in functional mode (+4.99 ps and +8.83 ps on chain 5), which was not
traced further.

Unchecked and weak points
-------------------------

- Shift mode, clock gates (release 1.0 runs above; the probe now reads the
  clock gates unconditioned, next section). The kit's ICG passes no rising edge in OpenSTA
  while its ENA or SE is held at 1, and as read, the shift constraints left
  7,920 registers of the base without a clock arrival. The probe sets SE to
  0 on the 274 gates (278 in the ECO) whose SE is held at 1, and leaves
  their own enable checks out. The 16 SRAM bypass gates have ENA held at 1
  as well and stay shut, so 805 bypass registers are not counted in shift,
  among them 8 of the 16 first flops of the chains. The functional mode has
  no such register.
- The ``scan_in`` class is empty by construction. Every scan input reaches
  only the first flop of its chain, which takes precedence. The class would
  show a chain file that disagrees with the netlist.
- The probe reads the flow's SPEF, while sign-off extracts again. On the
  base, the first SI of chain 5 reads +1.47 ps here and +2.0 ps in
  sign-off's functional report at FF.
- Only the FF corner was probed. TT and SS were not.

Base of the release 1.1 work, shift mode with the clock gates unconditioned
---------------------------------------------------------------------------

Sign-off reads the kit's sequential libraries without the condition
``(ENA) + (!ENA * SE)`` on the clock gates' clock arcs, so it times the SRAM
bypass registers in the shift mode, which this probe left out (above). The
probe's shift mode now reads copies of those libraries without the
condition (``flow/shift_views.tcl``) and forces no gate. On the base design
at commit bd744ad (run record *Release 1.1: hold margin for flat timing in
the chip*), one session at four threads:

.. code-block:: text

   hold endpoints at FF, base database, shift mode
   23776 endpoints timed
   0 registers without a clock arrival, not counted
   all classes                          23776     0     0     0     0    42
   +8.06  u_scoreboard bank 1   u_scoreboard.g_bank[1].u_bank.expired_tag_q[12]$_DFF_P_/D from u_scoreboard.g_bank[1].u_bank.u_deadline_ram.bypass_q[29]$_DFF_P_/QN

No endpoint lies below 8 ps, and the worst, +8.06 ps, equals sign-off's
shift-mode hold at FF on the same database (+8.062 ps). The same session on
the functional mode of that base's earlier repair (commit 3127cf2, before
the shift swaps) gave 0 endpoints below 8 ps as well, worst +8.15 ps.

Release 1.1 databases, both levels and modes
--------------------------------------------

The same probe, at commit b8acca7, on the databases of the build of commit
594f92c whose sign-off passed at both levels under the hold goal (run record
*Release 1.1: hold margin for flat timing in the chip*, section *Both levels
at commit 594f92c*): the base's repair ECO ``7_eco`` and the ECO level's
``7_eco`` after its threshold-voltage stage.

.. code-block:: text

   make -j2 hold-probe PROBE_ROOT=/var/cache/boracite-agr/build-1.1b \
     PROBE_OUT=/var/cache/boracite-agr/probe-1.1c PROBE_THREADS=3

The four sessions took 2 min 24 s, two at a time at three threads. Both
modes now time the SRAM bypass registers: 23,776 endpoints in the base's
shift mode against 21,676 in the 1.0 run above. Endpoints below 0, 2, 4, 6
and 10 ps, for the classes with any below 10 ps; no class has one below
6 ps:

================================  ===============  ===============  ===============  ===============
class                             base, func       base, shift      ECO, func        ECO, shift
================================  ===============  ===============  ===============  ===============
scan chain first flops (SI)       0  0  0  0  5    0  0  0  0  5    0  0  0  0  0    0  0  0  0  0
scoreboard bank 1                 0  0  0  0  8    0  0  0  0  12   0  0  0  0  0    0  0  0  0  1
scoreboard bank 2                 0  0  0  0  1    0  0  0  0  2    0  0  0  0  0    0  0  0  0  0
scoreboard bank 3                 0  0  0  0  0    0  0  0  0  1    0  0  0  0  0    0  0  0  0  0
scoreboard bank 4                 0  0  0  0  1    0  0  0  0  1    0  0  0  0  0    0  0  0  0  0
scoreboard outside the banks      0  0  0  0  8    0  0  0  0  8    0  0  0  0  0    0  0  0  0  0
``u_regs``                        0  0  0  0  0    0  0  0  0  0    0  0  0  0  2    0  0  0  0  2
``u_post``                        0  0  0  0  0    0  0  0  0  0    0  0  0  0  0    0  0  0  0  1
input ports                       0  0  0  0  1    0  0  0  0  1    0  0  0  0  0    0  0  0  0  0
SRAM macro pins                   0  0  0  0  12   0  0  0  0  12   0  0  0  0  2    0  0  0  0  2
failed-peer mask                  —                —                0  0  0  0  0    0  0  0  0  0
all classes                       0  0  0  0  36   0  0  0  0  42   0  0  0  0  4    0  0  0  0  6
endpoints timed                   23,813           23,776           23,979           23,942
worst (ps)                        +8.15            +8.06            +8.88            +8.02
================================  ===============  ===============  ===============  ===============

The worst endpoints: in the base, functional, the ingress register
``u_scoreboard.g_ingress[3].u_ingress.send_data_q[8]`` (from its own
``hold_q[18]``), and in shift bank 1's ``expired_tag_q[12]`` from the
deadline SRAM's ``bypass_q[29]``; in the ECO, functional, the mask register
``u_regs.g_mask[2].mask_q[7]`` from ``command_data_q[7]``, and in shift bank
1's ``expired_tag_q[13]`` from ``bypass_q[30]``. Each level's worst over both
modes is the shift one, and equals its sign-off hold figure of that build
(+8.062 ps for ``agr``, +8.016 ps for ``agr_eco``). The mask's own paths
keep +131 ps (functional) and +143 ps (shift). As in the 1.0 run, only FF
was probed, on the flow's SPEF.
