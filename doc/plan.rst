Invalidation agent plan
=======================

The invalidation agent sits in each of the eight root complexes of the I/O die,
between the IOMMU and the root port's TLP arbiter. The IOMMU sends it
invalidation commands (function, PASID, page range, global bit) and a copy of
every ATS Translation Request that it serves. The agent keeps a presence
directory of the PASIDs that each function has asked to translate, answers a
command at once when the function never asked for that PASID, and otherwise
cuts the page range into naturally aligned power-of-two Invalidate Requests.
Each request carries an ITag, and the command completes to the IOMMU once every
Invalidation Completion for it is in.

The block is ``invalidation_agent``, in ASAP7 at 900 MHz, with about 62,000
standard cells as placed and 14 SRAM macros, memory BIST and full scan. It is
laid out flat as one level. What is seen at its ports and registers is
specified in the interface specification.

Clocks, resets and modes
------------------------

=========== =========== ============ ============ ==========
clock       port        func         mbist        shift
=========== =========== ============ ============ ==========
``clk``     ``clk``     1.111 ns     1.111 ns     10 ns
``cfg_clk`` ``cfg_clk`` 10 ns, async 10 ns, async not used
=========== =========== ============ ============ ==========

``cfg_clk`` clocks only the register port's own side of the handshake. In
``shift`` (``test_mode`` and ``scan_en`` at 1) the test clock mux clocks those
flops from ``clk``, so every chain shifts on one clock and no lockup latch is
needed. In ``mbist`` the BIST controller's active register is 1, the collars
drive every macro pin and every functional port holds ready and valid low.

Each domain has one active-low reset. It is asserted asynchronously into a
two-flop reset synchronizer and released through it, and two plain flops follow
the synchronizer. The synchronizer's second flop is set directly by the reset,
so an assertion reaches the D pins of the first plain flops (``hard_stage`` and
``reset_stage``) through its set pin with no clock edge between, and those flops
capture it asynchronously; ``hard_reset`` and ``reset`` register it again, so
each pair is a two-flop synchronizer for the assertion, while the release comes
only through the synchronizer, two edges after the reset rises. The synchronous
reset that reaches the rest of the domain therefore both rises and falls on a
clock edge. An asynchronous assertion that fell just before an edge could
otherwise reach some of the 14,812 flops before their setup time and others
after it, and let an output register capture a half-reset word (for example
``iommu_cpl_valid`` at 1 with a zero tag). Since ``hard_stage`` and
``reset_stage`` sample the assertion each on its own, the core's two resets,
``core_hard_reset`` and ``core_reset``, can assert one cycle apart. In
``test_mode`` the synchronizer is bypassed so that the tester drives the reset,
and the same flop pairs capture both of its edges.

A core reset alone returns every core unit to idle. Accepted commands get no
completion, every function is disabled and the directory is rewritten to all
ones (every PASID present) by a sweep of 256 cycles, because devices keep their
cached translations across our reset. Every core port holds ready low from the
synchronized reset until the sweep ends. The register port waits with its
acknowledge until the core is out of reset.

A register port reset alone returns the handshake to idle. The core finishes any
access it had begun and no core state changes.

The ITag table is not cleared by a reset. Its entries can hold valid bits from
before the reset, or random ones after power-up, and a wrong vector bit from a
device could then complete another function's command. Enabling a function
therefore runs an init operation through the ITag row pipeline that writes zeros
to the function's whole row and clears its busy row, and the function reads as
enabled only once that write is done.

Units
-----

=========================== ============================================ ======================== ========
unit                        modules                                      memories                 cells
=========================== ============================================ ======================== ========
intake and directory        ``command_intake``, ``presence_directory``   directory, 4 x 256x64    4,000
range splitter              ``range_splitter``, ``function_queues``      cursors 4 x 64x28,       9,000
                                                                         payload 1 x 256x128
ITag allocation and         ``itag_allocator``, ``message_builder``                               8,000
message build
completion matcher          ``completion_matcher``, ``matcher_lane``     ITag table 4 x 64x256    14,000
retirement and timeout      ``command_retirement``, ``timeout_scan``     command state 1 x 256x32 6,000
register port and BIST      ``register_port``, ``register_file``,        all 14 through collars   9,000
                            ``bist_controller``, ``bist_collar``
=========================== ============================================ ======================== ========

The cell column is the first estimate, made before any RTL. The planned size
is the one measured by synthesis and placement, in the section on size below.

SRAMs, clock gates, the test clock mux and the synchronizers sit behind
wrappers (``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_cell``,
``reset_sync``), so that the units hold no kit cell and the test logic can be
changed in one place.

Memories
--------

Every macro is single-port, with one read or one write a cycle and no write
mask, so every partial update is a read followed by a write. The macros have a
typical timing view only, so their figures are estimates, and sign-off derates
them by 10%.

============= ===================== === ============ ==================================== ==========================================
memory        macro                 n   size (um)    addressed by                          holds
============= ===================== === ============ ==================================== ==========================================
directory     ``fakeram_256x64``    4   16.72 x 42.0 bank bucket[9:8], word {func,         presence bits, 64 buckets a word
                                                     bucket[7:6]}
ITag table    ``fakeram7_64x256``   4   33.25 x 46.8 function                             ITags 8m to 8m+7 in macro m, 32 bits each
range cursors ``fakeram7_64x28``    4   14.63 x 6.0  function                             next page, pages left, PASID, pv, global
command state ``fakeram7_256x32``   1   8.36 x 42.0  tag                                  function and timestamp
payload       ``fakeram_256x128``   1   16.72 x 84.0 tag                                  the command as received
============= ===================== === ============ ==================================== ==========================================

State that changes every few cycles is in flops because the macros have one
port: the queue links (256 x 8), queue heads and tails, the busy map (64 x 32),
the function enables, the outstanding count of each tag (256 x 6) and the live,
split-done and timed-out bits.

The command state and payload macros share a four-cycle frame. Commands are
written in three of its cycles, and the fourth is the only read slot. The
timeout scan reads command state in it and the splitter's head load reads the
payload in it. This is why the command port takes at most three commands in any
four cycles.

Floorplan
---------

The outline is a rectangle whose width is 1.6 times its height, at 52%
utilization when the floorplan is made. Utilization counts the standard cells
after scan replacement and the macros, over the core area. The plan's estimate
was about 7,560 um\ :sup:`2` of cells (6,600 before scan and about 960 for the
scan flops) and 11,140 um\ :sup:`2` of macros, which gives a core near
35,960 um\ :sup:`2`, about 240 x 150 um. The outline is derived again from the
synthesized netlist in the section on size, and fixed at RTL freeze.

