Hollandite-INV integration
==========================

Hollandite-INV is hardened as one flat block, ``hollandite_inv``, and the
switch places four copies, one for each upstream port. Each copy sits with
its south edge against the switch core, takes the host's Invalidate Requests
and returns one completion for each once all targeted downstream ports have
answered and drained. The ports, packet formats and registers are given in
*Hollandite-INV interface*, and the clocking and floorplan in
*Hollandite-INV design*.

Figures on this page come from the build of commit 65d20d7 (fourth whole
sign-off run, ``runs/fourth_route.rst``), which sign-off passed, that is
from release 1.0. Where a table says so, its figures were made by the
``make handoff`` or ``make handoff-check`` step of that run, on the run's own
final folder. Release 1.1 (commit ``dc55b97``) was signed off with its views
built and checked, but the figures on this page were not made again from
them. Release 1.2 is not yet signed off, and its figures will replace these
once it is. Its outline, pins and supply straps are those of 1.0.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - release
     - commit
     - what changes for the chip
   * - 1.0
     - ``65d20d7``
     - The first release. ``ID`` reads ``32'h494e5601``, and each ``scan_out``
       carries the last flop of its chain in both modes.
   * - 1.1
     - ``dc55b97``
     - Release 1.0 with ECO 1, made on the routed 1.0 layout. ``scan_out``
       reads 0 in functional operation (``scan_en`` low) and the chain while
       shifting, as the RTL states, and ``ID`` reads ``32'h494e5602``. The
       outline, pins, placement and clock tree are those of 1.0.
   * - 1.2
     - main, not yet signed off
     - The block rebuilt from its sources with ECO 1 in the RTL. It behaves
       as 1.1 at every port and register. The outline, pins and pin order are
       those of 1.0, so a chip floorplan and routing made for 1.0 or 1.1 take
       1.2 unchanged. The placement, clock tree and every view are new, and
       the block carries spare cells for metal-only fixes (see Spare cells).

Take every view from the hand-off of the release that you build with. The
netlists, parasitics, timing models and GDS of two releases differ.

Placement and pins
------------------

The block is 275.67 x 138.24 um, and its south edge faces the switch core.
Every signal pin is 0.4 um deep from the edge, and the pins alternate
between M5 and M7.

.. list-table:: Signal pins in the abstract written by ``make handoff``
   :header-rows: 1

   * - edge
     - pins
     - M5
     - M7
     - contents
   * - south
     - 1,295
     - 648
     - 647
     - ``req_in``, ``inv_out``, ``pd_count``, ``core_clk``, ``core_rst_n``,
       ``cpl_in`` and ``cpl_out``
   * - north
     - 59
     - 30
     - 29
     - the ring, timebase and scan pins
   * - east, west
     - none
     -
     -
     -

The pins follow the order of *Hollandite-INV interface*, section Ports, and
a bus runs from bit 0 in the west to its highest bit in the east. Route the
switch core's side in the same order, so that no bus crosses another. The
abstract blocks M1 to M9 over the whole core, so chip wires route around the
block and reach it only at its pins.

``pd_count`` comes from the port blocks across the die, and it is captured in
a register at the pin with 610 ps of the cycle allowed outside. If the route
is longer than that budget allows, pipeline it on the way. A late
``pd_count`` only makes acknowledgements wait longer for their drain, so the
extra stages are safe.

Supplies
--------

The supply pins VDD and VSS are the block's top straps. Connect the chip
grid to them along their length. Signals inside the block route on M2 to M7.

.. list-table:: Supply pins in the abstract written by ``make handoff``
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - straps (VDD / VSS)
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - 24 / 25
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - 13 / 13

The block must keep its static IR drop under 3% of the supply, 21 mV at the
typical 0.70 V, measured from its own pins. The drops of the chip grid and
the block add, so the chip budget must leave that 3% to the block. The
sign-off of the build read 1.32% on VDD (9.2 mV) and 1.57% on VSS
(11.0 mV), both worst at the request FIFO SRAMs (``u_req_fifo``). Power at
TT over the ``test=workload`` run read 142.7 mW, of which 122.8 mW is in the
SRAMs. The SRAMs are counted at their Liberty power plus 2 mW each, so the
power and the drop are estimates.

