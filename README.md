# Pohang-DSC

Pohang-DSC is the B-scan assembler of an intravascular OCT processor. It
takes A-scans of log intensity on a 64-bit AXI4-Stream, compounds each one
with the three before it into a mean and a speckle variance per depth, keeps
the latest 16 compounded lines, measures the catheter's rotation from the
A-scans themselves, and draws a W x W Cartesian raster of {variance,
intensity} pixels onto a second AXI4-Stream. It is one flat block, `pdsc`, on
ASAP7 at a 1.0 GHz core clock, with 12 SRAM macros and one interpolator lane.

![Finished block](runs/pdsc_final.png)

The finished block of the run at 728a4af, 271.6 x 182.5 um,
drawn by `make picture PICTURE_STAGE=6_final PICTURE_OUT=runs/pdsc_final.png`
with one colour per unit: compounding blue, rotation green, line memory
purple, sequencer orange, lane red, output brown, tree and repair buffers
grey, and the SRAM macros hatched.

The block is not signed off, because `make clock-budget` fails on 82.0 ps
of skew against 80 ps, which `signoff/pending` lists. Every check of the
sign-off command passes on the block of the run of `make signoff` at 728a4af
(`runs/release_fourteenth.rst`, `SIGNOFF PASS pdsc`, 27 checks), whose
stages up to the ECO round were built at f4002eb on inputs that 728a4af does
not change. That block meets setup by 18.6 ps at SS and hold by 11.1 ps at
FF, has no pin over the slew or capacitance limits, and measures 336.8 ps of
clock insertion at SS. Its hand-off views have not been written. Release 1.2
(62b92b1, `runs/release_seventh.rst`) has the four faults of design review
findings R7-1 to R7-4 in its RTL, which runs at its ports found:
`s_axis_tready` could fall inside an A-scan that started as the timer closed
the frame, pixels past r_N were dropped while the window held lines N-15 to
N, a ring's line hold could jump 15 lines ahead when its oldest line was
released as its piece was judged, and a held first beat of a marked A-scan
took a configuration committed after its transfer. The RTL of this checkout
mends all four, and it meets the workload's 90% at two and three lanes as
well (R7-5).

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
specification and the reference model have it. The changes after release
1.2 answer design review findings R7-1 to R7-5, each with a bench run that
failed before it (the race sweep of `close`, `short_turn`, `exact_hold`,
`held_update` and `make lanes`).
At the 53% starting utilization in a 3:2 outline, the frozen RTL gives a die
of 271.62 x 182.52 um (49,576 um2) around a core of 267.30 x 178.20 um
(47,633 um2, 53.3% utilization).

![Routed GDS](runs/pdsc_routed.png)

The routed GDS of the run at 728a4af as KLayout draws it with the kit's layer
colours (`make routed-picture`), the supply mesh on top.

## Targets

Figures are from the clean-checkout run of `make signoff` at c1590fc
(`runs/release_tenth.rst`), whose block carries the RTL of this checkout at
one lane, unless another run is named. Release 1.2 (62b92b1,
`runs/release_seventh.rst`) is the latest release. Figures on paths through
the SRAM macros rest on typical-only views, derated by 10%, and are estimates.

