grid-2: the grade's grid below the M9 straps
============================================

The first whole sign-off of the grade (run grade-signoff-1, layout of commit
fd33d26 on the grid of 1.1) passed every check but ``ir``, ``rebuilt`` and
``record`` (the last two had no committed views and no recorded figures yet)::

  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 3.034 % (at most 3), 21.2 mV at g_dir_ram[3].u_ram.u_macro (60.2, 68.256)

VSS read 2.89%. The power was 73.6 mW, 54.4 mW of it in the macros, whose
analysis powers are 10/9 of those of 1.0. The M9 straps had to stay, because
they are the block's supply pins and the die's bumps land on them, so the
drop had to come down below M9.

Estimate
--------

``scripts/grid_drop.tcl`` solves the static drop of a layout fed only from
the bump points of the ``[power]`` table, with each instance's power from a
sign-off power table and the macros' analysis powers added, as sign-off adds
them. It runs in openroad, whose solver the sign-off uses: the router's own
solver read 3.18% and 2.97% on 1.1's layout, against the sign-off's 2.76% and
2.59%. M8 and M9 take M7's 0.401 ohm a square, as in the sign-off's drop run.
On release 1.1's routed layout with its own power table the estimate reads
2.760% and 2.588% at the same macros as the sign-off. It stops on a missing
file, an unparsed line, an instance on one side only, or a net without feed
points.

Cause
-----

The worst places are macros with no bump column of the net above them:
``g_dir_ram[1]`` and ``g_dir_ram[3]`` for VDD (under a ground column),
``g_dir_ram[0]`` and ``g_dir_ram[2]`` for VSS, and ``u_state_ram`` for both.
A macro's M8 straps lie on its bars and ended at its edge, so the rows' M8
straps beside it, which carry current sideways from the bump columns, never
reached it, and all its current came down its M9 straps from their ends. On
1.1 the 5.4 mA of ``g_dir_ram[3]`` on VDD entered through its top edge alone.
The grid builder also leaves out the whole stack onto the bars wherever an M9
strap covers a macro only in part (616 stacks at the edges of the directory,
payload, command state and one ITag macro), and at the state and payload
macros that strap is the one under the ground bump.

Fix
---

Two settings that only the grade's settings switch on (commit 04603c6);
release 1.0 builds the same grid as before, and its final DEF stays
byte-identical.

- ``m8_macro_join``: a rows' strap cut by a macro stops 0.6 um further out and
  jogs onto the macro's strap on the nearest bar of its net. The first routed
  layout with the joins left 235 M8 min-step markers where a jog's edge fell
  within 0.04 um of the strap's edge, so such bars are passed over. The
  sign-off of the next layout (run grade-signoff-2) then found 25 markers of
  M8.S.5 (80 nm beside an edge of 80 to 120 nm) where joins of the two nets on
  neighbouring bars ran side by side 0.064 um apart into their jogs, so of two
  such joins at one macro side only the lower is made: 495 joins remain, and
  380 are left out.
- ``m8_m9_crossing_vias``: a second pass of the grid builder puts M8 to M9 vias
  at every crossing of one net still without one.

A third change, two more cuts from M5 to M6 in each macro stack, took the
estimate down another 0.2 points but repeats the pads' small notches, which
no DRC run has judged, so it is left off (``macro_stack_m6_cuts`` 1).

Results
-------

Estimates on the placed grade without spares used 1.1's cell powers spread by
cell type and scaled by 1.15; the routed estimate uses the power table of
grade-signoff-1.

============================ ================ ================ ================ ================
figure                       grade, 1.1 grid  joins            joins, vias      routed, joins
                             (grade-signoff-1 (estimate,       (estimate,       and vias
                             and estimate)    placed)          placed)          (estimate)
============================ ================ ================ ================ ================
drop VDD                     3.03%, 3.04%     1.64%            1.47%            1.47%
drop VSS                     2.89%, 2.89%     1.84%            1.81%            1.96%
worst VDD                    g_dir_ram[3]     g_cursor_ram[3]  g_cursor_ram[3]  g_cursor_ram[3]
worst VSS                    u_state_ram      g_cursor_ram[1]  g_cursor_ram[1]  g_cursor_ram[2]
============================ ================ ================ ================ ================

The cursor macros are now the worst. They are small (14.6 x 6 um) and draw
about as much as a directory macro, so their drop sits in their own stacks.
Run grade-signoff-2, with all 875 joins, read 1.47% and 1.97% at sign-off,
as the estimate did, and failed only DRC on the joins. The layout with 495
joins is signed off in run grade-signoff-3.

Open
----

The drop rests on the assumed 50 um bump grid and the typical-only macro
views, as for 1.0.