Commands flow west to east and completions east to west, so the units are laid
out in that order. ASAP7's fakeram macros have all their pins on one vertical
edge (M4), and each macro is turned so that this edge faces its logic.

- West: the IOMMU pins, intake and directory. The four directory macros stand in
  two columns of two in the south-west, their pin edges facing a logic channel
  of about 20 um.
- Centre: splitter, function queues, retirement and the counters. The payload
  and command state macros stand in one column with their pins facing east, and
  the four cursor macros are stacked beside them. The register file and BIST
  controller sit under the north edge near the register pins.
- East: the four ITag macros stand in two columns, one pair in the north-east
  corner and one in the south-east corner, their pin edges facing a lane channel
  of about 34 um. At 32 lanes the channel holds the lanes, the row register and
  two collars on each side at about 60% density (a 27 um channel would have been
  near 73% before scan, clock and repair cells, with 1,040 macro pins entering
  it). The band between the pairs, about 52 um, takes the root-port pins, the
  requester ID lookup, the allocator and the message builder.
- The monitor keep-out is 12 x 12 um, centred at 60% of the width and 40% of the
  height, with a 3 um halo (18 x 18 um in all). It gets a hard placement
  blockage, no rows and routing blockages on M1 to M4. It falls at the west end
  of the east band, where the ITag macros would otherwise stand.

The IOMMU pins are on the west edge, the root-port pins on the east edge
between the ITag pairs, and the register port, clocks, resets, test and scan
pins on the north edge. Signals use M1 to M7.

The power grid has the kit's M1 and M2 rails, vertical M9 straps over them with
stacked vias down to the rails, and horizontal M8 straps. The macros' M4 supply
pins run parallel to M8, so a macro between two M8 straps would get no via (a
6 um tall cursor macro always would). Every macro therefore gets M9 straps
across it, at least two for each supply, with stacked vias down to its M4 pins.
The M9 straps are 0.96 um wide every 3.6 um over rows and macros alike, which
gives the 8.36 um wide command state macro two of each supply. Over the rows,
0.4 um M8 straps lie on a rail of their own net every 1.62 um, so the stacks
from the other net's rails beside them still pass, and over a macro an M8 strap
lies on each of its supply bars. A stack has at most four columns of cuts,
because wider ones left M7 and M5 pads wider than those layers allow.

The block's supply pins are the M9 straps. Static IR drop must stay within 3%
per rail, with the macro powers of the requirements (1.2 mW for each 256x64
and 64x256, 0.3 mW for each 64x28, 0.6 mW for the 256x32 and 2.0 mW for the
256x128) and the sustained workload's activity. The die's bump map is not part
of the requirements, so the drop is computed with bumps assumed on a 50 um grid
for each supply, power and ground columns 25 um apart and centred on the block,
each 16 um pad feeding the M9 straps of its net beneath it. The supply points
in the sign-off configuration are generated from the final DEF by
``flow/power_sources.py``. A denser or sparser bump map than this changes the
drop, whose margin is small (route-3: 2.76% on VDD, 2.59% on VSS).

Clocks
------

The clock enters at the north edge. The SRAM clock pins are taken off the
macro tree and balanced with the register tree, because a separate macro tree
clocked the SRAMs well ahead of their flops and cost many hold buffers on the
macro inputs. The tree is built for the flops alone, and each SRAM clock pin
then gets a BUFx12f of its own, fed from the net that drives the nearest leaf's
buffer. The macro is so clocked one buffer ahead of that leaf's flops, and its
pin load keeps the clock slew within 60 ps. After the tree the scan chains are
ordered by clock leaf, so that a shift step rarely runs into a leaf clocked
later. Clock wires are estimated on M5. Clock gates sit on the busy map rows, the queue links
and the outstanding counts, and take ``scan_en`` on their test enable.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the period is 1,111 ps, less 27 ps of
setup uncertainty and a 5% derate on cells and wires, early and late. A macro
read costs 218 ps plus 10% (240 ps) and a macro setup 55 ps, which leaves about
750 ps for the lane logic from the ITag macros to the row register, and for the
address, data and BIST mux into a macro.

Port inputs have 60% of the period (667 ps) on the IOMMU ports and 50%
(555 ps) on the root-port ports, so every port is registered at once and no
port input feeds a macro or a wide compare in its first cycle. In release 1.0
one combinational path runs from an input to an output, ``iommu_snoop_valid``
to ``iommu_cmd_ready``, through a gate term that never decides the value
(Interface, section Commands). It has 20% of the period and holds one gate.
Release 1.1 removes the term, so no input reaches an output within the cycle.
The register port has 50% of ``cfg_clk`` outside. Its crossings are a
four-phase handshake with two-flop synchronizers on the request and acknowledge
levels, and the data that they qualify is held stable, so those paths are
bounded by a maximum delay of one ``clk`` period rather than timed as
synchronous paths.

Hold is repaired at the fast corner (FF, 0.77 V, 0 C) with a margin of 12 ps
over the 8 ps of hold uncertainty, on the ends under that margin alone: after
the tree, on global routes, and once more on the routed layout with its
extracted parasitics, where the new buffers are placed and routed without
moving any other cell. The last step keeps the margin that the routed wires
would otherwise take back (runs route-6 and hold-1), because a die that times
the block flat can read its hold a few ps lower than the block alone.

Test
----

For scan, every flop but those of the synchronizers is replaced by a scan flop after
the floorplan and stitched by location after global placement into 16 chains,
whose lengths differ by at most 10%. ``scan_in`` and ``scan_out`` are on the
north edge. ASAP7's scan flop has only an inverted output, so the chains invert,
and the scan description says where. Clock gates take ``scan_en`` on their test
enable. In ``shift`` the crossings between the register-port flops and the core
are ordinary ``clk`` paths, because both run on ``clk`` through the test clock
mux. They are timed without exceptions there, so that capture hold between the
two groups is checked and repaired.

For MBIST, a register write starts the controller, which runs March C- (10
operations a word) over four groups in turn, with at most four macros active at
once for the grid's sake: directory (4 x 256 words), ITag table (4 x 64),
cursors (4 x 64), command state and payload (2 x 256). That is 6,400 operation
cycles plus a few pipeline cycles for each element, well under 30,000. Each
collar registers the controller's address, data and controls next to its macro,
muxes them onto every address, data and enable pin, and compares the read data
one cycle later into a sticky fail bit. The muxes add no register to a
functional path. BIST may start only when the block is idle. It takes the macros
and the ports, and when it ends the block is reinitialized as after a core
reset, with the registers kept and every function disabled.

