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
