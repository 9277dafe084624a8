# Jaeger-DCMP link decompressor

The link decompressor restores the 32 channels of the ultrasound probe for the
delay-and-sum beamformer. It takes four 16-bit lanes at 125 MHz from the PHY on
the west edge, deskews them, checks a CRC-32 on every frame, moves good frames
into the 117.5 MHz core domain and hands them to four slices. Each slice decodes
the Rice-coded residuals of eight channels, adds the previous firing's sample
from its four 512x64 SRAMs and drives two samples a cycle toward the beamformer
on the east edge. It is built in IHP SG13G2 as a slice (`dcmp_slice`), hardened
once and placed four times, and a top (`dcmp_top`).

![Routed top: the top's strip on the west, four slices stacked north to south, supply straps on TopMetal1 and TopMetal2](doc/images/dcmp_top_routed.png)

The picture is the routed top of run 18 (commit 4d5faee), drawn from its GDS.
The routed slice is in `doc/images/dcmp_slice_routed.png`.

## Status

The slice is signed off by the sign-off command on the kit's cell Liberty
0.1.4: `SIGNOFF PASS dcmp_slice`, also with `--release`. The top is not:
`SIGNOFF FAIL dcmp_top`, with 30 checks passed and setup missed by 0.057 ns
on one endpoint at the slow corner. The design as a whole is not signed off.
Besides that miss, two of the project's own checks fail on run 18: flat timing
across the hierarchy and the top's utilization (58.6% against 56%). Each miss
stands in `signoff/pending` with its figure and cause.

The figures below are from run 18, `make signoff` on a new clone of commit
4d5faee with an empty build folder (`runs/closing_signoff.rst`). Sign-off,
flat timing and the flow all read the kit's cell Liberty, revision 0.1.4.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, all three modes | Met at slow with OCV | Slice +0.104 ns; top -0.057 ns (missed, one endpoint, func and bist) | sign-off |
| Hold, all three modes | Met at slow and fast | Slice +0.026 ns, top +0.026 ns | sign-off |
| Flow timing against sign-off | Within 20 ps | Equal to the picosecond in every mode, corner and level | `make flow-timing` |
| Flat timing across the hierarchy | Met in every mode at slow and fast | Setup -0.223 ns, hold -0.258 ns (missed) | flat timing |
| Static IR drop | 2% per rail at 1.25 times peak power | VDD 1.468% (slice 0.260, top 1.208), VSS 0.799%; met | grid analysis |
| DC current density | Under 70% of DCCURRENTDENSITY at 1.25 times peak power | Worst 94.8% of the 70% bar (Via1 to Via4 in the slice); met | grid analysis |
| Slice latency | 7 cycles or fewer | 6 cycles (`FIGURE slice_latency_cycles`) | slice bench, latency run |
| Slice throughput | 2 samples per cycle | 2.00 at both levels (`FIGURE samples_per_cycle`) | workload runs |
| Utilization | 56%, setting the outline at RTL freeze | Slice 56.3%; top 58.6% of its own rows (missed) | partition report |
| Die area | Slice at most 2,392,000 um2, top at most 11,516,000 um2 | Slice 2,391,753 um2; top 11,486,426 um2 (4,304.16 x 2,668.68 um); met | sign-off goals |
| Memory BIST | Passes on all 16 macros in the final netlist | Passes on all 16 macros | netlist BIST |

Peak power is the BIST workload on all sixteen macros, 171.44 mW at the typical
corner. It rests on the typical SRAM Liberty and is an estimate.

Closed:
- RTL of every unit, frozen as of commit 75b1b21 (`doc/specification.rst`).
  No change to the RTL was needed for cell Liberty 0.1.4.
- One cell Liberty revision: the flow, the slice's timing views, flat timing
  and sign-off all read the kit's `libs.ref` views, revision 0.1.4
  (`runs/cell_liberty.rst`).
- The flow's final timing uses sign-off's RC corners, and `make flow-timing`
  (part of `make signoff`) sets it beside sign-off's per level, mode and
  corner: no difference over 20 ps on run 18.
- The top's clock tree takes 16-fold roots, 8-fold trunks and 4-fold leaves
  (69,502 um2 against 107,474 um2), and its tie cells are shared (1,065
  against 5,922) (`runs/top_clock_tree.rst`).
- One `make signoff` from a clean checkout builds both levels to GDS, signs
  off both and runs the project's checks (run 18, 102 minutes on 15 cores).
- Benches: 10 slice runs and 12 top runs pass on the RTL and on both
  netlists, with a scan capture run as an extra bench of the top. Coverage
  slice 99.5% of lines and 99.3% of branches, top 98.3% and 97.4%. Mutants:
  slice 29 of 30, top 27 of 30 (`doc/verification.rst`).
- The project's own checks on run 18: scan shift through all 16 chains,
  memory BIST on the final netlists, the four-state reset simulation and the
  grid analysis pass.
- The hand-off (`make handoff`, 7 minutes on run 18): GDS, abstract and
  slow, typical and fast Liberty, netlists, SPEF at slow and fast and
  stand-alone SDC per mode and corner of both levels, written from the final
  databases, with sign-off's timing reports, the flat timing and the grid
  analysis. It fails on a file that is missing or stale against its database
  (`doc/integration.rst`).

Open (each miss stands in `signoff/pending` with its figure):
- The top's setup at sign-off: -0.057 ns on the reset of slice 0 in func and
  bist, because the slices' clock pins stand 0.2 to 0.37 ns earlier against
  the core registers' mean latency once extracted than the tree stage set.
- The top's utilization: 58.6% of its rows against 56%. The tree and the
  shared tie cells gave back 73,223 um2, but the ECO's hold repair to 0.1 ns
  added 20,135 um2 of delay cells.
- Flat timing: setup -0.223 ns into the slices at slow and hold -0.258 ns at
  slow and -0.161 ns at fast from `test_mbist_en`, with the core registers'
  latency spread over 1.07 ns at slow.

Weaknesses known and not yet removed:
- The slice's Via1 to Via4 stacks under its 4 um TopMetal1 straps carry
  94.8% of 70% of the cut current limit at 1.25 times the BIST power (run 18).
  Straps of 6 um would give them 15 cuts instead of 10, but cost the slice's
  routing 0.25 ns of setup, which no ECO recovered (run 17,
  `runs/cell_liberty.rst`).
- The ECO stage routes every signal net again, because the detailed router
  cannot read back some of its own jogs at macro and block pins. Its result
  then moves by up to 0.2 ns of setup and 0.05 ns of hold from what its repair
  saw, so the repair aims 0.2 ns (slice) and 0.1 ns (top) above zero.
- The top's tree leaves a spread of about 1 ns in the core registers' latency
  at the slow corner (0.38 ns in run 16; 1.07 ns in run 18), mostly between the registers behind
  the deaggregator's clock gates and the rest.
- The top's flow holds every net to 0.8 ns of slew and 0.15 pF, tighter than
  the kit's limits, because nets that detour round the slices read up to twice
  their placement estimate once routed.
- Sign-off's `rtl` check rests 50 of the slice's 16,473 compare points on
  random runs (the unpacker's window), not on a proof.
- `equiv` and `rtl` compare the netlists with `test_scan_en` low; scan is
  covered by the project's scan shift simulation.
- The grid analysis leaves unjudged the resistors that it cannot match to a
  grid shape (mostly the cells' pin links and rail segments).
- The reset simulation sees a missing control reset only through the register
  reads that then fail, not as an unknown output (`doc/verification.rst`).
- The mutant of `event_counter.sv` that saturates early is caught only by
  `make long-counter` (about 4 ms of link traffic), which stays outside CI and
  sign-off, so sign-off counts it as a survivor.

## Release 1.0

Release 1.0 is not made. It needs `signoff run --release` to pass at both
levels on the closing run's databases. On run 18 the slice passes it
(`SIGNOFF PASS dcmp_slice: 30 passed`), and the top fails it on the setup
miss above alone (`SIGNOFF FAIL dcmp_top: 31 passed; failed: slack`,
`runs/closing_signoff.rst`). The hand-off (`make handoff`) was written
from run 18's databases and is what chip integration can use until then, with
the top's open items as they stand.

## Tools

The project needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which
is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Building and testing

The test command is

    make ci

It runs the `lock`, `design`, `bench`, `mutants` and `coverage` checks of
`signoff` on both levels, the four-state reset simulation, the Makefile's
rebuild test with stand-in tools, takes the slice
through global placement with the flow's own checks (constraint warnings,
unconstrained endpoints, macro legality, supply connections and the floorplan
and scan targets in `flow/check_floorplan.tcl`), and runs `signoff run --early`
on the placed slice and the synthesized top. `.ci/run` installs what it needs
and calls it.

Other targets (all of them in `doc/integration.rst`):

| Target | Result |
|---|---|
| `make slice-gds`, `make top-gds` | A level through routing to its GDS, checkpoints in `build/LEVEL/` |
| `make signoff` | Every level to GDS, `signoff run` on the slice and then the top, and the project's own checks (102 minutes on 15 cores in run 18) |
| `make project-checks` | Scan shift, netlist BIST, flat timing, partition report, grid analysis and the reset simulation on the final databases |
| `make handoff` | GDS, abstracts, Liberty, netlists, parasitics, stand-alone constraints, timing reports, flat timing and the grid analysis in `build/handoff/`, from the final databases as they stand |
| `make flow-timing` | The flow's timing of each final database by mode and corner, set beside sign-off's in `build/flow_timing.txt` |
| `make long-counter` | The long run that saturates the `FIFO_OVERFLOW` counter, outside CI |
| `make images` | Layout pictures in `build/LEVEL/reports/` |
| `python3 model/make_cases.py` | Regenerates every bench case |

`build/` may be a link to a cache folder. Each stage is redone when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking benches of the top and the slice |
| `model/` | Reference model, case generator and the slice's cycle model |
| `tests/cases/` | Generated bench cases |
| `tests/faults/` | Planted faults for the sign-off fault check |
| `tests/scan_shift/`, `tests/netlist_bist/`, `tests/grid/`, `tests/reset_x/`, `tests/make_rebuild/` | The project's own checks |
| `constraints/` | SDC per level and mode, and the top's flow constraints |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions of both levels |
| `doc/` | Specification, interface, plan, integration notes, verification, review table |
| `runs/` | Table of runs and a record of each run that decided something |
