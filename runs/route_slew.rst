Slew after the last global route
================================

Sign-off of the release block of d5b854f found 72 pins over the 320 ps slew
limit at SS, worst ``u_lmem/hold9239/Y`` at 508.8 ps, and 1 at TT. The
routing stage repairs slew twice, before and after hold repair, and then
legalizes and routes globally again. Its reports of that run, and one
OpenROAD session on its globally routed block (``5_route_global.odb``, 4
threads), show where the misses came from.

Cause
-----

The violators are new after the second global route. The report after the
first route listed 199 pins over the limit, which the repairs fixed. The
report after the second route, the one the detailed route starts from,
listed 50, and none of them had been over before::

  u_rot/_14534_/A2                      320.00  486.47 -166.47 (VIOLATED)
  u_lmem/hold9280/Y                     320.00  466.99 -146.99 (VIOLATED)
  u_lmem/hold9239/Y                     320.00  464.60 -144.60 (VIOLATED)

Seventeen are hold buffers that the routing stage placed on the write FIFOs'
paths into the banks. ``hold9239`` is an ``HB4xp67`` 18 um from bank 0's
``wd_in[89]``, with 19.5 fF of load. Most of the rest sit in the rotation
unit, where ``u_rot/_14531_`` (``AO21x1``) drives one pin 103 um away with
34 fF of wire, after legalization and the second route. The extraction read
9.5% more than the estimate on the worst pin (508.8 against 464.6 ps).

In the session, ``repair_design`` on the estimate of the second route found
34 nets, resized 23 cells and inserted 42 buffers, and left no pin over the
limit.

Fix
---

The routing stage now counts the pins over the slew limit after the second
global route. When there are any, it repairs slew again, legalizes and routes
globally a third time (``5_3_global_route_final``). Every slew repair of the
stage keeps 10% of margin (``block(repair,route)``), for the difference
between estimate and extraction, and the hold cells are barred from it, as
in the ECO round, so that no delay cell is taken as a repeater.

====================================  ===========  ======================
Pins over the slew limit at SS        d5b854f      session on its route
====================================  ===========  ======================
After the first global route          199          \-
After the second global route         50           50
After one more ``repair_design``      \-           0
Sign-off, extracted                   72           not run
====================================  ===========  ======================

The session did not legalize or route again, so the figures of the routed
block come from the next clean-checkout run.
