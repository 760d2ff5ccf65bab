Invalidation agent scan
=======================

The agent is fully scanned. Every flop except those of the synchronizers is an
ASAP7 ``SDFHx`` scan flop, and the flops are stitched into 16 chains. Synthesis
maps the registers to plain flops, the layout swaps them for their scan twins
after the floorplan, and the chains are stitched by location after global
placement. The chains then follow the placement, so the order changes with
every layout and is read from the scan description that the stitching writes,
never from this page.

With the current RTL there are 14,802 scan flops, so the chains hold 925 or 926
flops each. The specification allows lengths within 10% of each other.

Ports and shift
---------------

Shift runs on ``clk`` alone. In test mode the test clock mux clocks the
register-port flops from ``clk`` as well, so every chain shifts on one clock
and needs no lockup latch. Data on ``scan_in`` is taken on the rising edge of
``clk``, and ``scan_out`` changes after it.

================ ===== ======= ======================================================
port             dir   width   in shift
================ ===== ======= ======================================================
``clk``          in    1       shift clock, 100 MHz (10 ns), rising edge
``test_mode``    in    1       held at 1
``scan_en``      in    1       1 to shift, 0 for a capture cycle
``scan_in``      in    16      chain inputs, bit k feeds chain k
``scan_out``     out   16      chain outputs, bit k ends chain k
``cfg_clk``      in    1       held at 0
``rst_n``        in    1       held at 1
``cfg_rst_n``    in    1       held at 1
other inputs     in            any value, they reach only functional inputs of flops
================ ===== ======= ======================================================

The shift mode's constraints (``constraints/shift.sdc``, and a copy that
stands alone in the hand-off) time this setup. They hold ``test_mode`` at 1
and ``cfg_clk`` at 0, and leave ``scan_en`` free, so that both the shift paths
and the capture paths are timed, hold included. Every port has 40% of the
10 ns period outside (4 ns) for setup and nothing for hold. Clock uncertainty
is 27 ps for setup and 8 ps for hold, as in use.

In a capture cycle (``scan_en`` at 0, ``test_mode`` still 1) every flop takes
its functional input. The register-port flops stay on ``clk``, and the reset
synchronizers are bypassed so that ``rst_n`` and ``cfg_rst_n`` reach the
domains directly.

In use and during the memory BIST, ``test_mode`` and ``scan_en`` are 0. Every
flop then takes its functional input, the register-port flops run on
``cfg_clk``, and ``scan_out`` follows the last flop of each chain.

Clock gates
-----------

The RTL has 704 ``ICGx1`` clock gates, on the busy map rows, the queue links,
the queue heads and tails and the outstanding counts. Each takes ``scan_en`` on
its test enable (SE), through the ``scan_en`` buffer tree, so every gated flop
shifts. The stitching stage traces ``scan_en`` to the SE pin of every clock gate
and stops if one is missing.

Inversions
----------

``SDFHx`` has only an inverted output, and each flop feeds the next one's scan
input from that output. A flop at position p of a chain (counted from 0 at
``scan_in``) therefore holds the bit shifted in p edges before, inverted p
times, and ``scan_out`` of a chain of L flops shows the bit shifted in L edges
before, inverted when L is odd. For example, in a chain of 925 flops a 1 that
enters at edge 0 is held as 1 by the first flop, as 0 by the second, and
appears as 0 on ``scan_out`` after edge 924.

Chain order
-----------

The core is cut into 16 vertical strips that hold equal numbers of scan flops,
numbered from the west, and strip k becomes chain k. A chain runs south through
the west half of its strip and back north through the east half, in bands of
four rows with the direction alternating in each band, so that both ends lie
near the north edge. ``scan_in[k]`` and ``scan_out[k]`` are then placed on the
north edge above the two ends, on a free track next to the other ports. A
typical hop between flops is 1.2 um, and the 16 chains take about 22 mm of
scan wiring in all, counted as Manhattan distance on the placement.

Two rules change that order.

* The register-port flops (72, on ``cfg_clk`` in use) are taken together in
  each chain that has them, because in shift their clock arrives later through
  the test clock mux and each crossing between the groups needs hold repair.
* No chain starts or ends on a register-port flop. In functional mode
  ``scan_out`` is timed on ``clk``, and a ``cfg_clk`` flop driving it would be a
  crossing that no synchronizer covers. The nearest ``clk`` flop is moved to
  the end of the chain instead.

The synchronizers' flops (``sync_cell`` and ``reset_sync``, ten in all) are
plain flops and belong to no chain, so no chain ends on a first stage.

Scan description
----------------

The stitching stage writes ``scan_chains.json`` into the layout's build folder
(``build/flow/scan_chains.json``). It is generated with the layout and not kept
in the repository. Instance names are those of the netlist, without the
escapes that the database puts before brackets. For the die's test
integration, ``make handoff`` writes ``build/handoff/invalidation_agent_scan.json``
with the other views. It holds the chains as traced on the routed layout,
checked flop by flop against this description, with every chain's ports,
length and flops in order with their inversions.

======================= ==============================================================
key                     content
======================= ==============================================================
``chain_count``         16
``scan_flops``          scan flops in all chains
``shortest``            length of the shortest chain
``longest``             length of the longest chain
``shift``               clock, edge, ``period_ns``, ``scan_enable`` and the held inputs
``chains``              one entry a chain, in port order
======================= ==============================================================

Each chain entry gives ``index``, ``scan_in``, ``scan_out``, ``length``,
``scan_out_inverted`` (true when the length is odd), ``cfg_clk_flops`` and
``cells``. ``cells`` lists the flops from ``scan_in`` to ``scan_out``, each
with its ``name``, its functional ``clock`` (``clk`` or ``cfg_clk``) and
``inverted``, which is true when the flop holds the complement of the bit that
entered at ``scan_in``.

Checks
------

The floorplan check, run with ``--scan stitched`` on the placed layout and the
scan description, traces every chain from its ``scan_in`` through the SI pins
and requires 16 chains that hold every scan flop, lengths within 10% of the
shortest, no chain starting or ending on a ``cfg_clk`` flop and a description
that matches the layout flop by flop. The scan flush simulation runs the final
netlist from X in shift mode and sends a pseudo-random stream into every chain.
It compares at least 256 bits on each ``scan_out`` with the stream delayed by
the chain's length and inverted as the description says. Both checks have
self-tests that break a chain, unbalance the lengths or falsify the description
and must fail. ``make own-checks`` runs both with the project's other checks,
and ``make own-selftests`` runs their self-tests.

No test patterns have been generated for the chains, so their fault coverage
is not known. The macros are in no chain, and their own test is the memory
BIST (BIST description).
