signoff-3: whole sign-off of the closing layout, record compared
================================================================

Commit 77aa702, in a clean clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=-v``. It built the layout of route-5 from the RTL
through the GDS and the hand-off views, ran the whole sign-off in all three
modes at both corners (64 minutes of wall time, with CI running beside it on
other cores) and then the project's own checks. The layout equals route-5's,
whose figures ``runs/signoff.csv`` holds, so the record check compared every
figure with it. ``make signoff`` ended with "every step passed".

The verdict lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 77 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 100 s
  PASS  design       14 of 14 items passed, 107 s
  PASS  crossings    11 of 11 items passed, 331 s
  PASS  equiv        6 of 6 items passed, 387 s
  PASS  lvs          7 of 7 items passed, 616 s
  PASS  grid         7 of 7 items passed, 629 s
  PASS  placement    4 of 4 items passed, 650 s
  PASS  coverage     4 of 4 items passed, 1007 s
  PASS  bench        15 of 15 items passed, 1747 s
  PASS  electrical   19 of 19 items passed, 2058 s
  PASS  parasitics   3 of 3 items passed, 2064 s
  PASS  slack        66 of 66 items passed, 2074 s
  PASS  corners      14 of 14 items passed, 2074 s
  PASS  power        4 of 4 items passed, 2086 s
  PASS  macros       23 of 23 items passed, 2170 s
  PASS  rtl          7 of 7 items passed, 2259 s
  PASS  ir           2 of 2 items passed, 2611 s
  PASS  gatesim      22 of 22 items passed, 2775 s
  PASS  drc          3 of 3 items passed, 2977 s
  PASS  routing      6 of 6 items passed, 3007 s
  PASS  mutants      2 of 2 items passed, 3268 s
  PASS  exceptions   3 of 3 items passed, 3421 s
  PASS  constrained  26 of 26 items passed, 3421 s
  PASS  clocks       21 of 21 items passed, 3422 s
  PASS  sdc          30 of 30 items passed, 3423 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS invalidation_agent: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks that followed::

  scan flush: flush PASS                       (16 chains, 925 and 926 flops, leaf order)
  fourstate: controls PASS
  ok    SLVT share 4.34% (at most 32%)
  clk  late  497 port registers, skew 21.2 ps at SS and 21.2 ps at FF
  ok    outline 257.040 x 160.650 um at the origin, as fixed at the freeze
  make signoff: every step passed

Figures
-------

====================================== =================================
figure                                 signoff-3
====================================== =================================
setup slack, worst (func, SS)          +90.1 ps
hold slack, worst (func, FF)           +4.6 ps
die, core                              257.04 x 160.65, 254.88 x 158.49 um
die area (goal 41,200 to 41,400)       41,293.5 um2
utilization as routed                  53.9%
cells as placed and routed             63,684, cell area 10,444 um2
wire length                            525,727 um, 0 router violations
static drop VDD, VSS (estimate)        2.76%, 2.59%
power, sustained workload (estimate)   66.27 mW, 49.14 mW of it in macros
clock insertion, mean, SS and FF       222.7 ps and 129.2 ps
clock skew, port skew at SS            23.9 ps, 12.3 ps (limit 55.6)
clock slew at TT                       26.2 ps (limit 60)
bench, coverage                        15 of 15, 99.65% lines, 99.06% branches
mutants                                30 of 30, 17 of 20 control
DRC                                    no rule beyond a stock block's, in 89 of 442 windows
====================================== =================================

Cells as placed, by kind, from ``python3 scripts/cell_kinds.py`` on the DEF
after placement repair (before the tree) and on the routed DEF of this run.
Taps, end caps and fill are left out:

================ ======================== ==========
kind             after placement repair   routed
================ ======================== ==========
logic            42,025                   41,280
rebuilt logic    0                        856
scan flops       14,802                   14,802
other flops      10                       10
clock gates      704                      704
port buffers     456                      455
repair buffers   4,022                    3,790
clock tree       0                        602
hold buffers     0                        1,185
standard cells   62,019                   63,684
macros           14                       14
================ ======================== ==========

Worst paths
-----------

The worst path of each mode at the slow corner and the worst hold paths at the
fast corner, shortened from ``build/signoff/timing/MODE/CORNER``. Locations are
those of the cells in the routed DEF.

