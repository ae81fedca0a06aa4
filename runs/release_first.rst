First clean-checkout run of make signoff
========================================

``make signoff`` was started from a fresh clone with an empty ``build/``
folder and an empty ``HOME``, 6 threads, at commit 161b068. It rebuilt
synthesis, the floorplan, scan, placement and the clock tree, and stopped
in the routing stage on ``GRT-0116`` (the incremental global route after
repair, ``route_first.rst``). The clone was then brought to each later
commit named below and ``make signoff`` started again in the same build
folder, so that only the stages whose inputs changed were run again.

============  =======  ==============================================  =========================================
Commit        Threads  Stages run                                      Result
============  =======  ==============================================  =========================================
161b068       6        synthesis to global route                       GRT-0116 in the routing stage
9a98cd8       6        routing                                         stopped in the 17th detailed pass
0721ad7       8        routing, then finishing (ECO=0), GDS, sign-off  see below
============  =======  ==============================================  =========================================