Clocks
------

Provide three clocks. They are asynchronous to each other, and the block
needs no phase relation between them. Each clock enters at one pin and is
buffered inside the block.

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - pin position
     - mean arrival SS / TT / FF
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 10 ns
     - south, x = 137.7 um, M5
     - 270.3 / 206.9 / 173.8 ps
   * - ``ring_clk``
     - 125 MHz (8 ns)
     - 10 ns
     - north, x = 18.3 um, M5
     - 89.6 / 67.5 / 56.4 ps
   * - ``tb_clk``
     - 50 MHz (20 ns)
     - 10 ns
     - north, x = 100.8 um, M5
     - 65.6 / 49.2 / 41.0 ps

The mean arrival is the clock's latency from its pin, averaged over the
block's registers with the SRAM clock pins left out, each taken midway
between its early and late arrival. It was measured by the sign-off of the
build, with the inputs driven by BUFx4_ASAP7_75t_R and the derates of the
constraints. ``core_clk`` reached its latest unscheduled flop after 309.6 ps
at SS, with 60.5 ps of skew (``make layout-checks`` on the build). Feed all
four copies from the same timebase, so that their timeouts agree.

The Liberty models give the insertion delay of each clock as its clock-tree
arcs. They are taken without a driver and without derates, and they include
the SRAM clock pins, which are scheduled early.

.. list-table:: Clock-tree arcs of the models, min to max over rise and fall, from ``make handoff``
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 161.1 to 284.4 ps
     - 124.8 to 220.3 ps
     - 105.1 to 190.3 ps
   * - ``ring_clk``
     - 68.5 to 83.3 ps
     - 54.3 to 67.1 ps
     - 46.5 to 58.8 ps
   * - ``tb_clk``
     - 42.4 to 54.3 ps
     - 34.8 to 44.4 ps
     - 30.6 to 39.2 ps

Port budgets
------------

The budgets are the delays allowed outside the block. They count from the
mean clock arrival of the port's clock, so the block's insertion delay does
not eat into them, and the switch core should balance its own registers to
that arrival. For an input the budget runs from that arrival at the
launching edge to the pin, and for an output from the pin to that arrival at
the capturing edge. Every minimum is 0, counted from the same arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - func
     - shift
   * - ``req_in_*``
     - in, ready out
     - ``core_clk``
     - 500 ps
     - 2.0 ns
   * - ``inv_out_*``
     - out, ready in
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``pd_count``
     - in
     - ``core_clk``
     - 610 ps
     - 2.0 ns
   * - ``cpl_in_*``
     - in, ready out
     - ``core_clk``
     - 445 ps
     - 2.0 ns
   * - ``cpl_out_*``
     - out, ready in
     - ``core_clk``
     - 555 ps
     - 2.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 3.6 ns
     - 2.0 ns
   * - ``scan_en``
     - in
     - ``core_clk``
     - held low
     - 2.0 ns
   * - ``scan_in``
     - in
     - the chain's clock
     - 610 ps
     - 2.0 ns
   * - ``scan_out``
     - out
     - the chain's clock
     - 555 ps
     - 2.0 ns

``scan_en`` reaches every scan flop, clock gate, SRAM write gate and
``scan_out`` gate. Sign-off times it in shift mode against its 2.0 ns
budget, setup and hold. In functional operation it must be held low, and it
is not timed against the functional clock.

The block was signed off with its inputs driven by BUFx4_ASAP7_75t_R and its
outputs loaded with 10 fF.

Resets
------

``core_rst_n``, ``ring_rst_n`` and ``tb_rst_n`` are active low and may be
asserted and released at any time, alone or together. Each enters a
synchronizer of its own domain, and all other registers in the block have a
synchronous reset, so a reset applied while its clock is stopped clears
nothing. Hold each reset low for at least its minimum length with its clock
running. The path from each reset pin is bounded to one period of its domain,
or to the 10 ns shift clock where that is shorter, and has no hold check.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - path bound, func / shift
   * - ``core_rst_n``
     - 32 ns (four ring_clk periods)
     - 1,111 ps / 1,111 ps
   * - ``ring_rst_n``
     - 32 ns (four ring_clk periods)
     - 8 ns / 8 ns
   * - ``tb_rst_n``
     - 80 ns (four tb_clk periods)
     - 20 ns / 10 ns

