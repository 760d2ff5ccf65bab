mutants-2: proofs for the three surviving control mutants
=========================================================

In ``build/mutants_h``, on two cores: ``signoff run --only
lock,design,bench,mutants`` on cb6baf0 before, and ``signoff run --only
lock,design,bench,coverage,mutants`` with ``make mutant-proofs`` and
``make mutant-proofs-selftest`` (``scripts/mutant_proofs.mk``) on b8fa4a6
after. Both commits hold the RTL and bench of 103b361, with only comments
changed in the RTL.

The mutant check of bench-2 left three control mutants alive. In this run's
draw they are numbers 92, 103 and 108::

  note: survivor 92 (control): rtl/range_splitter.sv:324: 'load_busy & (phase == 2'd0)' inverted as the condition of 'if (load_busy & (phase == 2'd0)) begin', in the logic of u_range_splitter.load_pasid_valid
  note: survivor 103 (control): rtl/command_retirement.sv:201: '~bist_active' stuck at 1, in the logic of u_command_retirement.cpl_valid
  note: survivor 108 (control): rtl/command_intake.sv:196: '~command_offered' stuck at 1, in the logic of u_command_intake.idle

We looked for an input sequence that shows each one and found none that the
interface allows, so each is now covered by a proof and the bench is
unchanged. The sign-off's own proof of a mutant gives up after a short time
limit, which is why it left these three undecided.

How the proofs work
-------------------

Each proof runs the RTL in SymbiYosys, by k-induction of depth 8 with the
Yices solver, in a model that ``scripts/mutant_proof.py`` builds for the case.
The agent starts from any state, the core reset is held for its first four
cycles and every input is free after that. A check bound into the design
computes the mutated term beside the original and asserts that the two agree
wherever the term is used, in every state reached from reset. Then the
mutant's run is the RTL's own under every input sequence, so the two are
sequentially equivalent. The base case and the induction step must both pass,
and anything else (an induction step that fails, a time-out) fails the job.

The model is the RTL as written, with these stand-ins. The first three only
add behaviour, so a pass holds for the real design:

- every SRAM macro returns a free value at each read and holds it until the
  next read, so the proofs hold for any memory contents;
- the register port crossing is cut, and the register file sees a free access
  (or none) in every cycle;
- a case may cut named nets into free inputs, to keep out units that its
  property does not depend on;
- the kit's clock gates are modelled as enables of the flops behind them, and
  the reset synchronizer's flops as sampled at the clock, which is exact cycle
  by cycle but says nothing about glitches.

The survivors and their proofs
------------------------------

========= ================================ ============================================ ===============
mutant    change                           proof (``tests/cases/mutant_proofs``)        result
========= ================================ ============================================ ===============
92        splitter head load, PASID valid  ``splitter_pasid_valid``                     PASS, 29 s
103       BIST gate on ``iommu_cpl_valid`` ``retirement_cpl_gate``                      PASS, 89 s
108       intake idle, offered command     ``intake_command_offered``                   PASS, 33 s
self-test intake check without port rule   ``intake_offer_no_rule``                     FAIL, 38 s
========= ================================ ============================================ ===============

Mutant 92 makes ``load_pasid_valid`` load in every cycle except the head
load's capture in phase 0. The proof keeps the mutated register beside the
real one and checks them at the head load's cursor write in phase 2, the only
place the bit is read. They agree because the payload macro's read data
changes only after a read, no functional read falls in phases 0 and 1, and a
BIST read can only happen while the splitter has no head load (a start needs
STATUS.idle, and a running BIST holds the load select). Four further
assertions on the BIST controller, the payload collar and the splitter carry
this through the induction. A variant that loads the register in phase 3
instead fails its base case at step 12 (run at depth 14), so the check does
see the write.

Mutant 103 lets a completion out of the output register while BIST runs. The
proof shows that no command is live and that the intake, the directory's
verdicts, the completion queue and its output register are all empty while
BIST runs, so the gate never decides anything. It takes as given the
retirement's own assertions that every freed ITag and every orphan marker
leaving the retirement FIFO belongs to a live command (``free_of_live_command``
and ``marker_of_timed_out_command``). The bench checks them in every run, but
no proof covers them. Without them the proof must also show the retirement
FIFO empty when BIST starts, which rests on the matcher's room accounting.
k-induction fails on that form, and PDR ran 44 minutes on it (22 with the
cuts) without an answer.

Mutant 108 drops the intake's idle term for a command offered in the
previous cycle. STATUS.idle also holds the offer of the current cycle, so the
mutant shows only when an offer was neither taken nor is still offered. The
interface forbids that, because a sender keeps valid high until the
transfer, and the proof takes this rule as its one assumption. Without it the
self-test finds the counterexample at step 7: a command offered with
``iommu_cmd_ready`` low and withdrawn in the next cycle. No bench test is
added for it, because with the offer withdrawn nothing waits at the port, and
a test that expects STATUS.idle 0 there would contradict the interface.

Figures
-------

============================ ============================= =============================
figure                       before                        after
============================ ============================= =============================
bench runs passed            11 of 11                      11 of 11
line coverage                not run                       99.65%
branch coverage              not run                       99.05%
mutants, all                 30 of 30                      30 of 30
mutants, control             17 of 20                      17 of 20
control survivors            92, 103, 108                  92, 103, 108
survivors proved             none                          3 (103 under two assertions,
                                                           108 under the port rule)
mutant check time            1,606 s                       1,824 s
============================ ============================= =============================

What stays weak
---------------

- The sign-off still counts the three as survivors, because it sees only its
  own proofs. Its control figure stays at 17 of 20, above the bar of 14.
- Mutant 103 is proved only under the two retirement assertions above, and
  mutant 108 only under the port rule.
- The proofs do not cover the register port crossing, memory contents or
  glitches on the gated clocks. None of the three mutants touches them.
- Only the splitter case was shown to fail on a planted variant besides the
  self-test. For the retirement case no bad variant was run, because a
  completion first reaches the output register after the 256-cycle reset
  sweep, beyond a short base case.
- ``make mutant-proofs`` takes about 3 minutes on one core and is not part
  of CI.
- PDR first proved the splitter case without its four further assertions in
  2.3 minutes, but after comment lines were removed from the harness it ran 9
  minutes on the same case without an answer. The jobs therefore use
  k-induction, with the lemmas a case needs written into it.
