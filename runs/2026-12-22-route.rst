Routing the 4-channel block
===========================

Runs grt-c4-1, route-c4-1 and final-c4-1 take the tree of cts-c4-7 to GDS with the repository's
config and 8 threads. Global routing runs without its own timing repair (``SKIP_INCREMENTAL_REPAIR``),
since setup and hold were met after the tree with margins of 10 ps and the ECO round repairs
what the routed parasitics move.

Global route (grt-c4-1)
-----------------------

Routing uses M2 to M7 with the platform's layer adjustment of 0.25. The first pass left overflow
in a row of 18 gcells at y = 71 um in the island (x = 265 to 279 um), where the crossbar's
request and select nets and two crossbar clock leaves cross on the horizontal layers::

    violation type: Horizontal congestion
        srcs: net:_10538_ net:net10298 net:net10282 net:request_a\[128\] ...
        comment: capacity:6 usage:7 overflow:1

The extra iterations cleared it by the ninth, and the final report has no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              877142        196109           22.36%             0 /  0 /  0
    M3             1194179        256763           21.50%             0 /  0 /  0
    M4              917066        170843           18.63%             0 /  0 /  0
    M5             1033382        106377           10.29%             0 /  0 /  0
    M6              822759        204135           24.81%             0 /  0 /  0
    M7              821776         16462            2.00%             0 /  0 /  0
    Total          5666304        950689           16.78%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 654220 um

Global routing took 1.5 minutes of a 5-minute stage. We judged the block at this point from the
congestion reports only. The GUI of this OpenROAD build could not write an image here
(GUI-0078), so no congestion map was looked at before detailed routing.

Detailed route (route-c4-1)
---------------------------

The first iteration took 19 minutes on 8 threads and left the usual count of markers for a first
pass at this size::

    [INFO DRT-0199]   Number of violations = 20262.
    [INFO DRT-0267] cpu time = 02:26:08, elapsed time = 00:18:56, memory = 25010.12 (MB), peak = 26464.13 (MB)

The second iteration was a third of the way through after 6.5 minutes, at 27.7 GB. We stopped the
run there, because its memory had passed the 20 GB that the machine allows this work and the
remaining iterations would not have ended in the time given to the run. No routed database, GDS,
final timing or layout picture exists yet.

For the next run the router's memory has to come down, with fewer threads (memory grows with
them) or a lower routing density in the island, and the time for the whole route is about
40 minutes at this rate.

=========== ================== ========== ============ =========================================
Run         Stage              Overflow   DRC markers  Note
=========== ================== ========== ============ =========================================
grt-c4-1    global route       0          n/a          5 minutes, 654,220 um
route-c4-1  detailed route     0          20,262       after iteration 0, stopped in iteration 1
=========== ================== ========== ============ =========================================

Not run: final report, GDS, the ECO round and the hand-off views. The ECO script ran up to its
detailed route on a scratch copy of the global route database (no sign-off parasitics, so
estimated). It resized 6 cells for setup within the margin, inserted 17 hold buffers and took 48
nets out for rerouting. The view script wrote both Liberty files and the LEF abstract from the
tree's database with estimated parasitics, one corner a session. Neither of these outputs is a
result of the block.
