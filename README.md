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

Two releases stand in this repository, and both are **signed off**.
Release 1.0 is the frozen design (`65d20d7`). Release 1.1 is 1.0 with ECO 1
made on the routed 1.0 database (scan_out gated, ID version 2), signed off
on the fourth release build with the thirteenth form of the ECO stage
(`14402ea`) and released at commit `dc55b97` (see Release 1.1 below); it
replaces the first build of 1.1 (`4dbc05f`, eleventh form). `make signoff
THREADS=8` has since run in one go from an empty build folder on a clean
clone of `205ac2e` (the fifth release build): both sign-offs passed with
every own check, in 3 h 57 min 41 s, under the five hours aimed at, and the
release run of 1.1 on that build, held to the record of `dc55b97`,
passed too (`runs/eco1.rst`, Fifth release build). What stays open is
listed under Closed and open.

### Release 1.0

The fourth whole sign-off run, `make signoff THREADS=8` on a clean clone of
commit `65d20d7` with an empty build folder, ended

    SIGNOFF PASS hollandite_inv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every one of the project's own checks and fault cases passed.
`signoff/pending` is empty. The release run at the same commit,
`signoff run signoff/hollandite_inv.toml --release`, ended `SIGNOFF PASS
hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with its recorded figures within 2% of the run's.

**Release 1.0** is commit `65d20d7` (tag `v1.0` where tags are kept), with
the figures of the table below.

Every figure in that table comes from that run (RTL `2fd3284`, flow
`65d20d7`), recorded in `runs/fourth_route.rst` and, by `--record`, in
`runs/signoff.csv`. The commits after `65d20d7` leave the 1.0 RTL,
constraints and flow scripts as they are, so that `make final` still
rebuilds the 1.0 database. Up to `6f27583` they changed records, documents
and CI (`b4d1df6` runs the proofs, the fault cases and the early sign-off
beside the flow in `tests/ci.sh`). ECO 1 then added `eco/`, the ECO 1
sign-off configuration, the hand-off SDC writer and its check, the
`scan_out` check of the four-state run, and moved the sign-off settings both
releases share into `signoff/hollandite_inv_common.toml`. Later ECO 1
commits changed only `eco/`, the ECO 1 configuration, records and
documents, CI once more (`6a41337` runs the checks on the placed design
side by side) and the order of the steps of `make signoff` (`d92d196`: the
ECO 1 patch beside the 1.0 stages, the 1.1 views beside the ECO 1
sign-off).

**RTL freeze.** The RTL is frozen at `2fd3284`. From here on an RTL change
needs a reason from a report, a review or a failing test. The frozen
netlist has 76,435 cells (13,145 flops) and 10,114.5 um2 of standard cells as
synthesized, 11,075.9 um2 with every flop counted at its scan twin, and
7,819.3 um2 of SRAM macros. At 52% starting utilization the core is
271.350 x 133.920 um and the die 275.670 x 138.240 um. The specification's
planned size is 77,000 cells, corrected from the trial synthesis at one
window a port (77,930 cells); the first estimate of 50,000 was made before
any RTL (`doc/plan.rst`, Size).

| target | limit | measured | run |
|---|---|---|---|
| bench runs | all pass | 12 of 12 runs (17 of 17 items) | sign-off `bench` |
| issue rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| retire rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| last acknowledgement to completion | <= 8 cycles | 4 | bench `test=workload` |
| mutants | >= 85% of 30, >= 70% of 20 in control | 29 of 30, 20 of 20; the one survivor is unreachable (`make proofs`) | sign-off `mutants` |
| coverage | >= 90% of lines and branches | 99.32% of lines, 98.47% of branches | sign-off `coverage` (also in CI) |
| bench on netlists | passes on the synthesized and final netlists | pass | sign-off `gatesim` |
| synthesized size | <= 115,500 logic cells (cells = 77,000) | 69,340 logic cells as sign-off counts them (76,416 in all) | sign-off `size` |
| die area | <= 38,110 um2 | 38,108.6 um2 (275.670 x 138.240 um) | sign-off `goals` |
| equivalence, structure, crossings | proved, none unlisted | pass | sign-off `equiv`, `structure`, `crossings` |
| RTL against the final netlist | proved | pass | sign-off `rtl` |
| starting utilization | 52% | 52.09% | `make layout-checks` (utilization_start) |
| final utilization | <= 70% (room for ECO) | 56.34% | `make layout-checks` (utilization_final) |
| placed cells | about 77,000 | 76,608 placed before the tree, 88,265 after routing | flow `place`, `final` |
| setup, every mode and corner | >= 0 | func: SS +9.6 ps, TT +235.9 ps, FF +307.2 ps; shift: SS +810.2 ps, TT +908.1 ps, FF +961.6 ps | sign-off `slack` |
| hold, every mode and corner | >= 0 | both modes: SS +42.5 ps, TT +26.3 ps, FF +10.8 ps | sign-off `slack` |
| core_clk insertion delay | <= 350 ps | 309.6 ps at SS (192.2 at FF) | `make layout-checks` (clock_tree) |
| skew among unscheduled flops | <= 80 ps | 60.5 ps at SS (37.9 at FF) | `make layout-checks` (clock_tree) |
| SRAM clock offsets | within 20 ps of plan, none beyond 150 ps | at most 3.6 ps from plan, largest 93.2 ps ([doc/clock_offsets.rst](doc/clock_offsets.rst)) | `make layout-checks` (clock_offsets) |
| Gray count bus skew | < 1111 ps | 39.0 ps | `make layout-checks` (gray_skew) |
| SLVT share | <= 28% of cells | 13.28% | `make layout-checks` (slvt_share) |
| hold buffers | < 10% of standard-cell area | 5.30% | `make layout-checks` (hold_buffer_area) |
| clocks at port registers, clock slew | sign-off limits | pass; clock-pin slew 41.0 ps at TT | sign-off `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits | pass; worst signal slew 271.8 ps at SS against 320 | sign-off `electrical` |
| constraints, exceptions | sign-off rules | pass | sign-off `sdc`, `constrained`, `exceptions` |
| placement, macros, grid | legal, on the grid | pass | sign-off `placement`, `macros`, `grid` |
| routing, antennas | no marker, no open or short | pass, 0 router markers; the kit has no antenna rules | sign-off `routing`, `antenna` |
| DRC | no class of error beyond a stock block's | pass | sign-off `drc` |
| LVS | every pin on its net | pass (traced; the kit has no LVS deck) | sign-off `lvs` |
| power | reported | 142.7 mW at TT over `test=workload`, 122.8 mW of it in the SRAMs at their Liberty power plus 2 mW each (an estimate) | sign-off `power` |
| static IR drop | <= 3% | 1.32% on VDD, 1.57% on VSS (an estimate: typical-only SRAM power) | sign-off `ir` |
| scan shift | every chain shifts its pattern | 18 of 18 chains; fault case fails | `make scan-sim`, `make scan-sim-fault` |
| outputs after reset, four-state | no control output unknown | pass; fault case fails | `make xprop-sim`, `make xprop-sim-fault` |
| SS model against the block | within 3 ps at four ports | pass, within 1.5 ps at the worst bits; fault cases fail (`doc/integration.rst`) | `make handoff-check`, `make handoff-check-fault` |
| floorplan and scan targets | project check passes | pass; fault case rejected | `make check-floorplan` (CI) |