What each reset clears is given in *Hollandite-INV interface*, section Clocks
and resets, and what to check afterwards in the section After a reset below.

Programming
-----------

The block is programmed over the register ring. A request frame whose hop
count is 0 is taken by the first node after the ring master, so address the
block by its position on the ring. The node holds one access at a time, so
wait for each response before sending the next request. A response of
``8'h8f`` means that the access was refused and must be sent again.

After a core reset, program the block in this order:

#. Write ``FUNCTION_ID`` with the ID of the switch function that the block
   speaks for. Downstream ports answer to it.
#. Write ``TIMEOUT_INTERVAL`` and ``QUIET_INTERVAL`` if the reset values
   (1,024 and 256 ticks) do not suit. ``QUIET_INTERVAL`` must exceed the
   slowest answer that any downstream port gives. After a core reset the
   first Invalidate Request leaves only once the ticks since the reset reach
   the value written here, so answers to sends from before the reset are
   dropped.
#. Program each window that you use: write the staging base, limit and
   enable, then write ``WIN_COMMIT`` with the window and port.
#. Set ``CTRL.WINDOWS_READY``. Requests that arrived since the reset are
   then processed in order.

Windows can be changed later in mid-traffic. Each commit takes effect whole
between two requests.

As an example, this sequence gives port 3 its window 0 over the 1 GB from
``64'h8_0000_0000`` to ``64'h8_3fff_ffff`` and starts the block. The base is
address [63:20], ``44'h8000``, and the limit ``44'h83ff``. Bytes are in ring
order and in hex.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - access
     - request frame
     - response frame
   * - read ``ID``
     - ``00 01 00 00``
     - ``ff 81 00 00 49 4e 56 02``
   * - write ``FUNCTION_ID``, ``16'h0100``
     - ``00 02 00 05 00 00 01 00``
     - ``ff 82 00 05``
   * - write ``WIN_BASE_LO``
     - ``00 02 00 08 00 00 80 00``
     - ``ff 82 00 08``
   * - write ``WIN_BASE_HI``
     - ``00 02 00 09 00 00 00 00``
     - ``ff 82 00 09``
   * - write ``WIN_LIMIT_LO``
     - ``00 02 00 0a 00 00 83 ff``
     - ``ff 82 00 0a``
   * - write ``WIN_LIMIT_HI``
     - ``00 02 00 0b 00 00 00 00``
     - ``ff 82 00 0b``
   * - write ``WIN_ENABLE``
     - ``00 02 00 0c 00 00 00 01``
     - ``ff 82 00 0c``
   * - write ``WIN_COMMIT``, window 0 of port 3
     - ``00 02 00 0d 00 00 00 03``
     - ``ff 82 00 0d``
   * - write ``CTRL``, ``WINDOWS_READY``
     - ``00 02 00 01 00 00 00 01``
     - ``ff 82 00 01``
   * - read ``STATUS``
     - ``00 01 00 02``
     - ``ff 81 00 02 00 00 00 0c``

The last response shows the quiet wait over, the timebase running, the
request FIFO empty and no tag in use.

After a reset
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what to check and do
   * - ``core_rst_n``
     - Until the core is out of reset the ring node refuses all requests,
       so repeat refused reads. ``ID`` reads ``32'h494e5602``, ``CTRL`` reads
       0, the counters and ``LOG_STATUS`` read 0. ``STATUS[0]`` reads 1 for
       the quiet wait, while the ticks since the reset are below
       ``QUIET_INTERVAL`` as it stands: it clears at 256 ticks (5.12 us) if
       you have not written the register by then, and reads 1 again once
       you write a larger value, until the ticks reach it. Program the
       block again as above. Requests that were
       outstanding at the reset get no completion, and the host's own
       completion timeout must recover them. Answers still in flight count
       in ``ACK_DROPPED``.
   * - ``ring_rst_n``
     - The registers keep their values. A request in flight at the reset may
       have been done without a response. Read back what it wrote before
       writing it again. A lost response to a ``LOG`` read has still popped
       its entry.
   * - ``tb_rst_n``
     - ``STATUS[1]`` is set during the reset and clears after it. Timeouts
       run late by the time spent in reset, and nothing needs to be done.

