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
constraints and the flow to GDS exist, with scan in eight chains, a clock
tree that meets its insertion and skew targets on estimated parasitics, and
a global route with no overflow. The first detailed route was still running
in the clean-checkout run of `make signoff` (`runs/release_first.rst`), so
no routed block, GDS or sign-off run on a layout exists yet, and the RTL is
not frozen. Open items are listed in `signoff/pending`.

## Targets

| Target | Bar | Measured | Run and commit |
|---|---|---|---|
| Core clock | 1.0 GHz at the slow corner | setup WNS +3.5 ps after the clock tree, -75.2 ps at global route after repair | `runs/cts_slvt.rst`, `runs/route_first.rst`, 08fd8dc and 9a98cd8 |
| Hold | met at the fast corner | -10.2 ps after the clock tree (three bank address pins) | `runs/cts_slvt.rst` |
| Workload pixel duty | at least 90% | 97.7% | `make test` at 054dc55 (CI run) |
| Input stall inside an A-scan | 0 cycles | 0 | `make test` at 054dc55 (CI run) |
| Testbench | every run passes | 12 of 12, and the idle run | `make test` at 054dc55; idle run by hand at b895fe7 |
| Coverage | 90% of lines and branches | 99.6% lines, 97.9% branches | `make test` at 054dc55 (CI run) |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (five survivors change no output), 18 of 20 | `make test` at 054dc55 (CI run) |
| Size | about 50,000 instances (limit 100,000) | 87,602 cells synthesised, 94,566 after the clock tree, one lane | `runs/synth_first.rst`, `runs/cts_slvt.rst` |
| Starting utilization | 53% in a 3:2 outline | 52.8%, core 267.3 x 178.2 um | `runs/place_lvt.rst` |
| SLVT share | at most 35% of instances | 6.8% after the clock tree | `runs/cts_slvt.rst` |
| Clock insertion and skew | 350 ps and 80 ps | 265.8 to 344.2 ps, skew 78.4 ps over flops and macro pins (slow, estimated) | `runs/cts_slvt.rst`, `make clock-budget CLOCK_STAGE=4_cts` |
| Flops behind clock gates | at least 90% | 99.4% | `make gating` on the placed block, `runs/flow_checks.rst` |
| Scan | eight chains of every flop, shifted through | 2,513 or 2,514 flops a chain, shift simulation passes on the clock-tree netlist | `make scan-shift` on `4_cts`, 08fd8dc |
| Idle power | at most 15% of full load | not measured yet | `make idle-power` |
| Static IR drop | at most 2% per rail | not measured by sign-off yet | |
| Four-state reset | no control output unknown after reset | fails (unknown ring state and X-pessimism, see `signoff/pending`) | `make fourstate` at b895fe7 |
| Correlation and stage margins | capacitance 10%, slack 20 ps RMS, margins 30 ps | not measured yet, needs the routed block | `make correlation`, `make stage-margins` |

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
