grid-1: power grid for 3% static drop, and M7 width
===================================================

The previous whole sign-off, on an older RTL, failed ``ir`` with 7.67% on VDD
and 8.57% on VSS against 3%, although it fed each net over all of its M9
straps, and ``drc`` with 94 markers of M7.W.2 (M7 wider than 0.64 um) near
(55, 88). That grid had M9 straps of 0.8 um at 3.6 um, M8 straps over the
macros only, and stacks of up to seven columns of cuts from the macros' M4
bars to M9.

Cause
-----

The M7.W.2 markers were the M7 pads of the macro stacks: seven cuts at
0.114 um under a 0.8 um strap give a pad 0.716 um wide. The drop had three
causes, found with the grid solver on the placed layout with the macro powers
of the requirements, 2.5 mW of clock power per macro from the fakeram views and
an activity of 0.2:

- The four cursor macros abutted. Their macro grids overlapped by the 2 um
  halo, and the middle two got 8 of their 32 stacks per net, which alone gave
  41 mV on them even with every strap a source.
- The M8 straps over each macro, centred on every fourth bar, blocked the stacks
  of the bars beside them: about half of all macro stacks were missing.
- Fed from the die's bumps rather than from every strap, current has to spread
  sideways, and without M8 over the rows it found no way but the rails. The
  first estimate with bumps gave 19% and 20%.

Fix
---

``flow/pdn.tcl`` now builds the grid in three steps. The grid builder lays the
rails, M9 straps of 0.96 um at 3.6 um (the widest that keeps the 0.5 um gap M9
asks beside a wide strap, and still two straps of each net over the 8.36 um
command state macro) and stacks from the rails and the macro bars, no macro
grid halo, at most four columns onto a bar. M8 straps of 0.4 um are then laid
over the rows, centred on a rail of their own net every 1.62 um, so the stack
from that rail joins them to M9 and the stacks of the other net 0.27 um away
still pass. A horizontal strap layer over the rails stops the grid builder
(PDN-0179, every rail "a channel"), and it leaves out straps over stacks, so it
builds them, with vias, only in the gaps between macros and over the monitor,
and the rest is drawn by the script on the same lines. Over each macro, M8
straps of 0.32 um lie on every bar. The cursors now stand two halos apart.

The sources are the die's bumps, as ``signoff help`` asks: a 50 um grid per
supply with power and ground columns 25 um apart, centred on the block, each
16 um pad feeding every strap of its net beneath it at three points
(``flow/power_sources.py``, 198 points for VDD and 216 for VSS). This bump
grid is our assumption; the die's bump map was not given.

=============================== ================ ============== ==============
figure                          previous run     route-1        route-2
=============================== ================ ============== ==============
sources                         all M9 straps    bumps          bumps
drop VDD                        7.67%            2.73%          2.76%
drop VSS                        8.57%            2.43%          2.59%
worst place                     n/a              g_dir_ram[3]   g_dir_ram[3],
                                                                u_state_ram
power (mW)                      n/a              66.2           66.2
M7.W.2 markers                  94               0              0
other DRC rules beyond stock    n/a              M5.W.3, 36     0
=============================== ================ ============== ==============

Lines from the reports (route-2, ``build/so_pnr2_decks``)::

  drop/VDD pass 2.7597 % (at most 3), 19.3 mV at g_dir_ram[3].u_ram.u_macro (60.2, 68.256)
  drop/VSS pass 2.5874 % (at most 3), 18.1 mV at u_state_ram.u_macro (95.062, 124.128)
  PASS  drc  3 of 3 items passed
        note: the deck ran on 89 of the die's 442 windows; --seed draws others

route-1 allowed six columns onto a bar. Where a strap only partly covers a
macro, that made five, whose 0.48 um M5 pad is an even multiple of 24 nm and
fails M5.W.3 (36 markers at the edge of ``g_dir_ram[3]``). Four columns cost
0.03 points of drop.

Open
----

The margin is small: 0.24 points on VDD. The worst places are the macros, whose
M9 straps are fed only from the gaps above and below them, because the M8
straps over a macro stop at its edge and no via joins them to the straps
around it. The macros draw 49 of the 66 mW, most of it the fakeram views' clock
power, which the requirements' figures do not include. The drop is only as good
as the bump grid assumed here and as the typical-only macro views, so it is an
estimate. The deck ran on a fifth of the die's windows.
