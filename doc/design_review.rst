Design review
=============

The plan was reviewed twice before design work, against the requirements and
the plan alone, its section on release 1.2 once more before that release, and its section on
release 1.3 once more before work on it. Bench runs are named by their plusargs (``test=filter``), and
the directed tests inside them carry the finding's id in a comment.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The reset sweep set every bucket bit but left a per-function summary
       flag clear, and a snoop that finds its bit set never writes, so every
       command of the function was filtered. With the flag set only at the
       write-back, a command one cycle behind a snoop read it clear.
     - serious
     - No summary flag. A global command is never filtered, other commands
       only on the bucket bit with the pending-word bypass.
     - ``test=filter``: commands after the reset sweep with no snoop; snoop
       then command one cycle apart and in the same cycle
   * - R2
     - A core reset cleared the busy map while devices still held ITags. A
       new command got ITag 0 after the sweep and the old request's late
       completion freed it, completing the new command before its request was
       sent. BIST ended the same way.
     - serious
     - After a core reset or BIST every function is disabled. Its commands end
       with error, its completions are dropped, and the enable clears its
       busy row and ITag row.
     - ``test=resets``: core reset in mid-traffic, a late completion and a new
       command to the same function; ``test=bist``
   * - R3
     - A one-bit generation per tag wrapped. After two timeouts of tag 9, a late
       completion of the first command's ITag carried the current generation
       and completed the third command early.
     - serious
     - A timeout sends an orphan operation that clears the tag from the
       function's busy entries. The timed-out completion and the tag release
       wait for its marker to leave the retirement FIFO.
     - ``test=timeouts``: the same tag timed out twice, then the first
       request's completion
   * - R4
     - A function whose 32 ITags were held by a dead device was never picked,
       so timed-out commands behind them never completed and could take every
       tag.
     - serious
     - The arbiter also picks a function whose head command is timed out and
       pops it without a piece.
     - ``test=timeouts``: 40 commands to a function with no responding device
       all complete as timed out
   * - R5
     - A snoop and a command for one PASID taken in the same cycle: with the
       command's read first, it saw the bit clear and was filtered.
     - serious
     - A same-cycle snoop enters the directory first, and the command port is
       not ready while a snoop waits.
     - ``test=filter``: same-cycle pairs and a snoop flood with commands
       offered beside it; the ready check in every run; the message model
   * - R6
     - The free-ITag test at the pick ignored pieces picked but not yet
       allocated, so a piece could reach the allocator with every ITag busy.
     - serious
     - The pick reserves the lowest free ITag and sets its busy bit at once.
     - ``test=ranges``: a long range behind a slow device beside a second
       function; the ITag-reuse check in every run; the allocator's assertion
       that a reservation takes a clear bit
   * - R7
     - At a command boundary the cursor bypass returned the finished command's
       exhausted cursor, so the next command was split wrongly or completed
       with its range never invalidated.
     - serious
     - The head load goes through the cursor write stage, and the function stays
       out of arbitration from the pop until the load has reached it.
     - ``test=ranges``: back-to-back one-page commands to one function with
       different PASIDs and pages; the pipeline model
   * - R8
     - Split-done was set at the last pick but the count was raised at
       allocation, so with the descriptor port stalled a command reached count
       zero before its last request left.
     - serious
     - The count is raised at the pick, in the same update that sets
       split-done.
     - ``test=backpressure``: a two-piece command with ``rp_desc_ready`` low
       after the first piece, whose completion returns
   * - R9
     - The FIFO room was checked at acceptance for one completion only, so two
       completions freeing 32 ITags each could both pass and 25 frees were
       lost.
     - serious
     - A 64-entry FIFO, and the room check counts every completion past the
       check that has not pushed yet.
     - ``test=errors``: back-to-back full vectors on two functions and on one;
       the matcher's overflow assertion
   * - R10
     - The macros' M4 supply pins run parallel to the M8 straps, so a 6 um
       cursor macro between straps got no via and its supply was open.
     - serious
     - M9 straps over every macro, at least two per supply, with stacked vias
       to M4.
     - the flow's supply check after the power grid and after placement, which
       stops the flow on an unconnected shape; the floorplan check in CI (M8
       and M9 straps present); the sign-off grid check
   * - R11
     - A command every cycle wrote command state and payload every cycle and
       starved the timeout scan and the head loads.
     - moderate
     - At most three commands in any four cycles; the fourth cycle of both
       macros is the read slot.
     - ``test=timeouts``: a filtered command stream beside a command that times
       out; the intake's assertion that no take falls in phase 3
   * - R12
     - A 27 um lane channel held about 73% density before scan, clock and
       repair cells, with 1,040 macro pins entering it.
     - moderate
     - A 34 um lane channel.
     - run place-4: 32.2% and 34.9% cell density beside the south and north
       ITag pairs, 40.9% over the channel's height
       (``scripts/channel_density.py``)
   * - R13
     - The outline was sized from cells before scan replacement, so the placed
       design came to about 54.7% against 52%.
     - moderate
     - Utilization counts cells after scan replacement.
     - the floorplan check of utilization in CI; run place-4: 52.0% at the
       floorplan with scan flops counted, 52.8% placed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Valid bits in the ITag table survive a reset (or are random after
       power-up). Function 3 held ITag 5 for tag 0x20 at a core reset; later
       tag 0x20 belonged to a one-piece command of function 7, and a wrong
       vector bit 5 from function 3's device freed the old entry and completed
       function 7's command early.
     - serious
     - Enabling a function writes zeros to its whole ITag row through the row
       pipeline, and the function reads as enabled only after that write.
     - ``test=resets``: the stale entry of function 3 for tag 0x20 across a
       core reset, then tag 0x20 on function 7
   * - S2
     - The reset synchronizer asserts asynchronously into the synchronous reset
       logic of about 11,000 flops. An assertion just before an edge reached
       some flops in time and others not, so the completion output could show
       valid with a zero tag.
     - serious
     - Two plain flops follow each reset synchronizer, so the synchronous reset
       is asserted on a clock edge too.
     - by construction in ``reset_control``; ``test=resets`` checks that
       every port is quiet from the fifth edge after ``rst_n`` falls
   * - S3
     - A command marked timed out, whose orphan operation still waited, was
       completed as done by a late completion, its tag reused, and then the old
       orphan operation removed the new command's entries and completed it as
       timed out.
     - serious
     - A command marked timed out never completes through its count. Only its
       marker sends its one completion.
     - ``test=timeouts``: completions around the mark, then the tags used
       again; retirement's assertion of one completion per command
   * - S4
     - With ``rp_desc_ready`` held low the allocator's queue was blocked, so
       orphan operations and markers never passed and no command could time
       out.
     - serious
     - A piece of a timed-out command is discarded at the queue's head and its
       ITag freed without waiting for descriptor space. An orphan operation
       does not wait for descriptor space itself, but follows the pieces
       picked ahead of its command's last record.
     - ``test=timeouts``: timeouts while the descriptor port is held low
   * - S5
     - In scan capture one pulse clocks the register-port flops and the core.
       Their crossings had only a maximum delay in ``func`` and ``mbist``, and
       ``shift`` held ``scan_en`` at 1, so capture hold between the two groups
       was never checked.
     - moderate
     - The ``shift`` constraints leave ``scan_en`` free and time those
       crossings as ordinary ``clk`` paths without exceptions.
     - the ``shift`` mode of the timing sign-off, at both corners

