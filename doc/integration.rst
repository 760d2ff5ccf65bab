Invalidation agent integration
==============================

The I/O die takes the invalidation agent as a hardened macro, one in each of its
eight root complexes, between the IOMMU on its west side and the root port's TLP
arbiter on its east side. The block is flat and complete. It holds its own clock
trees, its 14 SRAM macros, the BIST collars and 16 scan chains, and its supply
grid up to M9. The die provides the clocks, the resets, the test controls, the
bumps over the block and the process and thermal monitor that sits inside the
block's outline.

The measured figures stand in one table (section Figures), each with the run
that made it.

Releases
--------

Release 1.1 is an ECO on the routed layout of release 1.0. Every cell of 1.0
stays where it was, and the outline, the pins and their order are unchanged,
so a die floorplan and abstract made for 1.0 hold for 1.1. Release 1.2 is a
faster grade of 1.1 for the die's next revision, with ``clk`` at 1.0 GHz, laid
out anew in the same slot: its outline and all 511 pins of its abstract are
those of 1.1, but every cell, the clock tree and the grid below M9 are its own.
Release 1.3 is a revision of 1.2 in metal and vias alone: every cell, fill
cell and clock tree of 1.2 stays as built, and only M1 to M3 and V1 and V2 of
its layout change (section Masks of release 1.3). Release 1.4 is a low-power
grade with the function of 1.3, its register and macro clocks gated, laid out
anew in the slot of 1.2 (section Release 1.4).

Every release has the mends of three faults (Design review, section Found
after release 1.4), and each is laid out with them in its own slot: 1.0 anew
with the pins of its abstract, 1.1 as its ECO on that layout, 1.2 anew, 1.3 as
its edit on that layout, and 1.4 as before. The abstracts are unchanged, so a
die floorplan made for an earlier layout of a release holds, but its Liberty
models, GDS, netlist and SPEF are those of the new layout and must replace the
earlier ones. The tags ``v1.0``, ``v1.1``, ``v1.2``, ``v1.3`` and ``v1.4``
mark earlier layouts without the mends, and ``v1.4.1`` the layout of 1.4 that
stands, at an earlier commit.

============================= =================== ====================== ======================= ============================ ======================
                              release 1.0         release 1.1            release 1.2             release 1.3                  release 1.4
============================= =================== ====================== ======================= ============================ ======================
tag                           ``v1.0.1``          ``v1.1.1``             ``v1.2.1``              ``v1.3.1``                   ``v1.4.2``
``clk`` in func and mbist     1.111 ns (900 MHz)  1.111 ns (900 MHz)     1.000 ns (1.0 GHz)      1.000 ns (1.0 GHz)           1.000 ns (1.0 GHz)
``AGENT_ID``                  0x49410100          0x49410101             0x49410102              0x49410103                   0x49410104
TIMEOUT reset value, ticks of 0x4000 (16,384)     0x4000 (16,384)        0x4000 (16,384)         0x471C (18,204)              0x471C (18,204)
1,024 ``clk`` cycles
TIMEOUT reset time            18.6 ms             18.6 ms                16.8 ms                 18.6 ms                      18.6 ms
``iommu_snoop_valid`` to      one gate within the no path                no path                 no path                      no path
``iommu_cmd_ready``           cycle
spare cells                   none                972 in 81 groups       960 in 80 groups        951 free, 9 in use           984 in 82 groups
masks changed                                     metal and base         all, a new layout       M2, M3, V1, V2               all, a new layout
views                         ``views/``          ``views/release-1.1/`` ``views/release-1.2/``  ``views/release-1.3/``       ``views/release-1.4/``
hand-off folder               ``build/handoff``   ``build/handoff_eco1`` ``build/handoff_grade`` ``build/handoff_grade_eco1`` ``build/handoff_lp``
============================= =================== ====================== ======================= ============================ ======================

For the die, 1.1 changes three things. The abstract's pins and outline are
those of 1.0, which ``make views-check`` compares shape by shape (511 pins
equal). The arc from ``iommu_snoop_valid`` to ``iommu_cmd_ready`` is gone from
both Liberty views, and no input reaches an output in any mode at either
corner (``make io-paths`` on the 1.1 layout), so the IOMMU may make its snoop
valid depend on command ready without a loop in timing. ``iommu_cmd_ready`` now
times like every other output, from the clock, and the 20% of the period that
the two IOMMU budgets leave is no longer needed for it. Its clock-to-output in
the 1.1 models is 640.9 ps at the slow corner and 337.3 ps at the fast one,
against 647.6 ps and 352.0 ps in 1.0 (run mends-1). Last,
software reads 0x49410101 from AGENT_ID and can tell the releases apart.
Behaviour at every port is otherwise the same (Interface, section Commands).

