# Pohang-DSC

Pohang-DSC is the B-scan assembler of an intravascular OCT processor. It
takes A-scans of log intensity on a 64-bit AXI4-Stream, compounds each one
with the three before it into a mean and a speckle variance per depth, keeps
the latest 16 compounded lines, measures the catheter's rotation from the
A-scans themselves, and draws a W x W Cartesian raster of {variance,
intensity} pixels onto a second AXI4-Stream. It is one flat block, `pdsc`, on
ASAP7 at a 1.0 GHz core clock, with 12 SRAM macros and one interpolator lane.

![Finished block](runs/pdsc_final.png)

The finished block, 271.6 x 182.5 um, drawn by
`make picture PICTURE_STAGE=6_final PICTURE_OUT=runs/pdsc_final.png` with one
colour per unit: compounding blue, rotation green, line memory purple,
sequencer orange, lane red, output brown, tree and repair buffers grey, and
the SRAM macros hatched.

The block is **not signed off**. The clean-checkout run of `make signoff` at
843fe13 (`runs/release_second.rst`) routed the block with no router or DRC
violation and ran the whole sign-off, which ended `SIGNOFF OPEN`: 23 checks
pass, and four stay open on their pending rows. Setup misses by 18.7 ps on 7
endpoints and hold by 9.6 ps on 4, 160 pins exceed the slew limit, and 169
clock pins exceed 60 ps of clock slew. The rtl check, which could not pair 45
registers that synthesis renamed, passes on the same block with them listed
as retimed.
The ECO round that should repair the first three stops in its detailed route,
so the block is finished from the routed database. Open items are listed in
`signoff/pending`.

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

The routed GDS as KLayout draws it with the kit's layer colours
(`make routed-picture`), the supply mesh on top.

## Targets

Figures are from the clean-checkout run at 843fe13 (`runs/release_second.rst`)
unless another run is named.

| Target | Bar | Measured | Run and commit |
|---|---|---|---|
| Core clock | 1.0 GHz at the slow corner | setup WNS -18.7 ps on 7 endpoints (lane depth select to its capture flops) | `runs/release_second.rst`, 843fe13 |
| Hold | met at the fast corner | -9.6 ps on 4 endpoints (scan inputs of the write FIFO), -0.5 ps on one at TT | `runs/release_second.rst`, 843fe13 |
| Workload pixel duty | at least 90% | 97.7% | sign-off bench, 843fe13 |
| Input stall inside an A-scan | 0 cycles | 0 | sign-off bench, 843fe13 |
| Testbench | every run passes | 12 of 12 on the RTL and on both netlists, and the idle run | sign-off bench and gatesim, 843fe13 |
| Coverage | 90% of lines and branches | passes | sign-off coverage, 843fe13 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (four survivors change no output), 18 of 20 | sign-off mutants, 843fe13 |
| Size | about 50,000 instances (limit 100,000) | 89,397 cells synthesised, 96,661 routed, one lane | `runs/release_second.rst` |
| Starting utilization | 53% in a 3:2 outline | 53.3%, core 267.3 x 178.2 um | `runs/release_second.rst` |
| SLVT share | at most 35% of instances | 6.8% on the routed block | `make vt`, 843fe13 |
| Clock insertion and skew | 350 ps and 80 ps | 245.9 to 365.4 ps, skew 119.6 ps on the routed block (slow, extracted), missed after three trees; best 227.6 to 334.6 ps and 106.9 ps in `runs/route_clean.rst` | `make clock-budget`, 843fe13 |
| Flops behind clock gates | at least 90% | 99.4% | `make gating`, 843fe13 |
| Scan | eight chains of every flop, shifted through | 2,578 or 2,579 flops a chain, shift simulation passes on the final netlist | `make scan-shift`, 843fe13 |
| Idle power | at most 15% of full load | 15.1% of the standard-cell power (6.111 of 40.556 mW), missed; 14.8% in `runs/route_clean.rst` | `make idle-power`, 843fe13 |
| Static IR drop | at most 2% per rail | VDD 1.30%, VSS 1.17% | sign-off ir, 843fe13 |
| Routing and DRC | no violation | 0 router violations, DRC clean on the sampled windows | sign-off routing and drc, 843fe13 |
| Four-state reset | no control output unknown after reset | passes in both reset orders | `make fourstate`, 843fe13 |
| Correlation | capacitance within 10%, slack within 20 ps RMS | capacitance -1.4% (met), slack 41.1 ps RMS (missed) | `make correlation`, 843fe13 |
| Stage margins | within 30 ps of the extracted WNS on three runs | 27.9, 4.1 and -4.8 ps in this run; of the last three runs, two miss | `make stage-margins`, `runs/stage_margins.csv` |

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
hours. The ECO round between routing and finishing repairs the routed block
on its own extraction and routes it again (`ECO=0` leaves it out). Each
stage prints its peak memory. One detailed route needs about 41 GB at 8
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
