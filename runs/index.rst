Runs
====

Every run that decided something, newest last. Timing before the clock tree
is at the slow corner with ideal clocks and placement-estimated wires.

=============== ========= ===================== ========== ======= ====== ======== ===== =================
run             commit    stage reached         WNS (ps)   TNS     hold   overflow DRC   area (um2)
=============== ========= ===================== ========== ======= ====== ======== ===== =================
place-1         pre-RTL   detailed placement    -71        -229    n/a    0.0985   n/a   20,811 synthesis
place-2         58263aa   detailed placement    +36.3      0       -3.6   n/a      n/a   22,424 placed
place-3         212384a   detailed placement    +2.6       0       -8.5   n/a      n/a   21,410 placed
place-4         103b361   detailed placement    +13.9      0       -8.5   n/a      n/a   21,504 placed
place-5         f286378   detailed placement    -2.8       -5.4    -9.4   n/a      n/a   21,539 placed
route-1         7d44b81   GDS                   +71.7      0       +7.3   0        36    21,909 routed
route-2         7d44b81   GDS                   +48.7      0       +7.3   0        0     21,906 routed
route-3         7d44b81   GDS                   +31.9      0       +6.9   0        0     21,904 routed
signoff-1       b56f656   whole sign-off        +31.9      0       +6.9   0        0     21,725 sign-off
signoff-2       42628ef   SIGNOFF PASS          +31.9      0       +6.9   0        0     21,725 sign-off
route-4         8826f0c   GDS, --only slack     +56.1      0       -2.2   0        n/a   21,770 routed
route-5         c9e16ef   GDS, --only slack     +90.1      0       +4.6   0        n/a   21,763 routed
signoff-3       77aa702   SIGNOFF PASS          +90.1      0       +4.6   0        0     21,584 sign-off
route-6         0e53d32   GDS, --only record    +90.1      0       +8.9   0        n/a   21,766 routed
release-1.0     0e53d32   SIGNOFF PASS, release +90.1      0       +8.9   0        0     21,587 sign-off
eco-1           2f80ecc   SIGNOFF PASS (ECO)    +92.0      0       +8.8   0        0     21,735 sign-off
release-1.1     da17d58   SIGNOFF PASS, release +92.0      0       +8.8   0        0     21,735 sign-off
grade-place-1   fd33d26   detailed placement    +41.8      0       n/a    0        n/a   21,742 placed
grade-signoff-1 fd33d26   whole sign-off        +44.6      0       +10.2  0        0     n/a
grade-signoff-2 04603c6   sign-off, stopped     n/a        n/a     n/a    0        25    n/a
grade-signoff-3 bf8a4f1   SIGNOFF PASS (1.2)    +44.6      0       +10.2  0        0     n/a
release-1.2     eae3805   SIGNOFF PASS, release +44.6      0       +10.2  0        0     21,738 sign-off
grade-eco-1     94a1ebe   SIGNOFF PASS (1.3)    +44.6      0       +10.2  0        0     21,738 sign-off
release-1.3     afad0fa   SIGNOFF PASS, release +44.6      0       +10.2  0        0     21,738 sign-off
lp-1            d923b76   whole sign-off        +28.2      0       +9.9   0        0     n/a
lp-2            draft     whole sign-off        +34.9      0       +7.1   0        0     n/a
lp-3            6778508   sign-off, stopped     +8.0 route 0       +12.1  0        n/a   n/a
lp-4            8e711d0   SIGNOFF PASS (1.4)    +37.6      0       +9.0   0        0     21,998 sign-off
release-1.4     a6d0110   SIGNOFF PASS, release +37.6      0       +9.0   0        0     21,998 sign-off
crossings-1     3b16cb2   --only crossings      n/a        n/a     n/a    n/a      n/a   n/a
lp-5            3b16cb2   SIGNOFF PASS (1.4)    +56.5      0       +10.3  0        0     21,984 sign-off
release-1.4.1   f48c677   SIGNOFF PASS, release +56.5      0       +10.3  0        0     21,984 sign-off
mends-1         b4e3b21   SIGNOFF PASS (1.0)    +39.5      0       +10.0  0        0     21,556 sign-off
mends-1         becc5fd   SIGNOFF PASS (1.1)    +33.8      0       +9.8   0        0     21,707 sign-off
mends-1         b4e3b21   SIGNOFF PASS (1.2)    +44.1      0       +9.7   0        0     21,725 sign-off
mends-1         b85a1c6   SIGNOFF PASS (1.3)    +28.4      0       +9.7   0        0     21,725 sign-off
release-mends-1 028db16   SIGNOFF PASS, release +28.4      0       +9.7   0        0     21,556 sign-off
=============== ========= ===================== ========== ======= ====== ======== ===== =================