Size
----

The planned size is the one that the frozen RTL measures, at synthesis and as
placed. The first estimate of 50,000 cells was made before any RTL, and the
table below keeps it beside the synthesis count of each unit.

The counts are from synthesis at the slow corner of the RTL frozen at commit
103b361, with ``MATCH_LANES`` = 32. The table's synthesis column comes from a
build that keeps each unit a module (``make flow-units``), and the flat build
that the layout takes has 57,785 cells, of which 14,812 are registers, because
some logic is shared over the unit borders there. Both builds were first made
with the synthesis script of commit 0b1b8c5 and were run again at commit
1c03f0f, which gave the same count for every module and a flat netlist
identical byte for byte to that of release 1.0. Each SRAM wrapper with its
collar is counted with the unit that owns the memory.

=========================== ========== =========== ========================================
unit                        first      synthesis   largest part
                            estimate
=========================== ========== =========== ========================================
intake and directory        4,000      3,617       intake 1,923
range splitter              9,000      13,341      function queues 6,446, splitter 6,210
ITag allocation and         8,000      10,085      allocator 8,417 (busy map and queues)
message build
completion matcher          14,000     13,491      32 lanes and the row register, 11,928
retirement and timeout      6,000      10,710      outstanding counts of 256 tags, 9,032
register port and BIST      9,000      6,592       register file 5,924
top-level glue              \-         72
total                       50,000     57,908
=========================== ========== =========== ========================================

The first estimate fell short on the state that lives in flops: the per-function
queues, the 256 outstanding counts with their split-done and timed-out bits,
and the busy map of 2,048 ITags. It counted about 11,000 flops in all, where
synthesis gives 14,812. Those structures sit in the range splitter, the
allocator and retirement, which hold 4,023, 3,040 and 3,017 flops in the build
by unit, and with the selects and update logic in front of the flops these
three units came out 11,136 cells larger than estimated. The other three came
out 3,300 smaller. The structures are read or written by several units in one
cycle, so moving them into single-port macros would break the pipelines' cycle
counts. The first synthesis of the full RTL (commit 58263aa) gave 70,634
cells. Clock gates on the queues, counts and busy rows, and one busy-row write
a cycle in the allocator, took it to 57,247 at commit 212384a (``runs/``).

The outline follows from the flat netlist of the frozen RTL. Cells take
8,788 um\ :sup:`2`, scan replacement adds 1,079 um\ :sup:`2` and the macros
11,140 um\ :sup:`2`, so 52% utilization needs a core of 40,398 um\ :sup:`2`.
At a width of 1.6 times the height, on the row and site grid, the core is
254.9 x 158.5 um and the die 257.0 x 160.7 um (41,290 um\ :sup:`2`). This is
the outline of the layout from the freeze on. The layout settings hold it as
figures (die 257.04 x 160.65 um, core 254.88 x 158.49 um inside a 1.08 um
margin), so a later netlist or an ECO never moves it, and utilization is a
measured figure from then on. The floorplan check holds the die to these
figures and to a width of 1.6 times the height.

The requirements count cells as placed, and the planned size as placed is that
of run route-6, the layout of release 1.0: 62,019 standard cells after
placement repair and 63,714 as routed. Placement puts scan flops in place of
the flops and adds port buffers and the repair of slew and load, and the clock
tree stage and the repair after it add the tree, hold buffers and rebuilt
logic. ``scripts/cell_kinds.py`` counts them by kind on the DEF after
placement repair (before the tree) and on the routed DEF.

================ ======================== ==========
kind             after placement repair   routed
================ ======================== ==========
logic            42,025                   41,281
rebuilt logic    0                        856
scan flops       14,802                   14,802
other flops      10                       10
clock gates      704                      704
port buffers     456                      455
repair buffers   4,022                    3,790
clock tree       0                        602
hold buffers     0                        1,214
standard cells   62,019                   63,714
================ ======================== ==========

Taps, end caps and fill are left out, and the 14 macros come on top.
Placement and its repair add a net 4,234 cells to the synthesized 57,785, most
of them the 4,022 buffers that slew and load repair puts in after global
placement. The clock tree stage and the steps after it add a net 1,695 more,
among them 602 tree buffers and 1,214 hold buffers. Against the first estimate
of 50,000, the placed count is 24% higher and the routed one 27%.

A trial at ``MATCH_LANES`` = 16, with the rest of the frozen RTL unchanged
(run lanes16-1), gave the completion matcher 12,806 cells in the build by unit
against 13,491, and the flat netlist 57,130 cells against 57,785, 655 or 1.1%
fewer. After detailed placement in the fixed outline the difference is 398
cells, and utilization at the floorplan falls only from 52.0% to 51.8%. The
lanes are a small part of the matcher, because the row register with its flags,
the retirement FIFO and the bit counts stay 32 entries wide at any lane count.
With 16 lanes a full 32-bit vector needs two passes over the row, and the
five-cycle row frame also gives the allocator's row operation one slot a frame,
so the sustained workload ran at 5.0 cycles per message and 5.0 per completion,
against the limit of 4.0 for each. ``MATCH_LANES`` therefore stays at 32, the
top of its range.

Release 1.1 is an ECO on the routed layout of release 1.0 (section Spare
cells). It adds 1,447 standard cells: 469 in the copied cones (475 as
copied, 6 fewer after their sizing and buffering), 972 spare cells and 6 hold
buffers. It removes the 55 cells that went dead, so its routed
layout holds 65,106 standard cells (run eco-1).

Spare cells
-----------

Release 1.1 adds spare cells to the routed layout, so that a later fix can be
made in metal and vias alone. There are 81 groups of 12 cells, 972 cells in
all, which is 1.5% of the cells once fill and taps are left out. Each group
holds one NAND2, NOR2, AND2, OR2, AO22, OA21, XOR2, INVx1, INVx2 and BUFx2, a
scan flop (``SDFHx1``) and the tie cell (``TIELOx1``) that holds all their
inputs low. A typical metal fix of a few gates then finds every function it
needs in one group. The gates are of x1 or x2 drive and RVT, which leaks least
of the three flavours. Their outputs are open and they are marked dont_touch,
so no repair uses or removes them. The flop's clock, data, scan input and scan
enable are all tied, so it loads no clock net and joins no chain.

