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

**Release 1.0** is the clean-checkout run of `make signoff` started at
4cd6193 and finished at d5b854f (`runs/release_third.rst`). The block is
**not signed off**. The sign-off ended `SIGNOFF OPEN` with 24 checks
passing, the rtl check among them, and three open: hold misses by 2.7 ps at
the fast corner on 6 endpoints, 72 pins exceed the slew limit at the slow
corner, and 142 clock pins exceed 60 ps of clock slew, with two port
registers 2.5 ps over the port skew limit. Setup is met in every mode and
corner. Of the project's own checks, clock insertion and skew and the stage
margins fail, and every other check passes. The open items, with their
figures and causes, are listed in `signoff/pending`. The release block is
finished from the routed database, because the ECO round made that block
158 ps slower.

**Latest run.** The clean-checkout run at 6099398 (`runs/release_fourth.rst`)
rebuilt the clock tree's leaves for slew, repaired slew after the last global
route and kept the ECO round's rerouted block. Setup (+24.0 ps), slew,
capacitance, clock-pin slew (worst 52.1 ps at TT) and port skew pass, and
hold misses by 1.4 ps on one endpoint. Its ECO round saved the block after
extracting it, which drops the router's patch wires, so routing, drc and lvs
fail on that block and it is not released. The round now saves the block
first, and that change has not yet run in a full run.

**RTL freeze.** The RTL is frozen as of b85aa27, which is the RTL of the
clean-checkout run at 843fe13. Its last changes each answer a report: the
write FIFOs' head register the setup path into bank 3 (-106.2 ps,
`runs/release_first.rst`), and the ring-reset qualification and the reset of
the rotation unit's used bits the four-state check. The runs since call for
no RTL change, and what remains open is layout work. At the 53%
starting utilization in a 3:2 outline, the frozen RTL gives a die of
271.62 x 182.52 um (49,576 um2) around a core of 267.30 x 178.20 um
(47,633 um2, 53.3% utilization).

![Routed GDS](runs/pdsc_routed.png)

The routed GDS of the release as KLayout draws it with the kit's layer
colours (`make routed-picture`), the supply mesh on top.

## Targets

Figures are from the release run (`runs/release_third.rst`, synthesis to
routing at 4cd6193, finishing and sign-off at d5b854f) unless another run is
named. Figures on paths through the SRAM macros rest on typical-only views,
derated by 10%, and are estimates.

| Target | Bar | Measured | Run and commit |
|---|---|---|---|
| Core clock | 1.0 GHz at the slow corner | setup met, +21.5 ps at SS in func (estimate: the worst paths run through the lane) | sign-off slack, d5b854f |
| Hold | met at the fast corner | -2.7 ps on 6 endpoints at FF (write FIFO into bank 0's data pins, an estimate); met at SS and TT. -1.4 ps on 1 endpoint in the run of 6099398 | sign-off slack, d5b854f and 6099398 |
| Slew and capacitance | Liberty's limits | 72 pins over the slew limit at SS; none over any limit in the run of 6099398 | sign-off electrical, d5b854f and 6099398 |
| Clock-pin slew | at most 60 ps at TT | 180.0 ps, 142 pins over; 52.1 ps, none over, in the run of 6099398 | sign-off clocks, d5b854f and 6099398 |
| Workload pixel duty | at least 90% | 97.7% | sign-off bench, d5b854f |
| Input stall inside an A-scan | 0 cycles | 0 | sign-off bench, d5b854f |
| Testbench | every run passes | 12 of 12 on the RTL and on both netlists, and the idle run | sign-off bench and gatesim, d5b854f |
| Coverage | 90% of lines and branches | 99.58% of lines, 97.85% of branches | sign-off coverage, d5b854f |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 in control | sign-off mutants, d5b854f |
| Size | about 50,000 instances; the limits plan 100,000 with one lane, and the size check allows 1.5 times that | 89,707 cells synthesised, 97,610 placed (84,731 logic cells), one lane | sign-off size, d5b854f |
| Die outline | at most 49,577 um2 | 271.62 x 182.52 um, 49,576 um2 | sign-off goals, d5b854f |
| Starting utilization | 53% in a 3:2 outline | 53.4%, core 267.3 x 178.2 um | `make fpcheck`, d5b854f |
| SLVT share | at most 35% of instances | 6.9% | `make vt`, d5b854f |
| Clock insertion and skew | 350 ps and 80 ps | 256.5 to 369.3 ps, skew 112.9 ps (slow, extracted), missed after four trees; 370.4 ps and 112.9 ps after the fifth (6099398); best 227.6 to 334.6 ps and 106.9 ps in `runs/route_clean.rst` | `make clock-budget`, d5b854f and 6099398 |
| Flops behind clock gates | at least 90% | 99.4% | `make gating`, d5b854f |
| Scan | eight chains of every flop, shifted through | 2,579 or 2,580 flops a chain, shift simulation passes on the final netlist | `make scan-shift`, d5b854f |
| Idle power | at most 15% of full load | 12.3% of the standard-cell power (4.838 of 39.246 mW) | `make idle-power`, d5b854f |
| Static IR drop | at most 2% per rail | VDD 1.33%, VSS 1.21% | sign-off ir, d5b854f |
| Routing and DRC | no violation | 0 router violations, DRC clean on the sampled windows; fail in the run of 6099398, whose ECO block lost its patch wires | sign-off routing and drc, d5b854f and 6099398 |
| Four-state reset | no control output unknown after reset | passes in both reset orders | `make fourstate`, d5b854f |
| Correlation | capacitance within 10%, slack within 20 ps RMS | +0.9% and 16.3 ps RMS for the global-route estimate (placement estimate +6.8%, 19.4 ps) | `make correlation`, d5b854f |
| Stage margins | within 30 ps of the extracted WNS on three runs | -84.5, -20.0 and -19.4 ps in this run, with margins set before the parasitics were fitted; -2.0, -0.1 and -8.2 ps in the run of 6099398, the first on the present margins | `make stage-margins`, `runs/stage_margins.csv` |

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
physical flow runs stage by stage (`make synth`, `floorplan`, `scan`,
`global_place`, `place`, `cts`, `route`, `eco`, `finish`, `gds`), and
`make ci-flow` and `make fpcheck` are the flow checks that CI runs.
Everything is built under `build/`, and each stage reruns when the content
of its inputs changes.

`make signoff` builds the block from the checkout to GDS, runs the sign-off
command on it, and then the project's own checks of what the command does
not measure: `gating`, `vt`, `fpcheck`, `scan-shift`, `clock-budget`,
`correlation`, `stage-margins`, `idle-power` and `fourstate`. It takes
hours. The ECO round between routing and finishing repairs the routed
block on its own extraction and routes it again, and keeps the routed block
when that misses nothing or when the new route comes out worse. `ECO=0`
finishes from the routed block directly. Each stage prints its peak memory. One detailed route needs about 41 GB at 8
threads, so run one at a time on a 48 GB machine.

`make handoff` writes the views for chip integration from the finished
block into `build/pdsc/handoff/` (`doc/integration.rst`), and `make rc-fit`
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
| `tb/` | Top-level testbench, macro simulation models |
| `model/` | Reference model, its tests and the case generator |
| `tests/cases/` | Generated bench cases with expected frames |
| `flow/` | Technology set-up, constraints, synthesis, the flow library and the block's own scripts |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes and the flow library guide |
| `runs/` | Run table, run records and the layout picture |