| Target | Bar | Measured | Run and commit |
|---|---|---|---|
| Core clock | 1.0 GHz at the slow corner | met, +18.6 ps at SS (+219.1 ps TT, +276.3 ps FF) at 728a4af; +23.7 ps at SS at 1ac4450; +13.9 ps at SS at c1590fc | sign-off slack, 728a4af, 1ac4450 and c1590fc |
| Hold | met at the fast corner | met, +11.1 ps at FF (+21.3 ps TT, +35.2 ps SS) at 728a4af; +10.6 ps at FF at 1ac4450; +10.8 ps at FF at c1590fc; missed by 5.2 ps at aa3f5e6 | sign-off slack, 728a4af, 1ac4450, c1590fc and aa3f5e6 |
| Slew and capacitance | Liberty's limits | met at 728a4af, worst slew 291.8 ps against 320 ps at SS, worst load 14.49 fF against 23.04 fF; missed at 1ac4450 (3 pins over, worst 446.8 ps) and f4002eb (1 pin, 328.1 ps); met at c1590fc (315.4 ps) and aa3f5e6 | sign-off electrical, 728a4af, 1ac4450 and c1590fc |
| Clock pins and port registers | at most 60 ps of clock-pin slew at TT, port registers within 50 ps of the mean clock arrival | met at 728a4af, 1ac4450 and aa3f5e6, every item of the sign-off clock check passes (at c1590fc 44 A-scan capture registers were up to 58.4 ps from the mean) | sign-off clocks, 728a4af and 1ac4450 |
| Workload pixel duty | at least 90% at one to three lanes | 97.86% at one lane, 96.41% at two, 91.69% at three | sign-off bench and `make lanes`, c1590fc |
| Input stall inside an A-scan | 0 cycles | 0 at one to three lanes, and none in the close race swept over 201 offsets | sign-off bench and `make lanes`, c1590fc |
| Testbench | every run passes | 12 of 12 on the RTL, the race sweep inside `close`, 12 of 12 on both netlists from four starts, and the ten cases of `make cases` | sign-off bench and gatesim, `make cases`, c1590fc |
| Coverage | 90% of lines and branches | 99.6% of lines, 97.8% of branches | sign-off coverage, c1590fc |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 in control, all by the twelve bench runs (the six survivors of release 1.2) | sign-off mutants, c1590fc |
| Size | about 50,000 instances; the limits plan 100,000 with one lane, and the size check allows 1.5 times that | 90,512 cells synthesised, 99,904 placed, one lane | sign-off size, c1590fc |
| Die outline | at most 49,577 um2 | 271.62 x 182.52 um, 49,576 um2 | sign-off goals, c1590fc |
| Starting utilization | 53% in a 3:2 outline | 53.6%, core 267.3 x 178.2 um | `make fpcheck`, c1590fc |
| SLVT share | at most 35% of instances | 6.8% | `make vt`, c1590fc |
| Clock insertion and skew | 350 ps and 80 ps | insertion met, 336.8 ps; skew **missed**, 82.0 ps (slow, extracted) at 728a4af; 1ac4450 336.4 ps, 81.8 ps; aa3f5e6 342.6 ps, 88.1 ps; c1590fc 355.8 ps, 109.6 ps; release 1.2 358.3 ps, 99.9 ps | `make clock-budget`, 728a4af; 1ac4450; aa3f5e6; c1590fc; 62b92b1 |
| Flops behind clock gates | at least 90% | 99.4% | `make gating`, c1590fc |
| Scan | eight chains of every flop, shifted through | 20,851 flops in 8 chains, shift simulation passes on the final netlist | `make scan-shift`, c1590fc |
| Idle power | at most 15% of full load | 12.3% of the standard-cell power (4.950 of 40.190 mW) | `make idle-power`, c1590fc |
| Static IR drop | at most 2% per rail | VDD 1.30%, VSS 1.19% | sign-off ir, c1590fc |
| Routing, DRC and LVS | no violation | 0 router violations, DRC clean on the sampled windows, LVS passes | sign-off routing, drc and lvs, c1590fc |
| Four-state reset | no control output unknown after reset | passes in both reset orders | `make fourstate`, c1590fc |
| Correlation | capacitance within 10%, slack within 20 ps RMS | +1.0% and 16.7 ps RMS for the global-route estimate (placement estimate +7.5%, 27.8 ps) | `make correlation`, c1590fc |
| Stage margins | within 30 ps of the extracted WNS on three runs | met, the runs of aa3f5e6, 1ac4450 and 728a4af within 30 ps at every stage (largest 17.5 ps; placement +17.5 ps, clock tree -3.2 ps, routing +1.3 ps at 728a4af) | `make stage-margins`, 728a4af, `runs/stage_margins.csv` |

## Using it

The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface with the ring's register map (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`.
The integration notes for the chip are in `doc/integration.rst`.
The flow library and what a new block adds to it are in `doc/flow.rst`.

The test command is

    make test

It runs the reference model's tests and checks the generated cases, then the
sign-off's lock, design, bench, coverage and mutant checks on the RTL. The
bench run `close` goes on from its own case to the close-race sweep
(`+test=close_race` runs the sweep alone). The sweep makes `close` about
1.17 million cycles long, against 76,000 for its case, and the twelve runs
take 11.8 s of simulation together in the run at 8894e59. The gatesim check
repeats every run on both netlists from four starts, and the configuration
doubles the tools' time-outs for it (`patience = 2`). `make cases` runs the cases that
do not fit among the twelve bench runs, and `make lanes` the
workload at two and three lanes from copies of the RTL and the bench whose
default of `N_LANES` is changed. Both are part of `make test` and of `make
signoff`, and each fails when one of its runs does. In `steep_rise`, whose
R_PIX breaks the rule on purpose, the 16 pixels of the stretched tile are
expected dropped, and `window_hold` shows the line-0 hold let go when the
window fills at step 1 of a tile ring (R6-4). The
physical flow runs stage by stage (`make synth`, `floorplan`, `scan`,
`global_place`, `place`, `cts`, `route`, `eco`, `touch`, `finish`, `gds`), and
`make ci-flow` and `make fpcheck` are the flow checks that CI runs.
Everything is built under `build/`, and each stage reruns when the content
of its inputs changes.

`make signoff` builds the block from the checkout to GDS, runs the sign-off
command on it, and then the project's own checks of what the command does
not measure: `cases`, `lanes`, `gating`, `vt`, `fpcheck`, `scan-shift`,
`clock-budget`, `correlation`, `stage-margins`, `idle-power` and
`fourstate`. It takes
hours. The ECO round after routing repairs the routed block on its own
extraction and routes every net again. It keeps the routed block when that
meets timing and the limits with no router violation, or when the new route
fails as many kinds of check and is worse in one. The touch-up stage then
mends clock-pin slew, chain ends off the mean clock arrival, hold and the
electrical limits on the kept block, as the extraction of its route shows
them, and routes every net again from its guides (`doc/flow.rst`).
`ECO=0`
finishes from the routed block directly. Each stage prints its peak memory. One detailed route needs about 46 GB at 14
threads, the Makefile's default (45.8 GB at most at 728a4af), so run one at
a time on a 48 GB machine. The run at 728a4af took 4 h 37 min there, the
sign-off command and own checks included.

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
