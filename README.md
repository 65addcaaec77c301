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

The picture shows the routed layout of release 1.2's rebuild with the quiet-wait mend (`3ef0394`).

## Status

Release 1.0 (commit `65d20d7`) and release 1.1 (commit `dc55b97`) are
**signed off**, with tags `v1.0` and `v1.1` where tags are kept. Release 1.1
is 1.0 with ECO 1, a change made on the routed 1.0 layout. Release 1.2 is
built on main and is **not signed off**. `make signoff` of `36b227b`
stopped in the timing ECO stage on two other hosts, and on a rebuild here
with `FLW-0082`, since `repair_timing`'s closing pass sized a cell up where
the stage allows only flavour swaps. `91e65cb` skips that pass; the mended
stage ran on the rebuild's routed layout, and the stages after it have not
yet run on that layout past the recovery (see Open).

The latest build of 1.2 ran `make signoff THREADS=8 SIGNOFF_RECORD=1` on a
clean clone of `3ef0394` with an empty build folder. Later commits change
only documents, records, `tb/pending` and the power report by group, none of
them an input of a flow stage. The sign-off command on its final layout
gave:

    SIGNOFF OPEN hollandite_inv (not signed off): 27 passed; open: goals

- `goals`: power is 143.01 mW at TT (an estimate) against the project's
  goal of 142.66 mW, release 1.0's figure. The row stands in `tb/pending`,
  which makes the check open rather than failed. Every other goal passes.
- The own layout check `utilization` fails at 52.68% starting utilization
  against 51.5 to 52.5% and stands in `tb/pending`. Every other own check
  and fault case of `tests/signoff.sh` passed.
- The release run, `signoff run signoff/hollandite_inv.toml --release`,
  allows nothing open and was not run.
- In this run the power report by group (`make power-groups`) stopped on
  a buffer name that no rule knew, and its step still read passed, since
  the report's status was lost in a pipe. The target now fails when the
  report stops, and the rule knows the name; on the same table it gave the
  groups in [Quiet wait repair](runs/quiet_wait_1.2.rst).

Setup is +7.0 ps at SS and hold +9.8 ps at FF, shift setup +810.3 ps, cell
area 12,334.0 um2 with 1,221 hold cells in 124.6 um2, SLVT 5.98% of cells,
static IR drop 1.57% (an estimate), and the sign-off figures are in
`runs/signoff.csv`, renewed by that run ([Quiet wait
repair](runs/quiet_wait_1.2.rst)). The earlier release build of 1.2 (flow
of `1eff7b5`) is recorded in [Functional repairs](runs/repairs_1.2.rst).
The records of 1.0 and 1.1 are in [Releases](runs/releases.rst).

## Release 1.2

Release 1.2 is the block rebuilt from its sources with ECO 1 and a set of
functional repairs in the RTL, in the same outline (die 275.670 x
138.240 um) and against the same limits. The RTL was frozen at `2fd3284`.
1.2 changes it after freeze for two reasons. ECO 1 makes the `ID` register
read `32'h494e5602`. The repairs mend faults found by checking 1.2 from its
ports against *Hollandite-INV interface* ([Functional
repairs](runs/repairs_1.2.rst)):

- After a core reset no new request is sent while the ticks since the reset
  are below `QUIET_INTERVAL` as it stands, so a value that software writes
  at any time before `WINDOWS_READY` holds the first send until the ticks
  reach it ([Quiet wait repair](runs/quiet_wait_1.2.rst)).
- A drain seen while the block holds an answer is kept, in the intake and
  in both parked sets, so a request no longer hangs when `pd_count` runs on
  while the staging memory is full.
- `cpl_in_ready` is low whenever the staging memory stops intake, so no
  answer is taken while it is full.
- The held-write buffer has seven entries and allows allocation while three
  writes stay held, so one-target requests are issued at one a cycle.
- The cpl_tx input queue's worst case is derived and proved (eight, its
  depth), and its assertion checks overwrites.
- `scan_en` is timed in shift mode against its 2.0 ns budget, and the flow
  repairs its hold. It is held low in functional operation.

