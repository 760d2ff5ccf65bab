views-1: hand-off views from the routed layout
==============================================

Commit cb6baf0, on a copy of the final layout of integration-1 (database, DEF,
netlist, GDS and SPEF at both corners) in ``build/views_h/flow``. We ran
``make handoff FLOW_BUILD=build/views_h/flow HANDOFF_DIR=build/views_h/handoff
FLOW_CPUS=14`` from a makefile that includes the Makefile and
``flow/handoff.mk``, with the routed and stitched databases and the GDS given
to make as old (``-o``) so that the copy was taken as it stood. It took
3 min 55 s on one core: one session of the layout tool for each of the six SDC
(mode and corner), one for each Liberty model, one for the abstract and one for
the scan trace. A second run rebuilt nothing, and
the Liberty files and the LEF written again in ``build/views_h/handoff2`` were
equal byte for byte. ``make handoff-views`` copied the LEF and the two Liberty
files into ``views/``.

The comparison below was made on that layout. The views committed in
``views/`` were written again by ``make handoff`` from the layout of commit
c9e16ef (route-5), with its monitor corridor, and signoff-3's rebuilt check
found them equal to the build; the comparison was not repeated on it.

================================= ===================== =====================
figure                            slow                  fast
================================= ===================== =====================
corner of the cell libraries      SS, 0.63 V, 100 C     FF, 0.77 V, 0 C
Liberty area (die, um2)           41,293.5              41,293.5
Liberty leakage (mW)              2.090                 1.825
``clk`` arrival, early / late     205.59 / 240.78 ps    119.18 / 138.95 ps
``cfg_clk`` arrival, early / late 77.99 / 95.32 ps      45.42 / 54.10 ps
``clk`` arrival in shift          205.31 / 241.04 ps    119.54 / 138.60 ps
================================= ===================== =====================

The kit's FF libraries are characterized at 0 C, and the fast views carry that
temperature. The SRAM macros have one typical view (0.7 V, 25 C) at
both corners, so their share of the leakage and of every macro path is an
estimate. The area is the die's, since the model writer gives the sum of the
cells. The arrivals are those of the register that ``at_mean_arrival`` picks
(``u_completion_matcher.u_fifo.group_tags[466]`` on ``clk`` in func at the
slow corner, ``u_register_port.held_addr[1]`` on ``cfg_clk``).

Liberty model against flat timing
---------------------------------

Both were timed in the layout tool with ``sdc/func_CORNER.sdc`` without its
``set_driving_cell`` line, the SDC that the model was written from. Every port
delay was removed, and then one port at a time got a delay of 0 outside, on
``clk`` or, for the register port, ``cfg_clk``. Flat is the routed netlist with
its SPEF, and model is the Liberty cell in a netlist that joins each of its pins
to a port. Setup is how long before the clock edge at the block's clock pin an
input must arrive, hold how long after it the input must stay, and
clock-to-output runs from that edge. The figures leave out clock uncertainty
and hold the 5% derate, as the block is timed. All in ps, flat / model.

========================= =============== =============== =============== ===============
input                     setup, slow     hold, slow      setup, fast     hold, fast
========================= =============== =============== =============== ===============
``iommu_cmd_valid``       206.3 / 206.3   86.2 / 86.2     88.0 / 88.0     67.1 / 67.1
``iommu_cmd_data[0]``     -24.7 / -24.7   96.6 / 96.6     -36.5 / -36.5   80.6 / 80.7
``iommu_snoop_valid``     152.6 / 152.6   128.7 / 128.7   68.4 / 68.4     86.7 / 86.7
``iommu_cpl_ready``       245.2 / 245.2   125.5 / 125.5   106.6 / 106.6   78.0 / 78.0
``rp_desc_ready``         196.2 / 196.2   85.4 / 85.4     100.6 / 100.6   55.0 / 55.0
``rp_cpl_valid``          159.7 / 159.7   99.3 / 99.3     77.0 / 77.0     73.3 / 73.3
``rp_cpl_data[0]``        -46.0 / -46.0   134.0 / 134.0   -37.5 / -37.5   86.9 / 86.9
``reg_req``               98.0 / 98.0     -36.0 / -36.0   38.4 / 38.4     -6.0 / -6.0
``reg_addr[0]``           106.9 / 106.9   -31.2 / -31.2   40.6 / 40.6     -1.9 / -1.9
``reg_wdata[0]``          106.9 / 106.9   -30.2 / -30.2   39.8 / 39.8     -0.1 / -0.1
========================= =============== =============== =============== ===============

