place-1: first placement of the full netlist
============================================

The first synthesis of every unit went through floorplan, power grid, scan
replacement and timing-driven placement, on the working tree just before the
full RTL was committed.

The flow first stopped at the start of placement: the test clock mux, written
as ``select ? clk1 : clk0``, was mapped to an OA222 gate, and the timer passed
``clk`` through it even with ``test_mode`` held at 0, so the register-port
flops had two clocks. The mux is now built from an inverter and an AO22 cell,
and case analysis on ``test_mode`` cuts the unused clock.

With that fix::

    cells 71673
    registers 14259
    floorplan: die 263.952 x 164.970 um, core 261.792 x 162.810 um, utilization 52.0%
    scan: 14249 flops replaced
    global placement overflow 0.0985
    wns max -71.21
    tns max -228.92

The worst path ran inside the presence directory. The cell count is about 43%
over the plan's 50,000; the queues, the outstanding counts and the busy map
hold their state in flops, as the plan requires, and most of the excess is the
enable logic around them.