Synthesis gives 78,401 cells and 10,324.3 um2 (first 1.2 build: 77,617 and
10,222.8 um2), and the starting utilization is 52.6% in the floorplan report
and 52.68% in the layout check (target 51.5 to 52.5%). The
scan stitching ends every chain in an AND2 with `scan_en`, so that every
`scan_out` reads 0 in functional mode, as in 1.1. 1.2 carries ECO 1 in its
RTL and needs no ECO on its layout. The ECO 1 scripts and patches stay in
`eco/`, outside the build and CI: no target includes them, and they run at
`dc55b97`, with that commit's `Makefile` and its sign-off configuration
`signoff/hollandite_inv_eco1.toml` (see Rebuilding releases 1.0 and 1.1).
Beside the RTL, 1.2 changes the implementation:

- The scan chains are stitched again after the clock tree, each chain's
  clock leaves from the latest arrival to the earliest, so that skew helps
  hold on every hop that crosses leaves.
- Hold repair uses the kit's hold cells, with margins by class of path set
  from the drift measured on 1.0 (*Hollandite-INV design*, section Hold
  repair).
- 96 groups of spare cells (140.0 um2) stand ready for metal-only fixes
  (*Hollandite-INV integration*, section Spare cells).
- A recovery stage moves cells to slower flavours after the timing ECO
  where setup and hold allow.
- Power is reported by group and kind from the sign-off run
  (`make power-groups`).
- Cell mirroring runs in a session of its own, so that the stages repeat at
  eight threads.

## Targets

The limits are the specification's (*Hollandite-INV design*). The 1.0
figures come from the fourth whole sign-off run (RTL `2fd3284`, flow
`65d20d7`), recorded in [Fourth route](runs/fourth_route.rst) and
[Releases](runs/releases.rst), except the hold-buffer count, which comes
from the fifth release build. The 1.2 figures come from the rebuild of
`3ef0394` ([Quiet wait repair](runs/quiet_wait_1.2.rst)), which is not
signed off. Estimates rest on
the kit's typical-only SRAM views.

| target | limit | 1.0 | measured by | 1.2 |
|---|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +9.6 / +235.9 / +307.2 ps | sign-off `slack` | +7.0 / +226.9 / +295.4 ps |
| setup, shift, SS / TT / FF | >= 0 | +810.2 / +908.1 / +961.6 ps | sign-off `slack` | +810.3 / +914.5 / +970.1 ps, `scan_en` timed |
| hold, func and shift, SS / TT / FF | >= 0 | +42.5 / +26.3 / +10.8 ps in each mode | sign-off `slack` | +45.5 / +24.7 / +9.8 ps in each mode |
| core_clk insertion delay | <= 350 ps | 309.6 ps at SS (192.2 at FF) | layout check `clock_tree` | 318.6 ps at SS |
| skew among unscheduled flops | <= 80 ps | 60.5 ps at SS (37.9 at FF) | layout check `clock_tree` | 74.5 ps at SS |
| SRAM clock offsets | within 20 ps of plan, none beyond 150 ps | at most 3.6 ps from plan, largest 93.2 ps | layout check `clock_offsets` | at most 3.4 ps from plan, largest 93.4 ps |
| Gray count bus skew | < 1111 ps | 39.0 ps | layout check `gray_skew` | 71.1 ps |
| SLVT share | <= 28% of cells (1.2 goal: <= 13.28%) | 13.28% | layout check `slvt_share` | 5.98% (14.7% before the recovery) |
| hold buffers, area | < 10% of standard-cell area | 5.30% | layout check `hold_buffer_area` | 1.01%, 124.6 um2 of hold cells |
| hold buffers, count | 1.2 goal: <= 4,547 | 9,094 | release 1.0 layout | 1,221 |
| worst signal slew | Liberty and SDC limits (320 ps) | 271.8 ps at SS | sign-off `electrical` | 314.4 ps at SS |
| starting utilization | 51.5 to 52.5% | 52.0% | layout check `utilization` | **52.68% (fails, listed in `tb/pending`)** |
| final utilization | <= 70% | 56.34% | layout check `utilization_final` | 55.87% |
| static IR drop | <= 3% | 1.32% on VDD, 1.57% on VSS (an estimate) | sign-off `ir` | 1.32% on VDD, 1.57% on VSS (an estimate) |
| cell area after routing | 1.2 goal: < 12,504.9 um2 with spare cells | 12,504.9 um2 | sign-off record | 12,334.0 um2 |
| power at TT over `test=workload` | 1.2 goal: < 142.66 mW | 142.66 mW (an estimate) | sign-off `power` | **143.01 mW (an estimate, over the goal, listed in `tb/pending`)** |
| routing, DRC, LVS | no marker, no open or short, every pin on its net | 0 router markers, pass | sign-off `routing`, `drc`, `lvs` | 0 router markers, pass |
| bench, mutants, coverage | all pass, >= 85% of 30 (>= 70% of 20 in control), >= 90% | 12 of 12 runs, 29 of 30 and 20 of 20, 99.32% of lines and 98.47% of branches | sign-off `bench`, `mutants`, `coverage` | 17 of 17 items, 29 of 30 and 20 of 20, 99.34% of lines and 98.53% of branches |

