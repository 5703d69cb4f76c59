Runs
====

Each row is one run that decided something. W is the window depth in rounds (8 from the
trial netlist on). Figures are at the slow corner
(SS, 0.63 V, 100 C) with the flow's own parasitics estimate unless the record
says otherwise. WNS and TNS are setup figures at 1.0 ns, the revision B period.
A dash means that the stage was not reached.

=========================  ======  =========  ==========  =======  ======  ========  ===  ===========  ==========================
Run                        W       Stage      WNS (ps)    TNS      Hold    Overflow  DRC  Area (um2)   Record
=========================  ======  =========  ==========  =======  ======  ========  ===  ===========  ==========================
trial-array-w8/12/16       8-16    synthesis  -           -        -       -         -    5,045 to     trial_synthesis.rst
                                                                                           10,975
lane-a-place-w12           12      placement  +131        0        -       -         -    8,878        trial_synthesis.rst
lane-a-place-w8-slvt       8       placement  +135        0        -       -         -    -            trial_synthesis.rst
lane-a-place-w8            8       placement  +108        0        -       -         -    6,610        lane_placement_w8.rst
lane-a-place-w8-2          8       placement  +61         0        -       -         -    6,610        lane_placement_w8.rst
lane-a-route-1             8       routed     +79         0        +10.8   0         0    5,818        lane_route_a.rst
function-a-1               8       RTL        -           -        -       -         -    -            bench_mutants.rst
function-a-4               8       RTL        -           -        -       -         -    -            bench_mutants.rst
lane-function-a-2          8       RTL        -           -        -       -         -    -            bench_mutants.rst
coverage-1                 8       RTL        -           -        -       -         -    -            coverage.rst
lane-a-route-2             8       sign-off   +79         0        +10.8   0         0    5,818        lane_route_a.rst
lane-a-route-3             8       sign-off   +79         0        +10.8   0         0    5,818        lane_route_a.rst
top-a-floorplan-w8         8       floorplan  -           -        -       -         -    -            top_floorplan_w8.rst
top-a-route-dev            8       GDS        -12 (A)     -12      -2.6    0         -    2,961        top_route_a.rst
top-a-route-1              8       GDS        +31 (A)     0        -6.3    0         -    2,933        top_route_a.rst
top-a-route-1-signoff      8       sign-off   +9.4 (A)    0        -7.65   0         0    2,933        top_route_a.rst
checks-sta-2               8       flat       -41.6 (A)   -58.7    -7.7    -         -    -            checks_sta.rst
checks-sim-2               8       netlist    -           -        -       -         -    -            checks_sim.rst
function-a-6/7             8       RTL        -           -        -       -         -    -            bench_mutants.rst
checks-sim-3               8       netlist    -           -        -       -         -    -            checks_sim.rst
checks-sta-3               8       flat       -40.7 (A)   -        -55.8   -         -    -            top_closure_a.rst
top-a-route-2              8       sign-off   -5.0 (A)    -6.0     +9.3    0         0    2,907        top_closure_a.rst
checks-sta-4               8       flat       -59.2 (A)   -59.2    -40.4   -         -    -            checks_sta.rst
lane-a-clean-1             8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        signoff_clean_a.rst
lane-b-1                   8       sign-off   +139.8      0        +10.8   0         0    5,818        eco_b.rst
top-a-clean-1              8       sign-off   -11.0       -86.1    +6.7    0         -    -            signoff_clean_a.rst
checks-clean-1             8       flat       +34.3 (A)   0        +5.8    -         -    -            signoff_clean_a.rst
top-b-estimate             8       GDS        -11.0       -86.1    -       -         -    -            eco_b.rst
top-a-eco-2                8       GDS        +4.6        0        +7.4    0         0    -            top_closure_a.rst
lane-a-clean-2             8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        signoff_clean_a.rst
top-a-clean-2              8       sign-off   +48.1 (A)   0        +6.5    0         0    2,937        signoff_clean_a.rst
top-a-release              8       sign-off   +48.1 (A)   0        +6.5    0         0    2,937        signoff_clean_a.rst
top-b-round1               8       GDS        +4.6        0        +7.6    0         0    -            eco_b.rst
lane-b-2                   8       sign-off   +139.8      0        +10.8   0         0    5,818        eco_b.rst
top-b-2                    8       sign-off   +6.4        0        +6.5    0         0    2,937        eco_b.rst
checks-clean-2             8       flat       +48.1 (A)   0        +5.9    -         -    -            signoff_clean_a.rst
checks-b-2                 8       flat       +6.4        0        +5.9    -         -    -            signoff_clean_a.rst
lane-a-clean-3             8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        signoff_clean_a.rst
top-a-clean-3              8       sign-off   +48.1 (A)   0        +6.5    0         0    2,937        signoff_clean_a.rst
lane-b-3                   8       sign-off   +139.8      0        +10.8   0         0    5,818        eco_b.rst
top-b-3                    8       sign-off   +6.4        0        +6.5    0         0    2,937        eco_b.rst
lane-a-release             8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        signoff_clean_a.rst
lane-b-release             8       sign-off   +139.8      0        +10.8   0         0    5,818        eco_b.rst
top-b-release              8       sign-off   +6.4        0        +6.5    0         0    2,937        eco_b.rst
checks-clean-3             8       flat       +48.1 (A)   0        +5.9    -         -    -            signoff_clean_a.rst
checks-b-3                 8       flat       +6.4        0        +5.9    -         -    -            signoff_clean_a.rst
lane-a-101                 8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        clean_101.rst
lane-b-101                 8       sign-off   +139.8      0        +10.8   0         0    5,818        clean_101.rst
top-a-101                  8       sign-off   +48.1 (A)   0        +6.5    0         0    2,937        clean_101.rst
top-b-101                  8       sign-off   +6.4        0        +6.5    0         0    2,937        clean_101.rst
checks-101                 8       flat       +48.1 (A)   0        +5.9    -         -    -            clean_101.rst
checks-b-101               8       flat       +6.4        0        +5.9    -         -    -            clean_101.rst
lane-a-relay               8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        apb_reset_relay.rst
lane-b-relay               8       sign-off   +139.8      0        +10.8   0         0    5,818        apb_reset_relay.rst
top-a-relay                8       sign-off   +59.3 (A)   0        +2.0    0         0    2,925        apb_reset_relay.rst
top-b-relay                8       sign-off   +17.6       0        +2.0    0         0    2,925        apb_reset_relay.rst
checks-relay               8       flat       +59.3 (A)   0        +2.0    -         -    -            apb_reset_relay.rst
checks-b-relay             8       flat       +17.6       0        +2.0    -         -    -            apb_reset_relay.rst
lane-a-relay-2             8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        release_11.rst
lane-b-relay-2             8       sign-off   +139.8      0        +10.8   0         0    5,818        release_11.rst
top-a-relay-2              8       sign-off   +59.3 (A)   0        +2.0    0         0    2,925        release_11.rst
top-b-relay-2              8       sign-off   +17.6       0        +2.0    0         0    2,925        release_11.rst
checks-relay-2             8       flat       +59.3 (A)   0        +2.0    -         -    -            release_11.rst
checks-b-relay-2           8       flat       +17.6       0        +2.0    -         -    -            release_11.rst
lane-a-rel11               8       sign-off   +181.5 (A)  0        +10.8   0         0    5,818        release_11.rst
top-a-rel11                8       sign-off   +59.3 (A)   0        +2.0    0         0    2,925        release_11.rst
lane-b-rel11               8       sign-off   +139.8      0        +10.8   0         0    5,818        release_11.rst
top-b-rel11                8       sign-off   +17.6       0        +2.0    0         0    2,925        release_11.rst
equiv-95-1                 8       RTL        -           -        -       -         -    -            bench_mutants.rst
equiv-all-2                8       RTL        -           -        -       -         -    -            bench_mutants.rst
=========================  ======  =========  ==========  =======  ======  ========  ===  ===========  ==========================

