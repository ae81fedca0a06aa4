ECO round routed again from guides
==================================

The ECO round of the clean-checkout run at 843fe13 repaired the routed block
on its own extraction, but its incremental detailed route broke 484 nets
that it had not touched and peaked at 46.5 GB, and its SPEF read back with
1,001 pin-name warnings (``runs/release_second.rst``). The round was changed
and run again on the routed database of that run (``5_route.odb``), with
the scripts of 56890a2, 8 threads.

Changes
-------

The SPEF warnings came from nets that share their name with a cell, such as
the output nets of cloned clock gates (``u_clkrst/u_cg_comp.u_icg_clone_72``).
The SPEF reader took such a net's internal nodes (``...clone_72:8``) for pins
of the cell. The round now renames these 379 nets before it extracts, as the
finishing stage already did, and no ``STA-1652`` warning remains.

Route of the repairs. The repairs are made as before, and the touched nets
get guides from the incremental global route. Then every signal wire is
removed and the whole block is routed again from the guides, so that no old
wire meets a new guide. Slew is also repaired once more behind the new hold
buffers.

Result
------

::

  flow: 5_1_eco_before: setup WNS -18.7 ps, TNS -51.7 ps
  [INFO RSZ-0038] Inserted 61 buffers in 68 nets.
  [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
  [INFO RSZ-0032] Inserted 26 hold buffers.
  flow: 5_1_eco_repaired: setup WNS 6.4 ps, TNS 0.0 ps
  flow: 5_1_eco: removed the wires of 97896 nets, guides kept
  flow: 5_1_eco: 0 violations after detailed routing
  run_stage: 5_1_eco peak memory 43524008 kB
  run_stage: 5_1_eco done in 3896 s

The detailed route ended clean after eight passes, as the routing stage
does. The block was then extracted again and timed at the slow corner in
functional mode (OpenSTA with the same rules, outside the flow)::

  worst slack max -7.65
  tns max -14.35
  g_lane[0].u_lane/_46164_/A2           320.00  492.89 -172.89 (VIOLATED)
  g_lane[0].u_lane/wire11058/Y          320.00  489.40 -169.40 (VIOLATED)

=========================  ==============  ==============  ==============
Slow corner, func          Routed block    After repair    After reroute
=========================  ==============  ==============  ==============
Setup WNS                  -18.7 ps        +6.4 ps         -7.65 ps
Setup TNS                  -51.7 ps        0               -14.35 ps
Pins over the slew limit   68 nets         7               32
=========================  ==============  ==============  ==============

No net broke, and the round is now on by default. The new route of every
net moved setup by 14 ps, and the buffers that the repair added on long nets
(``wire*``) drive routed wires that the repair did not see, because new nets
have no extraction when they are made. The round therefore keeps margins
for the reroute (``flow/pdsc/eco.tcl``): 20 ps of setup, 10 ps of hold, 30%
of the slew limit and 20% of the capacitance limit. On the same block the
repair with these margins made 254 buffers on 214 nets, resized 116 cells,
added 247 hold buffers and reached +20.1 ps of setup before the route; that
run was stopped before its detailed route. Hold after the reroute was not
timed here.

Memory
------

The detailed route took 43.5 GB at its peak with 8 threads, 7.2 GB of which
was held before it started (database, libraries, timer and parasitics). A
detailed route run alone from the saved global-route database of the same
block started at 2.9 GB and held 11.3, 23.1 and 28.3 GB at 10, 20 and 30%
of its first pass. Run again with 4 threads, it held 10.6 and 22.4 GB at 10
and 20%. The memory therefore grows with the share of the block that the
first pass has routed, not with the number of threads, and is not returned
afterwards. Fewer threads only make the route slower (1 min 39 s to the 10%
mark with 4 threads, 58 s with 8). What the router keeps per routed region
was not found. The routing stage of 843fe13 peaked at
41.7 GB. A 48 GB machine therefore runs one detailed route at a time, with
nothing else larger than about 3 GB beside it.
