First placement
===============

The trial netlist (two windows a port) was placed with the flow through
detailed placement: timing-driven global placement, scan replacement and
stitching, port buffers, ``repair_design`` and detailed placement.

.. code-block:: text

   place: done in 1318 s
   wns_ps -232.5
   tns_ps -308736.0
   cells 99954
   cell_area_um2 14790.1
   slvt_pct 6.5
   utilization_pct 53.6

Diagnosis
---------

The worst path was a one-cycle loop through an ITAG map bank, from its read
data back to its own write mask, with 25 levels of logic after the 240 ps
clock-to-output of the macro (10% derate):

.. code-block:: text

   Startpoint: u_collector.u_itag_map0.u_macro
   Endpoint: u_collector.u_itag_map0.u_macro
     239.8   239.8 ^ u_collector.u_itag_map0.u_macro/rdata_out[44] (fakeregfile_128x64)
      54.7  1243.7 ^ place9386/Y (BUFx24_ASAP7_75t_L)
             1253.5 ^ u_collector.u_itag_map0.u_macro/wmask_in[46] (fakeregfile_128x64)
     -232.5   slack (VIOLATED)

Fix
---

The collector's ITAG map update was changed in the RTL, and the loop has not
appeared among the failing paths since. ``WINDOWS_PER_PORT`` was cut to 1 (see
the trial synthesis). The next placement missed by 71.4 ps with a total of
-1.5 ns.

Not checked
-----------

Hold, the clock tree and routing are later stages and were not run.
