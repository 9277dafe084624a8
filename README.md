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

The picture is the routed top of run 16 (commit dc9f1ae), drawn from its GDS.
The routed slice is in `doc/images/dcmp_slice_routed.png`.

## Status

Both levels are signed off by the sign-off command: `SIGNOFF PASS dcmp_slice`
and `SIGNOFF PASS dcmp_top`, every mode and corner, from one `make signoff` of
a clean checkout (run 16). The design as a whole is not yet signed off, because
one of the project's own checks fails: the top's own cells fill 61.5% of its
rows against the 56% of the specification.

The figures below are from run 16, `make signoff` on a new clone of commit
dc9f1ae (`runs/clean_signoff.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, all three modes | Met at slow with OCV | Slice +0.202 ns, top +0.152 ns (worst over modes, slow) | sign-off |
| Hold, all three modes | Met at slow and fast | Slice +0.062 ns, top +0.031 ns | sign-off |
| Flat timing across the hierarchy | Met in every mode at slow and fast | Setup +0.138 ns, hold +0.031 ns | flat timing |
| Static IR drop | 2% per rail at 1.25 times peak power | VDD 1.500% (slice 0.275, top 1.225), VSS 1.066%; met. At the BIST power itself the top takes 0.980% of its 1.0% share | grid analysis |
| DC current density | Under 70% of DCCURRENTDENSITY at 1.25 times peak power | Worst 97.1% of the 70% bar (Via1 to Via4 in the slice); met | grid analysis |
| Slice latency | 7 cycles or fewer | 6 cycles (`FIGURE slice_latency_cycles`) | slice bench, latency run |
| Slice throughput | 2 samples per cycle | 2.00 at both levels (`FIGURE samples_per_cycle`) | workload runs |
| Utilization | 56%, setting the outline at RTL freeze | Slice 56.2%, top 61.5% (missed) of the top's own rows | partition report |
| Memory BIST | Passes on all 16 macros in the final netlist | Passes: 2,560 writes and reads on each of the 16 macros, no fail bit | netlist BIST |

Peak power is the BIST workload on all sixteen macros, 174.54 mW at the typical
corner; the maximal-toggle workload draws 98.15 mW. Both rest on the
typical SRAM Liberty and are estimates.

Closed:
- RTL of every unit, frozen as of commit 75b1b21 (`doc/specification.rst`).
- One `make signoff` from a clean checkout builds both levels to GDS, with the
  ECO and clock-fix stages as scripts, signs off both and runs the project's
  checks (run 16, 151 minutes on 15 cores). A stage is redone only when the
  content of its inputs changes (`tests/make_rebuild`, run in CI).
- Sign-off: `SIGNOFF PASS dcmp_slice` (29 checks) and `SIGNOFF PASS dcmp_top`
  (31 checks), DRC, LVS and antennas among them.
- Benches: 10 slice runs and 11 top runs pass on the RTL and on both
  netlists (gate-level simulation). Coverage slice 99.5% of lines and 99.3% of branches, top 98.3% and 96.8%. Mutants: slice 29 of 30
  and 18 of 20 in control logic, top 26 of 30 and 17 of 20. The survivors are
  explained in `doc/verification.rst`.
- The project's own checks on run 16: scan shift through all 16 chains, memory
  BIST on the final netlists, flat timing, the four-state reset simulation and
  the grid analysis pass. Each check was seen to fail on a bad input
  (`doc/verification.rst`).
- The hand-off (`make handoff`, about 2 minutes on run 16): GDS, abstract and
  slow, typical and fast Liberty, netlists, SPEF at slow and fast and
  stand-alone SDC per mode and corner of both levels, written from the final
  databases, with sign-off's timing reports, the flat timing and the grid
  analysis. It fails on a file that is missing or stale against its database
  (`doc/integration.rst`).

Open (each miss stands in `signoff/pending` with its figure):
- The top's own cells fill 61.5% of its rows against 56%. Its clock tree
  (110,441 um2, mostly 16-fold buffers that match the slices' latency) and a
  tie cell for each flop without a reset (42,980 um2) take the difference
  (`runs/clean_signoff.rst`).

Weaknesses known and not yet removed:
- The flow builds with the kit's cell Liberty in `libs.ref` (revision 0.1.4),
  while sign-off and flat timing read the flow platform's copies (revision
  0.1.3). On the slice's worst path the flow's revision is 0.27 ns slower, and
  flat timing of run 15 with it read -0.066 ns setup and -0.023 ns hold.
  On run 16 the hand-off's timing of the top with it reads -0.023 ns of hold
  at fast (`doc/integration.rst`).
  Whether the two revisions order every path the same way was not checked.
- Sign-off's `rtl` check rests 50 of the slice's 16,473 compare points on
  random runs (the unpacker's window), not on a proof.
- `equiv` and `rtl` compare the netlists with `test_scan_en` low; scan is
  covered by the project's scan shift simulation.
- The grid analysis leaves unjudged the resistors that it cannot match to a
  grid shape (mostly the cells' pin links and rail segments).
- The top's flow repairs against tighter limits than sign-off's (0.8 ns,
  0.15 pF and 0.1 ns of extra setup uncertainty), which costs area in the top's
  strip.
- The reset simulation sees a missing control reset only through the register
  reads that then fail, not as an unknown output (`doc/verification.rst`).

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
| `make signoff` | Every level to GDS, `signoff run` on the slice and then the top, and the project's own checks (151 minutes on 15 cores in run 16) |
| `make project-checks` | Scan shift, netlist BIST, flat timing, partition report, grid analysis and the reset simulation on the final databases |
| `make handoff` | GDS, abstracts, Liberty, netlists, parasitics, stand-alone constraints, timing reports, flat timing and the grid analysis in `build/handoff/`, from the final databases as they stand |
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