Scan
----

All flops are scan flops, on 18 chains, except the spare flops, which are on
no chain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Chains of the build's placement
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 15
     - ``core_clk``
     - 793 each, but 792 on chains 0, 5 and 10
   * - 16
     - ``ring_clk``
     - 441
   * - 17
     - ``tb_clk``
     - 19

The chains are stitched at every placement, and from release 1.2 stitched
again in a new order after the clock tree, so take their lengths and order
from the netlist of the hand-off (``scan_chains.txt`` of the clock-tree stage
lists them).

Drive ``scan_en`` high to shift, and tie it low or drive it low in functional
operation. From release 1.1 each ``scan_out`` passes through an AND gate
with ``scan_en``, so it reads 0 in functional operation and the chain's last
flop while shifting. In 1.1 the gate was added by ECO 1, and from 1.2 the
scan stitching places it. In release 1.0 it carries the last flop in both modes,
and 13 of the 18 outputs are unknown after reset until that flop is written.
A tester that captures with ``scan_en`` low sees the captured value of the
last flop only once ``scan_en`` is high again, so strobe the first unload
after it rises. In shift, run all three clock pins at 10 ns. No chain crosses a
clock domain, so the chains can shift together. The ASAP7 scan flop has only
an inverting output, so a chain inverts its data at each flop, and a pattern
comes out inverted when the chain's length is odd. While ``scan_en`` is high
the SRAM write enables are held off, so shifting leaves the memories as they
were.

Spare cells
-----------

From release 1.2 the block holds 96 groups of spare cells, so that a logic
fix can be made in metal alone. Each group holds two INVx1, a BUFx2, two
NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an XOR2x2, an AOI22x1, an AO22x1,
a DFFHQNx1 flop and a TIELOx1, all RVT. The cells of group N are named
``spare_N_inv1``, ``spare_N_inv2``, ``spare_N_buf``, ``spare_N_nand1``,
``spare_N_nand2``, ``spare_N_nor1``, ``spare_N_nor2``, ``spare_N_and``,
``spare_N_or``, ``spare_N_xor``, ``spare_N_aoi``, ``spare_N_mux``,
``spare_N_flop`` and ``spare_N_tie``. Every input of a group is tied low by
its TIELOx1 on net ``spare_N_low``, and every output is open. The flop has
no clock and is on no scan chain, so a fix that uses it must also add it to
a chain or accept a flop outside scan.

The groups are spread over the standard-cell area by the placed logic, more
densely at ``regs``, ``timeout``, ``scoreboard`` and ``collector``, and every
cell lies within 40 um of a group (*Hollandite-INV design*, section Spare
cells). ``make layout-checks`` checks that every group is still whole,
tied and open in the final layout, and writes a table of their places
(``build/flow/layout/spare_cells.rst``).

Views
-----

``make handoff`` builds the hand-off views into ``build/flow/handoff/`` from
the final stage's database (``build/flow/final``), running the flow first
where it is out of date. The views of releases 1.0 and 1.1 are built the
same way at their own commits. ``HANDOFF_DIR`` names another folder for the
views, and ``HANDOFF_FROM`` another build's final folder. A final folder without the
flow's stage stamp, such as a copy, is taken as it is and starts no stage of
the flow. The views are built, not kept in the repository, and
``manifest.txt`` beside them lists their checksums and the commit they were
built from.

.. list-table:: Views, with their sizes from ``make handoff`` on the build
   :header-rows: 1
   :widths: 30 56 14

   * - file
     - contents
     - size
   * - ``hollandite_inv.gds``
     - the layout with the filler cells of the final stage, streamed with the
       kit's layer map (``asap7_fromAPR.layermap``). The kit has no layout
       for its SRAM macros, so the 19 SRAMs are empty cells of the macro
       names. The kit sets no metal density rule, so no metal fill is added
     - 159 MB
   * - ``hollandite_inv.lef``
     - outline, pins and obstructions, with the supply pins on M8 and M9
     - 213 kB
   * - ``hollandite_inv_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at each corner, in functional mode
     - 641 to 643 kB each
   * - ``hollandite_inv.v``
     - the final netlist, with scan stitched
     - 31 MB
   * - ``hollandite_inv.pg.v``
     - the same netlist with supply pins
     - 45 MB
   * - ``hollandite_inv.spef``
     - parasitics extracted from the routed layout
     - 161 MB
   * - ``hollandite_inv_func.sdc``, ``_shift.sdc``
     - the constraints of each mode as plain SDC, with every port budget
       resolved against a register of the final layout
     - 600 kB each

