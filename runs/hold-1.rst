hold-1: hold buffers by class, and their causes
===============================================

Route-3 (the layout of signoff-2) met hold with 2,675 hold buffers, about 4%
of its cells, and +6.9 ps. We classed every hold buffer by the worst hold path
through it at the fast corner, in func or shift, with ``make hold-report``
(``flow/hold_report.tcl``), which also lists the ends under the repair margin
at each stage. The classes follow the end and the start of that path: an SRAM
input, an SI pin fed from a flop on another leaf of the clock tree, a flop
behind an input port, and the rest. Each layout below was built from the
frozen RTL in a build folder of its own (``build/fix1`` to ``build/fix7``) on
eight threads, and routed to the GDS.

Causes
------

SRAM inputs (1,408 buffers). After the tree each macro's clock pin hung on the
leaf nearest it, behind that leaf's wire and the macro's heavy pin. The macros
were clocked about 30 ps after the flops that launch their inputs at the fast
corner, on top of the 50 ps of hold that the typical view asks. The path below
needed three buffers. Their inputs had over 90 ps of setup slack at the slow
corner, and the paths out of them 208 ps::

  117.37  117.37 ^ g_cursor_ram[1].u_ram.u_collar.selected$_DFF_P_/CLK
  ...
  148.16  148.16   clock network delay (propagated), macro clk
   50.00  194.68   library hold time

The clock tree stage now gives each macro a BUFx12f of its own, fed from the
net that drives the nearest leaf's buffer, so the macro is clocked one buffer
ahead of that leaf's flops.

Scan shift (680 buffers). Every one of them sat on an SI pin whose flop was on
another leaf than the flop before it in the chain. Chains were stitched by
location before the tree, and crossed leaves about 1,900 times; where the next
leaf was clocked later, its SI needed a buffer. The clock tree stage now orders
each chain's runs of clk flops by leaf, the latest leaves first in bands of
10 ps at the slow corner and the nearest first inside a band and a leaf. Steps
to a later leaf fell from 1,874 to 465, all but a few of them inside a band.
The chains keep their flops, ends and ports, the new order is written to
``scan_chains_cts.json``, and the scan flush passes through it.

Padding past the margin. Hold repair also padded ends that already met its
5 ps margin. On global routes it put in 887 buffers with 10 ends under the
margin. It now pads only the ends under the margin (``-hold_missed_only``).
With that alone (fix5) sign-off read -2.2 ps at six payload-macro inputs,
since the routed layout reads up to 7 ps less hold than the global routes, so
the margin went from 5 to 12 ps.

Register-port capture in shift (no buffers). Each chain takes its
register-port flops together, so a chain crosses between the two domains at
most twice, and no hold buffer went there in any run.

Input ports (574 buffers, 466 after). Inputs arrive at the mean clock arrival
of the port registers with no delay outside at hold, and the port registers
spread around that mean by up to 21.8 ps. This is the budget of the
specification and stays padded.

Results
-------

Hold buffers by class, from ``make hold-report`` on each final database:

========================== ======= ======= ======= ======= =======
class                      fix1    fix3    fix5    fix6    fix7
========================== ======= ======= ======= ======= =======
SRAM inputs                1,408   873     294     560     585
scan shift across leaves   680     726     113     509     132
input ports                574     594     406     468     466
other (scan_en, logic)     13      12      2       5       2
total                      2,675   2,205   815     1,542   1,185
========================== ======= ======= ======= ======= =======

fix1 is route-3 rebuilt from the committed scripts, fix3 adds the SRAM clock
buffers, fix5 the repair of ends under the margin only, fix6 the 12 ps margin
and fix7 the chain order. fix2 tried setup repair on failing paths only
(``-few_cells``), which took more hold buffers after the tree than fix1 (1,912
against 1,797), and fix3 still carried it. It was dropped from fix5 on.

Sign-off slack in ps, ``signoff run --only slack`` on fix1 and on fix7 (fix7
with ``--record``, which wrote the figures that ``runs/signoff.csv`` now
holds). Each figure is the worst of the register and port checks of its kind.
The worst hold fell by 2.3 ps at the fast corner and the worst setup rose by 58 ps at the slow corner
in func, where the worst setup path is now the snoop-to-ready port path:

======= ====== ============ ============ ============ ============
mode    corner setup, fix1  setup, fix7  hold, fix1   hold, fix7
======= ====== ============ ============ ============ ============
func    SS            +31.9        +90.1        +31.1        +21.9
func    TT           +135.0       +123.2        +16.5        +13.4
func    FF           +148.1       +140.7         +7.2         +4.6
mbist   SS            +31.9       +101.2        +31.1        +29.9
mbist   TT           +234.9       +259.6        +16.5        +16.0
mbist   FF           +299.1       +314.3         +7.2         +4.8
shift   SS          +1888.5      +1867.9        +31.2        +21.8
shift   TT          +1912.8      +1901.0        +16.6        +14.2
shift   FF          +1925.9      +1918.5         +6.9         +4.8
======= ====== ============ ============ ============ ============

Not checked: the hold buffers were classed by one worst path each, so a buffer
shared by two classes counts once. Hold at the SRAM inputs rests on the
macros' typical view.
