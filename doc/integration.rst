Hollandite-INV integration
==========================

Hollandite-INV is hardened as one flat block, ``hollandite_inv``, and the
switch places four copies, one for each upstream port. Each copy sits with
its south edge against the switch core, takes the host's Invalidate Requests
and returns one completion for each once all targeted downstream ports have
answered and drained. The ports, packet formats and registers are given in
*Hollandite-INV interface*, and the clocking and floorplan in
*Hollandite-INV design*.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/views/``. They are built, not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - the layout, with the 19 SRAM macros of the kit
   * - LEF
     - outline, pins and obstructions, with the supply pins on M8 and M9
   * - Liberty timing model
     - the block's port timing at the sign-off corners. Arcs through SRAMs
       rest on the kit's typical-only SRAM views and are estimates
   * - netlist
     - the final Verilog netlist, with scan stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC, func and shift
     - the block's constraints for each mode, as used for its sign-off

Clocks
------

Provide three clocks. They are asynchronous to each other, and the block
needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - notes
   * - ``core_clk``
     - 900 MHz from the switch core tree
     - 10 ns scan clock
     - enters at the middle of the south edge. The block's own insertion
       delay is at most 350 ps, and the Liberty model gives its value
   * - ``ring_clk``
     - 125 MHz, the register ring's clock
     - 10 ns scan clock
     - the ring ports take 3.6 ns outside the block
   * - ``tb_clk``
     - 50 MHz, the chip timebase
     - 10 ns scan clock
     - feed all four copies from the same timebase, so that their timeouts agree

The port budgets of the south edge count from the mean clock arrival at the
block's port registers, so the switch core should balance its own registers
to that arrival.

Resets
------

``core_rst_n``, ``ring_rst_n`` and ``tb_rst_n`` are active low and may be
asserted and released at any time, alone or together. Each is synchronized
inside the block. Hold each one low for at least its minimum length, given in
*Hollandite-INV interface*, section Clocks and resets, with its clock
running. All registers in the block have a synchronous reset, so a reset
applied while its clock is stopped clears nothing.

Pins and supplies
-----------------

The wide interfaces are on the south edge, on M5 and M7, in the pin order of
*Hollandite-INV interface*, section Ports. Route the switch core's side in
the same order, so that no bus crosses another. The ring, timebase and scan
pins are on the north edge.

``pd_count`` comes from the port blocks across the die, and it is captured in
a register at the pin with 610 ps of the cycle allowed outside. If the route
is longer than that budget allows, pipeline it on the way. A late
``pd_count`` only makes acknowledgements wait longer for their drain, so the
extra stages are safe.

The supply pins, VDD and VSS, are the block's main straps on M8 and M9.
Connect the chip grid to them along their length. Signals inside the block
route on M2 to M7. The block keeps its static IR drop under 3% of the supply
measured from its own pins. The drops of the chip grid and the block add, so
the chip budget must leave that 3% to the block.

Scan
----

All flops are scan flops, on 18 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length in the trial placement
   * - 0 to 15
     - ``core_clk``
     - 786 or 787 flops each
   * - 16
     - ``ring_clk``
     - 435 flops
   * - 17
     - ``tb_clk``
     - 19 flops

The lengths and the order of each chain are set again at every placement,
so take them from the netlist of the hand-off.

Drive ``scan_en`` high to shift and tie it low, or drive it low, in functional
operation. In shift, run all three clock pins at 10 ns. No chain crosses a
clock domain, so the chains can shift together. The scan ports are timed to
2.0 ns on both sides in shift. The ASAP7 scan flop has only an inverting
output, so a chain inverts its data at each flop. A pattern comes out of a
chain inverted when the chain's length is odd. While ``scan_en`` is high the
SRAM write enables are held off, so shifting leaves the memories as they
were.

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
   slowest answer that any downstream port gives.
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
     - ``ff 81 00 00 49 4e 56 01``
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
       so repeat refused reads. ``ID`` reads ``32'h494e5601``, ``CTRL`` reads
       0, the counters and ``LOG_STATUS`` read 0. ``STATUS[0]`` stays set
       for the quiet wait, 256 ticks (5.12 us) after the reset, and then
       clears. Program the block again as above. Requests that were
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
