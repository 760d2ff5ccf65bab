lp-4: macro gates one stage up, SIGNOFF PASS
============================================

The fourth layout of release 1.4, at commit 7b9db55 (views at 8e711d0): the
sources of lp-3 with the tree stage feeding each macro gate from the net one
stage above the leaf feed. The layout took three minutes on eight cores from
the clock tree on. Its whole sign-off with ``--record`` ended with SIGNOFF
PASS, 30 checks passed, frozen, power and goals among them, at commit
8e711d0 (run signoff_lp, 29 minutes on eight cores).

Before routing, on the repaired tree's global routes
(``grade/lp/macro_gate_timing.tcl``), the 14 gate enables have 94.0 to
344.2 ps of setup at SS, the worst at the directory's bank 0, and the ITag
macros' write data 5.2 to 19.3 ps of hold at FF, which the hold repair on the
routed layout then holds above its margin. The macros are clocked at 258 to
285 ps against the registers' mean of 274 ps, as in 1.2 (252 to 274 against
261).

================================ =========== =========== ===========
figure                           1.2 (grade) lp-3        lp-4
================================ =========== =========== ===========
hold buffers, all                1,201       2,464       1,150
hold buffers at macro inputs     335         1,651       380
setup, router's timer (ps)       +32.6       +8.0        +19.8
================================ =========== =========== ===========

The sign-off's figures, beside the grade's (grade-signoff-3, rerun in
release-1.3):

================================ ============ ============
figure                           1.2          1.4 (lp-4)
================================ ============ ============
power (mW)                       73.61        35.82
macros (mW)                      54.43        27.31
flip-flops (mW)                  10.24        2.14
clock network (mW)               6.38         3.89
logic (mW)                       2.55         2.48
leakage (mW)                     1.87         1.86
workload (ns)                    18,443.4     18,443.4
setup, worst (ps)                +44.6        +37.6
hold, worst (ps)                 +10.2        +9.0
drop (%)                         2.23         0.87
clock insertion, SS (ps)         222.9        235.0
placed cells                     64,906       67,047
cell area (um2)                  10,598       10,858
wire length (um)                 557,991      577,404
registers behind a gate          6,720        14,089
================================ ============ ============

The gating report on the final netlist with this run's activity and power
(``make lp-gating``) measures 2.138 mW of flip-flop power, with 723
registers on the ungated clock, and finds no quiet group of eight bits or
more without a reason. Mutants reach 100% over the whole design and 90% in
control logic (18 of 20). Branch coverage falls from 99.1% to 93.6%,
because a block behind an exact enable never runs its hold branch.
