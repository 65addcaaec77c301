Fourth route: split fanout, two hold rounds, offsets tuned on the routed layout
===============================================================================

The third whole sign-off run (``third_route.rst``, flow ``bc40365``) left
three misses: slew on 17 pins (``electrical``), hold at FF 0.183 ps short on
one scan input path (``slack``), and the offset of one completion staging
bank 21.4 ps from plan (own check ``clock_offsets``). This run is ``make
signoff THREADS=8`` on a clean clone of ``65d20d7`` with an empty build
folder, 02:23 to 06:32 (4 h 09 min), pinned to eight cores.

Causes and fixes
----------------

Each fix was read from the third run's databases (development sessions on its
build folder) before it went into the flow.

Slew at FF on ``net7324``
~~~~~~~~~~~~~~~~~~~~~~~~~

``net7324`` is driven by ``place7325``, a BUFx10 that placement's repair put
in, with 69 loads (AND, OR, AO21 and OA211 gates and two large buffers) over
37 um. At global route its far loads read 204 ps at both corners, and
extracted they read 311 ps at SS and 331 ps at FF. The totals of the two
parasitic sets agree: 8.70 kOhm and 19.9 fF at global route, 8.64 kOhm and
22.8 fF extracted (9.8 fF to ground, 13.1 fF coupling). The routed tree puts
more of its resistance between the driver and the far loads than the
estimate's Steiner tree does, so no repair margin that fits the other nets
would have covered it. 146 nets had more than 48 loads, 403 more than 32.

Fix: ``set_max_fanout 48`` ahead of every ``repair_design`` (placement, after
the tree, global route), ``REPAIR_MAX_FANOUT`` in ``flow/config.mk``, so that
such nets are split before anything is routed.

Slew at SS on ``_045333_``
~~~~~~~~~~~~~~~~~~~~~~~~~~

An AOI221x1 (RVT) driving two loads 31 um away. At the end of global route
its pin read 279.6 ps, above the 256 ps that the 20% margin aims at: the
net had risen after the repair, in the legalization and re-route of the
repairs. Extracted, it read 324.3 ps (1.16 times the estimate; 1.27 times
against the estimate at the repair).

Fix: a second ``repair_design`` after the legalized re-route and the flavour
swaps at global route, and a 25% margin (``REPAIR_SLEW_MARGIN``).

Hold at FF on ``scan_in[2]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair ended at +15.0 ps both after the tree and at global route, but
the stage reports read +9.5 and +8.3 ps: legalizing the repairs and the
flavour swaps took the rest. Sign-off then read -0.183 ps: the data path from
the port read 42.9 ps at global route and 34.6 ps extracted (FF, early),
most of it in the wire from the port buffer to the flop's SI (16.1 against
10.3 ps).

Fix: a hold margin of 20 ps after the tree and at global route
(``RESIZE_HOLD_MARGIN``, ``GRT_HOLD_MARGIN``), and a second hold round at
global route after the legalized re-route and the flavour swaps, itself
legalized and routed again. The routed ECO no longer trades hold for setup:
after each round of flavour swaps it undoes the swaps on every path left with
less than 5 ps of hold at FF (``ECO_HOLD_GUARD``) and keeps those cells out
of the next round.

Offsets
~~~~~~~

The tree stage put every offset within 6 ps of plan with placement
estimates, and after routing they lay -21.4 to +19.0 ps from it. With the
third run's global-route parasitics the offsets came within 10 ps of the
extracted ones (4.6 ps larger on average).

Two fixes were tried on the third run's layout:

- Moving the taps at global route, with the measured delay from tap to pin:
  the worst error went from 20.4 to 36.1 ps in the first pass and 12.2 ps
  after four. A link's delay grows faster than its length. Rejected.
- Swapping the flavours of each SRAM's buffer pair on the extracted layout:
  ``u_cpl_stage0`` from 21.4 ps early to 2.9 ps, ``u_mask_bank0`` 14.2 to
  2.9 ps, ``u_itag_map2`` 14.2 to 2.7 ps. A swap keeps every footprint and
  wire. It can only slow an SLVT pair, so the late ones (``u_retry_bank0``
  19.0 ps) stayed.

Fix: the tree stage aims each pair 12 ps earlier than plan
(``CTS_OFFSET_BIAS``), and the ECO stage, before its setup swaps, tunes
every pair more than 4 ps off plan by flavour (``ECO_OFFSET_TOLERANCE``).

Routing time
~~~~~~~~~~~~

The first detailed-route pass of the third run left its M2 end-of-line
markers among signal wires over the ITAG busy array (``third_route.rst``).
Global-route adjustments of 0.5 on M2 and 0.4 on M3 (0.25 above) took M2
demand from 294k to 229k with no overflow. They are in this run.

The run
-------

