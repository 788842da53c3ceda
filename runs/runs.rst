Run table
=========

Slacks in ns at the slow corner for setup and the fast corner for hold unless
noted, from the flow's own reports (``build/flow/<stage>/timing.txt``) or the
sign-off report where the run is a sign-off run. Area is the standard-cell area.

====================================== ======= ===================== ========= ======= ============ ========== ================
Run                                    Commit  Stage reached         WNS       TNS     Hold         Overflow   DRC  Area (um2)
====================================== ======= ===================== ========= ======= ============ ========== ================
First synthesis (01)                   9ded9cb synthesis             -1.14 est -495    not timed    -          -    2,871,414 incl. SRAMs
First placement (02)                   fb0c701 placement             +0.111    0       not timed    -          -    3,269,262 placed
Clock tree, first trunk                b265cc1 clock tree            -0.43     -201.7  +0.100       -          -    3,373,388
Clock tree, repaired                   b265cc1 clock tree            +0.081    0       +0.100       -          -    3,373,388
Routed, flow report                    b265cc1 routing               +0.223    0       +0.075       0          0    3,397,264
First whole sign-off (04)              f0c9d15 GDS, sign-off         +0.361    0       +0.051 func  0          0    2,550,841 cells
                                                                     (-0.423                 (-0.128
                                                                     recovery)                shift)
CI flow (routed, flow report)          6226b8c routing               +0.565    0       +0.078       0          0    -
Second whole sign-off (05)             6226b8c sign-off, no decks    +0.487    0       -0.167 shift 0          0    -
Third whole sign-off (06)              e124756 sign-off              +0.485    0       -0.029 shift 613        0    -
Failed flow run (06)                   -       global routing        -         -       -            2,249      -    -
Flow at 7415967 (06)                   7415967 routing               +0.353    0       +0.035       6          0    3,413,951
Fourth whole sign-off (07)             88d3821 sign-off, PASS        +0.322    0       +0.026       6          0    2,567,500 cells
====================================== ======= ===================== ========= ======= ============ ========== ================

The clock-tree and routed rows come from flow runs made while the clock-tree
and routing scripts of commit b265cc1 were being written. The sign-off row
judged the layout of such a run, before the trunk nets were renamed.