## Open

Release 1.2 is not signed off. Open are:

- A whole `make signoff` on a layout whose routing misses setup. A rebuild
  of `36b227b` here gave the recorded figures of every stage through global
  route; its detailed routing at `THREADS=8` did not repeat the rebuild of
  `3ef0394` (21,639 markers after the first pass against 21,396, 17,971 s).
  Extracted, that layout missed setup at SS (worst -40.843 ps with the 5 ps
  margin, 7 endpoints), and the ECO stage of `36b227b` stopped with
  `FLW-0082`, as `make signoff` did on two other hosts at `Makefile` line
  164. With the closing pass skipped (`91e65cb`) the stage ended on that
  layout with 23 repair swaps and 20 clock-pair swaps, setup +6.4 ps at SS
  and hold +11.4 ps at FF ([Timing ECO stage](runs/eco_stage_1.2.rst)).
  The recovery then ended at +6.463 ps at SS with SLVT area 6.2%; the
  final and sign-off stages have not run on it, and the hold guard has
  not yet undone a swap on a routed layout. On the
  global-route database, with estimated parasitics, the guard restored
  all of 1,062 swaps forced onto paths under a 30 ps guard (934 with
  bus-indexed names) and stopped with `FLW-0113` on a cell that could not
  be restored.
- Power: 143.01 mW against the goal of 142.66 mW. The clock tree draws
  9.38 mW, the registers 8.05 mW and the combinational logic 2.80 mW.
- Starting utilization 52.68% against 51.5 to 52.5%, in release 1.0's
  outline, which the die area limit holds.
- The release run `signoff run signoff/hollandite_inv.toml --release`,
  which allows nothing open.
- Two builds of one commit compared through detailed routing. Two builds
  of `c233bf5` at `THREADS=8` on one host gave equal digests at every stage
  from the floorplan to global route (`make compare-digests`); the second
  build stopped there for time, so detailed routing was not compared. The
  rebuild of `3ef0394` was built once.
- `scan_en` is not timed against the functional clock. Timed so on the tree
  database of a trial build of `7e339e6`, its setup missed by up to
  1,105.1 ps, since the net is buffered for the shift clock only. It must
  be held low in functional operation.
- The parked-group bound of *Hollandite-INV interface* (19 cycles, plus 6
  for each other answer) is derived from the RTL and has not been measured.
- Hold at FF is +9.8 ps, against +10.8 ps in 1.0, since the margins by
  class are smaller, and setup at SS is +7.0 ps.
- The recovery's slew guard keeps no margin under the 320 ps limit: the
  worst slew is 314.4 ps at SS. Skew among unscheduled flops is 74.5 ps
  against the limit of 80 ps.
- One mutant of the sign-off draw, the retry flag of the seventh held-write
  entry stuck at 1, lies in an entry that `make proofs` shows is never
  written, so no bench run can catch it. The sign-off command replaced it in
  the earlier release build's run (30 of 30), but on the hosts of the repeat
  build and of the rebuild of `3ef0394` its proof did not settle in time and
  it survived (29 of 30, above the bar of 26) in CI, in a mutants run alone
  and in the rebuild's sign-off run.
