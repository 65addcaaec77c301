Clock tree and scheduled offsets
================================

These runs built the core_clk tree on the placed trial netlist (RTL 1003d9d)
before the timeout fix, to settle the buffers, the clock gates and the way
the SRAM clock pins are hung back. Arrivals are late rising arrivals at the
slow corner with placement parasitics and M5 wire estimates for the clock.
The core_clk port's driving cell (BUFx4) counts in every figure.

First tree
----------

With LVT buffers (BUFx12f, BUFx8, BUFx4) the flops saw 319 to 386 ps, a
mean of 355 ps. That is over the 350 ps limit before routing. The latest
flop's path showed why::

    core_clk (in)                                 31.7
    delaybuf_49_core_clk .. delaybuf_51_core_clk   61.4   three delay buffers
    clkbuf_regs_0 .. clkbuf_leaf_20               245.4
    ...
    clkbuf_leaf_12_core_clk                       1350.5
    u_cpl_tx.g_queue[3].u_entry_gate.u_icg/GCLK   1397.7  ICGx1, 47 ps at 71 ps slew
    clkbuf_2_3__f_...entry_clock                   1443.7

The 133 clock gates from synthesis are all ICGx1. Their branches are the
longest, and the tree builder delays the ungated branch by three buffers to
balance them.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - LVT buffers, ICGx1
     - 355
     - 386
     - 67
   * - SLVT buffers, ICGx1
     - 310
     - 393 after the offsets below
     - 75
   * - SLVT buffers, gates swapped to ICGx3 SLVT before the tree
     - 285
     - 327 with the offsets in place
     - 69

The tree now uses SLVT buffers and the clock gates are swapped to ICGx3_SL
before it is built (about 2,000 clock cells, 2.5% of the cells, so the SLVT
share stays far under its limit). ``-balance_levels`` changed nothing.

SRAM clock pins
---------------

The 34 SRAM clock pins are taken off core_clk before the tree is built. The
first scheme hung each SRAM on one BUFx4 fed from the tree net whose arrival
came closest to the target. The long wire from a high tree net to the SRAM
loaded that net and every flop below it, so the mean moved by 30 ps from pass
to pass and the offsets ranged from 49 to 138 ps against a plan of 80.

Each SRAM now has a pair of buffers: a BUFx8 at the tap, so that the tree
sees one small input, and a BUFx12f at the SRAM, which drives its two 25 fF
clock pins. Taps are the outputs of the tree and delay buffers. The link
delay is guessed from the distance, measured, and corrected over up to five
passes, and each SRAM keeps the tap that came closest. On the trial netlist
the offsets came within 15 ps of plan. On the netlist with the timeout fix
(RTL 2fd3284, ``make cts``) they came to 73.8 to 87.5 ps, with an insertion of
314 ps, a spread of 50.6 ps among the unscheduled flops and a mean of
286.7 ps, all with placement parasitics. The figures after routing are in
the sign-off records.
