Second routed layout
====================

This run answers the four checks that the first whole sign-off run left open
(``first_route.rst``): rtl, ir, drc and electrical. The RTL is unchanged
(2fd3284). Synthesis, the floorplan's ties and the power grid changed, so
the whole flow ran again, with ``THREADS=8``: ``make final views``, then
``signoff run signoff/hollandite_inv.toml -j 12 --record`` on it.

Register names (rtl)
--------------------

The first run's rtl check left 103 RTL registers and 53 netlist registers
without a partner, and every difference came through them. Reading the
synthesis step by step showed four causes, each of which turns an RTL
register into a netlist flop of another name:

- FSM recoding: ``u_timeout.state`` (3 bits) became an 8-bit one-hot
  register under the same name, and ``u_ring_node.fifo_count``,
  ``fifo_head`` and ``refusal_count`` were recoded too.
- Merging of equal registers: ``u_timeout.finish_last_tag`` and
  ``u_timeout.log_entry.tag`` load the same value, and the flop left after
  the merge took the name of the top-level wire ``log_entry``. Other merged
  groups: ``reissue_tag``, ``s2_op_tag``, ``s3_itag``, the release and effect
  ports.
- ``memory_dff`` merged a read address register into its memory; after
  mapping, a second copy of it came back without a name (seven flops, such as
  the copy of ``u_regs.log_head``).
- ``memory_share`` widened the ring node's two-entry refusal array into one
  32-bit word, named ``refusal_addr[0][0..31]`` where the RTL has
  ``refusal_addr[1][0..15]``.
- Registers loaded only with constants (``result_code[7]``,
  ``send_code[7]``, ``u_issue.resend[0]``) were removed.

``flow/scripts/synth.tcl`` now writes out the steps of Yosys's ``synth``
with no FSM pass, a keep attribute on every flop until the flops are named
(set again after ``memory_map`` and ``techmap``), ``-keepdc`` on every
``opt``, and ``memory -nomap -nordff -nowiden``. The rtl check run on the
floorplan database of each synthesis (``signoff run`` with ``--only rtl``
and the database of the floorplan stage, development runs):

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers that differ
     - unpaired (RTL / netlist)
   * - first run (routed, whole sign-off)
     - 5,280 of 13,062
     - 103 / 53
   * - no FSM pass, flops kept
     - 107 of 13,119
     - 30 / 34
   * - and -keepdc, -nordff, -nowiden
     - 0: PASS, 6 of 6 items, 90 s
     - none

The synthesized netlist has 76,435 cells, 13,145 flops and 10,114.5 um2 of
standard cells (first run: 76,254 cells, 13,089 flops, 10,121.5 um2).

Ties (electrical)
-----------------

Synthesis maps every constant to one TIEHI and one TIELO
(``hilomap -singleton``). The floorplan stage now runs ``repair_tie_fanout``,
which gave 168 TIEHI and 596 TIELO cells, one for each constant input. It
places the ties of SRAM inputs on the SRAMs' pins, where the power grid
check found their rails unconnected, so the ties are left unplaced for
global placement.

Power grid (ir, drc)
--------------------