SRAM timing and power figures rest on the kit's typical-only SRAM views and
are estimates.

The block is hardened flat, so there is no hierarchy and no flat timing
across levels to check.

### Release 1.1 (ECO 1)

ECO 1 makes two changes on the routed 1.0 database, and nothing else:

- each `scan_out` passes through an AND2 with `scan_en`, so it reads 0 in
  functional mode and the chain while shifting, as the RTL states;
- the `ID` register reads `32'h494e5602` (`32'h494e5601` in 1.0), written
  as `eco/id_version.patch`, which make applies to a copy of `rtl/`, with
  the testbench's expected values in `eco/id_version_test.patch`.

`make eco1` synthesizes the patched copy with the 1.0 script, derives the
functional patch from the two netlists (`eco/cone_patch.py`: a read of
address 0 decoded by seven gates, and an XOR on each of the two read-data
bits that change), adds the 18 gates, places the new cells with every 1.0
cell locked, routes only the changed nets and those that crossed a new
cell's site, with every other net held, and times both modes at SS and FF.
It is signed off by `signoff/hollandite_inv_eco1.toml`, with the same
limits, a `[frozen]` table against the 1.0 database and its own targets
(`runs/eco1.rst`).

The stage routes in rounds, each in an OpenROAD session of its own. After
each round a check with the router's checker, on the layout read afresh,
finds where a routed net came too close to a held one (corner spacing and
end-of-line rules, which the router keeps among the nets it routes but not
against the held nets' wires). The next round routes the nets routed so far
again around a routing obstruction laid over each such marker, and the
obstructions are taken out before the layout is written. Where the marker
lies at a routed net's pin, whose stored access cannot move, the held net
is released and routed again along its old wires instead: in the eleventh
form, which made the first build of 1.1, any marker within 0.1 um of such a
pin; from the twelfth on, only a marker on M1 or M2 within 10 nm of it, so
that fewer held nets are released and fewer chains start. In the
thirteenth form, the stage since `14402ea`, a round whose router still
leaves violations at an obstruction after 16 passes is tried again from the
same layout with that marker's held net released (at most two tries). The
rounds end when a check names no held net.

**Sign-off of 1.1.** The fourth release build (`runs/eco1.rst`, Fourth
release build) ran `make signoff THREADS=8` from a clean clone of `d92d196`
with an empty build folder. It rebuilt release 1.0 exactly (88,265 cells
and each figure of its record) in 2 h 24 min of stages and signed it off
again; its ECO stage, the twelfth form, stopped in round 2 at an obstruction
that the router could not keep clear of. The clone was moved to `14402ea`,
which adds the second try of such a round (no input of the 1.0 stages
changed, so make rebuilt none of them), and `SIGNOFF_PARTS=eco1 make
signoff THREADS=8` built ECO 1 and signed it off. The two verdicts:

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of each passed, with its fault cases (below). The release
run at commit `dc55b97`, which adds the rows that `--record` wrote for ECO 1
to `runs/signoff.csv`, ended

    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with `record` 18 of 18 figures within 2%, in 22 min (`runs/eco1.rst`, Fourth
release build).

**Release 1.1** is commit `dc55b97` (tag `v1.1` where tags are kept): its
`eco/` is that of `14402ea`, and the commits between changed only records
and documents. The commits after it change records and documents, and the
picture rule of the Makefile (`ROUTED_DB`, to draw the 1.1 layout). The
first build of 1.1, released at `4dbc05f` (tag
`v1.1-first`) with the eleventh form on the third release build, is
replaced: its 1.0 layout came from the other of the two results that global
route gives at eight threads (88,281 cells, not release 1.0's 88,265), and
it was built in three parts. Its figures stay in `runs/eco1.rst` (Third
release build).

| ECO target | goal | fourth release build (thirteenth form) | fifth release build (one run, same form) |
|---|---|---|---|
| cells added | 27 (18 gates, 9 for the ID) | 27 | 27 |
| cells removed, resized, moved | 0 | 0, 0, 0 | 0, 0, 0 |
| nets rerouted | at most 284 (84 changed, at most 100 crossing new cells, at most 100 named by the checks) | 158 (74 changed, 74 crossing new cells, 10 released at pins); 156 as sign-off counts them | 159 by the stage's count; 157 as sign-off counts them |

Slack in ps from the sign-off runs of the fourth release build, 1.0 on
`d92d196` and ECO 1 on `14402ea`:

| check | 1.0, SS / TT / FF | ECO 1, SS / TT / FF |
|---|---|---|
| setup func | +9.6 / +235.9 / +307.2 | +9.6 / +252.9 / +316.0 |
| hold func | +42.5 / +26.3 / +10.8 | +41.6 / +25.8 / +10.9 |
| setup shift | +810.2 / +908.1 / +961.6 | +810.2 / +908.1 / +961.6 |
| hold shift | +42.5 / +26.3 / +10.8 | +41.6 / +25.8 / +10.9 |

Other figures of the ECO 1 sign-off: 88,292 cells placed (88,265 in 1.0),
12,507.5 um2 of standard cells, utilization 56.35%, wire length 612,513 um
(612,018), power 142.66 mW and IR drop 1.57% (estimates: typical-only SRAM
views), `frozen` 6 of 6 unchanged (ports, placement, clock tree, pins, pin
order, outline), `goals` with 27 cells added, none removed, resized or
moved, and 156 nets rerouted, `bench` 17 of 17, `mutants` 96.7% (100% in
control), `coverage` 99.32% of lines and 98.47% of branches. The own checks
of ECO 1 on its layout: scan shift of all 18 chains (175 s), the four-state
reset run with every `scan_out` at 0 and its fault case with three gates
bypassed, SLVT share 13.27%, hold buffers 5.30%, utilization 56.35%,
insertion 309.6 ps, skew 60.4 ps, offsets within 7.4 ps of plan, Gray skew
39.0 ps, `make handoff-check` and `make handoff-sdc-check` with their fault
cases.

The ECO stage took 33 min 30 s (first session 8 min, three rounds with one
second try 24 min), and the 1.1 views 148 s beside the ECO 1 sign-off. Its
earlier forms, for the record (`runs/eco1.rst`):

- **Fifth form** (`2e054fc`, one round): sign-off failed `drc` and
  `routing` on 41 corner-spacing places between rerouted and held nets.
- **Ninth form** (`7e100b0`, rounds that release each named held net): the
  rounds ended at the eighth; the sign-off was cut off by the host's
  shutdown with no verdict.
- **Tenth form** (`0676b2f`, cheaper rounds): chains of released nets, not
  ended by round 10 on a development run.
- **Eleventh form** (`6409658`, obstructions at markers): made the first
  build of 1.1 (`4dbc05f`) on the third release build, in eight rounds
  (1 h 54 min with the views), signed off.
- **Twelfth form** (`5b7735a`, release only at M1 and M2 pins): four rounds
  on the third release build's database in a development run, signed off
  there; on the fourth release build it stopped in round 2.

**One run of `make signoff` (fifth release build).** `make signoff
THREADS=8` on a clean clone of `205ac2e` (the thirteenth form, as at
`dc55b97`) with an empty build folder ran from 19:45:25 to 23:43:06,
3 h 57 min 41 s, and ended `failed: none`: 2 h 40 min of 1.0 stages
(detailed routing 112 min), the 1.0 sign-off (2,024 s) and own checks
beside the ECO stage (2,805 s: round 1, then rounds 2 and 3, each with its
second try), then the ECO 1 sign-off (1,845 s, `--record`) beside the 1.1
views and the ECO 1 own checks. Its verdicts:

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with `record` 18 of 18 for 1.0, and every own check of each passed with its
fault cases. Its layout is not the fourth release build's: from equal
placement and tree databases, the repair stage's detailed placement
mirrored one instance fewer, and global and detailed route then went their
own ways (setup +7.3 ps at SS against +9.6). Slack in ps, 1.0 → ECO 1,
SS / TT / FF: func setup +7.3 / +236.6 / +306.6 → +7.2 / +252.4 / +315.8,
func hold +42.0 / +25.7 / +11.3 → +41.9 / +26.2 / +11.3, shift setup
+810.2 / +908.1 / +961.6 unchanged, shift hold as func. The ECO 1 rows
that `--record` wrote in the clone are not committed: release 1.1 keeps the
record of `dc55b97`, and the release run on this build, held to it, ended `SIGNOFF PASS
hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults` with `record` 18 of 18 within 2% (25 min, `runs/eco1.rst`, Fifth
release build).

### Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table with every finding (S-1 and R3-4 closed on the corrected planned size),
the two protocol models, the whole RTL at full size, the self-checking
testbench, the constraints for both modes, and the flow from synthesis to
GDS: scan stitched by placement, clock trees with long leaves split by
distance and the SRAM clock pins hung back at their offsets, slew repair with
a 25% margin and a fanout cap of 48 at placement, after the tree and at
global route, timing and hold repair at SS and FF with a 20 ps hold margin,
a flavour-swap pass and a second slew and hold round at global route,
global and detailed routing with no violation, a metal-free ECO that tunes
the SRAM clock offsets by flavour on the extracted layout and keeps hold,
fill, netlists, parasitics and GDS. Each stage that repairs reports both
modes at SS and FF. The whole sign-off passes. `make handoff` builds the
hand-off views, and the SS model matches the block at the worst bits of each
bus. `make proofs` proves that the scoreboard allocates only with
`init_ready` high, and `test=timeout` checks every line of both done
decodes; `make faults` shows each failing on a faulted copy. The project's
own post-route checks and the scan and reset simulations pass on the final
layout, and each fails on its fault case. ECO 1: the patched sources, the
functional patch proved by `equiv`, the scan_out gates, placement with the
1.0 cells locked, routing of the changed nets alone in rounds around
obstructions, the plain hand-off SDC with its check, the whole sign-off of
ECO 1 with every own check, the release run of 1.1, and one whole `make
signoff` from an empty build folder on a clean clone (fifth release build).

Open (for release 1.0 none of them is a sign-off check):

- Detailed routing takes 91 to 127 minutes at 8 threads (91 on the fourth
  and 112 on the fifth release build with nothing else running, 106 in the
  third run).
  The M2 and M3 global-route adjustments of this run cut the first pass's
  markers from 35,648 to 29,769, but not the time (`runs/fourth_route.rst`).
- The hand-off GDS has no metal fill; the kit gives no density rules.
- In release 1.0, in functional mode each `scan_out` carries the last flop
  of its chain, so 13 of them are unknown until that flop is written.
  Release 1.1 gates them with `scan_en`.
- `make signoff` is timed at 3 h 57 min 41 s in one run (fifth release
  build, `205ac2e`, with nothing else on the host), under the five hours
  aimed at but 34 min over the 3 h 24 min estimated from the fourth release
  build's two parts: detailed routing took 112 min (91 before), and the ECO
  stage 46 min 44 s (33 min 30 s), since both its later rounds needed their
  second try. Both vary with the layout that detailed routing gives.
- The flow does not repeat exactly at eight threads. From the same inputs
  global route has given 88,265 or 88,281 cells, and on the fifth release
  build, from power grid, placement and tree databases equal byte for byte
  to the fourth's, the repair stage's detailed placement mirrored 30,062
  instances instead of 30,063; global route then gave the same figures but
  other guides, and the final layout had +7.3 ps of setup at SS where the
  fourth release build (and release 1.0) had +9.6. Every such layout built
  so far has passed sign-off held to release 1.0's record.
- The ECO stage's rounds depend on the 1.0 layout they start from: the
  twelfth form passed on the 88,281-cell layout and stopped on the
  88,265-cell one. The thirteenth form has run on two layouts, the fourth
  and the fifth release builds', and passed on both (one and two second
  tries); the router could still leave violations after a second try on
  another layout, and the stage would then stop.
- The router's checker, run by the ECO stage after its last round, reports
  single-net markers on rerouted nets: four (metal spacing and end-of-line
  on M2) on `_043852_` of release 1.1, and twelve on `_042349_`,
  `_043852_` and `_042959_` on the fifth release build. They name no held
  net, and sign-off's `routing` (0 violations) and `drc` pass.
- The 64x64 banks stand 0.032 um below the core's top edge so that their pins
  land on M4 tracks; the floorplan check counts a gap under one row as flush.
- One mutant of the sign-off draw survives: the timed-out flag of entry 5
  of the held-write buffer (`rtl/collector_pending.sv`), which
  `make proofs` shows is never written.
- The ECO's hold guard looks at the worst hold path of each endpoint (up to
  10,000 a path group) at FF; a swap on a path that is not the worst of its
  endpoint is not looked at. In this run the ECO made no setup swaps, so the
  guard had nothing to undo.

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
`signoff/hollandite_inv.toml` for release 1.0 and
`signoff/hollandite_inv_eco1.toml` for ECO 1, which include the
specification's locked limits (`signoff/hollandite_inv.limits.toml`,
`signoff/hollandite_inv_eco1.limits.toml`) and the settings they share
(`signoff/hollandite_inv_common.toml`). Only `SIGNOFF PASS` from a
whole run counts as signed off. The protocol models need Debian's `rumur`,
which `.ci/run` installs.

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci THREADS=8