The spares are for a later change in metal and vias alone. Every register
and gate of 1.1 has a group within 17.8 um on the layout of run mends-1 (Plan,
section Spare cells), and the hand-off lists each spare with its master, group
and place (``invalidation_agent_spares.json``). A fix connects a group's
inputs, which are tied low through the group's own tie cell, and its outputs,
which are open.

For the die, 1.2 takes the slot of 1.1. Its abstract has the outline and all
511 pins of 1.1's on the same layers, in the same places and order, the M9
supply straps among them, and the same monitor site and corridor (``make
grade-floorplan`` compares the floorplan's abstract, and ``make
grade-checks`` the hand-off's). What changes for the die is timing. The grade
runs ``clk`` at 1.000 ns in func and mbist, its hand-off SDCs give every port
budget and the ``rst_n`` and crossing bounds at that period, and its Liberty
models are those of its own layout, so the die must take the grade's views
and SDCs and not 1.1's. Its clock tree is its own too, so the insertion delay
that the die balances to is the grade's (figures table). Its power is higher
and its drop lower, because its grid is stronger below the M9 straps. Software
reads 0x49410102 from AGENT_ID, and must scale TIMEOUT to the grade's clock:
the reset value of 0x4000 ticks of 1,024 cycles is 16.8 ms at 1.0 GHz.

The grade's ports, against 1.1's, in their Liberty models (ps, counted from
the block's clock pin, so the insertion delay is in each figure; run mends-1
for all three). At 1.0 GHz an IOMMU output has 600 ps inside the block after
the mean clock arrival, and a root-port output 500 ps.

=========================== ==================== ============== ============== ==============
port                        arc                  release 1.1    release 1.2    release 1.3
=========================== ==================== ============== ============== ==============
``iommu_cmd_valid``         setup, slow          316.1          184.5          244.1
``iommu_cpl_ready``         setup, slow          238.4          212.1          212.1
``rp_desc_ready``           setup, slow          185.1          128.3          128.3
``rp_cpl_valid``            setup, slow          177.4          169.1          228.7
``iommu_cmd_ready``         clock to out, slow   640.9          619.9          619.9
``iommu_cpl_valid``         clock to out, slow   625.9          633.9          633.9
``iommu_snoop_ready``       clock to out, slow   626.8          641.7          641.7
``rp_desc_valid``           clock to out, slow   532.0          449.5          449.5
``rp_cpl_ready``            clock to out, slow   637.0          553.5          553.5
``iommu_cpl_valid``         min out, fast        226.9          222.2          222.2
``reg_ack``                 clock to out, slow   264.2          285.3          285.3
=========================== ==================== ============== ============== ==============

Release 1.3 takes the slot of 1.2 and its abstract unchanged: the hand-off LEF
of 1.3 is byte for byte that of 1.2 (``make grade-eco-checks`` compares its
pins and outline). Its Liberty models differ from 1.2's by at most 0.01 ps on
every port arc but three, at either corner (run mends-1). The setup of
``iommu_cmd_valid``, ``iommu_snoop_valid`` and ``rp_cpl_valid`` is 59.6 ps
longer at the slow corner and 22.3 ps longer at the fast one, because these
inputs reach bit 0 of the registered read value, which the edit takes through
a spare OR2. The die's timing to 1.2 therefore holds for 1.3 except at those
three inputs, which must be timed with 1.3's models. Its scan chains and its
clock trees are those of 1.2. Its hand-off SDCs equal 1.2's but for the clock
arrival at the slow corner, where another register is the one nearest the
mean. The early and late arrivals written in move by 0.9 ps in func and mbist
and by 1.4 ps in shift, in opposite directions, so their midpoint stays within
0.01 ps of 1.2's. Software reads 0x49410103 from AGENT_ID, and TIMEOUT resets
to 0x471C, 18,204 ticks, which is 18.6 ms at 1.0 GHz as 0x4000 was at 900 MHz.
Nine of the grade's spares are in use (listed with their functions in the
hand-off's ``invalidation_agent_spares.json``), and 951 are left for a later
change.

The masks of 1.3 that differ from 1.2's, from the comparison of the two GDS
files of run mends-1 layer by layer (``invalidation_agent_masks.txt`` in the
hand-off):

===== ======= ==================================================
layer GDS     change
===== ======= ==================================================
M2    20/0    2.46 um2 of XOR: new wires, and old ones cut
V1    21/0    0.017 um2: vias onto the pins of the edit
V2    25/0    0.051 um2
M3    30/0    2.53 um2
===== ======= ==================================================

Every other layer is the same in both files, M1 among them (the new V1 vias
sit inside the cells' M1 pins), as are the base layers and the 534,844 fill
cells. There is no metal fill.

Release 1.4
-----------

For the die, 1.4 takes the slot of 1.2. Its abstract has the outline, the 511
pins and the M9 straps of 1.2's (``make lp-checks`` compares them), but every
cell, the clock tree and the grid below M9 are its own, so the die must take
1.4's views and SDCs. Software reads 0x49410104 from AGENT_ID, and TIMEOUT
resets to 0x471C as in 1.3. Every port behaves as in 1.3, cycle for cycle.

What changes is power. The sustained workload at 1.0 GHz, TT, with the
layout's parasitics (run mends-1 for 1.2 and 1.3, lp-5 for 1.4):

=============================== =========== =========== ===========
figure                          release 1.2 release 1.3 release 1.4
=============================== =========== =========== ===========
power (mW)                      73.5        73.5        35.8
macros (mW)                     54.4        54.4        27.3
flip-flops (mW)                 10.2        10.2        2.2
clock network (mW)              6.3         6.3         3.9
logic (mW)                      2.5         2.5         2.5
clock insertion, SS / TT / FF   215 / 160   215 / 160   232 / 171
(ps)                            / 129       / 129       / 138
static drop, worst rail (%)     2.23        2.23        0.87
=============================== =========== =========== ===========

The macro part of the saving rests on the kit's macro model, which charges
1.345 pJ on every clock edge of every macro, whether its chip enable is high
or not. 1.4 stops the macro's clock in every cycle in which its chip enable is
low, so in that model the macros' power falls by half. A compiled SRAM that
gates its own clock inside on a low enable would save less, and the die's
power budget should take 1.4's macro figure as an upper bound of the saving.
The analysis powers per macro of the requirements stay added in full.

The ports in 1.4's Liberty models, beside 1.2's and 1.3's (ps, from the
block's clock pin; run mends-1 for 1.2 and 1.3, lp-5 for 1.4):

=========================== ==================== ============== ============== ==============
port                        arc                  release 1.2    release 1.3    release 1.4
=========================== ==================== ============== ============== ==============
``iommu_cmd_valid``         setup, slow          184.5          244.1          164.8
``iommu_cpl_ready``         setup, slow          212.1          212.1          169.1
``rp_desc_ready``           setup, slow          128.3          128.3          96.1
``rp_cpl_valid``            setup, slow          169.1          228.7          113.4
``iommu_cmd_ready``         clock to out, slow   619.9          619.9          631.3
``iommu_cpl_valid``         clock to out, slow   633.9          633.9          651.6
``iommu_snoop_ready``       clock to out, slow   641.7          641.7          625.7
``rp_desc_valid``           clock to out, slow   449.5          449.5          524.9
``rp_cpl_ready``            clock to out, slow   553.5          553.5          549.1
``iommu_cpl_valid``         min out, fast        222.2          222.2          221.7
``reg_ack``                 clock to out, slow   285.3          285.3          309.9
=========================== ==================== ============== ============== ==============

The arcs are those of 1.4's own layout and tree. Against 1.2 the largest moves
are the clock-to-output of ``rp_desc_valid`` (75 ps more) and the setup of
``rp_cpl_valid`` and ``iommu_cpl_ready`` (56 and 43 ps less). The minimum
clock-to-output of ``iommu_cpl_valid`` at the fast corner is 0.5 ps less, and
every port budget check of the sign-off passes (run lp-5). The models agree
with the flat timing of the routed block within 0.5 ps over the 24 ports and
arcs compared at each corner (``make lp-handoff-compare``).

Outline and orientation
-----------------------

The block's outline is 257.04 x 160.65 um, and its core is 254.88 x
158.49 um. The outline was fixed at RTL freeze (Plan, section Size), so later
layouts keep it.

The block was built and signed off in R0. In R0 every pin lies on the kit's
standard tracks (M4 and M5 at a 48 nm pitch, M6 and M7 at 64 nm). With the
die's tracks at the kit's offsets, the block must be placed on a 0.192 um grid
to keep its pins on them. MX, MY
and R180 keep every layer's direction too, but the outline is not a whole
number of both pitches in either direction. Mirrored, the pins of one of the two
layers on each affected edge fall between the die's tracks, so we recommend R0
and have not tried the others. A quarter turn is not allowed, because every
wire and pin of the block would then run against the die's preferred
directions.

Pins
----

All 509 signal pins lie on the block's edge. M4 pins are 84 x 24 nm, M6 pins
69 x 32 nm, M5 pins 24 x 84 nm and M7 pins 32 x 69 nm. The table below is read
from the routed layout, with positions along the edge from the south-west
corner.

====================== ====== ====== ============ ================================================
interface              pins   edge   layers       position
====================== ====== ====== ============ ================================================
IOMMU commands         130    west   M4, M6       data 37.4 to 123.6 um
IOMMU snoops           34     west   M4, M6       data 2.0 to 71.4 um
IOMMU completions      34     west   M4, M6       data 48.2 to 158.6 um
root-port descriptors  130    east   M4, M6       62.2 to 109.8 um, between the ITag macros
root-port completions  66     east   M4, M6       49.9 to 110.7 um
register port          77     north  M5, M7       handshake and address 77.3 to 85.9 um from the
                                                  west, ``reg_wdata`` spread over 3.8 to 255.0 um
``clk``                1      north  M5           139.3 um
``cfg_clk``            1      north  M7           77.7 um
``rst_n``,             3      north  M5           77.4 to 77.7 um
``cfg_rst_n``,
``test_mode``
``scan_en``            1      north  M5           88.9 um
``scan_in``,           32     north  M5, M7       17.2 to 235.6 um, above the ends of each chain
``scan_out``
``VDD``, ``VSS``       142    face   M9           straps over the whole height (Power)
====================== ====== ====== ============ ================================================

The valid and ready pins of each IOMMU and root-port port sit near the middle
of the edge (56.8 to 79.2 um). Every layout of a release copies its pins from
the release's abstract, and each later release from the one whose slot it
takes, so the pins stay where they are. The abstract LEF of the hand-off is
the reference for the die's router.

The block routes its signals on M1 to M7 and uses M8 and M9 for its grid, so no
wire of the die may cross the block. The only openings are the monitor site and
its corridor below.

Monitor site
------------

The process and thermal monitor is 12 x 12 um, centred at 60% of the width and
40% of the height (154.224, 64.26 um), with a 3 um halo. The block keeps the
whole 18 x 18 um square (145.224 to 163.224 um in x, 55.26 to 73.26 um in y)
free of its cells and of its wires on M1 to M4. The layout has a hard placement
blockage, no rows and routing blockages on M1 to M4 there, and the routed
layout was checked for cells and wires inside it (figures table).

The block does use the layers above M4 over the site. Its signal wires cross it
on M5 to M7, and the M8 and M9 straps of its grid run over it. For the
monitor's own connections the block keeps a corridor free on M5: a routing
blockage 0.48 um wide (153.44 to 153.92 um in x, ten M5 tracks) runs from the
block's south edge up through the site to its top edge at 73.26 um. It lies
between two M9 strap columns, so no via stack of the grid stands in it. The
monitor's wires leave its pins on M1 to M4 inside the site, go up to M5 in the
corridor and run south to the die outside the block. The abstract leaves the
corridor open on M5 and the site open on M1 to M4, and the floorplan check
holds both.

Clocks
------

============= ========= ========== =================================================
clock         period    mode       notes
============= ========= ========== =================================================
``clk``       1.111 ns  func       core clock, 900 MHz (releases 1.0 and 1.1)
``clk``       1.000 ns  func       core clock, 1.0 GHz (release 1.2)
``clk``       1.111 ns  mbist      the BIST runs at speed (1.000 ns in release 1.2)
``clk``       10 ns     shift      scan shift and capture, every flop on ``clk``
``cfg_clk``   10 ns     func,      register port, asynchronous to ``clk``, held at 0
                        mbist      in shift
============= ========= ========== =================================================

Each clock enters on the north edge and drives its own tree. The SRAM clock
pins hang on leaves of the register tree (Plan, section Clocks). In shift the
test clock mux clocks the 78 register-port flops from ``clk``.

The Liberty views count every setup, hold and clock-to-output arc from the
block's ``clk`` and ``cfg_clk`` pins, so the insertion delay inside the block
is part of each arc. The clock pins also carry the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a tree builder
can read to balance the pin. The port budgets of the constraints count from
the mean clock arrival at the block's registers (the figures table gives it at
each corner). The budgets therefore hold in the die only when the die clocks
the neighbours' registers at that same time, which means the die's tree must
reach the block's clock pin earlier than its own flops by the block's
insertion delay.

Resets
------

Each clock domain has one active-low asynchronous reset. It asserts at once,
releases through a two-flop synchronizer and then passes two more flops, so the
logic behind it sees a synchronous reset that reaches it within four edges of
its clock. The clock must therefore run while its reset is low. After
power-up the two resets can be asserted and released in any order. The
Interface specification,
section Resets, gives the exact behaviour, which in short is:

=============== =================================================================
reset alone     effect
=============== =================================================================
``rst_n``       Every core unit returns to idle and accepted commands get no
                completion. Every function is disabled and the registers return
                to their reset values. The directory is rewritten to all ones in
                256 cycles, and every ``clk`` port keeps ready and valid low until
                that sweep ends. A register access waits for its ``reg_ack``
                until the core is out of reset.
``cfg_rst_n``   The register handshake returns to idle and ``reg_ack`` falls. An
                access that the core had begun is finished there, and no core
                state changes.
=============== =================================================================

At power-up we expect the die to hold both resets low while both clocks run,
then release them. At power-up, ``rst_n`` is released no earlier than four
``cfg_clk`` edges after ``cfg_rst_n`` has gone low. Traffic can start when the ports raise ready again, after
the 256-cycle sweep, and the first register access can be made as soon as
``cfg_rst_n`` is high, since it waits for the core by itself. In
``test_mode`` the synchronizers are bypassed and the tester drives both resets
directly.

Modes and their constraints
---------------------------

======= ============= ============== ========================= ==========================
mode    ``test_mode`` ``scan_en``    clocks                    constraints
======= ============= ============== ========================= ==========================
func    0             0              ``clk`` 900 MHz,          ``constraints/func.sdc``
                                     ``cfg_clk`` 100 MHz
mbist   0             0              as func                   ``constraints/mbist.sdc``
shift   1             1 to shift,    ``clk`` 100 MHz,          ``constraints/shift.sdc``
                      0 to capture   ``cfg_clk`` held at 0
======= ============= ============== ========================= ==========================

In use the die ties ``test_mode`` and ``scan_en`` to 0, or drives them from
its test controller. The mbist mode is the functional setup while the BIST
controller owns the macros, which a register write starts (BIST description).
Its constraints are those of func with the controller's active register held
at 1. The shift mode leaves ``scan_en`` free, so that shift and capture paths
are both timed. The scan description gives the chains.

The constraints in ``constraints/`` source ``constraints/common.sdc`` and the
sign-off's procedures that find the mean clock arrival. The hand-off copies of
the three modes stand alone, with the arrivals of the routed layout written in
as numbers.

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival at
the block's registers, that the die's wires and the neighbour may take. The
block was signed off with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF
on every output.

================================ =========== ============================== ==================
ports                            clock       outside, setup                 outside, hold
================================ =========== ============================== ==================
``iommu_*``                      ``clk``     40% of the period (444 ps)     0 ps
``rp_*``                         ``clk``     50% (555 ps)                   0 ps
``reg_*``                        ``cfg_clk`` 50% (5 ns)                     0 ps
``scan_in``, ``scan_out``        ``clk``     50% (555 ps)                   0 ps
``rst_n``                        none        one ``clk`` period from the    no removal check
                                             pin into the block
``cfg_rst_n``                    none        one ``cfg_clk`` period         no removal check
every port, in shift             ``clk``     40% of 10 ns (4 ns)            0 ps
================================ =========== ============================== ==================

The rows above the last are those of func and mbist. A neighbour must deliver
an input to the block's pin within its budget after the clock edge, and may
take the same share of the period for an output of the block, which the block
drives by 60% of the period (IOMMU) or 50% (root port). For hold the budgets
are 0 ps. An input may change at the clock edge but not before it, and an
output is only promised not to change before the edge, so the hold time of a
neighbour's register must be met outside the block.

In release 1.1 no path is combinational. In release 1.0 one is: a gate term
pulls ``iommu_cmd_ready`` low in a cycle in which a snoop is offered and not
taken, although the command port is never ready then anyway (Interface,
section Commands). That path from ``iommu_snoop_valid`` gets the 20% of the
period that the two IOMMU budgets leave, and it holds one gate, so with 1.0 the
IOMMU must accept that ready depends on its own snoop valid within the cycle.

The register port's crossings are a four-phase handshake with synchronizers on
its levels, so ``cfg_clk`` may have any phase against ``clk``.

Power
-----

The block's supply pins are its M9 straps, 0.96 um wide, 71 for each net,
VDD and VSS alternating every 1.8 um across the whole width and running over
the full core height. Under them, M8 straps run over the rows and over every
macro's supply bars, and stacked vias join them down to the cell rails and to
the macros' M4 pins (Plan, section Floorplan).

The die's bump map was not given, so the drop analysis assumed one. Bumps stand
on a 50 um grid for each supply, with power and ground columns 25 um apart and
the grid centred on the block. Over this outline that is 15 VDD bumps in 5
columns and 18 VSS bumps in 6 columns, in rows at 30.3, 80.3 and 130.3 um.
Each 16 um pad feeds every strap of its net beneath it. The feed points stand
in the sign-off configuration and are generated from the final layout by
``flow/power_sources.py``.

With that feed the block's static drop is within the specification's 3% per
rail (figures table). The drop counts from the bump pads, so the die's own drop
in the bumps, the package and its grid adds to it, and the 3% has to be shared
between the two levels. The margin left to the die is small. A bump map that
feeds the straps less densely than the one above raises the block's own share,
so the die's map must give each supply at least one pad every 50 um in both
directions, placed over the block as above, or the drop must be computed again
with the die's map.

Figures
-------

Each figure names the run that made it. Run mends-1 is the sign-off of the
new layouts with ``--record``, and the table gives its figures for releases
1.0, 1.1 and 1.2, with the project's own checks of each release on the same
layout.

================================================= ============================ ============================ ==============================
figure                                            release 1.0 (mends-1)        release 1.1 (mends-1)        release 1.2 (mends-1)
================================================= ============================ ============================ ==============================
setup slack, worst of modes and corners           +39.5 ps                     +33.8 ps                     +44.1 ps
hold slack, worst of modes and corners            +10.0 ps                     +9.8 ps                      +9.7 ps
``clk`` mean arrival, slow corner                 215.7 ps                     215.7 ps                     214.0 ps (1)
``clk`` mean arrival, fast corner                 127.0 ps                     127.0 ps                     128.4 ps (1)
``clk`` late arrival at port registers, slow      227.2 to 242.2 ps            227.3 to 242.4 ps            224.0 to 237.3 ps
``clk`` late arrival at port registers, fast      131.5 to 144.7 ps            131.7 to 144.8 ps            130.9 to 145.9 ps
``cfg_clk`` mean arrival, slow corner             84.1 ps                      84.1 ps                      not measured
``cfg_clk`` mean arrival, fast corner             49.4 ps                      49.4 ps                      not measured
``cfg_clk`` late arrival at port registers, slow  91.9 to 93.9 ps              91.9 to 93.9 ps              96.5 to 98.5 ps
``cfg_clk`` late arrival at port registers, fast  52.9 to 54.9 ps              52.9 to 54.9 ps              54.3 to 56.1 ps
``clk`` skew at 497 port registers                15.1 ps slow, 13.1 ps fast   15.1 ps slow, 13.1 ps fast   13.4 ps slow, 15.0 ps fast
``cfg_clk`` skew at 69 port registers             2.0 ps slow, 2.0 ps fast     2.0 ps slow, 2.0 ps fast     2.0 ps slow, 1.8 ps fast
clock pin slew at typical                         27.5 ps (limit 60 ps)        27.5 ps                      26.4 ps
static drop, VDD (estimate)                       2.74%                        2.74%                        1.76%
static drop, VSS (estimate)                       2.60%                        2.60%                        2.23%
power, sustained workload (estimate)              66.2 mW, 49.1 mW in macros   66.3 mW, 49.1 mW in macros   73.5 mW, 54.4 mW in macros
DRC rules broken beyond a stock block's           none, in 89 of 442 windows   none, in 89 of 442 windows   none, in 89 of 442 windows
cells in the monitor square                       none (floorplan check)       not checked again; the ECO   none (floorplan check)
                                                                               keeps 1.0's blockages
================================================= ============================ ============================ ==============================

(1) For the grade, the midpoint of the early and late arrival at the register
nearest the mean, as its hand-off SDCs give it, and not the mean over all
registers.

The mean arrival is the average, over the block's registers, of the midpoint
between early and late arrival, and the port budgets count from it. Late
arrivals include the 5% derate.

Hand-off views
--------------

``make handoff`` writes the views of release 1.0 from its final routed layout
into ``build/handoff``, and ``make handoff-views`` copies the LEF and the two
Liberty files into ``views/``, where they are committed as generated. For
release 1.1, ``make eco-handoff`` writes the same views from the ECO's final
layout into ``build/handoff_eco1``, with the list of spares beside them, and
``make eco-views`` copies its LEF and Liberty into ``views/release-1.1/``.
For release 1.2, ``make grade-handoff`` writes them from the grade's layout
into ``build/handoff_grade`` with its list of spares, and ``make grade-views``
copies its LEF and Liberty into ``views/release-1.2/``.
Each release's sign-off compares its committed views with those just built.

==================== ================================================ ======================================
view                 content                                          file in ``build/handoff``
==================== ================================================ ======================================
GDS                  the merged layout                                ``invalidation_agent.gds``
abstract LEF         outline, pins, M9 supply straps, obstructions on ``invalidation_agent.lef``
                     M1 to M8, the monitor site open on M1 to M4
                     and its corridor open on M5
Liberty              SS, 0.63 V, 100 C and FF, 0.77 V, 0 C            ``invalidation_agent_slow.lib``,
                                                                      ``invalidation_agent_fast.lib``
netlist              the final netlist with the stitched chains       ``invalidation_agent.v``
SPEF                 extracted parasitics at both corners             ``invalidation_agent_slow.spef``,
                                                                      ``invalidation_agent_fast.spef``
SDC                  func, mbist and shift, standing alone, one file  ``sdc/func_slow.sdc`` and so on
                     for each mode and corner
scan chains          every chain flop by flop, machine-readable       ``invalidation_agent_scan.json``
spares (1.1, 1.2)    each spare's name, master, group and place, and  ``invalidation_agent_spares.json``
                     each group's tie cell
==================== ================================================ ======================================

The Liberty views are timing models written from the routed layout with its
extracted parasitics and the func constraints, one corner in each session.
They hold the setup and hold of every timed input, the clock-to-output of
every timed output, pin capacitances, area and leakage. The inputs held by
case analysis (``test_mode``, ``scan_en``), the 26 unread reserved input bits
and the 22 constant bits of ``iommu_cpl_data`` have no arcs. The models carry
no clock uncertainty, so the die adds its own, and the 5% derate is folded
into their setup and hold checks only, so the die derates the delay arcs as
the block does. They model the func mode only. The
mbist and shift modes and the register port's crossings are not in them, and
the die times those from the netlist and SPEF with the mode's SDC.
``make handoff-compare`` times a few ports of each interface in the model and
in the routed block at both corners, and prints both side by side.
``make eco-handoff-compare`` does the same for 1.1 and
``make grade-handoff-compare`` for 1.2. On the layouts of run mends-1 the
models agree with their block within 0.9 ps at the slow corner and 0.5 ps at
the fast one over 25 ports and arcs in 1.0, within 1.0 and 0.5 ps over 24 in
1.1, and within 0.7 and 0.6 ps over 24 in 1.2.

The block's own hold slack at the fast corner is +10.0 ps in 1.0 and +9.8 ps
in 1.1 (run mends-1, figures above). A die that times the block flat, with its
own tree at the block's clock pins, can read hold inside the block a few ps
lower, so the die should time hold flat with the netlist and SPEF once its
clock tree is built, and not from the Liberty views alone.

Estimates
---------

These rest on models that are not sign-off quality, and the figures above that
depend on them are estimates:

- The SRAM macros have typical timing and power views only. Every path into and
  out of a macro is derated by 10% each way instead of being timed at the
  corner. No port arc of the Liberty views passes a macro, because every port
  is registered at once, but the block's own slack and the clock arrival at
  the macros rest on these views.
- The power and the static drop use the macros' typical power views and the
  assumed bump map.
- The DRC deck judges a sample of 89 of the block's 442 windows in each run.
