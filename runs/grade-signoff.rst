grade-signoff: the grade's whole sign-off, three runs
=====================================================

Each run is ``signoff run signoff/invalidation_agent_1ghz.toml`` on the
grade's layout as built in ``build/grade`` from the working tree at the commit
named, the last with ``--record``. The own checks of 1.2 (``make
grade-checks``) were run on the same layouts.

============================ =================== =================== ===================
figure                       grade-signoff-1     grade-signoff-2     grade-signoff-3
============================ =================== =================== ===================
layout of commit             fd33d26             04603c6             bf8a4f1
grid below M9                that of 1.1         875 joins, vias     495 joins, vias
verdict                      FAIL: ir, rebuilt,  stopped after       SIGNOFF PASS,
                             record              drc failed          29 checks
setup, worst                 +44.6 ps            passed, not read    +44.6 ps
hold, worst                  +10.2 ps            not read            +10.2 ps
drop VDD                     3.03% (fail)        1.47%               1.76%
drop VSS                     2.89%               1.97%               2.23%
DRC beyond stock             none                25 of M8.S.5        none
power                        73.6 mW             not read            73.6 mW
minutes (cores)              57 (8)              stopped at 29       39 (15)
============================ =================== =================== ===================

Grade-signoff-1 failed ``rebuilt`` and ``record`` only because the grade's
views and figures were not yet committed, and ``ir`` on VDD at
``g_dir_ram[3]``, which run grid-2 traced and fixed. Grade-signoff-2 was
stopped once its DRC failed on the grid's new M8 joins (run grid-2) and its
drop had been read; it wrote no figures. Lines of grade-signoff-3::

  PASS  slack        66 of 66 items passed
  PASS  ir           2 of 2 items passed
        ir drop/VDD 1.755 % (at most 3), 12.3 mV at g_cursor_ram[3].u_ram.u_macro (126.601, 95.472)
        ir drop/VSS 2.2259 % (at most 3), 15.6 mV at g_cursor_ram[2].u_ram.u_macro (126.601, 85.104)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 89 of the die's 442 windows; --seed draws others
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS invalidation_agent_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path at SS runs from ``u_completion_matcher.g_lane[8].u_lane.dropped``
to ``drop_bits[3]``, and the worst hold at FF into the write data of
``g_itag_ram[2]``. Placed cells 64,906 (57,643 from synthesis), clock slew at
TT 32.5 ps, skew at the port registers 19.0 ps, SLVT 5.44%.

Own checks of 1.2 on the grade-signoff-3 layout: all passed (scan flush of 16
chains of 925 to 926 flops, four-state controls, SLVT share, clock arrival
and skew at the port registers, floorplan and scan with 984 spares passed
over, no input-to-output path, spare cover 17.96 um, 511 LEF pins and the
outline equal to 1.1's, hand-off SDCs at 1,000 ps), and the model comparison
agrees with the block within 0.6 ps at both corners. The own checks' self-tests
(``make grade-selftests``) passed on the grade-signoff-2 layout, whose cells
and wires are those of grade-signoff-3 but for the grid.

Not made: the release-form run of all three releases from a clean checkout.
