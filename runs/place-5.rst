place-5: stitched chains and a conclusive equivalence
=====================================================

The RTL of 103b361 with the scan stitching stage (08e6b47) and the
equivalence jobs (commit f286378 and the check's make stanza), ``make ci-flow``
on four pinned cores in a clean copy.

================================ ================== ==================
figure                           place-4            place-5
================================ ================== ==================
cells after synthesis            57,877             57,785
scan chains                      unstitched         16, 925 to 926 flops
setup WNS / TNS (ps)             +13.9 / 0          -2.8 / -5.4
hold WNS, ideal clocks (ps)      -8.5               -9.4
lane channel density             32.2% / 34.9%      33.2% / 27.5%
equivalence                      no answer (600 s)  exit 0, both jobs
early sign-off                   passed             sdc failed, then passed
================================ ================== ==================

The equivalence check had found no register of the netlist by name, because
the reference numbered its flip-flops, and spent its budget searching. With
the reference's registers renamed after their output nets, the job against
the RTL passed in 37 s. A second job pairs every flip-flop with its register
in synthesis's word-level reading of the RTL, for which synthesis now fixes
the values that the RTL leaves open as it reads the design (92 cells fewer).
It passed in 13 s. Both jobs end with exit 1 when an inverter is planted before
``iommu_cmd_ready`` (``make equiv-selftest``).

The worst paths moved to the matcher's settle count (-2.8 ps) and the timeout
scan's age subtraction (-2.6 ps), within the placed target of -55 ps. The new
synthesis may account for part of the 17 ps, as the rest of the flow was the
same.

With the chains stitched, the scan ports are driven, and the early sign-off's
sdc check failed on ``scan_in`` and ``scan_out`` in func and mbist for want
of a port budget in the configuration. They now have half the ``clk`` period
outside, as their constraints already gave, and the check passed 30 of 30.
