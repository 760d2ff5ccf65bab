mutants-1: first mutant run
===========================

Commit 2748cee, ``signoff run --only mutants`` (8.5 minutes): the benches
caught 28 of the 30 mutants drawn over all modules and 16 of the 20 drawn in
control logic, against bars of 26 and 14.

Survivors, each to get a better test:

- the head-load round robin in the splitter stuck to one side;
- the register port's busy synchronizer stuck, which shows only when a
  register-port reset falls during a core access;
- the head-load condition of the splitter inverted, and one bit of its
  write-back mask inverted into the last-piece flag;
- the BIST gate on ``iommu_cpl_valid`` removed, which no run can show because
  BIST starts only when no completion waits;
- the intake's idle term for a command offered at the port removed.