- Sign-off runs the bench at the built `WINDOWS_PER_PORT` of 1 only.
  `make bench-windows3` runs its twelve runs at 3, where they all pass,
  outside sign-off and CI.

These weaknesses of 1.1 still apply:

- Detailed routing takes 91 to 127 minutes at 8 threads; 1.2's earlier
  release build took 95 minutes (33.7 GB peak), with 30,383 markers after
  the first pass against 29,531 in 1.0's fifth release build, and the
  rebuild of `3ef0394` took 108 minutes (34.4 GB peak), with 21,396. The
  rebuild of `36b227b` here took 17,971 s (300 minutes, 35.2 GB peak) from
  the same global-route figures.
- The hand-off GDS has no metal fill, since the kit gives no density rules.
- The 64x64 banks stand 0.032 um below the core's top edge so that their
  pins land on M4 tracks, and the floorplan check counts this as flush.
- The routed ECO's hold guard looks only at the worst hold path of each
  endpoint (up to 10,000 a path group) at FF.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, packet formats, registers, ordering rules, resets |
| [doc/plan.rst](doc/plan.rst) | the specification: units, memories, clocks, floorplan, timing plan |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | the Murphi protocol models and what they found |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/clock_offsets.rst](doc/clock_offsets.rst) | the scheduled SRAM clock offsets of the final layout, with the slack on both sides (generated) |
| [runs/](runs/) | the table of runs, a record of each run that decided something, and the records of releases 1.0 and 1.1 |

## Tools

The project needs the tools installed on an ASAP7 chip-design machine of
this kind: Yosys (with read_slang built in), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices, and the ASAP7 platform under
`$FLOW_HOME`. The sign-off is the machine's `signoff` command, configured for
release 1.2 in `signoff/hollandite_inv.toml`, which includes the
specification's locked limits (`signoff/hollandite_inv.limits.toml`). Only
`SIGNOFF PASS` from a whole run counts as signed off. The protocol models
need Debian's `rumur`, which `.ci/run` installs.

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci THREADS=8

It runs `signoff run signoff/hollandite_inv.toml --only
lock,design,bench,mutants,coverage`, `make proofs` and `make faults` beside
the flow through placement, which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
On the placed database it then runs `signoff run --early`, the floorplan
and scan check, and the scan shift and four-state reset runs with every
`scan_out` held at 0, each with its fault cases. Steps beside the flow log
under `build/signoff/`. CI has nine steps and ends with a line `ci: N
passed, N failed`. `.ci/run` on a clean clone of `0d4a370` passed 9 of 9 in
about 1,320 s (22 min) on an otherwise idle host, on `b74c6f7` in 1,732 s
(28.9 min), on a clean clone of
`9081b62` in 1,892 s (31.5 min), pinned to seven cores beside the rebuild's
placement and tree stages, and on a clean clone of `eca80fa` in about
2,220 s (37 min), pinned to seven cores beside detailed routing. On the earlier release build's host, a clean clone of
`0478be1` passed in about 1,540 s (25.7 min) beside a sign-off run. On quiet hosts the ten steps of
1.1 took 1,264 to 1,708 s ([Releases](runs/releases.rst), Build and CI
times).

The whole sign-off, outside CI:

    make signoff THREADS=8