It runs `signoff run signoff/hollandite_inv.toml --only
lock,design,bench,mutants,coverage`, `signoff run
signoff/hollandite_inv_eco1.toml --only lock,design,bench` on the patched
copy of the sources that `make eco1-source` writes, the proofs of `make proofs` and the
fault cases of `make faults` beside the flow through synthesis, floorplan,
power grid, scan stitching and placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply). Then `signoff run --early` on the placed database runs
beside the project's floorplan and scan check with its fault case, and the
scan shift and four-state reset simulations on the placed netlist with their
fault cases. Each step beside the flow writes its own log under
`build/signoff/`. It ends with a line `ci: N passed, N failed`. On a clean clone of
b4d1df6 it took 25.0 minutes (9 passed), 21 of them in the flow through
placement; the landing run of the last release-1.1 commits took 1,848 s
(30.8 minutes). The checks on the placed design now run side by side, each
make told that the placed database is up to date (`make -o`), so that none
visits the stage stamps that another reads. On the placed database of the
third release build (`runs/eco1.rst`) they took 14 s (floorplan check), 15 s
(its fault case), 2 s (netlist), 366 s (scan and reset runs, four at once)
and 149 s (early sign-off), so CI spends about six minutes after placement.
More threads would not shorten placement much: sampled every ten seconds for
its first five minutes, it kept one core busy from the 85th second on. On a
clean clone of `4ef7b9e` on a free host, `.ci/run` passed 10 of 10 in 1,708 s
(28.5 minutes): the flow through placement 1,433 s, then the scan and reset
runs 272 s beside the early sign-off (135 s) and the floorplan check and its
fault case (10 s each); beside the flow, the function checks took 402 s, the
ECO 1 function checks 138 s, the fault cases 155 s and the proofs 54 s. On
a clean clone of `4779a04`, with nothing else running, it passed 10 of 10 in
1,264 s (21.1 minutes): the flow through placement 1,067 s, then the scan
and reset runs 196 s beside the early sign-off (93 s); beside the flow, the
function checks took 276 s, the ECO 1 function checks 82 s, the fault cases
93 s and the proofs 35 s. On a clean clone of `ed7bdfc` (documents only
after `4779a04`), run on its own after the fifth release build, it passed
10 of 10 in 1,308 s (21.8 minutes): the flow through placement 1,109 s,
the scan and reset runs 197 s beside the early sign-off (102 s). CI is under 30 minutes and near 20 on a quiet
host; the flow through placement alone takes 18 to 24.

