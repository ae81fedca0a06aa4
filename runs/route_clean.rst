Routed block with the trunk at minimum width
============================================

The block was built again at bcb66b2 (FIFO head register, trunk rule at
double spacing only, clock pins 2 um apart, leaf clusters of 25 um), 8
threads, from synthesis to the finished block in the working build folder.
The ECO round was started and stopped, so this block was finished from the
routed database (``ECO=0``). Sign-off checks were run on it one group at a
time (``signoff run signoff/pdsc.toml --only ...``), not as a whole run.

Detailed routing ended with no violation. The router's counts after each
pass fell much faster than with the double-width trunk::

  0th pass 30,590   1st 4,056   2nd 2,768   3rd 85   ...   10th 0
  (0721ad7: 33,898, 5,603, 3,962, 762, ... 330)

=====================================  =================  =================
Figure                                 0721ad7            bcb66b2
=====================================  =================  =================
Router violations after ten passes     330                0
DRC markers (sampled windows)          191                0
Setup WNS, extracted, SS               -106.2 ps (27)     -2.6 ps (2)
Hold WNS, extracted, FF                -7.3 ps (23)       -1.5 ps (1)
Slew over the limit, SS                187 pins           145 pins
Clock-pin slew over 60 ps, TT          169 pins           29 pins
IR drop, VDD and VSS                   1.18%, 2.26%       pass (new bumps)
Clock latency over registers, SS       253.5 to 355.9     227.6 to 305.3
Clock latency over macros, SS                             266.9 to 334.6
Skew over registers and macros         102.4 ps           106.9 ps
Idle power                             15.1%              14.8%
Correlation, capacitance               -0.9%              +0.2%
Correlation, slack RMS                 43.8 ps            36.8 ps
=====================================  =================  =================

The setup misses left are two rotation-unit endpoints
(``u_rot/read_bank[0]`` to ``candidate_word[33]``, -2.6 ps), and the hold
miss is one register-file address pin (``u_comp/u_rf2.u_macro/waddr_in[4]``,
-1.5 ps). The worst slews are the root-gate enables in ``u_clkrst`` (569 ps
at SS), since no repair runs after detailed routing without the ECO round.

The registers alone spread over 77.7 ps. The skew over 80 ps comes from the
register files at the west edge, RF2 and RF3, clocked at 328 to 335 ps,
which led to the late-tap rule of the clock-tree stage. The clock pins over
60 ps of slew sit on branch nets of the tree that drive a few registers far
apart (a lane gate's clone with six registers over 100 um), and on leaves
of the compounding unit.

The correlation's slack is 30 to 55 ps optimistic before routing on every
one of the worst endpoints, while capacitance agrees, so the pre-route
resistance or the clock estimate is the next suspect; it was not changed,
because any change of the setup file rebuilds every stage.

Idle power (``make idle-power`` steps run by hand on this block): 5.934 mW
of standard cells in idle against 40.161 mW on the workload, 14.8%.

Not run on this block: the ECO round, gatesim, equiv, rtl, the whole
sign-off run and scan shift.
