crossings-1: the reset crossing into the aligning flops under the reset scheme
===========================================================================

The crossing check of the sign-off (``signoff run CONFIG --only crossings -v``)
on the final layouts of releases 1.0 to 1.3, with the configuration common to
every release at commit 3b16cb2. Until then the crossing from ``rst_n`` and
``cfg_rst_n`` to ``u_core_reset.hard_stage``, ``u_core_reset.reset_stage`` and
``u_cfg_reset.reset_stage`` was listed as scheme ``other``, which the check
takes on its reason alone and prints as not verified, and the reason spoke of
scan test only.

In func and mbist the reset synchronizer's second flop is set directly by the
reset, so an assertion reaches the D pins of ``hard_stage`` and
``reset_stage`` through its set pin and the test-mode mux, with no clock edge
between, and ``hard_reset`` and ``reset`` register it again. That is the
structure of scheme ``reset`` (the raw reset reaches only two-flop chains),
which the check verifies. The entry is now scheme ``reset`` for func and mbist
with that reason, and a second ``reset`` entry covers shift, where
``test_mode`` bypasses the synchronizer and the same flop pairs take both
edges of the tester's reset. With the func and mbist entry alone, the check
failed on release 1.0 with the three crossings of shift unlisted, and drafted
them as scheme ``reset`` itself.

The layouts were built from an empty build folder at commit 196e3eb, whose
layout inputs for these releases are those of 3b16cb2; their final DEFs are
byte-identical to those of run release-1.4 (752b4adb for 1.0,
935440ae for 1.1, 58f08bb5 for 1.2, 44683a47 for 1.3).

======== ================================= ================ ========= ======================================
release  configuration                     verdict          crossings entries of the aligning flops
======== ================================= ================ ========= ======================================
1.0      ``invalidation_agent``            PASS, 12 of 12   77        reset/rst_n#2: 3 (func, mbist);
                                                                      reset/rst_n#3: 3 (shift)
1.1      ``invalidation_agent_eco1``       PASS, 12 of 12   77        the same
1.2      ``invalidation_agent_1ghz``       PASS, 12 of 12   77        the same
1.3      ``invalidation_agent_1ghz_eco1``  PASS, 12 of 12   77        the same
======== ================================= ================ ========= ======================================

In every mode nothing is unlisted. The crossings of the two entries, from
``crossings/crossings.tsv`` of release 1.0 (each release lists the same):

====== ============= ============================= ================
mode   from          to                            entry
====== ============= ============================= ================
func   ``rst_n``     ``u_core_reset.hard_stage``   reset/rst_n#2
func   ``rst_n``     ``u_core_reset.reset_stage``  reset/rst_n#2
func   ``cfg_rst_n`` ``u_cfg_reset.reset_stage``   reset/rst_n#2
mbist  the same three                              reset/rst_n#2
shift  the same three                              reset/rst_n#3
====== ============= ============================= ================

Release 1.4's whole sign-off runs the same check on its own layout (run
lp-5). The check reads the structure only: the glitch-free capture of an
assertion that falls near a clock edge rests on ``hard_reset`` and ``reset``
registering it again, and the plan states that ``core_hard_reset`` and
``core_reset`` can therefore assert one cycle apart (Plan, section Clocks,
resets and modes).
