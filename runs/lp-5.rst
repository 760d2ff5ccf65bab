lp-5: release 1.4 with the mends of three faults, SIGNOFF PASS
=============================================================

The layout of release 1.4 from the sources of commit ded691d: 1.3's, then
1.4's AGENT_ID, the assertion of the macros active in BIST, the mends of the
three faults that 1.0 to 1.3 keep (Plan, section Mends) and the clock gates
regenerated over them, with the settings and tree stage of lp-4. It was laid
out anew in ``build/lp`` from the clock-gated synthesis on, in about five
minutes on eight cores, and its whole sign-off with ``--record`` at commit
3b16cb2, with the views of this layout copied into ``views/release-1.4``
before it, ended with SIGNOFF PASS, 30 checks passed, frozen, power, goals
and crossings among them (run signoff_lp, 39 minutes on eight cores). A first
layout with the earlier form of the same-cycle snoop mend (commit 312bb1a)
was signed off only in part and stopped when that mend was replaced.

The sign-off's figures, beside lp-4's (the first layout of 1.4):

================================ ============ ============
figure                           lp-4         lp-5
================================ ============ ============
power (mW)                       35.82        35.84
macros (mW)                      27.31        27.31
flip-flops (mW)                  2.14         2.15
clock network (mW)               3.89         3.89
logic (mW)                       2.48         2.49
leakage (mW)                     1.86         1.88
workload (ns)                    18,443.4     18,443
setup, worst (ps)                +37.6        +56.5
hold, worst (ps)                 +9.0         +10.3
drop (%)                         0.87         0.87
clock insertion, SS (ps)         235.0        232.0
placed cells                     67,047       66,914
cell area (um2)                  10,858       10,844
wire length (um)                 577,404      555,154
registers                        14,812       14,821
bench runs                       11           12 (races added)
line / branch coverage (%)       99.7 / 93.6  99.7 / 93.9
mutants, all / control           30 / 18     30 / 18
================================ ============ ============

The nine new registers are the snooped bit of each of the intake's eight
lookup entries and the compare stage's copy of it. The gating report on the
final netlist with this run's activity (``make lp-gating``) puts 14,098
registers behind 1,012 gates, 723 on the ungated clock, and measures 2.153 mW
of flip-flop power, with no quiet group of eight bits or more without a
reason. The router's timer gives +50.0 ps of setup at SS in func on its own
parasitics, the worst path from the splitter's ``capture_size`` register
(``runs/routed-1.4.png``).

The two control mutants that survive the bench are 97 (``~clear_active``
stuck at 1 in the directory's ``lookup_ready``) and 105 (``~bist_active``
stuck at 1 in the retirement's ``cpl_valid``). Both are proved to change
nothing on 1.4's sources (``make lp-mutant-proofs``, commit 9c1c54c); the
sign-off still counts them as survivors, since it sees only its own proofs.
Branch coverage stays below 1.2's 99.1% because a register behind an exact
enable never runs its hold branch.

The own checks of 1.2 on this layout (``make lp-checks``), the self-tests
(``make lp-selftests``), the equivalence job against 1.3's sources with 1.4's
AGENT_ID, check and mends (``make lp-equiv``: the job passed, registers
paired, clock gates as enables, 14 macros by the structural check) and its
self-test, the gating report on the placed netlist and the races check
(``make lp-races-check``: each part fails without the mends, passes with them)
all passed. The crossing check passed 12 of 12 items with the reset entries of
run crossings-1.
