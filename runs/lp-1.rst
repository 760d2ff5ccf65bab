lp-1: macro clock gates alone
=============================

The first layout of release 1.4, at commit d923b76: the grade's sources with
1.4's AGENT_ID and a clock gate on each macro's clock, but no register gate
yet, laid out by the grade's flow in ``build/lp`` with 1.4's tree stage.
The aim was to see the tree stage hang the 14 macro gates, and what the macro
gates alone save.

The tree stage found a leaf feed within 4 to 32 um of each macro's clock pin,
as the grade's did (3.6 to 29.5 um), and put each gate there:

::

  sram clock: g_itag_ram\[0\].u_ram.u_macro from clknet_5_35__f_clk through
    g_itag_ram\[0\].u_ram.u_macro_gate.u_cell, leaf driver 8.8 um away

A whole sign-off of this layout passed every check but power, drop, goals,
record and rebuilt. Power and drop stopped at the configuration: the locked
power measurement names the workload's run ``test=workload``, and the
description gave every run ``+period_ns=1.000``, which names it
``test=workload,period_ns=1.000``. Since the sign-off appends clk's period to
every run, 1.4's description now drops the explicit period (commit 02e3a84),
and power and drop were run again with ``--only power,ir`` on the same
layout.

================================ =========== ===========
figure                           1.2 (grade) lp-1
================================ =========== ===========
power (mW)                       73.61       46.34
macros (mW)                      54.43       27.31
flip-flops (mW)                  10.24       10.25
clock network (mW)               6.38        6.29
logic (mW)                       2.55        2.49
setup, worst (ps)                +44.6       +28.2
hold, worst (ps)                 +10.2       +9.9
drop (%)                         2.23        0.91
================================ =========== ===========

The macro gates save 27.1 mW, as the plan expected from the chip enables'
duty (about 27 mW). Flip-flop power is unchanged without the register gates,
so the total misses the goal of 44.0 mW by 2.3 mW.