The groups stand on a grid over the core, chosen from the 1.0 layout
(``eco/spare_plan.py``). A grid of 12 by 7 squares, each 21.2 x 22.6 um, is
laid over the rows, and every square that holds registers or gates gets a
group at the centroid of those cells. A point that falls within 2 um of a
macro halo or of the monitor keep-out is moved to the nearest clear cell of its
square, which was the case for 16 of the 78 points. Three more groups are then
added where a cell is still over 18 um from a group, farthest cell first. The
18 um leaves room for the legalizer, which puts a group's cells into free sites
next to its point. A coarser grid of 25 um gave 72 groups (1.3%) and left more
of the cover to the added groups, so the population was less even. As placed,
every register and gate of 1.1 lies within 17.7 um of a group's centre, and no
spare stands in a macro halo or the keep-out (``make spare-check``, run eco-1).
The list of spares, with each cell's name, master, group and place, comes with
the hand-off.

Release 1.2, the 1.0 GHz grade
------------------------------

Release 1.2 is a faster grade of the same agent for the die's next revision.
``clk`` runs at 1.000 ns in ``func`` and ``mbist`` and everything else stays
as in 1.1. The grade is laid out anew from ``rtl/`` with the patches of 1.1
and one of its own, which sets AGENT_ID to 0x49410102, because TIMEOUT counts
ticks of 1,024 ``clk`` cycles and software must know which clock it has
(16.8 ms at reset on the grade against 18.6 ms on 1.1). Cycle counts are
those of 1.1, and no other RTL change was needed.

Each release sets its ``clk`` period once, in its ``func.sdc``
(``constraints/func.sdc`` at 1111 ps for 1.0 and 1.1,
``constraints/1ghz/func.sdc`` at 1000 ps for the grade), and every port delay
and the ``rst_n`` and crossing bounds derive from it in the shared
``constraints/functional.sdc``. Synthesis, the layout stages, the sign-off
modes and the hand-off constraints read the release's file through its
settings, so 1.0 and 1.1 rebuild unchanged.

At the slow corner 1,000 ps less the uncertainty and derate leaves about
920 ps, and a macro read and setup take about 295 ps of it. Synthesized at
1000 ps, the grade met that at placement with the floorplan of 1.0 (run
grade-place-1), so the macros, channels, keep-out and pins stay where 1.1 has
them. The two paths that bound 1.0, the splitter's pick into its tag register
across the payload column and the completion matcher's count, came out of
synthesis with fewer levels and faster cells and hold 74 to 96 ps at
placement.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis and the repair steps pick each cell's flavour by slack from all
three libraries, RVT leaking least. The tree's buffers are LVT. We allow SLVT
on up to 32% of the cells and LVT freely, and set no flavour by hand, because
no path of the grade needed more than synthesis and repair chose. The grade
has 5.4% SLVT and 10.9% LVT cells, against 4.3% and 7.1% in 1.1, and its
leakage stays under 2 mW at the typical corner.

Spares and grid
~~~~~~~~~~~~~~~

Spare groups of the mix of 1.1 (section Spare cells) are designed in. They are
planned on the legal placement after scan stitching and created before the
clock tree, dont_touch on the gates only, since the tree builder stops on a
dont_touch flop. The floorplan and scan check fails on a spare flop found on
a chain.

The macros draw 10/9 of their 900 MHz power, and the grid of 1.1 read 3.03% of
drop on VDD at the grade's power. The M9 straps stay, because the die's bumps
land on them, and the grid is strengthened below them (run grid-2). The rows'
M8 straps that a macro cuts now jog onto the macro's own M8 strap on the
nearest bar of their net, so a macro without a bump column above it is fed
from its sides, and M9 straps that cover a macro only in part get their M8 vias.

Release 1.3, a revision in metal
--------------------------------

On the grade, TIMEOUT counts ticks of 1,024 cycles of a faster clock, so its
reset value of 0x4000 gives 16.8 ms where 1.1 gives 18.6 ms. Release 1.3
restores the reset time at 1.0 GHz and marks the revision, with the base
layers of 1.2 as built. Its RTL is the grade's with two constants changed:
TIMEOUT_RESET is 0x471C (18,204 ticks, 18.64 ms at 1.000 ns, as 16,384 ticks
at 1.111 ns) and AGENT_ID is 0x49410103. Cycle counts, registers and
assertions are those of 1.2.

Seven register bits move. TIMEOUT's bits 2, 3, 4, 8, 9 and 10 now reset to
one. The register resets synchronously on the core reset, which is high
while the register loads its reset value, and for these bits the old D input
is then zero, so ORing the reset into the old D is exact. Bit 0 of the read
data register ``access_rdata`` takes a one when AGENT_ID is read. Synthesis
already built a net that is one exactly when AGENT_ID is read (``_045904_``,
the AND of the read strobe and the address decode, which bits 24, 27 and 30
use), so bit 0 takes the OR of that net into its old D. The reset comes from
``_019023_``, a true-polarity copy of the core reset that already runs past
the TIMEOUT register.

No tool computes a functional patch, so the edit is a list of connections in
``grade/eco1/edits.txt``, one a line with its reason. ``make grade-eco-edit``
applies it to the grade's routed database in four steps:

#. ``grade/eco1/def_edit.py patch`` moves the listed pins between nets in the
   grade's final DEF and cuts the old wiring that led only to a pin that left
   its net, on the layers that 1.3 may change. It then writes a scratch DEF in
   which every other net, and the old wiring of each net that gains a pin,
   stands as special wiring.
#. ``grade/eco1/eco_route.tcl`` routes the edit's nets alone in that scratch
   session on M2 and M3. The router holds special wiring as it is, so no
   other wire moves.
#. ``def_edit.py splice`` adds the new wiring to the cut DEF, checks that
   every touched net is connected, and writes the edit as commands on the
   database.
#. ``grade/eco1/eco_final.tcl`` applies those commands to the grade's final
   database, checks the whole layout against the router's rules and writes
   the final database, DEF, netlist and parasitics. Its DEF must hold the
   spliced DEF's nets exactly.

The map from register bits to spare cells, all in the groups nearest the
registers (distance from the register's origin to the spare's):

