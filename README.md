# Pohang-DSC

Pohang-DSC is the B-scan assembler of an intravascular OCT processor. It
takes A-scans of log intensity on a 64-bit AXI4-Stream, compounds each one
with the three before it into a mean and a speckle variance per depth, keeps
the latest 16 compounded lines, measures the catheter's rotation from the
A-scans themselves, and draws a W x W Cartesian raster of {variance,
intensity} pixels onto a second AXI4-Stream. It is one flat block, `pdsc`, on
ASAP7 at a 1.0 GHz core clock, with 12 SRAM macros and one interpolator lane.

![Finished block](runs/pdsc_final.png)

The finished block of the release, 271.6 x 182.5 um, drawn by
`make picture PICTURE_STAGE=6_final PICTURE_OUT=runs/pdsc_final.png` with one
colour per unit: compounding blue, rotation green, line memory purple,
sequencer orange, lane red, output brown, tree and repair buffers grey, and
the SRAM macros hatched.

**Release 1.2** is the block of the clean-checkout run of `make signoff` at
62b92b1 (`runs/release_seventh.rst`), the first finished block with the RTL
of design review findings R6-1 and R6-3. The block is **not signed off**.
In that one run the sign-off command gave `SIGNOFF PASS pdsc` with 27 checks
passing. Setup (+12.1 ps at SS) and hold (+5.3 ps at FF) are met in every
mode and corner, with no pin over a slew or capacitance limit and no
routing, DRC or LVS error. Two of the project's own checks fail. Clock
insertion and skew miss after five clock trees (358.3 ps and 99.9 ps against
350 ps and 80 ps), and the placement estimate now reads 71.4 ps beyond its
stage margin, because the margins were derived on the RTL before the lane's
select copies and need three runs of the present RTL. Every other own check
passes. Both items, with their figures and causes, are listed in
`signoff/pending`.

Two functional faults were found after release 1.1 (Pohang-DSC design
review, R6-1 and R6-3), and both are fixed in the specification and the
RTL. Where the corrected angle is flat across the +X axis, which a table of
about -2,046 and +2,047 at its two ends gives at 32 lines per turn, the old
start rule sent a few tiles past the release of line 0 and the frame ended
32 pixels short. The rule now counts an element below the X axis whose angle
equals that of element 0 as past the start ray. Where the start ray passed
between a tile's corners and an edge pixel, the tile was not split, and the
pixel past the ray was drawn after its lines had been released. A tile with
a corner within 64 of the ray is now split by its pixels when they lie on
both sides of it. The cases `plateau`, `ray_gap` and `ray_gap_mirror` show
the faults, and they pass under `make cases`. Release 1.1 (1bb2829,
`runs/release_sixth.rst`) has the RTL before these fixes, and release 1.0
(d5b854f) is superseded.

**RTL freeze.** The RTL is frozen as of b85aa27, which is the RTL of the
clean-checkout run at 843fe13. Its last changes each answer a report: the
write FIFOs' head register the setup path into bank 3 (-106.2 ps,
`runs/release_first.rst`), and the ring-reset qualification and the reset of
the rotation unit's used bits the four-state check. The two changes since, in
the sequencer's start search and in its split of a tile near the start ray,
answer design review findings R6-1 and R6-3. Two more answer timing reports
of stopped runs of that RTL. Each line-memory bank has its own one-hot copy of
the lane's depth and bank selects, since the one shared select register
missed the read cycle by 76.0 ps at placement, and the sequencer's busy term
for the root clock gates counts every held line, since the releasable-line
term missed the gates' early clock by 121.6 ps after the clock tree. The R_PIX rule of the
specification now allows for the steepest correction table (R6-2). Where no
R_PIX in range meets it, a tile can still stretch past the 16 line-memory
slots, and the sequencer then drops the pixels of that tile, as the
specification and the reference model have it.
At the 53% starting utilization in a 3:2 outline, the frozen RTL gives a die
of 271.62 x 182.52 um (49,576 um2) around a core of 267.30 x 178.20 um
(47,633 um2, 53.3% utilization).

![Routed GDS](runs/pdsc_routed.png)

The routed GDS of the release as KLayout draws it with the kit's layer
colours (`make routed-picture`), the supply mesh on top.

## Targets

Figures are from the release run at 62b92b1 (`runs/release_seventh.rst`)
unless another run is named. Figures on paths through the SRAM macros rest
on typical-only views, derated by 10%, and are estimates.

