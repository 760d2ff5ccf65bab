place-3: placement after the RTL rework
=======================================

Commit 212384a (explicit clock gates, the busy map written a row a cycle,
pushes and pops of the function queues kept apart, the critical paths of
place-2 shortened), ``make ci-flow`` at 8 threads.

================================ ================== ==================
figure                           place-2            place-3
================================ ================== ==================
cells after synthesis            70,634             57,247
registers                        14,258             14,588
synthesized area (um2)           20,522             19,526
die (um)                         262.2 x 163.9      256.2 x 160.1
utilization, floorplan / placed  52.0% / 52.9%      52.1% / 53.5%
setup WNS / TNS (ps)             +36.3 / 0          +2.6 / 0
================================ ================== ==================

The worst paths were now all in the timeout scan: its tick counter and the
age test (``now - stamp > TIMEOUT``), a 24-bit subtraction and a compare in one
cycle (+2.6 ps, depth 31). The next family, the splitter's page addition after
the piece size, had +75 ps. The scan now registers the age before the compare.

Two failures came with this run:

- The placement stage hung for 20 minutes in its check of the ``scan_en``
  buffer tree, which walked through every clock gate (they now take
  ``scan_en`` on their test enable) into the whole design. The walk now
  follows only buffers and inverters.
- The equivalence of the placed netlist with the RTL ended inconclusive after
  its 600 s budget ("no relation between the registers was found"), where the
  previous RTL was proved in 25 s. The registers that a sweep initializes after
  reset and the clock gates in the RTL are the changes that it has to follow.
  This is open, and CI's flow fails until it is settled.
