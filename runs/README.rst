Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, with ideal clocks before the clock tree. Figures name the commit
or working tree they came from in their record. Area is the standard-cell
area on synthesis rows, and the area of every cell and macro without fill and
decap cells on layout rows (measured on each run's database where the record
gives a cell count).

==================  ==================  ==========  ============  ==========  ==========  =========  ==============  ================================
Run                 Stage reached       WNS (ps)    TNS (ps)      Hold (ps)   Overflow    DRC        Area (um2)      Record
==================  ==================  ==========  ============  ==========  ==========  =========  ==============  ================================
synth_first         synthesis, 2 lanes  \-          \-            \-          \-          \-         16,492          ``synth_first.rst``
place_first         placement, 1 lane   -266.8      -62,324       not run     not run     not run    27,239 with     ``place_first.rst``
                                                                                                     taps
place_lvt           placement, 1 lane   +31.8       0             not run     not run     not run    26,768 with     ``place_lvt.rst``
                                                                                                     taps
cts_first           clock tree, 1 lane  +1.4        0             +6.8 fast   not run     not run    28,023          ``cts_first.rst``
cts_clones          clock tree, trial   -27.2       \-            -52.6 fast  not run     not run    29,282          ``cts_clones.rst``
cts_slvt            clock tree          +3.5        0             -10.2 fast  not run     not run    28,347          ``cts_slvt.rst``
route_first         global route        -75.2       -714.1        \-          0           \-          \-               ``route_first.rst``
release_first       GDS, sign-off       -106.2      -482.9        -7.3 fast   0           330        28,380          ``release_first.rst``
synth_names         synthesis           \-          \-            \-          \-          \-         12,612          ``synth_names.rst``
route_clean         GDS, ECO=0          -2.6        -3.4          -1.5 fast   0           0          28,699          ``route_clean.rst``
release_second      GDS, sign-off       -18.7       -51.7         -9.6 fast   0           0          28,778          ``release_second.rst``
correlation_fit     analysis, routed    -18.7       \-            \-          \-          \-         28,778          ``correlation_fit.rst``
synth_pairing       synthesis           \-          \-            \-          \-          \-         12,825          ``synth_pairing.rst``
cts_retap           clock tree          -10.5       \-            +7.0 fast   not run     not run    \-               ``cts_retap.rst``
idle_split          analysis, routed    \-          \-            \-          \-          \-         28,778          ``idle_split.rst``
handoff             hand-off views      -18.7       -51.7         \-          \-          \-         28,778          ``handoff.rst``
eco_reroute         ECO round, routed   -7.7        -14.4         not run     \-          not run    28,786          ``eco_reroute.rst``
release_third       GDS, sign-off       +21.5       0             -2.7 fast   0           0          28,837          ``release_third.rst``
release_third ECO   GDS, ECO round      -137.3      -1,595.1      -1.3 fast   0           not run    28,875          ``release_third.rst``
route_slew          analysis, global    +7.1        0             \-          0           \-          28,837          ``route_slew.rst``
                    route
clock_slew          clock tree          +23.9       0             +2.0 fast   not run     not run    28,793          ``clock_slew.rst``
release_fourth      GDS, sign-off       +24.0       0             -1.4 fast   0           26,415     29,017          ``release_fourth.rst``
release_fifth       GDS, sign-off       +26.3       0             +9.4 fast   0           0          29,029          ``release_fifth.rst``
release_sixth       GDS, sign-off       +26.3       0             +9.4 fast   0           0          29,029          ``release_sixth.rst``
release_seventh     GDS, sign-off       +12.1       0             +5.3 fast   0           0          29,029          ``release_seventh.rst``
release_eighth      GDS, sign-off       -12.3       -78.2         -5.8 fast   0           0          28,958          ``release_eighth.rst``
touch_trial         ECO touch-up,       +19.7       0             +10.9 fast  \-          stopped    \-               ``touch_trial.rst``
                    before its route
release_ninth       GDS, sign-off       +16.9       0             +9.9 fast   0           0          28,963          ``release_ninth.rst``
cts_gate_span       clock tree, trials  +22.9       0             +7.5 fast   not run     not run    \-               ``release_tenth.rst``
                    on 8894e59
release_tenth       GDS, sign-off       +13.9       0             +10.8 fast  0           0          28,958          ``release_tenth.rst``
release_eleventh    ECO round, stopped  +25.9       0             +9.3 fast   0           0          \-               ``release_eleventh.rst``
                    in the touch-up
release_twelfth     GDS, sign-off       +24.1       0             -5.2 fast   0           0          \-               ``release_twelfth.rst``
release_thirteenth  GDS, sign-off       +23.7       0             +10.6 fast  0           0          \-               ``release_thirteenth.rst``
release_fourteenth  GDS, sign-off       +18.6       0             +11.1 fast  0           0          \-               ``release_fourteenth.rst``
==================  ==================  ==========  ============  ==========  ==========  =========  ==============  ================================

The flow's own checks on bad inputs are recorded in ``flow_checks.rst``.