The whole sign-off, outside CI:

    make signoff THREADS=8

It rebuilds release 1.0 from a clean checkout to GDS (2 h 24 min and 2 h 40 min of stage
time on 8 threads on two builds with nothing else running, up to 3 h 21 min
with other runs beside it; 91 to 127 minutes and 34 GB of it in detailed routing),
with the ECO 1 netlist patch (the patched copy, its synthesis and the cone
patch) built beside the 1.0 stages; then `tests/signoff.sh` runs `signoff
run signoff/hollandite_inv.toml`, held to the record in
`runs/signoff.csv`, and the 1.0 checks of the project beside `make eco1`;
once the 1.0 run has ended it runs `signoff run
signoff/hollandite_inv_eco1.toml --record` beside the 1.1 views and the
checks of ECO 1. `SIGNOFF_PARTS=eco1` signs off ECO 1 alone, after a change
that touches only ECO 1. In one run on a clean clone of `205ac2e` (fifth
release build) it took 3 h 57 min 41 s with nothing else on the host
(`runs/eco1.rst`, Fifth release build). An own check that fails is open only if `signoff/pending` lists it
under `own:NAME`. Keep `THREADS=8`: the placer and the router give the
recorded results only at that count, and even then the global route of the
release build differed slightly from the fourth run's (`runs/eco1.rst`).
Detailed routing takes up to 34 GB, so run nothing large beside it.

Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn place cts resize groute droute eco final` | the flow stages, each saving a database under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make eco1` (`eco1-source`, `eco1-synth`) | ECO 1: the patched copy of the sources, its synthesis, and the ECO stage on the 1.0 final database, writing `build/flow/eco1/` (`runs/eco1.rst`) |
| `make handoff` | the hand-off views of release 1.1 under `build/flow/handoff/` (with `HANDOFF_FROM=build/flow/final`, those of 1.0): GDS streamed with the kit's layer map, LEF abstract, SS, TT and FF timing models (one corner a session), netlists with and without supply pins, SPEF and the plain SDCs of both modes (`doc/integration.rst`) |
| `make handoff-sdc-check`, `make handoff-sdc-check-fault` | reads each hand-off SDC in OpenSTA alone and compares the worst setup and hold slack of every port with the flow's constraints, and shows the check failing on three damaged copies |
| `make handoff-check`, `make handoff-check-fault` | compares the SS model with the block's routed timing at four ports, and shows the compare failing on a wrong model |
| `make layout-checks`, `make layout-checks-fault` | SLVT share, hold-buffer area, utilization, insertion delay and skew, the offset table and the Gray bus skew of the final layout, and their fault cases |
| `make scan-sim`, `make xprop-sim` (and `-fault`) | gate-level scan shift and four-state reset runs (NETLIST, default the final netlist); with `XPROP_SCAN_OUT=low` every `scan_out` must read 0 after reset, and `make xprop-sim-scan-out-fault` shows that failing with three gates bypassed |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the two Murphi models (outside CI) |
| `make proofs` | proves with sby that entry 5 of the held-write buffer is never written and that the scoreboard allocates only with `init_ready` high, and shows the first proof failing under a looser spacing (in CI) |
| `make faults` | the allocation proof on a scoreboard patched to ignore `init_ready`, and the bench on copies with one faulted done-decode line; each must fail (in CI) |

`make picture` draws `runs/placed.png` and `runs/routed.png` with OpenROAD
under `xvfb-run` and ImageMagick's `convert`.

`build/` is a scratch folder. Make it a link to a folder outside the
checkout if you want results kept across clones.
