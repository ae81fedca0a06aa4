# Pohang-DSC

Pohang-DSC is the B-scan assembler of an intravascular OCT processor. It
takes A-scans of log intensity on a 64-bit AXI4-Stream, compounds each one
with the three before it into a mean and a speckle variance per depth, keeps
the latest 16 compounded lines, measures the catheter's rotation from the
A-scans themselves, and draws a W x W Cartesian raster of {variance,
intensity} pixels onto a second AXI4-Stream. It is one flat block, `pdsc`, on
ASAP7 at a 1.0 GHz core clock, with 12 SRAM macros and one interpolator lane.

![Block after the clock tree](runs/pdsc_placed.png)

The block after the clock tree, 271.6 x 182.5 um, drawn by
`make picture PICTURE_STAGE=4_cts` with one colour per unit: compounding
blue, rotation green, line memory purple, sequencer orange, lane red, output
brown, tree and repair buffers grey, and the SRAM macros hatched.

The block is **not signed off**. The RTL, testbench, reference model,
constraints and the flow to GDS exist, with scan in eight chains and a clock
tree with one gate level. The clean-checkout run of `make signoff`
(`runs/release_first.rst`) routed the block, streamed its GDS and started
the sign-off run, which had not ended when this was written. The routed
block misses setup by 106 ps, the clock budget by 6 ps of insertion and
22 ps of skew, and has 330 router violations. The RTL is not frozen. Open
items are listed in `signoff/pending`.

![Routed block](runs/pdsc_routed.png)

The routed GDS as KLayout draws it with the kit's layer colours
(`make routed-picture`), the supply mesh on top.

## Targets

| Target | Bar | Measured | Run and commit |
|---|---|---|---|
| Core clock | 1.0 GHz at the slow corner | setup WNS -106.2 ps on the routed block (27 endpoints, bank 3 write path) | `runs/release_first.rst`, 0721ad7 |
| Hold | met at the fast corner | -7.3 ps in func (23 endpoints, bank 1 data pins); shift -131.8 ps, constrained as a crossing since 147d561 | `runs/release_first.rst`, 0721ad7 |
| Workload pixel duty | at least 90% | 97.7% | `make test` in the CI run of 147d561 |
| Input stall inside an A-scan | 0 cycles | 0 | `make test` in the CI run of 147d561 |
| Testbench | every run passes | 12 of 12, and the idle run | `make test` in the CI run of 147d561; idle run by hand at b895fe7 |
| Coverage | 90% of lines and branches | 99.6% lines, 97.9% branches | `make test` in the CI run of 147d561 |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (five survivors change no output), 18 of 20 | `make test` in the CI run of 147d561 |
| Size | about 50,000 instances (limit 100,000) | 87,602 cells synthesised, 94,821 routed, one lane | `runs/synth_first.rst`, `runs/release_first.rst` |
| Starting utilization | 53% in a 3:2 outline | 52.8%, core 267.3 x 178.2 um | `runs/place_lvt.rst` |
| SLVT share | at most 35% of instances | 6.7% on the routed block | `runs/release_first.rst` |
| Clock insertion and skew | 350 ps and 80 ps | 253.5 to 355.9 ps, skew 102.4 ps on the routed block (slow, extracted); 344.2 ps and 78.4 ps estimated after the tree | `make clock-budget`, `runs/release_first.rst`, `runs/cts_slvt.rst` |
| Flops behind clock gates | at least 90% | 99.4% | `make gating` on the placed block, `runs/flow_checks.rst` |
| Scan | eight chains of every flop, shifted through | 2,513 or 2,514 flops a chain, shift simulation passes on the final netlist | `make scan-shift`, `runs/release_first.rst`, 0721ad7 |
| Idle power | at most 15% of full load | 15.1% of the standard-cell power (5.795 of 38.327 mW), missed | `make idle-power`, `runs/release_first.rst` |
| Static IR drop | at most 2% per rail | not judged yet: the sign-off run had not reached it | |
| Routing | no violation | 330 router violations (315 RECT ONLY, all on clock-tree nets), no global overflow | `runs/release_first.rst`, `runs/route_first.rst` |
| Four-state reset | no control output unknown after reset | fails (unknown ring state and X-pessimism, see `signoff/pending`) | `make fourstate` at b895fe7 |
| Correlation | capacitance within 10%, slack within 20 ps RMS | capacitance -0.9% (met), slack 43.8 ps RMS (missed) | `make correlation`, `runs/release_first.rst` |
| Stage margins | within 30 ps of the extracted WNS on three runs | one run: 57.6, 89.7 and 51.0 ps | `make stage-margins`, `runs/stage_margins.csv` |

## Using it

The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface with the ring's register map (`doc/interface.rst`) and the design
review (`doc/design_review.rst`). Run records are in `runs/`.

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
hours. With `ECO=0` it finishes from the routed block without the ECO
round. One detailed route needs about 40 GB, so run one at a time.

## Tools

The project needs the installed `signoff` command (its verdict is the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, Tcl with tcllib, and the ASAP7 kit in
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
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records and the layout picture |
