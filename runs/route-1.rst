route-1: clock tree, routing and GDS
====================================

Commit 7d44b81 with the new layout stages (``flow/cts.tcl``,
``flow/cts_repair.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl``,
``flow/gds.py``) and the redesigned power grid of grid-1, built with
``make FLOW_BUILD=build/pnr flow-final`` on 8 threads. The whole flow from RTL
to GDS took under two minutes. The layout was judged by ``signoff run --only``
in three parts (``build/so_pnr1`` timing and layout, ``build/so_pnr2`` decks,
``build/so_pnr3`` power and drop), not by a whole run.

The tree is built with LVT buffers only (BUFx4f to BUFx12f), wires estimated
on M5, a skew bound of 30 ps and 50 ps of slew at the register pins at the
slow corner. The 14 SRAM clock pins are taken off before the tree is built and
each is then joined to the leaf net whose driver is nearest to it, 4 to 26 um
away. The 704 clock gates of the RTL are kept, none copied. Repair after the
tree times ``func`` at both corners and ``shift`` at both corners in one
session, so the scan paths, which the functional constraints hold off, get
their hold buffers too.

Every port now has a buffer (``buffer_ports``, and ``insert_buffer`` for
``test_mode`` and ``scan_en``, which sit under case analysis), 455 in all.

============================== ============================== ================
figure                         previous whole run (old RTL)   route-1
============================== ============================== ================
setup WNS, sign-off (ps)       n/a                            +71.7
hold WNS, sign-off (ps)        n/a                            +7.3
clock pin slew at TT (ps)      95 on 35 pins                  59.3, none over
port skew, clk at SS (ps)      n/a                            26.6 of 55.6
ports without a buffer         212                            0
router violations              n/a                            0
DRC rules beyond stock         M7.W.2, 94                     M5.W.3, 36
static drop VDD / VSS          7.67% / 8.57%                  2.73% / 2.43%
global route overflow          n/a                            0 (7 edges over
                                                              the adjusted
                                                              capacity)
hold buffers                   n/a                            3,091
standard cell area (um2)       n/a                            10,590
============================== ============================== ================

Lines from the reports::

  PASS  slack        66 of 66 items passed
  PASS  clocks       21 of 21 items passed
  PASS  electrical   19 of 19 items passed
  PASS  sdc          30 of 30 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  FAIL  drc          3 of 4 items passed
        fail rule/M5.W.3: 36 of 'M5 horizontal width may not be an even integer multiple
        of its minimum width' at (52.17, 87.87) ... stock blocks have none
  slew/func/TT  59.276 ps (at most 60), g_dir_ram[0].u_ram.u_collar.expected$_DFF_P_/CLK
  port_skew/func/SS/clk  0.026564 ns (at most 0.05555), 0 of 526 port registers over

The worst setup path at global route ran into the range splitter's
``load_tag`` registers (+21.7 ps on estimated wires), and after extraction into
``u_completion_matcher.settle_count`` (+54.9 ps in the flow, +71.7 ps in
sign-off). The worst hold end is a scan input in ``shift`` at the fast
corner (+7.3 ps).

The M5.W.3 markers are five-column stacks onto the macro bars where an M9
strap covers only part of a macro (grid-1). The clock slew at TT is 0.7 ps
under its limit, on a BIST collar flop. The logic checks (equivalence, RTL,
structure, crossings), the bench on the final netlist and the own checks were
not run on this layout.