Found by the bench
------------------

Two faults were found by directed tests written from the interface
specification, after the review. Both are fixed in the RTL, and the rule each
one settled is in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A function was disabled while one of its commands was live and enabled
       again before the timeout scan reached that command's tag. The scan then
       read the function as enabled, the enable had cleared the command's
       ITags, and the command stayed live until its full timeout.
     - serious
     - The timeout scan keeps a disable for a whole pass after it, even across
       a new enable, and while any tag is live an enable that follows a
       disable waits for that pass.
     - ``test=timeouts``: a two-piece command with its descriptor waiting,
       disable, enable and a new command (C1 in the bench)
   * - B2
     - A BIST start was decided in the same cycle, or one cycle before, that a
       port took a command, and BIST then overwrote the macros that held it,
       so the command never completed.
     - serious
     - STATUS.idle counts an offer at any input port, so such a start is
       refused, and the ports close in the cycle after an accepted start,
       one cycle ahead of the controller's active register.
     - ``test=bist`` and ``test=bist`` with a fault: commands offered at
       each offset around the start write

Release 1.2 review
------------------

The plan of release 1.2, the 1.0 GHz grade, was reviewed once before work on
it. Its findings are G1 to G6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The period was set once in the func constraints, which every release
       read. Set to 1000 ps it would have rebuilt 1.0 at the new clock and
       broken its record, its views and 1.1's list of swept gates. Left at
       1111 ps, the grade would have been synthesized and repaired at the old
       clock, and its workload run at the old clock too.
     - serious
     - One period per release in its own ``func.sdc``, from which every port
       delay and bound derives, read by synthesis, the layout, the sign-off
       modes and the hand-off. The grade's design description runs every
       bench test at ``+period_ns=1.000``.
     - run release-1.2: one ``make signoff`` from a clean checkout rebuilt
       1.0 and 1.1 with final DEFs byte-identical to those of release-1.0 and
       eco-1 and signed them off at 1.111 ns, and signed off the grade at
       1.0 ns with its power check passing, all three in release form with
       their records compared.
   * - G2
     - A grade SDC that only made ``clk`` again would keep port delays of 444
       and 555 ps and bounds of 1111 ps, the sign-off's sdc check would still
       pass, and the die would read 1111 ps from the hand-off.
     - serious
     - Every delay and bound derives from the grade's period, and
       ``scripts/sdc_period_check.py`` requires ``clk`` and the ``rst_n`` and
       crossing bounds at 1000 ps in the grade's hand-off SDCs.
     - ``make grade-checks``, and ``make grade-selftests``, in which the check
       fails on 1.1's hand-off SDCs
   * - G3
     - Only ``tb/`` was held fixed at first, though the grade is judged by
       1.1's bench patch and the reference model too.
     - serious
     - The locked files include ``tb/``, 1.1's bench patch and the reference
       model. The grade's own bench patch changes the expected AGENT_ID and
       nothing else.
     - the sign-off's lock check passing on all three configurations, and the
       grade's bench with 15 of 15 runs. The lock check itself is the
       sign-off command's and is not tested here.
   * - G4
     - Spares created during placement would stop the stitcher on an unclocked
       flop, show up as missing scan flops in the floorplan and scan check, and
       stop the tree builder as dont_touch flops.
     - serious
     - Spares are created after stitching and before the tree, dont_touch on
       the gates alone, and the check passes over them but fails on a spare
       flop found on a chain.
     - the grade's floorplan and scan check and its self-test (two spliced
       spare flops caught), the spare check and the scan flush on the final
       netlist, and a clock tree log without an error
   * - G5
     - A fresh layout would place pins by edge, move the scan ports to new
       chain ends and move the M9 straps, so its abstract would not fit 1.1's
       slot, and the clock insertion delay would change unannounced.
     - moderate
     - Every pin is copied from 1.1's abstract and the scan ports stay, the M9
       straps and the M5 corridor stay and the grid is strengthened below M9.
       The integration notes give the grade's insertion delay.
     - the views check, 511 pins, their order and the outline equal to 1.1's
       on the floorplan (CI) and at hand-off
   * - G6
     - With 1.1's AGENT_ID the grade could not be told from 1.1, though
       TIMEOUT's reset value means 18.6 ms on 1.1 and 16.8 ms on the grade.
     - moderate
     - AGENT_ID 0x49410102 by a patch after 1.1's, with a bench patch that
       changes only the expected values.
     - the grade's bench and four-state check, and the sign-off's equivalence
       of the grade's layout with its patched synthesis