========================= =============== =============== =============== ===============
output                    max, slow       min, slow       max, fast       min, fast
========================= =============== =============== =============== ===============
``iommu_cmd_ready``       625.2 / 625.5   407.3 / 407.2   334.8 / 335.2   220.8 / 220.7
``iommu_cpl_valid``       735.9 / 736.6   419.4 / 419.4   392.2 / 392.7   227.1 / 227.1
``iommu_cpl_data[0]``     497.3 / 497.6   412.0 / 412.0   256.5 / 256.8   220.3 / 220.3
``iommu_snoop_ready``     640.9 / 641.3   413.3 / 413.3   334.1 / 334.4   222.7 / 222.7
``rp_desc_valid``         494.3 / 494.9   420.7 / 420.4   262.1 / 262.3   225.6 / 225.4
``rp_desc_data[126]``     388.8 / 389.1   327.2 / 327.2   208.7 / 209.0   179.7 / 179.7
``rp_cpl_ready``          635.8 / 636.5   388.5 / 388.5   362.6 / 363.2   217.6 / 217.6
``reg_ack``               268.5 / 268.7   218.2 / 218.2   134.1 / 134.2   113.3 / 113.3
``reg_rdata[0]``          269.4 / 269.6   220.7 / 220.7   133.5 / 133.6   113.5 / 113.5
========================= =============== =============== =============== ===============

Of 24 ports checked (the tables and ``iommu_cmd_data[127]``,
``iommu_snoop_data[0]``, ``rp_cpl_data[50]``, ``reg_write`` and
``rp_desc_data[0]``), the model is at most 0.8 ps from flat timing at the slow
corner and 0.6 ps at the fast one, and its slack is never better than the flat
slack. The combinational arc from ``iommu_snoop_valid`` to ``iommu_cmd_ready``
has a least delay of 63.9 ps at the slow corner in both, and 37.0 ps flat and
36.9 ps in the model at the fast one.

The model holds the derates in its setup and hold checks but not in its delay
arcs: a model written without ``set_timing_derate`` had other checks and the
same delays. The die must therefore derate the cell's delay arcs as the block's
own constraints do, and must add its own clock uncertainty, which the model
leaves out. Leaving out ``set_driving_cell`` changed no figure of the model
here, because its arcs are tables over the input slew.

What the model leaves out:

- The crossings between ``cfg_clk`` and ``clk``. The model writer drops
  exceptions that have ``-to``, which are exactly the four crossing bounds, and
  no path between the two clock pins is in the model.
- The mbist and shift modes. The model is of func, with ``test_mode`` and
  ``scan_en`` held at 0, so those two pins have no arcs. ``scan_in`` keeps
  the setup and hold of the scan flops' SI pins, timed on ``clk``.
- Inputs and outputs that the layout leaves unconnected: the 26 unread input
  bits and the 22 constant bits of ``iommu_cpl_data`` that the sign-off
  configuration allows have a capacitance and no arc.
- ``rst_n`` and ``cfg_rst_n`` have a setup arc only, from their one-period
  bound, and no hold, as in the constraints.

Stand-alone constraints
-----------------------

Each hand-off SDC joins its mode's file with ``constraints/common.sdc`` (and
mbist with func), drops the sign-off command's procedures, and writes each
clock's early and late arrival at the picked register as numbers. An input
delay adds the late arrival for setup and the early one for hold, and an output
delay subtracts the early one for setup and the late one for hold. We read the original and the
hand-off SDC in two sessions of each mode and corner and compared the worst
setup and hold slack at every one of the 511 ports (original / hand-off).