The first grid joined M5 straps (0.12 um every 5.4 um) straight to the M8
straps through V5, V6 and V7 stacks. The stacks' M6 and M7 pads broke
M6.W.2 and V7.M7.EN.1, and the SRAMs, which draw most of the block's current
(19 of them, about 7 mW each in the first run's power report), reached the
grid through a few M4-to-M5 vias each.

Design-time estimate (development runs, not part of ``make``): the first
routed database with its grid taken off and another built by ``pdngen``,
each instance given its power from the first sign-off run's ``ir`` folder,
OpenROAD's ``analyze_power_grid`` on VDD with every M9 strap as a source and
the layer resistances of sign-off's report. On the first grid it read
46.3 mV where sign-off read 58.5 mV, so its figures are about 1.26 times
optimistic:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop (estimate)
     - where
   * - first grid: M5 every 5.4 um to M8 every 21.6 um
     - 46.3 mV (6.6%)
     - SRAMs
   * - M5 2.16, M6 4.32, M7 10.8, M8 10.8, M9 21.6 um
     - 11.5 mV
     - ``u_req_fifo.u_fifo_ram0``
   * - and own M5 straps every 1.08 um over the SRAMs
     - 10.7 mV
     - same
   * - M7 every 5.4 um
     - 6.9 mV
     - same
   * - M7 and M6 (2.16 um) denser
     - 5.6 mV
     - same
   * - M7 and M8 every 5.4 um
     - 6.5 mV
     - same

The flow takes M7 and M8 every 5.4 um. M6 every 2.16 um would take a third
of the M6 tracks for 1 mV. The SRAMs' own straps gained under a tenth, and
in the flow they cut the rails in the SRAMs' halos off the grid, so they were
left out. Every layer joins only the next (M6 to M7 with a cut pitch of
0.078 um, M8 to M9 with 0.114 um).

The DRC deck run on the grid alone (the pdn stage's database streamed to
GDS, ``signoff run --only drc``, development run) found no marker of
M6.W.2, V7.M7.EN.1 or any other judged rule in its 79 windows; its only
failing item was the unplaced cells' absence from the GDS.

Placement, tree and routing
---------------------------

The flow ran from a clean build folder (``make final views THREADS=8``).
Placement ended at 53.0% with 76,266 cells and -12.1 ps of setup with ideal
clocks. After the tree and the repairs at SS and FF the design met setup by
10.4 ps and hold at FF by 9.0 ps. Global route used 23.5% of the M2 to M7
resources with no overflow on any layer, and read -12.7 ps of setup
(165 ps of TNS) with hold at FF at +9.0 ps.

Detailed route took 123 minutes at 8 threads and 34 GB, against 66 minutes
for the first run. The denser power straps on M5, M6 and M7 leave fewer
tracks, and the first two passes carried more violations::

    iteration 0   35,808 violations   26 min (11,295 eolKeepOut on M2)
    iteration 1    6,576              38 min
    iteration 2    5,166              33 min
    iteration 3      188              20 min
    iteration 4        0               3 min
    wire 604,695 um, 986,132 vias

ECO
---

Extracted, the routed layout missed setup at SS by up to 12.5 ps on 64
endpoints (``u_collector.u_itag_map0.u_macro/wdata_in[36]`` worst, 194 ps of
TNS). The ECO stage swapped the flavour of 32 cells and ended at +5.8 ps,
with no cell moved or resized. The final stage read +5.8 ps of setup at SS,
+318.5 ps at FF, and hold at +34.5 ps at SS and +5.7 ps at FF, with 85,037
cells, 12,212.7 um2 of standard cells, 13.8% SLVT, 3.9% hold buffers and
55.5% utilization.

Sign-off
--------

``tests/signoff.sh`` (the steps of ``make signoff``) ran on this build from
15:26 for 37 minutes: ``signoff run signoff/hollandite_inv.toml -j 8
--record``, then the project's own checks and their fault cases. The
command ended::

    SIGNOFF FAIL hollandite_inv (not signed off): 23 passed; failed: rtl, ir, drc, clocks; open: electrical

rtl, ir and drc failed only because their pending rows had nothing left to
hold open. Their own items passed:

.. list-table::
   :header-rows: 1

   * - check
     - first route
     - second route
   * - rtl
     - 5,280 of 13,062 registers differ
     - every item passes
   * - ir, VDD
     - 8.35% (58.5 mV)
     - 1.32% (9.2 mV, ``u_req_fifo.u_fifo_ram0``), an estimate
   * - ir, VSS
     - 7.08% (49.6 mV)
     - 1.57% (11.0 mV, ``u_req_fifo.u_fifo_ram2``), an estimate
   * - drc (79 of 392 windows)
     - 139 M6.W.2, 35 V7.M7.EN.1
     - no judged marker
   * - electrical, slew at SS
     - 109 pins on the tie net, up to 2.97 ns
     - 9 pins, up to 335.1 ps (limit 320)
   * - clocks, clock-pin slew at TT
     - pass
     - 10 pins, up to 65.8 ps (limit 60)

The design-time estimate of the drop (6.9 mV, 1.26 times optimistic, so
about 8.7 mV) came within 0.5 mV of the sign-off figure.

The two new misses are slews on long wires. The nine signal pins hang on
three nets driven by RVT cells: the flops ``u_collector.init_write_word[10]``
and ``[5]`` (each driving its functional load and the next flop's scan
input) and ``_102906_`` (AOI221x1). The ten clock pins belong to the
``empty_requester_id`` and ``empty_host_itag`` registers by the east edge
(x = 208 to 216 um), which the tree hung on four leaf buffers of the gated
clock ``u_scoreboard.head_clock`` at x = 140 to 152 um. Each buffer is an
SLVT BUFx8 with a 25 to 32 ps output slew, and the 60 um of wire takes it to
66 ps at the far sinks.

Slack and the project's checks passed:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +5.8 (``cpl_stop`` to ``u_collector.s2_outstanding``)
     - +23.5 (``scan_in[3]`` to ``u_regs.access_addr[13]``)
   * - func, TT
     - +248.9
     - +13.6 (``scan_in[11]`` to ``reissue_check_tag[5]``)
   * - func, FF
     - +311.0
     - +5.6 (same path)
   * - shift, SS
     - +814.0
     - +23.5
   * - shift, TT
     - +909.8
     - +13.6
   * - shift, FF
     - +961.5
     - +5.6

Own checks (``make layout-checks`` and the simulations): SLVT 13.80%, hold
buffers 3.90% of standard-cell area, utilization 52.09% at the start and
55.54% at the end, core_clk insertion delay 306.9 ps and skew 59.2 ps at SS,
SRAM offsets at most 15.6 ps from plan and 95.6 ps in all, Gray count bus
skew 45.2 ps, scan shift through 18 of 18 chains, no unknown control output
after reset. Each fault case failed as it must. Power at TT over
``test=workload`` read 142.6 mW, with the SRAMs at their Liberty power plus
2 mW each (an estimate).

Slew ECO (first try)
--------------------

``make slew-eco`` starts from the ECO database. A first session extracts it,
reads the slow, fast and typical views, and lists the changes: each driver
of a pin over 300 ps at SS goes to its SLVT flavour (seven cells, the three
RVT drivers above among them), and each leaf net with clock pins over 55 ps
at TT gets a buffer of the driver's master at the centre of those pins. It
found four nets of ``u_scoreboard.head_clock`` and gave their 21 far sinks
four SLVT BUFx8 at x = 208.8 to 210.5 um, y = 81.5 to 86.9 um. A second
session makes the changes on a fresh copy, since extraction drops the
router's patches, legalizes the new buffers alone, unroutes the changed
nets and routes them with ``global_route -end_incremental`` and
``detailed_route``.

The first run (development, 17:00) placed the buffers and routed for 28
minutes, then stopped::

    Completing 90% with 683 violations.
    [ERROR DRT-1231] Pin u_timeout.age\[3\]$_SDFFE_PP0P_/SE does not have access point

The pin lies far from every change. The stage now unroutes the net of such a
pin and routes again, up to four times. In its second run (development,
17:30, ``make slew-eco THREADS=8`` on 7 cores) the same stop came after
33 minutes, and the stage unrouted that pin's net (``net2315``) and started
routing again::

    ECO: u_timeout.age\[3\]$_SDFFE_PP0P_/SE has no access point, unrouting net2315

That attempt was stopped unfinished. Each attempt rereads every pin's access
and passes over the whole die, so it costs about half an hour. Until the
stage passes, ``make final`` does not include it, and the two slew misses
stay open.

The ``slew-eco`` stage was removed in bc40365 without having passed. Its
two classes are fixed where they arise instead, in the tree stage and in the
repairs before routing (``third_route.rst``).
