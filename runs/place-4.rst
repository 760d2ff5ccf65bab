place-4: placement of the bench-2 RTL
=====================================

Commit 103b361 (the timeout scan's disable kept across a re-enable, the BIST
start race closed), ``make ci-flow`` at 8 threads, and the early sign-off on
the placed DEF.

================================ ================== ==================
figure                           place-3            place-4
================================ ================== ==================
cells after synthesis            57,247             57,877
registers                        14,588             14,812
synthesized area (um2)           19,526             19,625
die (um)                         256.2 x 160.1      257.0 x 160.7
utilization, floorplan / placed  52.1% / 53.5%      52.0% / 52.8%
setup WNS / TNS (ps)             +2.6 / 0           +13.9 / 0
hold WNS, ideal clocks (ps)      -8.5               -8.5
lane channel density             n/a                32.2% / 34.9%
================================ ================== ==================

The 224 new registers are the timeout scan's per-function disable flags
(two passes and an edge detect for each of 64 functions) and the
register file's hold on the enable. The worst path is now the splitter's page
write-back after the piece size (``capture_size`` to ``write_back_page[51]``,
+13.9 ps), and then the allocator's early timed-out lookup for the queue head
(+17.0 ps). Hold is judged only after the clock tree.

The lane channel between the ITag macro columns is 34.0 um wide. Beside the
south pair it holds 32.2% of cells, beside the north pair 34.9%, and 40.9% over
the whole height, with the root-port logic in the band between the pairs
(``scripts/channel_density.py`` on the placed DEF).

``signoff run --early`` on the placed DEF passed lock, placement (taps),
constraints (26 of 26), exceptions (3 of 3) and sdc (30 of 30). The floorplan
check passed outline, utilization, keep-out, macros, pins and layers. It failed
its unstitched-scan test on 150 scan flops whose D net was buffered by the
repair after their scan input had been tied to it. The equivalence job ended
with no answer at its budget, as in place-3.