Hold is the worst over both corners at the revision A period, from
sign-off's extracted timing. DRC counts the violations that sign-off judges.
The rows top-a-route-dev and top-a-route-1 are timed at the revision A period
on the flow's own extraction, the first against provisional lane views and
the second against the lane's views, so their figures are estimates. Both
routers ended with no markers. The row top-a-route-1-signoff is sign-off's
whole run on the second layout, and checks-sta-2 is flat timing over both
levels' whole runs, with its worst setup and hold over both modes.
checks-sta-3 is the flat port check on top-a-route-1, whose hold column is
the worst link output hold, and checks-sta-4 the flat checks on top-a-route-2
with the port check's worst hold. top-a-route-2 is sign-off's whole run of
the first rebuild, at the revision A period.

lane-a-clean-1 and top-a-clean-1 are the whole runs of the clean make
signoff (clean-a-1); the top's WNS and TNS at 1.0 ns are those of
top-b-estimate, and checks-clean-1 gives flat timing at the revision A period
on those two runs. Further,
lane-b-1 the lane's whole run at revision B on the same database, timed at
1.0 ns by sign-off. top-b-estimate is the top of the clean run before its
finish ECO, timed at 1.0 ns in sign-off's func mode with the flow's
extraction, with the scan ports' setup not timed in func.

Rows of clean-a-2: top-a-eco-2 is the top's finish ECO of that run, with the
flow's extraction in the flow's mode at 1.0 ns (its SS setup there includes
the link inputs against the outside registers at 595 ps; +46.3 ps at the
revision A period), and top-b-round1 revision B's round on it, which changed
nothing. The sign-off rows take setup and hold from each run's report.json,
where the top's figures are the worst over the die with the lanes' views;
top-a-release is the release run of the revision A top on the same
databases. checks-clean-2 and checks-b-2 are the flat checks of revisions A
and B on those runs.

Rows of clean-a-3: lane-a-clean-3, top-a-clean-3, lane-b-3 and top-b-3 are
the third pass's whole runs on clean-a-2's databases, and checks-clean-3 and
checks-b-3 its flat checks; every figure equals clean-a-2's. lane-a-release,
top-a-release, lane-b-release and top-b-release are the release runs on the
same databases, on which release 1.0 rests with clean-a-3.

Rows of clean-101: lane-a-101 and lane-b-101 are the whole lane runs of the
clean run of release 1.0.1, built from RTL in a fresh clone by one
``make signoff``; every figure equals lane-a-clean-3's and lane-b-3's but
the control mutants of lane-b-101 (runs/clean_101.rst). top-a-101 and
top-b-101 are its whole top runs and checks-101 and checks-b-101 its own
checks, each equal to top-a-clean-3, top-b-3, checks-clean-3 and checks-b-3
in every figure.

Rows of relay-1: the whole runs and own checks of both revisions rebuilt
from the RTL with the APB reset register by one ``make signoff`` in a fresh
clone (runs/apb_reset_relay.rst). The lane's figures equal release 1.0's.

Rows of relay-2: the whole runs with ``--record``, the own checks and the
release runs of release 1.1, on relay-1's databases with the testbench of
``ae4fcdc`` (runs/release_11.rst). Every figure equals relay-1's but the
mutant figures. equiv-95-1 is the formal equivalence run of the top's
control survivor 95 at the lane's ports, and equiv-all-2 ``make
mutant-equiv`` with all four cases.