====== ====== ================= ============== ================= ==============================
mode   corner setup WNS (ps)    hold WNS (ps)  port sides worse  largest difference (ps)
====== ====== ================= ============== ================= ==============================
func   slow   16.50 / 16.50     26.58 / 26.59  382 of 1,022      26.3 (``rp_desc_data[126]``)
mbist  slow   16.50 / 16.50     31.86 / 31.86  376 of 1,022      26.3
shift  slow   1852.05 / 1852.05 26.05 / 26.05  383 of 1,022      35.4 (``rp_desc_data[99]``)
func   fast   128.02 / 128.02   8.48 / 8.48    383 of 1,022      16.0
mbist  fast   294.39 / 294.39   8.48 / 8.48    377 of 1,022      8.9
shift  fast   1906.52 / 1906.53 8.84 / 8.84    383 of 1,022      18.8
====== ====== ================= ============== ================= ==============================

No port reads better with the hand-off copy. The ports that read worse are
outputs, and ``clk`` where its worst path ends at one. With a reference pin the
timer removes the pessimism of the clock path that the launching register
shares with the picked register (26.34 ps on ``rp_desc_data[126]``), and with a
number it can't. The block's worst slacks are unchanged.

Abstract
--------

The layout tool writes the abstract with every layer in use blocked over the
whole die, signal pins included. ``flow/handoff_lef.py`` keeps the 509 signal
pins as written (on M4 to M7, each touching the die's edge), the clock pins
with ``USE CLOCK``, and VDD and VSS on the M9 straps, and rebuilds the
obstructions: one over the die on each of M1 to M8, with an opening around
every pin that reaches the layer's spacing past it, and on M1 to M4 the
monitor's 18 x 18 um keep-out (145.224 to 163.224 um in x, 55.26 to 73.26 um in
y), checked against the placement blockage and routing blockages in the
database. M8 is obstructed as well, because the grid's M8 straps cover it. The
threshold-voltage layers are not written. That gives 4 rectangles on M1 to M3,
448 on M4, 73 on M5, 291 on M6, 49 on M7 and one on M8. OpenROAD reads it as a
BLOCK of 257.04 x 160.65 um with 511 pins.

The monitor's opening is closed above: the block's wires cross the site on M5
to M7 (integration-1 counts the free tracks) and the abstract blocks those
layers over the whole die, so a die router cannot reach the monitor through this
abstract. A corridor has to be reserved in the floorplan, or the abstract has to
show the real wires over the site.

Scan description
----------------

``build/views_h/handoff/invalidation_agent_scan.json`` holds the 16 chains as
traced on the routed database from each ``scan_in`` through SI pins and any
buffers or inverters to its ``scan_out``: 14,802 flops, chains of 925 and 926.
Every stage inverts, no ``scan_in`` path inverts, and the trace agrees flop by
flop with the stitching's description, including where each flop holds the
inverted bit.

Checks
------

The proposed ``[[rebuilt]]`` entries (LEF and both Liberty files against
``build/views_h/handoff``) passed with ``signoff run --only rebuilt`` on a
scratch copy of the configuration, and failed on a copy of the built views with
one setup value and one obstruction changed::

  PASS  rebuilt      3 of 3 items passed, 2 s
  FAIL  rebuilt      1 of 3 items passed, 2 s
          fail views/invalidation_agent.lef: differs from build/views_h/bad/invalidation_agent.lef
          fail views/invalidation_agent_slow.lib: 1 entries differ from build/views_h/bad/invalidation_agent_slow.lib: invalidation_agent/iommu_cmd_valid/timing/rise_constraint/values (149.05 against 159.05)

Each generator stops on a bad input, and each was seen to: a pin moved off the
die's edge and a monitor layer without obstruction (``flow/handoff_lef.py``),
a keep-out that is not where the settings put it (``flow/handoff_lef.tcl``),
two flops swapped in the stitching's description (``flow/handoff_scan.py``),
and a port delay on the measured arrival in a form that the SDC writer has no
rule for (``flow/handoff_sdc.tcl``). The Liberty files were read by OpenROAD
and Yosys without errors.

Not checked: no other sign-off check was run on the views, the abstract was not
compared with the GDS and was not placed and routed in a die, and the hand-off
SDC were read by the layout tool only.