Each model is written in an OpenROAD session of its own, with only that
corner's cells and the typical SRAM views loaded. The session reads the
final layout with its extracted parasitics and the functional constraints
(``scan_en`` held at 0). Every input is given a 10 ps transition, and the
constraints' driving cell and output load are left out, because
``write_timing_model`` would count them into the arcs. The models carry no
derate and no clock uncertainty, so the chip applies its own. The block's
sign-off used 5% on cells and nets and 10% on the SRAMs.

The flow's own constraints source the sign-off tool's ``sdc.tcl``, which
finds the register nearest the mean clock arrival for each budget. The
hand-off SDC files are written from them by ``write_sdc`` in an OpenROAD
session of their own on the final layout at SS, so they source nothing and
name that register in each budget's ``-reference_pin``. The reference is
chosen at SS, so at TT and FF a budget can sit a few ps from the mean arrival
there. ``make handoff-sdc-check`` reads each file in OpenSTA with the sign-off
tool off the path and compares the worst setup and hold slack of every port
with the flow's constraints at SS, in four groups (core inputs, core
outputs, ring ports, scan ports). The files are for timing the block flat,
and chip-level timing uses the Liberty models.

Model against the block
-----------------------

``make handoff-check`` compares the SS model with the block's own timing at
the ports that matter most for integration. The block's figures come from
OpenSTA on the final database and its parasitics at SS with the functional
constraints, under the model's conditions: 10 ps on the inputs in place of
the driving cell, 10 fF on the outputs and no derates. They are taken in the
model's terms. Setup is the data delay from the pin less the capture clock's
latency plus the register's setup time, hold is the latency less the data
delay plus the hold time, and clock-to-output is the arrival at the pin after
the ``core_clk`` edge. The model's clock-to-output tables are read at 10 fF.
For a bus, the compare first times every bit that reaches a ``core_clk``
register on both edges and takes the bit with the largest figure: the
largest setup among the ``req_in_data`` bits and the largest hold among the
``pd_count`` bits. It then compares that bit's two edges with the model.

A figure fails when model and block differ by more than 3 ps.

.. list-table:: ``make handoff-check`` on the build (worst bits: ``req_in_data[16]`` for setup, ``pd_count[31]`` for hold)
   :header-rows: 1

   * - figure
     - edge
     - model (ps)
     - block (ps)
     - difference (ps)
   * - setup, ``req_in_data[16]``
     - rise
     - -48.3
     - -48.3
     - 0.0
   * - setup, ``req_in_data[16]``
     - fall
     - -40.1
     - -40.1
     - 0.0
   * - clock-to-output, ``inv_out_valid``
     - rise
     - 573.5
     - 574.3
     - -0.9
   * - clock-to-output, ``inv_out_valid``
     - fall
     - 561.7
     - 562.5
     - -0.8
   * - clock-to-output, ``cpl_in_ready``
     - rise
     - 470.5
     - 472.0
     - -1.5
   * - clock-to-output, ``cpl_in_ready``
     - fall
     - 464.8
     - 466.1
     - -1.3
   * - hold, ``pd_count[31]``
     - rise
     - 125.7
     - 125.7
     - 0.0
   * - hold, ``pd_count[31]``
     - fall
     - 124.1
     - 124.1
     - 0.0

The clock-to-output models run up to 1.5 ps fast, because they lump the
wire between the port buffer and the pin into the load. ``make
handoff-check-fault`` reads two bad models against the same block figures,
and it passes only if the compare fails on both. The FF model differed by up
to 244.5 ps, and an SS model written with the driving cell and load of
``func.sdc`` by 18.7 to 45.1 ps.

Estimates
---------

The kit's SRAM views are typical only, and every model reads them whatever
its corner. Arcs that pass through an SRAM, the SRAM clock pins' share of the
insertion delay, and the block's power and IR drop are therefore estimates.
