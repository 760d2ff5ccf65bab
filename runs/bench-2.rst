bench-2: disable across a re-enable, BIST start race
====================================================

Commit 103b361, ``signoff run --only lock,design,bench,coverage,mutants``.

The new directed tests failed three runs on the RTL of 212384a. In
``test=timeouts`` a command whose function was disabled and enabled again
before the timeout scan reached its tag never completed: the scan read the
function as enabled, and the enable had cleared the command's ITags. In
``test=bist`` and the run with a planted fault, a command offered in the cycle
that decided the BIST start, or in the cycle after, was taken and then lost
when BIST overwrote the macros.

The timeout scan now keeps a disable for a whole pass after it, and the
register file holds a following enable back while any tag is live. A first
version held every enable that followed a disable for two ticks, which broke
the bench's disable and enable of an idle function (FUNCTION[21] read 0x00020265
after 20 reads); with no tag live the hold now ends at once. For the BIST start,
an offer at any input port makes STATUS.idle 0, and the ports close in the
cycle after an accepted start.

============================ ============== ==============
figure                       212384a        103b361
============================ ============== ==============
bench runs passed            12 of 15       15 of 15
cycles per message           4.0            4.0
cycles per completion        4.0            4.0
BIST cycles                  6,411          6,411
line coverage                99.56%         99.65%
branch coverage              98.85%         99.06%
mutants, all                 28 of 30       30 of 30
mutants, control             16 of 20       17 of 20
============================ ============== ==============

One coverage point is excluded, with its reason in the sign-off configuration:
the matcher's idle schedule item, which 32 lanes never reach. Lines left
uncovered are two in the allocator and two in the timeout scan (the pointer
rewind), listed in the run's ``coverage/uncovered.txt``.

Three control mutants survive, and none has a test that shows it yet:

- the splitter's head-load condition inverted for the PASID valid bit
  (``range_splitter``, ``load_busy & (phase == 2'd0)``). The register then
  takes the payload macro's read data in every cycle but the one it should.
  That data changes only after a head-load read in phase 3, and the bit is
  used only in the cursor write of phase 2, after the mutant's own load at the
  end of phase 1 has taken the same word. By this reasoning, which no proof
  has checked, the mutant changes no output;
- the BIST gate on ``iommu_cpl_valid`` removed, which no run can show because
  BIST starts only when no completion waits;
- the intake's idle term for a command offered at the port removed, which the
  register file's own port term now also covers.

The four-state run of ``test=resets`` from X (``tools/fourstate.sh``) passed on
the same RTL.