It builds release 1.2 from a clean checkout to GDS, then runs `signoff run
signoff/hollandite_inv.toml` and the power report by group beside the
hand-off views, the project's own checks and their fault cases
(`tests/signoff.sh`). The run is held to the
record in `runs/signoff.csv`, which holds the figures of 1.2's rebuild of
`3ef0394`, and `SIGNOFF_RECORD=1` renews it. An own check that fails is open only if
`tb/pending` lists it under `own:NAME`. Keep `THREADS=8`, since the placer
and the router give the recorded results only at that count, and run
nothing large beside detailed routing, which takes up to 35 GB. The ECO 1
targets and settings of 1.1, such as `make eco1` and `SIGNOFF_PARTS`, are
not in main's `Makefile`; the scripts in `eco/` run only at `dc55b97`.

Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn place cts resize groute droute eco recover final` | the flow stages, each saving a database under `build/flow/`, and a stage reruns only when the content of its inputs changes |
| `make stage-digests`, `make compare-digests OTHER=file` | writes each stage's database as DEF and lists its SHA-256 in `build/flow/digests.txt`, and compares two builds stage by stage (`make compare-digests-fault` shows the compare failing on a changed placement) |
| `make power-groups`, `make power-groups-fault` | power by group and kind from the sign-off run's instance table, and the report refusing a damaged table |
| `make handoff` | the hand-off views under `build/flow/handoff/`, from `build/flow/final`: GDS streamed with the kit's layer map, LEF abstract, SS, TT and FF timing models (one corner a session), netlists with and without supply pins, SPEF and the plain SDCs of both modes (*Hollandite-INV integration*) |
| `make handoff-sdc-check`, `make handoff-sdc-check-fault` | reads each hand-off SDC in OpenSTA alone and compares the worst setup and hold slack of every port with the flow's constraints, and shows the check failing on three damaged copies |
| `make handoff-check`, `make handoff-check-fault` | compares the SS model with the block's routed timing at four ports, and shows the compare failing on a wrong model |
| `make layout-checks`, `make layout-checks-fault` | SLVT share, hold-buffer count and area, utilization, insertion delay and skew, the offset table, the Gray bus skew and the spare groups of the final layout, and their fault cases |
| `make scan-sim`, `make xprop-sim` (and `-fault`) | gate-level scan shift and four-state reset runs (NETLIST, default the final netlist), in which every `scan_out` must read 0 after reset, and `make xprop-sim-scan-out-fault`, which must fail with three gates bypassed |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, with a `scan_en` gate at the end of each chain, and the spare groups' count, reach and spread |
| `make model` | runs the two Murphi models (outside CI) |
| `make proofs` | proves with sby that the seventh entry of the held-write buffer is never written, that the scoreboard allocates only with `init_ready` high and that the cpl_tx input queue never overwrites an unread entry, and shows the first and last proofs failing under a looser spacing and one more pipeline stage (in CI) |
| `make faults` | the allocation proof on a scoreboard patched to ignore `init_ready`, and the bench on copies with one faulted done-decode line, each of which must fail (in CI) |
| `make bench-windows3`, `make bench-windows3-fault` | the bench's twelve sign-off runs with the design built at `WINDOWS_PER_PORT` = 3 (the bench's define `WINDOWS_PER_PORT` sets the parameter), and `targets` on a copy whose windows 1 and 2 miss the last megabyte of their range, which must fail (outside CI) |

`make picture` draws `runs/placed.png` and `runs/routed.png` with OpenROAD
under `xvfb-run` and ImageMagick's `convert`. `build/` is a scratch folder.
Make it a link to a folder outside the checkout if you want results kept
across clones.

## Rebuilding releases 1.0 and 1.1

Each release builds from its own commit. Check it out in a worktree with
its own build folder and run the whole sign-off there:

    git worktree add ../hollandite-1.0 65d20d7
    mkdir -p ~/hollandite-build/1.0
    ln -s ~/hollandite-build/1.0 ../hollandite-1.0/build
    cd ../hollandite-1.0
    make signoff THREADS=8

At `65d20d7`, `make signoff` writes its own record with `--record`, and
1.0's record is `runs/signoff.csv` as committed in `4df8633`. For 1.1 use
`dc55b97`. There `make signoff` signs off 1.0 held to its record and then
ECO 1 with `--record`, so put the committed rows back before the release
run, `signoff run signoff/hollandite_inv_eco1.toml --release`. Main's
`runs/signoff.csv` holds only the rows of `hollandite_inv`, the one level
that main's `make signoff` signs off; the `hollandite_inv_eco1` rows of 1.1
are in `runs/signoff.csv` at `dc55b97`. The lock
that the sign-off command compares against now holds the 1.2 testbench
(`ID` `32'h494e5602`). The `lock` check of a 1.0 rebuild, and of the 1.0
sign-off within a 1.1 rebuild, therefore reports the testbench as changed.
A rebuild need not give the recorded layout (see Open).