Release 1.3 review
------------------

The plan of release 1.3, the grade's revision in metal and vias alone, was
reviewed once before work on it. Its findings are T1 to T6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With M1 among the held layers, the first V1 via onto a used spare's
       open output would read as a new M1 shape, since the sign-off's frozen
       check counts a via on its cut and on both metals, and the check would
       fail on every net of the edit though the M1 mask need not change. The
       metal above the highest via level used reads as changed for the same
       reason.
     - serious
     - The held list leaves out M1 and both metals of every via level used.
       M1 is held at mask level instead, by a comparison of the grade's and
       1.3's GDS layer by layer, which also writes the list of changed masks.
     - the frozen check of 1.3's sign-off with V3 to M9 held, and
       ``make grade-eco-checks``, whose GDS comparison shows base layers, fill
       and M1 unchanged; ``make grade-eco-selftests``, in which the comparison
       fails on a copy with one M1 shape added and on one with a cell moved
   * - T2
     - The four-state check took the grade's bench patch, which expects
       AGENT_ID 0x49410102, so it would fail on 1.3. It also wrote TIMEOUT
       before its first read, so it could not show the new reset value.
     - serious
     - 1.3 has its own four-state patch, which expects 0x49410103 and reads
       TIMEOUT before any write, expecting 0x0000471C.
     - ``make grade-eco-fourstate`` passing on 1.3's sources, and its
       self-test, in which the same bench fails on the grade's sources on both
       reads
   * - T3
     - The draft limits kept ports, pins, pin order, outline and base layers
       but not the clock trees, so a repair that hung a clock net on a spare
       buffer would have passed.
     - moderate
     - ``clock_tree`` is in the locked keep. The held layers stay in the
       project's configuration, since the route's trial names them, and the
       list of changed masks must agree with them.
     - the frozen check of 1.3's sign-off with its clock tree and layer items,
       and the changed-mask list beside the held list in the run record
   * - T4
     - The reference model was locked and the release's copy took only
       ``rtl/`` and ``tb/``, so a model patch would either be lost or break
       the lock. No bench run reaches a timeout at the reset value. The
       grade's bench patch was not locked.
     - moderate
     - The copy takes ``model/`` too, and 1.3's model patch is applied there.
       The bench patch changes only AGENT_ID and every expected TIMEOUT after
       reset, the check after a write cut by the register port reset included.
       The model's reset value is listed as not exercised. The grade's bench
       patch is locked.
     - the sign-off's lock check, and 1.3's bench with 15 of 15 runs. The
       lock check is the sign-off command's, which the project does not test,
       so its failure on an edited copy of the grade's bench patch was not
       tried.
   * - T5
     - Beside 1.0 and 1.1, 1.3's sign-off would make three at once in
       ``make signoff``, which ran this machine out of memory in the first try
       at release 1.2.
     - moderate
     - 1.3's edit and sign-off follow the grade's sign-off in its lane, and
       1.0 and 1.1 are signed off one after the other in theirs, so no more
       than two sign-offs run at once.
     - run release-1.3
   * - T6
     - Run unchanged in 1.3's folder, the floorplan and scan check would
       build a placement there and judge it instead of the released layout.
     - moderate
     - Every own check reads 1.3's final database. The floorplan and scan
       check reads the grade's placed DEF, whose base layers the frozen check
       shows unchanged, and the log says so.
     - the log of ``make grade-eco-checks``, which names the databases that
       it reads

