route-1: global and detailed routing of the frozen design
==========================================================

The base variant (frozen RTL of d2ef5ff, twelve fetch-queue entries, 232.848 x 174.960 um) ran ``make final`` at
eight threads, after the clock tree of cts-1. Signals route on M2 to M7 with M1 for pin access, clocks on M4 to
M7, and global routing takes a layer adjustment of 0.25 (flow/global_route_pre.tcl).

Global routing
--------------

Global routing found no overflow on its first pass, and usage stays under a third of every layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              703605        207733           29.52%             0 /  0 /  0
   M3              913222        290591           31.82%             0 /  0 /  0
   M4              706969        165841           23.46%             0 /  0 /  0
   M5              803460        117360           14.61%             0 /  0 /  0
   M6              661968        152969           23.11%             0 /  0 /  0
   M7              670653         17419            2.60%             0 /  0 /  0
   Total          4459877        951913           21.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 663415 um

The stage's repair with global-route parasitics found 96 setup endpoints (WNS -41.2 ps at first, on the response
register) and closed them to +2.6 ps, and added 404 hold buffers for 401 endpoints, after which hold met the
10 ps margin. The stage took 16.6 minutes. 63,859 standard cells stand after it, against 49,526 placed: 1,300
clock delay and branch buffers, 10,478 hold buffers, and repair buffers.

Detailed routing
----------------

Detailed routing started with no overflow and setup met at global routing. Its first pass took 42.6 minutes at
eight threads and 25 GB (27 GB at its peak in later passes) and left 23,115 violations, two thirds of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1528      0    279      0    135      0      6      0      4      0      0
   Metal Spacing        9    547      0   1300      0    194      0     36      0     16      0      0
   Recheck             10   2632      0   1904      0    597      0    152      0     27      0      0
   Short                0   2252     75    510     21    227     18     79      4     30      1      4
   eolKeepOut           0   8595      0    938      0    597      0     33      0     12      0      0

The second pass took 45.9 minutes and left 3,585 violations, the third 48.2 minutes and 2,837. The fourth pass
had reached 1,535 violations at 60% when the run was stopped to close the session, so detailed routing did not
finish, and no 5_route.odb, final netlist or GDS was written. The router's passes, at eight threads::

   pass   minutes   violations after it
   0      42.6      23,115
   1      45.9      3,585
   2      48.2      2,837
   3      stopped   1,535 at 60%

An earlier attempt on the eight-entry database (dev8, 45 minutes for the first pass and 16,323 violations) was
stopped in its second pass, since the two routers together had taken 45 of the 47 GB of memory.

Global-route usage is low on every layer, so the violations are local: end-of-line keep-outs and shorts on M2,
where the cells' pins are reached, in the dense north band that now also holds 10,478 hold buffers. Next to
weigh are fewer hold buffers (delay cells in place of chains of buffers), a placement density below 0.60 in the
north band, and more M2 adjustment in global routing so that short connections leave M2 sooner.