=================== ====================================== ========================= ===== ========
register bit        new D                                  spare cells               group distance
=================== ====================================== ========================= ===== ========
timeout_ticks[3]    old D OR reset                         OR2                       60    11.6 um
timeout_ticks[10]   NOT (old D NOR reset)                  NOR2, INVx1               60    9.1 um
timeout_ticks[4]    old D AND 1 OR reset AND 1             AO22, INVx2 (the one)     60    10.8 um
timeout_ticks[2]    (old D OR reset) AND 1                 OA21, INVx2 (shared)      60    10.7 um
timeout_ticks[8]    old D OR reset                         OR2                       72    2.1 um
timeout_ticks[9]    old D XOR reset (old D is 0 in reset)  XOR2                      72    7.3 um
access_rdata[0]     old D OR read of AGENT_ID              OR2                       48    10.1 um
=================== ====================================== ========================= ===== ========

Group 60 gives four ORs: its OR2, its NOR2 with INVx1, and its AO22 and OA21
with their spare inputs held high by INVx2, whose own input stays on the tie
net. Bits 8 and 9 take the OR2 and XOR2 of group 72, next to them. Every
input of a used spare that the function does not need stays on its group's
tie net. Nine spare cells are used, and no cell is added, removed, resized or
moved.

The slack of ``access_rdata[0]`` on the grade is +83.9 ps at the slow corner
in func, by the router's timer on its own extracted parasitics, on a path from
``rp_cpl_valid`` through the read-data mux. The nearest group, 49, cannot take
the bit: the B pin of its OR2 has no access left beside its neighbours'
wiring, and its XOR2 is slow enough (56.7 ps) to leave +3.4 ps. The OR2 of
group 48 leaves +14.2 ps by the same timer.

The read logic stands west of the column of the payload and command state
macros (x 82.6 to 99.3 um), where the grade's routing demand is highest, and
``access_rdata[0]`` stands just east of it, so the read of AGENT_ID has to
cross the column once. Its route runs 67 um on M2 and M3 from the AND that
makes it (x 81.9 um, y 144.8 um), down the west edge of the command state
macro and under it, to group 48 east of the column (x 103.7 um, y 102.3 um). Every other net of the edit stays
west of the column, among the TIMEOUT register's bits, or east of it beside
``access_rdata[0]``.

The edit touches 21 nets: nine are new, nine gain a pin and three tie nets
lose theirs. Their new wiring is 271 um (M2 133 um, M3 137 um) with 36 V1 and
146 V2 vias, and 46 pieces of old wiring were cut. On two old D nets that
ran up to M4 and back, the cut keeps the short M3 wire under the V3 via that
stays, since the via's M3 pad alone is under the minimum area of M3. The layers that the route
takes are M2 and M3 with their vias V1 and V2, and every via onto a cell's
pin also marks M1. The sign-off's frozen check counts a via on its cut and
both metals, so 1.3's configuration holds every other routing and via layer,
V3 to M9. The comparison of the two GDS files holds M1 at mask level
(section Masks).

Masks
~~~~~

``scripts/mask_compare.py`` compares the grade's GDS and 1.3's layer by layer
at mask level: the merged shapes of each layer are compared, so a shape split
in two or a via enclosure that lies inside a pin counts as no change. It names
every layer by the kit's layer map and fails when a base layer, fill, M1 or a
held layer differs. It writes the list of changed masks for the hand-off,
which for 1.3 is M2, V1, V2 and M3 (GDS 20/0, 21/0, 25/0 and 30/0). M1 is
unchanged, since every new V1 via lands inside a cell's M1 pin. The check
fails on a copy with one M1 shape added and on one with a cell moved by a
site (``make grade-eco-selftests``).


Release 1.4, the low-power grade
--------------------------------

The grade spends most of its power on clock edges that do no work. Every one
of the 14 macros is clocked in every cycle, and the kit's macro model charges
1.345 pJ an edge, 2.69 mW a macro at 1.0 GHz, whether its chip enable is high
or not. Over the sustained workload the chip enables are high in 3%
(directory) to 57% (ITag) of the cycles. Of the 14,812 registers, 8,012 sit
on the ungated clock at about 1.25 uW each, and 6,799 of those change in
fewer than one cycle in a hundred. Release 1.4 gates both, with the function
of 1.3, AGENT_ID 0x49410104 and the grade's slot, and is laid out anew.

Its sources are 1.3's with two RTL patches of its own, applied in this order.
The first sets AGENT_ID and nothing else; 1.3 with it is the reference of the
equivalence job. The second adds the clock gates and the ``scan_en`` inputs
that they need, and nothing else: every register keeps its name, width, reset
and next-state function. 1.4's bench patch changes the five expected AGENT_ID
values and nothing else, which ``make lp-bench-patch-check`` holds in CI.

Macro gates
~~~~~~~~~~~

Each SRAM wrapper puts a ``clock_gate`` on its macro's clock pin. Its enable
is the net on the macro's ``ce_in``, which is the collar's output (the
functional enable, or BIST's while BIST owns the macro), so BIST runs as
before and the macro sees an edge only in a cycle in which it reads or
writes. Test enable is ``scan_en``. No stage is added to a memory path.

The grade's tree stage takes each macro off the clock and hangs it on the
leaf feed nearest its clock pin, one buffer ahead of the registers that launch
its inputs. 1.4's tree stage (``grade/lp/cts.tcl``) does the same with the
gate: before the tree is built the gate's clock pin is taken off, so the tree
builder doesn't clock it as a register gate (about 80 ps ahead of the
registers), and afterwards the gate is placed at the macro's clock pin as an
ICGx5, in place of the grade's BUFx12f, and fed from that leaf feed. The
macro's clock then arrives as in 1.2, and the gate's enable is timed to the
clock one stage earlier.

Register gates
~~~~~~~~~~~~~~

One gate serves a group of at least eight register bits, and its enable is
true in every cycle in which a bit of the group may change, the synchronous
reset included. Registers with a load condition take it. Bits written as set
and clear terms take the OR of the group's terms, 16 bits at a time for the
retirement's 256-bit vectors (``live <= (live & ~retire_hit & ~verdict_hit) |
take_hit`` opens the gate of ``live[16g +: 16]`` when a retire, a verdict or
a take falls in that group). Where the exact condition is deep, such as the
port's accept behind a 50% input delay or a decode of a wide compare, the
enable is a shallower superset. An unpacked array (the intake's and the
retirement's queues, the directory's verdicts, the register file's requester
IDs) takes one gate for the whole array, because writes on several clocks
would make it a memory that the RTL reading can't map to flip-flops.

