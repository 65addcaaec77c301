Final placement
===============

The RTL of 1003d9d holds the issue unit's target port one-hot in a register
of its own, which removes the wide fanout of ``u_issue.out_new[138]`` that
set the worst paths on a6f01f7. The flow ran from synthesis
through placement with ``THREADS=8``:

.. code-block:: text

   synth: done in 126 s
   cells 77930
   flops 13043
   cell_area_um2 10171.9
   floorplan: done in 15 s
   core_width_um 272.052
   core_height_um 133.920
   utilization 0.5200
   pdn: done in 68 s
   place: done in 797 s
   wns_ps -4.1
   tns_ps -7.2
   cells 76620
   cell_area_um2 11273.1
   slvt_pct 12.3
   utilization_pct 52.8

The netlist holds 70,638 logic cells and 7,271 buffers. Four core_clk
endpoints fail, three of them in the collector's map buffer:

.. code-block:: text

   failing core_clk endpoints: 4
   u_collector -> u_collector                  3  worst -4.1  tns -6.2
   u_timeout -> top:reissue_check_tag          1  worst -1.0  tns -1.0

   Startpoint: u_collector.held_lookup_port[1]$_DFF_P_
   Endpoint: u_collector.u_map_buffer.g_entry[0].stored_data[10]$_DFF_P_
     140.8   140.8 v u_collector.held_lookup_port[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      71.3   257.8 ^ place7771/Y (BUFx5_ASAP7_75t_L)        fanout 25
      66.5   785.8 ^ place6182/Y (BUFx3_ASAP7_75t_L)        fanout 22
            1038.1 ^ u_collector.u_map_buffer.g_entry[0].stored_data[10]$_DFF_P_/D
      -4.1   slack (VIOLATED)

The placement flow repairs only slew, capacitance and fanout. A miss of 4 ps
is left to the timing repair after the clock tree, where the SRAM clock
offsets of the plan also apply.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - 87 passed, 0 failed: utilization 52.0% at the start, 19 SRAMs R0 or
       MY, flush or at least 14 um from the core edges, no cell or row in a
       halo, 1,295 south and 59 north pins on their edges in order, signals
       up to M7, 18 chains (16 on core_clk of 786 and 787 flops, 435 flops on
       ring_clk, 19 on tb_clk) covering all 13,043 scan flops
   * - ``make check-floorplan-fault``
     - the check fails on an SRAM turned to R90 and on req_in_valid moved to
       the east edge, as it must
   * - ``signoff run --early``
     - PASS lock, placement (taps), constrained 19 of 19, exceptions 3 of 3,
       sdc 22 of 22 (SIGNOFF PARTIAL in 83 s)

Not checked
-----------

Hold, the clock tree, routing, the power grid's drop and DRC belong to later
stages and were not run. The SRAM timing rests on typical-only views, so the
slack of paths through them is an estimate.
