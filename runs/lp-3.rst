lp-3: arrays on one gate, and the macro clocks late
===================================================

The third layout of release 1.4, at commit 6778508, took the fix of lp-2:
the intake's and the retirement's queues, the directory's verdict entries and
the register file's requester IDs each behind one gate, so that every array
is written on one clock. The equivalence job (``make lp-equiv``) passed on
its synthesis, with 14,812 registers paired and 1,012 register gates read as
enables, and its self-test caught all three planted faults.

At placement, before the tree, the global route of the placed cells has 11
gcell edges over the adjusted capacity, by one track each, against the
grade's 657 over the payload and command state column (``flow/place_report.tcl``
on both placements, then ``scripts/congestion_map.py``). The gates do not make
that column worse.

The layout routed with +8.0 ps of setup and +12.1 ps of hold by the router's
timer, but the hold repair took 2,464 buffers against the grade's 1,201, and
the hold report (``flow/hold_report.tcl``) put 1,651 of them on macro inputs,
against 335 in the grade. The macros' clocks, from the repaired tree's global
routes at SS:

====================== ============== ==============
clock arrival (ps)     1.2 (grade)    lp-3
====================== ============== ==============
macro clock pins       251.6 to 273.8 289.2 to 310.5
registers, mean        260.5          270.5
====================== ============== ==============

The tree stage hung each macro gate where the grade hung its macro's
buffer, but the ICGx5 takes about 35 ps longer from clock to gated clock than
the grade's BUFx12f, so the macros were clocked some 35 ps after the
registers that launch their inputs, and hold at the macros' 50 ps pins was
made up by buffers. The whole sign-off of this layout was stopped for that
reason after its first nine checks had passed.

Fix for lp-4 (commit 7b9db55): the tree stage feeds each macro gate from the
net one stage further up, ahead of the leaf feed's driver, so that the gate
takes the place of that stage's buffer and the macro's clock arrives as in
1.2.
