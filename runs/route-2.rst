route-2: four-column macro stacks, a tighter sink slew
======================================================

The layout of route-1 with two changes, built in ``build/pnr2``: stacks onto
the macro bars take at most four columns of cuts, against the M5.W.3 markers
of route-1 (grid-1), and the tree's slew target at the register pins came down
from 50 to 45 ps at the slow corner, for margin on the 60 ps clock slew limit
at TT. Checked with ``signoff run --only`` in ``build/so_pnr2_decks`` (drc,
lvs, power, ir) and ``build/so_pnr2_timing`` (timing and layout).

================================= ================ ================
figure                            route-1          route-2
================================= ================ ================
setup WNS, sign-off (ps)          +71.7            +48.7
hold WNS, sign-off (ps)           +7.3             +7.3
clock pin slew at TT (ps)         59.3             72.3, 170 over
DRC rules beyond stock            M5.W.3, 36       none
static drop VDD / VSS             2.73% / 2.43%    2.76% / 2.59%
power (mW)                        66.2             66.2
================================= ================ ================

Lines from the reports::

  FAIL  clocks  fail slew/func/TT: 72.285 ps (at most 60),
        g_dir_ram[0].u_ram.u_collar.test_pattern$_DFF_P_/CLK; 170 of 14812 pins over
  PASS  drc     3 of 3 items passed
  drop/VDD pass 2.7597 % (at most 3), 19.3 mV at g_dir_ram[3].u_ram.u_macro

The slow pins sit on the leaf nets that the SRAM clock pins were joined to
after the tree. The tighter target gave smaller leaves, and the nearest leaf
to ``g_dir_ram[0]`` was a BUFx4f with 13 flops, 34 um from the macro's pin.
The macro's 25 fF and that wire slowed every flop on the leaf. In route-1 the
same leaves happened to be BUFx6f and larger, and passed by 0.7 ps. The fix,
in route-3, makes each leaf driver that takes an SRAM the tree's strongest
buffer (BUFx12f).