Release 1.4 review
------------------

The plan of release 1.4, the low-power grade, was reviewed once before work
on it. Its findings are P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Power is an average over the workload run, so a 1.4 bench patch that
       lengthens the workload with idle cycles would lower it once the macros
       are gated, and a configuration that took power at the slow corner would
       read less clock energy in the flip-flops. The draft limits bounded the
       run's length from below only and left corner, mode and window open.
     - serious
     - The locked limits fix the workload run, mode func, corner TT and the
       window from 0 ns, and hold ``workload_ns`` between 18,400 and
       18,500 ns. 1.4's bench patch is written with the release and so can't
       be locked before it. An own check in CI applies the bench patches in
       order and fails unless 1.4's bench differs from 1.3's in the expected
       AGENT_ID values alone.
     - ``signoff validate`` refusing a configuration that sets another
       workload or another frozen keep (both tried); ``make
       lp-bench-patch-check`` and its self-test, which fails on a patch that
       also changes the workload; ``workload_ns`` in 1.4's sign-off
   * - P2
     - An equivalence job from 1.3 to 1.4 fails by construction. AGENT_ID
       differs in the read data, and each macro is a black box whose clock
       pin is ``clk`` in 1.3 and a gate's output in 1.4, with no register to
       fold the enable into. Leaving those points out would leave the gating
       unproved, since the sign-off's equivalence compares 1.4 with itself.
     - serious
     - 1.4's RTL patch has two parts, AGENT_ID first and the clock gates
       second, and the reference is 1.3 with the first part alone. The macro
       gates are shown by a structural check: each gate's enable is the net
       on its macro's ``ce_in`` and its test enable is ``scan_en``.
     - ``make lp-equiv`` passing, and ``make lp-equiv-selftest``, in which
       the job fails on a register gate missing one enable term, on a macro
       gate fed from the collar's input enable and with AGENT_ID left at
       0x49410103
   * - P3
     - With one load condition per gate and eight bits or more, the
       flip-flop goal of 5.5 mW would be missed by a hair. About 2,100 quiet
       flip-flops are written as set and clear terms with no load condition
       (the retirement's live, queued, split-done and timed-out bits), and
       about 500 sit in groups under eight bits.
     - serious
     - A gate may serve eight or more bits with an enable that ORs their set
       and clear terms and the reset, and small flags of one unit may share a
       gate. The gating report projects flip-flop power by group on the placed
       netlist before routing.
     - the gating report on the placed netlist, then ``sequential_power_mw``
       in 1.4's sign-off and the gating report on its final netlist
   * - P4
     - The grade's tree stage takes each macro off its clock net and hangs it
       on the nearest leaf feed. With a gate in front, that step finds no
       register behind the gate. If the tree builder clocked the macro gates
       as it clocks the register gates (about 142 ps against the registers'
       223 ps at SS), the macros' clocks would move, and the gates' enables
       would be timed about 80 ps early. The ITag ``ce_in`` path, at +65 ps in
       the grade, would then miss by about 15 ps.
     - serious
     - 1.4's tree stage takes each macro gate's clock pin off the tree and
       hangs the gate where the grade hung the macro, one stage above the
       nearest leaf feed, placed at the macro's clock pin and sized to drive
       it alone. An enable still short is taken from an earlier copy of its
       terms, never by a stage added to a memory path.
     - setup at the 14 macro gates' enables at SS and hold at the ITag write
       data at FF in 1.4's sign-off, and the tree stage's log
   * - P5
     - The start of the frozen check was left to the project's configuration,
       which could have named 1.4's own floorplan, and the frozen pins do not
       cover supply terminals, so the M9 straps under the die's bumps were
       held by nothing locked.
     - moderate
     - The locked limits set the start to the grade's final DEF. The straps
       are held by the views check against 1.2's abstract.
     - ``frozen`` in 1.4's sign-off, and the views check, seen to fail on a
       copy with one M9 strap moved

Found after release 1.4
-----------------------

Three faults were found after release 1.4 was first laid out, each on an input
that the interface allows and each in every release. The mends are in the RTL
of every release, and every release is laid out with them (runs lp-5 and
mends-1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With ``iommu_cpl_ready`` held low, thirty filtered completions fill the
       completion queue, and the free of a one-page command's ITag waits in
       the retirement FIFO, which needs room there. The timeout scan marks the
       still-live command a tick later, and it completes as timed out
       although its last ITag was freed long before the mark.
     - serious
     - The orphan marker, which follows every free made before the mark,
       completes its command as done when its split is done and its count is
       zero. The split is done only at a last pick that is a piece.
     - ``test=races``, part 1: the mark by age and by a disable
   * - F2
     - A snoop and a command of one port cycle are two lookups, and a
       DIR_CLEAR that reaches the directory between them filters the command.
     - serious
     - The command's lookup entry is marked when its own-cycle snoop is on its
       function and bucket, and the directory takes its bit as set.
     - ``test=races``, part 2: pairs swept across a DIR_CLEAR
   * - F3
     - A DIR_CLEAR written while BIST tests the ITag group drives the four
       directory macros beside the four under test: eight active. The
       controller's assertion counted its select lines only.
     - serious
     - The BIST active register holds every functional chip enable low, and a
       DIR_CLEAR written while BIST runs is dropped. An assertion at the top
       counts the chip enables of all 14 macros.
     - ``test=races``, part 3: DIR_CLEAR written through a BIST; the
       assertion in every run