From route-1 on, timing is sign-off's on the extracted layout, the worst of
every mode and corner, DRC counts the markers of rules that stock blocks do not
break, and area is the cells and macros as placed. The route runs were made on
7d44b81 with the layout stages and grid of their records, before those were
committed. Run lp-2 was made on a draft of 1.4's gate patch that was not committed,
and lp-3's figures are the router's timer's, as its sign-off was stopped.

Route-4 and route-5 are the layouts fix5 and fix7 of record hold-1, built in
folders of their own with the scripts of the next commit before it was made
(route-4) and of c9e16ef (route-5), and judged with ``signoff run --only``
on slack and the checks that hold-1 names. Route-6 adds the hold repair on
the routed layout. It was built in ``build/rel1`` from the scripts of commit
0e53d32 before that commit was made, and its figures were recorded with
``--record``. Release 1.0 is the whole sign-off of that commit, tagged
``v1.0``, in its release form. Eco-1 is the ECO of release 1.1 on that
layout, built from the scripts of commit 2f80ecc and signed off with its own
configuration, whose figures it recorded with ``--record``. Release 1.1 is
the whole sign-off of both configurations at commit da17d58, tagged ``v1.1``,
in their release form; its row gives the figures of 1.1.

The grade-place, grid-2 and grade-signoff runs are of release 1.2, the 1.0 GHz grade, and their timing is
against its 1,000 ps period. Release 1.2 is the whole sign-off of the three
configurations at commit eae3805, tagged ``v1.2``, in their release form; its
row gives the figures of 1.2.

Grade-eco-1 is release 1.3, the grade's revision in metal and vias, built on
the grade's final layout with the scripts of commit 94a1ebe before that
commit was made, and signed off twice on the same DEF, the second time with
``--record``. Release 1.3 is the whole sign-off of the four configurations at
commit afad0fa, tagged ``v1.3``, in their release form; its row gives the
figures of 1.3.

Mends-1 is releases 1.0 to 1.3 laid out again with the mends of three faults
in ``rtl/``, each signed off with ``--record`` on its own configuration; its
rows give the figures of each release, with the commit whose sources each was
built from. Release-mends-1 is the whole sign-off of the five configurations
at commit 028db16 in their release form, with every final DEF byte-identical
to those of mends-1 and lp-5; its row gives the worst setup and hold of the
five and the area of 1.0.

The bench, mutant and model runs are in the records below.

RTL freeze
----------

The RTL is frozen at commit 103b361, the RTL of bench-2 and place-4, with the
bench, coverage and mutants passing and placed timing within the target. From
the freeze on, an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in a record here. The outline at the
frozen netlist is derived in the plan's section on size.

.. toctree::

   place-1
   place-2
   place-3
   place-4
   place-5
   grid-1
   route-1
   route-2
   route-3
   signoff-1
   signoff-2
   signoff-3
   bench-1
   mutants-1
   bench-2
   mutants-2
   lanes16-1
   integration-1
   views-1
   hold-1
   route-6
   views-2
   release-1.0
   eco-1
   release-1.1
   grade-place-1
   grid-2
   grade-signoff
   release-1.2
   grade-eco-1
   release-1.3
   lp-1
   lp-2
   lp-3
   lp-4
   release-1.4
   crossings-1
   lp-5
   release-1.4.1
   mends-1
   release-mends-1
