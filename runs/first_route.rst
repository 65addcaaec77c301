First routed layout
===================

This is the first run of the whole flow to GDS, on RTL 2fd3284 (the timeout
fix) with ``THREADS=8``: ``make final`` for the layout, then ``signoff run
signoff/hollandite_inv.toml --record`` on it.

Offsets at global route
-----------------------

With every SRAM clock 80 ps early, global route ended at -40.9 ps. All the
failing paths were the tag allocation's write of the descriptor bank address::

    u_scoreboard.free_map[250]/CLK        309.8   flop clock
    place6063/Y (BUFx10, 103 loads)       706.8
    _081491_/Y (OA21x2)                   873.8   167 ps behind the wide net
    u_scoreboard.u_desc_bank1/addr_in[0] 1248.0
    required (SRAM clock 186.1 ps)       1207.1   slack -40.9

A look at both sides of each SRAM (placement parasitics) showed the reads with
120 ps or more to spare and the writes with 15 to 48 ps. The plan went to
60 ps on the merge and ITAG map banks and 40 ps on the descriptor banks, and
the run was started again from the clock tree. The detailed route of the 80 ps
run was stopped after its third iteration.

.. list-table::
   :header-rows: 1

   * - offsets
     - setup at global route (ps)
     - hold at FF (ps)
   * - 80 ps on every SRAM
     - -40.9 (8 endpoints, descriptor banks)
     - +10.6
   * - 60, 40 and 80 ps
     - -5.0 (a clock gate enable in the map buffer)
     - +5.8

Routing
-------

Global route: 20.4% of the M2 to M7 resources, no overflow on any layer.
Detailed route took 66 minutes at 8 threads and 31 GB::

    iteration 0   30,651 violations   18 min (11,175 eolKeepOut on M2)
    iteration 1    4,938              22 min
    iteration 2    3,932              16 min
    iteration 3      144               9 min
    iteration 4        5               1 min
    then               0
    wire 575,943 um, 958,024 vias

ECO
---

Extracted, the routed layout missed setup at SS by up to 16.8 ps on five
endpoints in the collector (the map buffer's clock gate enable,
``s2_outstanding``, an ITAG map write and two ``s2_buffered_entry`` bits),
45 ps in all, with hold at FF at +7.8 ps. The ECO stage (``make eco``)
extracts the routed layout and lets the repair swap threshold flavours only,
with the same footprint, pins and wires, and stops if any cell moved, changed
size or was rewired. A first try that also allowed sizing up changed the
footprint of two cells and was stopped by that guard. With swaps only, 19
cells changed flavour, and the stage ended at +5.1 ps. The final stage then
gave +5.7 ps at SS and +7.7 ps of hold at FF from its own extraction.

The first ECO attempt crashed in the global router's callback when the
repair swapped a routed cell (signal 11 in ``GlobalRouter::addDirtyNet``),
because no global routing had been set up in that session. The stage now
starts an incremental global route first.

The first ECO database was written from the session that had extracted the
layout. Extraction drops the detailed router's patches, and sign-off then
found 305 shapes of the database missing from the GDS and 59 nets open
(``lvs``), and 59 nets with partial parasitics (``parasitics``). The ECO now
writes its swaps to a list, and a second session applies them to the routed
database, which keeps the patches. That final stage reads +5.1 ps at SS and
+7.8 ps of hold at FF.

Sign-off
--------

The whole run (``signoff run signoff/hollandite_inv.toml -j 12 --record``,
started 09:26 on the build of f32cc75, 59 minutes) passed lock, design,
bench, coverage, mutants, gatesim, size, structure, crossings, equiv,
placement, macros, grid, routing, antenna, lvs, power (142.3 mW at TT),
corners, parasitics, slack, clocks, sdc, constrained, exceptions and goals,
and wrote ``runs/signoff.csv``. Its verdict was FAIL only because the
pending rows it started with no longer had anything failing under them.
Four checks failed, each now in ``signoff/pending``::

    rtl         registers: 5280 of 13062 registers' next states differ from the RTL
                macros: 1264 of 2734 macro inputs differ from the RTL
                103 registers of the RTL and 53 of the final netlist have no partner
    ir          drop/VDD 8.352 % (at most 3), 58.5 mV at u_collector.u_retry_bank0.u_macro
                drop/VSS 7.0791 % (at most 3), 49.6 mV at u_req_fifo.u_fifo_ram2.u_macro
    drc         rule/M6.W.2 139 markers, rule/V7.M7.EN.1 35 markers (79 of 392 windows)
    electrical  slew 109 pins over; worst _136048_/A 2.969 ns (at most 0.32)

The DRC markers sit where the M5 straps cross the M8 straps (x = 2.46 +
5.4 k um, y = 4.16 + 21.6 k um), so they come from the grid's via stacks.
The slew pins are the loads of one TIEHI cell from synthesis with 168 buffer
inputs. The rtl failure is not diagnosed yet. ``equiv`` proves the final
netlist equal to the synthesized one, and the unpaired netlist registers are
unnamed flops of synthesis, so register matching is the first suspect.

Worst paths, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +5.1, ``u_collector.u_intake.head[32]`` to ``s2_outstanding``
     - +39.1, ``scan_in[7]`` to ``u_timeout.age[491]``
   * - func, TT
     - +226.1, ``cpl_in_data[46]`` to ``cpl_in_ready``
     - +21.5, ``scan_in[7]`` to ``u_timeout.age[491]``
   * - func, FF
     - +316.4, ``cpl_out_ready`` to ``u_cpl_tx.u_out_head_gate``
     - +7.8, ``u_issue.resend[132]`` to ``u_issue.reissue_queue[0]``
   * - shift, SS, TT, FF
     - +810.7, +909.6, +962.7, ``ring_access_addr[1]`` to
       ``u_regs.access_addr[1]``
     - as in func
