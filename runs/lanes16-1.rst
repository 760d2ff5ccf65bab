lanes16-1: the completion matcher at 16 lanes
=============================================

The RTL frozen at 103b361, unchanged at commit 7079d87, built once with
``MATCH_LANES`` = 16 and nothing else changed. The synthesis script takes the
override from ``SYNTH_PARAMETERS``, and ``make lanes16`` (``scripts/lanes16.mk``)
runs on four pinned cores into ``build/lanes16``:

- synthesis of the flat netlist, and of the build that keeps each unit a module,
  at 16 lanes and again at 32 with the same script;
- the layout flow's floorplan, power grid, scan replacement, global placement,
  scan stitching and detailed placement on the 16-lane netlist, in the outline
  fixed at the freeze (257.04 x 160.65 um die);
- the testbench with every run of the sign-off's bench, built with Verilator
  from a copy of its top that instantiates the agent with the override.

The 32-lane placement is the frozen design's flow run of commit cb6baf0, whose
derived outline is the fixed one. The 32-lane bench figures come from
``signoff run --only design,bench`` on the same checkout as the 16-lane runs. Without the override
the synthesis script still writes the flow's netlist, reference and stages
byte for byte.

Cells by unit
-------------

At 32 lanes the build by unit gives every unit the count of the Plan, section
Size. The glue here also holds the two reset synchronizers (8 cells), which the
Plan's total of 57,908 leaves out.

=================================== ======== ======== =======
after synthesis, units kept apart   32 lanes 16 lanes saved
=================================== ======== ======== =======
intake and directory                3,617    3,584    33
range splitter                      13,341   13,333   8
ITag allocation and message build   10,085   10,107   -22
completion matcher                  13,491   12,806   685
retirement and timeout              10,710   10,911   -201
register port and BIST              6,592    6,603    -11
top-level glue                      80       84       -4
total                               57,916   57,428   488
=================================== ======== ======== =======

The flat netlist that the layout takes has 57,785 cells at 32 lanes and 57,130
at 16, 655 fewer. In the flat netlist only registers, clock gates and macro
wrappers keep their unit's instance name (about 15,000 of the placed cells),
while logic cells and the buffers that placement adds have plain names. The
placed counts below therefore give each unnamed cell the unit that holds most
of the loads it drives, through other unnamed cells, or of its drivers when it
drives only ports. About 2,800 of them drive more than one unit. On the flat
synthesized netlists the same rule gives the matcher 14,484 and 13,806 cells.

=================================== ======== ======== =======
after detailed placement            32 lanes 16 lanes saved
=================================== ======== ======== =======
intake and directory                4,372    4,383    -11
range splitter                      14,339   14,390   -51
ITag allocation and message build   10,036   10,121   -85
completion matcher                  15,378   14,613   765
retirement and timeout              11,047   11,203   -156
register port and BIST              6,466    6,519    -53
top-level glue                      395      406      -11
logic, macros and buffers           62,033   61,635   398
taps and end caps                   6,143    6,143    0
total                               68,176   67,778   398
=================================== ======== ======== =======

Only the matcher gets smaller, by about 5%. The row register with its free
and push flags (held inside the lanes), the retirement FIFO, the vector and
free counts and the macros' write data stay 32 entries wide at any lane count.
What goes is the update logic of sixteen entries, net of the two-way select of
the entry that each remaining lane now updates, and the five-cycle frame's
counter adds three flops. The other units move by up to about 200 cells
either way between builds of the same RTL, which is the spread of synthesis
and repair, not the lanes.

Layout and timing
-----------------

=========================================== ============= =============
figure                                      32 lanes      16 lanes
=========================================== ============= =============
cells after synthesis, flat                 57,785        57,130
cell area at the floorplan (um2)            8,788.0       8,722.6
utilization at the floorplan                52.0%         51.8%
scan flops, chains                          14,802, 16    14,805, 16
chain lengths (flops)                       925 to 926    925 to 926
setup WNS / TNS after global placement (ps) +41.3 / 0     +60.7 / 0
placed standard cell area (um2)             10,244.7      10,233.8
placed design area (um2)                    21,564        21,553
setup WNS / TNS after placement (ps)        +32.4 / 0     +37.6 / 0
hold WNS after placement (ps)               +14.2         +14.0
=========================================== ============= =============

Timing is the detailed placement stage's own report, at the slow corner with
ideal clocks and wires estimated from the placement. The worst 16-lane path
runs in the splitter, from ``capture_size`` to ``write_back_page``
(+37.5 ps). The worst path into the matcher's registers has +98.6 ps at 32
lanes and +85.6 ps at 16, from the completion vector to its bit count in both.

Bench
-----

Every run of the bench passed at 16 lanes, with no failed assertion, in the
sign-off's Verilator options and again through ``make lanes16-bench``. That
target was seen to fail on a workload run cut short by its watchdog
(``+max_cycles=2000``) and on an unknown test name.

=============================================== ========== ==========
figure                                          32 lanes   16 lanes
=============================================== ========== ==========
runs passed                                     11 of 11   11 of 11
cycles per message (workload)                   4.000      5.000
cycles per completion (workload)                4.000      5.000
``rp_desc_valid`` low in the window             6,000 of   8,000 of
                                                8,000      10,000
``rp_cpl_ready`` low in the window              6,000 of   8,000 of
                                                8,000      10,000
RTL bound from completion taken to release      5 cycles   6 cycles
freed ITag 7 to its next descriptor (ranges)    24 cycles  25 cycles
C2, completion taken to ITag 5 reused           19 cycles  24 cycles
BIST cycles                                     6,411      6,411
=============================================== ========== ==========

The workload printed, at 16 lanes::

   completions never queued for long (longest run 8), rate over the window
   window: descriptors 400 to 2400, cycles 8950 to 18950, 2000 completions
   window: at least 159 pieces over 15 functions waiting; rp_desc_valid low 8000 and rp_cpl_ready low 8000 of 10000 cycles
   FIGURE cycles_per_message 5.000
   FIGURE cycles_per_completion 5.000

The matcher's assertions held in every run: each accepted completion reaches
its release exactly ``RELEASE_DELAY`` cycles later, and ``RELEASE_DELAY`` is at
most 6. It is 6 at 16 lanes, so the free bound sits exactly at the
requirement's six cycles, against 5 at 32. The reference model found no descriptor
on an ITag still held, the ranges test saw the freed ITag on the next
descriptor, and C2 saw ITag 5 reused well inside its bound of 40 cycles.

The five-cycle frame slows the messages as well as the completions. The
allocator's row operation, which writes the ITag entry before its descriptor
is handed to the message builder, has one slot in each frame like the
completion, so with 159 pieces waiting a descriptor still left only once in
five cycles. At 16 lanes the completions could not queue at the port, because
the device answers only what was sent, so the bench took their rate over the
window. The port itself was ready one cycle in five.

Conclusion
----------

Sixteen lanes save 655 cells after synthesis (1.1%), 398 after placement and
11 um\ :sup:`2` of placed area, and leave utilization at 51.8% in the fixed
outline. They cost a fifth of the throughput on both ports, 5.0 cycles per
message and per completion against the limit of 4.0 for each. ``MATCH_LANES``
stays at 32.

Not run
-------

The 16-lane layout stopped at detailed placement, with no clock tree, routing,
sign-off timing, drop analysis or GDS. The equivalence check, the early
sign-off, the floorplan and scan check, coverage, mutants and the four-state
run were not made on the 16-lane build. The bench ran once with seed 1 per
run, as the sign-off runs it. The placed counts by unit rest on the fan-out
rule above, not on names, and the script that applies it is not in the
repository.
