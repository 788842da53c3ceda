Run table
=========

Slacks in ns at the slow corner for setup and the fast corner for hold unless
noted, from the flow's own reports (``build/flow/<stage>/timing.txt``) or the
sign-off report where the run is a sign-off run. Area is the standard-cell area.

==================================== ======= =========================== ======================== ====== ========================== ======== === =====================
Run                                  Commit  Stage reached               WNS                      TNS    Hold                       Overflow DRC Area (um2)
==================================== ======= =========================== ======================== ====== ========================== ======== === =====================
First synthesis (01)                 9ded9cb synthesis                   -1.14 est                -495   not timed                  -        -   2,871,414 incl. SRAMs
First placement (02)                 fb0c701 placement                   +0.111                   0      not timed                  -        -   3,269,262 placed
Clock tree, first trunk              b265cc1 clock tree                  -0.43                    -201.7 +0.100                     -        -   3,373,388
Clock tree, repaired                 b265cc1 clock tree                  +0.081                   0      +0.100                     -        -   3,373,388
Routed, flow report                  b265cc1 routing                     +0.223                   0      +0.075                     0        0   3,397,264
First whole sign-off (04)            f0c9d15 GDS, sign-off               +0.361 (recovery -0.423) 0      +0.051 func (-0.128 shift) 0        0   2,550,841 cells
CI flow (routed, flow report)        6226b8c routing                     +0.565                   0      +0.078                     0        0   -
Second whole sign-off (05)           6226b8c sign-off, no decks          +0.487                   0      -0.167 shift               0        0   -
Third whole sign-off (06)            e124756 sign-off                    +0.485                   0      -0.029 shift               613      0   -
Failed flow run (06)                 -       global routing              -                        -      -                          2,249    -   -
Flow at 7415967 (06)                 7415967 routing                     +0.353                   0      +0.035                     6        0   3,413,951
Fourth whole sign-off (07)           88d3821 sign-off, PASS              +0.322                   0      +0.026                     6        0   2,567,500 cells
Three lanes, guided (08)             b58bbbf global routing              -                        -      -                          68,596   -   -
Three lanes, hub units whole (08)    b58bbbf global routing              -                        -      -                          2,661    -   -
Three lanes, band selects (08)       b58bbbf routing                     +0.318                   0      +0.054                     936 adj. 0   3,013,847
Three lanes, port buffers (08)       b58bbbf routing                     +0.263                   0      +0.053                     53 adj.  1   3,015,623
Three lanes, full reroute (08)       b58bbbf routing                     +0.312                   0      -0.115 slow                51 adj.  0   -
Three lanes, routed hold repair (08) ba24f97 hold repair (ECO)           +0.324                   0      +0.050                     28 adj.  0   -
Whole sign-off, stopped (09)         97b73f4 sign-off, electrical failed met                      0      met                        -        -   -
Whole sign-off at three lanes (09)   ba24f97 sign-off, PASS              +0.177                   0      +0.048                     28 adj.  0   2,172,390 cells
Clock pin inside the die (10)        4b6a167 sign-off, electrical failed +0.096                   0      +0.029                     46 adj.  0   2,159,599 cells
Two-round routed repair (10)         da36a3c sign-off, PASS              +0.096                   0      +0.028                     46 adj.  0   2,159,825 cells
Release 1.0 (10)                     40e2330 release sign-off, PASS      +0.096                   0      +0.028                     46 adj.  0   2,159,825 cells
Two-column stacks (11)               -       sign-off, record failed     +0.288                   0      +0.025                     22 adj.  0   2,182,885 cells
Checkerboard stacks (11)             415c6fc sign-off, PASS              +0.534                   0      +0.003                     8 adj.   0   2,169,028 cells
Release 1.1 (12)                     f87250b release sign-off, PASS      +0.534                   0      +0.003                     8 adj.   0   2,169,028 cells
Release 1.2, metal change (13)       9116858 release sign-off, PASS      +0.534                   0      +0.003                     -        0   2,169,028 cells
First 175 MHz placement (14)         6d3ba84 placement                   -0.658 ideal             -      not timed                  -        -   -
175 MHz, pins by side (14)           81ea038 sign-off slack, PASS        +0.033                   0      +0.058                     10 adj.  -   -
175 MHz, release 1.1 pins (14)       e2b0b7d sign-off slack, PASS        +0.024                   0      +0.056                     10 adj.  -   core skew 0.818 ns
175 MHz, lead trim fixed (14)        c980be6 sign-off slack, failed      -0.286                   -0.286 not read                   7 adj.   -   -
175 MHz, routed setup repair (14)    8694abd sign-off slack, PASS        +0.015                   0      +0.061                     7 adj.   -   -
175 MHz, trims taken back (14)       aa51bb6 sign-off slack, PASS        +0.076                   0      +0.067                     9 adj.   -   -
Release 2.0 (14)                     0c29fce release sign-off, FAIL      +0.076                   0      +0.067                     9 adj.   0   2,168,714 cells
Release 2.0 rebuilt, CI (15)         d792eae GDS, release 2.0 sums       +0.076 (same layout)     0      +0.067 (same layout)       9 adj.   -   2,168,714 cells
Release 2.1 (16)                     fe27847 release sign-off, PASS      +0.076                   0      +0.067                     9 adj.   0   2,168,714 cells
Power trial 1, gated RTL (18)        2959c9d sign-off power, PASS        -2.122 (recovery)        -2.122 +0.057                     1 adj.   0   -
Power trial 2, reset tree (18)       32e6a44 sign-off power, PASS        +0.074                   0      +0.072                     0        0   -
Entry trees, trial 6 (18)            -       routing, clock report       +0.065                   0      +0.072                     0        0   core latest 3.017 ns
Entry trees wide, trial 7 (18)       -       routing, clock report       +0.080                   0      +0.084                     0        0   core latest 3.043 ns
Gates lifted, trial 11 (18)          -       routing, clock report       +0.051                   0      +0.055                     0        0   core latest 2.980 ns
Release 2.2 (19)                     e87e67e release sign-off, PASS      +0.057                   0      +0.054 shift, +0.068 func  0        0   2,163,600 cells
Repaired RTL, first layout (20)      c3e689e routing                     -0.031                   -0.598 +0.051                     1 adj.   0   core latest 3.232 ns
Sign at burst start (20)             04601a5 routing                     +0.040                   0      +0.077                     1 adj.   0   -
Memory pins late (20)                19d9c4a routing                     -0.029                   -0.057 +0.063                     2 adj.   0   state read -0.004
Memory pins late, reads only (20)    81f86b9 routing                     +0.036                   0      +0.066                     -        0   skew 0.727 ns
Release 2.2 trims, second cell (20)  ded6cb4 routing                     +0.040                   0      +0.077                     1 adj.   0   skew 0.813 ns
Release 2.3 (20)                     d73f359 release sign-off, PASS      +0.024                   0      +0.059 shift, +0.059 func  1 adj.   0   2,164,008 cells
Reset repairs, first layout (21)     949d4e6 routing                     -0.037                   -0.932 +0.077                     1 adj.   0   core latest 3.207 ns
Second reset round (21)              0d74f7a routing                     -0.020                   -0.345 +0.055                     1 adj.   0   -
Entry trees upsized (21)             ed14e73 sign-off slack, PASS        +0.015                   0      +0.061                     1 adj.   0   core latest 2.837 ns
Packed FIFO entries (21)             db67e61 sign-off slack, PASS        +0.046                   0      +0.073                     1 adj.   0   core latest 2.654 ns
Release 2.4 (21)                     75f360a release sign-off, PASS      +0.046                   0      +0.073 shift, +0.073 func  1 adj.   0   2,169,756 cells
==================================== ======= =========================== ======================== ====== ========================== ======== === =====================

The clock-tree and routed rows come from flow runs made while the clock-tree
and routing scripts of commit b265cc1 were being written. The sign-off row
judged the layout of such a run, before the trunk nets were renamed. Rows
marked "adj." give the tracks over the global router's adjusted capacity,
with no gcell edge short of its real tracks. The three-lane rows before the
routed hold repair ran while the flow scripts were being written, so their
commit is that of the RTL, and the scripts went into commit bc48708. Their
area is the design area that the routing stage reports.

The 175 MHz rows before the release judged each layout with ``signoff run
... --only slack,electrical,clocks`` (or ``slack`` alone); their area was not
read. The first 175 MHz placement's WNS is at ideal clocks; it had 647 failing
endpoints, and its TNS was not kept.

The power trials and the clock tree trials of the power recovery took their
figures from the flow's ECO stage (``build/flow/eco/timing.txt``); their
power is in the run record. Trials 6 to 11 ran on flow scripts that were
committed afterwards, with trial 11's in commit d59797a.

The routed rows of release 2.3 before its release run took their figures
from the ECO stage on the extracted wires. The commit of the first is that of
its flow scripts; its RTL was that of 9c133a7.
