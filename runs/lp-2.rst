lp-2: the first register gates
==============================

The second layout of release 1.4 had the first full set of register gates,
about 300, from a draft of the gate patch that was not committed, on the
sources of lp-1. It was laid out in ``build/lp_int1`` and signed off there.

================================ =========== =========== ===========
figure                           1.2 (grade) lp-1        lp-2
================================ =========== =========== ===========
power (mW)                       73.61       46.34       36.04
macros (mW)                      54.43       27.31       27.31
flip-flops (mW)                  10.24       10.25       2.07
clock network (mW)               6.38        6.29        3.98
logic (mW)                       2.55        2.49        2.67
setup, worst (ps)                +44.6       +28.2       +34.9
hold, worst (ps)                 +10.2       +9.9        +7.1
drop (%)                         2.23        0.91        0.87
================================ =========== =========== ===========

Both power goals were met, and setup, hold and drop passed. Two checks
failed, and both came from the way some arrays were gated:

- ``rtl``: the sign-off's reading of the RTL left four arrays as memories
  (``$mem_v2``) that no library maps. The intake's and the retirement's
  queues, the directory's verdict entries and the register file's requester
  IDs were unpacked arrays written entry by entry, each entry behind its own
  gate, so each array had up to 64 write clocks.
- ``mutants``: 25 of 30 caught, one short of 26. The mutant prover could not
  model those memory cells, so survivors that change no output (an address
  bit inverted at a macro's pins, a test enable inverted, a chip enable stuck
  high at a macro whose clock its gate already stops) were not set aside.

Fix for lp-3: each of those arrays takes one gate, opened by any write of
the array, so its writes stay on one clock, and the register file's
requester IDs keep their unpacked declaration and so their names. The cost
is small, as these arrays are written in a few percent of the cycles.