=========================== ======= ======== ===========================================
unit                        gates   bits     examples
=========================== ======= ======== ===========================================
completion matcher          137     2,341    a gate per lane, FIFO entry, group and stage
register file, timeout scan 56      1,697    requester IDs, enables, counters, scan state
register port, BIST         21      349      core-side data, collar bus, sequencer
retirement, allocator       112     2,006    live, queued, split-done, timed-out by 16
splitter, builder, intake   13      1,149    per-function vectors, capture and load
=========================== ======= ======== ===========================================

That puts 14,098 of the 14,821 registers of 1.4 behind 1,012 gates (704 of them the grade's) and
leaves 723 on the ungated clock. The gating report
(``scripts/gating_report.py``) lists every ungated group of eight bits or
more with its reason (``grade/lp/gating_reasons.tsv``): the intake's port
words, which change in every other cycle, and a few groups whose only exact
enable would compare after an adder or on a macro's read data. The report
projects flip-flop power on the placed netlist from the grade's activity by
register name, 1.64 mW as a lower bound against the grade's 10.24 mW. The
sign-off of the final layout measures 2.15 mW (run lp-5).

Power
~~~~~

The sustained workload run at 1.0 GHz, TT, with the layout's parasitics
(runs release-1.3 and lp-5):

================== ======== ======== =======================================
part               1.2 (mW) 1.4 (mW) why it moved
================== ======== ======== =======================================
macros             54.4     27.3     a macro is clocked only with ce_in high
flip-flops         10.2     2.2      14,098 registers behind a gate
clock network      6.4      3.9      gated branches idle, fewer sinks on
                                     the ungated tree
logic              2.5      2.5
leakage            1.9      1.9      about 2,100 more cells, mostly gates
                                     and hold buffers
total              73.6     35.8     goal at most 44.0
================== ======== ======== =======================================

The drop falls with the power, from 2.23% to 0.87% on the worse rail, on the
grade's grid.

Proof
~~~~~

``make lp-equiv`` proves 1.4's synthesized netlist equal to that of 1.3's
sources with 1.4's AGENT_ID, register by register and output by output,
with library clock gates read as enables. The macros are black boxes there,
and a black box has no register to fold an enable into, so a structural check
(``scripts/macro_gate_check.py``) first shows each macro's clock coming from
a gate whose enable is the macro's ``ce_in`` net and whose test enable is
``scan_en``, and the job then compares the macros' other pins.
``make lp-equiv-selftest`` sees the job fail on a register gate with one
enable term dropped, on a macro gate fed from the collar's input enable and
with AGENT_ID left at 0x49410103.


Pipelines
---------

Cycle counts below start at the cycle N in which a transfer happens at a port
(valid and ready high at the end of N).

Commands and snoops
~~~~~~~~~~~~~~~~~~~

============ ====================================================== ==========================================
cycle        command                                                snoop
============ ====================================================== ==========================================
N            port transfer, never in phase 1                        port transfer, any phase
N+1          port register, rejection checks, lookup queued         port register, bucket, lookup queued ahead
                                                                    of a command of the same cycle
N+2          take: payload and command state written, tag live;     directory read
             directory read
N+3          bit test against the macro data or the pending write   bit test; write register loaded if clear
N+4          verdict offered; enqueue into the function's queue     write-back of the word
============ ====================================================== ==========================================

The command ready register is cleared at the end of every phase 0 cycle, so no
command is transferred in phase 1 and no take falls in phase 3. Rejections
(busy tag, disabled function, zero count, range past the last page) are found
in N+1 from the port register. The take still in flight is the only command not
yet seen in the busy-tag vector, so the intake compares against it as well.
A rejected command passes through the lookup queue without a macro access, to
keep its error verdict in order.

The only directory write that is not yet in the macro when a later lookup reads
is the one waiting in the write register during that lookup's bit test, so a
one-deep bypass on bank and word is complete. A lookup that would read the bank
being written in that cycle waits one cycle. For a snoop and a command on one
PASID in the same port cycle, the snoop reads in N+2 and the command in N+3, and
the command's bit test takes the snoop's pending word in N+4.

The intake marks a command's lookup entry as snooped when the snoop of its
port cycle, queued right ahead of it, is on the command's function and bucket,
and the directory takes a snooped command's bit as set. A DIR_CLEAR may start
between any two lookups, and one that starts between these two would otherwise
filter the command, although the snoop was taken no later than the command.

A DIR_CLEAR stops new lookups, waits for the compare and write stages to empty,
and writes zeros to the function's four words in all four banks. After a core
reset the sweep writes all ones to every word of the four banks in 256 cycles.

Splitting
~~~~~~~~~

Picks are made in phase 0 only, at most one a frame.

===== ===== ============================================================ ==============================
cycle phase pick pipeline                                                cursor macros
===== ===== ============================================================ ==============================
A-1   3     eligibility registered
A     0     free ITag taken in, round robin, pick registered             write-back of the last pick
A+1   1     pick pulse: count raised, split-done set on the last piece,  read at the picked function
            queue popped on the last piece
A+2   2     reserved ITag from the allocator, cursor data and the size   head-load write
            of the piece captured
A+3   3     piece cut; new page, pages left and pages left - 1           free
            registered; record ready
A+4   0     record offered; size and last flag of the new cursor         write-back
            computed; next arbitration
===== ===== ============================================================ ==============================

The eligibility of every function is registered in phase 3 and only the free
ITag is taken in at the pick. A function is eligible when its queue is not
empty and either it is enabled,
has a free ITag and a loaded cursor, or its head command is marked timed out.
Each piece is the largest 2\ :sup:`k` pages with the next page aligned to
2\ :sup:`k` and 2\ :sup:`k` no more than the pages left. Whether the next piece
is the last one is kept in a flag per function (the pages left are a power of
two and the next page is aligned to them), set by the head load and by every
write-back. When the arbiter in A+4 picks the same function again it takes the
flag from the write stage, and since the write-back in A+4 precedes the next
cursor read in A+5, the cursor itself needs no bypass.

When a command reaches the head of its queue, a load is selected in phase 2,
reads the payload in the phase 3 slot, and writes the cursor in the next
phase 2, which is when the function becomes eligible again. A pop in A+1 is
therefore followed by the next command's first pick at A+8 at the earliest,
which is why a stream of one-page commands to one function gives one descriptor
every eight cycles. The cursor word is spread over the four macros, with the
next page in bits 51:0, the pages left in 83:52, the PASID in 103:84, PASID
valid in bit 104, global in bit 105 and the size of the next piece in bits
110:106, which is computed when the cursor is written so that the cut cycle
holds only a decode and the additions.

A head command marked timed out is found by a checker that visits one function
a cycle, and is popped with no piece and no cursor read.

ITag allocation
~~~~~~~~~~~~~~~

A pick of a piece in cycle t reserves, in t+1, the lowest clear bit of its
function's busy row and sets it at the end of t+1, or of t+2 when a release
writes another row in t+1 (the reservation then waits in a pending register
that the next reservation sees). ``itag_available`` is held low for the
function in the pick and reservation cycles, so two picks never count on one
free ITag.

The busy map takes one row write a cycle, and each 32-bit row sits behind its
own clock gate. Each row is read, cleared and set once and then loaded, in the
order release, waiting reservation, new reservation, discard, init. The rows
have no reset. After every core reset a sweep clears one row a cycle over 64
cycles, before any function can be enabled.

At the head of the allocator's record queue:

- A piece whose command is timed out is discarded and its ITag cleared,
  without waiting for descriptor space (a mark in the same cycle stops the
  allocate at once, and the discard follows a cycle later).
- A piece of a live command becomes an allocate operation once the message
  builder has room, and is handed to the builder in the cycle its entry is
  written.
- The last record of a timed-out command queues an orphan operation, and the
  last record of any other command sets its allocation-done flag.

A mark from the timeout scan queues an orphan operation only if the command's
allocation-done flag is set. A mark in the very cycle the last record leaves the
head is left to the head, so each timed-out command gets exactly one orphan
operation.

ITag row pipeline
~~~~~~~~~~~~~~~~~

Each ITag entry is 32 bits: valid (bit 0), orphan (bit 1), command tag (9:2) and
the completions counted so far (13:10). ITag i of function f is in macro i/8 at
address f. The row frame follows the phase:

===== ======================================= =================================================
phase macros (all four)                       lanes
===== ======================================= =================================================
0     read A: the completion's row
1     read B: allocate, orphan or init        compute A; row registered at the end
2     write A                                 compute B from the macro, or from row A when both
                                              operations are on one function (bypass)
3     write B
===== ======================================= =================================================

Frame k+1 reads in phase 0 after frame k's last write in phase 3, so only the
second operation of a frame needs the bypass.

============ ======================================================================
cycle        completion path (transfer in cycle C)
============ ======================================================================
C+1          port register; 64 compares of the requester ID with the enabled functions
C+2          match vector registered, lowest set slot encoded, vector bits counted
C+3          slot register; read A (a completion that matched nothing is dropped here)
C+4          lanes; new row and free flags registered
C+5          release: busy bits cleared at the end of C+5; row written
C+6 onwards  one freed tag a cycle into the retirement FIFO
============ ======================================================================

An ITag is therefore free for a new piece five cycles after its completion was
taken. A lane counts a completion for its ITag when the vector bit is set and
the entry is valid, and frees the ITag when count + 1 reaches the completion
count (0 meaning 8). A freed entry keeps its tag, so that the push into the
FIFO can take it from the row register. An orphan operation sets the orphan bit
of every valid entry with its tag, so that later frees of those ITags do not
reach retirement, and then pushes a marker for the tag. Init writes zeros to the
whole row.

The retirement FIFO holds 64 entries, and its oldest entry sits in an output
register so that retirement starts from a flop. A freed row arrives as one
group of up to 32 tags in one of three group registers and is pushed one entry
a cycle, so retirement sees one completion's frees in ITag order and a marker
behind every earlier free. The room rule is checked in the cycle before
``rp_cpl_ready`` is raised: the FIFO's entries, plus for every completion past
the check that has not pushed yet the number of set bits in its vector (its
exact push count once its row is registered), plus one for every orphan marker
in flight, plus 32 for the new completion, must fit in 64. A completion can
never push more entries than it has vector bits, so counting the bits keeps the
rule exact while letting one completion in every frame through. Nothing can
stall after acceptance, so the five-cycle bound holds unconditionally.

Retirement and timeout
~~~~~~~~~~~~~~~~~~~~~~

Retirement keeps, for each tag, the live, split-done and timed-out bits and a
6-bit outstanding count, each count behind its own clock gate and written only
through one count port. The count is not cleared at the take. A timed-out
command's marker writes it to zero, and a sweep after every core reset zeroes
all counts while the directory sweep holds the ports closed. Verdicts are held
in the cycles in which the splitter pops a queue, so a push and a pop never
meet on the function queues. The count table has one read port. In a pick
cycle it serves the pick, and otherwise it takes one entry from the retirement
FIFO, so the FIFO drains three entries a frame. A free that brings the count to zero on
a split, live command that is not timed out queues a done completion. A
command's split is done when its last piece is picked; the pick that drops the
rest of a timed-out command leaves it clear. The FIFO waits while the
completion queue holds more than six entries, so a command whose last ITag is
freed can still be marked before that free leaves the FIFO. Its marker comes
behind every free made before the mark, and it queues a done completion when
the command's split is done and its count is zero, else the timed-out one. A filtered
or error verdict queues its completion directly, and an error changes no tag
state because the command was never taken.

A done completion is offered within 192 cycles of the completion that freed
the command's last ITag, when ``iommu_cpl_ready`` is high from that completion
on and the completion queue is empty at it. By the room rule at most 32
entries are ahead of that completion's frees in the FIFO, and it frees at most
32 ITags, so at most E = 64 entries leave the FIFO up to and including the
last free. The first of its frees enters the FIFO six cycles after its
transfer, and the FIFO and its groups push one entry a cycle, so from then on
an entry leaves the FIFO in every cycle but those of a pick (at most one in
four) and those in which the completion queue holds more than six. With
``iommu_cpl_ready`` high the queue hands one completion to the port in every
cycle, and it grows only in a cycle in which a verdict and a retirement both
push, which needs a retirement push: so it holds more than six in at most E
cycles. The E entries therefore leave within L cycles, where
L <= E + E + (L/4 + 1), that is L <= (8E + 4)/3 = 172, and the done completion
then waits behind at most six others and the output register. 6 + 172 + 8 is
186 cycles, within 192. The same bound holds for the done completions of 1.0
to 1.3.

The timeout scan writes function and timestamp into the command state at the
take. A tick is 1,024 cycles and the timestamp has 24 bits. In every phase 3
the scan reads the word of its pointer and registers it, computes the age in
the next cycle and registers it, and three cycles after the read it marks the
tag when it is live, not yet marked, and either older than TIMEOUT ticks or of
a disabled function. A take of the same tag in between cancels the mark. A word
that reaches the test while an earlier mark still waits for the allocator is
dropped and the pointer goes back to its tag, so the scan reads a tag every
frame and loses only the frames in which a mark waits. Every
tag is visited once a tick, so a command is marked after more than TIMEOUT and
at most TIMEOUT + 2 ticks.

Marked heads queued behind one another leave their function's queue at least
one every 320 cycles, when ``iommu_cpl_ready`` and ``rp_desc_ready`` are high,
however many functions are picking, as long as no command that has left its
queue is marked and no function is enabled meanwhile. Let one head be granted
in cycle A, a phase 0, and popped in A+1. The checker's pointer and the phase
count from the same reset, so function f is visited once every 64 cycles,
always in phase f mod 4. The check made in the pop cycle is dropped and the
next head is in the queue from A+2, so it is seen in a visit between A+2 and
A+65. Its flag is registered in the next cycle and its eligibility a cycle
later, and a head load of it selected in the visit itself keeps it out of one
more pick. Whatever the phase of f's visits, the function therefore requests
in every pick from some R no later than A+68. The round robin starts after f,
so at most 63 other functions are granted before it, one a frame. A frame
makes no pick only when the allocator's record queue is full, and with both
ports ready that happens only behind an operation that takes the row slot of
an allocation. Under the conditions above the one such operation is the orphan
operation of the head that left. It waits for room in the retirement FIFO at
most until the oldest group of frees has been pushed (32 entries, one a
cycle), so the frames it costs fall within 64 cycles of the pop. They delay
the next grant only when R comes earlier, and by no more than R comes before
A+68. The next grant is therefore at most 68 + 63 x 4 = 320 cycles after the
last. With the other 63 functions requesting in every frame the pointer passes
each of them once and the gap is at most 256 cycles. Each head's timed-out
completion comes when its orphan marker leaves the retirement FIFO, so the
completions keep the pace of the pops, apart from the difference in that wait
from one marker to the next.

The bound needs descriptors to flow. The allocator's record queue is shared
by all functions, and a piece of a command that is not marked waits at its
head until the message builder has room. With ``rp_desc_ready`` low the
records behind it wait too, the picks stop once the queue and the record
register are full, and an orphan operation is queued only when its command's
last record leaves the head. Marked commands with a piece picked after it, and
marked heads still queued, therefore wait until that command is marked too
and its piece is discarded, at most TIMEOUT + 2 ticks after its take.

Protocol model checking
-----------------------

The ordering and completion rules were model-checked in Murphi before the RTL
of the matcher, splitter and retirement was written. ``make model`` runs both
models with rumur, outside CI, and fails on any error, deadlock, liveness
violation or run over five minutes.

The message model interleaves the IOMMU, the agent, the root port and the
device, one rule per message or event: commands, snoops, directory clears,
Invalidate Requests, completions with counts, the timeout mark, function enable
and disable, orphan operations and markers, a dead device, a stuck descriptor
port and one core reset. A message that a state does not expect is an error. It
checks that an ITag has at most one holder, that a tag belongs to one command,
that a command is done only when no request of it is still held, that a
filtered command saw every snoop of its function taken no later than itself,
and that every command gets exactly one completion. Deadlock is checked by
letting the inputs stop at any point and requiring the agent to drain. It uses
one function, two tags, two ITags, commands of one or two pieces and counts of
one or two, and leaves out PASID buckets, the directory pipeline, cycle timing,
reuse of a live tag, the register port and BIST.

The pipeline model is cycle by cycle, with the phase, the busy map, the ITag
entries, the outstanding counts, split-done, timed-out, live and
allocation-done bits, the retirement FIFO, the allocator and orphan queues, the
message builder, the cursor and its head load, and the row register with its
bypass. Beyond the message model's checks it checks that an ITag is free within
six cycles of its completion being taken, that the retirement FIFO never
overflows, that no ITag is reserved while busy and that no piece is cut from
another command's range. It has one function, so the bypass is never refused
for a different function (two functions ran past 40 million states), and it
leaves out enable, disable and core reset, which the message model covers.
Deadlock is checked in a second run with completion counts of one only.

============================ =========== ======
check                        states      time
============================ =========== ======
message model                8,924,964   58 s
pipeline model, safety       16,135,152  141 s
pipeline model, drain        4,858,408   93 s
============================ =========== ======

Each model was seen to fail on a planted fault: a command ordered ahead of a
same-cycle snoop, no discard of timed-out pieces (in both models) and no row
bypass.

What the models found, and what their writing settled:

- An enable must not free an ITag that a piece in flight still holds. A
  function disabled and enabled again while one of its pieces waited in the
  allocator's queue got the same ITag reserved twice. The allocator therefore
  discards a piece of a disabled function at its head, as it does a timed-out
  one, and the init waits until no piece of the function is in the queue, the
  row pipeline or the message builder. A descriptor already offered when the
  disable is written is still sent, so software's rule that the device holds no
  ITag counts it.
- The FIFO room rule has to be applied when a completion is taken, not at its
  row slot, or a completion taken while the FIFO was short of room freed its
  ITag ten cycles later. ``rp_cpl_ready`` is raised only while the FIFO has room.
- Orphan markers need room in the FIFO too. A full-vector completion followed
  by an orphan operation overflowed a FIFO sized for completions alone, so an
  orphan operation takes its slot only with one entry free beyond those
  promised, and the completion check counts markers in flight.
- When a timed-out head is popped while its head load is in flight, the load is
  cancelled. Otherwise the next pick cuts the popped command's range.
- A timed-out head is popped without a piece even when its function has a free
  ITag, and orphan operations take the allocator's row slot ahead of allocations.

Races run
---------

Three inputs that the interface allows reach corners that the other runs miss,
and the bench's races run (``+test=races``, in every release's description) has one
part for each. Part 1 frees a command's last ITag behind thirty filtered
completions with ``iommu_cpl_ready`` held low, so that the free waits in the
retirement FIFO while the command is marked, once by age and once by a disable,
and requires the done status. Part 2 takes a snoop and a command of one PASID
in the same cycle, swept cycle by cycle across the arrival of a DIR_CLEAR of
their function, four times with the write one register-port cycle later each
time, and requires that no such command is filtered. Part 3 writes DIR_CLEAR
through a whole BIST under the assertion over the 14 chip enables and then
requires that the clears had no effect.

``make races-checks`` runs each part alone in four-state simulation, at the
release's own clock period, on each release's sources with the mends of
``tests/races/mends.patch`` taken out, where each part must fail with its own
message (the reference model's expected done, a filtered completion, the
assertion), and on the release's own sources, where each must pass.