func, slow corner, +90.1 ps. The snoop-to-ready port path, the one
combinational path from an input to an output that the interface asks for. Both
pins are on the west edge at 78 um, and the path has four cells. It is limited
by the port budgets, which leave it 20% of the period::

  0.4444    0.6850 ^ input external delay
  0.0030    0.6880 ^ iommu_snoop_valid (in)
  0.0208    0.7089 ^ rebuffer4984/Y (BUFx6f_ASAP7_75t_SL)
  0.0091    0.7180 v _073678_/Y (NOR2x2_ASAP7_75t_SL)
  0.0265    0.7445 v _073679_/Y (OA21x2_ASAP7_75t_SL)
  0.0450    0.7895 v output5356/Y (BUFx2_ASAP7_75t_R)
            0.8802   data required time
            0.0901   slack (MET)

func, slow corner, worst register path, +98.6 ps. The range splitter's
round-robin pick (``previous_pick[0]`` at x = 164 um) to the tag register
(``pick_tag[4]`` at x = 50 um), 115 um west across the payload column at a
height of 100 um, through 25 cells after the flop. Distance and the depth of the pick logic
limit it, and the net after ``_071321_`` drives 11 loads through one buffer.

mbist, slow corner, +101.2 ps. In the completion matcher, ``port_vector[4]``
(243, 66 um, by the east edge) to ``lookup_bits[4]`` (208, 104 um), 73 um.
It counts the bits of the completion vector through a chain of eight full
adders (FAx1), which limit it::

  0.0922    0.3313 v u_completion_matcher.port_vector[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  0.1175    0.5036 v _067592_/SN (FAx1_ASAP7_75t_R)
  ...
  0.0838    0.9817 v _080910_/SN (FAx1_ASAP7_75t_R)
  0.0250    1.1765 v remap8220/Y (AO22x1_ASAP7_75t_SL)
            1.1766   data arrival time, slack 0.1012

shift, slow corner, +1,867.9 ps. The same snoop-to-ready path against 40% of
the 10 ns period outside at each end. The worst register end is ``scan_en`` to
an SE pin of the ITag allocator's busy map (230, 86 um), +4,563 ps.

func, fast corner, hold +4.6 ps. ``iommu_snoop_valid`` (west edge, 78 um) to
``snoop_held`` in the intake (74, 92 um). The input arrives at the mean clock
arrival with no delay outside, and the capturing flop is clocked 20 ps after
the register whose arrival the budget counts from::

  0.0000    0.1185 v input external delay
  0.0100    0.1297 v rebuffer4984/Y (BUFx6f_ASAP7_75t_SL)
  0.0167    0.1464 v _080189_/Y (AND2x4_ASAP7_75t_R)
  0.0075    0.1539 v u_command_intake.snoop_held$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
            0.1382 ^ u_command_intake.snoop_held$_SDFF_PP0_/CLK
            0.1493   data required time, slack 0.0046

mbist and shift, fast corner, hold +4.8 ps. The intake's ``take_word[32]``
(78, 49 um) to ``wd_in[32]`` of the payload macro, placed at (83, 15 um)
south of it. The macro's typical view asks 50 ps of hold, and the
macro's own clock buffer is fed from a branch 24 ps later than this flop's::

  0.0377    0.1498 v u_command_intake.take_word[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  0.0150    0.1648 ^ _061100_/Y (INVx1_ASAP7_75t_R)
  0.0290    0.1938 ^ _061499_/Y (AO21x1_ASAP7_75t_R)
            0.1364 ^ u_payload_ram.u_macro/clk (fakeram_256x128)
  0.0500    0.1911   library hold time, slack 0.0048

Setup ends near the period, counted by ``make setup-margin`` in the layout
tool on the sign-off's slow-corner parasitics (``build/signoff/parasitics``):
no setup end within 5% of the period (55.6 ps) in any mode; within 10%, 15 in
func and 7 in mbist. The layout tool reads the port paths up to 33 ps worse
than the sign-off (+56.8 ps for the snoop-to-ready path), so these counts err
on the side of more ends.

The release form of the sign-off (``signoff run --release``) was also run on
this build as a probe, pinned to seven other cores: it ended with SIGNOFF PASS
(30 passed, record 18 of 18). It is not the release, which is signed off at
its own commit. The DRC deck
judged 89 of the 442 windows, and the macro paths, power and drop rest on
typical-only macro views.
