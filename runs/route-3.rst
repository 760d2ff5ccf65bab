route-3: stronger leaf drivers for the SRAM clocks
==================================================

The layout of route-2, built in ``build/pnr3``, with one change in
``flow/cts.tcl``: each leaf driver that takes an SRAM clock pin after the tree
is built becomes a BUFx12f. The 14 macros hang on leaves 4.9 to 34.4 um from
their pins. Checked with ``signoff run --only`` in ``build/so_pnr3_timing``,
``build/so_pnr3_decks``, ``build/so_pnr3_structure`` and ``build/so_pnr3_logic``,
and with ``make own-checks`` on the same build (``build/checks_pnr3``).

================================= ================ ================
figure                            route-2          route-3
================================= ================ ================
setup WNS, sign-off (ps)          +48.7            +31.9
hold WNS, sign-off (ps)           +7.3             +6.9
clock pin slew at TT (ps)         72.3, 170 over   44.4, none over
port skew, clk at SS (ps)         n/a              11.5 of 55.6
DRC rules beyond stock            none             none
static drop VDD / VSS             2.76% / 2.59%    2.76% / 2.59%
power (mW)                        66.2             66.3
hold buffers                      n/a              2,675
clock tree buffers                n/a              588
standard cells (no fill or taps)  n/a              65,259
cell area (um2)                   10,587           10,585
================================= ================ ================

Lines from the reports::

  PASS  slack        66 of 66 items passed
  PASS  clocks       21 of 21 items passed
  PASS  electrical   19 of 19 items passed
  PASS  sdc          30 of 30 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  crossings    4 of 6 items passed
        fail unlisted/func: 77 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous)
        to u_cfg_reset.u_reset_sync.u_stage2 (cfg_clk), rst_n (asynchronous) to ...
  slew/func/TT 44.358 ps (at most 60), u_command_intake.take_word[126]$_DFF_P_/CLK

The own checks passed on the final netlist and layout: the scan flush through
all 16 chains (925 and 926 flops, 0 wrong bits), control outputs known after
reset, SLVT at 1.76% of the cells, clock arrival at the 497 clk port registers
within 21.8 ps at either corner, and the floorplan check.

Two ``[[allow]]`` entries followed the frozen RTL: bits 127:120 of
``iommu_cmd_data`` are now read (the payload macro keeps the whole command),
and ``reg_wdata[31:24]`` are unread, as no register has a writable field above
bit 23.

Global routing left 14 gcell edges over the adjusted capacity, each with free
tracks, and the router ended with no violation. The flow's own timing on
extracted wires read +16.5 ps of setup where sign-off reads +31.9.

Not run: the bench on the final netlist (gatesim), rtl, coverage and mutants,
and a whole sign-off run. The crossings check has no ``[[crossing]]`` entries
for the reset synchronizers and the register port's handshake yet. The DRC deck
ran on 89 of the 442 windows (another 89 passed on route-2 with ``--seed 2``).