| Target | Bar | Measured | Run and commit |
|---|---|---|---|
| Core clock | 1.0 GHz at the slow corner | setup met, +12.1 ps at SS in func | sign-off slack, 62b92b1 |
| Hold | met at the fast corner | +5.3 ps at FF, +10.1 ps at TT, +14.0 ps at SS | sign-off slack, 62b92b1 |
| Slew and capacitance | Liberty's limits | none over any limit; worst slew 286 ps against 320 ps at SS | sign-off electrical, 62b92b1 |
| Clock-pin slew | at most 60 ps at TT | 36.7 ps, none over; port registers of `clk` within 23.0 ps of the mean arrival at SS | sign-off clocks, 62b92b1 |
| Workload pixel duty | at least 90% | 97.86% | sign-off bench, 62b92b1 |
| Input stall inside an A-scan | 0 cycles | 0 | sign-off bench, 62b92b1 |
| Testbench | every run passes | 12 of 12 on the RTL and on both netlists, and the idle run; the seven cases of `make known-misses` pass on the RTL | sign-off bench and gatesim, 62b92b1; `make known-misses`, 62b92b1 |
| Coverage | 90% of lines and branches | 99.59% of lines, 97.85% of branches | sign-off coverage, 62b92b1 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 in control | sign-off mutants, 62b92b1 |
| Size | about 50,000 instances; the limits plan 100,000 with one lane, and the size check allows 1.5 times that | 89,307 cells synthesised, 99,078 placed (84,438 logic cells), one lane | sign-off size, 62b92b1 |
| Die outline | at most 49,577 um2 | 271.62 x 182.52 um, 49,576 um2 | sign-off goals, 62b92b1 |
| Starting utilization | 53% in a 3:2 outline | 53.4%, core 267.3 x 178.2 um | `make fpcheck`, 62b92b1 |
| SLVT share | at most 35% of instances | 6.7% | `make vt`, 62b92b1 |
| Clock insertion and skew | 350 ps and 80 ps | 258.4 to 358.3 ps, skew 99.9 ps (slow, extracted), missed after five trees | `make clock-budget`, 62b92b1 |
| Flops behind clock gates | at least 90% | 99.4% | `make gating`, 62b92b1 |
| Scan | eight chains of every flop, shifted through | 20,727 flops in 8 chains, shift simulation passes on the final netlist | `make scan-shift`, 62b92b1 |
| Idle power | at most 15% of full load | 12.3% of the standard-cell power (4.827 of 39.361 mW) | `make idle-power`, 62b92b1 |
| Static IR drop | at most 2% per rail | VDD 1.29%, VSS 1.03% | sign-off ir, 62b92b1 |
| Routing, DRC and LVS | no violation | 0 router violations, DRC clean on the sampled windows, LVS passes | sign-off routing, drc and lvs, 62b92b1 |
| Four-state reset | no control output unknown after reset | passes in both reset orders | `make fourstate`, 62b92b1 |
| Correlation | capacitance within 10%, slack within 20 ps RMS | +3.3% and 15.4 ps RMS for the global-route estimate (placement estimate +9.8%, 28.0 ps) | `make correlation`, 62b92b1 |
| Stage margins | within 30 ps of the extracted WNS on three runs | placement +71.4 ps, clock tree +8.1 ps, routing +4.0 ps at 62b92b1; the runs of ee89ece and 1bb2829 (RTL before R6-1 and R6-3) were within 10.7 ps | `make stage-margins`, 62b92b1, `runs/stage_margins.csv` |

## Using it

The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface with the ring's register map (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`.
The integration notes for the chip are in `doc/integration.rst`.
The flow library and what a new block adds to it are in `doc/flow.rst`.

The test command is

    make test

It runs the reference model's tests and checks the generated cases, then the
sign-off's lock, design, bench, coverage and mutant checks on the RTL, with
`close_race` as an extra bench beside the twelve bench runs. `make cases`
runs the cases that do not fit among those twelve runs, and `make lanes` the
workload at two and three lanes from copies of the RTL and the bench whose
default of `N_LANES` is changed. Both are part of `make test` and of `make
signoff`, and each fails when one of its runs does. In `steep_rise`, whose
R_PIX breaks the rule on purpose, the 16 pixels of the stretched tile are
expected dropped, and `window_hold` shows the line-0 hold let go when the
window fills at step 1 of a tile ring (R6-4). The
physical flow runs stage by stage (`make synth`, `floorplan`, `scan`,
`global_place`, `place`, `cts`, `route`, `eco`, `finish`, `gds`), and
`make ci-flow` and `make fpcheck` are the flow checks that CI runs.
Everything is built under `build/`, and each stage reruns when the content
of its inputs changes.

`make signoff` builds the block from the checkout to GDS, runs the sign-off
command on it, and then the project's own checks of what the command does
not measure: `cases`, `lanes`, `gating`, `vt`, `fpcheck`, `scan-shift`,
`clock-budget`, `correlation`, `stage-margins`, `idle-power` and
`fourstate`. It takes
hours. The ECO round between routing and finishing repairs the routed
block on its own extraction and routes it again, and keeps the routed block
when that misses nothing and has no router violation, or when the new route
comes out worse. `ECO=0`
finishes from the routed block directly. Each stage prints its peak memory. One detailed route needs about 41 GB at 8
threads, so run one at a time on a 48 GB machine.

`make handoff` writes the views for chip integration from the finished
block into `build/pdsc/handoff/` (`doc/integration.rst`), `make
handoff-check` compares each corner's timing model with the block at its
ports (`runs/handoff.rst`), and `make rc-fit`
fits the pre-route wire R and C to the finished block's extraction
(`runs/correlation_fit.rst`).

## Tools

The project needs the installed `signoff` command (its verdict is the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, Tcl with tcllib, GNU time, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. No kit file is copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the macro, clock-gate and synchroniser wrappers |
| `tb/` | Top-level testbench, macro simulation models, and the script of the workload at two and three lanes |
| `model/` | Reference model, its tests and the case generator |
| `tests/cases/` | Generated bench cases with expected frames |
| `flow/` | Technology set-up, constraints, synthesis, the flow library and the block's own scripts |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes and the flow library guide |
| `runs/` | Run table, run records and the layout picture |
