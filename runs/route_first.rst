First routing
=============

The routing stage (``flow/lib/route.tcl``) takes the clock-tree block of
``cts_slvt.rst``. It routes globally on M2 to M7 (clocks on M4 to M7, the 98
trunk nets of the tree at twice the width and spacing), repairs slew, setup
and hold on the global-route estimate, legalizes, routes globally again,
fills every row and routes in detail.

Five attempts stopped before detailed routing ended:

- On a copy of an earlier tree, ``filler_placement`` stopped with
  ``DPL-0050 No fillers found for RVTN``, because the fill list had only
  LVT cells and the hold buffers are RVT. Fill of all three implants is now
  given.
- The global route after repair was incremental and stopped with
  ``GRT-0116 Global routing finished with congestion``. The first global
  route of the same block had no overflow, so the stage now routes afresh
  after the repairs, which also ended with none.
- ``detailed_route`` no longer takes ``-bottom_routing_layer``
  (``DRT-0509``); ``set_routing_layers`` sets the range.
- Two detailed routes at once did not fit in the machine's 47 GB. The one
  in ``build/pdsc`` (8 threads, 34 GB) was ended by the kernel's
  out-of-memory killer at 70% of its first pass, while the clean-checkout
  run of ``make signoff`` routed the same block with 6 threads. Only one
  detailed route runs at a time now.
- That clean-checkout route (commit 9a98cd8, 6 threads, 40 GB) was stopped
  in its 17th pass, after 1 h 55 min, because it gained only about one
  violation in a hundred a pass. The stage now stops after ten passes and
  leaves the rest to the ECO round.

=======  ==========  =======  ==========
Pass     Violations  Pass     Violations
=======  ==========  =======  ==========
0        33,898      8        353
1        5,603       9        342
2        3,962       10       330
3        762         11       305
4        538         12       290
5        457         13       277
6        430         14       269
7        390         15       262
=======  ==========  =======  ==========

Global route
------------

Both runs gave the same figures. No layer overflowed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              908045        356534           39.26%             0 /  0 /  0
  M3             1224349        393135           32.11%             0 /  0 /  0
  M4              961720        207569           21.58%             0 /  0 /  0
  M5             1005084        104531           10.40%             0 /  0 /  0
  M6              807288        143058           17.72%             0 /  0 /  0
  M7              816404         20758            2.54%             0 /  0 /  0

=================================  ==================  ==================
Figure (slow corner)               Clock tree          Global route
=================================  ==================  ==================
Setup WNS / TNS (ps)               +3.5 / 0            -135.9 / -2,673.1
After repair at global route       \-                  -75.2 / -714.1
=================================  ==================  ==================

The worst paths at global route, after repair::

  -75.2   18      3  u_rot/gap[*] -> u_rot/half[*]
  -74.8   10      2  u_lmem/g_fifo[*].rptr[*] -> u_lmem/u_bank3.u_macro/wd_in[*]
  -45.5   11      2  u_lmem/g_fifo[*].rptr[*] -> u_lmem/u_bank3.u_macro/addr_in[*]
  -33.3   14      1  u_lmem/sl_valid[*] -> u_lmem/_11049__clone_276/ENA

The first is an 18-cell adder path in the rotation unit that the placement
estimate put at -1.1 ps, the second and third run from the write FIFO's read
pointer to bank 3, the farthest bank, and the last are enables of cloned
clock gates in the line memory.

Routing near the register files and in the channels
---------------------------------------------------

The global route's guides of the clean-checkout run (``5_route_global.odb``
of commit 0721ad7, written with ``write_guides``) were summed by
``flow/check/congestion.py`` in the gap between RF2 and RF3 and the profile
store (DR9) and in the four macro channels, each guide box counted as one
wire along its layer's direction::

  region                            M2      M3      M4      M5      M6      M7
  RF2 and RF3 to PS0 gap         34.1%   51.4%   12.4%   42.0%   13.4%   20.8%
  PS0 to PS1 channel              3.5%    3.0%    9.4%    7.1%   16.8%    0.7%
  PS2 to PS3 channel              2.3%    4.0%   12.0%   10.3%   17.4%    1.4%
  bank 0 to bank 1 channel        2.8%   11.7%    7.2%   11.7%   19.0%    3.8%
  bank 2 to bank 3 channel        4.0%   12.2%    8.7%   14.3%   18.9%    3.3%
  whole routed area              35.3%   24.2%   13.3%    6.5%   10.9%    1.6%

The 12 um gap beside the register files is the most crowded place on the
vertical layers, at about twice the block's use of M3 and six times its use
of M5, because the register files' pins on their east edge are wired up and
down the gap. It is still about half full, and the global route had no
overflow there. The channels between the macros, where soft blockages keep
cells out, carry little more than the trunk and through wires.

Not done: the detailed route of this run was still in its first passes when
this record was written, so no DRC count, extracted timing or GDS comes
from it.