Stage times (``make signoff``'s log)::

    synth: done in 153 s           groute: done in 908 s
    floorplan: done in 16 s        droute: done in 7088 s
    pdn: done in 89 s              eco: done in 224 s
    place: done in 1007 s          final: done in 221 s
    cts: done in 278 s             handoff views: 02:23 to 05:27 in all
    resize: done in 485 s          signoff: signoff passed in 2012 s

The verdict::

    SIGNOFF PASS hollandite_inv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and fault case of ``tests/signoff.sh`` passed: scan shift,
four-state reset, SLVT share, hold-buffer area, utilization, clock tree,
offsets, Gray skew and the hand-off compare. Each fault case failed as it must; the
hand-off compare read the FF model up to 244.5 ps off the block, and an SS
model written with the driving cell and load of ``func.sdc`` 18.7 to
45.1 ps off.

What each fix did, from the stage logs:

- Placement's repair found 147 nets over the fanout cap and put 392 buffers
  on 167 nets. Placement WNS with ideal clocks fell to -115.7 ps (-12.1 in
  the third run); the repair after the tree brought setup back to +11.6 ps.
- The second round at global route found 8 slew violations (92 in the first
  round) and 109 hold endpoints under the 20 ps margin.
- Global route ended with no overflow, M2 at 45.6% and M3 at 46.6% of their
  resources.
- Detailed routing: first-pass violations 29,769 (35,648 in the third run),
  then 5,238, 4,090, 131, 7, 3, 3 and 0. It took 118 minutes against 106, so
  the adjustments did not shorten it. The time goes into the same first
  three passes, and the cause is open.
- The ECO found 18 of the 19 SRAM pairs 8.3 to 24.2 ps early, as aimed, and
  one 2.7 ps early. It tuned the 18 to within 3.2 ps by flavour (23 swaps),
  and the own check then measured at most 3.6 ps from plan. Setup then had no violation, so
  the ECO made no setup swap, and the hold guard had nothing to undo.

.. list-table:: Third and fourth runs, sign-off figures
   :header-rows: 1

   * - figure
     - third run (bc40365)
     - fourth run (65d20d7)
   * - verdict
     - FAIL: slack, electrical
     - PASS
   * - setup, func SS / TT / FF
     - +5.1 / +235.9 / +302.2 ps
     - +9.6 / +235.9 / +307.2 ps
   * - setup, shift SS / TT / FF
     - +811.5 / +907.3 / +959.3 ps
     - +810.2 / +908.1 / +961.6 ps
   * - hold, both modes, SS / TT / FF
     - +11.7 / +4.5 / -0.2 ps
     - +42.5 / +26.3 / +10.8 ps
   * - worst signal slew
     - 330.9 ps (FF), 17 pins over 320
     - 271.8 ps (SS), none over
   * - clock-pin slew SS / TT / FF (TT from sign-off; SS and FF from a
       development session on the final layout and its extracted parasitics)
     - 53.9 / 49.1 / 47.9 ps
     - 46.4 / 41.0 / 39.9 ps
   * - insertion delay, skew at SS
     - 305.4 ps, 57.2 ps
     - 309.6 ps, 60.5 ps
   * - largest offset error, largest offset
     - 21.4 ps, 111.4 ps
     - 3.6 ps, 93.2 ps
   * - hold-buffer share, SLVT share
     - 3.89%, 13.72%
     - 5.30%, 13.28%
   * - utilization, start / final
     - 52.09% / 55.58%
     - 52.09% / 56.34%
   * - cells after routing
     - 85,142
     - 88,265
   * - IR drop VDD / VSS (estimates)
     - 1.32% / 1.57%
     - 1.32% / 1.57%
   * - power at TT (an estimate)
     - 142.6 mW
     - 142.7 mW
   * - detailed routing
     - 106 min
     - 118 min

Worst paths at sign-off:

- setup, func SS: ``u_issue.target_hot[23]`` to ``inv_out_data[34]``
  (+9.6 ps). TT and FF: the output ``scan_out[0]`` from
  ``u_window_array.g_window[9].limit[22]`` (+235.9 and +307.2 ps, the
  figures of the table); to registers, ``cpl_out_ready`` to
  ``u_cpl_tx.u_out_head_gate.u_icg/ENA`` (+253.5 and +315.9 ps).
- setup, shift, every corner: ``u_timebase.tb_reset_status`` to
  ``u_timebase.u_tb_status_sync.sync_stage1``.
- hold, both modes: SS and TT ``scan_in[4]`` to ``tgt_req[84]/SI``; FF
  ``scan_in[15]`` to ``u_cpl_tx.g_queue[3].entry_stored[8]/SI``.

Release run
-----------

Right after the run, on the same clone and build folder:
``signoff run signoff/hollandite_inv.toml --release -j 7``, 06:19 to 07:01
(42 min 44 s), pinned to seven other cores while ``tests/signoff.sh``
finished on the first eight. Its ``record`` check compared the run's
figures with the ``runs/signoff.csv`` that the run above wrote: 18 of 18
within 2%. The verdict::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the run's: setup 0.009587 ns, hold 0.010786 ns, power
142.66 mW, 57,569 timed endpoints, 612,020 um of wire.
