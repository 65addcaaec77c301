# Hollandite-INV

Hollandite-INV is the ATS invalidation fan-out and completion aggregator of
one upstream port of a PCIe switch. It takes a host Invalidate Request,
matches its address range against the address windows of 32 downstream
ports, sends one Invalidate Request to each port that the range overlaps,
collects the ports' Invalidate Completions, and returns one completion to the
host once every target has answered and its earlier posted writes have
drained upstream. The block is one flat level, `hollandite_inv`, in ASAP7 at
900 MHz (SS, 0.63 V, 100 C), with 19 SRAM macros and three asynchronous
clocks (core_clk, ring_clk, tb_clk).

![Routed layout: standard cells grey, SRAMs green](runs/routed.png)

## Status

The block is routed to GDS at full size and has had its second whole sign-off
run. It is **not signed off**. The run ended `SIGNOFF FAIL`: the four checks
that the first run left open (the RTL-to-netlist proof, IR drop, DRC and the
tie net's slew) now pass, and their pending rows are removed. Two new misses
stay open in `signoff/pending`: slew on nine signal pins at SS (up to
335.1 ps against 320) and on ten clock pins at TT (up to 65.8 ps against
60). The figures below come from RTL `2fd3284` and the flow of commit
`4051ea2`, built with `make final views THREADS=8` on a clean build folder.
The sign-off command was run on that build with `--record`, which wrote
`runs/signoff.csv`, and the project's own checks with `tests/signoff.sh`, as
`make signoff` runs them (`runs/second_route.rst`).

**RTL freeze.** The RTL is frozen at `2fd3284`. From here on an RTL change
needs a reason from a report, a review or a failing test. Synthesis now keeps
every register under its RTL name (`runs/second_route.rst`). The frozen
netlist has 76,435 cells (13,145 flops) and 10,114.5 um2 of standard cells as
synthesized, 11,075.9 um2 with every flop counted at its scan twin, and
7,819.3 um2 of SRAM macros. At 52% starting utilization the core is
271.350 x 133.920 um and the die 275.670 x 138.240 um.

| target | limit | measured | run |
|---|---|---|---|
| bench runs | all pass | 12 of 12 runs (17 of 17 items) | sign-off `bench` |
| issue rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| retire rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| last acknowledgement to completion | <= 8 cycles | 4 | bench `test=workload` |
| mutants | >= 85% of 30, >= 70% of 20 in control | 29 of 30, 20 of 20; the one survivor is unreachable (`make proofs`, below) | sign-off `mutants` |
| coverage | >= 90% of lines and branches | pass | sign-off `coverage` (also in CI) |
| bench on netlists | passes on the synthesized and final netlists | pass, 12 runs on each netlist | sign-off `gatesim` |
| synthesized size | <= 75,000 logic cells (cells = 50,000) | 76,416 cells as sign-off counts them; 76,435 cells, 13,145 flops, 10,114.5 um2 from synthesis | sign-off `size`, `make synth` |
| equivalence, structure, crossings | proved, none unlisted | pass (func, scan_en = 0) | sign-off `equiv`, `structure`, `crossings` |
| RTL against the final netlist | proved | pass | sign-off `rtl` |
| starting utilization | 52% | 52.09%, core 271.350 x 133.920 um | `make layout-checks` (utilization_start) |
| final utilization | <= 70% (room for ECO) | 55.54% | `make layout-checks` (utilization_final) |
| placed cells | about 50,000 (requirements) | 85,037 after routing (76,266 placed before the tree) | flow `final`, `place` (see Open) |
| setup, every mode and corner | >= 0 | func: SS +5.8 ps, TT +248.9 ps, FF +311.0 ps; shift: SS +814.0 ps | sign-off `slack` |
| hold, every mode and corner | >= 0 | both modes: SS +23.5 ps, TT +13.6 ps, FF +5.6 ps | sign-off `slack` |
| core_clk insertion delay | <= 350 ps | 306.9 ps at SS (192.7 at FF) | `make layout-checks` (clock_tree) |
| skew among unscheduled flops | <= 80 ps | 59.2 ps at SS (40.2 at FF) | `make layout-checks` (clock_tree) |
| SRAM clock offsets | within 20 ps of plan, none beyond 150 ps | worst 15.6 ps from plan, largest 95.6 ps ([doc/clock_offsets.rst](doc/clock_offsets.rst)) | `make layout-checks` (clock_offsets) |
| Gray count bus skew | < 1111 ps | 45.2 ps | `make layout-checks` (gray_skew) |
| SLVT share | <= 28% of cells | 13.80% | `make layout-checks` (slvt_share) |
| hold buffers | < 10% of standard-cell area | 3.90% (6,535 BUFx2, 476.4 um2) | `make layout-checks` (hold_buffer_area) |
| clocks at port registers, clock slew | sign-off limits | port registers pass; 10 clock pins over 60 ps at TT, up to 65.8 ps (below) | sign-off `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits | 9 pins over the 320 ps slew limit at SS, up to 335.1 ps (below) | sign-off `electrical` |
| constraints, exceptions | sign-off rules | pass | sign-off `sdc`, `constrained`, `exceptions` |
| placement, macros, grid | legal, on the grid | pass | sign-off `placement`, `macros`, `grid` |
| routing, antennas | no marker, no open or short | pass, 0 router markers; the kit has no antenna rules | sign-off `routing`, `antenna` |
| DRC | no class of error beyond a stock block's | pass, no judged marker in 79 of 392 windows | sign-off `drc` |
| LVS | every pin on its net | pass (traced; the kit has no LVS deck) | sign-off `lvs` |
| power | reported | 142.6 mW at TT over `test=workload`, with the SRAMs at their Liberty power plus 2 mW each (an estimate) | sign-off `power` |
| static IR drop | <= 3% | 1.32% on VDD, 1.57% on VSS (an estimate: typical-only SRAM power) | sign-off `ir` |
| scan shift | every chain shifts its pattern | 18 of 18 chains; fault case fails | `make scan-sim`, `make scan-sim-fault` |
| outputs after reset, four-state | no control output unknown | pass; fault case fails | `make xprop-sim`, `make xprop-sim-fault` |
| floorplan and scan targets | project check passes | 87 passed; fault case rejected | `make check-floorplan` (CI) |

SRAM timing and power figures rest on the kit's typical-only SRAM views and
are estimates.

The block is hardened flat, so there is no hierarchy and no flat timing
across levels to check.

### Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table with every finding, the two protocol models, the whole RTL at full
size, the self-checking testbench, the constraints for both modes, and the
flow from synthesis to GDS: scan stitched by placement, clock trees with the
SRAM clock pins hung back at their offsets, timing and hold repair at SS and
FF, global and detailed routing with no violation, a metal-free timing ECO,
fill, netlists, parasitics, GDS, an abstract and timing models. The
project's own post-route checks and the scan and reset simulations pass on
the final layout, and each fails on its fault case.

Open:

- Slew at SS (`electrical`): nine pins over the 320 ps limit, up to
  335.1 ps, on three nets whose drivers are RVT cells
  (`u_collector.init_write_word[10]` and `[5]`, `_102906_`).
- Clock-pin slew at TT (`clocks`): ten pins over the 60 ps limit, up to
  65.8 ps. The 21 `empty_requester_id` and `empty_host_itag` registers by
  the east edge hang about 60 um from their four leaf buffers on the gated
  clock `u_scoreboard.head_clock`.
- The fix for both, `make slew-eco` (flavour swaps of the slow drivers and a
  buffer by the far clock sinks of each leaf net, then an incremental
  route), stopped in its first run after 28 minutes of detailed routing on
  a pin that it had not touched (DRT-1231). It now unroutes such a net and
  routes again; in its second run it did so once, and that attempt was
  stopped unfinished. It is not yet part of `make final`
  (`runs/second_route.rst`).
- Size: about 85,000 cells after routing against the planned 50,000, with
  `WINDOWS_PER_PORT` at its minimum of 1 (R3-4 in the review table). The
  size check (75,000 logic cells) passes.
- One mutant of the sign-off draw survives: the timed-out flag of entry 5
  of the held-write buffer (`rtl/collector_pending.sv`). `make proofs` (in
  CI) proves with sby that slot 5 is never written, assuming from
  `rtl/scoreboard.sv` that the scoreboard allocates only with `init_ready`
  high; that assumption is read from the RTL, not proved. The bench's
  check `stale tags` (`test=timeout`) catches the done decode of tag 109
  only, the line that the sign-off draw picked; other decode lines rest on
  the random runs.
- The ECO only swaps threshold flavours. Misses that need sizing or buffers
  would need an incremental reroute, which the stage does not do yet.
- In functional mode each `scan_out` carries the last flop of its chain, so
  13 of them are unknown until that flop is written. The four-state run
  lists them as INFO; gating them with `scan_en` would give 0.
- The 64x64 banks stand 0.032 um below the core's top edge so that their pins
  land on M4 tracks; the floorplan check counts a gap under one row as flush.
- The flow's own timer reports functional mode only; sign-off times both.
- Detailed routing takes two hours at 8 threads, twice the first run's,
  since the denser straps on M5 to M7 leave fewer tracks.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, packet formats, registers, ordering rules, resets |
| [doc/plan.rst](doc/plan.rst) | the specification: units, memories, clocks, floorplan, timing plan |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | the Murphi protocol models and what they found |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/clock_offsets.rst](doc/clock_offsets.rst) | the scheduled SRAM clock offsets of the final layout, with the slack on both sides (generated) |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on an ASAP7 chip-design machine of
this kind: Yosys (with read_slang built in), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. The
sign-off is the machine's `signoff` command, configured in
`signoff/hollandite_inv.toml`, which includes the specification's locked
limits in `signoff/hollandite_inv.limits.toml`. Only `SIGNOFF PASS` from a
whole run counts as signed off. The protocol models need Debian's `rumur`,
which `.ci/run` installs.

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci THREADS=8

It runs `signoff run signoff/hollandite_inv.toml --only
lock,design,bench,mutants,coverage` beside the flow, the proofs of
`make proofs` and the fault cases of `make faults`, the flow through
synthesis, floorplan,
power grid, scan stitching and placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the
project's floorplan and scan check with its fault case, and the scan shift
and four-state reset simulations on the placed netlist with their fault
cases. It ends with a line `ci: N passed, N failed` and takes about
30 minutes on 8 threads.

The whole sign-off, outside CI:

    make signoff THREADS=8

It rebuilds everything from a clean checkout (about three and a half hours,
two of them and 34 GB in detailed routing on 8 threads), runs `signoff run ... --record`, which
renews `runs/signoff.csv`, and then `tests/signoff.sh` runs the project's own
checks and their fault cases. An own check that fails is open only if
`signoff/pending` lists it under `own:NAME`. Keep `THREADS=8`: the placer
and the router give the recorded results only at that count.

Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn place cts resize groute droute eco final` | the flow stages, each saving a database under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make handoff` | the hand-off views under `build/flow/handoff/`: GDS streamed with the kit's layer map, LEF abstract, SS, TT and FF timing models (one corner a session), netlists with and without supply pins, SPEF and the SDCs of both modes (`doc/integration.rst`) |
| `make handoff-check`, `make handoff-check-fault` | compares the SS model with the block's routed timing at four ports, and shows the compare failing on a wrong model |
| `make layout-checks`, `make layout-checks-fault` | SLVT share, hold-buffer area, utilization, insertion delay and skew, the offset table and the Gray bus skew of the final layout, and their fault cases |
| `make scan-sim`, `make xprop-sim` (and `-fault`) | gate-level scan shift and four-state reset runs (NETLIST, default the final netlist) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the two Murphi models (outside CI) |
| `make proofs` | proves with sby that entry 5 of the held-write buffer is never written and that the scoreboard allocates only with `init_ready` high, and shows the first proof failing under a looser spacing (in CI) |
| `make faults` | the allocation proof on a scoreboard patched to ignore `init_ready`, and the bench on copies with one faulted done-decode line; each must fail (in CI) |

`make picture` draws `runs/placed.png` and `runs/routed.png` with OpenROAD
under `xvfb-run` and ImageMagick's `convert`.

`build/` is a scratch folder. Make it a link to a folder outside the
checkout if you want results kept across clones.
